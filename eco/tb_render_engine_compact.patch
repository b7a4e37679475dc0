--- a/tb/tb_render_engine.sv
+++ b/tb/tb_render_engine.sv
@@ -25,9 +25,10 @@
 
   // ID fields of this level and release
   localparam logic [3:0] ID_LANES = 4'd2;
-  localparam logic [3:0] ID_METAL_REVISION = 4'd0;
   localparam logic [3:0] ID_RELEASE_MAJOR = 4'd1;
-  localparam logic [3:0] ID_RELEASE_MINOR = 4'd5;
+  localparam logic [3:0] ID_RELEASE_MINOR = 4'd7;
+  localparam logic [3:0] ID_SPEED_GRADE = 4'd0;
+  localparam logic [3:0] ID_OUTLINE = 4'd1;
 
   // Bus encodings
   localparam logic [1:0] IDLE = 2'b00;
@@ -76,7 +77,7 @@
   // The engine is the only slave, so HREADY is its own HREADYOUT
   assign ahb_ready = ahb_readyout;
 
-  render_engine dut (
+  render_engine_compact dut (
     .clk            (clk),
     .rst_n          (rst_n),
     .hclk           (hclk),
@@ -112,6 +113,7 @@
   real hclk_phase_ns = 0.0;
   real drive_delay_ns = 0.25;
   real watchdog_ns = 300000.0;
+  int id_revision = 0;
   int errors = 0;
   bit stop_run = 1'b0;
   longint cycle = 0;
@@ -675,8 +677,8 @@
     value = result_rdata[index];
     $display("[%0d] ID %h %s", cycle, value, moment);
     if (value[3:0] !== ID_LANES) fail($sformatf("ID lane count is %0d %s, expected %0d", value[3:0], moment, ID_LANES));
-    if (value[7:4] !== ID_METAL_REVISION) begin
-      fail($sformatf("ID metal revision is %0d %s, expected %0d", value[7:4], moment, ID_METAL_REVISION));
+    if (value[7:4] !== 4'(id_revision)) begin
+      fail($sformatf("ID metal revision is %0d %s, expected %0d", value[7:4], moment, id_revision));
     end
     if (value[11:8] !== ID_RELEASE_MINOR) begin
       fail($sformatf("ID release minor number is %0d %s, expected %0d", value[11:8], moment, ID_RELEASE_MINOR));
@@ -684,7 +686,13 @@
     if (value[15:12] !== ID_RELEASE_MAJOR) begin
       fail($sformatf("ID release major number is %0d %s, expected %0d", value[15:12], moment, ID_RELEASE_MAJOR));
     end
-    if (value[31:16] !== 16'h0) fail($sformatf("ID reserved bits 31:16 are %h %s, expected 0", value[31:16], moment));
+    if (value[19:16] !== ID_SPEED_GRADE) begin
+      fail($sformatf("ID speed grade is %0d %s, expected %0d", value[19:16], moment, ID_SPEED_GRADE));
+    end
+    if (value[23:20] !== ID_OUTLINE) begin
+      fail($sformatf("ID outline variant is %0d %s, expected %0d", value[23:20], moment, ID_OUTLINE));
+    end
+    if (value[31:24] !== 8'h0) fail($sformatf("ID reserved bits 31:24 are %h %s, expected 0", value[31:24], moment));
   endtask
 
   // Read ID back to back with STATUS while the core renders, once in the
@@ -2023,6 +2031,8 @@
     void'($value$plusargs("case=%s", case_list));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
+    void'($value$plusargs("id_revision=%d", id_revision));
+    if (id_revision < 0 || id_revision > 15) fail($sformatf("+id_revision=%0d does not fit the four revision bits", id_revision));
     if (test_name == "reset_phases") watchdog_ns = 1000000.0;
     void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
 
@@ -2036,7 +2046,8 @@
     hclk_period_ns = 4.0 * period_ns * 1.003;
     hclk_phase_ns = 0.1 + real'(seed % 37) * 0.1;
     drive_delay_ns = period_ns / 4.0;
-    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns", test_name, seed, period_ns, hclk_period_ns);
+    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns, ID %h expected", test_name, seed, period_ns, hclk_period_ns,
+             {8'h00, ID_OUTLINE, ID_SPEED_GRADE, ID_RELEASE_MAJOR, ID_RELEASE_MINOR, 4'(id_revision), ID_LANES});
 
     fork
       forever #(period_ns / 2.0) clk = ~clk;
