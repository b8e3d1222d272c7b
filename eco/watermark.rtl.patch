diff -ruN a/model/pou_ref.py b/model/pou_ref.py
--- a/model/pou_ref.py
+++ b/model/pou_ref.py
@@ -28,6 +28,8 @@
 BAD_DESC = 1 << 2
 COMMIT_RETRY = 1 << 3
 
+WATERMARK_MASK = 0x3F
+
 
 def store(stream, target, record):
     return (OP_STORE << 126) | (stream << 110) | (target << 64) | record
@@ -89,9 +91,19 @@
         self.enable = True
         self.status = 0
         self.accepted = 0
+        self.watermark = open_barriers
 
     # REGISTERS
 
+    # Stored as written in six bits, so 64 reads back as 0.
+    @property
+    def watermark(self):
+        return self._watermark
+
+    @watermark.setter
+    def watermark(self, value):
+        self._watermark = value & WATERMARK_MASK
+
     @property
     def open_count(self):
         return sum(row is not None for row in self.rows)
@@ -173,7 +185,7 @@
         elif opcode == OP_BARRIER:
             if self.masks[entry]:
                 free = [index for index, row in enumerate(self.rows) if row is None]
-                if not free:
+                if not free or self.open_count >= self.watermark:
                     return
                 index = free[0]
                 mask = self.masks[entry]
diff -ruN a/rtl/slice/pou_barrier_table.sv b/rtl/slice/pou_barrier_table.sv
--- a/rtl/slice/pou_barrier_table.sv	2026-12-25 15:40:37.000000000 +0000
+++ b/rtl/slice/pou_barrier_table.sv	2026-12-25 20:16:58.933880797 +0000
@@ -54,7 +54,9 @@
   output logic [STREAM_IDX_W-1:0]                   close_stream,
   output logic                                      close_stream_clear,
 
-  output logic [COUNT_W-1:0]                        open_count
+  output logic [COUNT_W-1:0]                        open_count,
+  output logic                                      open_count_up,
+  output logic                                      open_count_down
 );
 
   localparam int LIST_W = SRAM_IDX_W + 1;
@@ -287,6 +289,9 @@
     end
   end
 
+  assign open_count_up   = alloc_valid & ~close_fire;
+  assign open_count_down = close_fire & ~alloc_valid;
+
   // CHECKS
   always_ff @(posedge clk) begin
     if (!reset) begin
diff -ruN a/rtl/slice/pou_intake.sv b/rtl/slice/pou_intake.sv
--- a/rtl/slice/pou_intake.sv	2026-12-25 15:40:37.000000000 +0000
+++ b/rtl/slice/pou_intake.sv	2026-12-25 19:23:20.952374000 +0000
@@ -20,6 +20,7 @@
   // RESOURCES
   input  logic                     free_row_valid,
   input  logic [ROW_W-1:0]         free_row,
+  input  logic                     below_watermark,
   input  logic                     hold_ready,
   input  logic [1:0]               pass_ready,
 
@@ -251,7 +252,7 @@
       decide_accept = decide_valid & pass_ready[decide_desc.target[0]];
     end
     if (decide_alloc) begin
-      decide_accept = decide_valid & free_row_valid;
+      decide_accept = decide_valid & free_row_valid & below_watermark;
     end
   end
 
diff -ruN a/rtl/slice/pou_slice.sv b/rtl/slice/pou_slice.sv
--- a/rtl/slice/pou_slice.sv	2026-12-25 19:23:20.939068600 +0000
+++ b/rtl/slice/pou_slice.sv	2026-12-25 20:16:58.934659288 +0000
@@ -58,6 +58,7 @@
 
   // INTERCONNECT
   logic                                     enable;
+  logic                                     below_watermark;
   logic                                     free_row_valid;
   logic [ROW_W-1:0]                         free_row;
   logic                                     hold_ready;
@@ -133,6 +134,8 @@
   logic [TARGET_W-1:0]                      read_link_target;
 
   logic [COUNT_W-1:0]                       open_count;
+  logic                                     open_count_up;
+  logic                                     open_count_down;
   logic [SRAM_IDX_W:0]                      held_count;
 
   // INTAKE
@@ -148,6 +151,7 @@
     .desc_data          (desc_data),
     .free_row_valid     (free_row_valid),
     .free_row           (free_row),
+    .below_watermark    (below_watermark),
     .hold_ready         (hold_ready),
     .pass_ready         (pass_ready),
     .close_fire         (close_fire),
@@ -216,7 +220,9 @@
     .close_row          (close_row),
     .close_stream       (close_stream),
     .close_stream_clear (close_stream_clear),
-    .open_count         (open_count)
+    .open_count         (open_count),
+    .open_count_up      (open_count_up),
+    .open_count_down    (open_count_down)
   );
 
   // PENDING MATRIX
@@ -340,8 +346,11 @@
     .bad_desc      (bad_desc),
     .desc_accepted (desc_accepted),
     .open_count    (open_count),
+    .open_count_up   (open_count_up),
+    .open_count_down (open_count_down),
     .held_count    (held_count),
-    .enable        (enable)
+    .enable        (enable),
+    .below_watermark (below_watermark)
   );
 
 endmodule
diff -ruN a/rtl/slice/pou_slice_regs.sv b/rtl/slice/pou_slice_regs.sv
--- a/rtl/slice/pou_slice_regs.sv	2026-12-25 19:23:20.939378842 +0000
+++ b/rtl/slice/pou_slice_regs.sv	2026-12-25 20:26:56.901289436 +0000
@@ -1,4 +1,4 @@
-// Configuration bus target of the slice: enable, sticky status bits and occupancy counters.
+// Configuration bus target of the slice: enable, sticky status bits, counters and the barrier watermark.
 module pou_slice_regs
   import pou_pkg::*;
 #(
@@ -25,22 +25,27 @@
   input  logic                  bad_desc,
   input  logic                  desc_accepted,
   input  logic [COUNT_W-1:0]    open_count,
+  input  logic                  open_count_up,
+  input  logic                  open_count_down,
   input  logic [SRAM_IDX_W:0]   held_count,
 
-  output logic                  enable
+  output logic                  enable,
+  output logic                  below_watermark
 );
 
+  localparam int WATERMARK_W = 6;
+
   // PIN REGISTER
   logic                  cfg_valid_q;
   logic                  cfg_write_q;
   logic [CFG_ADDR_W-1:0] cfg_addr_q;
-  logic [3:0]            cfg_wdata_q;
+  logic [5:0]            cfg_wdata_q;
 
   always_ff @(posedge clk) begin
     cfg_valid_q <= cfg_valid;
     cfg_write_q <= cfg_write;
     cfg_addr_q  <= cfg_addr;
-    cfg_wdata_q <= cfg_wdata[3:0];
+    cfg_wdata_q <= cfg_wdata[5:0];
   end
 
   logic register_write;
@@ -83,6 +88,54 @@
 
   assign status_bits = {commit_retry_sticky, bad_desc_sticky, commit_error_sticky, flush_error_sticky};
 
+  // BARRIER WATERMARK
+  // The value is stored as written, and the compare is six bits wide, so values from OPEN_BARRIERS to 63
+  // leave the table's size as the only limit.
+  // One register holds the compare for the next cycle: the count as it is and one step up or down, against
+  // the kept watermark or, in the cycle of a write, against the written one. Both compares are kept apart, so
+  // that synthesis shares no compare behind a select, and the write picks one after them, the late allocation and close only select, and the register drives the
+  // decide stage's accept with nothing between them.
+  logic [WATERMARK_W-1:0] watermark;
+  logic                   watermark_write;
+  logic                   below_q;
+  logic [WATERMARK_W:0]   count_wide;
+  logic [WATERMARK_W:0]   kept_wide;
+  logic [WATERMARK_W:0]   written_wide;
+  (* keep *) logic [2:0]  below_kept;     // after a close, unchanged, after an allocation
+  (* keep *) logic [2:0]  below_written;
+  logic [2:0]             below_next;
+
+  assign watermark_write = register_write && cfg_addr_q == SLICE_REG_WATERMARK;
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      watermark <= WATERMARK_W'(OPEN_BARRIERS);
+    end else if (watermark_write) begin
+      watermark <= cfg_wdata_q[WATERMARK_W-1:0];
+    end
+  end
+
+  assign count_wide    = (WATERMARK_W + 1)'(WATERMARK_W'(open_count));
+  assign kept_wide     = (WATERMARK_W + 1)'(watermark);
+  assign written_wide  = (WATERMARK_W + 1)'(cfg_wdata_q[WATERMARK_W-1:0]);
+  assign below_kept    = {count_wide + 1'b1 < kept_wide, count_wide < kept_wide, count_wide < kept_wide + 1'b1};
+  assign below_written = {count_wide + 1'b1 < written_wide, count_wide < written_wide, count_wide < written_wide + 1'b1};
+  assign below_next    = ({3{watermark_write}} & below_written) | ({3{~watermark_write}} & below_kept);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      below_q <= WATERMARK_W'(OPEN_BARRIERS) != '0;
+    end else if (open_count_up) begin
+      below_q <= below_next[2];
+    end else if (open_count_down) begin
+      below_q <= below_next[0];
+    end else begin
+      below_q <= below_next[1];
+    end
+  end
+
+  assign below_watermark = below_q;
+
   // DESCRIPTOR COUNT
   logic [CFG_DATA_W-1:0] desc_count;
 
@@ -104,7 +157,7 @@
       SLICE_REG_OPEN_COUNT: read_data = CFG_DATA_W'(open_count);
       SLICE_REG_HELD_COUNT: read_data = CFG_DATA_W'(held_count);
       SLICE_REG_DESC_COUNT: read_data = desc_count;
-      SLICE_REG_WATERMARK:  read_data = '0;
+      SLICE_REG_WATERMARK:  read_data = CFG_DATA_W'(watermark);
       SLICE_REG_PARAMS:     read_data = {16'd0, 8'(STREAM_ENTRIES), 8'(OPEN_BARRIERS)};
       default:              read_data = '0;
     endcase
