// Held-store memories with their append queue, free list and port sharing between walk and append.
module pou_waiter_list
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 24,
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
  input  logic [OPEN_BARRIERS-1:0]                  row_append_nonempty,
  input  logic [OPEN_BARRIERS-1:0][SRAM_IDX_W-1:0]  row_tail,
  output logic [OPEN_BARRIERS-1:0]                  row_queued,

  // APPEND, ONE CYCLE AFTER THE WRITE
  output logic                                      append_done_valid,
  output logic [ROW_W-1:0]                          append_done_row,
  output logic [SRAM_IDX_W-1:0]                     append_done_index,
  output logic [TARGET_W-1:0]                       append_done_target,
  output logic                                      append_done_first,

  // WALK
  input  logic                                      walk_issue,
  input  logic [SRAM_IDX_W-1:0]                     walk_index,
  input  logic                                      walk_data_valid,
  input  logic [SRAM_IDX_W-1:0]                     walk_data_index,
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

  // Lowest set bit of the 256-entry map in the groups offered, found by group first and then within the
  // group.
  function automatic logic [SRAM_IDX_W:0] first_free(input logic [SRAM_DEPTH-1:0] map,
                                                     input logic [GROUPS-1:0] group_any);
    logic [GROUPS-1:0] group_first;
    logic [GROUP-1:0]  group_bits;
    group_first = first_one(group_any);
    group_bits  = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_bits = group_bits | (map[g*GROUP +: GROUP] & {GROUP{group_first[g]}});
    end
    return {|group_any, encode_group(group_first), encode_group(first_one(group_bits))};
  endfunction

  logic                  append_valid;
  logic [SRAM_IDX_W-1:0] append_index;
  logic [TARGET_W-1:0]   append_target;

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

  // A store counts as queued from the cycle after it was held until the cycle after its append. Both ends are
  // late, which only delays the close of its row.
  logic [OPEN_BARRIERS-1:0] queued_now;

  always_comb begin
    queued_now = hold_valid ? (OPEN_BARRIERS'(1) << hold_row) : '0;
    for (int q = 0; q < APPEND_DEPTH; q++) begin
      queued_now = queued_now | ((OPEN_BARRIERS'(1) << queue_entry[q].row) & {OPEN_BARRIERS{queue_valid[q]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_queued <= '0;
    end else begin
      row_queued <= queued_now;
    end
  end

  // HELD COUNT
  // Every held store is counted from the queue on, so a queued store always finds a free memory entry. A walked
  // entry is counted out and freed in the cycle after its read.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_count <= '0;
    end else begin
      held_count <= held_count + (SRAM_IDX_W + 1)'(hold_valid) - (SRAM_IDX_W + 1)'(walk_data_valid);
    end
  end

  assign hold_ready = ~queue_full & ~held_count[SRAM_IDX_W];

  // FREE LIST
  // The second choice comes from another group than the first, which keeps its search short. When every free
  // entry is in one group, appends then go at one every other cycle.
  logic [SRAM_DEPTH-1:0] free_map;
  logic                  free_valid;
  logic [SRAM_IDX_W-1:0] free_index;
  logic [SRAM_IDX_W:0]   free_first;
  logic [SRAM_IDX_W:0]   free_second;
  logic [GROUPS-1:0]     free_group;
  logic [GROUPS-1:0]     done_group;
  logic [GROUPS-1:0]     free_groups;

  // The map is cleared one cycle after an append, so the group of that entry is left out of the search too.
  assign free_group  = free_valid ? (GROUPS'(1) << free_index[SRAM_IDX_W-1:GROUP_W]) : '0;
  assign done_group  = append_done_valid ? (GROUPS'(1) << append_done_index[SRAM_IDX_W-1:GROUP_W]) : '0;
  assign free_first  = first_free(free_map, free_groups & ~done_group);
  assign free_second = first_free(free_map, free_groups & ~free_group & ~done_group);

  logic [SRAM_DEPTH-1:0] free_map_next;

  always_comb begin
    free_map_next = free_map;
    for (int e = 0; e < SRAM_DEPTH; e++) begin
      if (append_done_valid && append_done_index == SRAM_IDX_W'(e)) begin
        free_map_next[e] = 1'b0;
      end else if (walk_data_valid && walk_data_index == SRAM_IDX_W'(e)) begin
        free_map_next[e] = 1'b1;
      end
    end
  end

  // A summary bit per group of the map is registered beside it, which shortens the search.
  always_ff @(posedge clk) begin
    if (reset) begin
      free_map    <= '1;
      free_groups <= '1;
    end else begin
      free_map <= free_map_next;
      for (int g = 0; g < GROUPS; g++) begin
        free_groups[g] <= |free_map_next[g*GROUP +: GROUP];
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
  // the link word of the list's tail, so the walk learns each target one entry ahead. The row registers
  // follow one cycle later, so the append of the cycle before is forwarded here.
  logic                  append_forward;
  logic                  append_list_nonzero;
  logic [SRAM_IDX_W-1:0] append_tail;
  logic [SRAM_IDX_W-1:0] row_tail_of_head;
  logic                  row_nonempty_of_head;

  assign append_valid   = queue_valid[queue_read_pointer] & ~walk_issue & free_valid;
  assign append_index   = free_index;
  assign append_target  = queue_head.target;
  assign queue_pop      = append_valid;
  assign append_forward = append_done_valid & (append_done_row == queue_head.row);

  always_comb begin
    row_nonempty_of_head = 1'b0;
    row_tail_of_head     = '0;
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      if (queue_head.row == ROW_W'(r)) begin
        row_nonempty_of_head = row_append_nonempty[r];
        row_tail_of_head     = row_tail[r];
      end
    end
  end

  assign append_list_nonzero = append_forward | row_nonempty_of_head;
  assign append_tail         = append_forward ? append_done_index : row_tail_of_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      append_done_valid <= 1'b0;
    end else begin
      append_done_valid <= append_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (append_valid) begin
      append_done_row    <= queue_head.row;
      append_done_index  <= append_index;
      append_done_target <= append_target;
      append_done_first  <= ~append_list_nonzero;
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
      assert (!(walk_issue && free_map[walk_index] && !(append_done_valid && walk_index == append_done_index)))
        else $error("walk of a free memory entry");
      assert (!(walk_issue && walk_data_valid && walk_index == walk_data_index))
        else $error("walk of the entry read in the cycle before");
      assert (!(append_valid && !free_map[append_index]))
        else $error("append into a used memory entry");
      assert (!(append_valid && append_done_valid && append_index == append_done_index))
        else $error("append into the entry appended in the cycle before");
    end
  end

endmodule
