// Rotating butterfly stage testbench: the -j and +j rotation at half scale

`timescale 1ns / 1ps

// Runs two groups of 128 equal samples through a stage with the fourth stage's
// parameters (span 2, rotating, early first), one forward with -4096 in the real
// part and one inverse with -4096 in the imaginary part, each after a reset. The
// rotation negates that part, so each group's outputs take only the values
// that the stage's arithmetic gives for its sample, worked out below, and the
// rotated sums appear 32 times a group. A negation that takes -4096 for -8192,
// as a fault in bit 12 of the saturation's comparison does, gives +-4096 where
// +-2048 is due. The bench's images never bring -4096 to a rotation.
module butterfly_rotate_tb;

  localparam int DELAY = 8;
  localparam int GROUP = 128;
  localparam int FLUSH = 4 * DELAY;
  localparam int ROTATED_SUMS = 32;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic in_first = 1'b0;
  logic in_inverse = 1'b0;
  logic signed [13:0] in_re = '0;
  logic signed [13:0] in_im = '0;
  logic out_first;
  logic out_inverse;
  logic signed [13:0] out_re;
  logic signed [13:0] out_im;

  int errors = 0;

  fft_butterfly_stage #(
    .DELAY      (DELAY),
    .ROTATE     (1'b1),
    .EARLY_FIRST(1'b1)
  ) dut (
    .clk        (clk),
    .reset      (reset),
    .advance    (1'b1),
    .test_mode  (1'b0),
    .in_first   (in_first),
    .in_inverse (in_inverse),
    .in_re      (in_re),
    .in_im      (in_im),
    .out_first  (out_first),
    .out_inverse(out_inverse),
    .out_re     (out_re),
    .out_im     (out_im)
  );

  always #0.5 clk = ~clk;

  function automatic bit member(input logic signed [13:0] value, input int allowed[3]);
    foreach (allowed[index]) begin
      if (value == 14'(allowed[index])) return 1'b1;
    end
    return 1'b0;
  endfunction

  // One group of equal samples from reset and a filled delay line, then a flush
  // at the same sample.
  // Every known output must be in its allowed set, and the rotated sum, seen as
  // the pair (rotated_re, rotated_im), must appear ROTATED_SUMS times.
  task automatic run_group(input string name, input bit inverse, input int re, input int im,
                           input int allowed_re[3], input int allowed_im[3],
                           input int rotated_re, input int rotated_im);
    int known = 0;
    int rotated = 0;
    int wrong = 0;
    reset = 1'b1;
    in_first = 1'b0;
    in_inverse = inverse;
    in_re = 14'(re);
    in_im = 14'(im);
    repeat (3) @(negedge clk);
    reset = 1'b0;

    // Fill the delay line with the sample, with the count at rest, so that
    // nothing of the group before is left in it
    repeat (2 * DELAY) @(negedge clk);
    for (int cycle = 0; cycle < GROUP + FLUSH; cycle++) begin
      in_first = (cycle == 0);
      @(negedge clk);
      if (!$isunknown({out_re, out_im})) begin
        known++;
        if (out_re == 14'(rotated_re) && out_im == 14'(rotated_im)) rotated++;
        if (!member(out_re, allowed_re) || !member(out_im, allowed_im)) begin
          wrong++;
          if (wrong <= 5) begin
            $display("butterfly_rotate_tb: %s group, cycle %0d: output (%0d, %0d) is not a value of the stage's arithmetic",
                     name, cycle, out_re, out_im);
          end
        end
      end
    end
    in_first = 1'b0;
    $display("butterfly_rotate_tb: %s group: %0d known outputs, %0d rotated sums, %0d wrong", name, known, rotated, wrong);
    if (wrong != 0 || rotated != ROTATED_SUMS || known < GROUP) begin
      errors++;
    end
  endtask

  initial begin
    // Forward: the rotation by -j takes (re, im) to (im, -re). With the sample
    // (-4096, 0) the butterflies give the sums (-4096, 0) and, rotated,
    // (-2048, 2048), the differences (0, 0) and, rotated, (-2048, -2048), and
    // the delay line passes the sample itself.
    run_group("forward", 1'b0, -4096, 0, '{-4096, -2048, 0}, '{2048, -2048, 0}, -2048, 2048);

    // Inverse: the rotation by +j takes (re, im) to (-im, re). With the sample
    // (0, -4096) the sums are (0, -4096) and, rotated, (2048, -2048), the
    // differences (0, 0) and, rotated, (-2048, -2048).
    run_group("inverse", 1'b1, 0, -4096, '{0, 2048, -2048}, '{-4096, -2048, 0}, 2048, -2048);

    if (errors == 0) begin
      $display("butterfly_rotate_tb: PASS, both groups gave only the stage's values and %0d rotated sums each",
               ROTATED_SUMS);
    end else begin
      $display("butterfly_rotate_tb: FAIL, %0d of 2 groups wrong", errors);
      $fatal(1, "butterfly_rotate_tb: FAIL");
    end
    $finish;
  end

endmodule
