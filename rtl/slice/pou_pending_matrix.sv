// Flush and commit matrices of pending and issued cells, with acknowledgment clear and marker issue.
module pou_pending_matrix
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 24
) (
  input  logic                     clk,
  input  logic                     reset,

  // ACKNOWLEDGMENT PINS
  input  logic                     ack_valid,
  input  logic                     ack_kind,
  input  logic [TARGET_W-1:0]      ack_target,
  input  logic [1:0]               ack_status,

  // ROW ALLOCATION
  input  logic [OPEN_BARRIERS-1:0] alloc_onehot,
  input  logic [NUM_TARGETS-1:0]   alloc_mask,

  // ROW STATE
  input  logic [OPEN_BARRIERS-1:0] row_eligible,
  output logic [OPEN_BARRIERS-1:0] row_empty_next,
  output logic [OPEN_BARRIERS-1:0] row_error_hit,
  output logic                     flush_error,
  output logic                     commit_error,

  // MARKER ISSUE
  input  logic                     marker_ready,
  output logic                     marker_valid,
  output logic [1:0]               marker_kind,
  output logic [TARGET_W-1:0]      marker_target
);

  localparam int CANDIDATES = 2 * NUM_TARGETS;

  function automatic logic [CANDIDATES-1:0] first_one(input logic [CANDIDATES-1:0] vector);
    logic [CANDIDATES-1:0] below;
    below = vector << 1;
    for (int step = 1; step < CANDIDATES; step = step * 2) begin
      below = below | (below << step);
    end
    return vector & ~below;
  endfunction

  function automatic logic [CANDIDATES-1:0] bits_above(input logic [CANDIDATES-1:0] onehot);
    logic [CANDIDATES-1:0] above;
    above = onehot << 1;
    for (int step = 1; step < CANDIDATES; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  // ACKNOWLEDGMENT REGISTER
  logic                ack_valid_q;
  logic                ack_kind_q;
  logic [TARGET_W-1:0] ack_target_q;
  logic [1:0]          ack_status_q;

  always_ff @(posedge clk) begin
    ack_valid_q  <= ack_valid;
    ack_kind_q   <= ack_kind;
    ack_target_q <= ack_target;
    ack_status_q <= ack_status;
  end

  // ACKNOWLEDGMENT DECODE
  logic                   ack_error;
  logic [NUM_TARGETS-1:0] ack_column;
  logic [NUM_TARGETS-1:0] flush_issued_clear;
  logic [NUM_TARGETS-1:0] flush_pending_clear;
  logic [NUM_TARGETS-1:0] commit_issued_clear;
  logic [NUM_TARGETS-1:0] commit_pending_clear;

  // The reserved status is handled as ERROR, like the response unit does, and RETRY as OK.
  assign ack_error = (ack_status_q != STATUS_OK) & (ack_status_q != STATUS_RETRY);

  assign ack_column = ack_valid_q ? (NUM_TARGETS'(1) << ack_target_q) : '0;

  assign flush_issued_clear   = (ack_kind_q == ACK_FLUSH) ? ack_column : '0;
  assign commit_issued_clear  = (ack_kind_q == ACK_COMMIT) ? ack_column : '0;

  // Every status clears the pending bits of the issued cells. A retried commit that must issue again
  // keeps its pending bits by masking this term alone.
  assign flush_pending_clear  = flush_issued_clear;
  assign commit_pending_clear = commit_issued_clear;

  assign flush_error  = ack_valid_q & (ack_kind_q == ACK_FLUSH) & ack_error;
  assign commit_error = ack_valid_q & (ack_kind_q == ACK_COMMIT) & ack_error;

  // CELLS
  logic [OPEN_BARRIERS-1:0][NUM_TARGETS-1:0] flush_pending;
  logic [OPEN_BARRIERS-1:0][NUM_TARGETS-1:0] flush_issued;
  logic [OPEN_BARRIERS-1:0][NUM_TARGETS-1:0] commit_pending;
  logic [OPEN_BARRIERS-1:0][NUM_TARGETS-1:0] commit_issued;

  // ISSUE PICK REGISTER
  logic [CANDIDATES-1:0]  pick_q;
  logic                   issue_fire;
  logic [NUM_TARGETS-1:0] flush_set_column;
  logic [NUM_TARGETS-1:0] commit_set_column;

  assign issue_fire        = (|pick_q) & marker_ready;
  assign flush_set_column  = issue_fire ? pick_q[NUM_TARGETS-1:0] : '0;
  assign commit_set_column = issue_fire ? pick_q[CANDIDATES-1:NUM_TARGETS] : '0;

  // OPEN CELLS PER ROW
  logic [OPEN_BARRIERS-1:0][NUM_TARGETS-1:0] flush_open;
  logic [OPEN_BARRIERS-1:0][NUM_TARGETS-1:0] commit_open;

  always_comb begin
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      flush_open[r]  = row_eligible[r] ? (flush_pending[r] & ~flush_issued[r]) : '0;
      commit_open[r] = row_eligible[r] ? (commit_pending[r] & ~commit_issued[r] & ~flush_pending[r]) : '0;
    end
  end

  // CELL UPDATE
  // A row is only allocated while it is closed, so its reduction below never sees the allocation.
  for (genvar r = 0; r < OPEN_BARRIERS; r++) begin : g_row
    logic [NUM_TARGETS-1:0] flush_hit;
    logic [NUM_TARGETS-1:0] commit_hit;
    logic [NUM_TARGETS-1:0] flush_pending_kept;
    logic [NUM_TARGETS-1:0] commit_pending_kept;
    logic [NUM_TARGETS-1:0] flush_issued_kept;
    logic [NUM_TARGETS-1:0] commit_issued_kept;

    assign flush_hit  = flush_issued[r] & flush_issued_clear;
    assign commit_hit = commit_issued[r] & commit_issued_clear;

    assign flush_pending_kept  = flush_pending[r] & ~(flush_hit & flush_pending_clear);
    assign commit_pending_kept = commit_pending[r] & ~(commit_hit & commit_pending_clear);
    assign flush_issued_kept   = (flush_issued[r] & ~flush_hit) | (flush_open[r] & flush_set_column);
    assign commit_issued_kept  = (commit_issued[r] & ~commit_hit) | (commit_open[r] & commit_set_column);

    always_ff @(posedge clk) begin
      if (reset) begin
        flush_pending[r]  <= '0;
        flush_issued[r]   <= '0;
        commit_pending[r] <= '0;
        commit_issued[r]  <= '0;
      end else if (alloc_onehot[r]) begin
        flush_pending[r]  <= alloc_mask;
        flush_issued[r]   <= '0;
        commit_pending[r] <= alloc_mask;
        commit_issued[r]  <= '0;
      end else begin
        flush_pending[r]  <= flush_pending_kept;
        flush_issued[r]   <= flush_issued_kept;
        commit_pending[r] <= commit_pending_kept;
        commit_issued[r]  <= commit_issued_kept;
      end
    end

    // ROW REDUCTION
    assign row_empty_next[r] = ~(|flush_pending_kept) & ~(|commit_pending_kept);
    assign row_error_hit[r]  = ack_error & (|{flush_hit, commit_hit});
  end

  // COLUMN REDUCTION
  logic [NUM_TARGETS-1:0] flush_column_open;
  logic [NUM_TARGETS-1:0] commit_column_open;
  logic [NUM_TARGETS-1:0] flush_in_flight;
  logic [NUM_TARGETS-1:0] commit_in_flight;

  always_comb begin
    flush_column_open  = '0;
    commit_column_open = '0;
    flush_in_flight    = '0;
    commit_in_flight   = '0;
    for (int r = 0; r < OPEN_BARRIERS; r++) begin
      flush_column_open  = flush_column_open | flush_open[r];
      commit_column_open = commit_column_open | commit_open[r];
      flush_in_flight    = flush_in_flight | flush_issued[r];
      commit_in_flight   = commit_in_flight | commit_issued[r];
    end
  end

  // ISSUE SELECTION
  // Candidates are registered, picked in the next cycle and issued in the one after. The picks of the two
  // cycles before are masked, because their issued bits are not yet seen by the registered candidates.
  logic [CANDIDATES-1:0] candidates_q;
  logic [CANDIDATES-1:0] fired_q;
  logic [CANDIDATES-1:0] above_q;
  logic [CANDIDATES-1:0] candidates;
  logic [CANDIDATES-1:0] candidates_upper;
  logic [CANDIDATES-1:0] pick_next;

  assign candidates       = candidates_q & ~pick_q & ~fired_q;
  assign candidates_upper = candidates & above_q;
  assign pick_next        = (|candidates_upper) ? first_one(candidates_upper) : first_one(candidates);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidates_q <= '0;
      pick_q       <= '0;
      fired_q      <= '0;
      above_q      <= '0;
    end else begin
      candidates_q <= {commit_column_open & ~commit_in_flight, flush_column_open & ~flush_in_flight};
      pick_q       <= pick_next;
      fired_q      <= issue_fire ? pick_q : '0;
      if (issue_fire) begin
        above_q <= bits_above(pick_q);
      end
    end
  end

  // MARKER
  // A pick whose rows were all cleared or failed since it was made sends nothing.
  logic [TARGET_W-1:0] pick_target;

  always_comb begin
    pick_target = '0;
    for (int t = 0; t < NUM_TARGETS; t++) begin
      pick_target = pick_target | (TARGET_W'(t) & {TARGET_W{pick_q[t] | pick_q[NUM_TARGETS + t]}});
    end
  end

  assign marker_valid  = issue_fire & (|(pick_q & {commit_column_open, flush_column_open}));
  assign marker_kind   = (|pick_q[CANDIDATES-1:NUM_TARGETS]) ? KIND_COMMIT : KIND_FLUSH;
  assign marker_target = pick_target;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(issue_fire & (|(pick_q & {commit_in_flight, flush_in_flight}))))
        else $error("second marker issued for a target already in flight");
      assert ((pick_q & (pick_q - 1'b1)) == '0)
        else $error("issue pick is not one-hot");
    end
  end

endmodule
