// FFT butterfly stage

module fft_butterfly_stage #(
  parameter int DELAY       = 64,
  parameter bit ROTATE      = 1'b0,
  parameter bit EARLY_FIRST = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               advance,
  input  logic               test_mode,
  input  logic               in_first,
  input  logic               in_inverse,
  input  logic signed [13:0] in_re,
  input  logic signed [13:0] in_im,
  output logic               out_first,
  output logic               out_inverse,
  output logic signed [13:0] out_re,
  output logic signed [13:0] out_im
);

  localparam int PHASE_BIT = $clog2(DELAY);
  localparam int DEPTH = DELAY - 1;
  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [7:0] IDLE = 8'd128;
  localparam logic [7:0] FIRST_OUT_COUNT = 8'(DELAY - int'(EARLY_FIRST));

  logic [7:0] count;
  logic inverse;
  logic butterfly;
  logic rotate;
  logic signed [13:0] delayed_re;
  logic signed [13:0] delayed_im;
  logic signed [13:0] operand_re;
  logic signed [13:0] operand_im;
  logic signed [13:0] sum_re;
  logic signed [13:0] sum_im;
  logic signed [13:0] difference_re;
  logic signed [13:0] difference_im;
  logic signed [13:0] feed_re;
  logic signed [13:0] feed_im;
  logic [POINTER_WIDTH-1:0] pointer;
  logic [DEPTH-1:0][27:0] entries;
  logic [(1 << POINTER_WIDTH)-1:0][27:0] readable;
  logic [DEPTH-1:0] entry_clk;
  logic [27:0] head;
  logic gated_clk;

  // Count the group position at the input
  // The count rests at IDLE between groups, so the stage passes its delay
  // line through and flushes the last differences while the input waits.
  always_ff @(posedge clk) begin
    if (reset) begin
      count     <= IDLE;
      out_first <= 1'b0;
    end else if (advance) begin
      if (in_first) begin
        count <= 8'd1;
      end else if (!count[7]) begin
        count <= count + 8'd1;
      end
      out_first <= (count == FIRST_OUT_COUNT);
    end
  end

  // Hold the direction of the group
  always_ff @(posedge clk) begin
    if (advance && in_first) begin
      inverse <= in_inverse;
    end
  end

  assign out_inverse = inverse;

  // Decode the phase
  assign butterfly = !count[7] && count[PHASE_BIT];
  assign rotate = ROTATE && butterfly && count[PHASE_BIT+1];

  // Rotate the second operand by -j, or by +j for an inverse group
  always_comb begin
    operand_re = in_re;
    operand_im = in_im;
    if (rotate && !inverse) begin
      operand_re = in_im;
      operand_im = negate_saturate(in_re);
    end
    if (rotate && inverse) begin
      operand_re = negate_saturate(in_im);
      operand_im = in_re;
    end
  end

  // Add and subtract
  assign delayed_re = head[27:14];
  assign delayed_im = head[13:0];
  assign sum_re = halve(15'(delayed_re) + 15'(operand_re));
  assign sum_im = halve(15'(delayed_im) + 15'(operand_im));
  assign difference_re = halve(15'(delayed_re) - 15'(operand_re));
  assign difference_im = halve(15'(delayed_im) - 15'(operand_im));

  // Store the input, or the difference while the butterfly runs
  assign feed_re = butterfly ? difference_re : in_re;
  assign feed_im = butterfly ? difference_im : in_im;

  // Clock the head and output only on advancing cycles
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(test_mode),
    .gated_clk  (gated_clk)
  );

  // Step the write pointer around the entries
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (advance) begin
      pointer <= (pointer == LAST_ENTRY) ? '0 : pointer + 1'b1;
    end
  end

  // Write one entry a cycle
  // The delay line is a head register and a ring of DELAY-1 entries, each
  // behind its own clock gate. The entry under the pointer holds the oldest
  // sample, so it moves to the head on the edge that overwrites it, and only
  // 28 of the line's registers are clocked in a cycle instead of all of them.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (advance && pointer == POINTER_WIDTH'(index)),
      .test_enable(test_mode),
      .gated_clk  (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      entries[index] <= {feed_re, feed_im};
    end
  end

  // Read the entry under the pointer
  // The pointer never reaches the codes from DEPTH up. They read the last
  // entry, its neighbour in the read multiplexer, so that the read is defined
  // at every code and equivalence needs no don't-care for them.
  for (genvar code = 0; code < (1 << POINTER_WIDTH); code++) begin : g_read
    assign readable[code] = entries[(code < DEPTH) ? code : DEPTH - 1];
  end

  always_ff @(posedge gated_clk) begin
    head <= readable[pointer];
  end

  always_ff @(posedge gated_clk) begin
    out_re <= butterfly ? sum_re : delayed_re;
    out_im <= butterfly ? sum_im : delayed_im;
  end

  // Halve with ties to even and clamp. Adding bit 1 before the shift rounds
  // an odd value up exactly when the shifted result would be odd.
  function automatic logic signed [13:0] halve(input logic signed [14:0] value);
    logic signed [15:0] biased;
    logic signed [15:0] rounded;
    biased = 16'(value) + 16'(value[1]);
    rounded = biased >>> 1;
    if (rounded > 16'sd8191) begin
      return 14'sd8191;
    end
    return rounded[13:0];
  endfunction

  function automatic logic signed [13:0] negate_saturate(input logic signed [13:0] value);
    if (value == -14'sd8192) begin
      return 14'sd8191;
    end
    return -value;
  endfunction

endmodule
