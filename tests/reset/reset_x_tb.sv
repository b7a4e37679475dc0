// Reset from unknown state testbench

`timescale 1ns/1ps

// Module of the netlist under test, written by the script
`include "design_top.svh"

module reset_x_tb;

  localparam realtime CLK_PERIOD = 1.0;
  localparam realtime HCLK_PERIOD = 4.0;
  localparam realtime AHB_DELAY = 1.0;
  localparam int RESET_HCLK_CYCLES = 8;
  localparam int CHECK_HCLK_CYCLES = 150;
  localparam int STATUS = 16'h0004;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;
  localparam int PRINTED = 10;

  logic clk = 1'bx;
  logic hclk = 1'bx;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic ahb_sel = 1'b0;
  logic [15:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = '0;
  logic data_phase = 1'b0;
  wire ahb_ready;
  wire ahb_readyout;
  wire ahb_resp;
  wire [31:0] ahb_rdata;
  wire tile_in_ready;
  wire image_out_valid;
  wire [63:0] image_out_data;
  wire [7:0] scan_out;

  `DESIGN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .tile_in_valid(1'b0),
    .tile_in_ready(tile_in_ready),
    .tile_in_data(64'd0),
    .image_out_valid(image_out_valid),
    .image_out_ready(1'b1),
    .image_out_data(image_out_data),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_wdata(32'd0),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // Return the slave's own ready in its data phase, as the bus does
  assign ahb_ready = data_phase ? ahb_readyout : 1'b1;

  // Start both clocks from unknown
  initial begin
    #0.5 clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    #0.5 hclk = 1'b0;
    forever #(HCLK_PERIOD / 2) hclk = ~hclk;
  end

  // Watch the control outputs once both resets are released
  bit checking = 1'b0;
  int clk_checks = 0;
  int hclk_checks = 0;
  int unknown = 0;
  int unknown_ready = 0;
  int unknown_valid = 0;
  int unknown_scan = 0;
  int unknown_readyout = 0;
  int unknown_resp = 0;
  logic [7:0] unknown_chains = '0;

  always @(negedge clk) begin
    if (checking) begin
      clk_checks++;
      unknown_ready += $isunknown(tile_in_ready);
      unknown_valid += $isunknown(image_out_valid);
      unknown_scan += $isunknown(scan_out);
      for (int chain = 0; chain < 8; chain++) begin
        unknown_chains[chain] |= $isunknown(scan_out[chain]);
      end
      if ($isunknown({tile_in_ready, image_out_valid, scan_out})) begin
        unknown++;
        if (unknown <= PRINTED) begin
          $display("check at %t: tile_in_ready %b, image_out_valid %b, scan_out %b",
                   $realtime, tile_in_ready, image_out_valid, scan_out);
        end
      end
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      hclk_checks++;
      unknown_readyout += $isunknown(ahb_readyout);
      unknown_resp += $isunknown(ahb_resp);
      if ($isunknown({ahb_readyout, ahb_resp})) begin
        unknown++;
        if (unknown <= PRINTED) begin
          $display("check at %t: ahb_readyout %b, ahb_resp %b", $realtime, ahb_readyout, ahb_resp);
        end
      end
    end
  end

  // Read one register and return its data, or fail the read
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output bit good);
    int waits;
    ahb_sel <= 1'b1;
    ahb_trans <= 2'b10;
    ahb_addr <= address;
    ahb_write <= 1'b0;
    ahb_size <= 3'b010;
    @(posedge hclk);
    #(AHB_DELAY);
    ahb_sel <= 1'b0;
    ahb_trans <= 2'b00;
    data_phase <= 1'b1;
    waits = 0;
    good = 1'b0;
    forever begin
      @(posedge hclk);
      if (ahb_readyout === 1'b1) begin
        data = ahb_rdata;
        good = (ahb_resp === 1'b0) && !$isunknown(ahb_rdata);
        break;
      end
      waits++;
      if (waits > 16) begin
        data = 'x;
        break;
      end
    end
    #(AHB_DELAY);
    data_phase <= 1'b0;
    $display("read 0x%04h: data %h, response %b, %0d wait states", address, data, ahb_resp, waits);
  endtask

  initial begin
    logic [31:0] first_status;
    logic [31:0] last_status;
    bit first_good;
    bit last_good;

    $timeformat(-9, 1, " ns", 0);

    // Hold both resets with both clocks running
    $display("reset for %0d hclk cycles from unknown state", RESET_HCLK_CYCLES);
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);

    // Release the core reset between edges and the fabric reset after an hclk edge
    #(AHB_DELAY + 0.3);
    rst_n = 1'b1;
    @(posedge hclk);
    #(AHB_DELAY);
    hresetn = 1'b1;
    checking = 1'b1;
    $display("reset released at %t", $realtime);

    // Read STATUS in the first hclk cycle after release, and again once idle
    read_register(STATUS, first_status, first_good);
    repeat (CHECK_HCLK_CYCLES) @(posedge hclk);
    #(AHB_DELAY);
    read_register(STATUS, last_status, last_good);
    repeat (2) @(posedge hclk);
    checking = 1'b0;

    // Judge
    $display("checked %0d clk and %0d hclk cycles, %0d with an unknown output", clk_checks, hclk_checks, unknown);
    $display("unknown cycles: tile_in_ready %0d, image_out_valid %0d, ahb_readyout %0d, ahb_resp %0d, scan_out %0d (chains %b)",
             unknown_ready, unknown_valid, unknown_readyout, unknown_resp, unknown_scan, unknown_chains);
    if (unknown == 0 && first_good && last_good && last_status === STATUS_IDLE) begin
      $display("RESET PASS");
    end else begin
      $error("RESET FAIL: %0d unknown, first read %s, last read %h (expected %h)", unknown,
             first_good ? "answered" : "failed", last_status, STATUS_IDLE);
    end
    $finish;
  end

endmodule
