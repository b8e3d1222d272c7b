// Release port: merges walked stores, passed stores and markers onto the release bus under credits.
module pou_release_port
  import pou_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // RELEASE PINS
  output logic                  rel_valid,
  output logic [REL_W-1:0]      rel_data,
  input  logic [1:0]            rel_credit,

  // PASSED STORE
  input  logic                  pass_valid,
  input  logic [TARGET_W-1:0]   pass_target,
  input  logic [RECORD_W-1:0]   pass_record,
  output logic [1:0]            pass_ready,

  // MARKER
  input  logic                  marker_valid,
  input  logic [1:0]            marker_kind,
  input  logic [TARGET_W-1:0]   marker_target,
  output logic                  marker_ready,

  // WALKED STORE
  input  logic                  walk_issue,
  input  logic                  walk_parity,
  input  logic                  walk_data_valid,
  input  logic [TARGET_W-1:0]   walk_data_target,
  input  logic [RECORD_W-1:0]   read_record,
  output logic [1:0]            walk_credit_ok
);

  localparam int CREDIT_W = $clog2(CQ_DEPTH + 1);
  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [1:0]          kind;
    logic [TARGET_W-1:0] target;
    logic [RECORD_W-1:0] record;
  } entry_t;

  // CREDIT RETURN REGISTER
  logic [1:0] rel_credit_q;

  always_ff @(posedge clk) begin
    rel_credit_q <= rel_credit;
  end

  // MARKER BUFFER
  // A marker waits here until its parity queue has room. The matrix sees a ready straight from this flop,
  // and a waiting marker goes into its queue ahead of passed stores of the same parity.
  logic                held_marker_valid;
  logic [1:0]          held_marker_kind;
  logic [TARGET_W-1:0] held_marker_target;
  logic                held_marker_parity;

  assign held_marker_parity = held_marker_target[0];
  assign marker_ready       = ~held_marker_valid;

  always_ff @(posedge clk) begin
    if (marker_valid) begin
      held_marker_kind   <= marker_kind;
      held_marker_target <= marker_target;
    end
  end

  logic                marker_next_valid;
  logic                marker_next_parity;
  logic [1:0]          marker_move;

  assign marker_next_valid  = marker_valid | (held_marker_valid & ~(|marker_move));
  assign marker_next_parity = marker_valid ? marker_target[0] : held_marker_parity;

  // PARITY QUEUES
  // Each queue keeps passed stores and markers of one parity in the order in which they left the intake
  // and the matrix, so a marker never overtakes a store that it covers.
  logic [1:0]                 queue_head_valid;
  logic [1:0]                 queue_will_hold;
  entry_t [1:0]               queue_head;
  logic [1:0]                 queue_pop;
  logic [1:0]                 credit_nonzero;

  for (genvar p = 0; p < 2; p++) begin : g_queue
    entry_t                  entry [QUEUE_DEPTH];
    logic                    read_pointer;
    logic                    write_pointer;
    logic [1:0]              count;
    logic [1:0]              count_next;
    logic                    pass_push;
    logic                    push;
    entry_t                  push_entry;

    assign pass_push      = pass_valid & (pass_target[0] == p[0]);
    assign marker_move[p] = held_marker_valid & (held_marker_parity == p[0]) & (count != 2'(QUEUE_DEPTH));
    assign push           = pass_push | marker_move[p];
    assign push_entry     = pass_push ? '{kind: KIND_STORE, target: pass_target, record: pass_record}
                                      : '{kind: held_marker_kind, target: held_marker_target, record: RECORD_W'(0)};
    assign count_next     = count + 2'(push) - 2'(queue_pop[p]);

    always_ff @(posedge clk) begin
      if (push) begin
        entry[write_pointer] <= push_entry;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        read_pointer  <= 1'b0;
        write_pointer <= 1'b0;
        count         <= 2'd0;
        pass_ready[p] <= 1'b0;
      end else begin
        read_pointer  <= read_pointer ^ queue_pop[p];
        write_pointer <= write_pointer ^ push;
        count         <= count_next;
        pass_ready[p] <= (count_next != 2'(QUEUE_DEPTH)) & ~(marker_next_valid & (marker_next_parity == p[0]));
      end
    end

    assign queue_head_valid[p] = count != 2'd0;
    assign queue_will_hold[p]  = count_next != 2'd0;
    assign queue_head[p]       = entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_marker_valid <= 1'b0;
    end else begin
      held_marker_valid <= marker_next_valid;
    end
  end

  // CREDITS
  logic [1:0][CREDIT_W-1:0] credit;
  logic [1:0]               walk_use;

  // The walker takes its credit one cycle ahead of its data and leaves the last one of a channel to a
  // queue that may use it in the same cycle. Its permission is registered, counting every queue that will
  // hold an entry as one that wants the credit.
  for (genvar p = 0; p < 2; p++) begin : g_credit
    logic [CREDIT_W-1:0] credit_next;

    assign credit_nonzero[p] = credit[p] != '0;
    assign walk_use[p]       = walk_issue & (walk_parity == p[0]);
    assign credit_next       = credit[p] + CREDIT_W'(rel_credit_q[p]) - CREDIT_W'(queue_pop[p]) - CREDIT_W'(walk_use[p]);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[p]         <= CREDIT_W'(CQ_DEPTH);
        walk_credit_ok[p] <= 1'b0;
      end else begin
        credit[p]         <= credit_next;
        walk_credit_ok[p] <= credit_next > CREDIT_W'(queue_will_hold[p]);
      end
    end
  end

  // ARBITRATION
  // A walked store owns the cycle after its read. Otherwise the two queue heads alternate.
  logic [1:0] queue_can;
  logic       last_parity;

  assign queue_can    = queue_head_valid & credit_nonzero & {2{~walk_data_valid}};
  assign queue_pop[0] = queue_can[0] & ~(queue_can[1] & ~last_parity);
  assign queue_pop[1] = queue_can[1] & ~(queue_can[0] & last_parity);

  always_ff @(posedge clk) begin
    if (reset) begin
      last_parity <= 1'b0;
    end else if (|queue_pop) begin
      last_parity <= queue_pop[1];
    end
  end

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= walk_data_valid | (|queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (walk_data_valid) begin
      rel_data <= {KIND_STORE, walk_data_target, read_record};
    end else if (queue_pop[0]) begin
      rel_data <= queue_head[0];
    end else if (queue_pop[1]) begin
      rel_data <= queue_head[1];
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < 2; p++) begin
        assert (credit[p] <= CREDIT_W'(CQ_DEPTH))
          else $error("release credit above the queue depth");
        assert (!((queue_pop[p] || walk_use[p]) && credit[p] < CREDIT_W'(queue_pop[p]) + CREDIT_W'(walk_use[p])))
          else $error("release credit used without one held");
        assert (!(pass_valid && pass_target[0] == p[0] && !pass_ready[p]))
          else $error("passed store into a full parity queue");
        assert (!(pass_valid && pass_target[0] == p[0] && marker_move[p]))
          else $error("passed store and marker into one parity queue in one cycle");
      end
    end
  end

endmodule
