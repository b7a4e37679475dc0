// FFT pipeline unit testbench

`timescale 1ns / 1ps

module fft_pipeline_tb;

  localparam int FFT_LATENCY = 135;
  localparam int GROUP = 128;
  localparam int GROUPS = 8;
  localparam int SAMPLES = GROUP * GROUPS;
  localparam int MAX_EDGES = 32768;
  localparam int NONE = -1;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic advance = 1'b1;
  logic test_mode = 1'b0;
  logic in_valid = 1'b0;
  logic in_first = 1'b0;
  logic in_inverse = 1'b0;
  logic signed [13:0] in_re = '0;
  logic signed [13:0] in_im = '0;
  logic out_valid;
  logic out_first;
  logic signed [13:0] out_re;
  logic signed [13:0] out_im;

  logic [31:0] stream_in [SAMPLES];
  logic [31:0] forward_out [SAMPLES];
  logic [31:0] inverse_out [SAMPLES];

  // Sample taken at each advancing edge: direction, group and index, or NONE.
  // A reset drops every sample taken before it.
  int record [MAX_EDGES];
  int edges = 0;
  int in_tag = NONE;
  int last_checked = NONE;
  int checked = 0;
  int errors = 0;
  int dropped = 0;
  int sent = 0;
  int first_live = 0;
  bit taken;
  int unsigned state = 32'd1;

  fft_pipeline dut (
    .clk       (clk),
    .reset     (reset),
    .advance   (advance),
    .test_mode (test_mode),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_inverse(in_inverse),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #200000;
    $fatal(1, "fft_pipeline_tb: FAIL, watchdog expired after %0d advancing cycles", edges);
  end

  // Draw from a xorshift generator, so runs repeat in any simulator
  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // Compare the outputs with the sample taken FFT_LATENCY advancing edges ago
  task automatic check();
    int source;
    int expected_index;
    logic [31:0] word;
    source = NONE;
    if (edges - FFT_LATENCY >= first_live) begin
      source = record[edges - FFT_LATENCY];
    end
    if (source == NONE) begin
      if (out_valid !== 1'b0 || out_first !== 1'b0) begin
        errors++;
        if (errors <= 10) begin
          $display("fft_pipeline_tb: output valid %b first %b where none is due (edge %0d)",
                   out_valid, out_first, edges);
        end
      end
      return;
    end
    expected_index = source % SAMPLES;
    word = (source >= SAMPLES) ? inverse_out[expected_index] : forward_out[expected_index];
    if (out_valid !== 1'b1 || out_first !== (expected_index % GROUP == 0) ||
        out_re !== word[13:0] || out_im !== word[29:16]) begin
      errors++;
      if (errors <= 10) begin
        $display("fft_pipeline_tb: %s group %0d sample %0d: got valid %b first %b (%0d, %0d), expected (%0d, %0d)",
                 (source >= SAMPLES) ? "inverse" : "forward", expected_index / GROUP,
                 expected_index % GROUP, out_valid, out_first, out_re, out_im,
                 $signed(word[13:0]), $signed(word[29:16]));
      end
    end
    if (edges - FFT_LATENCY != last_checked) begin
      checked++;
      last_checked = edges - FFT_LATENCY;
    end
  endtask

  // Run one cycle with the inputs as set, then check the outputs
  task automatic cycle();
    @(posedge clk);
    taken = advance;
    if (reset) begin
      for (int edge_index = first_live; edge_index < edges; edge_index++) begin
        if (record[edge_index] != NONE && edge_index + FFT_LATENCY > edges) begin
          dropped++;
        end
      end
    end
    if (advance) begin
      if (edges == MAX_EDGES) begin
        $fatal(1, "fft_pipeline_tb: FAIL, run longer than %0d advancing cycles", MAX_EDGES);
      end
      record[edges] = (reset || !in_valid) ? NONE : in_tag;
      if (record[edges] != NONE) begin
        sent++;
      end
      edges++;
    end
    if (reset) begin
      first_live = edges;
    end
    @(negedge clk);
    check();
  endtask

  // Hold the inputs until an advancing cycle takes them, stalling a quarter of cycles
  task automatic offer();
    do begin
      advance = (draw(4) != 0);
      cycle();
    end while (!taken);
  endtask

  task automatic idle(input int length);
    for (int count = 0; count < length; count++) begin
      in_valid = 1'b0;
      in_first = (draw(32) == 0);
      in_inverse = draw(2) != 0;
      in_re = 14'(draw(16384));
      in_im = 14'(draw(16384));
      in_tag = NONE;
      offer();
    end
  endtask

  // Send one group, or its first samples when cut short
  task automatic send_group(input int group, input bit inverse, input int length);
    for (int index = 0; index < length; index++) begin
      in_valid = 1'b1;
      in_first = (index == 0);
      in_inverse = inverse;
      in_re = stream_in[group * GROUP + index][13:0];
      in_im = stream_in[group * GROUP + index][29:16];
      in_tag = (inverse ? SAMPLES : 0) + group * GROUP + index;
      offer();
    end
  endtask

  // Pick a gap: mostly none or short, sometimes longer than a group
  function automatic int gap();
    int unsigned choice;
    choice = draw(10);
    if (choice < 4) begin
      return 0;
    end
    if (choice < 7) begin
      return 1 + draw(8);
    end
    if (choice < 9) begin
      return 9 + draw(132);
    end
    return 141 + draw(160);
  endfunction

  task automatic send_pass(input bit inverse, input bit random_gaps);
    for (int group = 0; group < GROUPS; group++) begin
      if (group > 0 && random_gaps) begin
        idle(gap());
      end
      send_group(group, inverse, GROUP);
    end
  endtask

  task automatic apply_reset(input int length);
    in_valid = 1'b0;
    in_first = 1'b0;
    in_tag = NONE;
    reset = 1'b1;
    for (int count = 0; count < length; count++) begin
      advance = (draw(4) != 0);
      cycle();
    end
    reset = 1'b0;
  endtask

  initial begin
    int seed;
    int expected;
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      state = seed;
    end
    $readmemh("tests/cases/fft_stream/in.hex", stream_in);
    $readmemh("tests/cases/fft_stream/fwd.hex", forward_out);
    $readmemh("tests/cases/fft_stream/inv.hex", inverse_out);
    for (int edge_index = 0; edge_index < MAX_EDGES; edge_index++) begin
      record[edge_index] = NONE;
    end
    $display("fft_pipeline_tb: seed %0d, latency %0d advancing cycles", state, FFT_LATENCY);

    // Start from reset
    @(negedge clk);
    apply_reset(3);

    // Run forward and inverse passes back to back
    $display("fft_pipeline_tb: forward pass, then inverse pass, random gaps");
    send_pass(1'b0, 1'b1);
    send_pass(1'b1, 1'b1);

    // Reset in mid-stream
    idle(gap());
    send_pass_cut(1'b0);

    // Run passes without gaps, then with gaps
    $display("fft_pipeline_tb: inverse pass without gaps, then forward pass with gaps");
    idle(gap());
    send_pass(1'b1, 1'b0);
    send_pass(1'b0, 1'b1);

    // Drain the pipeline and check that it stays quiet
    idle(FFT_LATENCY + 200);

    expected = sent - dropped;
    if (errors == 0 && checked == expected && checked > 0) begin
      $display("fft_pipeline_tb: PASS, %0d samples checked, %0d dropped by the reset", checked, dropped);
    end else begin
      $display("fft_pipeline_tb: FAIL, %0d mismatching cycles, %0d samples checked of %0d", errors, checked, expected);
      $fatal(1, "fft_pipeline_tb: FAIL");
    end
    $finish;
  end

  // Cut a forward pass with a reset while earlier groups are in flight
  task automatic send_pass_cut(input bit inverse);
    int cut;
    cut = 20 + draw(100);
    $display("fft_pipeline_tb: reset during group 3 at sample %0d", cut);
    for (int group = 0; group < 3; group++) begin
      send_group(group, inverse, GROUP);
    end
    send_group(3, inverse, cut);
    apply_reset(1 + draw(3));
  endtask

endmodule
