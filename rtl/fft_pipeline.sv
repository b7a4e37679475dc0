// 32-point FFT pipeline

module fft_pipeline (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               test_mode,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_inverse,
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  // Each butterfly stage adds its delay and an output register, and each
  // twiddle step adds the three multiplier stages.
  localparam int FFT_LATENCY = (64 + 1) + (32 + 1) + 3 + (16 + 1) + (8 + 1) + 3 + (4 + 1);

  logic stage1_first;
  logic stage1_inverse;
  logic signed [13:0] stage1_re;
  logic signed [13:0] stage1_im;
  logic stage2_first;
  logic stage2_inverse;
  logic signed [13:0] stage2_re;
  logic signed [13:0] stage2_im;
  logic twiddle_a_first;
  logic twiddle_a_inverse;
  logic signed [13:0] twiddle_a_re;
  logic signed [13:0] twiddle_a_im;
  logic stage3_first;
  logic stage3_inverse;
  logic signed [13:0] stage3_re;
  logic signed [13:0] stage3_im;
  logic stage4_first;
  logic stage4_inverse;
  logic signed [13:0] stage4_re;
  logic signed [13:0] stage4_im;
  logic twiddle_b_first;
  logic twiddle_b_inverse;
  logic signed [13:0] twiddle_b_re;
  logic signed [13:0] twiddle_b_im;
  logic stage5_first;
  logic stage5_inverse;
  logic [6:0] out_count;

  // Stage 1, span 16
  fft_butterfly_stage #(
    .DELAY(64)
  ) u_stage1 (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_mode  (test_mode),
    .in_first   (in_valid && in_first),
    .in_inverse (in_inverse),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_first  (stage1_first),
    .out_inverse(stage1_inverse),
    .out_re     (stage1_re),
    .out_im     (stage1_im)
  );

  // Stage 2, span 8
  fft_butterfly_stage #(
    .DELAY      (32),
    .ROTATE     (1'b1),
    .EARLY_FIRST(1'b1)
  ) u_stage2 (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_mode  (test_mode),
    .in_first   (stage1_first),
    .in_inverse (stage1_inverse),
    .in_re      (stage1_re),
    .in_im      (stage1_im),
    .out_first  (stage2_first),
    .out_inverse(stage2_inverse),
    .out_re     (stage2_re),
    .out_im     (stage2_im)
  );

  // Twiddle A
  fft_twiddle #(
    .STEP_B(1'b0)
  ) u_twiddle_a (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_mode  (test_mode),
    .in_first   (stage2_first),
    .in_inverse (stage2_inverse),
    .in_re      (stage2_re),
    .in_im      (stage2_im),
    .out_first  (twiddle_a_first),
    .out_inverse(twiddle_a_inverse),
    .out_re     (twiddle_a_re),
    .out_im     (twiddle_a_im)
  );

  // Stage 3, span 4
  fft_butterfly_stage #(
    .DELAY(16)
  ) u_stage3 (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_mode  (test_mode),
    .in_first   (twiddle_a_first),
    .in_inverse (twiddle_a_inverse),
    .in_re      (twiddle_a_re),
    .in_im      (twiddle_a_im),
    .out_first  (stage3_first),
    .out_inverse(stage3_inverse),
    .out_re     (stage3_re),
    .out_im     (stage3_im)
  );

  // Stage 4, span 2
  fft_butterfly_stage #(
    .DELAY      (8),
    .ROTATE     (1'b1),
    .EARLY_FIRST(1'b1)
  ) u_stage4 (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_mode  (test_mode),
    .in_first   (stage3_first),
    .in_inverse (stage3_inverse),
    .in_re      (stage3_re),
    .in_im      (stage3_im),
    .out_first  (stage4_first),
    .out_inverse(stage4_inverse),
    .out_re     (stage4_re),
    .out_im     (stage4_im)
  );

  // Twiddle B
  fft_twiddle #(
    .STEP_B(1'b1)
  ) u_twiddle_b (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_mode  (test_mode),
    .in_first   (stage4_first),
    .in_inverse (stage4_inverse),
    .in_re      (stage4_re),
    .in_im      (stage4_im),
    .out_first  (twiddle_b_first),
    .out_inverse(twiddle_b_inverse),
    .out_re     (twiddle_b_re),
    .out_im     (twiddle_b_im)
  );

  // Stage 5, span 1
  fft_butterfly_stage #(
    .DELAY      (4),
    .EARLY_FIRST(1'b1)
  ) u_stage5 (
    .clk        (clk),
    .reset      (reset),
    .advance    (advance),
    .test_mode  (test_mode),
    .in_first   (twiddle_b_first),
    .in_inverse (twiddle_b_inverse),
    .in_re      (twiddle_b_re),
    .in_im      (twiddle_b_im),
    .out_first  (stage5_first),
    .out_inverse(stage5_inverse),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  // Frame the output group
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_count <= 7'd0;
    end else if (advance) begin
      out_first <= stage5_first;
      if (stage5_first) begin
        out_valid <= 1'b1;
        out_count <= 7'd0;
      end else if (out_valid) begin
        out_count <= out_count + 7'd1;
        if (out_count == 7'd127) begin
          out_valid <= 1'b0;
        end
      end
    end
  end

endmodule
