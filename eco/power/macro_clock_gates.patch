diff --git a/rtl/lss_anyhit_queue.sv b/rtl/lss_anyhit_queue.sv
index c39ebba..e431be4 100644
--- a/rtl/lss_anyhit_queue.sv
+++ b/rtl/lss_anyhit_queue.sv
@@ -7,6 +7,7 @@ module lss_anyhit_queue
   import lss_pkg::*;
 (
   input  logic                 clk,
+  input  logic                 scan_en,
   input  logic                 rst,
 
   // Push from the hit-record compare
@@ -67,13 +68,14 @@ module lss_anyhit_queue
 
   // Macro pair
   lss_rf_anyhit u_anyhit_rf (
-    .clk   (clk),
-    .ren   (read_issue),
-    .raddr (read_pointer),
-    .rdata (read_word),
-    .wen   (stage_valid),
-    .waddr (write_pointer),
-    .wdata (stage_word)
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (read_issue),
+    .raddr   (read_pointer),
+    .rdata   (read_word),
+    .wen     (stage_valid),
+    .waddr   (write_pointer),
+    .wdata   (stage_word)
   );
 
   // Read ahead while the buffer, counting the read in flight, has a free word. A word is read at
diff --git a/rtl/lss_hit_record.sv b/rtl/lss_hit_record.sv
index 5d96b4c..45235c1 100644
--- a/rtl/lss_hit_record.sv
+++ b/rtl/lss_hit_record.sv
@@ -12,6 +12,7 @@ module lss_hit_record
   parameter int END_TAG_BITS = $clog2(RESULT_QUEUE_DEPTH + 2) + 1
 ) (
   input  logic                 clk,
+  input  logic                 scan_en,
   input  logic                 rst,
 
   // Result tokens from root selection
@@ -362,6 +363,7 @@ module lss_hit_record
 
   lss_ram_hit u_hit_ram (
     .clk     (clk),
+    .scan_en (scan_en),
     .ce_in   (ram_ce),
     .we_in   (ram_we),
     .addr_in (ram_addr),
@@ -564,6 +566,7 @@ module lss_hit_record
 
   lss_anyhit_queue u_anyhit_queue (
     .clk        (clk),
+    .scan_en    (scan_en),
     .rst        (reset_q),
     .push       (send_candidate),
     .push_slot  (op_slot),
diff --git a/rtl/lss_macro_clock_gate.sv b/rtl/lss_macro_clock_gate.sv
new file mode 100644
index 0000000..88c19ee
--- /dev/null
+++ b/rtl/lss_macro_clock_gate.sv
@@ -0,0 +1,42 @@
+// Clock gate in front of a macro clock pin, with a check of its opening cycles in simulation.
+// Each edge of the gated clock flips a register, and the next clock edge compares the flip with
+// the macro's enable and scan_en as they were at the edge before. A gate that opens with both low
+// (one whose enable is stuck high, say), or stays closed with either high, fails an assertion.
+// The check drives nothing, so synthesis drops it with the assertions.
+module lss_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  input  logic macro_enable,
+  output logic gated_clk
+);
+
+  ICGx4_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable),
+    .SE   (scan_en),
+    .GCLK (gated_clk)
+  );
+
+  // Opening check
+  // The check watches the enable at the macro's pin, wired apart from the gate's, so that a
+  // wrong gate enable cannot hide itself. The initial values give the check a defined start, and
+  // the case compares keep it quiet on unknown enables before reset.
+  logic open_toggle = 1'b0;
+  logic open_seen = 1'b0;
+  logic open_expected = 1'b0;
+
+  always_ff @(posedge gated_clk) begin
+    open_toggle <= (open_toggle !== 1'b1);
+  end
+
+  always_ff @(posedge clk) begin
+    open_seen <= open_toggle;
+    open_expected <= macro_enable | scan_en;
+    assert (open_expected !== 1'b0 || open_toggle === open_seen)
+      else $error("%m: gated clock opened with the macro enable and scan_en low");
+    assert (open_expected !== 1'b1 || open_toggle !== open_seen)
+      else $error("%m: gated clock stayed closed with the macro enable or scan_en high");
+  end
+
+endmodule
diff --git a/rtl/lss_prim_stage.sv b/rtl/lss_prim_stage.sv
index e65309c..2fac73d 100644
--- a/rtl/lss_prim_stage.sv
+++ b/rtl/lss_prim_stage.sv
@@ -13,6 +13,7 @@ module lss_prim_stage
 ) (
   input  logic                 clk,
   input  logic                 core_clk,
+  input  logic                 scan_en,
   input  logic                 rst,
 
   // Requests from the traversal unit
@@ -344,17 +345,19 @@ module lss_prim_stage
   // FIFO macros. Every request is written into the tag store, a bypassed one too, and a test's
   // operands go into the operand RAM.
   lss_rf_tag u_tag_rf (
-    .clk   (clk),
-    .ren   (tag_read),
-    .raddr (read_pointer_q[INDEX_BITS-1:0]),
-    .rdata (tag_rdata),
-    .wen   (accept),
-    .waddr (write_index[INDEX_BITS-1:0]),
-    .wdata ({trv_prim_last, trv_prim_opaque, trv_prim_id, trv_prim_slot})
+    .clk     (clk),
+    .scan_en (scan_en),
+    .ren     (tag_read),
+    .raddr   (read_pointer_q[INDEX_BITS-1:0]),
+    .rdata   (tag_rdata),
+    .wen     (accept),
+    .waddr   (write_index[INDEX_BITS-1:0]),
+    .wdata   ({trv_prim_last, trv_prim_opaque, trv_prim_id, trv_prim_slot})
   );
 
   lss_ram_prim u_prim_ram (
     .clk     (clk),
+    .scan_en (scan_en),
     .ce_in   (data_write | cut_q),
     .we_in   (data_write),
     .addr_in (cut_q ? next_index_q : write_index[INDEX_BITS-1:0]),
diff --git a/rtl/lss_ram_hit.sv b/rtl/lss_ram_hit.sv
index 4c1e7bb..503160d 100644
--- a/rtl/lss_ram_hit.sv
+++ b/rtl/lss_ram_hit.sv
@@ -1,6 +1,7 @@
 // Hit record store on one fakeram_256x64 macro
 module lss_ram_hit (
   input  logic           clk,
+  input  logic           scan_en,
   input  logic           ce_in,
   input  logic           we_in,
   input  logic [7:0]     addr_in,
@@ -8,8 +9,21 @@ module lss_ram_hit (
   output logic [63:0]    rd_out
 );
 
+  // Macro clock, gated by the chip enable
+  // The clock runs only in enabled cycles, because the macro's view charges every edge whether or
+  // not the macro is enabled.
+  logic macro_clk;
+
+  lss_macro_clock_gate u_gate (
+    .clk          (clk),
+    .enable       (ce_in),
+    .scan_en      (scan_en),
+    .macro_enable (ce_in),
+    .gated_clk    (macro_clk)
+  );
+
   fakeram_256x64 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce_in),
     .we_in   (we_in),
     .addr_in (addr_in),
diff --git a/rtl/lss_ram_prim.sv b/rtl/lss_ram_prim.sv
index cecf708..4a70fde 100644
--- a/rtl/lss_ram_prim.sv
+++ b/rtl/lss_ram_prim.sv
@@ -1,6 +1,7 @@
 // Primitive FIFO operand store on one fakeram7_64x256 macro
 module lss_ram_prim (
   input  logic           clk,
+  input  logic           scan_en,
   input  logic           ce_in,
   input  logic           we_in,
   input  logic [5:0]     addr_in,
@@ -8,8 +9,21 @@ module lss_ram_prim (
   output logic [255:0]   rd_out
 );
 
+  // Macro clock, gated by the chip enable
+  // The clock runs only in enabled cycles, because the macro's view charges every edge whether or
+  // not the macro is enabled.
+  logic macro_clk;
+
+  lss_macro_clock_gate u_gate (
+    .clk          (clk),
+    .enable       (ce_in),
+    .scan_en      (scan_en),
+    .macro_enable (ce_in),
+    .gated_clk    (macro_clk)
+  );
+
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce_in),
     .we_in   (we_in),
     .addr_in (addr_in),
diff --git a/rtl/lss_rf_anyhit.sv b/rtl/lss_rf_anyhit.sv
index 3a481e4..dbc71d1 100644
--- a/rtl/lss_rf_anyhit.sv
+++ b/rtl/lss_rf_anyhit.sv
@@ -1,6 +1,7 @@
 // Any-hit queue store: two fakeregfile_128x64 macros side by side, 66 of 128 bits used
 module lss_rf_anyhit (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [65:0] rdata,
@@ -15,13 +16,35 @@ module lss_rf_anyhit (
   logic [63:0] high_rdata;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // Read and write clocks, shared by the pair
+  // Each clock pin runs only in the cycles that read or write, because the macro's view charges
+  // every edge whether or not the port is enabled.
+  logic read_clk;
+  logic write_clk;
+
+  lss_macro_clock_gate u_read_gate (
+    .clk          (clk),
+    .enable       (ren),
+    .scan_en      (scan_en),
+    .macro_enable (ren),
+    .gated_clk    (read_clk)
+  );
+
+  lss_macro_clock_gate u_write_gate (
+    .clk          (clk),
+    .enable       (wen),
+    .scan_en      (scan_en),
+    .macro_enable (wen),
+    .gated_clk    (write_clk)
+  );
+
   // Word {kind, id, t, slot}: slot, t and id in the first macro, kind in the second
   fakeregfile_128x64 u_anyhit_rf0 (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (low_rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata[63:0]),
@@ -29,11 +52,11 @@ module lss_rf_anyhit (
   );
 
   fakeregfile_128x64 u_anyhit_rf1 (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (high_rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  ({62'd0, wdata[65:64]}),
diff --git a/rtl/lss_rf_tag.sv b/rtl/lss_rf_tag.sv
index 519796c..149953c 100644
--- a/rtl/lss_rf_tag.sv
+++ b/rtl/lss_rf_tag.sv
@@ -1,6 +1,7 @@
 // Primitive FIFO tag store on one fakeregfile_64x64 macro (34 of 64 bits used)
 module lss_rf_tag (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        ren,
   input  logic [5:0]  raddr,
   output logic [33:0] rdata,
@@ -14,13 +15,34 @@ module lss_rf_tag (
   logic [63:0] macro_rdata;
   /* verilator lint_on UNUSEDSIGNAL */
 
-  // Both clock pins on one clock
+  // Read and write clocks
+  // Each clock pin runs only in the cycles that read or write, because the macro's view charges
+  // every edge whether or not the port is enabled.
+  logic read_clk;
+  logic write_clk;
+
+  lss_macro_clock_gate u_read_gate (
+    .clk          (clk),
+    .enable       (ren),
+    .scan_en      (scan_en),
+    .macro_enable (ren),
+    .gated_clk    (read_clk)
+  );
+
+  lss_macro_clock_gate u_write_gate (
+    .clk          (clk),
+    .enable       (wen),
+    .scan_en      (scan_en),
+    .macro_enable (wen),
+    .gated_clk    (write_clk)
+  );
+
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (macro_rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  ({30'd0, wdata}),
diff --git a/rtl/whistler_lss.sv b/rtl/whistler_lss.sv
index bba3028..4d69b97 100644
--- a/rtl/whistler_lss.sv
+++ b/rtl/whistler_lss.sv
@@ -262,6 +262,7 @@ module whistler_lss
   ) u_prim_stage (
     .clk             (prim_clk),
     .core_clk        (core_clk),
+    .scan_en         (scan_en),
     .rst             (core_reset_gates),
     .trv_prim_valid  (trv_prim_valid),
     .trv_prim_ready  (trv_prim_ready),
@@ -379,6 +380,7 @@ module whistler_lss
     .END_TAG_BITS    (END_TAG_BITS)
   ) u_hit_record (
     .clk                 (hit_clk),
+    .scan_en             (scan_en),
     .rst                 (core_reset_gates),
     .res_valid           (res_valid),
     .res_slot            (res_slot),
