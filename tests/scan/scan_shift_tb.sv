// Scan shift testbench

`timescale 1ns/1ps

// Module of the netlist under test, written by the script
`include "design_top.svh"

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int WALK = 32;
  localparam int ALTERNATE = 64;
  localparam int PRINTED = 10;
  localparam int SNAPSHOT_EVERY = 64;
  localparam realtime HALF_PERIOD = 5.0;

  logic clk = 1'bx;
  logic hclk = 1'bx;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire tile_in_ready;
  wire image_out_valid;
  wire [63:0] image_out_data;
  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;

  `DESIGN_TOP dut (
    .clk(clk),
    .rst_n(1'b1),
    .hclk(hclk),
    .hresetn(1'b1),
    .tile_in_valid(1'b0),
    .tile_in_ready(tile_in_ready),
    .tile_in_data(64'd0),
    .image_out_valid(image_out_valid),
    .image_out_ready(1'b0),
    .image_out_data(image_out_data),
    .ahb_sel(1'b0),
    .ahb_addr(16'd0),
    .ahb_trans(2'd0),
    .ahb_write(1'b0),
    .ahb_size(3'd0),
    .ahb_wdata(32'd0),
    .ahb_ready(1'b1),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Flop outputs in chain order, and length of each chain
  `include "scan_probes.svh"

  int length [CHAINS];
  int longest;
  int pattern_length;
  int cycles;
  bit pattern [CHAINS][];
  int output_errors [CHAINS];
  int unknown_outputs [CHAINS];
  int state_errors [CHAINS];
  int checked [CHAINS];
  int first_known [CHAINS];

  // Fill each chain's pattern: a walking one, alternating bits, then pseudo-random bits
  task automatic make_patterns();
    bit [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[pattern_length];
      state = 32'h2545_f491 + chain * 32'h9e37_79b9;
      for (int t = 0; t < pattern_length; t++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (t < WALK) begin
          pattern[chain][t] = (t == 0);
        end else if (t < WALK + ALTERNATE) begin
          pattern[chain][t] = t[0];
        end else begin
          pattern[chain][t] = state[0];
        end
      end
    end
  endtask

  // Every SDFH stage inverts, so flop k holds bit t-1-k inverted k+1 times after t edges
  function automatic logic expected_bit(int chain, int position, int cycle);
    int index;
    index = cycle - 1 - position;
    if (index < 0 || index >= pattern_length) begin
      return 1'bx;
    end
    return pattern[chain][index] ^ ((position + 1) % 2);
  endfunction

  // Compare one chain's scan output
  task automatic check_output(int chain, int cycle);
    logic expected;
    logic actual;
    actual = scan_out[chain];
    if (first_known[chain] < 0 && !$isunknown(actual)) begin
      first_known[chain] = cycle;
    end
    if (cycle < length[chain] || cycle >= length[chain] + pattern_length) begin
      return;
    end
    expected = expected_bit(chain, length[chain] - 1, cycle);
    checked[chain]++;
    if ($isunknown(actual)) begin
      unknown_outputs[chain]++;
      if (unknown_outputs[chain] <= PRINTED) begin
        $display("chain %0d output unknown at cycle %0d", chain, cycle);
      end
    end else if (actual !== expected) begin
      output_errors[chain]++;
      if (output_errors[chain] <= PRINTED) begin
        $display("chain %0d output %b at cycle %0d, expected %b", chain, actual, cycle, expected);
      end
    end
  endtask

  // Compare every flop of one chain against the listed order
  task automatic check_state(int chain, int cycle);
    logic expected;
    logic actual;
    for (int position = 0; position < length[chain]; position++) begin
      expected = expected_bit(chain, position, cycle);
      if (expected === 1'bx) begin
        continue;
      end
      actual = flop_state(chain, position);
      if (actual !== expected) begin
        state_errors[chain]++;
        if (state_errors[chain] <= PRINTED) begin
          $display("chain %0d flop %0d holds %b at cycle %0d, expected %b", chain, position, actual, cycle, expected);
        end
      end
    end
  endtask

  initial begin
    int failed;

    // Read the chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = listed_length(chain);
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      first_known[chain] = -1;
    end

    // Size the pattern so that its pseudo-random part fills the longest chain
    pattern_length = WALK + ALTERNATE + longest + SNAPSHOT_EVERY;
    cycles = longest + pattern_length;
    make_patterns();
    $display("shifting %0d cycles of %0d ns, pattern of %0d bits, longest chain %0d",
             cycles, int'(2 * HALF_PERIOD), pattern_length, longest);

    // Start the clocks from unknown, as the flops see at power-up
    #1 clk = 1'b0;
    hclk = 1'b0;

    // Shift, with both clocks low while outputs are checked and inputs change
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, cycle);
        if (cycle % SNAPSHOT_EVERY == 0 || cycle == cycles - 1) begin
          check_state(chain, cycle);
        end
        scan_in[chain] = cycle < pattern_length ? pattern[chain][cycle] : 1'b0;
      end
      if (cycle % 1000 == 0) begin
        $display("cycle %0d of %0d", cycle, cycles);
      end
      #(HALF_PERIOD) clk = 1'b1;
      hclk = 1'b1;
      #(HALF_PERIOD) clk = 1'b0;
      hclk = 1'b0;
    end

    // Summarize each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, first known output at cycle %0d, %0d bits checked, %0d wrong, %0d unknown, %0d flop states wrong",
               chain, length[chain], first_known[chain], checked[chain], output_errors[chain],
               unknown_outputs[chain], state_errors[chain]);
      if (first_known[chain] != length[chain] || checked[chain] != pattern_length
          || output_errors[chain] != 0 || unknown_outputs[chain] != 0 || state_errors[chain] != 0) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
