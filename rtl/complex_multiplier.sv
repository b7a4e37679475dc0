// Complex multiplier

module complex_multiplier (
  input  logic               clk,
  input  logic               test_mode,
  input  logic [2:0]         advance,
  input  logic signed [13:0] a_re,
  input  logic signed [13:0] a_im,
  input  logic signed [13:0] w_re,
  input  logic signed [13:0] w_im,
  output logic signed [13:0] z_re,
  output logic signed [13:0] z_im
);

  logic signed [27:0] product_rr;
  logic signed [27:0] product_ii;
  logic signed [27:0] product_ri;
  logic signed [27:0] product_ir;
  logic signed [28:0] sum_re;
  logic signed [28:0] sum_im;
  logic [2:0]         stage_clk;

  // Clock each stage only when it takes a new value
  // A stage whose input has not changed would load the same value again, so
  // its clock is stopped rather than its registers held by a multiplexer.
  for (genvar stage = 0; stage < 3; stage++) begin : g_stage_gate
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (advance[stage]),
      .test_enable(test_mode),
      .gated_clk  (stage_clk[stage])
    );
  end

  // Form the four partial products
  always_ff @(posedge stage_clk[0]) begin
    product_rr <= a_re * w_re;
    product_ii <= a_im * w_im;
    product_ri <= a_re * w_im;
    product_ir <= a_im * w_re;
  end

  // Add them in pairs
  always_ff @(posedge stage_clk[1]) begin
    sum_re <= 29'(product_rr) - 29'(product_ii);
    sum_im <= 29'(product_ri) + 29'(product_ir);
  end

  // Round and saturate
  always_ff @(posedge stage_clk[2]) begin
    z_re <= round_saturate(sum_re);
    z_im <= round_saturate(sum_im);
  end

  // Drop 12 fraction bits, ties to even, and clamp. Adding 0x7FF and the
  // lowest kept bit carries into bit 12 exactly when the value rounds up.
  function automatic logic signed [13:0] round_saturate(input logic signed [28:0] value);
    logic signed [29:0] biased;
    logic signed [17:0] rounded;
    biased = 30'(value) + 30'sd2047 + 30'(value[12]);
    rounded = 18'(biased >>> 12);
    if (rounded > 18'sd8191) begin
      return 14'sd8191;
    end
    if (rounded < -18'sd8192) begin
      return -14'sd8192;
    end
    return rounded[13:0];
  endfunction

endmodule
