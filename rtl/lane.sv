// Lane

module lane (
  input  logic               clk,
  input  logic               reset,
  input  logic               stall,
  input  logic               test_mode,

  input  logic               tile_valid,
  input  logic               tile_first,
  input  logic [7:0]         tile_pixel,

  input  logic               mask_valid,
  input  logic               mask_first,
  input  logic [1:0]         mask_slot,
  input  logic signed [13:0] mask_re,
  input  logic signed [13:0] mask_im,
  input  logic               kernel_read,
  input  logic [7:0]         kernel_address,
  input  logic               kernel_present,

  input  logic               pass2_start,
  input  logic               pass2_inverse,

  input  logic               access,
  input  logic               access_write,
  input  logic [7:0]         access_address,
  input  logic [1:0]         access_slot,
  input  logic [27:0]        access_data,
  output logic [27:0]        access_result,

  output logic               pass1_written,
  output logic               fft_valid,
  output logic [3:0]         fft_group,
  output logic [6:0]         fft_index,
  output logic signed [13:0] fft_re,
  output logic signed [13:0] fft_im
);

  // Kernel products for inverse pass 1
  logic               product_valid;
  logic               product_first;
  logic signed [13:0] product_re;
  logic signed [13:0] product_im;

  kernel_multiplier u_kernel_multiplier (
    .clk           (clk),
    .reset         (reset),
    .stall         (stall),
    .test_mode     (test_mode),
    .mask_valid    (mask_valid),
    .mask_first    (mask_first),
    .mask_slot     (mask_slot),
    .mask_re       (mask_re),
    .mask_im       (mask_im),
    .kernel_read   (kernel_read),
    .kernel_address(kernel_address),
    .kernel_present(kernel_present),
    .access        (access),
    .access_write  (access_write),
    .access_address(access_address),
    .access_slot   (access_slot),
    .access_data   (access_data),
    .access_result (access_result),
    .product_valid (product_valid),
    .product_first (product_first),
    .product_re    (product_re),
    .product_im    (product_im)
  );

  // Corner turn samples for pass 2
  logic               turn_valid;
  logic               turn_first;
  logic signed [13:0] turn_re;
  logic signed [13:0] turn_im;
  logic               out_first;

  corner_turn u_corner_turn (
    .clk          (clk),
    .reset        (reset),
    .stall        (stall),
    .test_mode    (test_mode),
    .fft_valid    (fft_valid),
    .fft_first    (out_first),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_group    (fft_group),
    .fft_index    (fft_index),
    .pass1_written(pass1_written),
    .pass2_start  (pass2_start),
    .sample_valid (turn_valid),
    .sample_first (turn_first),
    .sample_re    (turn_re),
    .sample_im    (turn_im)
  );

  // Select the one source that is streaming
  logic               in_clk;
  logic               in_valid;
  logic               in_first;
  logic               in_inverse;
  logic signed [13:0] in_re;
  logic signed [13:0] in_im;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid   <= 1'b0;
      in_first   <= 1'b0;
      in_inverse <= 1'b0;
    end else if (!stall) begin
      in_valid   <= tile_valid || product_valid || turn_valid;
      in_first   <= tile_first || product_first || turn_first;
      in_inverse <= product_valid || (turn_valid && pass2_inverse);
    end
  end

  clock_gate u_input_gate (
    .clk        (clk),
    .enable     (!stall && (tile_valid || product_valid || turn_valid)),
    .test_enable(test_mode),
    .gated_clk  (in_clk)
  );

  // Pixels enter as coverage << 5 with no imaginary part
  always_ff @(posedge in_clk) begin
    if (tile_valid) begin
      in_re <= {1'b0, tile_pixel, 5'd0};
      in_im <= 14'sd0;
    end else if (product_valid) begin
      in_re <= product_re;
      in_im <= product_im;
    end else begin
      in_re <= turn_re;
      in_im <= turn_im;
    end
  end

  // FFT
  fft_pipeline u_fft (
    .clk       (clk),
    .reset     (reset),
    .advance   (!stall),
    .test_mode (test_mode),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_inverse(in_inverse),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (fft_valid),
    .out_first (out_first),
    .out_re    (fft_re),
    .out_im    (fft_im)
  );

  always_ff @(posedge clk) begin
    if (!reset && !stall) begin
      assert (32'(tile_valid) + 32'(product_valid) + 32'(turn_valid) <= 1) else $error("two sources feed the FFT at once");
    end
  end

endmodule
