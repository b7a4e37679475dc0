// Corner turn equivalence check

module corner_turn_check #(
  parameter TEST_MODE_FREE = 0
) (
  output wire trigger
);

  // Toggle clk at every step
  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  // Share every other input, the macro's read data included
  (* anyseq *) wire         reset;
  (* anyseq *) wire         stall;
  (* anyseq *) wire         test_mode_free;
  (* anyseq *) wire         fft_valid;
  (* anyseq *) wire         fft_first;
  (* anyseq *) wire [13:0]  fft_re;
  (* anyseq *) wire [13:0]  fft_im;
  (* anyseq *) wire         pass2_start;
  (* anyseq *) wire [127:0] macro_read_data;

  // Hold test_mode low unless told otherwise, as in functional use
  wire test_mode = TEST_MODE_FREE ? test_mode_free : 1'b0;

  wire [3:0]   gold_group, gate_group;
  wire [6:0]   gold_index, gate_index;
  wire         gold_written, gate_written;
  wire         gold_valid, gate_valid;
  wire         gold_first, gate_first;
  wire [13:0]  gold_re, gate_re;
  wire [13:0]  gold_im, gate_im;
  wire         gold_macro_clk, gate_macro_clk;
  wire         gold_enable, gate_enable;
  wire         gold_write, gate_write;
  wire [7:0]   gold_address, gate_address;
  wire [127:0] gold_write_data, gate_write_data;

  corner_turn_gold gold (
    .clk                 (clk),
    .reset               (reset),
    .stall               (stall),
    .test_mode           (test_mode),
    .fft_valid           (fft_valid),
    .fft_first           (fft_first),
    .fft_re              (fft_re),
    .fft_im              (fft_im),
    .fft_group           (gold_group),
    .fft_index           (gold_index),
    .pass1_written       (gold_written),
    .pass2_start         (pass2_start),
    .sample_valid        (gold_valid),
    .sample_first        (gold_first),
    .sample_re           (gold_re),
    .sample_im           (gold_im),
    .\u_ram.macro_clk    (gold_macro_clk),
    .\u_ram.access_q     (gold_enable),
    .\u_ram.write_q      (gold_write),
    .\u_ram.address_q    (gold_address),
    .\u_ram.write_data_q (gold_write_data),
    .\u_ram.macro_data   (macro_read_data)
  );

  corner_turn_gate gate (
    .clk                 (clk),
    .reset               (reset),
    .stall               (stall),
    .test_mode           (test_mode),
    .fft_valid           (fft_valid),
    .fft_first           (fft_first),
    .fft_re              (fft_re),
    .fft_im              (fft_im),
    .fft_group           (gate_group),
    .fft_index           (gate_index),
    .pass1_written       (gate_written),
    .pass2_start         (pass2_start),
    .sample_valid        (gate_valid),
    .sample_first        (gate_first),
    .sample_re           (gate_re),
    .sample_im           (gate_im),
    .\u_ram.macro_clk    (gate_macro_clk),
    .\u_ram.access_q     (gate_enable),
    .\u_ram.write_q      (gate_write),
    .\u_ram.address_q    (gate_address),
    .\u_ram.write_data_q (gate_write_data),
    .\u_ram.macro_data   (macro_read_data)
  );

  // Compare the ports at every step
  wire ports_differ = {gold_group, gold_index, gold_written, gold_valid, gold_first, gold_re, gold_im}
                   != {gate_group, gate_index, gate_written, gate_valid, gate_first, gate_re, gate_im};

  // Compare the macro's clock and controls at every step
  wire controls_differ = {gold_macro_clk, gold_enable, gold_write, gold_address}
                      != {gate_macro_clk, gate_enable, gate_write, gate_address};

  // Compare its write data only where the macro stores it, at a rising edge
  // of its clock with ce_in and we_in high. As every register in the model,
  // the macro takes the values of the step before the edge.
  reg macro_clk_previous = 1'b0;
  reg data_differed = 1'b0;

  always @($global_clock) begin
    macro_clk_previous <= gold_macro_clk;
    data_differed <= gold_enable && gold_write && gold_write_data != gate_write_data;
  end

  wire write_data_differs = gold_macro_clk && !macro_clk_previous && data_differed;

  assign trigger = ports_differ || controls_differ || write_data_differs;

  always @* assert (!trigger);

endmodule
