// Top-level testbench of the persist-ordering unit, selected by +test=NAME or a comma list of names.
module pou_tb;
  import pou_tb_pkg::*;

  // RESET TIMING, in rising edges counted from the reset pin's change
  // fab_rsp_ready falls at the second edge after rst_core_n falls and every desck_ready at the
  // third; after the release they rise at the fourth and fifth edge, or one edge later each.
  localparam int RSP_READY_FALL  = 2;
  localparam int DESC_READY_FALL = 3;
  localparam int RSP_READY_RISE  = 4;
  localparam int DESC_READY_RISE = 5;
  localparam int REG_ACK_FALL    = 1;
  localparam int SYNC_EDGES      = 2;    // skipped in test mode, where the reset pins bypass their synchronizers
  localparam int CORE_RESET_MIN   = 32;
  localparam int REG_RESET_MIN    = 4;

  localparam int MAX_STORES   = 20000;
  localparam int MAX_BARRIERS = 8000;
  localparam int MAX_CONTEXTS = 4000;
  localparam int MAX_ERRORS   = 20;
  localparam int INTAKE_SLACK = 4;         // descriptors the intake takes behind one that must wait

  // CLOCKS
  real  period_ns;
  real  core_high_ns;
  real  core_low_ns;
  logic clk_core;
  logic clk_reg;
  logic rst_core_n;
  logic rst_reg_n;
  int   cycle;
  int   reg_cycle;
  string test_name;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.847;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    core_high_ns = real'(int'(period_ns * 1000.0) / 2) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
  end

  initial begin
    clk_core = 0;
    #0.010;
    forever begin
      clk_core = 1;
      #(core_high_ns);
      clk_core = 0;
      #(core_low_ns);
    end
  end

  // clk_reg is 5 ns, started at an odd offset so that its edges drift across clk_core's.
  initial begin
    clk_reg = 0;
    #1.313;
    forever begin
      clk_reg = 1;
      #2.5;
      clk_reg = 0;
      #2.5;
    end
  end

  initial begin
    cycle     = 0;
    reg_cycle = 0;
  end

  // The design's assertions judge state that only a reset defines. From a random start they
  // stay off until the core reset has passed its synchronizer and both stage registers.
  initial begin
    $assertoff;
    repeat (6) @(posedge clk_core);
    $asserton;
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  always @(posedge clk_reg)
    reg_cycle <= reg_cycle + 1;

  // DESIGN
  logic [7:0]   desc_valid;
  wire  [7:0]   desc_ready;
  logic [127:0] desc_data [SLICES];
  wire          fab_req0_valid;
  wire  [127:0] fab_req0_data;
  wire          fab_req0_credit;
  wire          fab_req1_valid;
  wire  [127:0] fab_req1_data;
  wire          fab_req1_credit;
  wire          fab_rsp_valid;
  wire          fab_rsp_ready;
  wire  [63:0]  fab_rsp_data;
  wire          reg_req;
  wire          reg_ack;
  wire          reg_write;
  wire  [15:0]  reg_addr;
  wire  [31:0]  reg_wdata;
  wire  [31:0]  reg_rdata;
  logic         scan_en;
  logic         test_mode;
  logic [71:0]  scan_in;
  wire  [71:0]  scan_out;

  initial begin
    desc_valid = '0;
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      desc_data[slice] = '0;
    scan_en   = 0;
    test_mode = 0;
    scan_in   = '0;
  end

  pou_top dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_reg         (clk_reg),
    .rst_reg_n       (rst_reg_n),
    .desc0_valid     (desc_valid[0]),
    .desc0_ready     (desc_ready[0]),
    .desc0_data      (desc_data[0]),
    .desc1_valid     (desc_valid[1]),
    .desc1_ready     (desc_ready[1]),
    .desc1_data      (desc_data[1]),
    .desc2_valid     (desc_valid[2]),
    .desc2_ready     (desc_ready[2]),
    .desc2_data      (desc_data[2]),
    .desc3_valid     (desc_valid[3]),
    .desc3_ready     (desc_ready[3]),
    .desc3_data      (desc_data[3]),
    .desc4_valid     (desc_valid[4]),
    .desc4_ready     (desc_ready[4]),
    .desc4_data      (desc_data[4]),
    .desc5_valid     (desc_valid[5]),
    .desc5_ready     (desc_ready[5]),
    .desc5_data      (desc_data[5]),
    .desc6_valid     (desc_valid[6]),
    .desc6_ready     (desc_ready[6]),
    .desc6_data      (desc_data[6]),
    .desc7_valid     (desc_valid[7]),
    .desc7_ready     (desc_ready[7]),
    .desc7_data      (desc_data[7]),
    .fab_req0_valid  (fab_req0_valid),
    .fab_req0_data   (fab_req0_data),
    .fab_req0_credit (fab_req0_credit),
    .fab_req1_valid  (fab_req1_valid),
    .fab_req1_data   (fab_req1_data),
    .fab_req1_credit (fab_req1_credit),
    .fab_rsp_valid   (fab_rsp_valid),
    .fab_rsp_ready   (fab_rsp_ready),
    .fab_rsp_data    (fab_rsp_data),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  pou_tb_fabric u_fabric (
    .clk         (clk_core),
    .rst_n       (rst_core_n),
    .cycle       (cycle),
    .req0_valid  (fab_req0_valid),
    .req0_data   (fab_req0_data),
    .req0_credit (fab_req0_credit),
    .req1_valid  (fab_req1_valid),
    .req1_data   (fab_req1_data),
    .req1_credit (fab_req1_credit),
    .rsp_valid   (fab_rsp_valid),
    .rsp_ready   (fab_rsp_ready),
    .rsp_data    (fab_rsp_data)
  );

  pou_tb_reg_master u_reg (
    .clk        (clk_reg),
    .rst_n      (rst_reg_n),
    .req        (reg_req),
    .ack        (reg_ack),
    .write      (reg_write),
    .address    (reg_addr),
    .write_data (reg_wdata),
    .read_data  (reg_rdata)
  );

  // ERRORS
  int error_count;
  bit trace;

  initial trace = $test$plusargs("trace");

  initial error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
    if (error_count >= MAX_ERRORS)
      $fatal(1, "too many errors");
  endfunction

  // SCOREBOARD STATE
  typedef enum int {FREE, QUEUED, ACCEPTED, SENT, LOST, KEPT} store_state_t;

  store_state_t store_state [MAX_STORES];
  logic [63:0]  store_record [MAX_STORES];
  logic [4:0]   store_target [MAX_STORES];
  int           store_context [MAX_STORES];
  int           store_barriers [MAX_STORES];  // barriers of its stream ahead of it
  int           store_sent [MAX_STORES];
  int           store_accepted [MAX_STORES];
  int           store_freed_by [MAX_STORES];  // last accepted commit answer before it left
  int           next_store;

  int           context_of [int];              // stream-table entry to context, since the last core reset
  logic [15:0]  context_stream [MAX_CONTEXTS];
  // Lists per context, as associative arrays keyed by context and position.
  int           context_store_at [longint];
  int           context_barrier_at [longint];
  int           context_store_count [MAX_CONTEXTS];
  int           context_barrier_count [MAX_CONTEXTS];
  logic [31:0]  context_mask [MAX_CONTEXTS];
  int           context_epoch [MAX_CONTEXTS];  // first store of the open epoch
  int           context_checked [MAX_CONTEXTS];
  int           context_kept_after [MAX_CONTEXTS];
  int           next_context;
  int           kept_after [int];              // entry to barrier ordinal whose ERROR keeps later stores
  int           last_in_order [int];           // stream and target to the arrival cycle of its last store out

  logic [31:0]  barrier_mask [MAX_BARRIERS];
  int           barrier_context [MAX_BARRIERS];
  int           barrier_first [MAX_BARRIERS];
  int           barrier_last [MAX_BARRIERS];
  int           barrier_done [MAX_BARRIERS];
  int           next_barrier;

  typedef struct {
    int         request;
    int         response;                      // -1 in flight, -2 dropped by a reset
    logic [1:0] status;
  } marker_t;

  marker_t      flush_log [TARGETS][$];
  marker_t      commit_log [TARGETS][$];
  bit           flush_open [TARGETS];
  bit           commit_open [TARGETS];
  int           barriers_naming [TARGETS];     // barriers whose mask held the target
  int           flush_requests [TARGETS];
  int           commit_requests [TARGETS];

  int           accepted_count [SLICES];       // descriptors, since the last core reset
  int           bad_count [SLICES];
  int           pending_stores;                // accepted and still to leave
  int           kept_stores;
  int           lost_stores;
  int           sent_stores;
  int           request_count [2];
  int           response_count;                // accepted at fab_rsp since the last core reset
  int           unexpected_allowed;            // responses the test offers with nothing in flight
  int           last_commit_response;
  int           last_request_cycle;
  int           last_accept_cycle [SLICES];

  int           earlier_barriers;              // of the tests before this one in a list

  // Stores, streams, barriers and markers, cleared again before each later test of a list.
  function automatic void clear_scoreboard();
    /* verilator unroll_disable */
    for (int index = 0; index < MAX_STORES; index++) begin
      store_state[index]    = FREE;
      store_record[index]   = '0;
      store_target[index]   = '0;
      store_context[index]  = -1;
      store_barriers[index] = 0;
      store_sent[index]     = -1;
      store_accepted[index] = -1;
      store_freed_by[index] = -1;
    end
    /* verilator unroll_disable */
    for (int index = 0; index < MAX_CONTEXTS; index++) begin
      context_stream[index]     = '0;
      context_mask[index]       = '0;
      context_epoch[index]      = 0;
      context_checked[index]    = 0;
      context_kept_after[index] = -1;
      context_store_count[index]   = 0;
      context_barrier_count[index] = 0;
    end
    /* verilator unroll_disable */
    for (int index = 0; index < MAX_BARRIERS; index++) begin
      barrier_mask[index]    = '0;
      barrier_context[index] = -1;
      barrier_first[index]   = 0;
      barrier_last[index]    = 0;
      barrier_done[index]    = -1;
    end
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++) begin
      flush_log[target].delete();
      commit_log[target].delete();
      flush_open[target]      = 0;
      commit_open[target]     = 0;
      barriers_naming[target] = 0;
      flush_requests[target]  = 0;
      commit_requests[target] = 0;
    end
    context_of.delete();
    context_store_at.delete();
    context_barrier_at.delete();
    kept_after.delete();
    last_in_order.delete();
    next_store           = 1;
    next_context         = 0;
    next_barrier         = 0;
    pending_stores       = 0;
    kept_stores          = 0;
    unexpected_allowed   = 0;
    last_commit_response = -1;
  endfunction

  initial begin
    clear_scoreboard();
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      accepted_count[slice]    = 0;
      bad_count[slice]         = 0;
      last_accept_cycle[slice] = -1;
    end
    lost_stores        = 0;
    sent_stores        = 0;
    request_count      = '{0, 0};
    response_count     = 0;
    last_request_cycle = 0;
    earlier_barriers   = 0;
  end

  // CONTEXTS
  function automatic longint list_key(int number, int position);
    return longint'(number) * 64'd1048576 + longint'(position);
  endfunction

  // Streams that share a stream-table entry of their slice are ordered as one.
  function automatic int entry_key(logic [15:0] stream);
    return slice_of_stream(stream) * STREAM_ENTRIES + int'(stream[5:0]);
  endfunction

  function automatic int context_for(logic [15:0] stream);
    int number;
    int key;
    key = entry_key(stream);
    if (context_of.exists(key))
      return context_of[key];
    if (next_context >= MAX_CONTEXTS)
      $fatal(1, "testbench: out of stream contexts");
    number = next_context++;
    context_of[key]            = number;
    context_stream[number]     = stream;
    context_mask[number]       = '0;
    context_epoch[number]      = 0;
    context_checked[number]    = 0;
    context_kept_after[number] = kept_after.exists(key) ? kept_after[key] : -1;
    return number;
  endfunction

  // ACCEPTED DESCRIPTORS
  function automatic void accept(int slice, logic [127:0] descriptor, bit in_reset);
    logic [1:0]  opcode;
    logic [15:0] stream;
    int          serial;
    int          number;
    int          barrier;

    opcode = opcode_of(descriptor);
    stream = stream_of(descriptor);
    if (trace)
      $display("TRACE %0d accept slice %0d op %0d stream %0d key %0d serial %0d target %0d", cycle, slice, opcode, stream,
               entry_key(stream), descriptor[31:0], descriptor[68:64]);
    // A descriptor taken in the cycles before the logic enters reset is wiped with it.
    if (!in_reset)
      accepted_count[slice]++;
    last_accept_cycle[slice] = cycle;

    if (opcode != OP_STORE && opcode != OP_BARRIER) begin
      if (!in_reset)
        bad_count[slice]++;
      return;
    end
    if (slice_of_stream(stream) != slice)
      $fatal(1, "testbench: stream %0d sent to slice %0d", stream, slice);

    if (opcode == OP_STORE) begin
      serial = int'(descriptor[31:0]);
      if (serial <= 0 || serial >= MAX_STORES || store_state[serial] != QUEUED ||
          store_record[serial] != descriptor[63:0])
        $fatal(1, "testbench: accepted store %0d is unknown", serial);
      store_accepted[serial] = cycle;
      if (in_reset) begin
        store_state[serial] = LOST;
        lost_stores++;
        return;
      end
      number = context_for(stream);
      store_context[serial]  = number;
      store_barriers[serial] = context_barrier_count[number];
      context_store_at[list_key(number, context_store_count[number])] = serial;
      context_store_count[number]++;
      context_mask[number] |= 32'h1 << store_target[serial];
      if (trace)
        $display("TRACE   store %0d context %0d barriers ahead %0d", serial, number, store_barriers[serial]);
      if (context_kept_after[number] >= 0 && store_barriers[serial] > context_kept_after[number]) begin
        store_state[serial] = KEPT;
        kept_stores++;
      end else begin
        store_state[serial] = ACCEPTED;
        pending_stores++;
      end
      return;
    end

    if (in_reset)
      return;
    if (next_barrier >= MAX_BARRIERS)
      $fatal(1, "testbench: out of barriers");
    number  = context_for(stream);
    barrier = next_barrier++;
    barrier_mask[barrier]    = context_mask[number];
    barrier_context[barrier] = number;
    barrier_first[barrier]   = context_epoch[number];
    barrier_last[barrier]    = context_store_count[number];
    barrier_done[barrier]    = -1;
    context_barrier_at[list_key(number, context_barrier_count[number])] = barrier;
    context_barrier_count[number]++;
    if (trace)
      $display("TRACE   barrier %0d context %0d mask %08h count %0d", barrier, number, barrier_mask[barrier],
               context_barrier_count[number]);
    context_mask[number]  = '0;
    context_epoch[number] = context_store_count[number];
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++)
      if (barrier_mask[barrier][target])
        barriers_naming[target]++;
  endfunction

  // BARRIER CONDITION
  // The earliest accepted OK or RETRY response to a marker of the target sent after a cycle.
  function automatic int answered_after(bit commit, int target, int after);
    int best;
    best = -1;
    if (commit) begin
      /* verilator unroll_disable */
      for (int index = 0; index < commit_log[target].size(); index++) begin
        if (commit_log[target][index].request > after && commit_log[target][index].response >= 0 &&
            commit_log[target][index].status != STATUS_ERROR && commit_log[target][index].status != STATUS_RESERVED &&
            (best < 0 || commit_log[target][index].response < best))
          best = commit_log[target][index].response;
      end
    end else begin
      /* verilator unroll_disable */
      for (int index = 0; index < flush_log[target].size(); index++) begin
        if (flush_log[target][index].request > after && flush_log[target][index].response >= 0 &&
            flush_log[target][index].status != STATUS_ERROR && flush_log[target][index].status != STATUS_RESERVED &&
            (best < 0 || flush_log[target][index].response < best))
          best = flush_log[target][index].response;
      end
    end
    return best;
  endfunction

  // The cycle in which the barrier's last commit answer was accepted, or -1 while one is missing.
  function automatic int barrier_met(int barrier);
    int number;
    int serial;
    int last_store [TARGETS];
    int flushed;
    int committed;
    int met;

    if (barrier_done[barrier] >= 0)
      return barrier_done[barrier];
    number = barrier_context[barrier];
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++)
      last_store[target] = -1;
    /* verilator unroll_disable */
    for (int index = barrier_first[barrier]; index < barrier_last[barrier]; index++) begin
      serial = context_store_at[list_key(number, index)];
      if (store_state[serial] != SENT)
        return -1;
      if (store_sent[serial] > last_store[store_target[serial]])
        last_store[store_target[serial]] = store_sent[serial];
    end
    met = 0;
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++) begin
      if (barrier_mask[barrier][target]) begin
        flushed = answered_after(0, target, last_store[target]);
        if (flushed < 0)
          return -1;
        committed = answered_after(1, target, flushed);
        if (committed < 0)
          return -1;
        if (committed > met)
          met = committed;
      end
    end
    barrier_done[barrier] = met;
    return met;
  endfunction

  // What the barrier still waits for, printed with an ordering failure.
  function automatic void explain_barrier(int barrier);
    int number;
    int serial;
    number = barrier_context[barrier];
    $display("  barrier %0d accepted with mask %08h; its stores:", barrier, barrier_mask[barrier]);
    /* verilator unroll_disable */
    for (int index = barrier_first[barrier]; index < barrier_last[barrier]; index++) begin
      serial = context_store_at[list_key(number, index)];
      $display("    store %0d target %0d accepted %0d state %0d left %0d", serial, store_target[serial],
               store_accepted[serial], store_state[serial], store_sent[serial]);
    end
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++) begin
      if (barrier_mask[barrier][target]) begin
        for (int index = 0; index < flush_log[target].size(); index++)
          $display("    flush  %0d: request %0d answer %0d status %0d", target, flush_log[target][index].request,
                   flush_log[target][index].response, flush_log[target][index].status);
        for (int index = 0; index < commit_log[target].size(); index++)
          $display("    commit %0d: request %0d answer %0d status %0d", target, commit_log[target][index].request,
                   commit_log[target][index].response, commit_log[target][index].status);
      end
    end
  endfunction

  // STORES ON THE FABRIC
  function automatic void store_left(int channel, logic [127:0] data, bit reset_window);
    logic [63:0] record;
    int          serial;
    int          number;
    int          barrier;
    int          met;
    int          key;

    record = data[63:0];
    serial = int'(record[31:0]);
    if (trace)
      $display("TRACE %0d left channel %0d serial %0d target %0d", cycle, channel, serial, data[125:121]);
    if (serial <= 0 || serial >= MAX_STORES || store_record[serial] != record || store_state[serial] == FREE ||
        store_state[serial] == QUEUED) begin
      fail($sformatf("store request with unknown record %016h", record));
      return;
    end
    if (data[125:121] != store_target[serial])
      fail($sformatf("store %0d left with target %0d, sent with %0d", serial, data[125:121], store_target[serial]));

    case (store_state[serial])
      SENT: begin
        fail($sformatf("store %0d left twice (first at cycle %0d)", serial, store_sent[serial]));
        return;
      end
      LOST: begin
        if (!reset_window)
          fail($sformatf("store %0d from before a core reset left after it", serial));
        store_state[serial] = SENT;
        store_sent[serial]  = cycle;
        lost_stores--;
        return;
      end
      KEPT: begin
        fail($sformatf("store %0d left although an ERROR answer keeps it held", serial));
        store_state[serial] = SENT;
        store_sent[serial]  = cycle;
        kept_stores--;
        return;
      end
      default: ;
    endcase

    store_state[serial]    = SENT;
    store_sent[serial]     = cycle;
    store_freed_by[serial] = last_commit_response;
    pending_stores--;
    sent_stores++;

    // stores of one stream to one target leave in arrival order
    key = int'(record[47:32]) * TARGETS + int'(store_target[serial]);
    if (last_in_order.exists(key) && last_in_order[key] > store_accepted[serial])
      fail($sformatf("store %0d of stream %0d to target %0d overtook an earlier store of its stream to that target",
                     serial, record[47:32], store_target[serial]));
    last_in_order[key] = store_accepted[serial];

    number = store_context[serial];
    while (context_checked[number] < store_barriers[serial]) begin
      barrier = context_barrier_at[list_key(number, context_checked[number])];
      met     = barrier_met(barrier);
      if (met < 0 || met >= cycle) begin
        fail($sformatf("store %0d of stream %0d (target %0d) left before barrier %0d of its stream (mask %08h) was flushed and committed",
                       serial, record[47:32], store_target[serial], context_checked[number], barrier_mask[barrier]));
        explain_barrier(barrier);
        return;
      end
      context_checked[number]++;
    end
  endfunction

  // FLUSH AND COMMIT REQUESTS
  function automatic void marker_left(logic [1:0] kind, int target);
    marker_t entry;
    entry.request  = cycle;
    entry.response = -1;
    entry.status   = STATUS_OK;
    if (kind == KIND_FLUSH) begin
      if (flush_open[target])
        fail($sformatf("second flush to target %0d while one is in flight", target));
      flush_open[target] = 1;
      flush_log[target].push_back(entry);
      flush_requests[target]++;
      if (flush_requests[target] > barriers_naming[target])
        fail($sformatf("more flushes to target %0d than barriers that name it", target));
    end else begin
      if (commit_open[target])
        fail($sformatf("second commit to target %0d while one is in flight", target));
      commit_open[target] = 1;
      commit_log[target].push_back(entry);
      commit_requests[target]++;
      if (commit_requests[target] > barriers_naming[target])
        fail($sformatf("more commits to target %0d than barriers that name it", target));
    end
  endfunction

  function automatic void response_taken(logic [63:0] data);
    logic [1:0] kind;
    int         target;
    int         last;
    kind   = data[63:62];
    target = int'(data[61:57]);
    response_count++;
    if (kind == KIND_FLUSH && flush_open[target]) begin
      last = flush_log[target].size() - 1;
      flush_log[target][last].response = cycle;
      flush_log[target][last].status   = data[56:55];
      flush_open[target] = 0;
    end else if (kind == KIND_COMMIT && commit_open[target]) begin
      last = commit_log[target].size() - 1;
      commit_log[target][last].response = cycle;
      commit_log[target][last].status   = data[56:55];
      commit_open[target] = 0;
      if (data[56:55] == STATUS_OK || data[56:55] == STATUS_RETRY)
        last_commit_response = cycle;
    end else if (unexpected_allowed > 0) begin
      unexpected_allowed--;
    end else begin
      fail($sformatf("the fabric model answered kind %0d target %0d with nothing in flight", kind, target));
    end
  endfunction

  // CORE RESET SEEN BY THE SCOREBOARD
  // Everything accepted before the reset is lost; requests already in flight are dropped by the fabric.
  function automatic void core_reset_started();
    /* verilator unroll_disable */
    for (int serial = 1; serial < next_store; serial++) begin
      if (store_state[serial] == ACCEPTED || store_state[serial] == KEPT) begin
        store_state[serial] = LOST;
        lost_stores++;
      end
    end
    pending_stores = 0;
    kept_stores    = 0;
    context_of.delete();
    kept_after.delete();
    last_in_order.delete();
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++) begin
      if (flush_open[target])
        flush_log[target][flush_log[target].size() - 1].response = -2;
      if (commit_open[target])
        commit_log[target][commit_log[target].size() - 1].response = -2;
      flush_open[target]  = 0;
      commit_open[target] = 0;
    end
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      accepted_count[slice] = 0;
      bad_count[slice]      = 0;
    end
    response_count = 0;
  endfunction

  // DESCRIPTOR DRIVERS
  logic [127:0] desc_queue [SLICES][$];
  bit   [7:0]   desc_pause;
  int           desc_gap_percent;
  int           desc_spacing;                  // cycles from one accepted descriptor of a slice to its next

  initial begin
    desc_pause       = '0;
    desc_gap_percent = 0;
    desc_spacing     = 1;
  end

  // RESET STATE
  int core_low_edges;
  int core_high_edges;
  int reg_low_edges;
  int reg_high_edges;
  bit core_checks;                    // a core reset has acted
  bit reg_checks;
  int core_reset_cycle;
  int core_resets;

  initial begin
    core_low_edges   = 0;
    core_high_edges  = 0;
    reg_low_edges    = 0;
    reg_high_edges   = 0;
    core_checks      = 0;
    reg_checks       = 0;
    core_reset_cycle = -1;
    core_resets      = 0;
  end

  function automatic int bypass_edges();
    return test_mode ? SYNC_EDGES : 0;
  endfunction

  // The edge counts are those seen at this sample, which shows the values set at the edge before.
  function automatic bit core_logic_in_reset();
    if (!rst_core_n)
      return core_low_edges > DESC_READY_FALL;
    return core_resets > 0 && core_high_edges <= RSP_READY_RISE - bypass_edges();
  endfunction

  // Sampled between the assertion and the point where the logic must be in reset.
  function automatic bit core_reset_window();
    return !rst_core_n && core_low_edges <= DESC_READY_FALL;
  endfunction

  // MONITOR AND DRIVERS, clk_core
  int rsp_offered;
  int rsp_taken;
  bit rsp_measure;

  initial begin
    rsp_offered = 0;
    rsp_taken   = 0;
    rsp_measure = 0;
  end

  always @(posedge clk_core) begin
    bit in_reset;

    build_descriptors();

    // reset edges
    if (!rst_core_n) begin
      if (core_low_edges == 0) begin
        core_resets++;
        core_reset_cycle = cycle;
        if (core_checks)
          core_reset_started();
      end
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges > DESC_READY_FALL)
        core_checks = 1;
    end else begin
      core_low_edges = 0;
      core_high_edges++;
    end
    in_reset = core_logic_in_reset();

    // ports in reset
    if (core_checks) begin
      if (!rst_core_n ? core_low_edges > RSP_READY_FALL : core_high_edges <= RSP_READY_RISE - bypass_edges())
        if (fab_rsp_ready)
          fail($sformatf("fab_rsp_ready high %0d edges after rst_core_n %s", rst_core_n ? core_high_edges : core_low_edges,
                         rst_core_n ? "rose" : "fell"));
      if (!rst_core_n ? core_low_edges > DESC_READY_FALL : core_high_edges <= DESC_READY_RISE - bypass_edges())
        if (desc_ready != '0)
          fail($sformatf("desc_ready %08b %0d edges after rst_core_n %s", desc_ready,
                         rst_core_n ? core_high_edges : core_low_edges, rst_core_n ? "rose" : "fell"));
      if (in_reset && (fab_req0_valid || fab_req1_valid))
        fail("fabric request while the core logic is in reset");
      if (rst_core_n && core_high_edges > RSP_READY_RISE + 1 - bypass_edges() && !fab_rsp_ready)
        fail($sformatf("fab_rsp_ready low %0d edges after the core reset ended", core_high_edges));
    end

    // fabric
    if (core_checks && !in_reset) begin
      if (fab_rsp_valid && fab_rsp_ready) begin
        if (rsp_measure)
          rsp_taken++;
        if (rst_core_n)
          response_taken(fab_rsp_data);
      end
      if (rsp_measure && fab_rsp_valid)
        rsp_offered++;
      if (fab_req0_valid)
        fabric_request(0, fab_req0_data);
      if (fab_req1_valid)
        fabric_request(1, fab_req1_data);
    end

    // descriptors
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      if (desc_valid[slice] && desc_ready[slice] && core_checks) begin
        accept(slice, desc_data[slice], !rst_core_n);
        void'(desc_queue[slice].pop_front());
        desc_valid[slice] <= 0;
        desc_data[slice]  <= {$urandom, $urandom, $urandom, $urandom};
        present(slice);
      end else if (!desc_valid[slice]) begin
        present(slice);
      end
    end
  end

  function automatic void present(int slice);
    if (desc_queue[slice].size() > 0 && !desc_pause[slice] && cycle - last_accept_cycle[slice] >= desc_spacing - 1 &&
        (desc_gap_percent == 0 || int'($urandom_range(99)) >= desc_gap_percent)) begin
      desc_valid[slice] <= 1;
      desc_data[slice]  <= desc_queue[slice][0];
    end
  endfunction

  function automatic void fabric_request(int channel, logic [127:0] data);
    logic [1:0] kind;
    int         target;
    bit         window;
    kind   = data[127:126];
    target = int'(data[125:121]);
    window = core_reset_window();
    request_count[channel]++;
    last_request_cycle = cycle;
    if (data[120:64] != '0)
      fail($sformatf("request bits [120:64] not zero: %h", data[120:64]));
    if (target % 2 != channel)
      fail($sformatf("request to target %0d on channel %0d", target, channel));
    case (kind)
      KIND_STORE: store_left(channel, data, window);
      KIND_FLUSH, KIND_COMMIT: begin
        if (data[63:0] != '0)
          fail($sformatf("marker with a non-zero record %016h", data[63:0]));
        if (!window)
          marker_left(kind, target);
      end
      default: fail("request of kind 3");
    endcase
  endfunction

  // REGISTER DOMAIN
  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges > REG_ACK_FALL) begin
        reg_checks         = 1;
        u_reg.check_enable = 1;
      end
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
    end
    if (reg_checks && !rst_reg_n && reg_low_edges > REG_ACK_FALL && reg_ack)
      fail("reg_ack high while the register domain is in reset");
  end

  // STIMULUS
  // Tests only note what to send; the clocked driver turns the notes into descriptors at the
  // next edge. This keeps the code that the simulator inlines at every call site small.
  typedef struct {
    logic [1:0]  opcode;
    logic [15:0] stream;
    logic [4:0]  target;
    int          serial;
    int          slice;
  } stimulus_t;

  stimulus_t stimulus [$];

  function automatic int push_store(logic [15:0] stream, int target);
    int serial;
    serial = next_store++;
    stimulus.push_back('{OP_STORE, stream, 5'(target), serial, 0});
    return serial;
  endfunction

  function automatic void push_barrier(logic [15:0] stream);
    stimulus.push_back('{OP_BARRIER, stream, 5'(0), 0, 0});
  endfunction

  function automatic void push_bad(int slice, logic [1:0] opcode);
    stimulus.push_back('{opcode, 16'(0), 5'(0), 0, slice});
  endfunction

  function automatic void build_descriptors();
    stimulus_t   note;
    logic [63:0] record;
    logic [40:0] noise;
    logic [68:0] barrier_noise;
    while (stimulus.size() > 0) begin
      note = stimulus.pop_front();
      case (note.opcode)
        OP_STORE: begin
          if (note.serial >= MAX_STORES)
            $fatal(1, "testbench: out of store numbers");
          record = make_record(note.serial, note.stream, 16'($urandom));
          noise  = {9'($urandom), 32'($urandom)};
          store_state[note.serial]  = QUEUED;
          store_record[note.serial] = record;
          store_target[note.serial] = note.target;
          desc_queue[slice_of_stream(note.stream)].push_back(store_descriptor(note.stream, note.target, record, noise));
        end
        OP_BARRIER: begin
          barrier_noise = {5'($urandom), $urandom, $urandom};
          desc_queue[slice_of_stream(note.stream)].push_back(barrier_descriptor(note.stream, barrier_noise));
        end
        default:
          desc_queue[note.slice].push_back({note.opcode, 30'($urandom), $urandom, $urandom, $urandom});
      endcase
    end
  endfunction

  // Random stores and barriers over a slice's streams. Every stream ends with a store,
  // so that its last barrier is seen to complete.
  function automatic void mixed_traffic(int slice, int streams, int variant, int first_entry, int count,
                                        int barrier_percent, logic [31:0] targets);
    logic [15:0] stream [];
    bit          ends_with_barrier [];
    int          order [$];
    int          position;
    int          pick;
    stream            = new[streams];
    ends_with_barrier = new[streams];
    /* verilator unroll_disable */
    for (int index = 0; index < streams; index++) begin
      stream[index]            = stream_for(slice, (first_entry + index) % STREAM_ENTRIES, variant + index / STREAM_ENTRIES);
      ends_with_barrier[index] = 0;
    end
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++)
      if (targets[target])
        order.push_back(target);
    order.shuffle();
    position = int'($urandom_range(order.size() - 1));
    /* verilator unroll_disable */
    for (int step = 0; step < count; step++) begin
      pick = int'($urandom_range(streams - 1));
      if (int'($urandom_range(99)) < barrier_percent) begin
        push_barrier(stream[pick]);
        ends_with_barrier[pick] = 1;
      end else begin
        void'(push_store(stream[pick], order[position]));
        position = (position + 1) % order.size();
        ends_with_barrier[pick] = 0;
      end
    end
    /* verilator unroll_disable */
    for (int index = 0; index < streams; index++) begin
      if (ends_with_barrier[index]) begin
        pick = int'($urandom_range(order.size() - 1));
        void'(push_store(stream[index], order[pick]));
      end
    end
  endfunction

  function automatic void traffic_everywhere(int streams, int variant, int first_entry, int count, int barrier_percent,
                                            logic [31:0] targets);
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      mixed_traffic(slice, streams, variant, first_entry, count, barrier_percent, targets);
  endfunction

  // WAITING
  // One process checks the condition that a test waits for, so that a wait costs each caller
  // only a few statements once the simulator has inlined it.
  typedef enum int {AWAIT_QUEUES, AWAIT_DRAIN, AWAIT_SENT, AWAIT_FLUSH, AWAIT_COMMIT, AWAIT_STALLED,
                    AWAIT_CREDITS, AWAIT_FLUSH_OPEN, AWAIT_COMMITS_OPEN} await_t;

  bit     awaiting;
  await_t await_kind;
  int     await_argument;
  int     await_limit;
  int     await_count;
  int     await_start;
  string  await_what;

  initial begin
    awaiting       = 0;
    await_kind     = AWAIT_QUEUES;
    await_argument = 0;
    await_limit    = 0;
    await_count    = 0;
    await_what     = "";
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic await(await_t kind, int argument, int limit, string what);
    await_kind     = kind;
    await_argument = argument;
    await_limit    = limit;
    await_count    = 0;
    await_start    = cycle;
    await_what     = what;
    awaiting       = 1;
    wait (!awaiting);
  endtask

  function automatic bit queues_empty();
    if (stimulus.size() > 0)
      return 0;
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      if (desc_queue[slice].size() > 0)
        return 0;
    return desc_valid == '0;
  endfunction

  function automatic bit markers_open();
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++)
      if (flush_open[target] || commit_open[target])
        return 1;
    return 0;
  endfunction

  function automatic bit commits_open(logic [31:0] targets);
    /* verilator unroll_disable */
    for (int target = 0; target < TARGETS; target++)
      if (targets[target] && !commit_open[target])
        return 0;
    return 1;
  endfunction

  function automatic bit answered(bit commit, int target);
    if (commit)
      return commit_log[target].size() > 0 && commit_log[target][commit_log[target].size() - 1].response >= 0;
    return flush_log[target].size() > 0 && flush_log[target][flush_log[target].size() - 1].response >= 0;
  endfunction

  function automatic bit await_met();
    case (await_kind)
      AWAIT_QUEUES:  return queues_empty();
      AWAIT_DRAIN:   return queues_empty() && pending_stores == 0 && u_fabric.outstanding() == 0 && !markers_open() &&
                            cycle - last_request_cycle >= 40;
      AWAIT_SENT:    return store_state[await_argument] == SENT;
      AWAIT_FLUSH:   return answered(0, await_argument);
      AWAIT_COMMIT:  return answered(1, await_argument);
      AWAIT_STALLED: return last_accept_cycle[await_argument] > await_start && cycle - last_accept_cycle[await_argument] >= 60 &&
                            desc_queue[await_argument].size() > 0;
      AWAIT_FLUSH_OPEN: return flush_open[await_argument];
      AWAIT_COMMITS_OPEN: return commits_open(32'(await_argument));
      AWAIT_CREDITS: return u_fabric.to_return[0] == 0 && u_fabric.to_return[1] == 0 && u_fabric.started;
      default:       return 1;
    endcase
  endfunction

  function automatic void report_pending();
    int shown;
    shown = 0;
    /* verilator unroll_disable */
    for (int serial = 1; serial < next_store && shown < 6; serial++) begin
      if (store_state[serial] == ACCEPTED) begin
        $display("  held: store %0d stream %0d target %0d accepted at cycle %0d, behind barrier %0d of its entry",
                 serial, context_stream[store_context[serial]], store_target[serial], store_accepted[serial],
                 store_barriers[serial]);
        shown++;
      end
    end
  endfunction

  function automatic void await_timeout();
    case (await_kind)
      AWAIT_QUEUES:
        fail($sformatf("%s: descriptors still waiting after %0d cycles (queues %0d %0d %0d %0d %0d %0d %0d %0d)",
                       await_what, await_limit, desc_queue[0].size(), desc_queue[1].size(), desc_queue[2].size(),
                       desc_queue[3].size(), desc_queue[4].size(), desc_queue[5].size(), desc_queue[6].size(),
                       desc_queue[7].size()));
      AWAIT_DRAIN: begin
        fail($sformatf("%s: not drained after %0d cycles: %0d stores held, %0d answers due, markers open %0d, queues empty %0d",
                       await_what, await_limit, pending_stores, u_fabric.outstanding(), markers_open(), queues_empty()));
        report_pending();
      end
      AWAIT_SENT:    fail($sformatf("%s: store %0d not released after %0d cycles", await_what, await_argument, await_limit));
      AWAIT_FLUSH:   fail($sformatf("%s: no flush to target %0d answered", await_what, await_argument));
      AWAIT_COMMIT:  fail($sformatf("%s: no commit to target %0d answered", await_what, await_argument));
      AWAIT_STALLED: fail($sformatf("%s: slice %0d never stopped taking descriptors", await_what, await_argument));
      AWAIT_FLUSH_OPEN: fail($sformatf("%s: no flush to target %0d sent", await_what, await_argument));
      AWAIT_COMMITS_OPEN: fail($sformatf("%s: commits to targets %08h not all sent", await_what, await_argument));
      AWAIT_CREDITS: fail("the fabric could not return its credits after reset (fab_rsp_ready never seen high)");
      default: ;
    endcase
  endfunction

  always @(posedge clk_core) begin
    if (awaiting) begin
      if (await_met()) begin
        awaiting = 0;
      end else begin
        await_count++;
        if (await_count > await_limit) begin
          await_timeout();
          awaiting = 0;
        end
      end
    end
  end

  task automatic wait_queues(int limit, string what);
    await(AWAIT_QUEUES, 0, limit, what);
  endtask

  task automatic wait_sent(int serial, int limit, string what);
    await(AWAIT_SENT, serial, limit, what);
  endtask

  task automatic wait_answered(bit commit, int target, int limit, string what);
    await(commit ? AWAIT_COMMIT : AWAIT_FLUSH, target, limit, what);
  endtask

  task automatic wait_stalled(int slice, int limit, string what);
    await(AWAIT_STALLED, slice, limit, what);
  endtask

  task automatic wait_credits(int limit);
    await(AWAIT_CREDITS, 0, limit, "credits");
  endtask

  // Everything accepted leaves, every marker is answered, and the fabric falls quiet.
  task automatic drain(int limit, string what);
    await(AWAIT_DRAIN, 0, limit, what);
  endtask

  // RESETS
  // The low time covers exactly the given number of clk_core periods from a random phase.
  task automatic core_reset(int periods);
    @(posedge clk_core);
    #(real'($urandom_range(800, 20)) / 1000.0 * period_ns);
    rst_core_n = 0;
    #(real'(periods) * period_ns + 0.002);
    rst_core_n = 1;
  endtask

  task automatic reg_reset(int periods);
    @(posedge clk_reg);
    #(real'($urandom_range(4800, 100)) / 1000.0);
    rst_reg_n = 0;
    #(real'(periods) * 5.0 + 0.002);
    rst_reg_n = 1;
  endtask

  // REGISTERS
  // Accesses queue for one server process, which alone calls the register master.
  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] data;
    bit          check;
    logic [31:0] expected;
    string       what;
  } register_access_t;

  register_access_t register_queue [$];
  int               register_issued;
  int               register_served;
  logic [31:0]      register_data;

  initial begin
    register_issued = 0;
    register_served = 0;
    register_data   = '0;
  end

  initial begin : register_server
    register_access_t access;
    logic [31:0]      data;
    forever begin
      wait (register_queue.size() > 0);
      access = register_queue.pop_front();
      u_reg.access(access.write, access.address, access.data, data);
      register_data = data;
      if (access.check && data !== access.expected)
        fail($sformatf("%s: register 0x%04h reads %08h, expected %08h", access.what, access.address, data,
                       access.expected));
      register_served++;
    end
  end

  task automatic register_access(bit write, logic [15:0] address, logic [31:0] data, bit check,
                                 logic [31:0] expected, string what);
    int ticket;
    register_queue.push_back('{write, address, data, check, expected, what});
    ticket = register_issued++;
    wait (register_served > ticket);
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    register_access(0, address, 32'h0, 0, 32'h0, "");
    data = register_data;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    register_access(1, address, data, 0, 32'h0, "");
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, string what);
    register_access(0, address, 32'h0, 1, expected, what);
  endtask

  int open_barriers;                   // from PARAMS

  task automatic read_params();
    logic [31:0] data;
    read_register(slice_address(0, SLICE_PARAMS), data);
    open_barriers = int'(data[7:0]);
    if (open_barriers < 24 || open_barriers > 56 || data[15:8] != 8'd64 || data[31:16] != 16'h0)
      fail($sformatf("PARAMS reads %08h", data));
  endtask

  // RUN FRAME
  int run_start;


  // Both resets at their minimum length, from whatever state the registers started in.
  task automatic power_on();
    fork
      begin
        #0.2;
        rst_core_n = 0;
        #(real'(CORE_RESET_MIN) * period_ns + 0.002);
        rst_core_n = 1;
      end
      begin
        #0.3;
        rst_reg_n = 0;
        #(real'(REG_RESET_MIN) * 5.0 + 0.002);
        rst_reg_n = 1;
      end
    join
    wait_credits(200);
    run_start = cycle;
  endtask

  task automatic finish_run();
    if (pending_stores != 0) begin
      fail($sformatf("%0d accepted stores never left", pending_stores));
      report_pending();
    end
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d stores left, %0d held by ERROR answers, %0d lost to resets, %0d barriers, %0d + %0d requests",
             sent_stores, kept_stores, lost_stores, earlier_barriers + next_barrier, request_count[0], request_count[1]);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // WORKLOAD
  task automatic test_workload();
    int   window_start;
    int   window_requests;
    int   window_cycles;
    int   burst_size;
    real  figure;

    u_fabric.delay_min = 4;
    u_fabric.delay_max = 20;
    traffic_everywhere(16, 1, 0, 700, 10, 32'hffff_ffff);

    // steady state, while every slice still has descriptors waiting
    cycles(150);
    window_start    = cycle;
    window_requests = request_count[0] + request_count[1];
    window_cycles   = 0;
    while (window_cycles < 1500) begin
      bit running;
      running = 1;
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++)
        if (desc_queue[slice].size() == 0)
          running = 0;
      if (!running)
        break;
      @(posedge clk_core);
      window_cycles++;
    end
    window_requests = request_count[0] + request_count[1] - window_requests;
    if (window_cycles < 1000)
      fail($sformatf("workload: steady-state window only %0d cycles long", window_cycles));
    figure = real'(window_requests) / real'(window_cycles);
    $display("FIGURE fabric_requests_per_cycle %0.3f", figure);
    $display("workload: %0d requests in %0d cycles from cycle %0d", window_requests, window_cycles, window_start);
    drain(6000, "workload");

    // answers held back, then offered one per cycle
    u_fabric.hold_all = 1;
    traffic_everywhere(12, 2, 20, 40, 30, 32'hffff_ffff);
    wait_queues(2000, "workload burst");
    cycles(60);
    burst_size  = u_fabric.outstanding();
    rsp_offered = 0;
    rsp_taken   = 0;
    @(posedge clk_core);
    u_fabric.hold_all = 0;
    rsp_measure = 1;
    while (rsp_taken < burst_size)
      @(posedge clk_core);
    rsp_measure = 0;
    if (burst_size < 24)
      fail($sformatf("workload: answer burst of only %0d", burst_size));
    figure = real'(rsp_taken) / real'(rsp_offered);
    $display("FIGURE acks_per_cycle %0.3f", figure);
    $display("workload: burst of %0d answers, %0d accepted in %0d offered cycles", burst_size, rsp_taken, rsp_offered);
    if (figure < 1.0)
      fail("workload: an answer burst was not absorbed at one per cycle");
    drain(4000, "workload burst");
  endtask

  // RELEASE LATENCY
  int worst_latency;

  // Cycles from the last accepted OK or RETRY commit answer to the store's cycle on the fabric.
  task automatic measure_release(int serial, string what);
    int latency;
    wait_sent(serial, 800, what);
    latency = store_sent[serial] - store_freed_by[serial];
    $display("latency: %s store %0d, %0d cycles", what, serial, latency);
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > 12)
      fail($sformatf("%s: store %0d released %0d cycles after its freeing commit answer (limit 12)", what, serial, latency));
  endtask

  task automatic test_latency();
    logic [15:0] stream;
    int          serial;
    int          chain [$];
    int          first;

    worst_latency      = 0;
    u_fabric.delay_min = 2;
    u_fabric.delay_max = 2;

    // one store, a barrier, one held store, on every slice and both channels
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      /* verilator unroll_disable */
      for (int variant = 0; variant < 2; variant++) begin
        first  = (slice * 5 + variant * 11) % TARGETS;
        stream = stream_for(slice, 8 + variant, 1);
        void'(push_store(stream, first));
        push_barrier(stream);
        serial = push_store(stream, (first + variant + 2) % TARGETS);
        measure_release(serial, "single");
        drain(400, "latency");
      end
    end

    // two targets in one barrier
    stream = stream_for(3, 12, 1);
    void'(push_store(stream, 6));
    void'(push_store(stream, 21));
    push_barrier(stream);
    serial = push_store(stream, 14);
    measure_release(serial, "two targets");
    drain(400, "latency");

    // B1 and five empty barriers ahead of the held store
    stream = stream_for(6, 13, 1);
    void'(push_store(stream, 9));
    /* verilator unroll_disable */
    for (int index = 0; index < 6; index++)
      push_barrier(stream);
    serial = push_store(stream, 17);
    measure_release(serial, "empty barriers");
    drain(400, "latency");

    // a chain: each barrier holds one store, whose target the next barrier flushes
    stream = stream_for(1, 14, 1);
    void'(push_store(stream, 4));
    /* verilator unroll_disable */
    for (int index = 0; index < 8; index++) begin
      push_barrier(stream);
      chain.push_back(push_store(stream, (7 + index * 5) % TARGETS));
    end
    /* verilator unroll_disable */
    foreach (chain[index])
      measure_release(chain[index], "chain");
    drain(600, "latency");

    $display("FIGURE release_latency_cycles %0d", worst_latency);
  endtask

  // DESCRIPTOR BURSTS
  bit accept_logging;
  int accept_log [SLICES][$];

  initial accept_logging = 0;

  always @(posedge clk_core)
    if (accept_logging)
      for (int slice = 0; slice < SLICES; slice++)
        if (desc_valid[slice] && desc_ready[slice])
          accept_log[slice].push_back(cycle);

  function automatic void clear_accept_log();
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      accept_log[slice].delete();
  endfunction

  // The slice took entries first .. last of its log in consecutive cycles.
  function automatic void expect_consecutive(int slice, int first, int last, string what);
    if (accept_log[slice].size() <= last) begin
      fail($sformatf("%s: slice %0d accepted only %0d descriptors", what, slice, accept_log[slice].size()));
      return;
    end
    if (accept_log[slice][last] - accept_log[slice][first] != last - first)
      fail($sformatf("%s: slice %0d took %0d cycles for descriptors %0d to %0d (one per cycle expected)", what, slice,
                     accept_log[slice][last] - accept_log[slice][first] + 1, first, last));
  endfunction

  task automatic test_burst();
    logic [15:0] stream;
    logic [15:0] held_stream [SLICES];
    logic [15:0] chain_stream;
    int          held_serials [$];
    int          walk_first;
    int          walk_cycles;
    logic [15:0] rate_stream [4];
    real         rate;
    real         worst_rate;
    int          rate_slices [2] = '{0, 5};
    int          chain_slices [3] = '{1, 2, 6};

    u_fabric.delay_min = 2;
    u_fabric.delay_max = 10;

    // passed stores and barriers on every slice at once
    /* verilator unroll_disable */
    for (int round = 0; round < 3; round++) begin
      clear_accept_log();
      accept_logging = 1;
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++) begin
        /* verilator unroll_disable */
        for (int index = 0; index < 8; index++)
          void'(push_store(stream_for(slice, round * 8 + index, 2), (slice * 4 + index) % TARGETS));
        /* verilator unroll_disable */
        for (int index = 0; index < 8; index++)
          push_barrier(stream_for(slice, round * 8 + index, 2));
      end
      wait_queues(300, "burst");
      accept_logging = 0;
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++)
        expect_consecutive(slice, 0, 15, "passed burst");
      drain(800, "burst");
    end

    // Every store held, with walks running: each store costs one SRAM write and one SRAM
    // read, so the intake settles at half a store per cycle. Four chained streams per slice
    // keep a barrier open ahead of every store.
    clear_accept_log();
    accept_logging = 1;
    /* verilator unroll_disable */
    foreach (rate_slices[index]) begin
      /* verilator unroll_disable */
      for (int lane = 0; lane < 4; lane++) begin
        rate_stream[lane] = stream_for(rate_slices[index], 36 + lane, 3);
        void'(push_store(rate_stream[lane], 8 * lane));
        push_barrier(rate_stream[lane]);
      end
      /* verilator unroll_disable */
      for (int count = 0; count < 320; count++) begin
        void'(push_store(rate_stream[count % 4], int'($urandom_range(TARGETS - 1))));
        if (count % 40 >= 36)
          push_barrier(rate_stream[count % 4]);
      end
    end
    wait_queues(2000, "held rate");
    accept_logging = 0;
    worst_rate = 1.0;
    /* verilator unroll_disable */
    foreach (rate_slices[index]) begin
      int slice;
      slice = rate_slices[index];
      rate  = real'(accept_log[slice].size() - 101) / real'(accept_log[slice][accept_log[slice].size() - 1] - accept_log[slice][100]);
      $display("burst: slice %0d took held stores at %0.3f per cycle", slice, rate);
      if (rate < worst_rate)
        worst_rate = rate;
    end
    $display("FIGURE held_store_rate %0.3f", worst_rate);
    if (worst_rate < 0.45)
      fail($sformatf("held stores taken at %0.3f per cycle, 0.5 expected", worst_rate));
    drain(2000, "held rate");

    // Held stores share the SRAMs; passed stores and barriers between them must not wait.
    // The barriers join a stream whose first barrier is held, so they issue no markers.
    u_fabric.hold_flush[30] = 1;
    /* verilator unroll_disable */
    foreach (chain_slices[index]) begin
      chain_stream = stream_for(chain_slices[index], 41, 3);
      void'(push_store(chain_stream, 30));
      push_barrier(chain_stream);
    end
    wait_queues(100, "sram sharing");
    cycles(20);
    clear_accept_log();
    accept_logging = 1;
    /* verilator unroll_disable */
    foreach (chain_slices[index]) begin
      chain_stream = stream_for(chain_slices[index], 41, 3);
      /* verilator unroll_disable */
      for (int count = 0; count < 18; count++) begin
        void'(push_store(chain_stream, int'($urandom_range(TARGETS - 1))));
        void'(push_store(stream_for(chain_slices[index], (count % 16) + 42, 4 + count / 16), (count * 7) % TARGETS));
        push_barrier(chain_stream);
        void'(push_store(stream_for(chain_slices[index], (count % 16) + 42, 6 + count / 16), (count * 7 + 3) % TARGETS));
      end
    end
    wait_queues(400, "sram sharing");
    accept_logging = 0;
    /* verilator unroll_disable */
    foreach (chain_slices[index])
      expect_consecutive(chain_slices[index], 0, 71, "passed stores and barriers among held stores");
    u_fabric.hold_flush[30] = 0;
    drain(3000, "burst held");

    // up to eight held stores at one per cycle while a walk holds the SRAMs
    stream       = stream_for(5, 43, 3);
    chain_stream = stream_for(5, 44, 3);
    u_fabric.hold_commit[29] = 1;
    u_fabric.hold_flush[28]  = 1;
    void'(push_store(stream, 29));
    push_barrier(stream);
    /* verilator unroll_disable */
    for (int count = 0; count < 48; count++)
      held_serials.push_back(push_store(stream, int'($urandom_range(TARGETS - 1))));
    void'(push_store(chain_stream, 28));
    push_barrier(chain_stream);
    wait_queues(400, "walk");
    cycles(20);
    u_fabric.hold_commit[29] = 0;
    wait_sent(held_serials[0], 400, "walk");
    clear_accept_log();
    accept_logging = 1;
    /* verilator unroll_disable */
    for (int count = 0; count < 8; count++)
      void'(push_store(chain_stream, int'($urandom_range(TARGETS - 1))));
    wait_queues(200, "walk");
    accept_logging = 0;
    expect_consecutive(5, 0, 7, "held stores during a walk");
    wait_sent(held_serials[held_serials.size() - 1], 400, "walk");
    walk_cycles = store_sent[held_serials[held_serials.size() - 1]] - store_sent[held_serials[0]] + 1;
    $display("burst: a walk of %0d stores took %0d cycles on the fabric", held_serials.size(), walk_cycles);
    if (walk_cycles > held_serials.size() + 4)
      fail($sformatf("walk: %0d held stores took %0d cycles to leave, one per cycle expected", held_serials.size(),
                     walk_cycles));
    walk_first = accept_log[5][0];
    if (store_state[held_serials[held_serials.size() - 1]] == SENT &&
        store_sent[held_serials[held_serials.size() - 1]] < walk_first)
      fail("walk: the walk ended before the held burst began, so it was not exercised");
    u_fabric.hold_flush[28] = 0;
    drain(1500, "walk");
  endtask

  // HELD STREAM
  // The barrier's own stream keeps sending held stores at one per cycle while the commit answer that frees
  // the barrier is accepted, so that its completed row takes an append in every cycle around the answer. The
  // walk has the SRAMs first, so the first freed store must still leave within the release limit.
  localparam int HELD_GATE          = 31;     // the barrier's target, whose commit answer frees the row
  localparam int HELD_TARGET        = 10;
  localparam int HELD_RUN           = 100;    // further stores of the stream, behind the same barrier
  localparam int HELD_ROW_RUN       = 40;     // the same in the sweep over the rows
  localparam int HELD_OCCUPIED      = 20;     // target whose flush answers keep the lower rows open
  localparam int HELD_AHEAD         = 20;     // stores of the run taken before the answer is let go
  localparam int HELD_WINDOW_BEFORE = 8;      // cycles around the answer in which the run must flow

  // Only a few cycles after the answer are checked: once the walk has started, the appends wait and the
  // intake may slow down.
  localparam int HELD_WINDOW_AFTER  = 4;

  // The slice took descriptors throughout cycles first .. last, exactly spacing cycles apart.
  function automatic void expect_spacing(int slice, int first, int last, int spacing, string what);
    int previous;
    int taken;
    bit steady;
    previous = -1;
    taken    = 0;
    steady   = 1;
    /* verilator unroll_disable */
    for (int index = 0; index < accept_log[slice].size(); index++) begin
      if (accept_log[slice][index] >= first && accept_log[slice][index] <= last) begin
        if (previous < 0 ? accept_log[slice][index] - first >= spacing : accept_log[slice][index] - previous != spacing)
          steady = 0;
        previous = accept_log[slice][index];
        taken++;
      end
    end
    if (previous < 0 || last - previous >= spacing)
      steady = 0;
    if (!steady)
      fail($sformatf("%s: slice %0d took %0d descriptors in cycles %0d to %0d, not %s", what, slice, taken, first, last,
                     spacing == 1 ? "one per cycle" : $sformatf("one every %0d cycles", spacing)));
  endfunction

  task automatic held_stream(int slice, int spacing, int run, int row, string name);
    logic [15:0] stream;
    int          held;
    int          waited;
    int          answer;

    // Barriers whose flush answers are held keep row rows open, so the case's own barrier takes another row.
    u_fabric.hold_flush[HELD_OCCUPIED] = 1;
    /* verilator unroll_disable */
    for (int occupant = 0; occupant < row; occupant++) begin
      void'(push_store(stream_for(slice, 8 + occupant, 89), HELD_OCCUPIED));
      push_barrier(stream_for(slice, 8 + occupant, 89));
    end
    if (row > 0) begin
      wait_queues(100, name);
      cycles(30);
      expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'(row), $sformatf("%s: OPEN_COUNT", name));
    end

    // a store, a barrier and a held store
    stream = stream_for(slice, 1, 88);        // 0xb181 on slice 5
    u_fabric.hold_commit[HELD_GATE] = 1;
    void'(push_store(stream, HELD_GATE));
    push_barrier(stream);
    held = push_store(stream, HELD_TARGET);
    wait_queues(100, name);
    await(AWAIT_COMMITS_OPEN, int'(32'h1 << HELD_GATE), 300, name);

    // the run, with the commit answer let go while it flows
    clear_accept_log();
    accept_logging = 1;
    desc_spacing   = spacing;
    /* verilator unroll_disable */
    for (int count = 0; count < run; count++) begin
      int target;

      // The run never writes the occupants' target, or its own barriers would wait for the held flushes.
      target = int'($urandom_range(TARGETS - 2));
      void'(push_store(stream, target >= HELD_OCCUPIED ? target + 1 : target));
    end
    waited = 0;
    while (accept_log[slice].size() < HELD_AHEAD && waited < HELD_AHEAD * spacing + 100) begin
      waited++;
      @(posedge clk_core);
    end
    u_fabric.hold_commit[HELD_GATE] = 0;
    measure_release(held, name);
    wait_queues(2 * run * spacing + 200, name);
    accept_logging = 0;
    desc_spacing   = 1;

    // the run flowed around the answer
    if (!answered(1, HELD_GATE)) begin
      fail($sformatf("%s: the commit to target %0d was not answered", name, HELD_GATE));
    end else begin
      answer = commit_log[HELD_GATE][commit_log[HELD_GATE].size() - 1].response;
      $display("held_stream: %s, commit answer at cycle %0d, run taken from cycle %0d to %0d", name, answer,
               accept_log[slice][0], accept_log[slice][accept_log[slice].size() - 1]);
      expect_spacing(slice, answer - HELD_WINDOW_BEFORE, answer + HELD_WINDOW_AFTER, spacing, name);
    end
    u_fabric.hold_flush[HELD_OCCUPIED] = 0;
    drain(1000, name);
  endtask

  task automatic test_held_stream();
    worst_latency      = 0;
    u_fabric.delay_min = 2;
    u_fabric.delay_max = 2;
    held_stream(5, 1, HELD_RUN, 0, "held stream, slice 5, every cycle");
    held_stream(0, 1, HELD_RUN, 0, "held stream, slice 0, every cycle");
    held_stream(5, 2, HELD_RUN, 0, "held stream, slice 5, every 2 cycles");
    held_stream(0, 2, HELD_RUN, 0, "held stream, slice 0, every 2 cycles");

    // With k rows held open the case's barrier takes row k - 1, and row 0 with none, since the last occupant
    // takes the row picked ahead. Rows 0 to 22 of each slice are covered, and row 23 is not.
    read_params();
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      /* verilator unroll_disable */
      for (int row = 0; row < open_barriers; row++)
        held_stream(slice, 1, HELD_ROW_RUN, row, $sformatf("held stream, slice %0d, %0d rows open", slice, row));
    end
    $display("FIGURE held_stream_latency_cycles %0d", worst_latency);
  endtask

  // HELD RATE
  // A stream keeps sending stores behind its own barrier after the barrier completes, so the barrier stays
  // open and every store of the run takes an SRAM write and a walk read. Once the walk has caught up with
  // the list, the slice must take the run at half a descriptor per cycle.
  localparam int  RATE_GATE   = 3;        // the barrier's target, whose commit answer frees the row
  localparam int  RATE_RUN    = 1800;     // stores behind the barrier, offered back to back
  localparam int  RATE_AHEAD  = 20;       // stores of the run held before the answer is let go
  localparam int  RATE_SETTLE = 200;      // cycles from the answer to the window, for the first list's walk
  localparam int  RATE_WINDOW = 2000;
  localparam real RATE_LIMIT  = 0.49;

  task automatic held_rate(int slice, string name, output real rate);
    logic [15:0] stream;
    int          held;
    int          waited;
    int          answer;
    int          first;
    int          last;
    int          taken;
    int          early;

    // a store, a barrier and the run behind it
    rate   = 0.0;
    stream = stream_for(slice, 16, 90);
    u_fabric.hold_commit[RATE_GATE] = 1;
    clear_accept_log();
    accept_logging = 1;
    void'(push_store(stream, RATE_GATE));
    push_barrier(stream);
    held = push_store(stream, int'($urandom_range(TARGETS - 1)));
    /* verilator unroll_disable */
    for (int count = 1; count < RATE_RUN; count++)
      void'(push_store(stream, int'($urandom_range(TARGETS - 1))));

    // the commit answer let go once part of the run is held
    await(AWAIT_COMMITS_OPEN, int'(32'h1 << RATE_GATE), 300, name);
    waited = 0;
    while (accept_log[slice].size() < RATE_AHEAD + 2 && waited < RATE_AHEAD + 100) begin
      waited++;
      @(posedge clk_core);
    end
    u_fabric.hold_commit[RATE_GATE] = 0;
    measure_release(held, name);
    if (!answered(1, RATE_GATE)) begin
      fail($sformatf("%s: the commit to target %0d was not answered", name, RATE_GATE));
      accept_logging = 0;
      drain(4 * RATE_RUN, name);
      return;
    end
    answer = commit_log[RATE_GATE][commit_log[RATE_GATE].size() - 1].response;

    // the window, after the first list has left and before the run runs dry
    first = answer + RATE_SETTLE;
    last  = first + RATE_WINDOW - 1;
    while (cycle <= last + 1)
      @(posedge clk_core);
    if (desc_queue[slice].size() == 0)
      fail($sformatf("%s: the run ran dry before cycle %0d, so the window did not see it flow", name, last));
    early = 0;
    /* verilator unroll_disable */
    for (int serial = held; serial < held + RATE_RUN; serial++)
      if (store_accepted[serial] >= 0 && store_accepted[serial] <= answer &&
          (store_state[serial] != SENT || store_sent[serial] >= first))
        early++;
    if (early > 0)
      fail($sformatf("%s: %0d stores held before the answer had not left by cycle %0d", name, early, first));
    taken = 0;
    /* verilator unroll_disable */
    foreach (accept_log[slice][index])
      if (accept_log[slice][index] >= first && accept_log[slice][index] <= last)
        taken++;
    rate = real'(taken) / real'(RATE_WINDOW);
    $display("held_rate: %s, stream %04h, commit answer at cycle %0d, %0d descriptors in %0d cycles from cycle %0d, %0.3f per cycle",
             name, stream, answer, taken, RATE_WINDOW, first, rate);

    // the rest of the run
    wait_queues(4 * RATE_RUN, name);
    accept_logging = 0;
    drain(1000, name);
  endtask

  // Both slices run before the rates are judged, so that a failing run still reports its figures.
  task automatic test_held_rate();
    int  rate_slices [2] = '{5, 0};
    real rates [2];
    real worst_rate;

    worst_latency      = 0;
    worst_rate         = 1.0;
    u_fabric.delay_min = 2;
    u_fabric.delay_max = 2;
    /* verilator unroll_disable */
    foreach (rate_slices[index]) begin
      held_rate(rate_slices[index], $sformatf("held rate, slice %0d", rate_slices[index]), rates[index]);
      if (rates[index] < worst_rate)
        worst_rate = rates[index];
    end
    $display("FIGURE held_rate_descriptors_per_cycle %0.3f", worst_rate);
    $display("FIGURE held_rate_latency_cycles %0d", worst_latency);
    /* verilator unroll_disable */
    foreach (rate_slices[index])
      if (rates[index] < RATE_LIMIT)
        fail($sformatf("held rate: slice %0d took held stores at %0.3f per cycle, at least %0.2f expected",
                       rate_slices[index], rates[index], RATE_LIMIT));
  endtask

  // HELD STALL
  // Behind a completed barrier whose stream keeps sending, the walk reads the row's last store while the next
  // one is appended, and the walker takes the new store from the forwarded append in the cycle after. Here one
  // channel gets its fabric credits back only one per run store of that channel, each as the store reaches the
  // list. A store that meets an empty list then finds its parity's release credits spent, the forwarded pick
  // is refused, and the walk must find the store through the row's head. The other channel returns its
  // credits at once. Each case puts the barrier in another row, on rotating slices and both channels, until
  // every row of the table has been taken.
  localparam int STALL_GATE      = 29;    // the barrier's target, whose commit answer frees the row
  localparam int STALL_OCCUPIED  = 20;    // target whose flush answers keep the lower rows open
  localparam int STALL_RUN       = 240;   // stores behind the barrier, offered back to back
  localparam int STALL_AHEAD     = 20;    // stores of the run held before the answer is let go
  localparam int STALL_CREDITS   = 2;     // fabric credits per channel
  localparam int RELEASE_CREDITS = 6;     // per slice and parity, the depth of a centre queue
  localparam int STALL_QUIET     = 40;    // cycles without a request once the walk has stopped

  // The starved channel lets this many of the run's stores through before it needs a granted credit: its
  // fabric credits, then a centre queue full.
  localparam int STALL_ABSORBED  = STALL_CREDITS + RELEASE_CREDITS;

  // A store's credit is granted once the store this many places behind it in the run has been taken. While
  // the walk keeps up, a store is appended as about the eleventh behind it is taken, and a granted credit
  // needs some seven cycles to reach the walker. Leads of 8 to 13 bring the credit in the first cycles after
  // the refused pick, so each wait stays short, and the spread keeps some of them there if the intake's depth
  // changes.
  localparam int STALL_LEAD_MIN  = 8;
  localparam int STALL_LEAD_MAX  = 13;

  bit stall_running;
  int stall_channel;
  int stall_serials [$];                  // the run's stores on the starved channel, in list order
  int stall_last;                         // the run's last store
  int stall_granted;
  int stall_lead;

  initial begin
    stall_running = 0;
    stall_channel = 0;
    stall_last    = 0;
    stall_granted = 0;
    stall_lead    = STALL_LEAD_MIN;
  end

  // CREDIT GRANTS
  // Decided between clock edges, so that the fabric returns exactly the credit granted here at its next edge.
  always @(negedge clk_core) begin
    if (stall_running) begin
      int next;
      int trigger;
      next    = STALL_ABSORBED + stall_granted;
      trigger = next < stall_serials.size() ? stall_serials[next] + stall_lead : 0;
      if (trigger > stall_last)
        trigger = stall_last;
      if (next < stall_serials.size() && store_accepted[trigger] >= 0 && u_fabric.to_return[stall_channel] > 0) begin
        u_fabric.credit_hold[stall_channel] = 0;
        stall_granted++;
        stall_lead = int'($urandom_range(STALL_LEAD_MAX, STALL_LEAD_MIN));
      end else begin
        u_fabric.credit_hold[stall_channel] = 1;
      end
    end
  end

  function automatic int stall_target();
    int target;
    target = int'($urandom_range(TARGETS - 2));
    return target >= STALL_OCCUPIED ? target + 1 : target;
  endfunction

  task automatic held_stall(int slice, int row, int channel, string name);
    logic [15:0] stream;
    int          serial;
    int          target;
    int          held;
    int          waited;
    int          first;
    int          waiting;
    int          expected;

    // A core reset starts the free-row pick again at row 0, so the occupants take rows 0 to row - 1 and the
    // case's barrier takes row row. The reset also gives the fabric its smaller credit count.
    core_reset(CORE_RESET_MIN);
    wait_credits(200);
    u_fabric.hold_flush[STALL_OCCUPIED] = 1;
    /* verilator unroll_disable */
    for (int occupant = 0; occupant < row; occupant++) begin
      void'(push_store(stream_for(slice, 8 + occupant, 92), STALL_OCCUPIED));
      push_barrier(stream_for(slice, 8 + occupant, 92));
    end
    if (row > 0) begin
      wait_queues(100 + 4 * row, name);
      cycles(30);
      expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'(row), $sformatf("%s: OPEN_COUNT", name));
    end

    // a store, a barrier and the run behind it, never to the occupants' target
    stream = stream_for(slice, 2, 92);
    u_fabric.hold_commit[STALL_GATE] = 1;
    clear_accept_log();
    accept_logging = 1;
    void'(push_store(stream, STALL_GATE));
    push_barrier(stream);
    stall_serials.delete();
    held = next_store;
    /* verilator unroll_disable */
    for (int count = 0; count < STALL_RUN; count++) begin
      target = stall_target();
      serial = push_store(stream, target);
      if (target % 2 == channel)
        stall_serials.push_back(serial);
    end
    stall_last = next_store - 1;
    await(AWAIT_COMMITS_OPEN, int'(32'h1 << STALL_GATE), 300, name);

    // The channel is starved from a quiet point, when the unit holds all its fabric credits and no entry of
    // that parity is under way, so that every credit after the absorbed stores is one granted above.
    waited = 0;
    while ((u_fabric.unit_credits[channel] != STALL_CREDITS || u_fabric.to_return[channel] != 0 ||
            u_fabric.buffered[channel] != 0) && waited < 100) begin
      waited++;
      @(posedge clk_core);
    end
    if (waited >= 100)
      fail($sformatf("%s: the unit never held all %0d credits of channel %0d", name, STALL_CREDITS, channel));
    stall_channel = channel;
    stall_granted = 0;
    stall_lead    = int'($urandom_range(STALL_LEAD_MAX, STALL_LEAD_MIN));
    stall_running = 1;

    // the commit answer let go once part of the run is held
    waited = 0;
    while (accept_log[slice].size() < STALL_AHEAD + 2 && waited < STALL_AHEAD + 100) begin
      waited++;
      @(posedge clk_core);
    end
    u_fabric.hold_commit[STALL_GATE] = 0;
    first = cycle;
    wait_queues(20 * STALL_RUN, name);
    accept_logging = 0;

    // With every credit granted, the walk has taken the whole run and a centre queue of the starved channel's
    // stores is left waiting for the fabric.
    waited = 0;
    while ((STALL_ABSORBED + stall_granted < stall_serials.size() || cycle - last_request_cycle < STALL_QUIET) &&
           waited < 20 * STALL_RUN) begin
      waited++;
      @(posedge clk_core);
    end
    waiting = 0;
    /* verilator unroll_disable */
    for (serial = held; serial <= stall_last; serial++)
      if (store_state[serial] == ACCEPTED)
        waiting++;
    expected = stall_serials.size() - STALL_CREDITS;
    if (expected > RELEASE_CREDITS)
      expected = RELEASE_CREDITS;
    if (expected < 0)
      expected = 0;
    $display("held_stall: %s, channel %0d starved, run from cycle %0d to %0d, %0d credits granted for %0d stores, %0d left waiting",
             name, channel, first, cycle, stall_granted, stall_serials.size(), waiting);
    if (waiting != expected)
      fail($sformatf("%s: %0d stores of the run still held once every credit was granted, %0d expected", name, waiting,
                     expected));

    stall_running                       = 0;
    u_fabric.credit_hold[channel]       = 0;
    u_fabric.hold_flush[STALL_OCCUPIED] = 0;
    drain(2000, name);
  endtask

  task automatic test_held_stall();
    int slice;
    int channel;

    read_params();
    u_fabric.delay_min    = 2;
    u_fabric.delay_max    = 2;
    u_fabric.credit_total = '{STALL_CREDITS, STALL_CREDITS};
    /* verilator unroll_disable */
    for (int row = 0; row < open_barriers; row++) begin
      slice   = row % SLICES;
      channel = row / SLICES % 2;
      held_stall(slice, row, channel, $sformatf("held stall, slice %0d, row %0d", slice, row));
    end
    u_fabric.credit_total = '{FABRIC_CREDITS, FABRIC_CREDITS};
  endtask

  // ONE-PARITY WALKS
  // A walk is timed from its first to its last store request on the fabric, as in the burst run.
  // The first store's release latency falls outside that count, and every later store passes the
  // same fixed pipeline. With no other entry waiting, the release credits of a parity, as many as
  // a centre queue holds, cover the 6-cycle credit round trip, so the walk never waits for a credit
  // and no start-up cycles are allowed beyond one cycle per store.
  localparam int WALK_STORES = 48;

  task automatic walk_one_parity(int parity, int slice, int gate, string name);
    logic [15:0] stream;
    int          serials [$];
    int          first;
    int          last;
    int          walk_cycles;

    // the gate's commit answer frees the whole list at once
    stream = stream_for(slice, 45 + parity, 7);
    u_fabric.hold_commit[gate] = 1;
    void'(push_store(stream, gate));
    push_barrier(stream);
    /* verilator unroll_disable */
    for (int count = 0; count < WALK_STORES; count++)
      serials.push_back(push_store(stream, 2 * int'($urandom_range(TARGETS / 2 - 1)) + parity));
    wait_queues(400, {name, " walk"});
    wait_answered(0, gate, 200, {name, " walk"});
    cycles(20);
    u_fabric.hold_commit[gate] = 0;

    /* verilator unroll_disable */
    foreach (serials[index])
      wait_sent(serials[index], 400, {name, " walk"});
    first = store_sent[serials[0]];
    last  = first;
    /* verilator unroll_disable */
    foreach (serials[index]) begin
      if (store_sent[serials[index]] < first)
        first = store_sent[serials[index]];
      if (store_sent[serials[index]] > last)
        last = store_sent[serials[index]];
    end
    walk_cycles = last - first + 1;
    $display("walk_parity: %s walk of %0d held stores on slice %0d took %0d cycles on the fabric", name, WALK_STORES,
             slice, walk_cycles);
    $display("FIGURE walk_%s_cycles %0d", name, walk_cycles);
    if (walk_cycles > WALK_STORES)
      fail($sformatf("walk_parity: %s walk of %0d held stores took %0d cycles on the fabric, at most %0d allowed (one per cycle)",
                     name, WALK_STORES, walk_cycles, WALK_STORES));
    drain(600, {name, " walk"});
  endtask

  task automatic test_walk_parity();
    u_fabric.delay_min = 2;
    u_fabric.delay_max = 2;
    walk_one_parity(0, 0, 17, "even");
    walk_one_parity(1, 7, 12, "odd");
  endtask


  // R1: every slice on even targets while channel 0 has no credit to give.
  task automatic ordering_even_targets();
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 40;
    u_fabric.credit_hold[0] = 1;
    traffic_everywhere(6, 8, 0, 48, 25, 32'h5555_5555);
    cycles(250);
    u_fabric.credit_hold[0] = 0;
    u_fabric.credit_gap[0]  = 75;
    drain(4000, "even targets");
    u_fabric.credit_gap[0]  = 0;
  endtask

  // R2: back-to-back and empty barriers, epochs of held stores only, aliased streams.
  task automatic ordering_barriers();
    logic [15:0] stream;
    logic [15:0] alias_stream [4];
    int          pick;

    u_fabric.delay_min = 1;
    u_fabric.delay_max = 30;
    u_fabric.hold_commit[3]  = 1;
    u_fabric.hold_commit[10] = 1;
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      // store a passes, B0 takes {3}, B1 is empty, c waits for B0
      stream = stream_for(slice, 5, 9);
      void'(push_store(stream, 3));
      push_barrier(stream);
      push_barrier(stream);
      void'(push_store(stream, 7));
      push_barrier(stream);
      push_barrier(stream);
      push_barrier(stream);
      void'(push_store(stream, 9));

      // B1's mask comes from a held store only
      stream = stream_for(slice, 15, 9);
      void'(push_store(stream, 10));
      push_barrier(stream);
      void'(push_store(stream, 2));
      push_barrier(stream);
      void'(push_store(stream, 12));
      push_barrier(stream);
      void'(push_store(stream, 13));

      // four streams on one table entry
      /* verilator unroll_disable */
      for (int index = 0; index < 4; index++)
        alias_stream[index] = stream_for(slice, 25, 10 + index);
      /* verilator unroll_disable */
      for (int step = 0; step < 40; step++) begin
        pick = int'($urandom_range(3));
        if ($urandom_range(99) < 35)
          push_barrier(alias_stream[pick]);
        else
          void'(push_store(alias_stream[pick], int'($urandom_range(TARGETS - 1))));
      end
      /* verilator unroll_disable */
      for (int index = 0; index < 4; index++)
        void'(push_store(alias_stream[index], int'($urandom_range(TARGETS - 1))));
    end
    cycles(200);
    u_fabric.hold_commit[3]  = 0;
    u_fabric.hold_commit[10] = 0;
    drain(4000, "barriers");

    // streams on one slice that alias in its table, with random traffic
    traffic_everywhere(8, 11, 60, 60, 30, 32'hffff_ffff);
    traffic_everywhere(8, 12, 60, 60, 30, 32'hffff_ffff);
    drain(4000, "aliased streams");
  endtask

  // R3: rows of different streams on one target, acknowledged back to back.
  task automatic ordering_shared_target(int slice_x, int slice_y, int target, int variant);
    logic [15:0] stream_x;
    logic [15:0] stream_y;
    int          held_y;

    stream_x = stream_for(slice_x, 30, variant);
    stream_y = stream_for(slice_y, 31, variant);
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 1;
    u_fabric.hold_flush[target] = 1;
    void'(push_store(stream_x, target));
    push_barrier(stream_x);
    void'(push_store(stream_x, (target + 5) % TARGETS));

    // Y's barrier comes once X's flush is on its way, so the two rows cannot share it.
    await(AWAIT_FLUSH_OPEN, target, 200, "shared target");
    void'(push_store(stream_y, target));
    push_barrier(stream_y);
    held_y = push_store(stream_y, (target + 9) % TARGETS);
    wait_queues(200, "shared target");
    cycles(40);

    // X's flush answered, then X's commit and Y's flush are both held and let go together
    u_fabric.hold_all = 1;
    u_fabric.hold_flush[target] = 0;
    cycles(2);
    u_fabric.hold_all = 0;
    wait_answered(0, target, 100, "shared target");
    u_fabric.hold_all = 1;
    cycles(60);
    u_fabric.hold_all = 0;
    wait_sent(held_y, 400, "shared target");
    if (commit_log[target].size() == 0 || flush_log[target].size() < 2)
      fail($sformatf("shared target: expected two flushes and a commit to target %0d", target));
    else if (commit_log[target][0].response - flush_log[target][1].response != 1 &&
             flush_log[target][1].response - commit_log[target][0].response != 1)
      fail($sformatf("shared target: the answers to target %0d were not back to back (cycles %0d and %0d)", target,
                     commit_log[target][0].response, flush_log[target][1].response));
    drain(600, "shared target");
  endtask

  // R4: one stream opens more barriers than the table has rows, so rows come back to it.
  // The issue pick goes round robin over the columns from above the last one issued. With the flush
  // to 22 issued last, a row that opens flushes to 6 and 27 together sends 27 first. The two
  // flushes take different channels, both idle, so their request cycles keep the issue order.
  task automatic ordering_issue_turn(int slice);
    logic [15:0] gate_stream;
    logic [15:0] stream;
    int          low_before;
    int          high_before;
    int          low_request;
    int          high_request;

    gate_stream = stream_for(slice, 32, 17);
    stream      = stream_for(slice, 33, 17);
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 1;
    u_fabric.hold_flush[22] = 1;
    void'(push_store(gate_stream, 22));
    push_barrier(gate_stream);
    await(AWAIT_FLUSH_OPEN, 22, 200, "issue turn");
    cycles(20);

    low_before  = flush_log[6].size();
    high_before = flush_log[27].size();
    void'(push_store(stream, 6));
    void'(push_store(stream, 27));
    push_barrier(stream);
    wait_queues(100, "issue turn");
    cycles(60);
    if (flush_log[6].size() != low_before + 1 || flush_log[27].size() != high_before + 1) begin
      fail($sformatf("issue turn: the flushes of slice %0d to targets 6 and 27 were not sent once each", slice));
    end else begin
      low_request  = flush_log[6][low_before].request;
      high_request = flush_log[27][high_before].request;
      $display("issue turn: slice %0d sent its flush to 27 at cycle %0d, to 6 at cycle %0d", slice, high_request,
               low_request);
      if (high_request >= low_request)
        fail($sformatf("issue turn: slice %0d sent its flush to 6 at cycle %0d and to 27 at %0d; after the flush to 22 the pick goes above it first",
                       slice, low_request, high_request));
    end
    u_fabric.hold_flush[22] = 0;
    drain(600, "issue turn");
  endtask

  task automatic ordering_row_reuse();
    logic [15:0] stream;
    logic [15:0] other;
    stream = stream_for(3, 9, 13);
    other  = stream_for(3, 10, 13);
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 3;
    /* verilator unroll_disable */
    for (int index = 0; index < open_barriers + 6; index++) begin
      void'(push_store(stream, int'($urandom_range(TARGETS - 1))));
      if (index % 3 == 0)
        void'(push_store(other, int'($urandom_range(TARGETS - 1))));
      push_barrier(stream);
      if (index % 7 == 0)
        push_barrier(other);
      if (index % 11 == 0)
        push_barrier(stream);
    end
    void'(push_store(stream, 1));
    void'(push_store(other, 2));
    // the table fills while the first answers are held
    u_fabric.hold_all = 1;
    cycles(120);
    u_fabric.hold_all = 0;
    drain(5000, "row reuse");
  endtask

  task automatic test_ordering();
    ordering_even_targets();
    ordering_barriers();
    test_matrix_sweep();
  endtask

  task automatic test_ordering_rows();
    ordering_shared_target(0, 0, 4, 14);
    ordering_shared_target(2, 5, 11, 15);
    ordering_shared_target(7, 7, 20, 16);
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      ordering_issue_turn(slice);
    read_params();
    ordering_row_reuse();
    // random traffic with RETRY answers mixed in
    u_fabric.retry_percent = 20;
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 25;
    traffic_everywhere(10, 17, 0, 50, 25, 32'hffff_ffff);
    drain(4000, "mixed retry");
    u_fabric.retry_percent = 0;
    test_closing();
    test_row_sweep();
  endtask

  // A barrier on every stream-table entry empties the masks that earlier traffic left behind.
  task automatic settle_streams();
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      /* verilator unroll_disable */
      for (int entry = 0; entry < STREAM_ENTRIES; entry++)
        push_barrier(stream_for(slice, entry, 0));
    end
    drain(2000, "settle streams");
  endtask

  // CLOSE RACE
  // The pipeline model found a store linked to a row that closed in the same cycle. Each case below is
  // repeated with the new descriptors arriving 0 to CLOSE_SWEEP - 1 cycles after the freeing commit answer is
  // let go, on every slice at once, so that every slice sees them arrive in the closing cycle itself.
  localparam int CLOSE_SWEEP = 20;

  typedef enum int {CLOSE_NEWEST, CLOSE_BARRIER, CLOSE_OLDER, CLOSE_OTHER_STREAM} close_case_t;

  // Slice k works on targets 4k to 4k + 3, so that no marker is merged across slices.
  function automatic int close_target(int slice, int which);
    return 4 * slice + which;
  endfunction

  task automatic close_race(close_case_t which, int offset);
    logic [15:0] stream [SLICES];
    logic [15:0] other [SLICES];
    logic [31:0] freeing;
    int          entry;

    u_fabric.delay_min = 1;
    u_fabric.delay_max = 1;
    freeing = '0;
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      entry         = (offset * 3 + slice * 8 + int'(which) * 21) % STREAM_ENTRIES;
      stream[slice] = stream_for(slice, entry, 64 + offset);
      other[slice]  = stream_for(slice, (entry + 32) % STREAM_ENTRIES, 64 + offset);
      freeing[close_target(slice, 0)] = 1'b1;
      u_fabric.hold_commit[close_target(slice, 0)] = 1;

      // the row that will close: one passed store, its barrier, one held store
      void'(push_store(stream[slice], close_target(slice, 0)));
      push_barrier(stream[slice]);
      case (which)
        CLOSE_NEWEST:
          void'(push_store(stream[slice], close_target(slice, 1)));
        CLOSE_BARRIER: begin
          // the new barrier's store is held in the closing row's own list
          void'(push_store(stream[slice], close_target(slice, 1)));
          void'(push_store(stream[slice], close_target(slice, 3)));
        end
        CLOSE_OLDER: begin
          // a second barrier of the stream stays open, its flush answer held
          u_fabric.hold_flush[close_target(slice, 2)] = 1;
          void'(push_store(stream[slice], close_target(slice, 2)));
          push_barrier(stream[slice]);
          void'(push_store(stream[slice], close_target(slice, 1)));
        end
        CLOSE_OTHER_STREAM: begin
          // another stream of the slice keeps its barrier open, its commit answer held
          void'(push_store(stream[slice], close_target(slice, 2)));
          u_fabric.hold_commit[close_target(slice, 1)] = 1;
          freeing[close_target(slice, 1)] = 1'b1;
          void'(push_store(other[slice], close_target(slice, 1)));
          push_barrier(other[slice]);
        end
        default: ;
      endcase
    end
    wait_queues(200, "close race");
    await(AWAIT_COMMITS_OPEN, int'(freeing), 300, "close race");
    cycles(2);

    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      u_fabric.hold_commit[close_target(slice, 0)] = 0;
    cycles(offset);

    // a store, a barrier that takes a row for it, and a store held behind that barrier
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      if (which == CLOSE_OTHER_STREAM) begin
        void'(push_store(other[slice], close_target(slice, 3)));
        push_barrier(other[slice]);
        void'(push_store(other[slice], close_target(slice, 0)));
      end else if (which == CLOSE_BARRIER) begin
        push_barrier(stream[slice]);
        void'(push_store(stream[slice], close_target(slice, 0)));
      end else begin
        void'(push_store(stream[slice], close_target(slice, 3)));
        push_barrier(stream[slice]);
        void'(push_store(stream[slice], close_target(slice, 0)));
      end
    end

    // the barriers still open must hold the new stores for a while
    cycles(30);
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      u_fabric.hold_flush[close_target(slice, 2)]  = 0;
      u_fabric.hold_commit[close_target(slice, 1)] = 0;
    end
    drain(1500, $sformatf("close race %s, offset %0d", which.name(), offset));
  endtask

  task automatic test_closing();
    settle_streams();
    /* verilator unroll_disable */
    for (int offset = 0; offset < CLOSE_SWEEP; offset++) begin
      close_race(CLOSE_NEWEST, offset);
      close_race(CLOSE_BARRIER, offset);
      close_race(CLOSE_OLDER, offset);
      close_race(CLOSE_OTHER_STREAM, offset);
    end

    // no row or held store is left behind
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'h0, "OPEN_COUNT after the close races");
      expect_register(slice_address(slice, SLICE_HELD_COUNT), 32'h0, "HELD_COUNT after the close races");
    end
  endtask

  // CLOSE BLOCK
  // A store that is to be held for its stream's newest row keeps the row from closing while the store sits at
  // the decide stage, so that it never enters the append queue for a row that has just closed. Each case
  // frees a row that holds one store, on every slice at once, and sends the stream's next store a given
  // number of cycles after the slice's own freeing commit answer. Delays 0 to BLOCK_SWEEP - 1 bring that
  // store to the decide stage before, in and after the cycle in which the row would close.
  localparam int BLOCK_SWEEP   = 32;
  localparam int BLOCK_VARIANT = 93;

  // Slice k frees its rows through target 4k + k mod 2, so that the walks use both channels, and keeps the rows
  // below them open with flushes to 4k + 3 whose answers are held.
  function automatic logic [15:0] block_stream(int slice);
    return stream_for(slice, 1, BLOCK_VARIANT);
  endfunction

  function automatic int block_gate(int slice);
    return close_target(slice, slice % 2);
  endfunction

  task automatic close_block(int delay, int occupied);
    logic [31:0]       freeing;
    int                probe [SLICES];
    int                answer;
    bit   [SLICES-1:0] sent;
    string             name;

    name    = $sformatf("close block, %0d rows open below, delay %0d", occupied, delay);
    freeing = '0;

    // a row with one held store
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      freeing[block_gate(slice)] = 1'b1;
      u_fabric.hold_commit[block_gate(slice)] = 1;
      void'(push_store(block_stream(slice), block_gate(slice)));
      push_barrier(block_stream(slice));
      void'(push_store(block_stream(slice), block_gate(slice)));
    end
    wait_queues(200, name);
    await(AWAIT_COMMITS_OPEN, int'(freeing), 300, name);
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      u_fabric.hold_commit[block_gate(slice)] = 0;

    // the next store, timed per slice
    sent = '0;
    /* verilator unroll_disable */
    for (int waited = 0; sent != '1; waited++) begin
      if (waited > BLOCK_SWEEP + 200) begin
        fail($sformatf("%s: no commit answer for slices %08b", name, ~sent));
        break;
      end
      @(posedge clk_core);
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!sent[slice] && answered(1, block_gate(slice))) begin
          answer = commit_log[block_gate(slice)][commit_log[block_gate(slice)].size() - 1].response;
          if (cycle - answer >= delay) begin
            probe[slice] = push_store(block_stream(slice), block_gate(slice));
            sent[slice]  = 1'b1;
          end
        end
      end
    end

    // the next store leaves
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      if (sent[slice])
        wait_sent(probe[slice], 200, $sformatf("%s, slice %0d", name, slice));

    // The row closes within a cycle or two of its last store's walk. The next barrier must find it closed,
    // or it takes a row out of turn.
    cycles(4);
  endtask

  // With k rows held open below it, the case's barrier takes row k and row k + 1 by turns, since the row
  // picked ahead of need is the lowest free row other than the one just taken. Each delay runs twice for
  // every even k, so that every row of every slice meets every delay.
  task automatic test_close_block();
    logic [15:0] occupant;
    int          placed;

    read_params();
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 1;
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      u_fabric.hold_flush[close_target(slice, 3)] = 1;

    placed = 0;
    /* verilator unroll_disable */
    for (int occupied = 0; occupied < open_barriers; occupied += 2) begin
      // occupants below the case's rows
      /* verilator unroll_disable */
      for (; placed < occupied; placed++) begin
        /* verilator unroll_disable */
        for (int slice = 0; slice < SLICES; slice++) begin
          occupant = stream_for(slice, 8 + placed, BLOCK_VARIANT);
          void'(push_store(occupant, close_target(slice, 3)));
          push_barrier(occupant);
        end
      end
      // OPEN_COUNT of one slice a step, in turn
      if (occupied > 0) begin
        wait_queues(100, "close block occupants");
        cycles(10);
        expect_register(slice_address((occupied / 2) % SLICES, SLICE_OPEN_COUNT), 32'(occupied),
                        $sformatf("close block: OPEN_COUNT with %0d occupants", occupied));
      end

      /* verilator unroll_disable */
      for (int delay = 0; delay < BLOCK_SWEEP; delay++) begin
        close_block(delay, occupied);
        close_block(delay, occupied);
      end
    end

    // no row or held store is left behind
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      u_fabric.hold_flush[close_target(slice, 3)] = 0;
    drain(1000, "close block");
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'h0, "OPEN_COUNT after the close block sweep");
      expect_register(slice_address(slice, SLICE_HELD_COUNT), 32'h0, "HELD_COUNT after the close block sweep");
    end
  endtask

  // STATUSES
  function automatic void keep_after_first_barrier(logic [15:0] stream);
    kept_after[entry_key(stream)] = 0;
  endfunction

  // As above for a stream that may have had barriers before; its descriptors so far must all be accepted.
  function automatic void keep_after_next_barrier(logic [15:0] stream);
    int key;
    key = entry_key(stream);
    if (context_of.exists(key))
      context_kept_after[context_of[key]] = context_barrier_count[context_of[key]];
    else
      kept_after[key] = 0;
  endfunction

  task automatic expect_error_bits(int slice, logic [31:0] bits, string what);
    expect_register(slice_address(slice, SLICE_STATUS), bits, what);
  endtask

  task automatic test_status();
    logic [15:0] stream;
    logic [15:0] other;
    logic [15:0] merged [2];
    int          serial;

    u_fabric.delay_min = 2;
    u_fabric.delay_max = 8;

    // RETRY on both markers acts as OK
    stream = stream_for(6, 20, 20);
    u_fabric.forced_flush[16].push_back(STATUS_RETRY);
    u_fabric.forced_commit[16].push_back(STATUS_RETRY);
    void'(push_store(stream, 16));
    push_barrier(stream);
    serial = push_store(stream, 3);
    wait_sent(serial, 300, "retry");
    drain(400, "retry");

    // ERROR on a flush keeps the barrier's stores and every later store of the stream
    stream = stream_for(1, 21, 20);
    keep_after_first_barrier(stream);
    u_fabric.forced_flush[6].push_back(STATUS_ERROR);
    void'(push_store(stream, 6));
    push_barrier(stream);
    void'(push_store(stream, 7));
    void'(push_store(stream, 6));
    push_barrier(stream);
    void'(push_store(stream, 8));
    wait_queues(100, "flush error");
    wait_answered(0, 6, 300, "flush error");

    // another stream of the slice still completes on the same target
    other = stream_for(1, 22, 20);
    void'(push_store(other, 6));
    push_barrier(other);
    serial = push_store(other, 9);
    wait_sent(serial, 400, "flush error");

    // ERROR on a commit
    stream = stream_for(2, 23, 20);
    keep_after_first_barrier(stream);
    u_fabric.forced_commit[9].push_back(STATUS_ERROR);
    void'(push_store(stream, 9));
    push_barrier(stream);
    void'(push_store(stream, 11));

    // the reserved status counts as ERROR, on a flush and on a commit
    stream = stream_for(3, 24, 20);
    keep_after_first_barrier(stream);
    u_fabric.forced_flush[12].push_back(STATUS_RESERVED);
    void'(push_store(stream, 12));
    push_barrier(stream);
    void'(push_store(stream, 13));
    stream = stream_for(0, 25, 20);
    keep_after_first_barrier(stream);
    u_fabric.forced_commit[18].push_back(STATUS_RESERVED);
    void'(push_store(stream, 18));
    push_barrier(stream);
    void'(push_store(stream, 19));
    drain(800, "errors");

    // one ERROR answer for a flush that two slices wait for
    u_fabric.hold_flush[14] = 1;
    merged[0] = stream_for(4, 26, 20);
    merged[1] = stream_for(5, 26, 20);
    /* verilator unroll_disable */
    foreach (merged[index]) begin
      keep_after_first_barrier(merged[index]);
      void'(push_store(merged[index], 14));
      push_barrier(merged[index]);
      void'(push_store(merged[index], 15));
    end
    wait_queues(100, "merged error");
    cycles(40);
    u_fabric.forced_flush[14].push_back(STATUS_ERROR);
    u_fabric.forced_flush[14].push_back(STATUS_ERROR);
    u_fabric.hold_flush[14] = 0;
    drain(600, "merged error");
    u_fabric.forced_flush[14].delete();

    // later stores of a failed stream stay held
    stream = stream_for(1, 21, 20);
    void'(push_store(stream, 20));
    push_barrier(stream);
    void'(push_store(stream, 21));
    drain(400, "after error");
    cycles(100);

    // sticky bits, held counts and W1C
    expect_error_bits(0, COMMIT_ERR, "reserved commit status");
    expect_error_bits(1, FLUSH_ERR, "flush error");
    expect_error_bits(2, COMMIT_ERR, "commit error");
    expect_error_bits(3, FLUSH_ERR, "reserved flush status");
    expect_error_bits(4, FLUSH_ERR, "merged flush error");
    expect_error_bits(5, FLUSH_ERR, "merged flush error");
    expect_error_bits(6, 0, "retry");
    expect_error_bits(7, 0, "no traffic");
    expect_register(slice_address(1, SLICE_HELD_COUNT), 5, "held by a flush error");
    expect_register(slice_address(1, SLICE_OPEN_COUNT), 3, "rows of a failed stream");
    expect_register(slice_address(2, SLICE_HELD_COUNT), 1, "held by a commit error");
    write_register(slice_address(1, SLICE_STATUS), 32'h0);
    expect_error_bits(1, FLUSH_ERR, "STATUS after writing 0");
    write_register(slice_address(1, SLICE_STATUS), COMMIT_ERR | BAD_DESC);
    expect_error_bits(1, FLUSH_ERR, "STATUS after writing other bits");
    write_register(slice_address(1, SLICE_STATUS), FLUSH_ERR);
    expect_error_bits(1, 0, "STATUS after clearing");
    write_register(slice_address(2, SLICE_STATUS), 32'hffff_ffff);
    expect_error_bits(2, 0, "STATUS after clearing all");
    expect_register(top_address(TOP_STATUS), 0, "top STATUS");

    // a core reset drops the held stores; none may leave after it
    core_reset(CORE_RESET_MIN);
    wait_credits(200);
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_error_bits(slice, 0, "STATUS after core reset");
      expect_register(slice_address(slice, SLICE_HELD_COUNT), 0, "HELD_COUNT after core reset");
    end
    traffic_everywhere(8, 20, 20, 30, 25, 32'hffff_ffff);
    drain(3000, "after reset");
    cycles(50);
  endtask

  // MATRIX SWEEP
  // Every row of every slice takes a barrier over four targets while every flush answer is held, so no
  // commit may leave. Over eight rounds each slice meets all 32 targets, and no two slices share a target
  // within a round.
  function automatic int sweep_target(int slice, int round, int index);
    return (4 * (slice + round) + index) % TARGETS;
  endfunction

  task automatic test_matrix_sweep();
    logic [15:0] stream;
    int          commits [TARGETS];

    read_params();
    settle_streams();
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 1;
    /* verilator unroll_disable */
    for (int round = 0; round < 8; round++) begin
      /* verilator unroll_disable */
      for (int target = 0; target < TARGETS; target++) begin
        u_fabric.hold_flush[target] = 1;
        commits[target] = commit_requests[target];
      end
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++) begin
        /* verilator unroll_disable */
        for (int row = 0; row < open_barriers; row++) begin
          stream = stream_for(slice, row, 90 + round);
          /* verilator unroll_disable */
          for (int index = 0; index < 4; index++)
            void'(push_store(stream, sweep_target(slice, round, index)));
          push_barrier(stream);
        end

        // a second barrier straight behind the last one takes no row, so the held stores behind it go in
        push_barrier(stream);
        void'(push_store(stream, sweep_target(slice, round, 0)));
        void'(push_store(stream, sweep_target(slice, round, 1)));
      end
      wait_queues(800, "matrix sweep");
      cycles(20);
      if (round == 0) begin
        /* verilator unroll_disable */
        for (int slice = 0; slice < SLICES; slice++) begin
          expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'(open_barriers), "OPEN_COUNT with a full table");
          expect_register(slice_address(slice, SLICE_HELD_COUNT), 32'h2, "HELD_COUNT with a full table");
        end
      end
      /* verilator unroll_disable */
      for (int target = 0; target < TARGETS; target++) begin
        if (commit_requests[target] != commits[target])
          fail($sformatf("matrix sweep, round %0d: commit to target %0d sent before any flush to it was answered",
                         round, target));
        u_fabric.hold_flush[target] = 0;
      end

      // the last stream's mask restarts from its held stores
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++)
        push_barrier(stream_for(slice, open_barriers - 1, 90 + round));
      drain(2000, "matrix sweep");
    end
  endtask

  // ROW SWEEP
  // Each row of every slice in turn completes, is walked and closes while stores of its stream keep
  // arriving, and then lets a later store of the stream pass. While it waits for its commit answer, an ERROR
  // answer fails the barrier that takes the next row, which it must not touch. The failed rows fill the
  // table from below and keep their stores until a core reset.

  // Cycles from the freeing commit answer to the sending of a store, chosen so that the store waits in the
  // append queue through the walk, or is decided in the cycle in which the row would close.
  localparam int ROW_WALK_DELAY  = 1;
  localparam int ROW_CLOSE_DELAY = 8;

  task automatic test_row_sweep();
    logic [15:0] stream [SLICES];
    logic [15:0] occupant;
    logic [31:0] freeing;
    int          after_close [SLICES];
    bit   [SLICES-1:0] pushed;
    bit   [SLICES-1:0] closing;
    int          rows;

    read_params();
    settle_streams();
    rows = open_barriers - 1;
    u_fabric.delay_min = 1;
    u_fabric.delay_max = 1;
    freeing = '0;
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      freeing[close_target(slice, 0)] = 1'b1;

    /* verilator unroll_disable */
    for (int row = 0; row < rows; row++) begin
      // a barrier with one held store
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++) begin
        stream[slice] = stream_for(slice, 32 + row, 80);
        u_fabric.hold_commit[close_target(slice, 0)] = 1;
        void'(push_store(stream[slice], close_target(slice, 0)));
        push_barrier(stream[slice]);
        void'(push_store(stream[slice], close_target(slice, 1)));

        // The failed barrier takes the next row while this one is still open. The row picked ahead for the
        // next barrier then lies above both.
        occupant = stream_for(slice, row, 81);
        keep_after_next_barrier(occupant);
        u_fabric.forced_flush[close_target(slice, 2)].push_back(STATUS_ERROR);
        void'(push_store(occupant, close_target(slice, 2)));
        push_barrier(occupant);
        void'(push_store(occupant, close_target(slice, 1)));
        void'(push_store(occupant, close_target(slice, 3)));
      end
      wait_queues(200, "row sweep");
      await(AWAIT_COMMITS_OPEN, int'(freeing), 300, "row sweep");

      // The commit answers are let go one slice per cycle, each with a store that is appended in the cycle
      // before its row completes, while the walker must not take the row yet. Two more stores follow: the
      // first waits in the append queue through the walk, and the second is decided in the cycle in which the
      // row would otherwise close.
      pushed  = '0;
      closing = '0;
      /* verilator unroll_disable */
      for (int step = 0; pushed != '1 || closing != '1; step++) begin
        if (step < SLICES) begin
          u_fabric.hold_commit[close_target(step, 0)] = 0;
          void'(push_store(stream[step], close_target(step, 2)));
        end
        @(posedge clk_core);
        /* verilator unroll_disable */
        for (int slice = 0; slice < SLICES; slice++) begin
          if (!pushed[slice] && answered(1, close_target(slice, 0)) &&
              cycle - commit_log[close_target(slice, 0)][commit_log[close_target(slice, 0)].size() - 1].response >=
              ROW_WALK_DELAY) begin
            void'(push_store(stream[slice], close_target(slice, 1)));
            pushed[slice] = 1'b1;
          end
          if (!closing[slice] && answered(1, close_target(slice, 0)) &&
              cycle - commit_log[close_target(slice, 0)][commit_log[close_target(slice, 0)].size() - 1].response >=
              ROW_CLOSE_DELAY) begin
            void'(push_store(stream[slice], close_target(slice, 2)));
            closing[slice] = 1'b1;
          end
        end
      end

      // Once the row has closed, the stream has no open barrier. The store goes to the second store's
      // target, so that it cannot overtake that store unseen.
      cycles(30);
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++)
        after_close[slice] = push_store(stream[slice], close_target(slice, 2));
      /* verilator unroll_disable */
      for (int slice = 0; slice < SLICES; slice++)
        wait_sent(after_close[slice], 200, $sformatf("row sweep, row %0d: store after the close", row));
      cycles(10);
    end

    drain(1000, "row sweep");
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'(rows), "OPEN_COUNT with the failed rows");
      expect_register(slice_address(slice, SLICE_HELD_COUNT), 32'(2 * rows), "HELD_COUNT with the failed rows");
      expect_error_bits(slice, FLUSH_ERR, "row sweep errors");
    end

    core_reset(CORE_RESET_MIN);
    wait_credits(200);
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'h0, "OPEN_COUNT after the row sweep's reset");
    traffic_everywhere(8, 82, 0, 30, 25, 32'hffff_ffff);
    drain(3000, "after the row sweep");
  endtask

  // CLOSE RATE
  // Barriers that complete in one cycle close one per cycle (interface note, Where requests meet), and a
  // slice takes descriptors at one per cycle in bursts (Flow control and rates). Slice 3's barrier table is
  // filled with barriers that all wait on one target, and as many barriers again wait at the intake for rows.
  // The first flush of the target takes the first row or two alone; one commit answer then completes all the
  // other rows at once. Each row that closes is taken by the next waiting barrier, so while those rows close,
  // the waiting barriers, and the descriptors behind them at the port, move at one per cycle.
  localparam int CLOSE_SLICE = 3;
  localparam int CLOSE_GATE  = 31;
  // Waiting barriers not checked: up to four take rows that the first flush's answers free, and four more
  // are taken at the port while the intake stands still (its head and the three-entry skid queue).
  localparam int CLOSE_LEAD  = 8;

  task automatic test_close_rate();
    logic [15:0] stream;
    logic [15:0] waiting [$];
    int          held [$];
    int          first;

    read_params();
    u_fabric.delay_min = 2;
    u_fabric.delay_max = 2;
    u_fabric.hold_flush[CLOSE_GATE] = 1;
    clear_accept_log();
    accept_logging = 1;

    // every row: one passed store to the gate target and its barrier
    /* verilator unroll_disable */
    for (int row = 0; row < open_barriers; row++) begin
      stream = stream_for(CLOSE_SLICE, row, 90);
      void'(push_store(stream, CLOSE_GATE));
      push_barrier(stream);
    end
    // as many barriers again, each with one passed store ahead of it and one held store behind it
    /* verilator unroll_disable */
    for (int index = 0; index < open_barriers; index++) begin
      waiting.push_back(stream_for(CLOSE_SLICE, 32 + index, 90));
      void'(push_store(waiting[index], index % CLOSE_GATE));
    end
    /* verilator unroll_disable */
    foreach (waiting[index])
      push_barrier(waiting[index]);
    /* verilator unroll_disable */
    foreach (waiting[index])
      held.push_back(push_store(waiting[index], index % CLOSE_GATE));

    // The table is full and the first waiting barrier stops the intake. Then the gate's answers run.
    wait_stalled(CLOSE_SLICE, 600, "close rate");
    u_fabric.hold_flush[CLOSE_GATE] = 0;
    /* verilator unroll_disable */
    foreach (held[index])
      wait_sent(held[index], 600, "close rate");
    drain(1000, "close rate");
    accept_logging = 0;

    // The slice's log holds the rows' stores and barriers, then the waiting barriers' stores, then the
    // waiting barriers themselves.
    first = 3 * open_barriers + CLOSE_LEAD;
    if (accept_log[CLOSE_SLICE].size() > 4 * open_barriers - 1)
      $display("close rate: waiting barriers %0d to %0d taken in %0d cycles", CLOSE_LEAD, open_barriers - 1,
               accept_log[CLOSE_SLICE][4 * open_barriers - 1] - accept_log[CLOSE_SLICE][first] + 1);
    expect_consecutive(CLOSE_SLICE, first, 4 * open_barriers - 1, "close rate, barriers waiting for rows");
  endtask

  // LIMITS
  task automatic test_limits();
    logic [15:0] stream;
    int          earlier;
    int          held;
    int          passed;
    int          behind [8];

    u_fabric.delay_min = 2;
    u_fabric.delay_max = 10;

    // no credit after reset: nothing may leave
    u_fabric.credit_hold = '{1, 1};
    core_reset(CORE_RESET_MIN);
    cycles(40);
    earlier = request_count[0] + request_count[1];
    traffic_everywhere(4, 21, 0, 12, 25, 32'hffff_ffff);
    cycles(200);
    if (request_count[0] + request_count[1] != earlier)
      fail("requests left with no credit returned");
    expect_register(top_address(TOP_CREDIT0), 0, "CREDIT0 with none returned");
    expect_register(top_address(TOP_CREDIT1), 0, "CREDIT1 with none returned");

    // one credit per channel, then the full 32 again
    u_fabric.to_return   = '{1, 1};
    u_fabric.credit_hold = '{0, 0};
    drain(3000, "one credit");
    u_fabric.to_return[0] += FABRIC_CREDITS - 1;
    u_fabric.to_return[1] += FABRIC_CREDITS - 1;
    wait_credits(100);
    cycles(10);
    expect_register(top_address(TOP_CREDIT0), FABRIC_CREDITS, "CREDIT0 with all returned");
    expect_register(top_address(TOP_CREDIT1), FABRIC_CREDITS, "CREDIT1 with all returned");

    // full barrier table: an empty barrier and a passed store still go in, a barrier with a mask does not
    read_params();
    u_fabric.hold_all = 1;
    /* verilator unroll_disable */
    for (int index = 0; index < open_barriers; index++) begin
      stream = stream_for(2, index, 22);
      void'(push_store(stream, index % TARGETS));
      push_barrier(stream);
    end
    push_barrier(stream_for(2, 60, 22));
    passed = push_store(stream_for(2, 61, 22), 5);
    stream = stream_for(2, 62, 22);
    void'(push_store(stream, 7));
    push_barrier(stream);
    behind[0] = push_store(stream_for(2, 63, 22), 8);
    behind[1] = push_store(stream_for(2, 59, 22), 9);
    /* verilator unroll_disable */
    for (int index = 2; index < 8; index++)
      behind[index] = push_store(stream_for(2, 58 - index, 22), 8 + index);
    cycles(2 * open_barriers + 80);
    expect_register(slice_address(2, SLICE_OPEN_COUNT), open_barriers, "OPEN_COUNT with the table full");
    // The refused barrier holds back the descriptors behind it, so their stores cannot pass.
    if (store_state[passed] != SENT)
      fail("full table: a passed store ahead of the refused barrier did not leave");
    $display("limits: slice 2 took %0d descriptors from the refused barrier on", 9 - desc_queue[2].size());
    /* verilator unroll_disable */
    foreach (behind[index])
      if (store_state[behind[index]] == SENT)
        fail($sformatf("full table: store %0d behind the refused barrier left while every row was taken", behind[index]));
    if (desc_queue[2].size() == 0)
      fail("full table: slice 2 took every descriptor while every row was taken");
    u_fabric.hold_all = 0;
    drain(3000, "full table");
    expect_register(slice_address(2, SLICE_OPEN_COUNT), 0, "OPEN_COUNT drained");

    // waiter list full at 256 held stores
    stream = stream_for(5, 1, 23);
    u_fabric.hold_flush[20] = 1;
    void'(push_store(stream, 20));
    push_barrier(stream);
    /* verilator unroll_disable */
    for (int index = 0; index < SRAM_DEPTH + 44; index++)
      void'(push_store(stream, int'($urandom_range(TARGETS - 1))));
    earlier = accepted_count[5];
    wait_stalled(5, 2 * SRAM_DEPTH + 200, "waiter list");
    held = accepted_count[5] - earlier - 2;
    $display("limits: %0d stores held on slice 5 when the intake stopped", held);
    // the intake's pipeline takes a few descriptors beyond the one that waits
    if (held < SRAM_DEPTH || held > SRAM_DEPTH + INTAKE_SLACK)
      fail($sformatf("waiter list: %0d stores taken when the intake stopped, %0d held expected", held, SRAM_DEPTH));
    expect_register(slice_address(5, SLICE_HELD_COUNT), SRAM_DEPTH, "HELD_COUNT with the waiter list full");
    cycles(50);
    if (accepted_count[5] - earlier - 2 != held)
      fail("waiter list: a store went in while the list was full");

    // the walk holds the SRAMs, so the next held stores fill the append queue and stop
    clear_accept_log();
    accept_logging = 1;
    u_fabric.hold_flush[20] = 0;
    cycles(120);
    accept_logging = 0;
    $display("limits: %0d held stores taken in the first 120 cycles of the walk", accept_log[5].size());
    // The list was full, so each held store waits for an entry that the walk frees.
    if (accept_log[5].size() >= 100)
      fail("append queue: held stores went in at one per cycle during a walk of the SRAMs");
    drain(3000, "waiter list");
    expect_register(slice_address(5, SLICE_HELD_COUNT), 0, "HELD_COUNT drained");
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      limits_parity_turns(slice);
  endtask

  // Passed stores of both parities pile up in a slice's release port while a walk owns every cycle:
  // two even ones, then a long run of odd ones that waits at the intake. Once the walk ends, the
  // port's two queue heads take turns, so the even stores leave early and never wait for the odd run.
  task automatic limits_parity_turns(int slice);
    logic [15:0] walk_stream;
    logic [15:0] stream;
    int          walk_serials [$];
    int          even_serials [$];
    int          odd_serials [$];
    int          last_even;
    int          odd_ahead;

    u_fabric.delay_min = 2;
    u_fabric.delay_max = 2;
    walk_stream = stream_for(slice, 4, 24);
    stream      = stream_for(slice, 5, 24);
    u_fabric.hold_commit[9] = 1;
    void'(push_store(walk_stream, 9));
    push_barrier(walk_stream);
    /* verilator unroll_disable */
    for (int index = 0; index < 48; index++)
      walk_serials.push_back(push_store(walk_stream, index % TARGETS));
    wait_queues(200, "parity turns");
    cycles(40);
    u_fabric.hold_commit[9] = 0;
    wait_sent(walk_serials[0], 200, "parity turns");

    /* verilator unroll_disable */
    for (int index = 0; index < 2; index++)
      even_serials.push_back(push_store(stream, 4 * index + 2));
    /* verilator unroll_disable */
    for (int index = 0; index < 40; index++)
      odd_serials.push_back(push_store(stream, 2 * (index % 16) + 1));
    drain(1000, "parity turns");

    if (store_accepted[odd_serials[1]] >= store_sent[walk_serials[walk_serials.size() - 1]])
      fail($sformatf("parity turns: the passed stores of slice %0d came only after the walk, so the turns were not exercised",
                     slice));
    last_even = 0;
    /* verilator unroll_disable */
    foreach (even_serials[index])
      if (store_sent[even_serials[index]] > last_even)
        last_even = store_sent[even_serials[index]];
    odd_ahead = 0;
    /* verilator unroll_disable */
    foreach (odd_serials[index])
      if (store_sent[odd_serials[index]] < last_even)
        odd_ahead++;
    $display("limits: on slice %0d, %0d of %0d odd stores left before the last even store", slice, odd_ahead,
             odd_serials.size());
    if (odd_ahead > odd_serials.size() / 2)
      fail($sformatf("parity turns: on slice %0d, %0d of %0d odd stores left before the last even one; the release port's queue heads must take turns",
                     slice, odd_ahead, odd_serials.size()));
  endtask


  // RESETS
  logic [31:0] params_value;

  task automatic read_params_value();
    read_register(slice_address(0, SLICE_PARAMS), params_value);
  endtask

  // An unrequested response waits at fab_rsp from the first cycle after the core reset ends.
  task automatic core_reset_with_answer(int periods);
    fork
      core_reset(periods);
      begin
        wait (!rst_core_n);
        u_fabric.extra.push_back(response_word(KIND_FLUSH, 5'(1 + $urandom_range(30)), STATUS_OK, 55'($urandom)));
        unexpected_allowed++;
      end
    join
  endtask

  task automatic check_counters_after_core_reset(string what);
    expect_register(top_address(TOP_RSP_COUNT), response_count, {what, ": RSP_COUNT"});
    expect_register(top_address(TOP_STATUS), UNEXPECTED, {what, ": UNEXPECTED"});
    write_register(top_address(TOP_STATUS), UNEXPECTED);
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      expect_register(slice_address(slice, SLICE_DESC_COUNT), accepted_count[slice], {what, ": DESC_COUNT"});
  endtask

  task automatic register_reads(int count, string what);
    logic [31:0] data;
    /* verilator unroll_disable */
    for (int index = 0; index < count; index++) begin
      read_register(slice_address(index % SLICES, SLICE_PARAMS), data);
      if (data != params_value)
        fail($sformatf("%s: PARAMS of slice %0d reads %08h, expected %08h", what, index % SLICES, data, params_value));
    end
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit          ok;

    u_reg.timing_checks = 0;
    u_fabric.delay_min = 2;
    u_fabric.delay_max = 20;
    read_params_value();

    // core reset alone in mid traffic; register reads go on across it
    traffic_everywhere(8, 30, 0, 120, 20, 32'hffff_ffff);
    cycles(150);
    fork
      core_reset_with_answer(CORE_RESET_MIN);
      register_reads(4, "core reset");
    join
    // first cycle after: the drivers still present their descriptors, and a register access starts
    register_reads(1, "after core reset");
    traffic_everywhere(8, 31, 0, 30, 20, 32'hffff_ffff);
    drain(4000, "core reset");
    check_counters_after_core_reset("core reset");

    // register reset alone in mid traffic: the core carries on
    traffic_everywhere(8, 32, 0, 80, 20, 32'hffff_ffff);
    cycles(100);
    u_reg.start(0, top_address(TOP_CREDIT0), 0);
    repeat (2) @(posedge clk_reg);
    fork
      u_reg.finish(data, ok);
      reg_reset(REG_RESET_MIN);
    join
    register_reads(2, "after register reset");
    drain(4000, "register reset");
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      expect_register(slice_address(slice, SLICE_DESC_COUNT), accepted_count[slice], "DESC_COUNT across a register reset");

    // both together
    traffic_everywhere(8, 33, 0, 80, 20, 32'hffff_ffff);
    cycles(120);
    u_reg.start(0, slice_address(3, SLICE_PARAMS), 0);
    fork
      u_reg.finish(data, ok);
      core_reset_with_answer(CORE_RESET_MIN);
      reg_reset(REG_RESET_MIN);
    join
    register_reads(1, "after both resets");
    traffic_everywhere(8, 34, 0, 30, 20, 32'hffff_ffff);
    drain(4000, "both resets");
    check_counters_after_core_reset("both resets");

    // a register request in the first clk_reg cycle after a core reset ends
    fork
      core_reset(CORE_RESET_MIN);
      begin
        @(posedge rst_core_n);
        u_reg.start(0, slice_address(6, SLICE_PARAMS), 0);
        u_reg.finish(data, ok);
        if (!ok || data != params_value)
          fail($sformatf("read started as a core reset ended: ok %0d, data %08h", ok, data));
      end
    join
    wait_credits(200);

    // back-to-back minimum resets with nothing running
    /* verilator unroll_disable */
    for (int index = 0; index < 3; index++)
      core_reset_with_answer(CORE_RESET_MIN);
    wait_credits(200);
    traffic_everywhere(4, 35, 0, 20, 20, 32'hffff_ffff);
    drain(2000, "repeated resets");
    check_counters_after_core_reset("repeated resets");

    // In test mode both pins reach the logic directly, so the readies rise two edges sooner. The monitor
    // above checks both bounds.
    test_mode = 1;
    fork
      core_reset(CORE_RESET_MIN);
      reg_reset(REG_RESET_MIN);
    join
    wait_credits(200);
    register_reads(1, "test mode");
    test_mode = 0;
    core_reset(CORE_RESET_MIN);
    wait_credits(200);
    traffic_everywhere(4, 37, 0, 20, 20, 32'hffff_ffff);
    drain(2000, "after test mode");
  endtask

  // A reset in each cycle of a register transfer between the clocks.
  task automatic test_reset_transfer();
    logic [31:0] data;
    logic [31:0] credits;
    bit          ok;
    int          span;

    read_params_value();
    u_reg.timing_checks = 0;
    span = u_reg.last_latency + 2;
    $display("reset_transfer: a register read takes %0d clk_reg cycles to its acknowledgment", u_reg.last_latency);

    // core reset from each core cycle of the transfer; the access completes after it
    /* verilator unroll_disable */
    for (int offset = 0; offset < span * 6; offset += 2) begin
      u_reg.start(0, slice_address(offset % SLICES, SLICE_PARAMS), 0);
      cycles(offset);
      fork
        core_reset(CORE_RESET_MIN);
        u_reg.finish(data, ok);
      join
      if (!ok || data != params_value)
        fail($sformatf("core reset %0d cycles into a read: ok %0d, data %08h, expected %08h", offset, ok, data, params_value));
      wait_credits(200);
    end

    // a write carried across a core reset still lands or is reset, never half done
    /* verilator unroll_disable */
    for (int offset = 0; offset < span * 6; offset += 5) begin
      u_reg.start(1, slice_address(offset % SLICES, SLICE_CTRL), 32'h1);
      cycles(offset);
      fork
        core_reset(CORE_RESET_MIN);
        u_reg.finish(data, ok);
      join
      if (!ok)
        fail($sformatf("core reset %0d cycles into a write: no acknowledgment", offset));
      expect_register(slice_address(offset % SLICES, SLICE_CTRL), 32'h1, "CTRL after a write across a core reset");
    end
    wait_credits(200);
    read_register(top_address(TOP_CREDIT0), credits);

    // register reset from each clk_reg cycle of the transfer; the next access starts in the first cycle after
    /* verilator unroll_disable */
    for (int offset = 0; offset < span + 2; offset++) begin
      u_reg.start(0, top_address(TOP_CREDIT0), 0);
      repeat (offset) @(posedge clk_reg);
      fork
        u_reg.finish(data, ok);
        reg_reset(REG_RESET_MIN);
      join
      if (ok && data != credits)
        fail($sformatf("read completed before a register reset returned %08h, expected %08h", data, credits));
      read_register(slice_address(7 - offset % SLICES, SLICE_PARAMS), data);
      if (data != params_value)
        fail($sformatf("register reset %0d cycles into a read: the next read returns %08h, expected %08h",
                       offset, data, params_value));
    end

    // a descriptor in the first cycle after a core reset, held behind a barrier and released
    traffic_everywhere(4, 36, 0, 16, 25, 32'hffff_ffff);
    core_reset(CORE_RESET_MIN);
    drain(2000, "descriptors across reset");
  endtask

  // REGISTERS
  task automatic test_registers();
    logic [31:0] data;
    logic [15:0] stream;
    int          earlier [SLICES];
    int          sent_before;

    u_fabric.delay_min = 2;
    u_fabric.delay_max = 10;
    read_params();
    read_params_value();

    // values after reset
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_register(slice_address(slice, SLICE_CTRL), 32'h1, "CTRL after reset");
      expect_register(slice_address(slice, SLICE_STATUS), 32'h0, "STATUS after reset");
      expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'h0, "OPEN_COUNT after reset");
      expect_register(slice_address(slice, SLICE_HELD_COUNT), 32'h0, "HELD_COUNT after reset");
      expect_register(slice_address(slice, SLICE_DESC_COUNT), 32'h0, "DESC_COUNT after reset");
      expect_register(slice_address(slice, SLICE_WATERMARK), 32'h0, "register 0x05");
      expect_register(slice_address(slice, SLICE_PARAMS), params_value, "PARAMS of every slice");
      expect_register(slice_address(slice, 8'h07 + 8'(slice)), 32'h0, "unmapped slice register");
      expect_register(slice_address(slice, 8'hf8 + 8'(slice)), 32'h0, "unmapped slice register");
    end
    expect_register(top_address(TOP_STATUS), 32'h0, "top STATUS after reset");
    expect_register(top_address(TOP_CREDIT0), FABRIC_CREDITS, "CREDIT0 after reset");
    expect_register(top_address(TOP_CREDIT1), FABRIC_CREDITS, "CREDIT1 after reset");
    expect_register(top_address(TOP_RSP_COUNT), 32'h0, "RSP_COUNT after reset");
    expect_register(top_address(8'h04), 32'h0, "unmapped top register");
    expect_register(top_address(8'hff), 32'h0, "unmapped top register");
    expect_register(16'h0900, 32'h0, "unit 9");
    expect_register(16'h0a01, 32'h0, "unit 10");
    expect_register(16'h0f06, 32'h0, "unit 15");
    expect_register(16'h1006, 32'h0, "address bits [15:12] set");
    expect_register(16'hf801, 32'h0, "address bits [15:12] set");

    // writes that must change nothing
    write_register(16'h1000, 32'h0);
    write_register(16'h8000, 32'h0);
    write_register(16'h0900, 32'h0);
    write_register(top_address(8'h05), 32'hffff_ffff);
    /* verilator unroll_disable */
    for (int index = 2; index <= 6; index++)
      write_register(slice_address(3, 8'(index)), 32'hffff_ffff);
    write_register(top_address(TOP_CREDIT0), 32'h0);
    write_register(top_address(TOP_RSP_COUNT), 32'h55);
    expect_register(slice_address(0, SLICE_CTRL), 32'h1, "CTRL after writes elsewhere");
    expect_register(slice_address(3, SLICE_OPEN_COUNT), 32'h0, "OPEN_COUNT after a write");
    expect_register(slice_address(3, SLICE_HELD_COUNT), 32'h0, "HELD_COUNT after a write");
    expect_register(slice_address(3, SLICE_DESC_COUNT), 32'h0, "DESC_COUNT after a write");
    expect_register(slice_address(3, SLICE_WATERMARK), 32'h0, "register 0x05 after a write");
    expect_register(slice_address(3, SLICE_PARAMS), params_value, "PARAMS after a write");
    expect_register(top_address(TOP_CREDIT0), FABRIC_CREDITS, "CREDIT0 after a write");
    expect_register(top_address(TOP_RSP_COUNT), 32'h0, "RSP_COUNT after a write");
    expect_register(top_address(8'h05), 32'h0, "unmapped top register after a write");

    // CTRL.ENABLE = 0 stops the intake before the write is acknowledged
    desc_gap_percent = 75;
    traffic_everywhere(4, 40, 0, 200, 20, 32'hffff_ffff);
    cycles(20);
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      write_register(slice_address(slice, SLICE_CTRL), 32'h0);
      earlier[slice] = accepted_count[slice];
    end
    expect_register(slice_address(4, SLICE_CTRL), 32'h0, "CTRL written 0");
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      if (accepted_count[slice] != earlier[slice] || desc_ready[slice])
        fail($sformatf("slice %0d took descriptors after CTRL.ENABLE = 0 was acknowledged", slice));
      if (desc_queue[slice].size() == 0)
        fail($sformatf("enable: slice %0d ran out of descriptors before its intake was stopped", slice));
    end
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++) begin
      write_register(slice_address(slice, SLICE_CTRL), 32'h1);
      cycles(30);
      if (accepted_count[slice] == earlier[slice])
        fail($sformatf("slice %0d took nothing after CTRL.ENABLE = 1", slice));
      /* verilator unroll_disable */
      for (int other = slice + 1; other < SLICES; other++)
        if (accepted_count[other] != earlier[other])
          fail($sformatf("slice %0d took descriptors while still disabled", other));
    end
    desc_gap_percent = 0;
    drain(3000, "enable");

    // reserved opcodes: taken, dropped, BAD_DESC set
    sent_before = request_count[0] + request_count[1];
    push_bad(2, 2'b00);
    push_bad(6, 2'b11);
    push_bad(6, 2'b00);
    wait_queues(100, "reserved opcodes");
    cycles(60);
    if (request_count[0] + request_count[1] != sent_before)
      fail("a reserved descriptor reached the fabric");
    expect_register(slice_address(2, SLICE_STATUS), BAD_DESC, "BAD_DESC");
    expect_register(slice_address(6, SLICE_STATUS), BAD_DESC, "BAD_DESC");
    expect_register(slice_address(5, SLICE_STATUS), 32'h0, "STATUS of a slice with good traffic");
    write_register(slice_address(2, SLICE_STATUS), ~BAD_DESC);
    expect_register(slice_address(2, SLICE_STATUS), BAD_DESC, "BAD_DESC after writing other bits");
    write_register(slice_address(2, SLICE_STATUS), BAD_DESC);
    expect_register(slice_address(2, SLICE_STATUS), 32'h0, "BAD_DESC cleared");
    write_register(slice_address(6, SLICE_STATUS), BAD_DESC);
    expect_register(slice_address(6, SLICE_STATUS), 32'h0, "BAD_DESC cleared");

    // occupancy counters with answers held
    u_fabric.hold_flush[25] = 1;
    stream = stream_for(3, 50, 41);
    void'(push_store(stream, 25));
    push_barrier(stream);
    /* verilator unroll_disable */
    for (int index = 0; index < 5; index++)
      void'(push_store(stream, index));
    stream = stream_for(3, 51, 41);
    void'(push_store(stream, 25));
    push_barrier(stream);
    /* verilator unroll_disable */
    for (int index = 0; index < 2; index++)
      void'(push_store(stream, 10 + index));
    wait_queues(100, "counters");
    cycles(30);
    expect_register(slice_address(3, SLICE_OPEN_COUNT), 32'd2, "OPEN_COUNT with two barriers held");
    expect_register(slice_address(3, SLICE_HELD_COUNT), 32'd7, "HELD_COUNT with seven stores held");
    u_fabric.hold_flush[25] = 0;
    drain(1000, "counters");
    expect_register(slice_address(3, SLICE_OPEN_COUNT), 32'd0, "OPEN_COUNT drained");
    expect_register(slice_address(3, SLICE_HELD_COUNT), 32'd0, "HELD_COUNT drained");
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      expect_register(slice_address(slice, SLICE_DESC_COUNT), accepted_count[slice], "DESC_COUNT");

    // credits held by the unit while the fabric keeps them
    u_fabric.credit_hold[0] = 1;
    /* verilator unroll_disable */
    for (int index = 0; index < 5; index++)
      void'(push_store(stream_for(index, 52, 41), 2 * index));
    drain(300, "credits");
    expect_register(top_address(TOP_CREDIT0), FABRIC_CREDITS - 5, "CREDIT0 with five credits kept by the fabric");
    expect_register(top_address(TOP_CREDIT1), FABRIC_CREDITS, "CREDIT1");
    u_fabric.credit_hold[0] = 0;
    cycles(20);
    expect_register(top_address(TOP_CREDIT0), FABRIC_CREDITS, "CREDIT0 returned");

    // unrequested responses: kinds 1 and 2 with nothing in flight, and kinds 0 and 3
    u_fabric.extra.push_back(response_word(KIND_FLUSH, 5'd5, STATUS_OK, 55'($urandom)));
    unexpected_allowed++;
    drain(100, "unexpected");
    expect_register(top_address(TOP_STATUS), UNEXPECTED, "UNEXPECTED after a stray flush answer");
    write_register(top_address(TOP_STATUS), 32'h0);
    expect_register(top_address(TOP_STATUS), UNEXPECTED, "UNEXPECTED after writing 0");
    write_register(top_address(TOP_STATUS), UNEXPECTED);
    expect_register(top_address(TOP_STATUS), 32'h0, "UNEXPECTED cleared");
    /* verilator unroll_disable */
    for (int kind = 0; kind < 4; kind++) begin
      if (kind == 1)
        continue;
      u_fabric.extra.push_back(response_word(2'(kind), 5'(kind * 7), STATUS_OK, 55'($urandom)));
      unexpected_allowed++;
      drain(100, "unexpected");
      expect_register(top_address(TOP_STATUS), UNEXPECTED, $sformatf("UNEXPECTED after a stray answer of kind %0d", kind));
      write_register(top_address(TOP_STATUS), UNEXPECTED);
    end
    expect_register(top_address(TOP_RSP_COUNT), response_count, "RSP_COUNT");

    // none of the strays disturbed the slices
    traffic_everywhere(6, 42, 0, 20, 25, 32'hffff_ffff);
    drain(2000, "after strays");
    /* verilator unroll_disable */
    for (int slice = 0; slice < SLICES; slice++)
      expect_register(slice_address(slice, SLICE_STATUS), 32'h0, "STATUS after strays");
  endtask

  // TEST SELECTION
  // +test takes one name or a comma list, run in order in one simulation.
  string test_list [$];

  function automatic void split_tests(string names);
    int start;
    start = 0;
    /* verilator unroll_disable */
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        if (index > start)
          test_list.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":       test_workload();
      "latency":        test_latency();
      "held_stream":    test_held_stream();
      "held_rate":      test_held_rate();
      "held_stall":     test_held_stall();
      "burst":          test_burst();
      "walk_parity":    test_walk_parity();
      "ordering":       test_ordering();
      "ordering_rows":  test_ordering_rows();
      "status":         test_status();
      "limits":         test_limits();
      "resets":         test_resets();
      "reset_transfer": test_reset_transfer();
      "registers":      test_registers();
      "closing":        test_closing();
      "row_sweep":      test_row_sweep();
      "matrix_sweep":   test_matrix_sweep();
      "close_rate":     test_close_rate();
      "close_block":    test_close_block();
      default:          $fatal(1, "unknown test %s", name);
    endcase
  endtask

  // Each test of a list after the first starts from both resets at their minimum length, with
  // the fabric and drivers as a single run finds them. A test must leave nothing held behind,
  // since the reset would otherwise hide a store that never left.
  task automatic next_test(string finished, string name);
    if (pending_stores != 0) begin
      fail($sformatf("%0d accepted stores of test %s never left", pending_stores, finished));
      report_pending();
    end
    u_fabric.default_settings();
    u_reg.timing_checks = 1;
    desc_pause       = '0;
    desc_gap_percent = 0;
    desc_spacing     = 1;
    test_mode        = 0;
    scan_en          = 0;
    scan_in          = '0;
    fork
      core_reset(CORE_RESET_MIN);
      reg_reset(REG_RESET_MIN);
    join

    // Tests pick marker answers out by position and number their stores from 1, so each starts
    // from an empty scoreboard. Everything from before the reset has left or was lost to it.
    earlier_barriers += next_barrier;
    clear_scoreboard();

    wait_credits(200);
    run_start = cycle;
    $display("test %s from cycle %0d", name, cycle);
  endtask

  initial begin
    rst_core_n = 1;
    rst_reg_n  = 1;
    power_on();
    split_tests(test_name);
    if (test_list.size() == 0)
      $fatal(1, "unknown test %s", test_name);
    /* verilator unroll_disable */
    foreach (test_list[index]) begin
      if (index > 0)
        next_test(test_list[index - 1], test_list[index]);
      run_test(test_list[index]);
    end
    finish_run();
  end

  // WATCHDOG, 60 us for each test of the run
  initial begin
    string names;
    int    tests;
    if (!$value$plusargs("test=%s", names))
      names = "workload";
    tests = 1;
    /* verilator unroll_disable */
    for (int index = 0; index < names.len(); index++)
      if (names[index] == ",")
        tests++;
    #(60000.0 * tests);
    $fatal(1, "watchdog: run %s did not finish in %0d us", names, 60 * tests);
  end

endmodule
