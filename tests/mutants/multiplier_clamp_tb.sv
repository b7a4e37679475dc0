// Multiplier clamp testbench

`timescale 1ns / 1ps

module multiplier_clamp_tb;

  localparam int LATENCY = 3;
  localparam int RANDOM_PRODUCTS = 4000;

  logic clk = 1'b0;
  logic advance = 1'b1;
  logic signed [13:0] a_re = '0;
  logic signed [13:0] a_im = '0;
  logic signed [13:0] w_re = '0;
  logic signed [13:0] w_im = '0;
  logic signed [13:0] z_re;
  logic signed [13:0] z_im;

  logic signed [13:0] expected_re [$];
  logic signed [13:0] expected_im [$];
  int checked = 0;
  int errors = 0;
  int clamped_high_im = 0;
  int unsigned state = 32'd7;

  complex_multiplier dut (
    .clk      (clk),
    .test_mode(1'b0),
    .advance  ({3{advance}}),
    .a_re     (a_re),
    .a_im     (a_im),
    .w_re     (w_re),
    .w_im     (w_im),
    .z_re     (z_re),
    .z_im     (z_im)
  );

  always #0.5 clk = ~clk;

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // Drop 12 fraction bits with ties to even, then clamp to 14 bits
  function automatic logic signed [13:0] reference(input longint value);
    longint quotient;
    longint remainder;
    quotient = value >>> 12;
    remainder = value - (quotient <<< 12);
    if (remainder > 2048 || (remainder == 2048 && quotient[0])) begin
      quotient++;
    end
    if (quotient > 8191) begin
      return 14'sd8191;
    end
    if (quotient < -8192) begin
      return -14'sd8192;
    end
    return 14'(quotient);
  endfunction

  // Check the result due now, then drive one product and queue its result
  task automatic offer(input int x_re, input int x_im, input int y_re, input int y_im);
    longint product_re;
    longint product_im;
    if (expected_re.size() == LATENCY) begin
      logic signed [13:0] want_re;
      logic signed [13:0] want_im;
      want_re = expected_re.pop_front();
      want_im = expected_im.pop_front();
      checked++;
      if (z_re !== want_re || z_im !== want_im) begin
        errors++;
        if (errors <= 10) begin
          $display("multiplier_clamp_tb: product %0d: got (%0d, %0d), expected (%0d, %0d)",
                   checked, z_re, z_im, want_re, want_im);
        end
      end
    end
    a_re = 14'(x_re);
    a_im = 14'(x_im);
    w_re = 14'(y_re);
    w_im = 14'(y_im);
    product_re = longint'(a_re) * longint'(w_re) - longint'(a_im) * longint'(w_im);
    product_im = longint'(a_re) * longint'(w_im) + longint'(a_im) * longint'(w_re);
    expected_re.push_back(reference(product_re));
    expected_im.push_back(reference(product_im));
    if ((product_im >>> 12) > 8191) begin
      clamped_high_im++;
    end
    @(negedge clk);
  endtask

  initial begin
    @(negedge clk);

    // Drive each clamp from both sides, with a twiddle at 45 degrees and at 90
    offer(8191, 8191, 2896, 2896);
    offer(8191, 8191, 2896, -2896);
    offer(-8192, -8192, 2896, 2896);
    offer(8191, -8192, 0, 4096);
    offer(-8192, 8191, 0, 4096);
    offer(8191, 0, 4096, 4096);
    offer(-8192, 0, 4096, 4096);
    offer(8191, 0, 4096, 0);
    offer(-8192, 0, -4096, 0);

    // Fill the rest at random, half of it from the extremes
    for (int index = 0; index < RANDOM_PRODUCTS; index++) begin
      if (draw(2) != 0) begin
        offer(8191 - int'(draw(64)), 8191 - int'(draw(64)), 4096 - int'(draw(2048)), 4096 - int'(draw(2048)));
      end else begin
        offer(int'(draw(16384)) - 8192, int'(draw(16384)) - 8192, int'(draw(8193)) - 4096, int'(draw(8193)) - 4096);
      end
    end

    // Flush the pipeline
    repeat (LATENCY + 2) begin
      offer(0, 0, 0, 0);
    end

    if (errors == 0 && checked >= RANDOM_PRODUCTS && clamped_high_im > 0) begin
      $display("multiplier_clamp_tb: PASS, %0d products checked, %0d clamped at the top of the imaginary part",
               checked, clamped_high_im);
    end else begin
      $display("multiplier_clamp_tb: FAIL, %0d mismatching products of %0d checked, %0d clamped at the top of the imaginary part",
               errors, checked, clamped_high_im);
      $fatal(1, "multiplier_clamp_tb: FAIL");
    end
    $finish;
  end

endmodule
