diff -ruN a/tb/pou_tb.sv b/tb/pou_tb.sv
--- a/tb/pou_tb.sv
+++ b/tb/pou_tb.sv
@@ -28,6 +28,7 @@
   localparam int MAX_CONTEXTS = 4000;
   localparam int MAX_ERRORS   = 20;
   localparam int INTAKE_SLACK = 4;         // descriptors the intake takes behind one that must wait
+  localparam int INTAKE_SKID  = 3;         // descriptors taken behind a refused barrier before desc_ready falls
 
   // CLOCKS
   real  period_ns;
@@ -2695,7 +2696,7 @@
       expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'h0, "OPEN_COUNT after reset");
       expect_register(slice_address(slice, SLICE_HELD_COUNT), 32'h0, "HELD_COUNT after reset");
       expect_register(slice_address(slice, SLICE_DESC_COUNT), 32'h0, "DESC_COUNT after reset");
-      expect_register(slice_address(slice, SLICE_WATERMARK), 32'h0, "register 0x05");
+      expect_register(slice_address(slice, SLICE_WATERMARK), LATE_REVISION ? 32'(open_barriers) : 32'h0, "register 0x05");
       expect_register(slice_address(slice, SLICE_PARAMS), params_value, "PARAMS of every slice");
       expect_register(slice_address(slice, 8'h07 + 8'(slice)), 32'h0, "unmapped slice register");
       expect_register(slice_address(slice, 8'hf8 + 8'(slice)), 32'h0, "unmapped slice register");
@@ -2726,7 +2727,7 @@
     expect_register(slice_address(3, SLICE_OPEN_COUNT), 32'h0, "OPEN_COUNT after a write");
     expect_register(slice_address(3, SLICE_HELD_COUNT), 32'h0, "HELD_COUNT after a write");
     expect_register(slice_address(3, SLICE_DESC_COUNT), 32'h0, "DESC_COUNT after a write");
-    expect_register(slice_address(3, SLICE_WATERMARK), 32'h0, "register 0x05 after a write");
+    expect_register(slice_address(3, SLICE_WATERMARK), LATE_REVISION ? 32'h3f : 32'h0, "register 0x05 after a write");
     expect_register(slice_address(3, SLICE_PARAMS), params_value, "PARAMS after a write");
     expect_register(top_address(TOP_CREDIT0), FABRIC_CREDITS, "CREDIT0 after a write");
     expect_register(top_address(TOP_RSP_COUNT), 32'h0, "RSP_COUNT after a write");
@@ -3273,6 +3274,510 @@
     retry_mixed();
   endtask
 
+  // BARRIER WATERMARK
+  task automatic write_watermark(int slice, logic [31:0] value);
+    write_register(slice_address(slice, SLICE_WATERMARK), value);
+  endtask
+
+  task automatic expect_open_count(int slice, int expected, string what);
+    expect_register(slice_address(slice, SLICE_OPEN_COUNT), 32'(expected), what);
+  endtask
+
+  // W1: at a watermark of 1 a second barrier waits and stops the intake; a write of 2 lets it in.
+  task automatic watermark_refuses();
+    logic [15:0] first;
+    logic [15:0] second;
+    logic [15:0] empty;
+    int          passed;
+    int          behind [6];
+    int          taken;
+    int          flushes;
+
+    first  = stream_for(0, 0, 60);
+    second = stream_for(0, 1, 60);
+    empty  = stream_for(0, 2, 60);
+    write_watermark(0, 1);
+    expect_register(slice_address(0, SLICE_WATERMARK), 32'd1, "W1: WATERMARK written 1");
+
+    // the first barrier takes the one row and keeps it
+    u_fabric.hold_commit[3] = 1;
+    void'(push_store(first, 3));
+    push_barrier(first);
+    await(AWAIT_COMMITS_OPEN, 32'h0000_0008, 300, "W1");
+    expect_open_count(0, 1, "W1: OPEN_COUNT with one barrier");
+
+    // a barrier with an empty mask needs no row
+    push_barrier(empty);
+    passed = push_store(empty, 5);
+    wait_sent(passed, 100, "W1: store behind a barrier with an empty mask");
+
+    // the second barrier is refused and the intake stops behind it
+    flushes = marker_count(0, 7, 0);
+    clear_accept_log();
+    accept_logging = 1;
+    void'(push_store(second, 7));
+    push_barrier(second);
+    /* verilator unroll_disable */
+    for (int index = 0; index < 6; index++)
+      behind[index] = push_store(stream_for(0, 10 + index, 60), 9 + index);
+    cycles(60);
+    accept_logging = 0;
+    taken = accept_log[0].size() - 2;
+    $display("watermark: slice 0 took %0d descriptors behind the refused barrier", taken);
+    if (taken != INTAKE_SKID)
+      fail($sformatf("W1: slice 0 took %0d descriptors behind the refused barrier, %0d expected before desc_ready falls",
+                     taken, INTAKE_SKID));
+    if (desc_ready[0])
+      fail("W1: desc_ready of slice 0 is high behind a refused barrier");
+    if (marker_count(0, 7, 0) != flushes)
+      fail("W1: the refused barrier sent its flush");
+    /* verilator unroll_disable */
+    foreach (behind[index])
+      if (store_state[behind[index]] == SENT)
+        fail($sformatf("W1: store %0d passed the refused barrier", behind[index]));
+    expect_open_count(0, 1, "W1: OPEN_COUNT at the watermark");
+
+    // raising the watermark lets it in
+    u_fabric.hold_commit[7] = 1;
+    write_watermark(0, 2);
+    wait_markers(0, 7, flushes + 1, 0, 200, "W1: flush of the barrier let in");
+    /* verilator unroll_disable */
+    foreach (behind[index])
+      wait_sent(behind[index], 200, "W1: store behind the barrier let in");
+    await(AWAIT_COMMITS_OPEN, 32'h0000_0088, 300, "W1");
+    expect_open_count(0, 2, "W1: OPEN_COUNT after a write of 2");
+    u_fabric.hold_commit[3] = 0;
+    u_fabric.hold_commit[7] = 0;
+    drain(600, "W1");
+    expect_open_count(0, 0, "W1: OPEN_COUNT drained");
+  endtask
+
+  // W2: the close of the one open row lets the waiting barrier take a row.
+  task automatic watermark_close();
+    logic [15:0] first;
+    logic [15:0] second;
+    int          behind;
+    int          flushes;
+    int          answer;
+
+    first  = stream_for(1, 0, 60);
+    second = stream_for(1, 1, 60);
+    write_watermark(1, 1);
+    u_fabric.hold_commit[13] = 1;
+    void'(push_store(first, 13));
+    push_barrier(first);
+    await(AWAIT_COMMITS_OPEN, 32'h0000_2000, 300, "W2");
+
+    flushes = marker_count(0, 15, 0);
+    void'(push_store(second, 15));
+    push_barrier(second);
+    behind = push_store(stream_for(1, 2, 60), 17);
+    cycles(60);
+    if (marker_count(0, 15, 0) != flushes || store_state[behind] == SENT)
+      fail("W2: the second barrier took a row while the first one was open");
+
+    u_fabric.hold_commit[13] = 0;
+    wait_markers(0, 15, flushes + 1, 0, 200, "W2: flush after the close");
+    if (flush_log[15].size() > flushes && commit_log[13].size() > 0) begin
+      answer = commit_log[13][commit_log[13].size() - 1].response;
+      if (answer < 0 || flush_log[15][flushes].request <= answer)
+        fail($sformatf("W2: the waiting barrier's flush left at cycle %0d, the first barrier's commit was answered at %0d",
+                       flush_log[15][flushes].request, answer));
+    end
+    wait_sent(behind, 200, "W2");
+    drain(600, "W2");
+  endtask
+
+  // W3: six bits stored as written; 0 refuses every barrier that needs a row, 0x3F leaves the table's size.
+  task automatic watermark_values();
+    logic [15:0] stream;
+    int          ahead [2];
+    int          behind;
+    int          flushes;
+
+    write_watermark(2, 32'h0);
+    expect_register(slice_address(2, SLICE_WATERMARK), 32'h0, "W3: WATERMARK written 0");
+    write_watermark(2, 32'h3f);
+    expect_register(slice_address(2, SLICE_WATERMARK), 32'h3f, "W3: WATERMARK written 0x3F");
+    write_watermark(2, 32'h40);
+    expect_register(slice_address(2, SLICE_WATERMARK), 32'h0, "W3: WATERMARK written 0x40");
+    write_watermark(2, 32'hffff_ffc1);
+    expect_register(slice_address(2, SLICE_WATERMARK), 32'h1, "W3: WATERMARK written 0xFFFFFFC1");
+
+    // 0: a barrier sent as the write is acknowledged waits, and the stores ahead of it pass
+    stream  = stream_for(2, 0, 60);
+    flushes = marker_count(0, 16, 0);
+    fork
+      write_watermark(2, 32'h0);
+      begin
+        @(posedge reg_ack);
+        ahead[0] = push_store(stream, 16);
+        ahead[1] = push_store(stream, 18);
+        push_barrier(stream);
+        behind = push_store(stream_for(2, 1, 60), 20);
+      end
+    join
+    wait_sent(ahead[0], 100, "W3: store ahead of the barrier");
+    wait_sent(ahead[1], 100, "W3: store ahead of the barrier");
+    cycles(40);
+    if (marker_count(0, 16, 0) != flushes || store_state[behind] == SENT)
+      fail("W3: a barrier took a row with WATERMARK 0");
+    expect_open_count(2, 0, "W3: OPEN_COUNT with WATERMARK 0");
+
+    // 0x3F: every row, then the next barrier waits for a free one
+    u_fabric.hold_all = 1;
+    write_watermark(2, 32'h3f);
+    wait_sent(behind, 200, "W3: store behind the barrier let in by 0x3F");
+    /* verilator unroll_disable */
+    for (int index = 1; index < open_barriers; index++) begin
+      stream = stream_for(2, 2 + index, 60);
+      void'(push_store(stream, index));
+      push_barrier(stream);
+    end
+    stream = stream_for(2, 40, 60);
+    void'(push_store(stream, 21));
+    push_barrier(stream);
+    behind = push_store(stream_for(2, 41, 60), 22);
+    cycles(2 * open_barriers + 80);
+    expect_open_count(2, open_barriers, "W3: OPEN_COUNT with WATERMARK 0x3F");
+    if (store_state[behind] == SENT)
+      fail("W3: a store passed the barrier that found every row taken");
+    u_fabric.hold_all = 0;
+    drain(3000, "W3: full table");
+
+    // 0x40 acts as 0, 0xFFFFFFC1 as 1
+    write_watermark(2, 32'h40);
+    stream = stream_for(2, 42, 60);
+    void'(push_store(stream, 23));
+    push_barrier(stream);
+    behind = push_store(stream_for(2, 43, 60), 24);
+    cycles(60);
+    if (store_state[behind] == SENT)
+      fail("W3: a barrier took a row after a write of 0x40");
+    write_watermark(2, 32'hffff_ffc1);
+    wait_sent(behind, 200, "W3: store behind the barrier let in by 0xFFFFFFC1");
+    drain(600, "W3");
+  endtask
+
+  // W4: a watermark below OPEN_COUNT leaves the open rows to finish; a new barrier waits for all of them.
+  // Every store and flush here is even, so the new flush also follows the released stores on channel 0.
+  task automatic watermark_lowered();
+    logic [15:0] stream;
+    logic [31:0] gates;
+    int          held [5];
+    int          flushes;
+    int          latest;
+
+    gates = '0;
+    /* verilator unroll_disable */
+    for (int index = 0; index < 5; index++) begin
+      stream = stream_for(3, index, 60);
+      gates[20 + 2 * index] = 1'b1;
+      u_fabric.hold_commit[20 + 2 * index] = 1;
+      void'(push_store(stream, 20 + 2 * index));
+      push_barrier(stream);
+      held[index] = push_store(stream, 2 + 2 * index);
+    end
+    await(AWAIT_COMMITS_OPEN, int'(gates), 300, "W4");
+    expect_open_count(3, 5, "W4: OPEN_COUNT with five barriers");
+    write_watermark(3, 1);
+    expect_open_count(3, 5, "W4: OPEN_COUNT after a write of 1");
+
+    stream  = stream_for(3, 8, 60);
+    flushes = marker_count(0, 30, 0);
+    void'(push_store(stream, 30));
+    push_barrier(stream);
+    void'(push_store(stream, 12));
+    cycles(40);
+    if (marker_count(0, 30, 0) != flushes)
+      fail("W4: the new barrier took a row above the watermark");
+
+    /* verilator unroll_disable */
+    for (int index = 0; index < 5; index++)
+      u_fabric.hold_commit[20 + 2 * index] = 0;
+    wait_markers(0, 30, flushes + 1, 0, 400, "W4: flush of the new barrier");
+    latest = -1;
+    /* verilator unroll_disable */
+    foreach (held[index]) begin
+      if (store_state[held[index]] != SENT)
+        fail($sformatf("W4: store %0d of an open row had not left when the new barrier took a row", held[index]));
+      else if (store_sent[held[index]] > latest)
+        latest = store_sent[held[index]];
+    end
+    if (flush_log[30].size() > flushes && flush_log[30][flushes].request <= latest)
+      fail($sformatf("W4: the new barrier's flush left at cycle %0d, before the open rows' last store at %0d",
+                     flush_log[30][flushes].request, latest));
+    drain(800, "W4");
+    expect_open_count(3, 0, "W4: OPEN_COUNT drained");
+  endtask
+
+  // Slice 5 keeps its rows open while every other slice runs random traffic, and slice 4 takes a
+  // watermark in the middle of its own.
+  task automatic watermark_mid_traffic();
+    logic [15:0] stream;
+    logic [31:0] count;
+    int          ceiling;
+    int          behind;
+
+    u_fabric.delay_min = 1;
+    u_fabric.delay_max = 20;
+    /* verilator unroll_disable */
+    for (int slice = 0; slice < SLICES; slice++)
+      if (slice != 5)
+        mixed_traffic(slice, 8, 61, 0, 80, 30, 32'h0fff_ffff);
+    cycles(40);
+    write_watermark(4, 2);
+    write_watermark(5, 3);
+
+    // slice 5: three rows, then the fourth barrier waits
+    /* verilator unroll_disable */
+    for (int target = 28; target < 32; target++)
+      u_fabric.hold_commit[target] = 1;
+    /* verilator unroll_disable */
+    for (int index = 0; index < 6; index++) begin
+      stream = stream_for(5, 50 + index, 61);
+      void'(push_store(stream, 28 + index % 4));
+      push_barrier(stream);
+      void'(push_store(stream, index));
+    end
+    behind = push_store(stream_for(5, 60, 61), 27);
+
+    // slice 4: OPEN_COUNT never rises while it is at or above the watermark
+    ceiling = open_barriers;
+    /* verilator unroll_disable */
+    for (int index = 0; index < 8; index++) begin
+      read_register(slice_address(4, SLICE_OPEN_COUNT), count);
+      if (int'(count) > ceiling)
+        fail($sformatf("mid traffic: slice 4 reads OPEN_COUNT %0d after %0d, with WATERMARK 2", count, ceiling));
+      ceiling = int'(count) > 2 ? int'(count) : 2;
+    end
+
+    expect_open_count(5, 3, "mid traffic: OPEN_COUNT of slice 5 at WATERMARK 3");
+    if (store_state[behind] == SENT)
+      fail("mid traffic: a store of slice 5 passed its refused barrier");
+    write_watermark(5, 5);
+    cycles(60);
+    expect_open_count(5, 5, "mid traffic: OPEN_COUNT of slice 5 after a write of 5");
+    if (store_state[behind] == SENT)
+      fail("mid traffic: a store of slice 5 passed its refused barrier");
+    /* verilator unroll_disable */
+    for (int target = 28; target < 32; target++)
+      u_fabric.hold_commit[target] = 0;
+    drain(6000, "mid traffic");
+    expect_open_count(4, 0, "mid traffic: OPEN_COUNT of slice 4 drained");
+    expect_open_count(5, 0, "mid traffic: OPEN_COUNT of slice 5 drained");
+  endtask
+
+  // Two barriers on slice 6 with their commits held: the watermark admits the first count of them.
+  task automatic watermark_pair(int admitted, int variant, string what);
+    logic [15:0] stream;
+    /* verilator unroll_disable */
+    for (int index = 0; index < 2; index++) begin
+      stream = stream_for(6, index, variant);
+      u_fabric.hold_commit[2 + index] = 1;
+      void'(push_store(stream, 2 + index));
+      push_barrier(stream);
+    end
+    cycles(60);
+    expect_open_count(6, admitted, what);
+  endtask
+
+  task automatic release_pair(string what);
+    u_fabric.hold_commit[2] = 0;
+    u_fabric.hold_commit[3] = 0;
+    drain(600, what);
+  endtask
+
+  // W5: barriers of two streams in consecutive cycles at a watermark of 1. The second sees the row that
+  // the first took in the cycle before.
+  task automatic watermark_back_to_back();
+    logic [15:0] stream [2];
+    int          flushes;
+    int          answer;
+
+    stream[0] = stream_for(7, 0, 63);
+    stream[1] = stream_for(7, 1, 63);
+    write_watermark(7, 1);
+    u_fabric.hold_commit[25] = 1;
+    flushes = marker_count(0, 27, 0);
+    clear_accept_log();
+    accept_logging = 1;
+    void'(push_store(stream[0], 25));
+    void'(push_store(stream[1], 27));
+    push_barrier(stream[0]);
+    push_barrier(stream[1]);
+    wait_queues(100, "W5");
+    accept_logging = 0;
+    expect_consecutive(7, 0, 3, "W5: two stores and two barriers");
+    cycles(40);
+    expect_open_count(7, 1, "W5: OPEN_COUNT after back-to-back barriers");
+    if (marker_count(0, 27, 0) != flushes)
+      fail("W5: the second barrier took a row at WATERMARK 1");
+
+    u_fabric.hold_commit[25] = 0;
+    wait_markers(0, 27, flushes + 1, 0, 200, "W5: flush after the close");
+    if (flush_log[27].size() > flushes && commit_log[25].size() > 0) begin
+      answer = commit_log[25][commit_log[25].size() - 1].response;
+      if (answer < 0 || flush_log[27][flushes].request <= answer)
+        fail($sformatf("W5: the second barrier's flush left at cycle %0d, the first barrier's commit was answered at %0d",
+                       flush_log[27][flushes].request, answer));
+    end
+    drain(600, "W5");
+    expect_open_count(7, 0, "W5: OPEN_COUNT drained");
+  endtask
+
+  // desc_ready behind a barrier that waits at the head of the intake: with q descriptors accepted
+  // behind it, desc_ready is 1 in the next cycle exactly when q plus this cycle's desc_ready is at most 2.
+  bit ready_watch;
+  int ready_slice;
+  int ready_behind;
+  int ready_toggles;
+  bit ready_expected;
+  bit ready_known;
+  bit ready_before;
+
+  initial begin
+    ready_watch = 0;
+    ready_known = 0;
+  end
+
+  always @(posedge clk_core) begin
+    if (ready_watch) begin
+      if (ready_known && desc_ready[ready_slice] != ready_expected)
+        fail($sformatf("desc_ready of slice %0d is %0d with %0d descriptors behind the refused barrier, %0d expected",
+                       ready_slice, desc_ready[ready_slice], ready_behind, ready_expected));
+      if (ready_known && desc_ready[ready_slice] != ready_before)
+        ready_toggles++;
+      ready_expected = ready_behind + int'(desc_ready[ready_slice]) <= 2;
+      ready_before   = desc_ready[ready_slice];
+      ready_known    = 1;
+      if (desc_valid[ready_slice] && desc_ready[ready_slice])
+        ready_behind++;
+    end else begin
+      ready_known = 0;
+    end
+  end
+
+  task automatic wait_accepted(int slice, int count, int limit, string what);
+    int waited;
+    waited = 0;
+    while (accepted_count[slice] < count) begin
+      if (waited >= limit) begin
+        fail($sformatf("%s: slice %0d took %0d descriptors, %0d expected", what, slice, accepted_count[slice], count));
+        return;
+      end
+      waited++;
+      @(posedge clk_core);
+    end
+  endtask
+
+  // W6: descriptors offered one at a time behind a barrier refused at WATERMARK 0.
+  task automatic watermark_ready_rule();
+    logic [15:0] stream;
+    int          taken;
+
+    stream = stream_for(1, 8, 63);
+    write_watermark(1, 0);
+    void'(push_store(stream, 19));
+    push_barrier(stream);
+    wait_queues(100, "W6");
+    cycles(20);
+    taken         = accepted_count[1];
+    ready_slice   = 1;
+    ready_behind  = 0;
+    ready_watch   = 1;
+
+    // one behind: desc_ready stays 1
+    void'(push_store(stream_for(1, 9, 63), 20));
+    wait_accepted(1, taken + 1, 50, "W6");
+    ready_toggles = 0;
+    cycles(12);
+    if (ready_toggles != 0 || !desc_ready[1])
+      fail("W6: desc_ready did not stay 1 with one descriptor behind the refused barrier");
+
+    // two behind: desc_ready alternates
+    void'(push_store(stream_for(1, 10, 63), 21));
+    wait_accepted(1, taken + 2, 50, "W6");
+    ready_toggles = 0;
+    cycles(12);
+    if (ready_toggles < 10)
+      fail($sformatf("W6: desc_ready changed %0d times in 12 cycles with two descriptors behind the refused barrier",
+                     ready_toggles));
+
+    // three behind: desc_ready stays 0, and a fourth waits
+    void'(push_store(stream_for(1, 11, 63), 22));
+    wait_accepted(1, taken + 3, 50, "W6");
+    cycles(2);
+    void'(push_store(stream_for(1, 12, 63), 23));
+    ready_toggles = 0;
+    cycles(30);
+    if (ready_toggles != 0 || desc_ready[1] || accepted_count[1] != taken + 3)
+      fail("W6: the intake took a fourth descriptor behind the refused barrier");
+    ready_watch = 0;
+
+    write_watermark(1, 32'(open_barriers));
+    drain(600, "W6");
+  endtask
+
+  // A write in the first clk_reg cycle after each reset ends; a core reset restores OPEN_BARRIERS.
+  task automatic watermark_after_resets();
+    logic [31:0] data;
+    bit          ok;
+
+    fork
+      core_reset(CORE_RESET_MIN);
+      begin
+        @(posedge rst_core_n);
+        u_reg.start(1, slice_address(6, SLICE_WATERMARK), 32'd1);
+        u_reg.finish(data, ok);
+        if (!ok)
+          fail("a WATERMARK write started as a core reset ended was not acknowledged");
+      end
+    join
+    wait_credits(200);
+    expect_register(slice_address(6, SLICE_WATERMARK), 32'd1, "WATERMARK written as a core reset ended");
+    /* verilator unroll_disable */
+    for (int slice = 0; slice < SLICES; slice++)
+      if (slice != 6)
+        expect_register(slice_address(slice, SLICE_WATERMARK), 32'(open_barriers), "WATERMARK after a core reset");
+    watermark_pair(1, 62, "OPEN_COUNT at WATERMARK 1 written as a core reset ended");
+
+    reg_reset(REG_RESET_MIN);
+    u_reg.start(1, slice_address(6, SLICE_WATERMARK), 32'd2);
+    u_reg.finish(data, ok);
+    if (!ok)
+      fail("a WATERMARK write started as a register reset ended was not acknowledged");
+    expect_register(slice_address(6, SLICE_WATERMARK), 32'd2, "WATERMARK written as a register reset ended");
+    cycles(20);
+    expect_open_count(6, 2, "OPEN_COUNT after WATERMARK 2 written as a register reset ended");
+    release_pair("after the register reset");
+
+    // a register reset alone keeps the value
+    reg_reset(REG_RESET_MIN);
+    expect_register(slice_address(6, SLICE_WATERMARK), 32'd2, "WATERMARK across a register reset");
+
+    core_reset(CORE_RESET_MIN);
+    wait_credits(200);
+    expect_register(slice_address(6, SLICE_WATERMARK), 32'(open_barriers), "WATERMARK after the last core reset");
+  endtask
+
+  task automatic test_watermark();
+    u_fabric.delay_min = 2;
+    u_fabric.delay_max = 2;
+    read_params();
+    /* verilator unroll_disable */
+    for (int slice = 0; slice < SLICES; slice++)
+      expect_register(slice_address(slice, SLICE_WATERMARK), 32'(open_barriers), "WATERMARK after reset");
+    watermark_refuses();
+    watermark_close();
+    watermark_values();
+    watermark_lowered();
+    watermark_back_to_back();
+    watermark_ready_rule();
+    watermark_mid_traffic();
+    watermark_after_resets();
+  endtask
+
   // TEST SELECTION
   // +test takes one name or a comma list, run in order in one simulation.
   string test_list [$];
@@ -3304,6 +3809,7 @@
       "reset_transfer": test_reset_transfer();
       "registers":      test_registers();
       "retry":          test_retry();
+      "watermark":      test_watermark();
       "closing":        test_closing();
       "row_sweep":      test_row_sweep();
       "matrix_sweep":   test_matrix_sweep();
