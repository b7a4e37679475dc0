// Accumulator range testbench

`timescale 1ns / 1ps

module accumulator_range_tb #(
  parameter int LANES = 2,
  parameter string NAME = "accumulator_range_tb"
);

  localparam int ROUND_BITS = 2;
  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam int READ_LATENCY = 3;
  localparam longint SATURATED = 64'hFFFF_FFFF;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic stall = 1'b0;
  logic test_mode = 1'b0;
  logic capture_config = 1'b0;
  logic [127:0] eigenvalues = '0;
  logic output_forward = 1'b0;
  logic [ROUND_BITS-1:0] output_round = '0;
  logic output_first = 1'b0;
  logic output_last = 1'b0;
  logic fft_valid = 1'b0;
  logic [3:0] fft_group = '0;
  logic [6:0] fft_index = '0;
  logic signed [13:0] fft_re [LANES];
  logic signed [13:0] fft_im [LANES];
  logic tile_accumulated;
  logic drain_active = 1'b0;
  logic drain_read = 1'b0;
  logic [7:0] drain_address = '0;
  logic [127:0] accumulator_data;

  longint expected [256][4];
  int stall_percent = 25;
  int checked = 0;
  int errors = 0;
  int high_sums = 0;
  int absent_fields = 0;
  int unsigned state = 32'd11;

  detect_accumulate #(
    .LANES     (LANES),
    .ROUND_BITS(ROUND_BITS)
  ) dut (
    .clk             (clk),
    .reset           (reset),
    .stall           (stall),
    .test_mode       (test_mode),
    .capture_config  (capture_config),
    .eigenvalues     (eigenvalues),
    .output_forward  (output_forward),
    .output_round    (output_round),
    .output_first    (output_first),
    .output_last     (output_last),
    .fft_valid       (fft_valid),
    .fft_group       (fft_group),
    .fft_index       (fft_index),
    .fft_re          (fft_re),
    .fft_im          (fft_im),
    .tile_accumulated(tile_accumulated),
    .drain_active    (drain_active),
    .drain_read      (drain_read),
    .drain_address   (drain_address),
    .accumulator_data(accumulator_data)
  );

  always #0.5 clk = ~clk;

  initial begin
    #2000000;
    $fatal(1, "%s: FAIL, watchdog expired", NAME);
  end

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // Weight an intensity, rounding half to even at bit 16
  function automatic longint weigh(input longint intensity, input longint eigenvalue);
    longint product;
    longint quotient;
    longint remainder;
    product = intensity * eigenvalue;
    quotient = product >> 16;
    remainder = product & 64'hFFFF;
    if (remainder > 64'h8000 || (remainder == 64'h8000 && quotient[0])) begin
      quotient++;
    end
    return quotient;
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Draw a field part, most of them near full scale
  function automatic logic signed [13:0] field();
    if (draw(4) == 0) begin
      return 14'(int'(draw(16384)) - 8192);
    end
    return draw(2) != 0 ? 14'(8191 - int'(draw(1024))) : 14'(-8192 + int'(draw(1024)));
  endfunction

  // Wait for a cycle that the hold lets through
  task automatic advance();
    do begin
      stall = (int'(draw(100)) < stall_percent);
      @(negedge clk);
    end while (stall);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      state = seed;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    for (int lane = 0; lane < LANES; lane++) begin
      fft_re[lane] = '0;
      fft_im[lane] = '0;
    end

    // Reset and load the eigenvalues, kernel 0 at full weight
    repeat (4) @(negedge clk);
    reset = 1'b0;
    eigenvalues[15:0] = 16'hFFFF;
    for (int kernel = 1; kernel < 8; kernel++) begin
      eigenvalues[16 * kernel +: 16] = 16'(32768 + draw(32768));
    end
    capture_config = 1'b1;
    @(negedge clk);
    capture_config = 1'b0;
    @(negedge clk);

    // Render four inverse rounds of pass-2 output, eight groups of 128
    for (int round = 0; round < ROUNDS; round++) begin
      output_round = ROUND_BITS'(round);
      output_first = (round == 0);
      output_last = (round == ROUNDS - 1);
      repeat (3) @(negedge clk);
      for (int sample = 0; sample < 1024; sample++) begin
        int address;
        int slot;
        fft_valid = 1'b1;
        fft_group = 4'(8 + sample / 128);
        fft_index = 7'(sample % 128);
        address = 32 * (sample / 128) + int'(bitrev5(fft_index[6:2]));
        slot = sample % 4;
        if (round == 0) begin
          expected[address][slot] = 0;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          longint intensity;
          int     kernel;
          fft_re[lane] = field();
          fft_im[lane] = field();
          intensity = longint'(fft_re[lane]) * fft_re[lane] + longint'(fft_im[lane]) * fft_im[lane];
          kernel = round * LANES + lane;

          // Feed a lane without a kernel a full field too, which must add nothing
          if (kernel < 8) begin
            expected[address][slot] += weigh(intensity, longint'(eigenvalues[16 * kernel +: 16]));
          end else if (intensity != 0) begin
            absent_fields++;
          end
        end
        if (expected[address][slot] > SATURATED) begin
          expected[address][slot] = SATURATED;
        end
        advance();
      end
      fft_valid = 1'b0;
      repeat (24) advance();
    end
    stall = 1'b0;
    repeat (16) @(negedge clk);

    // Drain every word and compare its four sums
    drain_active = 1'b1;
    for (int address = 0; address < 256; address++) begin
      drain_read = 1'b1;
      drain_address = 8'(address);
      @(negedge clk);
      drain_read = 1'b0;
      repeat (READ_LATENCY + 1) @(negedge clk);
      for (int slot = 0; slot < 4; slot++) begin
        longint got;
        got = longint'(accumulator_data[32 * slot +: 32]);
        checked++;
        if (expected[address][slot] >= (64'd1 << 26)) begin
          high_sums++;
        end
        if (got != expected[address][slot]) begin
          errors++;
          if (errors <= 10) begin
            $display("%s: word %0d slot %0d: got %0d, expected %0d", NAME, address, slot, got,
                     expected[address][slot]);
          end
        end
      end
    end
    drain_active = 1'b0;

    if (errors == 0 && checked == 1024 && high_sums > 0 && (absent_fields > 0) == (LANES * ROUNDS > 8)) begin
      $display("%s: PASS, %0d sums checked, %0d of them at 2^26 or more, %0d fields without a kernel", NAME, checked,
               high_sums, absent_fields);
    end else begin
      $display("%s: FAIL, %0d mismatching sums of %0d checked, %0d of them at 2^26 or more, %0d fields without a kernel",
               NAME, errors, checked, high_sums, absent_fields);
      $fatal(1, "%s: FAIL", NAME);
    end
    $finish;
  end

endmodule
