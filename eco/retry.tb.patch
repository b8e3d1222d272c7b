diff -ruN a/tb/pou_tb.sv b/tb/pou_tb.sv
--- a/tb/pou_tb.sv
+++ b/tb/pou_tb.sv
@@ -14,6 +14,15 @@
   localparam int CORE_RESET_MIN   = 32;
   localparam int REG_RESET_MIN    = 4;
 
+  // The late revision's design files define POU_LATE_REVISION. There a commit answered RETRY
+  // completes nothing, and the unit sends the commit again.
+`ifdef POU_LATE_REVISION
+  localparam bit LATE_REVISION = 1;
+`else
+  localparam bit LATE_REVISION = 0;
+`endif
+  localparam int RESEND_CYCLES = 4;    // from an accepted RETRY to the re-sent commit on an idle channel
+
   localparam int MAX_STORES   = 20000;
   localparam int MAX_BARRIERS = 8000;
   localparam int MAX_CONTEXTS = 4000;
@@ -256,6 +265,8 @@
   int           barriers_naming [TARGETS];     // barriers whose mask held the target
   int           flush_requests [TARGETS];
   int           commit_requests [TARGETS];
+  int           commit_retries [TARGETS];      // RETRY answers to commits, late revision
+  int           retry_cycle [TARGETS];         // RETRY accepted and its commit not yet sent again, else -1
 
   int           accepted_count [SLICES];       // descriptors, since the last core reset
   int           bad_count [SLICES];
@@ -312,6 +323,8 @@
       barriers_naming[target] = 0;
       flush_requests[target]  = 0;
       commit_requests[target] = 0;
+      commit_retries[target]  = 0;
+      retry_cycle[target]     = -1;
     end
     context_of.delete();
     context_store_at.delete();
@@ -451,7 +464,8 @@
   endfunction
 
   // BARRIER CONDITION
-  // The earliest accepted OK or RETRY response to a marker of the target sent after a cycle.
+  // The earliest accepted OK or RETRY response to a marker of the target sent after a cycle. In the late
+  // revision only OK counts for a commit.
   function automatic int answered_after(bit commit, int target, int after);
     int best;
     best = -1;
@@ -460,6 +474,7 @@
       for (int index = 0; index < commit_log[target].size(); index++) begin
         if (commit_log[target][index].request > after && commit_log[target][index].response >= 0 &&
             commit_log[target][index].status != STATUS_ERROR && commit_log[target][index].status != STATUS_RESERVED &&
+            !(LATE_REVISION && commit_log[target][index].status == STATUS_RETRY) &&
             (best < 0 || commit_log[target][index].response < best))
           best = commit_log[target][index].response;
       end
@@ -629,11 +644,15 @@
     end else begin
       if (commit_open[target])
         fail($sformatf("second commit to target %0d while one is in flight", target));
+      if (retry_cycle[target] >= 0 && cycle - retry_cycle[target] < RESEND_CYCLES)
+        fail($sformatf("commit to target %0d sent again %0d cycles after its RETRY was accepted (at least %0d)", target,
+                       cycle - retry_cycle[target], RESEND_CYCLES));
+      retry_cycle[target] = -1;
       commit_open[target] = 1;
       commit_log[target].push_back(entry);
       commit_requests[target]++;
-      if (commit_requests[target] > barriers_naming[target])
-        fail($sformatf("more commits to target %0d than barriers that name it", target));
+      if (commit_requests[target] > barriers_naming[target] + commit_retries[target])
+        fail($sformatf("more commits to target %0d than barriers that name it and RETRY answers", target));
     end
   endfunction
 
@@ -654,8 +673,12 @@
       commit_log[target][last].response = cycle;
       commit_log[target][last].status   = data[56:55];
       commit_open[target] = 0;
-      if (data[56:55] == STATUS_OK || data[56:55] == STATUS_RETRY)
+      if (LATE_REVISION && data[56:55] == STATUS_RETRY) begin
+        commit_retries[target]++;
+        retry_cycle[target] = cycle;
+      end else if (data[56:55] == STATUS_OK || data[56:55] == STATUS_RETRY) begin
         last_commit_response = cycle;
+      end
     end else if (unexpected_allowed > 0) begin
       unexpected_allowed--;
     end else begin
@@ -686,6 +709,7 @@
         commit_log[target][commit_log[target].size() - 1].response = -2;
       flush_open[target]  = 0;
       commit_open[target] = 0;
+      retry_cycle[target] = -1;
     end
     /* verilator unroll_disable */
     for (int slice = 0; slice < SLICES; slice++) begin
@@ -1843,6 +1867,12 @@
     traffic_everywhere(10, 17, 0, 50, 25, 32'hffff_ffff);
     drain(4000, "mixed retry");
     u_fabric.retry_percent = 0;
+    // The late revision sets COMMIT_RETRY here, which the row sweep's STATUS check does not expect.
+    if (LATE_REVISION) begin
+      /* verilator unroll_disable */
+      for (int slice = 0; slice < SLICES; slice++)
+        write_register(slice_address(slice, SLICE_STATUS), COMMIT_RETRY);
+    end
     test_closing();
     test_row_sweep();
   endtask
@@ -1999,7 +2029,7 @@
     u_fabric.delay_min = 2;
     u_fabric.delay_max = 8;
 
-    // RETRY on both markers acts as OK
+    // RETRY on both markers acts as OK, except that the late revision sends the commit again
     stream = stream_for(6, 20, 20);
     u_fabric.forced_flush[16].push_back(STATUS_RETRY);
     u_fabric.forced_commit[16].push_back(STATUS_RETRY);
@@ -2086,7 +2116,7 @@
     expect_error_bits(3, FLUSH_ERR, "reserved flush status");
     expect_error_bits(4, FLUSH_ERR, "merged flush error");
     expect_error_bits(5, FLUSH_ERR, "merged flush error");
-    expect_error_bits(6, 0, "retry");
+    expect_error_bits(6, LATE_REVISION ? COMMIT_RETRY : 0, "retry");
     expect_error_bits(7, 0, "no traffic");
     expect_register(slice_address(1, SLICE_HELD_COUNT), 5, "held by a flush error");
     expect_register(slice_address(1, SLICE_OPEN_COUNT), 3, "rows of a failed stream");
@@ -2819,6 +2849,430 @@
       expect_register(slice_address(slice, SLICE_STATUS), 32'h0, "STATUS after strays");
   endtask
 
+  // COMMIT RETRY
+  // Flushes or commits sent to a target so far, or those of them answered.
+  function automatic int marker_count(bit commit, int target, bit answered_only);
+    int count;
+    count = 0;
+    if (commit) begin
+      /* verilator unroll_disable */
+      for (int index = 0; index < commit_log[target].size(); index++)
+        if (!answered_only || commit_log[target][index].response >= 0)
+          count++;
+    end else begin
+      /* verilator unroll_disable */
+      for (int index = 0; index < flush_log[target].size(); index++)
+        if (!answered_only || flush_log[target][index].response >= 0)
+          count++;
+    end
+    return count;
+  endfunction
+
+  task automatic wait_markers(bit commit, int target, int count, bit answered_only, int limit, string what);
+    int    waited;
+    string kind;
+    kind = commit ? "commits" : "flushes";
+    if (answered_only)
+      kind = {"answered ", kind};
+    waited = 0;
+    while (marker_count(commit, target, answered_only) < count) begin
+      if (waited >= limit) begin
+        fail($sformatf("%s: %0d %s to target %0d after %0d cycles, %0d expected", what,
+                       marker_count(commit, target, answered_only), kind, target, limit, count));
+        return;
+      end
+      waited++;
+      @(posedge clk_core);
+    end
+  endtask
+
+  // The commit after entry index of the target's log is its re-send, RESEND_CYCLES after the RETRY.
+  function automatic void check_resend(int target, int index, string what);
+    if (commit_log[target].size() <= index + 1 || commit_log[target][index].response < 0) begin
+      fail($sformatf("%s: commit %0d to target %0d was not answered and sent again", what, index, target));
+      return;
+    end
+    if (commit_log[target][index].status != STATUS_RETRY)
+      fail($sformatf("%s: commit %0d to target %0d was answered %0d, not RETRY", what, index, target,
+                     commit_log[target][index].status));
+    else if (commit_log[target][index + 1].request - commit_log[target][index].response != RESEND_CYCLES)
+      fail($sformatf("%s: RETRY to target %0d accepted at cycle %0d and the commit sent again at %0d, %0d cycles expected",
+                     what, target, commit_log[target][index].response, commit_log[target][index + 1].request,
+                     RESEND_CYCLES));
+    else
+      $display("retry: %s RETRY to target %0d accepted at cycle %0d, commit sent again at %0d", what, target,
+               commit_log[target][index].response, commit_log[target][index + 1].request);
+  endfunction
+
+  // R1: the held store waits through a RETRY for the OK to the re-sent commit.
+  task automatic retry_holds_barrier();
+    logic [15:0] stream;
+    int          held;
+
+    stream = stream_for(0, 0, 50);
+    u_fabric.forced_commit[1].push_back(STATUS_RETRY);
+    void'(push_store(stream, 1));
+    push_barrier(stream);
+    held = push_store(stream, 0);
+    wait_markers(1, 1, 1, 1, 300, "R1");
+    u_fabric.hold_commit[1] = 1;
+    cycles(40);
+    if (store_state[held] == SENT)
+      fail("R1: the held store left after its commit was answered RETRY");
+    if (marker_count(0, 1, 0) != 1 || marker_count(1, 1, 0) != 2)
+      fail($sformatf("R1: %0d flushes and %0d commits to target 1, 1 and 2 expected", marker_count(0, 1, 0),
+                     marker_count(1, 1, 0)));
+    check_resend(1, 0, "R1");
+    u_fabric.hold_commit[1] = 0;
+    measure_release(held, "R1");
+    expect_error_bits(0, COMMIT_RETRY, "R1: COMMIT_RETRY without COMMIT_ERR");
+    drain(400, "R1");
+
+    // sticky until written 1
+    write_register(slice_address(0, SLICE_STATUS), 32'h0);
+    expect_error_bits(0, COMMIT_RETRY, "COMMIT_RETRY after writing 0");
+    write_register(slice_address(0, SLICE_STATUS), FLUSH_ERR | COMMIT_ERR | BAD_DESC);
+    expect_error_bits(0, COMMIT_RETRY, "COMMIT_RETRY after writing the other bits");
+    write_register(slice_address(0, SLICE_STATUS), COMMIT_RETRY);
+    expect_error_bits(0, 0, "COMMIT_RETRY cleared");
+  endtask
+
+  // R2: RETRY, RETRY, OK gives exactly three commits, and the store leaves after the OK.
+  task automatic retry_repeated();
+    logic [15:0] stream;
+    int          held;
+
+    stream = stream_for(2, 0, 50);
+    u_fabric.forced_commit[3].push_back(STATUS_RETRY);
+    u_fabric.forced_commit[3].push_back(STATUS_RETRY);
+    void'(push_store(stream, 3));
+    push_barrier(stream);
+    held = push_store(stream, 2);
+    measure_release(held, "R2");
+    cycles(20);
+    if (marker_count(1, 3, 0) != 3) begin
+      fail($sformatf("R2: %0d commits to target 3 for two RETRY answers, 3 expected", marker_count(1, 3, 0)));
+    end else begin
+      check_resend(3, 0, "R2");
+      check_resend(3, 1, "R2");
+      if (store_sent[held] <= commit_log[3][2].response)
+        fail($sformatf("R2: the held store left at cycle %0d, before the OK at %0d", store_sent[held],
+                       commit_log[3][2].response));
+    end
+    expect_error_bits(2, COMMIT_RETRY, "R2: COMMIT_RETRY");
+    drain(400, "R2");
+  endtask
+
+  // R3: an ERROR after a RETRY fails the barrier, which keeps its store until a core reset.
+  task automatic retry_then_error();
+    logic [15:0] stream;
+    int          held;
+
+    stream = stream_for(3, 0, 50);
+    keep_after_first_barrier(stream);
+    u_fabric.forced_commit[5].push_back(STATUS_RETRY);
+    u_fabric.forced_commit[5].push_back(STATUS_ERROR);
+    void'(push_store(stream, 5));
+    push_barrier(stream);
+    held = push_store(stream, 4);
+    wait_markers(1, 5, 2, 1, 300, "R3");
+    cycles(60);
+    if (marker_count(1, 5, 0) != 2)
+      fail($sformatf("R3: %0d commits to target 5, 2 expected (none after the ERROR)", marker_count(1, 5, 0)));
+    check_resend(5, 0, "R3");
+    expect_error_bits(3, COMMIT_RETRY | COMMIT_ERR, "R3: RETRY then ERROR");
+    expect_register(slice_address(3, SLICE_HELD_COUNT), 32'h1, "R3: HELD_COUNT of the failed barrier");
+    expect_register(slice_address(3, SLICE_OPEN_COUNT), 32'h1, "R3: OPEN_COUNT of the failed barrier");
+    if (store_state[held] != KEPT)
+      fail("R3: the store held by the failed barrier left");
+  endtask
+
+  // R4: slice 1 joins while slice 0's commit is in flight, and both go with the re-sent commit.
+  // Slice 6 joins after that request's grant and waits for the next one.
+  task automatic retry_joined();
+    logic [15:0] stream [3];
+    int          held [3];
+    int          commits;
+    int          flushes;
+    int          answer;
+
+    stream[0] = stream_for(0, 1, 50);
+    stream[1] = stream_for(1, 1, 50);
+    stream[2] = stream_for(6, 1, 50);
+    commits = marker_count(1, 1, 0);
+    flushes = marker_count(0, 1, 0);
+
+    // slice 0's commit in flight
+    u_fabric.hold_commit[1] = 1;
+    void'(push_store(stream[0], 1));
+    push_barrier(stream[0]);
+    held[0] = push_store(stream[0], 8);
+    wait_markers(1, 1, commits + 1, 0, 300, "R4");
+
+    // slice 1's commit marker waits behind it
+    void'(push_store(stream[1], 1));
+    push_barrier(stream[1]);
+    held[1] = push_store(stream[1], 10);
+    wait_markers(0, 1, flushes + 2, 1, 300, "R4");
+    cycles(30);
+    if (marker_count(1, 1, 0) != commits + 1)
+      fail("R4: a second commit to target 1 left while one was in flight");
+
+    // RETRY to slice 0's commit
+    u_fabric.forced_commit[1].push_back(STATUS_RETRY);
+    u_fabric.hold_commit[1] = 0;
+    wait_markers(1, 1, commits + 1, 1, 300, "R4");
+    u_fabric.hold_commit[1] = 1;
+    wait_markers(1, 1, commits + 2, 0, 100, "R4");
+    check_resend(1, commits, "R4");
+
+    // slice 6 joins after the grant
+    void'(push_store(stream[2], 1));
+    push_barrier(stream[2]);
+    held[2] = push_store(stream[2], 12);
+    wait_markers(0, 1, flushes + 3, 1, 300, "R4");
+    cycles(30);
+    if (marker_count(1, 1, 0) != commits + 2)
+      fail("R4: a commit to target 1 left while the re-sent one was in flight");
+    /* verilator unroll_disable */
+    foreach (held[index])
+      if (store_state[held[index]] == SENT)
+        fail($sformatf("R4: the store held on slice %0d left before the re-sent commit was answered", index == 2 ? 6 : index));
+
+    u_fabric.hold_commit[1] = 0;
+    /* verilator unroll_disable */
+    foreach (held[index])
+      wait_sent(held[index], 300, "R4");
+    if (marker_count(1, 1, 0) != commits + 3) begin
+      fail($sformatf("R4: %0d commits to target 1 after the RETRY, 2 expected (one for slices 0 and 1, one for slice 6)",
+                     marker_count(1, 1, 0) - commits - 1));
+    end else begin
+      answer = commit_log[1][commits + 1].response;
+      if (store_sent[held[0]] <= answer || store_sent[held[1]] <= answer)
+        fail($sformatf("R4: a store of slice 0 or 1 left before the re-sent commit's OK at cycle %0d", answer));
+      if (store_sent[held[2]] <= commit_log[1][commits + 2].response)
+        fail("R4: slice 6's store left before the answer to its own commit");
+    end
+    expect_error_bits(0, COMMIT_RETRY, "R4: slice 0 was answered RETRY");
+    expect_error_bits(1, 0, "R4: slice 1 joined after the RETRY's request and had no RETRY");
+    expect_error_bits(6, 0, "R4: slice 6 had no RETRY");
+    drain(400, "R4");
+  endtask
+
+  // R5: a commit answer between the RETRY and the re-sent commit's grant is dropped.
+  task automatic retry_stray_answer();
+    logic [15:0] stream;
+    int          held;
+    int          commits;
+    int          waited;
+    int          credit_cycle;
+
+    // Channel 1 gets three credits, for the store, the flush and the commit, so that the re-sent
+    // commit cannot be granted.
+    u_fabric.credit_hold[1] = 1;
+    core_reset(CORE_RESET_MIN);
+    cycles(40);
+    u_fabric.to_return[1]   = 3;
+    u_fabric.credit_hold[1] = 0;
+    waited = 0;
+    while (u_fabric.to_return[1] > 0 && waited < 100) begin
+      waited++;
+      @(posedge clk_core);
+    end
+    u_fabric.credit_hold[1] = 1;
+
+    // the reset dropped the stores that R3 and R7 kept
+    expect_register(slice_address(3, SLICE_HELD_COUNT), 32'h0, "HELD_COUNT after the core reset");
+    expect_register(slice_address(0, SLICE_HELD_COUNT), 32'h0, "HELD_COUNT after the core reset");
+    expect_error_bits(3, 0, "STATUS after the core reset");
+
+    stream  = stream_for(4, 2, 50);
+    commits = marker_count(1, 1, 0);
+    u_fabric.forced_commit[1].push_back(STATUS_RETRY);
+    void'(push_store(stream, 1));
+    push_barrier(stream);
+    held = push_store(stream, 0);
+    wait_markers(1, 1, commits + 1, 1, 300, "R5");
+    cycles(30);
+    if (marker_count(1, 1, 0) != commits + 1)
+      fail("R5: the commit to target 1 was sent again with no credit on channel 1");
+    expect_register(top_address(TOP_CREDIT1), 32'h0, "R5: CREDIT1 after the store, the flush and the commit");
+
+    // A stray ERROR would fail the barrier if it were taken for the commit's answer.
+    u_fabric.extra.push_back(response_word(KIND_COMMIT, 5'd1, STATUS_ERROR, 55'($urandom)));
+    unexpected_allowed++;
+    cycles(30);
+    expect_register(top_address(TOP_STATUS), UNEXPECTED, "R5: UNEXPECTED after a commit answer with none in flight");
+    expect_register(top_address(TOP_RSP_COUNT), response_count, "R5: RSP_COUNT");
+    expect_error_bits(4, COMMIT_RETRY, "R5: STATUS after the stray ERROR");
+    if (store_state[held] == SENT)
+      fail("R5: the held store left before the re-sent commit was answered");
+
+    // credits back: the commit goes again two cycles after the first credit, and its OK frees the store
+    u_fabric.credit_hold[1] = 0;
+    credit_cycle = -1;
+    waited       = 0;
+    while (credit_cycle < 0 && waited < 100) begin
+      waited++;
+      @(posedge clk_core);
+      if (fab_req1_credit)
+        credit_cycle = cycle;
+    end
+    wait_sent(held, 300, "R5");
+    if (marker_count(1, 1, 0) != commits + 2)
+      fail($sformatf("R5: %0d commits to target 1, 2 expected", marker_count(1, 1, 0) - commits));
+    else if (commit_log[1][commits + 1].request != credit_cycle + 2)
+      fail($sformatf("R5: the first credit came back in cycle %0d and the commit went again in %0d, 2 cycles later expected",
+                     credit_cycle, commit_log[1][commits + 1].request));
+    write_register(top_address(TOP_STATUS), UNEXPECTED);
+    drain(400, "R5");
+  endtask
+
+  // R6: a flush RETRY acts as OK and sets no STATUS bit.
+  task automatic retry_on_flush();
+    logic [15:0] stream;
+    int          held;
+
+    stream = stream_for(5, 0, 50);
+    u_fabric.forced_flush[11].push_back(STATUS_RETRY);
+    void'(push_store(stream, 11));
+    push_barrier(stream);
+    held = push_store(stream, 6);
+    wait_sent(held, 300, "R6");
+    cycles(20);
+    if (marker_count(0, 11, 0) != 1 || marker_count(1, 11, 0) != 1)
+      fail($sformatf("R6: %0d flushes and %0d commits to target 11 after a flush RETRY, one each expected",
+                     marker_count(0, 11, 0), marker_count(1, 11, 0)));
+    expect_error_bits(5, 0, "R6: STATUS after a flush RETRY");
+    drain(400, "R6");
+  endtask
+
+  // R7: a commit in flight for a row that a flush ERROR fails is still sent again after a RETRY.
+  task automatic retry_failed_row();
+    logic [15:0] stream;
+    int          held;
+    int          commits [2];
+
+    stream = stream_for(0, 3, 50);
+    write_register(slice_address(0, SLICE_STATUS), 32'hf);
+    keep_after_first_barrier(stream);
+    commits[0] = marker_count(1, 0, 0);
+    commits[1] = marker_count(1, 1, 0);
+    u_fabric.hold_flush[0]  = 1;
+    u_fabric.hold_commit[1] = 1;
+    void'(push_store(stream, 0));
+    void'(push_store(stream, 1));
+    push_barrier(stream);
+    held = push_store(stream, 4);
+    wait_markers(1, 1, commits[1] + 1, 0, 300, "R7");
+
+    // the flush ERROR fails the row while its commit to 1 is in flight
+    u_fabric.forced_flush[0].push_back(STATUS_ERROR);
+    u_fabric.hold_flush[0] = 0;
+    wait_answered(0, 0, 300, "R7");
+    cycles(10);
+    u_fabric.forced_commit[1].push_back(STATUS_RETRY);
+    u_fabric.hold_commit[1] = 0;
+    wait_markers(1, 1, commits[1] + 2, 1, 300, "R7");
+    check_resend(1, commits[1], "R7");
+    cycles(40);
+    if (marker_count(1, 0, 0) != commits[0])
+      fail("R7: the failed row sent a commit to target 0");
+    if (marker_count(1, 1, 0) != commits[1] + 2)
+      fail($sformatf("R7: %0d commits to target 1, 2 expected", marker_count(1, 1, 0) - commits[1]));
+    expect_error_bits(0, FLUSH_ERR | COMMIT_RETRY, "R7: RETRY on a failed row");
+    expect_register(slice_address(0, SLICE_HELD_COUNT), 32'h1, "R7: HELD_COUNT of the failed row");
+    if (store_state[held] != KEPT)
+      fail("R7: the store held by the failed row left");
+  endtask
+
+  // Commit answers given by hand in back-to-back cycles: RETRY in cycle r, ERROR in r + 1 and r + 2, OK in
+  // r + 3. The re-sent commit is valid in v = r + 4, so both ERROR answers fall before v - 1 and are dropped,
+  // and the OK in v - 1 answers the re-sent commit.
+  task automatic retry_answer_window();
+    logic [15:0] stream;
+    int          held;
+    int          commits;
+    int          retry_at;
+    int          last;
+
+    stream  = stream_for(7, 0, 50);
+    commits = marker_count(1, 13, 0);
+    u_fabric.hold_commit[13] = 1;
+    void'(push_store(stream, 13));
+    push_barrier(stream);
+    held = push_store(stream, 14);
+    wait_markers(1, 13, commits + 1, 0, 300, "answer window");
+    cycles(10);
+    u_fabric.forget(KIND_COMMIT, 5'd13);
+    u_fabric.extra.push_back(response_word(KIND_COMMIT, 5'd13, STATUS_RETRY, 55'($urandom)));
+    u_fabric.extra.push_back(response_word(KIND_COMMIT, 5'd13, STATUS_ERROR, 55'($urandom)));
+    u_fabric.extra.push_back(response_word(KIND_COMMIT, 5'd13, STATUS_ERROR, 55'($urandom)));
+    u_fabric.extra.push_back(response_word(KIND_COMMIT, 5'd13, STATUS_OK, 55'($urandom)));
+    unexpected_allowed += 3;
+    wait_markers(1, 13, commits + 1, 1, 100, "answer window");
+    retry_at = commit_log[13][commits].response;
+    wait_markers(1, 13, commits + 2, 0, 100, "answer window");
+    check_resend(13, commits, "answer window");
+
+    // The scoreboard took the OK as a stray one, because the request follows it.
+    last = commit_log[13].size() - 1;
+    if (commit_log[13][last].request == retry_at + RESEND_CYCLES) begin
+      commit_log[13][last].response = retry_at + RESEND_CYCLES - 1;
+      commit_log[13][last].status   = STATUS_OK;
+      commit_open[13]      = 0;
+      last_commit_response = retry_at + RESEND_CYCLES - 1;
+    end
+    cycles(2);
+    u_fabric.forget(KIND_COMMIT, 5'd13);
+    u_fabric.hold_commit[13] = 0;
+    measure_release(held, "answer window");
+    cycles(20);
+    if (marker_count(1, 13, 0) != commits + 2)
+      fail($sformatf("answer window: %0d commits to target 13, 2 expected", marker_count(1, 13, 0) - commits));
+    expect_error_bits(7, COMMIT_RETRY, "answer window: the ERROR answers reached no slice");
+    expect_register(top_address(TOP_STATUS), UNEXPECTED, "answer window: UNEXPECTED after the dropped answers");
+    expect_register(top_address(TOP_RSP_COUNT), response_count, "answer window: RSP_COUNT");
+    write_register(top_address(TOP_STATUS), UNEXPECTED);
+    drain(400, "answer window");
+  endtask
+
+  // Random traffic with RETRY answers, checked by the scoreboard's re-send rules.
+  task automatic retry_mixed();
+    int retries;
+
+    u_fabric.credit_hold = '{0, 0};
+    core_reset(CORE_RESET_MIN);
+    wait_credits(200);
+    u_fabric.retry_percent = 30;
+    u_fabric.delay_min     = 1;
+    u_fabric.delay_max     = 16;
+    traffic_everywhere(6, 53, 0, 40, 25, 32'hffff_ffff);
+    drain(5000, "retry mix");
+    u_fabric.retry_percent = 0;
+    retries = 0;
+    /* verilator unroll_disable */
+    for (int target = 0; target < TARGETS; target++)
+      retries += commit_retries[target];
+    $display("retry: %0d commit RETRY answers in the random traffic", retries);
+    if (retries == 0)
+      fail("retry mix: no commit was answered RETRY");
+  endtask
+
+  task automatic test_retry();
+    u_fabric.delay_min = 2;
+    u_fabric.delay_max = 2;
+    retry_holds_barrier();
+    retry_repeated();
+    retry_joined();
+    retry_on_flush();
+    retry_answer_window();
+    retry_then_error();
+    retry_failed_row();
+    retry_stray_answer();
+    retry_mixed();
+  endtask
+
   // TEST SELECTION
   // +test takes one name or a comma list, run in order in one simulation.
   string test_list [$];
@@ -2849,6 +3303,7 @@
       "resets":         test_resets();
       "reset_transfer": test_reset_transfer();
       "registers":      test_registers();
+      "retry":          test_retry();
       "closing":        test_closing();
       "row_sweep":      test_row_sweep();
       "matrix_sweep":   test_matrix_sweep();
diff -ruN a/tb/pou_tb_fabric.sv b/tb/pou_tb_fabric.sv
--- a/tb/pou_tb_fabric.sv
+++ b/tb/pou_tb_fabric.sv
@@ -86,6 +86,14 @@
     rsp_data     = '0;
   end
 
+  // Drops the pending answers of a kind and target, for tests that answer them by hand.
+  function automatic void forget(logic [1:0] kind, logic [4:0] target);
+    /* verilator unroll_disable */
+    for (int index = pending.size() - 1; index >= 0; index--)
+      if (pending[index].kind == kind && pending[index].target == target)
+        pending.delete(index);
+  endfunction
+
   function automatic int outstanding();
     return pending.size() + extra.size() + int'(offering);
   endfunction
diff -ruN a/tb/pou_tb_pkg.sv b/tb/pou_tb_pkg.sv
--- a/tb/pou_tb_pkg.sv
+++ b/tb/pou_tb_pkg.sv
@@ -39,6 +39,7 @@
   localparam logic [31:0] FLUSH_ERR  = 32'h1;
   localparam logic [31:0] COMMIT_ERR = 32'h2;
   localparam logic [31:0] BAD_DESC   = 32'h4;
+  localparam logic [31:0] COMMIT_RETRY = 32'h8;   // late revision only
   localparam logic [31:0] UNEXPECTED = 32'h1;
 
   function automatic logic [15:0] slice_address(int slice, logic [7:0] register);
