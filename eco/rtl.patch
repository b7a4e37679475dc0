--- a/rtl/ahb_registers.sv
+++ b/rtl/ahb_registers.sv
@@ -1,6 +1,9 @@
 // AHB-Lite register interface
 
-module ahb_registers (
+module ahb_registers #(
+  // Value read at 0x000C (ID): lane count, metal revision and release
+  parameter logic [31:0] ID = 32'd0
+) (
   input  logic         hclk,
   input  logic         hresetn,
   input  logic         core_reset_n,
@@ -124,6 +127,7 @@
   logic       hit_control;
   logic       hit_status;
   logic       hit_shift;
+  logic       hit_id;
   logic       hit_eigenvalue;
   logic       hit_kernel;
   logic [2:0] eigenvalue_select;
@@ -135,6 +139,7 @@
   assign hit_control = ahb_addr == 16'h0000;
   assign hit_status = ahb_addr == 16'h0004;
   assign hit_shift = ahb_addr == 16'h0008;
+  assign hit_id = ahb_addr == 16'h000c;
   assign hit_eigenvalue = ahb_addr >= 16'h0010 && ahb_addr <= 16'h002f;
   assign hit_kernel = ahb_addr >= 16'h1000 && ahb_addr <= 16'h2fff;
 
@@ -217,6 +222,9 @@
     if (hit_shift) begin
       read_data[4:0] = output_shift_next;
     end
+    if (hit_id) begin
+      read_data = ID;
+    end
     for (int i = 0; i < 8; i++) begin
       if (hit_eigenvalue && eigenvalue_select == 3'(i)) begin
         read_data[15:0] = eigenvalues_next[16 * i +: 16];
@@ -301,7 +309,7 @@
             accept_shift = hit_shift && configuration_open;
             accept_eigenvalue = hit_eigenvalue && configuration_open;
             error = !(accept_control || accept_shift || accept_eigenvalue);
-          end else if (hit_control || hit_status || hit_shift || hit_eigenvalue) begin
+          end else if (hit_control || hit_status || hit_shift || hit_id || hit_eigenvalue) begin
             rdata_next = read_data;
           end else begin
             error = 1'b1;
--- a/rtl/render_engine.sv
+++ b/rtl/render_engine.sv
@@ -94,7 +94,14 @@
   logic         core_stopped;
   logic [15:0]  core_tiles_gray;
 
-  ahb_registers u_ahb_registers (
+  // Identification: reserved bits 31:16, release 1.5 in bits 15:8, metal revision in bits 7:4 and
+  // the lane count in bits 3:0
+  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [31:0] ID = {16'h0000, 4'd1, 4'd5, METAL_REVISION, 4'(LANES)};
+
+  ahb_registers #(
+    .ID (ID)
+  ) u_ahb_registers (
     .hclk              (hclk),
     .hresetn           (hresetn),
     .core_reset_n      (rst_n),
