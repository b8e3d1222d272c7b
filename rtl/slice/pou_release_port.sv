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
  output logic                  pass_ready,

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

  // CREDIT RETURN REGISTER
  logic [1:0] rel_credit_q;

  always_ff @(posedge clk) begin
    rel_credit_q <= rel_credit;
  end

  // BUFFERS
  logic                passed_valid;
  logic [TARGET_W-1:0] passed_target;
  logic [RECORD_W-1:0] passed_record;
  logic                held_marker_valid;
  logic [1:0]          held_marker_kind;
  logic [TARGET_W-1:0] held_marker_target;
  logic                marker_older;

  // CREDITS
  logic [1:0][CREDIT_W-1:0] credit;
  logic [1:0]               credit_nonzero;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    assign credit_nonzero[p] = credit[p] != '0;
  end

  // ARBITRATION
  // A walked store owns the cycle after its read. Otherwise the older of the passed store and the marker
  // goes first, and the younger may go first only when the older has no credit, which means that the two
  // are for different channels.
  logic passed_can;
  logic marker_can;
  logic passed_drain;
  logic marker_drain;

  assign passed_can = passed_valid & credit_nonzero[passed_target[0]] & ~walk_data_valid;
  assign marker_can = held_marker_valid & credit_nonzero[held_marker_target[0]] & ~walk_data_valid;

  assign passed_drain = passed_can & ~(marker_can & marker_older);
  assign marker_drain = marker_can & ~(passed_can & ~marker_older);

  assign pass_ready   = ~passed_valid | passed_drain;
  assign marker_ready = ~held_marker_valid | marker_drain;

  // WALK CREDIT
  // The walker takes a credit one cycle ahead of its data and leaves the last credit of a channel to an
  // item that may use it in this cycle.
  logic [1:0] port_wants;
  logic [1:0] port_use;
  logic [1:0] walk_use;

  for (genvar p = 0; p < 2; p++) begin : g_walk_credit
    assign port_wants[p] = ~walk_data_valid
                         & ((passed_valid & (passed_target[0] == p[0]))
                          | (held_marker_valid & (held_marker_target[0] == p[0])));
    assign port_use[p]   = (passed_drain & (passed_target[0] == p[0]))
                         | (marker_drain & (held_marker_target[0] == p[0]));
    assign walk_use[p]   = walk_issue & (walk_parity == p[0]);
    assign walk_credit_ok[p] = port_wants[p] ? (credit[p] > CREDIT_W'(1)) : credit_nonzero[p];

    always_ff @(posedge clk) begin
      if (reset) begin
        credit[p] <= CREDIT_W'(CQ_DEPTH);
      end else begin
        credit[p] <= credit[p] + CREDIT_W'(rel_credit_q[p]) - CREDIT_W'(port_use[p]) - CREDIT_W'(walk_use[p]);
      end
    end
  end

  // BUFFER REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      passed_valid      <= 1'b0;
      held_marker_valid <= 1'b0;
      marker_older      <= 1'b0;
    end else begin
      passed_valid      <= pass_valid | (passed_valid & ~passed_drain);
      held_marker_valid <= marker_valid | (held_marker_valid & ~marker_drain);
      if (pass_valid & ~marker_valid & held_marker_valid & ~marker_drain) begin
        marker_older <= 1'b1;
      end else if (marker_valid & ~pass_valid & passed_valid & ~passed_drain) begin
        marker_older <= 1'b0;
      end else if (marker_valid & pass_valid) begin
        marker_older <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_valid) begin
      passed_target <= pass_target;
      passed_record <= pass_record;
    end
    if (marker_valid) begin
      held_marker_kind   <= marker_kind;
      held_marker_target <= marker_target;
    end
  end

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= walk_data_valid | passed_drain | marker_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_data_valid) begin
      rel_data <= {KIND_STORE, walk_data_target, read_record};
    end else if (passed_drain) begin
      rel_data <= {KIND_STORE, passed_target, passed_record};
    end else if (marker_drain) begin
      rel_data <= {held_marker_kind, held_marker_target, RECORD_W'(0)};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      for (int p = 0; p < 2; p++) begin
        assert (credit[p] <= CREDIT_W'(CQ_DEPTH))
          else $error("release credit above the queue depth");
        assert (!((port_use[p] || walk_use[p]) && credit[p] < CREDIT_W'(port_use[p]) + CREDIT_W'(walk_use[p])))
          else $error("release credit used without one held");
      end
    end
  end

endmodule
