// Detect and accumulate

module detect_accumulate #(
  parameter int LANES = 2,
  parameter int ROUND_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  stall,
  input  logic                  test_mode,

  input  logic                  capture_config,
  input  logic [127:0]          eigenvalues,

  input  logic                  output_forward,
  input  logic [ROUND_BITS-1:0] output_round,
  input  logic                  output_first,
  input  logic                  output_last,

  input  logic                  fft_valid,
  input  logic [3:0]            fft_group,
  input  logic [6:0]            fft_index,
  input  logic signed [13:0]    fft_re [LANES],
  input  logic signed [13:0]    fft_im [LANES],

  output logic                  tile_accumulated,
  input  logic                  drain_active,
  input  logic                  drain_read,
  input  logic [7:0]            drain_address,
  output logic [127:0]          accumulator_data
);

  // Stage of the lane sum: the old word is read three stages before it, and
  // the new word is written from the stage after it
  localparam int SUM_STAGE = 7;
  localparam int STAGES = SUM_STAGE + 1;
  localparam int SUM_BITS = 28 + $clog2(LANES + 1);

  // Eigenvalue shadows, copied when the core sees enable rise
  logic         shadow_clk;
  logic [127:0] shadow;

  clock_gate u_shadow_gate (
    .clk        (clk),
    .enable     (capture_config),
    .test_enable(test_mode),
    .gated_clk  (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow <= eigenvalues;
  end

  // Pick each lane's eigenvalue for the round, zero past kernel 7
  logic [15:0] lane_eigenvalue [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_eigenvalue
    logic [ROUND_BITS+1:0] kernel;

    assign kernel = (ROUND_BITS + 2)'(output_round) * (ROUND_BITS + 2)'(LANES) + (ROUND_BITS + 2)'(lane);

    always_ff @(posedge clk) begin
      lane_eigenvalue[lane] <= shadow[16*kernel[2:0] +: 16] & {16{kernel < 8}};
    end
  end

  // Tags of the FFT output, then one entry a stage
  logic       active_in;
  logic [1:0] slot_in;
  logic [7:0] address_in;
  logic       tile_end_in;
  logic       active [1:STAGES];
  logic [1:0] slot [1:STAGES];
  logic [7:0] address [1:STAGES];
  logic       first_round [1:STAGES];
  logic       tile_end [1:STAGES];

  assign active_in = fft_valid && fft_group[3] && !output_forward;
  assign slot_in = fft_index[1:0];
  assign address_in = {fft_group[2:0], bitrev5(fft_index[6:2])};
  assign tile_end_in = output_last && fft_group == 4'd15 && fft_index == 7'd127;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        active[stage] <= 1'b0;
      end
    end else if (!stall) begin
      active[1] <= active_in;
      for (int stage = 2; stage <= STAGES; stage++) begin
        active[stage] <= active[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      slot[1]        <= slot_in;
      address[1]     <= address_in;
      first_round[1] <= output_first;
      tile_end[1]    <= tile_end_in;
      for (int stage = 2; stage <= STAGES; stage++) begin
        slot[stage]        <= slot[stage-1];
        address[stage]     <= address[stage-1];
        first_round[stage] <= first_round[stage-1];
        tile_end[stage]    <= tile_end[stage-1];
      end
    end
  end

  // Gate each data stage with the tag of the stage before
  logic [SUM_STAGE:1] stage_enable;
  logic [SUM_STAGE:1] stage_clk;

  assign stage_enable[1] = active_in;

  for (genvar stage = 1; stage <= SUM_STAGE; stage++) begin : g_stage_gate
    if (stage > 1) begin : g_enable
      assign stage_enable[stage] = active[stage-1];
    end

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!stall && stage_enable[stage]),
      .test_enable(test_mode),
      .gated_clk  (stage_clk[stage])
    );
  end

  // Per-lane intensity and weighted term
  logic [27:0] lane_term [LANES];
  logic        lane_round [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [13:0] field_re;
    logic signed [13:0] field_im;
    logic [26:0]        square_re;
    logic [26:0]        square_im;
    logic [27:0]        intensity;
    logic [29:0]        pair_product [8];
    logic [31:0]        nibble_product [4];
    logic [43:0]        weighted;

    always_ff @(posedge stage_clk[1]) begin
      field_re <= fft_re[lane];
      field_im <= fft_im[lane];
    end

    always_ff @(posedge stage_clk[2]) begin
      square_re <= 27'(field_re * field_re);
      square_im <= 27'(field_im * field_im);
    end

    always_ff @(posedge stage_clk[3]) begin
      intensity <= 28'(square_re) + 28'(square_im);
    end

    // Build the 28x16 product from eigenvalue bit pairs, then nibbles, so
    // that each stage holds a single carry chain
    always_ff @(posedge stage_clk[4]) begin
      for (int pair = 0; pair < 8; pair++) begin
        pair_product[pair] <= (30'(intensity) & {30{lane_eigenvalue[lane][2*pair]}})
                              + ({1'b0, intensity, 1'b0} & {30{lane_eigenvalue[lane][2*pair+1]}});
      end
    end

    always_ff @(posedge stage_clk[5]) begin
      for (int nibble = 0; nibble < 4; nibble++) begin
        nibble_product[nibble] <= 32'(pair_product[2*nibble]) + {pair_product[2*nibble+1], 2'b00};
      end
    end

    always_ff @(posedge stage_clk[6]) begin
      weighted <= 44'(nibble_product[0]) + {8'd0, nibble_product[1], 4'd0}
                  + {4'd0, nibble_product[2], 8'd0} + {nibble_product[3], 12'd0};
    end

    // Round half to even at bit 16
    assign lane_term[lane] = weighted[43:16];
    assign lane_round[lane] = weighted[15] && (weighted[14:0] != 15'd0 || weighted[16]);
  end

  // Sum the lanes
  logic [SUM_BITS-1:0] lane_sum;

  always_ff @(posedge stage_clk[SUM_STAGE]) begin
    logic [SUM_BITS-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + SUM_BITS'(lane_term[lane]) + SUM_BITS'(lane_round[lane]);
    end
    lane_sum <= total;
  end

  // Read the old word ahead of its first slot, except in the first round
  logic read;
  logic write;

  assign read = active[SUM_STAGE-3] && slot[SUM_STAGE-3] == 2'd0 && !first_round[SUM_STAGE-3];

  // Add each slot to the old sum, saturating at 2^32 - 1
  logic [127:0] ram_word;
  logic [31:0]  old_sum;
  logic [32:0]  new_sum;
  logic [31:0]  word [4];
  logic [3:0]   slot_clk;

  assign old_sum = first_round[SUM_STAGE] ? 32'd0 : ram_word[32*slot[SUM_STAGE] +: 32];
  assign new_sum = 33'(old_sum) + 33'(lane_sum);

  for (genvar t = 0; t < 4; t++) begin : g_slot
    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (!stall && active[SUM_STAGE] && slot[SUM_STAGE] == 2'(t)),
      .test_enable(test_mode),
      .gated_clk  (slot_clk[t])
    );

    logic [31:0] value;

    always_ff @(posedge slot_clk[t]) begin
      value <= new_sum[31:0] | {32{new_sum[32]}};
    end

    assign word[t] = value;
  end

  assign write = active[STAGES] && slot[STAGES] == 2'd3;

  // Accumulator, shared with the drain
  sram_256x128 u_ram (
    .clk       (clk),
    .hold      (stall),
    .test_mode (test_mode),
    .access    (read || write || drain_read),
    .write     (write),
    .address   (write ? address[STAGES] : (read ? address[SUM_STAGE-3] : drain_address)),
    .write_data({word[3], word[2], word[1], word[0]}),
    .read_data (ram_word)
  );

  assign accumulator_data = ram_word;

  // Tell the output stage when the tile's last word is on its way
  always_ff @(posedge clk) begin
    if (reset) begin
      tile_accumulated <= 1'b0;
    end else if (!stall) begin
      tile_accumulated <= write && tile_end[STAGES];
    end
  end

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  always_ff @(posedge clk) begin
    if (!reset && !stall) begin
      assert (32'(read) + 32'(write) + 32'(drain_read) <= 1) else $error("accumulator asked for two accesses at once");
      assert (!(write && first_round[STAGES] && drain_active)) else $error("first accumulator write of a tile before its drain ended");
    end
  end

endmodule
