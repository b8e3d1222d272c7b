// Merges the slices' flush and commit markers per target into fabric requests and routes each response back.
module pou_target_sequencer
  import pou_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // MARKERS LEAVING THE CENTRE QUEUES, INDEX 2 * SLICE + PARITY
  input  logic [2*NUM_SLICES-1:0]               marker_valid,
  input  logic [2*NUM_SLICES-1:0]               marker_commit,
  input  logic [2*NUM_SLICES-1:0][TARGET_W-1:0] marker_target,

  // MERGED REQUESTS, ONE PER CHANNEL
  output logic [1:0]                            request_valid,
  output logic [1:0][1:0]                       request_kind,
  output logic [1:0][TARGET_W-1:0]              request_target,
  input  logic [1:0]                            request_grant,

  // RESPONSE
  input  logic                                  response_valid,
  input  logic [1:0]                            response_kind,
  input  logic [TARGET_W-1:0]                   response_target,
  input  logic [1:0]                            response_status,
  output logic                                  unexpected,

  // ACKNOWLEDGMENTS, ONE REGISTER SET PER SLICE
  output logic [NUM_SLICES-1:0]                 ack_valid,
  output logic [NUM_SLICES-1:0]                 ack_kind,
  output logic [NUM_SLICES-1:0][TARGET_W-1:0]   ack_target,
  output logic [NUM_SLICES-1:0][1:0]            ack_status
);

  // An entry is one (kind, target) pair, numbered {commit, target}, so bit 0 is the channel. Within a channel the
  // entry's candidate number is {commit, target[4:1]}.
  localparam int ENTRIES    = 2 * NUM_TARGETS;
  localparam int CANDIDATES = NUM_TARGETS;
  localparam int INDEX_W    = $clog2(CANDIDATES);

  logic [ENTRIES-1:0][NUM_SLICES-1:0] joined;       // marker at the sequencer, waiting or in flight
  logic [ENTRIES-1:0][NUM_SLICES-1:0] in_flight;    // the part of joined sent in the request in flight
  logic [ENTRIES-1:0][NUM_SLICES-1:0] joining;
  logic [ENTRIES-1:0]                 eligible;
  logic [ENTRIES-1:0]                 granted;
  logic [ENTRIES-1:0]                 answered;

  logic [1:0]                         offer_valid;
  logic [1:0][INDEX_W-1:0]            offer_index;

  // ROUND-ROBIN PICK
  // Returns the first candidate above the last offer, wrapping round, as a one-hot vector.
  function automatic logic [CANDIDATES-1:0] pick_after(
    input logic [CANDIDATES-1:0] candidates,
    input logic [CANDIDATES-1:0] last
  );
    logic [CANDIDATES-1:0] above;

    above = candidates & ~((last << 1) - 1'b1);
    if (|above) begin
      return above & (~above + 1'b1);
    end
    return candidates & (~candidates + 1'b1);
  endfunction

  function automatic logic [INDEX_W-1:0] encode(input logic [CANDIDATES-1:0] onehot);
    logic [INDEX_W-1:0] index;

    index = '0;
    for (int j = 0; j < CANDIDATES; j++) begin
      if (onehot[j]) begin
        index = index | INDEX_W'(j);
      end
    end
    return index;
  endfunction

  // MARKERS JOIN
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_join
    for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_slice
      localparam int QUEUE  = 2 * slice + (entry % 2);
      localparam int COMMIT = entry / NUM_TARGETS;
      localparam int HIGH   = (entry % NUM_TARGETS) / 2;

      assign joining[entry][slice] = marker_valid[QUEUE]
                                   && marker_commit[QUEUE] == 1'(COMMIT)
                                   && marker_target[QUEUE][TARGET_W-1:1] == (TARGET_W - 1)'(HIGH);
    end
  end

  // ELIGIBLE ENTRIES
  // An entry may issue when some slice has joined and none is in flight, that is when some slice waits.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_eligible
    assign eligible[entry] = (|joined[entry]) && !(|in_flight[entry]);
  end

  // OFFER ONE ENTRY PER CHANNEL
  // The offer is a register, so the arbiter sees a steady request. It stays until granted, and it cannot lose its
  // eligibility before then, because only its own grant fills its in-flight set. It is
  // kept one-hot for the pick and the grant, and encoded for the request fields.
  for (genvar channel = 0; channel < 2; channel++) begin : g_offer
    logic [CANDIDATES-1:0] candidates;
    logic [CANDIDATES-1:0] offer;
    logic [CANDIDATES-1:0] pick;

    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
      localparam int ENTRY = 2 * candidate + channel;

      assign candidates[candidate] = eligible[ENTRY] && !(offer_valid[channel] && offer[candidate]);
      assign granted[ENTRY]        = request_grant[channel] && offer[candidate];
    end

    assign pick = pick_after(candidates, offer);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        offer_valid[channel] <= 1'b0;
        offer                <= CANDIDATES'(1) << (CANDIDATES - 1);
        offer_index[channel] <= INDEX_W'(CANDIDATES - 1);
      end else if (!offer_valid[channel] || request_grant[channel]) begin
        offer_valid[channel] <= |candidates;
        if (|candidates) begin
          offer                <= pick;
          offer_index[channel] <= encode(pick);
        end
      end
    end

    assign request_valid[channel]  = offer_valid[channel];
    assign request_kind[channel]   = offer_index[channel][INDEX_W-1] ? KIND_COMMIT : KIND_FLUSH;
    assign request_target[channel] = {offer_index[channel][INDEX_W-2:0], 1'(channel)};
  end

  // RESPONSE DECODE
  // A response is expected when its kind is flush or commit and its entry has slices in flight. Anything else is
  // dropped and reported.
  logic [TARGET_W:0]       response_entry;
  logic [NUM_SLICES-1:0]   response_slices;
  logic                    response_known;
  logic                    response_expected;

  assign response_entry    = {response_kind == KIND_COMMIT, response_target};
  assign response_slices   = in_flight[response_entry];
  assign response_known    = response_kind == KIND_FLUSH || response_kind == KIND_COMMIT;
  assign response_expected = response_valid && response_known && (|response_slices);
  assign unexpected        = response_valid && !response_expected;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_answered
    assign answered[entry] = response_expected && response_entry == (TARGET_W + 1)'(entry);
  end

  // JOINED AND IN-FLIGHT SETS
  // A grant sends every joined slice, and markers joining in the same cycle wait for the next request. A
  // response acknowledges and removes exactly the slices in flight. Slices that joined after the grant stay.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      joined    <= '0;
      in_flight <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        joined[entry] <= (joined[entry] & ~(in_flight[entry] & {NUM_SLICES{answered[entry]}})) | joining[entry];
        if (granted[entry]) begin
          in_flight[entry] <= joined[entry];
        end else if (answered[entry]) begin
          in_flight[entry] <= '0;
        end
      end
    end
  end

  // ACKNOWLEDGMENT REGISTERS
  // One copy per slice drives that slice's pins directly. Status 11 arrives here already turned into ERROR, and
  // RETRY is passed on for the slice to treat as OK.
  for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_ack
    logic hit;

    assign hit = response_expected && response_slices[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ack_valid[slice]  <= 1'b0;
        ack_kind[slice]   <= ACK_FLUSH;
        ack_target[slice] <= '0;
        ack_status[slice] <= STATUS_OK;
      end else begin
        ack_valid[slice] <= hit;
        if (hit) begin
          ack_kind[slice]   <= response_kind == KIND_COMMIT;
          ack_target[slice] <= response_target;
          ack_status[slice] <= response_status;
        end
      end
    end
  end

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((request_grant & ~offer_valid) == 2'b00)
        else $error("sequencer: grant without an offer");
      assert ((joining & joined) == '0)
        else $error("sequencer: a second marker for one slice, kind and target");
      assert ((in_flight & ~joined) == '0)
        else $error("sequencer: a slice in flight that has not joined");
      assert ((granted & answered) == '0)
        else $error("sequencer: grant and response on one entry");
      assert (!(response_valid && response_status == 2'b11))
        else $error("sequencer: reserved status not mapped");
    end
  end

endmodule
