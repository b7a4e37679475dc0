// Complex multiplier unit testbench

`timescale 1ns / 1ps

module complex_multiplier_tb;

  localparam int LATENCY = 3;
  localparam int VECTORS = 20000;
  localparam int MAX_EDGES = 65536;
  localparam int NONE = -1;

  logic clk = 1'b0;
  logic advance = 1'b0;
  logic signed [13:0] a_re = '0;
  logic signed [13:0] a_im = '0;
  logic signed [13:0] w_re = '0;
  logic signed [13:0] w_im = '0;
  logic signed [13:0] z_re;
  logic signed [13:0] z_im;

  logic [13:0] vectors [VECTORS * 6];
  int record [MAX_EDGES];
  int edges = 0;
  int checked = 0;
  int last_checked = NONE;
  int errors = 0;
  int unsigned state = 32'd1;

  complex_multiplier dut (
    .clk      (clk),
    .test_mode(1'b0),
    .advance  ({3{advance}}),
    .a_re     (a_re),
    .a_im     (a_im),
    .w_re     (w_re),
    .w_im     (w_im),
    .z_re     (z_re),
    .z_im     (z_im)
  );

  always #0.5 clk = ~clk;

  // Stop a hung run
  initial begin
    #500000;
    $fatal(1, "complex_multiplier_tb: FAIL, watchdog expired");
  end

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // Compare z with the product of the operands taken LATENCY advancing edges ago
  task automatic check();
    int source;
    if (edges < LATENCY) begin
      return;
    end
    source = record[edges - LATENCY];
    if (source == NONE) begin
      return;
    end
    if (edges - LATENCY != last_checked) begin
      checked++;
      last_checked = edges - LATENCY;
    end
    if (z_re !== vectors[6 * source + 4] || z_im !== vectors[6 * source + 5]) begin
      errors++;
      if (errors <= 10) begin
        $display("complex_multiplier_tb: vector %0d: got (%0d, %0d), expected (%0d, %0d)", source,
                 z_re, z_im, $signed(vectors[6 * source + 4]), $signed(vectors[6 * source + 5]));
      end
    end
  endtask

  initial begin
    string path;
    int seed;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "complex_multiplier_tb: FAIL, no +vectors=FILE given");
    end
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      state = seed;
    end
    $readmemh(path, vectors);
    $display("complex_multiplier_tb: %0d vectors from %s, seed %0d", VECTORS, path, state);

    // Offer each vector until an advancing cycle takes it, stalling a quarter of cycles
    @(negedge clk);
    for (int index = 0; index < VECTORS + LATENCY; index++) begin
      if (index < VECTORS) begin
        a_re = vectors[6 * index];
        a_im = vectors[6 * index + 1];
        w_re = vectors[6 * index + 2];
        w_im = vectors[6 * index + 3];
      end
      do begin
        advance = (draw(4) != 0);
        @(posedge clk);
        if (advance) begin
          record[edges] = (index < VECTORS) ? index : NONE;
          edges++;
        end
        @(negedge clk);
        check();
      end while (!advance);
    end

    if (errors == 0 && checked == VECTORS) begin
      $display("complex_multiplier_tb: PASS, %0d products checked", checked);
    end else begin
      $display("complex_multiplier_tb: FAIL, %0d mismatching cycles, %0d products checked of %0d",
               errors, checked, VECTORS);
      $fatal(1, "complex_multiplier_tb: FAIL");
    end
    $finish;
  end

endmodule
