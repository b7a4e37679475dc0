// Corner turn testbench

`timescale 1ns / 1ps

module corner_turn_tb;

  // Cycles from the first pass-2 sample to the first pass-2 FFT output
  localparam int FFT_DELAY = 160;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic stall = 1'b0;
  logic test_mode = 1'b0;
  logic fft_valid = 1'b0;
  logic fft_first = 1'b0;
  logic signed [13:0] fft_re = '0;
  logic signed [13:0] fft_im = '0;
  logic [3:0] fft_group;
  logic [6:0] fft_index;
  logic pass1_written;
  logic pass2_start = 1'b0;
  logic sample_valid;
  logic sample_first;
  logic signed [13:0] sample_re;
  logic signed [13:0] sample_im;

  logic signed [13:0] pass1_re [32][32];
  logic signed [13:0] pass1_im [32][32];
  logic last_word_shown = 1'b0;
  logic written_expected = 1'b0;
  int stall_percent = 0;
  int samples = 0;
  int sample_errors = 0;
  int written_errors = 0;
  int unsigned state = 32'd5;

  corner_turn dut (
    .clk          (clk),
    .reset        (reset),
    .stall        (stall),
    .test_mode    (test_mode),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_group    (fft_group),
    .fft_index    (fft_index),
    .pass1_written(pass1_written),
    .pass2_start  (pass2_start),
    .sample_valid (sample_valid),
    .sample_first (sample_first),
    .sample_re    (sample_re),
    .sample_im    (sample_im)
  );

  always #0.5 clk = ~clk;

  initial begin
    #200000;
    $fatal(1, "corner_turn_tb: FAIL, watchdog expired");
  end

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // Start pass 2 as the sequencer does, from the write of index 3 of the
  // last group: the written flag one cycle later, the start one after that
  always_ff @(posedge clk) begin
    if (reset) begin
      written_expected <= 1'b0;
      pass2_start      <= 1'b0;
    end else if (!stall) begin
      written_expected <= last_word_shown;
      pass2_start      <= written_expected;
    end
  end

  // Compare the written flag and every pass-2 sample at the edges that advance
  always @(posedge clk) begin
    if (!reset && !stall) begin
      if (pass1_written !== written_expected) begin
        written_errors++;
        if (written_errors <= 5) begin
          $display("corner_turn_tb: pass1_written %b at %0t, expected %b", pass1_written, $time, written_expected);
        end
      end
      if (sample_valid) begin
        int column;
        int row;
        column = 4 * (samples / 128) + samples % 4;
        row = (samples % 128) / 4;
        if (sample_re !== pass1_re[row][column] || sample_im !== pass1_im[row][column]
            || sample_first !== (samples % 128 == 0)) begin
          sample_errors++;
          if (sample_errors <= 10) begin
            $display("corner_turn_tb: sample %0d (transform %0d, input %0d): got (%0d, %0d) first %b, expected (%0d, %0d)",
                     samples, column, row, sample_re, sample_im, sample_first, pass1_re[row][column],
                     pass1_im[row][column]);
          end
        end
        samples++;
      end
    end
  end

  // Wait for a cycle that the hold lets through
  task automatic advance();
    do begin
      stall = (int'(draw(100)) < stall_percent);
      @(negedge clk);
    end while (stall);
  endtask

  // Drive one FFT output group, four transforms interleaved in bit-reversed order
  task automatic drive_group(input int group, input bit pass1);
    for (int index = 0; index < 128; index++) begin
      int transform;
      int bin;
      transform = 4 * group + index % 4;
      bin = int'(bitrev5(5'(index / 4)));
      fft_valid = 1'b1;
      fft_first = (index == 0);
      if (pass1) begin
        fft_re = pass1_re[transform][bin];
        fft_im = pass1_im[transform][bin];
      end else begin
        fft_re = 14'(draw(16384));
        fft_im = 14'(draw(16384));
      end
      last_word_shown = pass1 && group == 7 && index == 99;
      advance();
    end
    fft_valid = 1'b0;
    fft_first = 1'b0;
    last_word_shown = 1'b0;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      state = seed;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    $display("corner_turn_tb: seed %0d, hold in %0d%% of cycles", state, stall_percent);
    for (int transform = 0; transform < 32; transform++) begin
      for (int bin = 0; bin < 32; bin++) begin
        pass1_re[transform][bin] = 14'(draw(16384));
        pass1_im[transform][bin] = 14'(draw(16384));
      end
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // Pass 1 back to back, then the pass-2 output, which is not written
    for (int group = 0; group < 8; group++) begin
      drive_group(group, 1'b1);
    end
    while (samples == 0) begin
      advance();
    end
    repeat (FFT_DELAY) advance();
    for (int group = 8; group < 16; group++) begin
      drive_group(group, 1'b0);
    end
    repeat (32) advance();
    stall = 1'b0;
    @(negedge clk);

    if (samples == 1024 && sample_errors == 0 && written_errors == 0) begin
      $display("corner_turn_tb: PASS, %0d pass-2 samples checked", samples);
    end else begin
      $display("corner_turn_tb: FAIL, %0d wrong pass-2 samples of %0d, %0d wrong cycles of pass1_written",
               sample_errors, samples, written_errors);
      $fatal(1, "corner_turn_tb: FAIL");
    end
    $finish;
  end

endmodule
