diff -ru a/rtl/nlm.v b/rtl/nlm.v
--- a/rtl/nlm.v
+++ b/rtl/nlm.v
@@ -339,11 +339,17 @@
         .config_error (config_error)
     );
 
+    // Hold the SRAM read data at zero in scan test, where the tester holds scan_mode high and
+    // tap_trst_n low. The arrays are not initialized for test, so their read data is unknown.
+    // With the TAP out of reset the read data passes, so the engine can run with scan_mode high.
+    wire read_hold = scan_mode & ~tap_trst_n;
+
     // Reads take a bank before a loader write, which the loader already leaves out of its enables.
 
     nlm_sram_256x128 A0 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[0]),
         .ce          (ab_read_ce[0] | ab_write_ce[0]),
         .we          (ab_write_ce[0]),
@@ -359,6 +365,7 @@
     nlm_sram_256x128 B0 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[1]),
         .ce          (ab_read_ce[1] | ab_write_ce[1]),
         .we          (ab_write_ce[1]),
@@ -374,6 +381,7 @@
     nlm_sram_256x128 A1 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[2]),
         .ce          (ab_read_ce[2] | ab_write_ce[2]),
         .we          (ab_write_ce[2]),
@@ -389,6 +397,7 @@
     nlm_sram_256x128 B1 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[3]),
         .ce          (ab_read_ce[3] | ab_write_ce[3]),
         .we          (ab_write_ce[3]),
@@ -404,6 +413,7 @@
     nlm_sram_256x128 A2 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[4]),
         .ce          (ab_read_ce[4] | ab_write_ce[4]),
         .we          (ab_write_ce[4]),
@@ -419,6 +429,7 @@
     nlm_sram_256x128 B2 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[5]),
         .ce          (ab_read_ce[5] | ab_write_ce[5]),
         .we          (ab_write_ce[5]),
@@ -434,6 +445,7 @@
     nlm_sram_256x128 C0 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[6]),
         .ce          (c_read_ce[0] | c_write_ce[0]),
         .we          (c_write_ce[0]),
@@ -449,6 +461,7 @@
     nlm_sram_256x128 C1 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[7]),
         .ce          (c_read_ce[1] | c_write_ce[1]),
         .we          (c_write_ce[1]),
@@ -464,6 +477,7 @@
     nlm_sram_256x128 C2 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[8]),
         .ce          (c_read_ce[2] | c_write_ce[2]),
         .we          (c_write_ce[2]),
@@ -479,6 +493,7 @@
     nlm_sram_64x28 L0 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[9]),
         .ce          (l_ce[0]),
         .we          (l_we[0]),
@@ -494,6 +509,7 @@
     nlm_sram_64x28 L1 (
         .clk         (clk),
         .scan_en     (scan_en),
+        .read_hold   (read_hold),
         .bist_select (bist_select[10]),
         .ce          (l_ce[1]),
         .we          (l_we[1]),
diff -ru a/rtl/nlm_sram_256x128.v b/rtl/nlm_sram_256x128.v
--- a/rtl/nlm_sram_256x128.v
+++ b/rtl/nlm_sram_256x128.v
@@ -3,6 +3,7 @@
 module nlm_sram_256x128 (
     input  wire         clk,
     input  wire         scan_en,
+    input  wire         read_hold,
     input  wire         bist_select,
     input  wire         ce,
     input  wire         we,
@@ -24,13 +25,18 @@
     // hold the macro idle during scan shift
     wire macro_ce = port_ce & ~scan_en;
 
+    // hold the read data at zero in scan test
+    wire [127:0] macro_rdata;
+
+    assign rdata = macro_rdata & {128{~read_hold}};
+
     fakeram_256x128 macro (
         .clk     (clk),
         .ce_in   (macro_ce),
         .we_in   (port_we),
         .addr_in (port_addr),
         .wd_in   (port_wdata),
-        .rd_out  (rdata)
+        .rd_out  (macro_rdata)
     );
 
 endmodule
diff -ru a/rtl/nlm_sram_64x28.v b/rtl/nlm_sram_64x28.v
--- a/rtl/nlm_sram_64x28.v
+++ b/rtl/nlm_sram_64x28.v
@@ -3,6 +3,7 @@
 module nlm_sram_64x28 (
     input  wire         clk,
     input  wire         scan_en,
+    input  wire         read_hold,
     input  wire         bist_select,
     input  wire         ce,
     input  wire         we,
@@ -24,13 +25,18 @@
     // hold the macro idle during scan shift
     wire macro_ce = port_ce & ~scan_en;
 
+    // hold the read data at zero in scan test
+    wire [27:0] macro_rdata;
+
+    assign rdata = macro_rdata & {28{~read_hold}};
+
     fakeram7_64x28 macro (
         .clk     (clk),
         .ce_in   (macro_ce),
         .we_in   (port_we),
         .addr_in (port_addr),
         .wd_in   (port_wdata),
-        .rd_out  (rdata)
+        .rd_out  (macro_rdata)
     );
 
 endmodule
