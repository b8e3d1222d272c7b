// Open-barrier rows with their store lists, completion, close and free-row choice.
module pou_barrier_table
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 48,
  localparam int ROW_W = $clog2(OPEN_BARRIERS),
  localparam int COUNT_W = $clog2(OPEN_BARRIERS + 1)
) (
  input  logic                                      clk,
  input  logic                                      reset,
  input  logic                                      scan_en,

  // ALLOCATION
  input  logic                                      alloc_valid,
  input  logic [ROW_W-1:0]                          alloc_row,
  input  logic [STREAM_IDX_W-1:0]                   alloc_stream,
  input  logic                                      alloc_older_open,
  input  logic [ROW_W-1:0]                          alloc_older_row,
  output logic                                      free_row_valid,
  output logic [ROW_W-1:0]                          free_row,

  // MATRIX
  input  logic [OPEN_BARRIERS-1:0]                  row_empty_next,
  input  logic [OPEN_BARRIERS-1:0]                  row_error_hit,
  output logic [OPEN_BARRIERS-1:0]                  row_eligible,

  // STORE LISTS
  input  logic                                      append_valid,
  input  logic [ROW_W-1:0]                          append_row,
  input  logic [SRAM_IDX_W-1:0]                     append_index,
  input  logic [TARGET_W-1:0]                       append_target,
  input  logic                                      walk_issue,
  input  logic [ROW_W-1:0]                          walk_row,
  input  logic                                      walk_data_valid,
  input  logic                                      walk_data_last,
  input  logic [ROW_W-1:0]                          walk_data_row,
  input  logic [SRAM_IDX_W-1:0]                     walk_link,
  input  logic [TARGET_W-1:0]                       walk_link_target,
  input  logic [OPEN_BARRIERS-1:0]                  row_queued,
  output logic [OPEN_BARRIERS-1:0]                  row_complete,
  output logic [OPEN_BARRIERS-1:0]                  row_list_nonzero,
  output logic [OPEN_BARRIERS-1:0]                  row_list_single,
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
  logic [ROW_W-1:0]         close_pick_row_q;
  logic                     close_successor_valid;
  logic [ROW_W-1:0]         close_successor;

  // ROWS
  for (genvar r = 0; r < OPEN_BARRIERS; r++) begin : g_row
    logic                    alloc_hit;
    logic                    older_hit;
    logic                    close_hit;
    logic                    older_clear_hit;
    logic                    append_hit;
    logic                    walk_issue_hit;
    logic                    walk_data_hit;
    logic                    store_block_hit;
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

    assign alloc_hit       = alloc_valid & (alloc_row == ROW_W'(r));
    assign older_hit       = alloc_valid & alloc_older_open & (alloc_older_row == ROW_W'(r));
    assign close_hit       = close_fire & close_pick_q[r];
    assign older_clear_hit = close_fire & close_successor_valid & (close_successor == ROW_W'(r));
    assign append_hit      = append_valid & (append_row == ROW_W'(r));
    assign walk_issue_hit  = walk_issue & (walk_row == ROW_W'(r));
    assign walk_data_hit   = walk_data_valid & ~walk_data_last & (walk_data_row == ROW_W'(r));
    assign store_block_hit = store_block_valid & (store_block_row == ROW_W'(r));

    assign row_enable = alloc_hit | older_hit | close_hit | older_clear_hit | row_error_hit[r]
                      | append_hit | walk_issue_hit | walk_data_hit;

    pou_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable | reset),
      .test_enable (scan_en),
      .gclk        (row_clock)
    );

    // ROW REGISTERS
    // Every update below is covered by row_enable, so the gated clock only saves power.
    always_ff @(posedge row_clock) begin
      if (reset) begin
        valid           <= 1'b0;
        stream          <= '0;
        older_open      <= 1'b0;
        successor_valid <= 1'b0;
        successor       <= '0;
        failed          <= 1'b0;
        list_count      <= '0;
        head            <= '0;
        head_target     <= '0;
        tail            <= '0;
      end else begin
        if (alloc_hit) begin
          valid           <= 1'b1;
          stream          <= alloc_stream;
          older_open      <= alloc_older_open;
          successor_valid <= 1'b0;
          failed          <= 1'b0;
        end

        if (close_hit) begin
          valid <= 1'b0;
        end

        if (older_hit) begin
          successor_valid <= 1'b1;
          successor       <= alloc_row;
        end

        if (older_clear_hit) begin
          older_open <= 1'b0;
        end

        if (row_error_hit[r]) begin
          failed <= 1'b1;
        end

        if (append_hit) begin
          list_count <= list_count + LIST_W'(1);
          tail       <= append_index;
          if (list_count == '0) begin
            head        <= append_index;
            head_target <= append_target;
          end
        end

        if (walk_issue_hit) begin
          list_count <= list_count - LIST_W'(1);
        end

        if (walk_data_hit) begin
          head        <= walk_link;
          head_target <= walk_link_target;
        end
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
      close_pick_q     <= '0;
      close_pick_row_q <= '0;
    end else begin
      close_pick_q     <= close_pick_next;
      close_pick_row_q <= encode_row(close_pick_next);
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
  assign close_row          = close_pick_row_q;
  assign close_stream_clear = close_fire & ~close_successor_valid;

  // FREE ROW
  // Two choices are kept ready so that back-to-back allocations never wait for the search.
  logic [OPEN_BARRIERS-1:0] free_first;
  logic [OPEN_BARRIERS-1:0] free_second;
  logic [OPEN_BARRIERS-1:0] free_row_onehot;

  assign free_row_onehot = free_row_valid ? (OPEN_BARRIERS'(1) << free_row) : '0;
  assign free_first      = first_one(~row_valid);
  assign free_second     = first_one(~row_valid & ~free_row_onehot);

  always_ff @(posedge clk) begin
    if (reset) begin
      free_row_valid <= 1'b0;
      free_row       <= '0;
    end else if (alloc_valid) begin
      free_row_valid <= |free_second;
      free_row       <= encode_row(free_second);
    end else if (!free_row_valid) begin
      free_row_valid <= |free_first;
      free_row       <= encode_row(free_first);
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
      assert (!alloc_valid || (free_row_valid && alloc_row == free_row))
        else $error("allocation of a row that is not the free choice");
      assert (!alloc_valid || !row_valid[alloc_row])
        else $error("allocation of an open row");
      assert (!(walk_issue && append_valid))
        else $error("walk and append in one cycle");
    end
  end

endmodule
