--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -1,7 +1,8 @@
 // AHB-Lite register interface
 
 module ahb_registers #(
-  // Value read at 0x000C (ID): lane count, metal revision and release
+  // Value read at 0x000C (ID): lane count, release and speed grade, with bits 7:4 taken from
+  // metal_revision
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
--- a/rtl/output_stage.sv
+++ b/rtl/output_stage.sv
@@ -210,15 +210,59 @@
   end
 
   assign image_out_valid = not_empty && streams_open;
-  // Select the head entry
+
+  // Output register, loaded with the head entry as it will stand after this cycle's push and
+  // pop, so that each beat reaches the port in the cycle in which it becomes the head. The
+  // entries for a held and for a taken beat are kept as nets, so that synthesis leaves the port
+  // ready, which arrives late, as the last select before the register.
+  logic [1:0]  head_advanced;
+  (* keep *) logic [63:0] held_entry;
+  (* keep *) logic [63:0] taken_entry;
+  logic [63:0] output_beat;
+  logic        output_clk;
+
+  assign head_advanced = (head == 2'd2) ? 2'd0 : head + 2'd1;
+
   always_comb begin
     case (head)
-      2'd0:    image_out_data = entry[0];
-      2'd1:    image_out_data = entry[1];
-      default: image_out_data = entry[2];
+      2'd0:    held_entry = entry[0];
+      2'd1:    held_entry = entry[1];
+      default: held_entry = entry[2];
     endcase
+    if (push && tail == head) begin
+      held_entry = beat;
+    end
   end
 
+  always_comb begin
+    case (head_advanced)
+      2'd0:    taken_entry = entry[0];
+      2'd1:    taken_entry = entry[1];
+      default: taken_entry = entry[2];
+    endcase
+    if (push && tail == head_advanced) begin
+      taken_entry = beat;
+    end
+    if (!not_empty) begin
+      taken_entry = held_entry;
+    end
+  end
+
+  // Clock it on a push or while a beat is held. A pop needs a held beat, so the enable has no
+  // path from the port ready.
+  clock_gate u_output_clock_gate (
+    .clk        (clk),
+    .enable     (push || not_empty),
+    .test_enable(test_mode),
+    .gated_clk  (output_clk)
+  );
+
+  always_ff @(posedge output_clk) begin
+    output_beat <= image_out_ready ? taken_entry : held_entry;
+  end
+
+  assign image_out_data = output_beat;
+
   always_ff @(posedge clk) begin
     if (!reset) begin
       assert (!(push && count == 2'd3 && !pop)) else $error("image skid buffer overflow");
--- a/rtl/render_engine.sv
+++ b/rtl/render_engine.sv
@@ -1,6 +1,8 @@
-// Render engine top
+// Render engine top, 1.1 GHz grade
 
-module render_engine #(
+// The grade's top keeps the released file name in its patched copy
+/* verilator lint_off DECLFILENAME */
+module render_engine_1100 #(
   // Two or three lanes, of which only two are verified
   parameter int LANES = 2
 ) (
@@ -94,10 +96,16 @@
   logic         core_stopped;
   logic [15:0]  core_tiles_gray;
 
-  // Identification: reserved bits 31:16, release 1.5 in bits 15:8, metal revision in bits 7:4 and
-  // the lane count in bits 3:0
-  localparam logic [3:0] METAL_REVISION = 4'd0;
-  localparam logic [31:0] ID = {16'h0000, 4'd1, 4'd5, METAL_REVISION, 4'(LANES)};
+  // Identification: reserved bits 31:20, speed grade 1 in bits 19:16, release 1.6 in bits 15:8 and
+  // the lane count in bits 3:0. The metal revision in bits 7:4 comes from tie cells.
+  localparam logic [3:0] SPEED_GRADE = 4'd1;
+  localparam logic [31:0] ID = {12'h000, SPEED_GRADE, 4'd1, 4'd6, 4'd0, 4'(LANES)};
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
