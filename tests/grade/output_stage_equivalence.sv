// Output stage equivalence testbench

`timescale 1ns / 1ps

module output_stage_equivalence;

  localparam int STALL_COPIES = 6;
  localparam int MIN_BEATS = 2000;
  localparam int MIN_TILES = 10;

  // Clock
  logic clk = 1'b0;

  always #0.5 clk = !clk;

  // Shared inputs, with the scan test mode held off as in the functional mode
  logic                    reset;
  logic                    streams_open;
  logic                    test_mode = 1'b0;
  logic                    capture_config;
  logic [4:0]              output_shift;
  logic                    tile_accumulated;
  logic [127:0]            accumulator_data;
  logic [STALL_COPIES-1:0] hold;
  logic                    image_out_ready;

  // Outputs of the released stage and of the grade's copy
  logic                    released_drain_active;
  logic                    released_drain_read;
  logic [7:0]              released_drain_address;
  logic                    released_tile_completed;
  logic [STALL_COPIES-1:0] released_stall;
  logic                    released_valid;
  logic [63:0]             released_data;
  logic                    grade_drain_active;
  logic                    grade_drain_read;
  logic [7:0]              grade_drain_address;
  logic                    grade_tile_completed;
  logic [STALL_COPIES-1:0] grade_stall;
  logic                    grade_valid;
  logic [63:0]             grade_data;

  output_stage_released #(
    .STALL_COPIES(STALL_COPIES)
  ) released (
    .clk             (clk),
    .reset           (reset),
    .streams_open    (streams_open),
    .test_mode       (test_mode),
    .capture_config  (capture_config),
    .output_shift    (output_shift),
    .tile_accumulated(tile_accumulated),
    .drain_active    (released_drain_active),
    .drain_read      (released_drain_read),
    .drain_address   (released_drain_address),
    .accumulator_data(accumulator_data),
    .tile_completed  (released_tile_completed),
    .stall           (released_stall),
    .hold            (hold),
    .image_out_valid (released_valid),
    .image_out_ready (image_out_ready),
    .image_out_data  (released_data)
  );

  output_stage #(
    .STALL_COPIES(STALL_COPIES)
  ) grade (
    .clk             (clk),
    .reset           (reset),
    .streams_open    (streams_open),
    .test_mode       (test_mode),
    .capture_config  (capture_config),
    .output_shift    (output_shift),
    .tile_accumulated(tile_accumulated),
    .drain_active    (grade_drain_active),
    .drain_read      (grade_drain_read),
    .drain_address   (grade_drain_address),
    .accumulator_data(accumulator_data),
    .tile_completed  (grade_tile_completed),
    .stall           (grade_stall),
    .hold            (hold),
    .image_out_valid (grade_valid),
    .image_out_ready (image_out_ready),
    .image_out_data  (grade_data)
  );

  // Counts
  int unsigned cycles;
  int unsigned mismatches;
  int unsigned beats_compared;
  int unsigned beats_taken;
  int unsigned tiles;
  int unsigned ready_low_cycles;
  int unsigned full_cycles;
  int unsigned push_pop_cycles;
  int unsigned head_push_cycles;
  int unsigned resets;

  // Report one difference, and only the first few in full
  task automatic mismatch(input string what, input logic [63:0] expected, input logic [63:0] seen);
    mismatches++;
    if (mismatches <= 10) begin
      $display("[%0d] MISMATCH %s: released %h, grade %h", cycles, what, expected, seen);
    end
  endtask

  // Compare in the middle of each cycle, before the inputs change
  always @(negedge clk) begin
    if (reset !== 1'bx) begin
      if (grade_valid !== released_valid) mismatch("image_out_valid", 64'(released_valid), 64'(grade_valid));
      if (grade_tile_completed !== released_tile_completed) begin
        mismatch("tile_completed", 64'(released_tile_completed), 64'(grade_tile_completed));
      end
      if (grade_stall !== released_stall) mismatch("stall", 64'(released_stall), 64'(grade_stall));
      if (grade_drain_active !== released_drain_active) begin
        mismatch("drain_active", 64'(released_drain_active), 64'(grade_drain_active));
      end
      if (grade_drain_read !== released_drain_read) begin
        mismatch("drain_read", 64'(released_drain_read), 64'(grade_drain_read));
      end
      if (grade_drain_address !== released_drain_address) begin
        mismatch("drain_address", 64'(released_drain_address), 64'(grade_drain_address));
      end
      if (released_valid === 1'b1) begin
        beats_compared++;
        if (grade_data !== released_data) mismatch("image_out_data", released_data, grade_data);
      end
    end
  end

  // Drive the inputs with a random push and ready pattern
  int unsigned seed;
  bit          skid;
  logic        skid_push;
  logic [63:0] skid_beat;
  int unsigned total_cycles;
  int unsigned ready_low_percent;
  int unsigned phase_left;
  int unsigned reset_left;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cycles=%d", total_cycles)) total_cycles = 200000;
    skid = $test$plusargs("skid");
    void'($urandom(seed));
    $display("output stage equivalence: seed %0d, %0d cycles, beats from the %s", seed, total_cycles,
             skid ? "bench" : "drain");

    // Push beats into both skid buffers from the bench, which fills the ring further than the
    // drain can, because the drain stops in the cycle after ready falls
    skid_push = 1'b0;
    skid_beat = '0;
    if (skid) begin
      force released.push = skid_push;
      force grade.push = skid_push;
      force released.beat = skid_beat;
      force grade.beat = skid_beat;
    end

    reset = 1'b1;
    streams_open = 1'b0;
    capture_config = 1'b0;
    output_shift = 5'd0;
    tile_accumulated = 1'b0;
    accumulator_data = '0;
    hold = '0;
    image_out_ready = 1'b0;
    ready_low_percent = 25;
    phase_left = 0;
    reset_left = 8;

    while (cycles < total_cycles) begin
      @(negedge clk);
      #0.1;
      cycles++;

      // Hold the stage in reset for a few cycles now and then, in mid-traffic
      if (reset_left > 0) begin
        reset_left--;
      end else if ($urandom_range(7999) == 0) begin
        reset_left = $urandom_range(6, 1);
        resets++;
      end
      reset = reset_left > 0;
      streams_open = !reset;

      // Take a new shift and eigenvalue copy after each reset
      capture_config = reset;
      if (reset) begin
        output_shift = 5'($urandom_range(12));
      end

      // Change the ready pattern every few hundred cycles: always ready, low a random share of
      // cycles, or long stops
      if (phase_left == 0) begin
        phase_left = $urandom_range(600, 50);
        case ($urandom_range(3))
          0:       ready_low_percent = 0;
          1:       ready_low_percent = 25;
          2:       ready_low_percent = 60;
          default: ready_low_percent = 95;
        endcase
      end
      phase_left--;
      image_out_ready = $urandom_range(99) >= ready_low_percent;
      if (!image_out_ready) ready_low_cycles++;

      // Start a drain whenever none runs, and feed it random read data
      tile_accumulated = !reset && !released_drain_active && $urandom_range(3) == 0;
      accumulator_data = {$urandom, $urandom, $urandom, $urandom};
      hold = STALL_COPIES'($urandom_range(15) == 0 ? $urandom : 0);

      // Push at random while the ring has room or a beat leaves
      skid_push = !reset && $urandom_range(2) != 0
                  && (released.count != 2'd3 || (released.not_empty && image_out_ready));
      skid_beat = {$urandom, $urandom};
    end

    @(negedge clk);
    $display("output stage equivalence: %0d cycles, %0d resets, %0d beats compared, %0d taken, %0d tiles,",
             cycles, resets, beats_compared, beats_taken, tiles);
    $display("output stage equivalence: %0d cycles with ready low, %0d with three beats held, %0d with a push and a pop,",
             ready_low_cycles, full_cycles, push_pop_cycles);
    $display("output stage equivalence: %0d pushes into the next head's place, %0d mismatches", head_push_cycles,
             mismatches);
    if (mismatches == 0 && beats_compared >= MIN_BEATS && tiles >= MIN_TILES
        && (!skid || (full_cycles > 0 && head_push_cycles > 0))) begin
      $display("BENCH PASS");
    end else begin
      if (mismatches == 0) begin
        $display("too little traffic: at least %0d beats and %0d tiles needed, and from the bench a full ring and a push into the next head's place",
                 MIN_BEATS, MIN_TILES);
      end
      $display("BENCH FAIL");
      $fatal(1, "output stage copies differ or were not exercised");
    end
    $finish;
  end

  // Count transfers, tiles and skid buffer states of the released stage
  always @(posedge clk) begin
    if (reset === 1'b0) begin
      if (released_valid && image_out_ready) beats_taken++;
      if (released_tile_completed) tiles++;
      if (released.count == 2'd3) full_cycles++;
      if (released.push && released.pop) begin
        push_pop_cycles++;
        if (released.tail == ((released.head == 2'd2) ? 2'd0 : released.head + 2'd1)) head_push_cycles++;
      end
    end
  end

endmodule
