// Mask spectrum broadcast testbench

`timescale 1ns / 1ps

module mask_spectrum_tb;

  localparam int PASSES = 3;
  localparam int SAMPLES = 1024;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic stall = 1'b0;
  logic test_mode = 1'b0;
  logic inverse_start = 1'b0;
  logic [1:0] inverse_kernel = '0;
  logic mask_valid;
  logic mask_first;
  logic [1:0] mask_slot;
  logic signed [13:0] mask_re;
  logic signed [13:0] mask_im;
  logic kernel_read;
  logic [7:0] kernel_address;

  logic [127:0] spectrum [64];
  int stall_percent = 0;
  int samples = 0;
  int sample_errors = 0;
  int reads = 0;
  int read_errors = 0;
  int held_cycles = 0;
  int unsigned state = 32'd9;

  mask_spectrum dut (
    .clk           (clk),
    .reset         (reset),
    .stall         (stall),
    .test_mode     (test_mode),
    .inverse_start (inverse_start),
    .inverse_kernel(inverse_kernel),
    .output_forward(1'b0),
    .fft_valid     (1'b0),
    .fft_group     (4'd0),
    .fft_index     (7'd0),
    .fft_re        (14'sd0),
    .fft_im        (14'sd0),
    .mask_valid    (mask_valid),
    .mask_first    (mask_first),
    .mask_slot     (mask_slot),
    .mask_re       (mask_re),
    .mask_im       (mask_im),
    .kernel_read   (kernel_read),
    .kernel_address(kernel_address)
  );

  always #0.5 clk = ~clk;

  initial begin
    #200000;
    $fatal(1, "mask_spectrum_tb: FAIL, watchdog expired");
  end

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // Sample k of a pass: group, row and slot, zero out of band
  function automatic bit in_band(input int k);
    int group;
    int row;
    group = k / 128;
    row = (k % 128) / 4;
    return (group / 4) % 2 == (group / 2) % 2 && row / 16 == (row / 8) % 2;
  endfunction

  function automatic int word_of(input int k);
    return 4 * ((k % 128) / 4 % 16) + (k / 128) % 4;
  endfunction

  // Words of the in-band reads, in the order of a pass
  int read_words [$];

  initial begin
    for (int k = 0; k < SAMPLES; k += 4) begin
      if (in_band(k)) begin
        read_words.push_back(word_of(k));
      end
    end
  end

  // Take samples and kernel reads at the edges that the hold lets through, as the lanes do
  always @(posedge clk) begin
    if (!reset && !stall) begin
      if (mask_valid) begin
        int k;
        logic signed [13:0] expected_re;
        logic signed [13:0] expected_im;
        k = samples % SAMPLES;
        expected_re = in_band(k) ? spectrum[word_of(k)][32 * (k % 4) +: 14] : 14'sd0;
        expected_im = in_band(k) ? spectrum[word_of(k)][32 * (k % 4) + 16 +: 14] : 14'sd0;
        if (mask_re !== expected_re || mask_im !== expected_im || mask_slot !== 2'(k % 4)
            || mask_first !== (k % 128 == 0)) begin
          sample_errors++;
          if (sample_errors <= 10) begin
            $display("mask_spectrum_tb: sample %0d: got (%0d, %0d) slot %0d first %b, expected (%0d, %0d)", samples,
                     mask_re, mask_im, mask_slot, mask_first, expected_re, expected_im);
          end
        end
        samples++;
      end
      if (kernel_read) begin
        logic [7:0] expected_address;
        expected_address = {2'(reads / 64), 6'(read_words[reads % 64])};
        if (kernel_address !== expected_address) begin
          read_errors++;
          if (read_errors <= 10) begin
            $display("mask_spectrum_tb: kernel read %0d at %h, expected %h", reads, kernel_address, expected_address);
          end
        end
        reads++;
      end
    end
  end

  // Wait for a cycle that the hold lets through
  task automatic advance();
    do begin
      stall = (int'(draw(100)) < stall_percent);
      if (stall && mask_valid) begin
        held_cycles++;
      end
      @(negedge clk);
    end while (stall);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      state = seed;
    end
    void'($value$plusargs("stall=%d", stall_percent));

    // Fill the spectrum macro, 64 words of four samples
    for (int word = 0; word < 64; word++) begin
      spectrum[word] = {draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF), draw(32'hFFFF_FFFF)};
      dut.u_ram.u_macro.memory[word] = spectrum[word];
    end
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (4) @(negedge clk);

    // Broadcast the spectrum once for each kernel slot
    for (int pass = 0; pass < PASSES; pass++) begin
      inverse_kernel = 2'(pass);
      inverse_start = 1'b1;
      advance();
      inverse_start = 1'b0;
      repeat (SAMPLES + 40) advance();
    end
    stall = 1'b0;
    repeat (8) @(negedge clk);

    if (sample_errors == 0 && samples == PASSES * SAMPLES && read_errors == 0 && reads == PASSES * read_words.size()
        && (stall_percent == 0 || held_cycles > 0)) begin
      $display("mask_spectrum_tb: PASS, %0d samples and %0d kernel reads checked, %0d held cycles with a sample offered",
               samples, reads, held_cycles);
    end else begin
      $display("mask_spectrum_tb: FAIL, %0d wrong samples of %0d (%0d expected), %0d wrong kernel reads of %0d, %0d held cycles with a sample offered",
               sample_errors, samples, PASSES * SAMPLES, read_errors, reads, held_cycles);
      $fatal(1, "mask_spectrum_tb: FAIL");
    end
    $finish;
  end

endmodule
