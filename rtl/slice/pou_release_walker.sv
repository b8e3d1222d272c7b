// Release walker: reads the held stores of completed rows in list order, one per cycle.
module pou_release_walker
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 24,
  localparam int ROW_W = $clog2(OPEN_BARRIERS)
) (
  input  logic                                      clk,
  input  logic                                      reset,

  // ROW STATE
  input  logic [OPEN_BARRIERS-1:0]                  row_complete,
  input  logic [OPEN_BARRIERS-1:0]                  row_list_nonzero,
  input  logic [OPEN_BARRIERS-1:0]                  row_list_single,
  input  logic [OPEN_BARRIERS-1:0]                  row_list_double,
  input  logic [OPEN_BARRIERS-1:0][SRAM_IDX_W-1:0]  row_head,
  input  logic [OPEN_BARRIERS-1:0][TARGET_W-1:0]    row_head_target,

  // CREDIT AND PENDING APPEND
  input  logic [1:0]                                credit_ok,
  input  logic                                      append_done_valid,
  input  logic [ROW_W-1:0]                          append_done_row,
  input  logic [SRAM_IDX_W-1:0]                     append_done_index,
  input  logic [TARGET_W-1:0]                       append_done_target,

  // READ ISSUE
  output logic                                      walk_issue,
  output logic [SRAM_IDX_W-1:0]                     walk_index,
  output logic                                      walk_parity,

  // READ DATA
  input  logic [SRAM_IDX_W-1:0]                     read_link,
  input  logic [TARGET_W-1:0]                       read_link_target,
  output logic                                      walk_data_valid,
  output logic                                      walk_data_last,
  output logic [ROW_W-1:0]                          walk_data_row,
  output logic [SRAM_IDX_W-1:0]                     walk_data_index,
  output logic [TARGET_W-1:0]                       walk_data_target
);

  localparam int LEVELS = $clog2(OPEN_BARRIERS);
  localparam int LEAVES = 2 ** LEVELS;

  typedef struct packed {
    logic [ROW_W-1:0]      row;
    logic [SRAM_IDX_W-1:0] index;
    logic [TARGET_W-1:0]   target;
    logic                  last;
  } choice_t;

  // CONTINUE THE CURRENT LIST
  // The link read in this cycle names the next entry. The row's head and count catch up only at the end of
  // this cycle, so a row with a read in flight is kept out of the pick below.
  logic continue_possible;
  logic continue_go;
  logic continue_last;

  assign continue_possible = walk_data_valid & ~walk_data_last;
  assign continue_go       = continue_possible & credit_ok[read_link_target[0]];

  always_comb begin
    continue_last = 1'b0;
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      if (walk_data_row == ROW_W'(r)) begin
        continue_last = row_list_double[r];
      end
    end
  end

  // PICK A COMPLETED ROW
  // A row's head and count take an append only at the end of the cycle after it, so that append is forwarded
  // here. It never meets a read in flight, since the walk has the SRAMs first. An append to an empty list gives
  // the head, and after one to a list that holds stores the head is not the last.
  // A tree of two-way choices favours the lower row and keeps the pick shallow on its way to the macros.
  logic    [LEAVES-1:0]        leaf_valid;
  choice_t [LEAVES-1:0]        leaf_choice;
  logic                        pick_valid;
  choice_t                     pick;
  logic    [OPEN_BARRIERS-1:0] append_hit;
  logic    [OPEN_BARRIERS-1:0] head_forward;

  always_comb begin
    leaf_valid  = '0;
    leaf_choice = '0;
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      append_hit[r]         = append_done_valid & (append_done_row == ROW_W'(r));
      head_forward[r]       = append_hit[r] & ~row_list_nonzero[r];
      leaf_choice[r].row    = ROW_W'(r);
      leaf_choice[r].index  = head_forward[r] ? append_done_index : row_head[r];
      leaf_choice[r].target = head_forward[r] ? append_done_target : row_head_target[r];
      leaf_choice[r].last   = append_hit[r] ? ~row_list_nonzero[r] : row_list_single[r];
      leaf_valid[r]         = row_complete[r] & (row_list_nonzero[r] | append_hit[r])
                            & credit_ok[leaf_choice[r].target[0]]
                            & ~(walk_data_valid & (walk_data_row == ROW_W'(r)));
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int node = 0; node < (LEAVES >> (level + 1)); node++) begin
        leaf_choice[node] = leaf_valid[2 * node] ? leaf_choice[2 * node] : leaf_choice[2 * node + 1];
        leaf_valid[node]  = leaf_valid[2 * node] | leaf_valid[2 * node + 1];
      end
    end
    pick_valid = leaf_valid[0];
    pick       = leaf_choice[0];
  end

  // ISSUE
  logic                walk_last;
  logic [ROW_W-1:0]    walk_row;
  logic [TARGET_W-1:0] walk_target;

  assign walk_issue  = continue_go | pick_valid;
  assign walk_row    = continue_go ? walk_data_row : pick.row;
  assign walk_index  = continue_go ? read_link : pick.index;
  assign walk_target = continue_go ? read_link_target : pick.target;
  assign walk_last   = continue_go ? continue_last : pick.last;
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
      walk_data_index  <= walk_index;
      walk_data_target <= walk_target;
    end
  end

endmodule
