// Descriptor intake: pin register, skid queue, stream table and the hold, pass or allocate decision.
module pou_intake
  import pou_pkg::*;
#(
  parameter int OPEN_BARRIERS = 24,
  localparam int ROW_W = $clog2(OPEN_BARRIERS)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     enable,

  // DESCRIPTOR PINS
  input  logic                     desc_valid,
  output logic                     desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DESC_W-1:0]        desc_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // RESOURCES
  input  logic                     free_row_valid,
  input  logic [ROW_W-1:0]         free_row,
  input  logic                     hold_ready,
  input  logic [1:0]               pass_ready,

  // CLOSE
  input  logic                     close_fire,
  input  logic [ROW_W-1:0]         close_row,
  input  logic [STREAM_IDX_W-1:0]  close_stream,
  input  logic                     close_stream_clear,
  output logic                     store_block_valid,
  output logic [ROW_W-1:0]         store_block_row,

  // ALLOCATION
  output logic                     alloc_valid,
  output logic [STREAM_IDX_W-1:0]  alloc_stream,
  output logic [NUM_TARGETS-1:0]   alloc_mask,
  output logic                     alloc_older_valid,
  output logic                     alloc_older_open,
  output logic [ROW_W-1:0]         alloc_older_row,

  // HELD STORE
  output logic                     hold_valid,
  output logic [ROW_W-1:0]         hold_row,
  output logic [TARGET_W-1:0]      hold_target,
  output logic [RECORD_W-1:0]      hold_record,

  // PASSED STORE
  output logic                     pass_valid,
  output logic [TARGET_W-1:0]      pass_target,
  output logic [RECORD_W-1:0]      pass_record,

  // EVENTS
  output logic                     desc_accepted,
  output logic                     bad_desc
);

  typedef struct packed {
    logic [1:0]              opcode;
    logic [STREAM_IDX_W-1:0] stream;
    logic [TARGET_W-1:0]     target;
    logic [RECORD_W-1:0]     record;
  } descriptor_t;

  localparam int SKID_DEPTH = 3;

  // PIN REGISTER
  // Reserved fields and the upper stream bits are not captured.
  logic        pin_valid_q;
  logic        pin_ready_q;
  descriptor_t pin_desc_q;
  logic        pin_accept;

  always_ff @(posedge clk) begin
    pin_valid_q       <= desc_valid;
    pin_ready_q       <= desc_ready;
    pin_desc_q.opcode <= desc_data[DESC_OPCODE_HI:DESC_OPCODE_LO];
    pin_desc_q.stream <= desc_data[DESC_STREAM_LO+STREAM_IDX_W-1:DESC_STREAM_LO];
    pin_desc_q.target <= desc_data[DESC_TARGET_HI:DESC_TARGET_LO];
    pin_desc_q.record <= desc_data[RECORD_W-1:0];
  end

  assign pin_accept    = pin_valid_q & pin_ready_q & ~reset;
  assign desc_accepted = pin_accept;

  // DECIDE STAGE REGISTER
  logic                    decide_valid;
  descriptor_t             decide_desc;
  logic [NUM_TARGETS-1:0]  decide_mask;
  logic                    decide_mask_nonempty;
  logic [ROW_W-1:0]        decide_newest;
  logic                    decide_newest_valid;
  logic                    decide_accept;
  logic                    decide_load;

  // SKID QUEUE
  // A shift queue whose head is always entry 0, so the stream table is read with an index straight from a
  // flop.
  descriptor_t [SKID_DEPTH-1:0] skid_entry;
  logic [1:0]                   skid_count;
  logic [1:0]                   skid_count_next;
  logic [1:0]                   skid_count_kept;
  logic                         skid_pop;
  descriptor_t                  source_desc;

  assign source_desc     = skid_entry[0];
  assign decide_load     = (skid_count != 2'd0) & (~decide_valid | decide_accept);
  assign skid_pop        = decide_load;
  assign skid_count_kept = skid_count - 2'(skid_pop);
  assign skid_count_next = skid_count_kept + 2'(pin_accept);

  always_ff @(posedge clk) begin
    for (int e = 0; e < SKID_DEPTH; e++) begin
      if (pin_accept && skid_count_kept == 2'(e)) begin
        skid_entry[e] <= pin_desc_q;
      end else if (skid_pop && e < SKID_DEPTH - 1) begin
        skid_entry[e] <= skid_entry[e + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // READY
  // The descriptor sampled at the pin in this cycle and one more in the next must both fit in the skid
  // queue if the decide stage stalls from now on.
  always_ff @(posedge clk) begin
    if (reset) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= enable & ((skid_count_next + 2'(desc_ready)) <= 2'(SKID_DEPTH - 1));
    end
  end

  // STREAM TABLE
  logic [STREAM_ENTRIES-1:0][NUM_TARGETS-1:0] stream_mask;
  logic [STREAM_ENTRIES-1:0][ROW_W-1:0]       stream_newest;
  logic [STREAM_ENTRIES-1:0]                  stream_newest_live;
  logic [STREAM_ENTRIES-1:0]                  stream_mask_nonempty;

  logic                   decide_is_store;
  logic                   decide_is_barrier;
  logic                   decide_hold;
  logic                   decide_pass;
  logic                   decide_alloc;
  logic                   decide_newest_live;
  logic                   stream_mask_write;
  logic [NUM_TARGETS-1:0] stream_mask_new;

  assign stream_mask_write = decide_accept & decide_is_store;
  assign stream_mask_new   = decide_mask | (NUM_TARGETS'(1) << decide_desc.target);

  for (genvar s = 0; s < STREAM_ENTRIES; s++) begin : g_stream
    logic                   store_hit;
    logic                   alloc_hit;
    logic                   clear_hit;
    logic                   entry_clock;
    logic [NUM_TARGETS-1:0] mask;
    logic                   mask_nonempty;
    logic [ROW_W-1:0]       newest;
    logic                   newest_valid;

    assign store_hit = stream_mask_write & (decide_desc.stream == STREAM_IDX_W'(s));
    assign alloc_hit = alloc_valid & (decide_desc.stream == STREAM_IDX_W'(s));
    assign clear_hit = close_stream_clear & (close_stream == STREAM_IDX_W'(s));

    pou_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_hit | alloc_hit | clear_hit | reset),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    // A close and an allocation can meet on one entry, and the allocation wins.
    always_ff @(posedge entry_clock) begin
      if (reset) begin
        mask          <= '0;
        mask_nonempty <= 1'b0;
        newest        <= '0;
        newest_valid  <= 1'b0;
      end else if (alloc_hit) begin
        mask          <= '0;
        mask_nonempty <= 1'b0;
        newest        <= free_row;
        newest_valid  <= 1'b1;
      end else begin
        if (store_hit) begin
          mask          <= stream_mask_new;
          mask_nonempty <= 1'b1;
        end
        if (clear_hit) begin
          newest_valid <= 1'b0;
        end
      end
    end

    assign stream_mask[s]         = mask;
    assign stream_newest[s]       = newest;
    assign stream_newest_live[s]  = newest_valid & ~clear_hit;
    assign stream_mask_nonempty[s] = mask_nonempty;
  end

  // LOOKUP
  // The entry written by the decide stage at this edge is forwarded. A newest row that closes at this edge
  // always clears its entry, so the entry's own clear masks it.
  logic [NUM_TARGETS-1:0] lookup_mask;
  logic                   lookup_mask_nonempty;
  logic [ROW_W-1:0]       lookup_newest;
  logic                   lookup_newest_valid;
  logic                   lookup_same_stream;

  assign lookup_same_stream = decide_desc.stream == source_desc.stream;

  always_comb begin
    lookup_mask          = stream_mask[source_desc.stream];
    lookup_mask_nonempty = stream_mask_nonempty[source_desc.stream];
    lookup_newest        = stream_newest[source_desc.stream];
    lookup_newest_valid  = stream_newest_live[source_desc.stream];
    if (lookup_same_stream & stream_mask_write) begin
      lookup_mask          = stream_mask_new;
      lookup_mask_nonempty = 1'b1;
    end
    if (lookup_same_stream & alloc_valid) begin
      lookup_mask          = '0;
      lookup_mask_nonempty = 1'b0;
      lookup_newest        = free_row;
      lookup_newest_valid  = 1'b1;
    end
  end

  // DECIDE
  assign decide_is_store    = decide_desc.opcode == OP_STORE;
  assign decide_is_barrier  = decide_desc.opcode == OP_BARRIER;
  assign decide_hold        = decide_is_store & decide_newest_valid;
  assign decide_pass        = decide_is_store & ~decide_newest_valid;
  assign decide_alloc       = decide_is_barrier & decide_mask_nonempty;
  assign decide_newest_live = decide_newest_valid & ~(close_fire & (close_row == decide_newest));

  always_comb begin
    decide_accept = decide_valid;
    if (decide_hold) begin
      decide_accept = decide_valid & hold_ready;
    end
    if (decide_pass) begin
      decide_accept = decide_valid & pass_ready[decide_desc.target[0]];
    end
    if (decide_alloc) begin
      decide_accept = decide_valid & free_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= decide_load | (decide_valid & ~decide_accept);
    end
  end

  // A barrier waiting for a row keeps watching its stream's newest row, which may close meanwhile.
  always_ff @(posedge clk) begin
    if (decide_load) begin
      decide_desc          <= source_desc;
      decide_mask          <= lookup_mask;
      decide_mask_nonempty <= lookup_mask_nonempty;
      decide_newest        <= lookup_newest;
      decide_newest_valid  <= lookup_newest_valid;
    end else begin
      decide_newest_valid  <= decide_newest_live;
    end
  end

  // OUTPUTS
  assign alloc_valid       = decide_accept & decide_alloc;
  assign alloc_stream      = decide_desc.stream;
  assign alloc_mask        = decide_mask;
  assign alloc_older_valid = decide_newest_valid;
  assign alloc_older_open  = decide_newest_live;
  assign alloc_older_row   = decide_newest;

  assign hold_valid  = decide_accept & decide_hold;
  assign hold_row    = decide_newest;
  assign hold_target = decide_desc.target;
  assign hold_record = decide_desc.record;

  assign pass_valid  = decide_accept & decide_pass;
  assign pass_target = decide_desc.target;
  assign pass_record = decide_desc.record;

  assign bad_desc = decide_accept & ~decide_is_store & ~decide_is_barrier;

  // A held store pins its row open until the store has entered the append queue.
  assign store_block_valid = decide_valid & decide_hold;
  assign store_block_row   = decide_newest;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pin_accept && skid_count_kept == 2'(SKID_DEPTH)))
        else $error("descriptor skid queue overflow");
      assert (!(store_block_valid && close_fire && close_row == store_block_row))
        else $error("row closed under a store that is being held");
    end
  end

endmodule
