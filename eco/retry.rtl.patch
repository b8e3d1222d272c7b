diff -ruN a/model/pou_ref.py b/model/pou_ref.py
--- a/model/pou_ref.py
+++ b/model/pou_ref.py
@@ -26,6 +26,7 @@
 FLUSH_ERR = 1 << 0
 COMMIT_ERR = 1 << 1
 BAD_DESC = 1 << 2
+COMMIT_RETRY = 1 << 3
 
 
 def store(stream, target, record):
@@ -112,6 +113,10 @@
             kind, target, status = self.acks.popleft()
             hit = [row for row in self.rows if row is not None and target in row.issued(kind)]
             assert hit, "acknowledgment finds no issued cell"
+            # A commit RETRY leaves its cells pending and issued until the re-sent commit is answered.
+            if kind == COMMIT and status == RETRY:
+                self.status |= COMMIT_RETRY
+                continue
             for row in hit:
                 row.pending(kind).discard(target)
                 row.issued(kind).discard(target)
@@ -227,8 +232,12 @@
         if status == 0b11:
             status = ERROR
         self.responses += 1
-        for index in sorted(self.in_flight.pop((kind, target))):
+        members = self.in_flight.pop((kind, target))
+        for index in sorted(members):
             self.slices[index].acks.append((kind, target, status))
+        # The slices of a retried commit wait again, with any that joined since, for one new request.
+        if kind == COMMIT and status == RETRY:
+            self.waiting.setdefault((kind, target), set()).update(members)
 
     def take_requests(self):
         requests, self.requests = self.requests, []
diff -ruN a/rtl/slice/pou_pending_matrix.sv b/rtl/slice/pou_pending_matrix.sv
--- a/rtl/slice/pou_pending_matrix.sv
+++ b/rtl/slice/pou_pending_matrix.sv
@@ -23,6 +23,7 @@
   output logic [OPEN_BARRIERS-1:0] row_error_hit,
   output logic                     flush_error,
   output logic                     commit_error,
+  output logic                     commit_retry,
 
   // MARKER ISSUE
   input  logic                     marker_ready,
@@ -66,27 +67,30 @@
 
   // ACKNOWLEDGMENT DECODE
   logic                   ack_error;
+  logic                   ack_commit_retry;
   logic [NUM_TARGETS-1:0] ack_column;
   logic [NUM_TARGETS-1:0] flush_issued_clear;
   logic [NUM_TARGETS-1:0] flush_pending_clear;
   logic [NUM_TARGETS-1:0] commit_issued_clear;
   logic [NUM_TARGETS-1:0] commit_pending_clear;
 
-  // The reserved status is handled as ERROR, like the response unit does, and RETRY as OK.
-  assign ack_error = (ack_status_q != STATUS_OK) & (ack_status_q != STATUS_RETRY);
+  // The reserved status is handled as ERROR, like the response unit does, and RETRY as OK on a flush.
+  assign ack_error        = (ack_status_q != STATUS_OK) & (ack_status_q != STATUS_RETRY);
+  assign ack_commit_retry = (ack_kind_q == ACK_COMMIT) & (ack_status_q == STATUS_RETRY);
 
   assign ack_column = ack_valid_q ? (NUM_TARGETS'(1) << ack_target_q) : '0;
 
+  // A commit RETRY clears nothing. Its cells stay pending and issued, so the column is still seen in flight
+  // and no second marker goes out while the sequencer sends the commit again.
   assign flush_issued_clear   = (ack_kind_q == ACK_FLUSH) ? ack_column : '0;
-  assign commit_issued_clear  = (ack_kind_q == ACK_COMMIT) ? ack_column : '0;
+  assign commit_issued_clear  = ((ack_kind_q == ACK_COMMIT) & ~ack_commit_retry) ? ack_column : '0;
 
-  // Every status clears the pending bits of the issued cells. A retried commit that must issue again
-  // keeps its pending bits by masking this term alone.
   assign flush_pending_clear  = flush_issued_clear;
   assign commit_pending_clear = commit_issued_clear;
 
   assign flush_error  = ack_valid_q & (ack_kind_q == ACK_FLUSH) & ack_error;
   assign commit_error = ack_valid_q & (ack_kind_q == ACK_COMMIT) & ack_error;
+  assign commit_retry = ack_valid_q & ack_commit_retry;
 
   // CELLS
   logic [OPEN_BARRIERS-1:0][NUM_TARGETS-1:0] flush_pending;
diff -ruN a/rtl/slice/pou_slice.sv b/rtl/slice/pou_slice.sv
--- a/rtl/slice/pou_slice.sv
+++ b/rtl/slice/pou_slice.sv
@@ -95,6 +95,7 @@
   logic [OPEN_BARRIERS-1:0]                 row_error_hit;
   logic                                     flush_error;
   logic                                     commit_error;
+  logic                                     commit_retry;
 
   logic                                     marker_ready;
   logic                                     marker_valid;
@@ -235,6 +236,7 @@
     .row_error_hit  (row_error_hit),
     .flush_error    (flush_error),
     .commit_error   (commit_error),
+    .commit_retry   (commit_retry),
     .marker_ready   (marker_ready),
     .marker_valid   (marker_valid),
     .marker_kind    (marker_kind),
@@ -334,6 +336,7 @@
     .cfg_rdata     (cfg_rdata),
     .flush_error   (flush_error),
     .commit_error  (commit_error),
+    .commit_retry  (commit_retry),
     .bad_desc      (bad_desc),
     .desc_accepted (desc_accepted),
     .open_count    (open_count),
diff -ruN a/rtl/slice/pou_slice_regs.sv b/rtl/slice/pou_slice_regs.sv
--- a/rtl/slice/pou_slice_regs.sv
+++ b/rtl/slice/pou_slice_regs.sv
@@ -1,4 +1,4 @@
-// Configuration bus target of the slice: enable, sticky errors and occupancy counters.
+// Configuration bus target of the slice: enable, sticky status bits and occupancy counters.
 module pou_slice_regs
   import pou_pkg::*;
 #(
@@ -21,6 +21,7 @@
   // EVENTS AND COUNTS
   input  logic                  flush_error,
   input  logic                  commit_error,
+  input  logic                  commit_retry,
   input  logic                  bad_desc,
   input  logic                  desc_accepted,
   input  logic [COUNT_W-1:0]    open_count,
@@ -33,13 +34,13 @@
   logic                  cfg_valid_q;
   logic                  cfg_write_q;
   logic [CFG_ADDR_W-1:0] cfg_addr_q;
-  logic [2:0]            cfg_wdata_q;
+  logic [3:0]            cfg_wdata_q;
 
   always_ff @(posedge clk) begin
     cfg_valid_q <= cfg_valid;
     cfg_write_q <= cfg_write;
     cfg_addr_q  <= cfg_addr;
-    cfg_wdata_q <= cfg_wdata[2:0];
+    cfg_wdata_q <= cfg_wdata[3:0];
   end
 
   logic register_write;
@@ -57,10 +58,12 @@
 
   // STATUS
   // An event in the cycle of a clearing write stays set.
-  logic status_clear;
-  logic flush_error_sticky;
-  logic commit_error_sticky;
-  logic bad_desc_sticky;
+  logic       status_clear;
+  logic       flush_error_sticky;
+  logic       commit_error_sticky;
+  logic       bad_desc_sticky;
+  logic       commit_retry_sticky;
+  logic [3:0] status_bits;
 
   assign status_clear = register_write & (cfg_addr_q == SLICE_REG_STATUS);
 
@@ -69,13 +72,17 @@
       flush_error_sticky  <= 1'b0;
       commit_error_sticky <= 1'b0;
       bad_desc_sticky     <= 1'b0;
+      commit_retry_sticky <= 1'b0;
     end else begin
       flush_error_sticky  <= flush_error | (flush_error_sticky & ~(status_clear & cfg_wdata_q[0]));
       commit_error_sticky <= commit_error | (commit_error_sticky & ~(status_clear & cfg_wdata_q[1]));
       bad_desc_sticky     <= bad_desc | (bad_desc_sticky & ~(status_clear & cfg_wdata_q[2]));
+      commit_retry_sticky <= commit_retry | (commit_retry_sticky & ~(status_clear & cfg_wdata_q[3]));
     end
   end
 
+  assign status_bits = {commit_retry_sticky, bad_desc_sticky, commit_error_sticky, flush_error_sticky};
+
   // DESCRIPTOR COUNT
   logic [CFG_DATA_W-1:0] desc_count;
 
@@ -93,7 +100,7 @@
   always_comb begin
     case (cfg_addr_q)
       SLICE_REG_CTRL:       read_data = CFG_DATA_W'(enable);
-      SLICE_REG_STATUS:     read_data = CFG_DATA_W'({bad_desc_sticky, commit_error_sticky, flush_error_sticky});
+      SLICE_REG_STATUS:     read_data = CFG_DATA_W'(status_bits);
       SLICE_REG_OPEN_COUNT: read_data = CFG_DATA_W'(open_count);
       SLICE_REG_HELD_COUNT: read_data = CFG_DATA_W'(held_count);
       SLICE_REG_DESC_COUNT: read_data = desc_count;
diff -ruN a/rtl/top/pou_target_sequencer.sv b/rtl/top/pou_target_sequencer.sv
--- a/rtl/top/pou_target_sequencer.sv
+++ b/rtl/top/pou_target_sequencer.sv
@@ -42,6 +42,7 @@
   logic [ENTRIES-1:0]                 eligible;
   logic [ENTRIES-1:0]                 granted;
   logic [ENTRIES-1:0]                 answered;
+  logic [ENTRIES-1:0]                 released;     // answered, and the slices in flight leave the joined set
 
   logic [1:0]                         offer_valid;
   logic [1:0][INDEX_W-1:0]            offer_index;
@@ -136,27 +137,32 @@
   logic [NUM_SLICES-1:0]   response_slices;
   logic                    response_known;
   logic                    response_expected;
+  logic                    response_retry;
 
   assign response_entry    = {response_kind == KIND_COMMIT, response_target};
   assign response_slices   = in_flight[response_entry];
   assign response_known    = response_kind == KIND_FLUSH || response_kind == KIND_COMMIT;
   assign response_expected = response_valid && response_known && (|response_slices);
   assign unexpected        = response_valid && !response_expected;
+  assign response_retry    = response_kind == KIND_COMMIT && response_status == STATUS_RETRY;
 
   for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_answered
     assign answered[entry] = response_expected && response_entry == (TARGET_W + 1)'(entry);
+    assign released[entry] = answered[entry] && !response_retry;
   end
 
   // JOINED AND IN-FLIGHT SETS
   // A grant sends every joined slice, and markers joining in the same cycle wait for the next request. A
   // response acknowledges and removes exactly the slices in flight. Slices that joined after the grant stay.
+  // A commit RETRY ends the request but keeps its slices joined, so the entry is eligible again in the next
+  // cycle and one more commit goes out for every slice waiting at its grant.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       joined    <= '0;
       in_flight <= '0;
     end else begin
       for (int entry = 0; entry < ENTRIES; entry++) begin
-        joined[entry] <= (joined[entry] & ~(in_flight[entry] & {NUM_SLICES{answered[entry]}})) | joining[entry];
+        joined[entry] <= (joined[entry] & ~(in_flight[entry] & {NUM_SLICES{released[entry]}})) | joining[entry];
         if (granted[entry]) begin
           in_flight[entry] <= joined[entry];
         end else if (answered[entry]) begin
@@ -168,7 +174,7 @@
 
   // ACKNOWLEDGMENT REGISTERS
   // One copy per slice drives that slice's pins directly. Status 11 arrives here already turned into ERROR, and
-  // RETRY is passed on for the slice to treat as OK.
+  // RETRY is passed on as it came.
   for (genvar slice = 0; slice < NUM_SLICES; slice++) begin : g_ack
     logic hit;
 
