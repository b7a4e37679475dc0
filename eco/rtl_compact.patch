--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -1,7 +1,8 @@
 // AHB-Lite register interface
 
 module ahb_registers #(
-  // Value read at 0x000C (ID): lane count, metal revision and release
+  // Value read at 0x000C (ID): lane count, release, speed grade and outline, with bits 7:4 taken
+  // from metal_revision
   parameter logic [31:0] ID = 32'd0
 ) (
   input  logic         hclk,
@@ -37,7 +38,10 @@
 
   input  logic         core_busy,
   input  logic         core_stopped,
-  input  logic [15:0]  core_tiles_gray
+  input  logic [15:0]  core_tiles_gray,
+
+  // Metal revision, from tie cells that a metal-only change rewires
+  input  logic [3:0]   metal_revision
 );
 
   typedef enum logic [2:0] {
@@ -223,7 +227,7 @@
       read_data[4:0] = output_shift_next;
     end
     if (hit_id) begin
-      read_data = ID;
+      read_data = {ID[31:8], metal_revision, ID[3:0]};
     end
     for (int i = 0; i < 8; i++) begin
       if (hit_eigenvalue && eigenvalue_select == 3'(i)) begin
--- a/rtl/render_engine.sv
+++ b/rtl/render_engine.sv
@@ -1,4 +1,4 @@
-// Render engine top
+// Render engine top, compact outline
 
 module render_engine #(
   // Two or three lanes, of which only two are verified
@@ -94,10 +94,18 @@
   logic         core_stopped;
   logic [15:0]  core_tiles_gray;
 
-  // Identification: reserved bits 31:16, release 1.5 in bits 15:8, metal revision in bits 7:4 and
-  // the lane count in bits 3:0
-  localparam logic [3:0] METAL_REVISION = 4'd0;
-  localparam logic [31:0] ID = {16'h0000, 4'd1, 4'd5, METAL_REVISION, 4'(LANES)};
+  // Identification: reserved bits 31:24, outline variant 1 in bits 23:20, speed grade 0 in bits
+  // 19:16, release 1.7 in bits 15:8 and the lane count in bits 3:0. The metal revision in bits 7:4
+  // comes from tie cells.
+  localparam logic [3:0] OUTLINE = 4'd1;
+  localparam logic [3:0] SPEED_GRADE = 4'd0;
+  localparam logic [31:0] ID = {8'h00, OUTLINE, SPEED_GRADE, 4'd1, 4'd7, 4'd0, 4'(LANES)};
+
+  logic [3:0] revision;
+
+  metal_revision u_metal_revision (
+    .revision(revision)
+  );
 
   ahb_registers #(
     .ID (ID)
@@ -128,7 +136,8 @@
     .kernel_read_data  (kernel_read_data),
     .core_busy         (core_busy),
     .core_stopped      (core_stopped),
-    .core_tiles_gray   (core_tiles_gray)
+    .core_tiles_gray   (core_tiles_gray),
+    .metal_revision    (revision)
   );
 
   // Hold
