// Open-barrier rows with their store lists, completion, close and free-row choice.
module pou_barrier_table
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 24,
  localparam int ROW_W = $clog2(OPEN_BARRIERS),
  localparam int COUNT_W = $clog2(OPEN_BARRIERS + 1)
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  // ALLOCATION
  input  logic                                      alloc_valid,
  input  logic [STREAM_IDX_W-1:0]                   alloc_stream,
  input  logic                                      alloc_older_valid,
  input  logic                                      alloc_older_open,
  input  logic [ROW_W-1:0]                          alloc_older_row,
  output logic                                      free_row_valid,
  output logic [ROW_W-1:0]                          free_row,
  output logic [OPEN_BARRIERS-1:0]                  alloc_onehot,

  // MATRIX
  input  logic [OPEN_BARRIERS-1:0]                  row_empty_next,
  input  logic [OPEN_BARRIERS-1:0]                  row_error_hit,
  output logic [OPEN_BARRIERS-1:0]                  row_eligible,

  // STORE LISTS
  input  logic                                      append_valid,
  input  logic [ROW_W-1:0]                          append_row,
  input  logic [SRAM_IDX_W-1:0]                     append_index,
  input  logic [TARGET_W-1:0]                       append_target,
  input  logic                                      append_first,
  input  logic                                      walk_data_valid,
  input  logic                                      walk_data_last,
  input  logic [ROW_W-1:0]                          walk_data_row,
  input  logic [SRAM_IDX_W-1:0]                     walk_link,
  input  logic [TARGET_W-1:0]                       walk_link_target,
  input  logic [OPEN_BARRIERS-1:0]                  row_queued,
  output logic [OPEN_BARRIERS-1:0]                  row_complete,
  output logic [OPEN_BARRIERS-1:0]                  row_list_nonzero,
  output logic [OPEN_BARRIERS-1:0]                  row_list_single,
  output logic [OPEN_BARRIERS-1:0]                  row_list_double,
  output logic [OPEN_BARRIERS-1:0]                  row_append_nonempty,
  output logic [OPEN_BARRIERS-1:0][SRAM_IDX_W-1:0]  row_head,
  output logic [OPEN_BARRIERS-1:0][TARGET_W-1:0]    row_head_target,
  output logic [OPEN_BARRIERS-1:0][SRAM_IDX_W-1:0]  row_tail,

  // CLOSE
  input  logic                                      store_block_valid,
  input  logic [ROW_W-1:0]                          store_block_row,
  output logic                                      close_fire,
  output logic [ROW_W-1:0]                          close_row,
  output logic [STREAM_IDX_W-1:0]                   close_stream,
  output logic                                      close_stream_clear,

  output logic [COUNT_W-1:0]                        open_count
);

  localparam int LIST_W = SRAM_IDX_W + 1;

  function automatic logic [OPEN_BARRIERS-1:0] first_one(input logic [OPEN_BARRIERS-1:0] vector);
    logic [OPEN_BARRIERS-1:0] below;
    below = vector << 1;
    for (int step = 1; step < OPEN_BARRIERS; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [ROW_W-1:0] encode_row(input logic [OPEN_BARRIERS-1:0] onehot);
    logic [ROW_W-1:0] index;
    index = '0;
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      index = index | (ROW_W'(r) & {ROW_W{onehot[r]}});
    end
    return index;
  endfunction

  logic [OPEN_BARRIERS-1:0]                    row_valid;
  logic [OPEN_BARRIERS-1:0]                    row_older_open;
  logic [OPEN_BARRIERS-1:0]                    row_failed;
  logic [OPEN_BARRIERS-1:0]                    row_successor_valid;
  logic [OPEN_BARRIERS-1:0][ROW_W-1:0]         row_successor;
  logic [OPEN_BARRIERS-1:0][STREAM_IDX_W-1:0]  row_stream;
  logic [OPEN_BARRIERS-1:0]                    row_closable;

  logic [OPEN_BARRIERS-1:0] close_pick_q;
  logic                     close_successor_valid;
  logic [ROW_W-1:0]         close_successor;

  logic [OPEN_BARRIERS-1:0] free_row_onehot;

  assign alloc_onehot = alloc_valid ? free_row_onehot : '0;

  // ROWS
  for (genvar r = 0; r < OPEN_BARRIERS; r++) begin : g_row
    logic                    older_hit;
    logic                    close_hit;
    logic                    older_clear_hit;
    logic                    append_hit;
    logic                    read_hit;
    logic                    store_block_hit;
    logic                    list_empty;
    logic                    row_enable;
    logic                    row_clock;

    logic                    valid;
    logic [STREAM_IDX_W-1:0] stream;
    logic                    older_open;
    logic                    successor_valid;
    logic [ROW_W-1:0]        successor;
    logic                    failed;
    logic [LIST_W-1:0]       list_count;
    logic [SRAM_IDX_W-1:0]   head;
    logic [TARGET_W-1:0]     head_target;
    logic [SRAM_IDX_W-1:0]   tail;
    logic                    complete;

    // A row may be named as the older barrier while it closes in the same cycle. Its successor fields are
    // then written into a closed row, which is harmless because allocation clears them.
    assign older_hit       = alloc_valid & alloc_older_valid & (alloc_older_row == ROW_W'(r));
    assign close_hit       = close_fire & close_pick_q[r];
    assign older_clear_hit = close_fire & close_successor_valid & (close_successor == ROW_W'(r));
    assign append_hit      = append_valid & (append_row == ROW_W'(r));
    assign read_hit        = walk_data_valid & (walk_data_row == ROW_W'(r));
    assign store_block_hit = store_block_valid & (store_block_row == ROW_W'(r));

    // Walk reads and appends reach the count one cycle late. The read of the last entry is subtracted here,
    // and the waiter list forwards its own append.
    assign list_empty = (list_count == '0) | (read_hit & walk_data_last);

    assign row_enable = alloc_onehot[r] | older_hit | close_hit | append_hit | read_hit;

    pou_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable | reset),
      .test_enable (scan_en),
      .gclk        (row_clock)
    );

    // ROW REGISTERS
    // Every update below is covered by row_enable, so the gated clock only saves power. The older-open and
    // failed bits are set by late signals and stay on the free-running clock.
    always_ff @(posedge row_clock) begin
      if (reset) begin
        valid           <= 1'b0;
        stream          <= '0;
        successor_valid <= 1'b0;
        successor       <= '0;
        list_count      <= '0;
        head            <= '0;
        head_target     <= '0;
        tail            <= '0;
      end else begin
        if (alloc_onehot[r]) begin
          valid           <= 1'b1;
          stream          <= alloc_stream;
          successor_valid <= 1'b0;
        end

        if (close_hit) begin
          valid <= 1'b0;
        end

        if (older_hit) begin
          successor_valid <= 1'b1;
          successor       <= free_row;
        end

        list_count <= list_count + LIST_W'(append_hit) - LIST_W'(read_hit);

        if (append_hit) begin
          tail <= append_index;
        end

        if (append_hit & append_first) begin
          head        <= append_index;
          head_target <= append_target;
        end else if (read_hit & ~walk_data_last) begin
          head        <= walk_link;
          head_target <= walk_link_target;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        older_open <= 1'b0;
        failed     <= 1'b0;
      end else if (alloc_onehot[r]) begin
        older_open <= alloc_older_open;
        failed     <= 1'b0;
      end else begin
        older_open <= older_open & ~older_clear_hit;
        failed     <= failed | row_error_hit[r];
      end
    end

    // COMPLETION
    always_ff @(posedge clk) begin
      if (reset) begin
        complete <= 1'b0;
      end else begin
        complete <= valid & ~close_hit & row_empty_next[r] & ~failed & ~row_error_hit[r] & ~older_open;
      end
    end

    assign row_valid[r]           = valid;
    assign row_stream[r]          = stream;
    assign row_older_open[r]      = older_open;
    assign row_successor_valid[r] = successor_valid;
    assign row_successor[r]       = successor;
    assign row_failed[r]          = failed;
    assign row_complete[r]        = complete;
    assign row_list_nonzero[r]    = (list_count != '0);
    assign row_list_single[r]     = (list_count == LIST_W'(1));
    assign row_list_double[r]     = (list_count == LIST_W'(2));
    assign row_append_nonempty[r] = ~list_empty;
    assign row_head[r]            = head;
    assign row_head_target[r]     = head_target;
    assign row_tail[r]            = tail;
    assign row_closable[r]        = complete & (list_count == '0) & ~row_queued[r] & ~store_block_hit;
  end

  assign row_eligible = row_valid & ~row_older_open & ~row_failed;

  // CLOSE
  // A row is picked one cycle and closes the next if it is still closable then.
  logic [OPEN_BARRIERS-1:0] close_pick_next;

  assign close_pick_next = first_one(row_closable & ~close_pick_q);

  always_ff @(posedge clk) begin
    if (reset) begin
      close_pick_q <= '0;
    end else begin
      close_pick_q <= close_pick_next;
    end
  end

  always_comb begin
    close_successor       = '0;
    close_successor_valid = 1'b0;
    close_stream          = '0;
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      close_successor       = close_successor | (row_successor[r] & {ROW_W{close_pick_q[r]}});
      close_successor_valid = close_successor_valid | (row_successor_valid[r] & close_pick_q[r]);
      close_stream          = close_stream | (row_stream[r] & {STREAM_IDX_W{close_pick_q[r]}});
    end
  end

  assign close_fire         = |(close_pick_q & row_closable);
  assign close_row          = encode_row(close_pick_q);
  assign close_stream_clear = close_fire & ~close_successor_valid;

  // FREE ROW
  // Two choices are kept ready so that back-to-back allocations never wait for the search.
  logic [OPEN_BARRIERS-1:0] free_first;
  logic [OPEN_BARRIERS-1:0] free_second;

  assign free_first  = first_one(~row_valid);
  assign free_second = first_one(~row_valid & ~free_row_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_row_valid  <= 1'b0;
      free_row        <= '0;
      free_row_onehot <= '0;
    end else if (alloc_valid) begin
      free_row_valid  <= |free_second;
      free_row        <= encode_row(free_second);
      free_row_onehot <= free_second;
    end else if (!free_row_valid) begin
      free_row_valid  <= |free_first;
      free_row        <= encode_row(free_first);
      free_row_onehot <= free_first;
    end
  end

  // OPEN COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      open_count <= '0;
    end else begin
      open_count <= open_count + COUNT_W'(alloc_valid) - COUNT_W'(close_fire);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!alloc_valid || free_row_valid)
        else $error("allocation without a free row");
      assert ((alloc_onehot & row_valid) == '0)
        else $error("allocation of an open row");
    end
  end

endmodule
