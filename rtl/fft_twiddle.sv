// FFT twiddle step

module fft_twiddle #(
  parameter bit STEP_B = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               test_mode,
  input  logic               in_first,
  input  logic               in_inverse,
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic               out_first,
  output logic               out_inverse,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  localparam logic [7:0] IDLE = 8'd128;
  localparam int MULTIPLIER_LATENCY = 3;

  // W32(m) for m = 0 to 21, the largest exponent either step uses:
  // round(4096 cos(2 pi m / 32)) and round(-4096 sin(2 pi m / 32)).
  localparam logic signed [13:0] COSINE [22] = '{
    14'sd4096,  14'sd4017,  14'sd3784,  14'sd3406,  14'sd2896,  14'sd2276,
    14'sd1567,  14'sd799,   14'sd0,     -14'sd799,  -14'sd1567, -14'sd2276,
    -14'sd2896, -14'sd3406, -14'sd3784, -14'sd4017, -14'sd4096, -14'sd4017,
    -14'sd3784, -14'sd3406, -14'sd2896, -14'sd2276
  };
  localparam logic signed [13:0] MINUS_SINE [22] = '{
    14'sd0,     -14'sd799,  -14'sd1567, -14'sd2276, -14'sd2896, -14'sd3406,
    -14'sd3784, -14'sd4017, -14'sd4096, -14'sd4017, -14'sd3784, -14'sd3406,
    -14'sd2896, -14'sd2276, -14'sd1567, -14'sd799,  14'sd0,     14'sd799,
    14'sd1567,  14'sd2276,  14'sd2896,  14'sd3406
  };

  logic [7:0] position;
  logic [7:0] next_position;
  logic inverse;
  logic next_inverse;
  logic [4:0] exponent;
  logic signed [13:0] twiddle_re;
  logic signed [13:0] twiddle_im;

  // Track the position of the sample at the multiplier
  // in_first comes one cycle ahead of position 0, so the twiddle for each
  // sample is registered beside it rather than decoded in front of the
  // multiplier.
  assign next_position = in_first ? 8'd0 : (position[7] ? position : position + 8'd1);
  assign next_inverse = in_first ? in_inverse : inverse;

  always_ff @(posedge clk) begin
    if (reset) begin
      position  <= IDLE;
      out_first <= 1'b0;
    end else if (advance) begin
      position  <= next_position;
      out_first <= (position == 8'(MULTIPLIER_LATENCY - 1));
    end
  end

  assign out_inverse = inverse;

  // Pick the exponent of the next sample
  always_comb begin
    if (STEP_B) begin
      exponent = next_position[2] ? {1'b0, next_position[3], next_position[4], 2'b00} : 5'd0;
    end else begin
      exponent = 5'(next_position[4:2] * {next_position[5], next_position[6]});
    end
  end

  // Register the twiddle, conjugated for an inverse group
  always_ff @(posedge clk) begin
    if (advance) begin
      inverse    <= next_inverse;
      twiddle_re <= COSINE[exponent];
      twiddle_im <= next_inverse ? -MINUS_SINE[exponent] : MINUS_SINE[exponent];
    end
  end

  complex_multiplier u_multiplier (
    .clk      (clk),
    .test_mode(test_mode),
    .advance  ({3{advance}}),
    .a_re     (in_re),
    .a_im     (in_im),
    .w_re     (twiddle_re),
    .w_im     (twiddle_im),
    .z_re     (out_re),
    .z_im     (out_im)
  );

endmodule
