// Centre queues of the release buses and the two credit-based fabric request channels behind them.
module pou_fabric_arbiter
  import pou_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // RELEASE BUSES
  input  logic [NUM_SLICES-1:0]                 rel_valid,
  input  logic [NUM_SLICES-1:0][REL_W-1:0]      rel_data,
  output logic [NUM_SLICES-1:0][1:0]            rel_credit,

  // MARKERS TO THE SEQUENCER, INDEX 2 * SLICE + PARITY
  output logic [2*NUM_SLICES-1:0]               marker_valid,
  output logic [2*NUM_SLICES-1:0]               marker_commit,
  output logic [2*NUM_SLICES-1:0][TARGET_W-1:0] marker_target,

  // SEQUENCER REQUESTS
  input  logic [1:0]                            request_valid,
  input  logic [1:0][1:0]                       request_kind,
  input  logic [1:0][TARGET_W-1:0]              request_target,
  output logic [1:0]                            request_grant,

  // FABRIC REQUEST CHANNELS
  output logic [1:0]                            fab_req_valid,
  output logic [1:0][FAB_REQ_W-1:0]             fab_req_data,
  input  logic [1:0]                            fab_req_credit,

  output logic [1:0][5:0]                       credit_count
);

  localparam int QUEUES     = 2 * NUM_SLICES;
  localparam int POINTER_W  = $clog2(CQ_DEPTH);
  localparam int COUNT_W    = $clog2(CQ_DEPTH + 1);
  localparam int REQUESTERS = NUM_SLICES + 1;
  localparam int KIND_HI    = REL_W - 1;
  localparam int KIND_LO    = REL_W - 2;
  localparam int TARGET_HI  = RECORD_W + TARGET_W - 1;
  localparam int TARGET_LO  = RECORD_W;

  logic [QUEUES-1:0]            push;
  logic [QUEUES-1:0]            pop;
  logic [QUEUES-1:0]            head_store;
  logic [QUEUES-1:0][REL_W-1:0] head;
  logic [QUEUES-1:0]            store_grant;

  // CENTRE QUEUES
  // Each entry is a clock-gated register loaded straight from the release bus, so the long wire from the slice
  // meets no logic on its data bits. An entry written in one cycle is the head in the next. The entries have no
  // reset of their own, because the count marks them empty. The reset still opens their gates, as on every gate.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
    for (genvar parity = 0; parity < 2; parity++) begin : g_parity
      localparam int QUEUE = 2 * slice + parity;

      logic [REL_W-1:0]               entry [CQ_DEPTH];
      logic [CQ_DEPTH-1:0]            entry_clock;
      logic [POINTER_W-1:0]           write_pointer;
      logic [POINTER_W-1:0]           read_pointer;
      logic [COUNT_W-1:0]             count;
      logic                           head_valid;
      logic                           head_marker;

      assign push[QUEUE] = rel_valid[slice] && rel_data[slice][TARGET_LO] == 1'(parity);

      for (genvar index = 0; index < CQ_DEPTH; index++) begin : g_entry
        logic             load;
        logic [REL_W-1:0] stored;

        assign load = push[QUEUE] && write_pointer == POINTER_W'(index);

        pou_clock_gate u_gate (
          .clk         (clk),
          .enable      (load || !rst_n),
          .test_enable (scan_en),
          .gclk        (entry_clock[index])
        );

        always_ff @(posedge entry_clock[index]) begin
          stored <= rel_data[slice];
        end

        assign entry[index] = stored;
      end

      // Head and pop
      assign head[QUEUE]        = entry[read_pointer];
      assign head_valid         = count != '0;
      assign head_marker        = head_valid && head[QUEUE][KIND_HI:KIND_LO] != KIND_STORE;
      assign head_store[QUEUE]  = head_valid && head[QUEUE][KIND_HI:KIND_LO] == KIND_STORE;
      assign pop[QUEUE]         = head_marker || store_grant[QUEUE];

      // A marker at the head has every store ahead of it granted, so it leaves at once and takes no fabric slot.
      assign marker_valid[QUEUE]  = head_marker;
      assign marker_commit[QUEUE] = head[QUEUE][KIND_HI];
      assign marker_target[QUEUE] = head[QUEUE][TARGET_HI:TARGET_LO];

      // Pointers
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= '0;
          read_pointer  <= '0;
          count         <= '0;
        end else begin
          if (push[QUEUE]) begin
            write_pointer <= write_pointer == POINTER_W'(CQ_DEPTH - 1) ? '0 : write_pointer + 1'b1;
          end
          if (pop[QUEUE]) begin
            read_pointer <= read_pointer == POINTER_W'(CQ_DEPTH - 1) ? '0 : read_pointer + 1'b1;
          end
          if (push[QUEUE] && !pop[QUEUE]) begin
            count <= count + 1'b1;
          end else if (pop[QUEUE] && !push[QUEUE]) begin
            count <= count - 1'b1;
          end
        end
      end

      // Credit return
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          rel_credit[slice][parity] <= 1'b0;
        end else begin
          rel_credit[slice][parity] <= pop[QUEUE];
        end
      end

      // Invariants
      always_ff @(posedge clk) begin
        if (rst_n) begin
          assert (!(push[QUEUE] && count == COUNT_W'(CQ_DEPTH)))
            else $error("arbiter: release into a full centre queue");
          assert (!(push[QUEUE] && rel_data[slice][KIND_HI:KIND_LO] == 2'b11))
            else $error("arbiter: release of kind 11");
        end
      end
    end
  end

  // CHANNEL ARBITERS
  // Requesters 0 to 7 are the slices' queues of the channel's parity, requester 8 is the sequencer. Every grant
  // needs a credit, and a credit returned in the previous cycle can be spent at once.
  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    logic [REQUESTERS-1:0] requests;
    logic [REQUESTERS-1:0] above;
    logic [REQUESTERS-1:0] grant;
    logic [REQUESTERS-1:0] last_grant;
    logic                  credit_return;
    logic                  has_credit;
    logic [1:0]            kind;
    logic [TARGET_W-1:0]   target;
    logic [RECORD_W-1:0]   record;
    logic [1:0]            kind_q;
    logic [TARGET_W-1:0]   target_q;
    logic [RECORD_W-1:0]   record_q;

    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_request
      assign requests[slice]                 = head_store[2*slice+channel] && has_credit;
      assign store_grant[2*slice+channel]    = grant[slice];
    end
    assign requests[NUM_SLICES] = request_valid[channel] && has_credit;
    assign request_grant[channel] = grant[NUM_SLICES];

    // Round robin, starting after the last grant
    assign above = requests & ~((last_grant << 1) - 1'b1);
    assign grant = (|above) ? (above & (~above + 1'b1)) : (requests & (~requests + 1'b1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        last_grant <= REQUESTERS'(1) << NUM_SLICES;
      end else if (|grant) begin
        last_grant <= grant;
      end
    end

    // Credits
    assign has_credit = credit_count[channel] != '0 || credit_return;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_return         <= 1'b0;
        credit_count[channel] <= '0;
      end else begin
        credit_return         <= fab_req_credit[channel];
        credit_count[channel] <= credit_count[channel] + 6'(credit_return) - 6'(|grant);
      end
    end

    // Request formatting
    // The winner's fields are selected by AND-OR. They are zero when nothing is granted, so the data
    // register needs neither an enable nor a reset.
    always_comb begin
      kind   = grant[NUM_SLICES] ? request_kind[channel] : 2'b00;
      target = grant[NUM_SLICES] ? request_target[channel] : '0;
      record = '0;
      for (int slice = 0; slice < NUM_SLICES; slice++) begin
        if (grant[slice]) begin
          kind   = kind | head[2*slice+channel][KIND_HI:KIND_LO];
          target = target | head[2*slice+channel][TARGET_HI:TARGET_LO];
          record = record | head[2*slice+channel][RECORD_W-1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fab_req_valid[channel] <= 1'b0;
      end else begin
        fab_req_valid[channel] <= |grant;
      end
    end

    always_ff @(posedge clk) begin
      kind_q   <= kind;
      target_q <= target;
      record_q <= record;
    end

    assign fab_req_data[channel] = {kind_q, target_q, (FAB_REQ_W - 2 - TARGET_W - RECORD_W)'(0), record_q};

    // Invariants
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!(credit_return && !(|grant) && credit_count[channel] == 6'h3f))
          else $error("arbiter: fabric credit counter overflow");
        assert (!(grant[NUM_SLICES] && request_target[channel][0] != 1'(channel)))
          else $error("arbiter: sequencer request on the wrong channel");
      end
    end
  end

endmodule
