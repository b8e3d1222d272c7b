// Held-store memories with their append queue, free list and port sharing between walk and append.
module pou_waiter_list
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 48,
  localparam int ROW_W = $clog2(OPEN_BARRIERS)
) (
  input  logic                                      clk,
  input  logic                                      reset,

  // HELD STORE FROM THE INTAKE
  input  logic                                      hold_valid,
  input  logic [ROW_W-1:0]                          hold_row,
  input  logic [TARGET_W-1:0]                       hold_target,
  input  logic [RECORD_W-1:0]                       hold_record,
  output logic                                      hold_ready,

  // LIST STATE
  input  logic [OPEN_BARRIERS-1:0]                  row_list_nonzero,
  input  logic [OPEN_BARRIERS-1:0][SRAM_IDX_W-1:0]  row_tail,
  output logic [OPEN_BARRIERS-1:0]                  row_queued,

  // APPEND
  output logic                                      append_valid,
  output logic [ROW_W-1:0]                          append_row,
  output logic [SRAM_IDX_W-1:0]                     append_index,
  output logic [TARGET_W-1:0]                       append_target,

  // WALK
  input  logic                                      walk_issue,
  input  logic [SRAM_IDX_W-1:0]                     walk_index,
  output logic [RECORD_W-1:0]                       read_record,
  output logic [SRAM_IDX_W-1:0]                     read_link,
  output logic [TARGET_W-1:0]                       read_link_target,

  output logic [SRAM_IDX_W:0]                       held_count
);

  localparam int QUEUE_W = $clog2(APPEND_DEPTH);
  localparam int GROUP   = 16;
  localparam int GROUPS  = SRAM_DEPTH / GROUP;
  localparam int GROUP_W = $clog2(GROUP);
  localparam int WAITER_PAD = 32 - TARGET_W - SRAM_IDX_W;

  typedef struct packed {
    logic [ROW_W-1:0]    row;
    logic [TARGET_W-1:0] target;
    logic [RECORD_W-1:0] record;
  } queue_entry_t;

  function automatic logic [GROUP-1:0] first_one(input logic [GROUP-1:0] vector);
    logic [GROUP-1:0] below;
    below = vector << 1;
    for (int step = 1; step < GROUP; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [GROUP_W-1:0] encode_group(input logic [GROUP-1:0] onehot);
    logic [GROUP_W-1:0] index;
    index = '0;
    for (int g = 0; g < GROUP; g++) begin
      index = index | (GROUP_W'(g) & {GROUP_W{onehot[g]}});
    end
    return index;
  endfunction

  // Lowest set bit of the 256-entry map, found by group first and then within the group.
  function automatic logic [SRAM_IDX_W:0] first_free(input logic [SRAM_DEPTH-1:0] map);
    logic [GROUPS-1:0] group_any;
    logic [GROUPS-1:0] group_first;
    logic [GROUP-1:0]  group_bits;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |map[g*GROUP +: GROUP];
    end
    group_first = first_one(group_any);
    group_bits  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_bits = group_bits | (map[g*GROUP +: GROUP] & {GROUP{group_first[g]}});
    end
    return {|group_any, encode_group(group_first), encode_group(first_one(group_bits))};
  endfunction

  // APPEND QUEUE
  queue_entry_t              queue_entry [APPEND_DEPTH];
  logic [APPEND_DEPTH-1:0]   queue_valid;
  logic [QUEUE_W-1:0]        queue_read_pointer;
  logic [QUEUE_W-1:0]        queue_write_pointer;
  logic                      queue_full;
  queue_entry_t              queue_head;
  logic                      queue_pop;

  assign queue_head = queue_entry[queue_read_pointer];
  assign queue_full = &queue_valid;

  always_ff @(posedge clk) begin
    if (hold_valid) begin
      queue_entry[queue_write_pointer] <= '{row: hold_row, target: hold_target, record: hold_record};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid         <= '0;
      queue_read_pointer  <= '0;
      queue_write_pointer <= '0;
    end else begin
      for (int q = 0; q < APPEND_DEPTH; q++) begin
        if (hold_valid && queue_write_pointer == QUEUE_W'(q)) begin
          queue_valid[q] <= 1'b1;
        end else if (queue_pop && queue_read_pointer == QUEUE_W'(q)) begin
          queue_valid[q] <= 1'b0;
        end
      end
      queue_read_pointer  <= queue_read_pointer + QUEUE_W'(queue_pop);
      queue_write_pointer <= queue_write_pointer + QUEUE_W'(hold_valid);
    end
  end

  always_comb begin
    row_queued = '0;
    for (int q = 0; q < APPEND_DEPTH; q++) begin
      row_queued = row_queued | ((OPEN_BARRIERS'(1) << queue_entry[q].row) & {OPEN_BARRIERS{queue_valid[q]}});
    end
  end

  // HELD COUNT
  // Every held store is counted from the queue on, so a queued store always finds a free memory entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + (SRAM_IDX_W + 1)'(hold_valid) - (SRAM_IDX_W + 1)'(walk_issue);
    end
  end

  assign hold_ready = ~queue_full & ~held_count[SRAM_IDX_W];

  // FREE LIST
  logic [SRAM_DEPTH-1:0] free_map;
  logic                  free_valid;
  logic [SRAM_IDX_W-1:0] free_index;
  logic [SRAM_IDX_W:0]   free_first;
  logic [SRAM_IDX_W:0]   free_second;
  logic [SRAM_DEPTH-1:0] free_onehot;

  assign free_onehot = free_valid ? (SRAM_DEPTH'(1) << free_index) : '0;
  assign free_first  = first_free(free_map);
  assign free_second = first_free(free_map & ~free_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
    end else begin
      for (int e = 0; e < SRAM_DEPTH; e++) begin
        if (append_valid && append_index == SRAM_IDX_W'(e)) begin
          free_map[e] <= 1'b0;
        end else if (walk_issue && walk_index == SRAM_IDX_W'(e)) begin
          free_map[e] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      free_index <= '0;
    end else if (append_valid) begin
      free_valid <= free_second[SRAM_IDX_W];
      free_index <= free_second[SRAM_IDX_W-1:0];
    end else if (!free_valid) begin
      free_valid <= free_first[SRAM_IDX_W];
      free_index <= free_first[SRAM_IDX_W-1:0];
    end
  end

  // APPEND
  // The new store goes to a free entry of the record memory, and its index with its target goes into
  // the link word of the list's tail, so the walk learns each target one entry ahead.
  logic                  append_list_nonzero;
  logic [SRAM_IDX_W-1:0] append_tail;

  assign append_valid  = queue_valid[queue_read_pointer] & ~walk_issue & free_valid;
  assign append_row    = queue_head.row;
  assign append_index  = free_index;
  assign append_target = queue_head.target;
  assign queue_pop     = append_valid;

  always_comb begin
    append_list_nonzero = 1'b0;
    append_tail         = '0;
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      if (queue_head.row == ROW_W'(r)) begin
        append_list_nonzero = row_list_nonzero[r];
        append_tail         = row_tail[r];
      end
    end
  end

  // MEMORIES
  // The walk has priority on both ports.
  logic                  waiter_enable;
  logic [SRAM_IDX_W-1:0] waiter_address;
  logic [31:0]           waiter_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]           waiter_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  record_enable;
  logic [SRAM_IDX_W-1:0] record_address;

  assign waiter_enable     = walk_issue | (append_valid & append_list_nonzero);
  assign waiter_address    = walk_issue ? walk_index : append_tail;
  assign waiter_write_data = {WAITER_PAD'(0), append_target, append_index};
  assign record_enable     = walk_issue | append_valid;
  assign record_address    = walk_issue ? walk_index : append_index;

  pou_sram_256x32 u_waiter_ram (
    .clk        (clk),
    .enable     (waiter_enable),
    .write      (append_valid),
    .address    (waiter_address),
    .write_data (waiter_write_data),
    .read_data  (waiter_read_data)
  );

  pou_sram_256x64 u_record_ram (
    .clk        (clk),
    .enable     (record_enable),
    .write      (append_valid),
    .address    (record_address),
    .write_data (queue_head.record),
    .read_data  (read_record)
  );

  assign read_link        = waiter_read_data[SRAM_IDX_W-1:0];
  assign read_link_target = waiter_read_data[SRAM_IDX_W +: TARGET_W];

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(hold_valid && !hold_ready))
        else $error("store held without queue or memory space");
      assert (!(walk_issue && free_map[walk_index]))
        else $error("walk of a free memory entry");
      assert (!(append_valid && !free_map[append_index]))
        else $error("append into a used memory entry");
    end
  end

endmodule
