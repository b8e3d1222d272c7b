// Release walker: reads the held stores of completed rows in list order, one per cycle.
module pou_release_walker
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 48,
  localparam int ROW_W = $clog2(OPEN_BARRIERS)
) (
  input  logic                                      clk,
  input  logic                                      reset,

  // ROW STATE
  input  logic [OPEN_BARRIERS-1:0]                  row_complete,
  input  logic [OPEN_BARRIERS-1:0]                  row_list_nonzero,
  input  logic [OPEN_BARRIERS-1:0]                  row_list_single,
  input  logic [OPEN_BARRIERS-1:0][SRAM_IDX_W-1:0]  row_head,
  input  logic [OPEN_BARRIERS-1:0][TARGET_W-1:0]    row_head_target,

  // CREDIT
  input  logic [1:0]                                credit_ok,

  // READ ISSUE
  output logic                                      walk_issue,
  output logic [ROW_W-1:0]                          walk_row,
  output logic [SRAM_IDX_W-1:0]                     walk_index,
  output logic                                      walk_parity,

  // READ DATA
  input  logic [SRAM_IDX_W-1:0]                     read_link,
  input  logic [TARGET_W-1:0]                       read_link_target,
  output logic                                      walk_data_valid,
  output logic                                      walk_data_last,
  output logic [ROW_W-1:0]                          walk_data_row,
  output logic [TARGET_W-1:0]                       walk_data_target
);

  function automatic logic [OPEN_BARRIERS-1:0] first_one(input logic [OPEN_BARRIERS-1:0] vector);
    logic [OPEN_BARRIERS-1:0] below;
    below = vector << 1;
    for (int step = 1; step < OPEN_BARRIERS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  // CONTINUE THE CURRENT LIST
  // The link read in this cycle is the next entry. The row's head register catches up only at the end of
  // this cycle, so the row is kept out of the pick below.
  logic continue_possible;
  logic continue_go;

  assign continue_possible = walk_data_valid & ~walk_data_last;
  assign continue_go       = continue_possible & credit_ok[read_link_target[0]];

  // PICK A COMPLETED ROW
  logic [OPEN_BARRIERS-1:0] walkable;
  logic [OPEN_BARRIERS-1:0] pick;
  logic [ROW_W-1:0]         pick_row;
  logic [SRAM_IDX_W-1:0]    pick_index;
  logic [TARGET_W-1:0]      pick_target;
  logic                     pick_last;
  logic                     current_single;

  always_comb begin
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      walkable[r] = row_complete[r] & row_list_nonzero[r] & credit_ok[row_head_target[r][0]]
                  & ~(continue_possible & (walk_data_row == ROW_W'(r)));
    end
  end

  assign pick = first_one(walkable);

  always_comb begin
    pick_row       = '0;
    pick_index     = '0;
    pick_target    = '0;
    pick_last      = 1'b0;
    current_single = 1'b0;
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      pick_row    = pick_row | (ROW_W'(r) & {ROW_W{pick[r]}});
      pick_index  = pick_index | (row_head[r] & {SRAM_IDX_W{pick[r]}});
      pick_target = pick_target | (row_head_target[r] & {TARGET_W{pick[r]}});
      pick_last   = pick_last | (row_list_single[r] & pick[r]);
      if (walk_data_row == ROW_W'(r)) begin
        current_single = row_list_single[r];
      end
    end
  end

  // ISSUE
  logic                walk_last;
  logic [TARGET_W-1:0] walk_target;

  assign walk_issue  = continue_go | (|walkable);
  assign walk_row    = continue_go ? walk_data_row : pick_row;
  assign walk_index  = continue_go ? read_link : pick_index;
  assign walk_target = continue_go ? read_link_target : pick_target;
  assign walk_last   = continue_go ? current_single : pick_last;
  assign walk_parity = walk_target[0];

  // READ IN FLIGHT
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_data_valid <= 1'b0;
    end else begin
      walk_data_valid <= walk_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_issue) begin
      walk_data_last   <= walk_last;
      walk_data_row    <= walk_row;
      walk_data_target <= walk_target;
    end
  end

endmodule
