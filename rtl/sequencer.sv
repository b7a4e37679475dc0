// Sequencer

module sequencer #(
  parameter int LANES = 2,
  parameter int ROUND_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  stall,

  input  logic                  enable,
  output logic                  tile_open,
  output logic                  capture_config,

  input  logic                  tile_started,
  input  logic                  tile_waiting,
  input  logic                  tile_completed,

  output logic                  forward_start,
  output logic                  inverse_start,
  output logic [1:0]            inverse_kernel,
  output logic [LANES-1:0]      kernel_present,
  output logic [LANES-1:0]      pass2_start,
  output logic [LANES-1:0]      lane_hold_next,
  output logic                  pass2_inverse,
  input  logic                  pass1_written,

  output logic                  output_forward,
  output logic [ROUND_BITS-1:0] output_round,
  output logic                  output_first,
  output logic                  output_last,

  input  logic                  kernel_request,
  input  logic                  kernel_write,
  input  logic [2:0]            kernel_index,
  input  logic [7:0]            kernel_bin,
  input  logic [27:0]           kernel_write_data,
  output logic                  kernel_acknowledge,
  output logic                  kernel_error,
  output logic [27:0]           kernel_read_data,

  output logic [LANES-1:0]      access_lane,
  output logic                  access_write,
  output logic [7:0]            access_address,
  output logic [1:0]            access_slot,
  output logic [27:0]           access_data,
  input  logic [27:0]           access_result [LANES],

  output logic                  core_busy,
  output logic                  core_stopped,
  output logic [15:0]           core_tiles_gray
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;

  // Cycles from a start pulse to the first sample into the FFT
  localparam int FORWARD_LEAD = 18;
  localparam int INVERSE_LEAD = 10;
  localparam int PASS2_LEAD = 18;

  // Cycles from the start of a round to the end of the last round's work in
  // a lane: its pass 2 has at most 18 samples left to feed, then the FFT's
  // 135 cycles and the lane's input and output registers; 255 leaves about
  // 90 cycles over, and the stalls of the image port hold the count as they
  // hold the lane
  localparam logic [7:0] DRAIN = 8'd255;

  // Pass-2 count at which the next pass 1 is started so that it follows at once
  localparam logic [10:0] NEXT_FORWARD = 11'(1024 + PASS2_LEAD - FORWARD_LEAD - 1);
  localparam logic [10:0] NEXT_INVERSE = 11'(1024 + PASS2_LEAD - INVERSE_LEAD - 1);

  // Enable and the configuration shadows
  logic        enable_seen;
  logic        enable_previous;
  logic        config_stale;
  logic        core_idle;
  logic [2:0]  held;

  synchronizer u_enable_synchronizer (
    .clk     (clk),
    .reset   (reset),
    .async_in(enable),
    .sync_out(enable_seen)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_previous <= 1'b0;
    end else begin
      enable_previous <= enable_seen;
    end
  end

  // Copy the configuration only while no tile is held, because every held
  // tile reads the one shadow, and take no first beat while a copy is due
  assign core_idle = held == 3'd0 && !tile_started;
  assign capture_config = enable_seen && config_stale && core_idle;
  assign tile_open = enable_seen && (!config_stale || core_idle);

  always_ff @(posedge clk) begin
    if (reset) begin
      config_stale <= 1'b1;
    end else if (!enable_seen) begin
      config_stale <= 1'b1;
    end else if (capture_config) begin
      config_stale <= 1'b0;
    end
  end

  // Status: tiles held, stopped and the Gray count of completed tiles
  // The tile buffer's ready follows tile_open a cycle late, so the core's view
  // of enable is enable_previous, and stopped counts a tile from its first beat.
  logic [2:0]  held_next;
  logic [15:0] completed;
  logic [15:0] completed_next;

  assign held_next = held + 3'(tile_started) - 3'(tile_completed);
  assign completed_next = completed + 16'(tile_completed);

  always_ff @(posedge clk) begin
    if (reset) begin
      held            <= '0;
      core_busy       <= 1'b0;
      core_stopped    <= 1'b0;
      completed       <= '0;
      core_tiles_gray <= '0;
    end else begin
      held            <= held_next;
      core_busy       <= held_next != 3'd0;
      core_stopped    <= !enable_previous && core_idle;
      completed       <= completed_next;
      core_tiles_gray <= completed_next ^ (completed_next >> 1);
    end
  end

  // Rounds: 0 is the forward round, 1 to ROUNDS the inverse rounds
  logic [2:0]  round;
  logic        running;
  logic        waiting;
  logic        counting;
  logic [10:0] pass2_count;
  logic        round_last;
  logic        next_round;
  logic        round_done;
  logic        launch;
  logic [LANES-1:0] pass2_lanes;

  assign round_last = round == 3'(ROUNDS);
  assign next_round = counting && !round_last && pass2_count == NEXT_INVERSE;
  assign round_done = counting && round_last && pass2_count == NEXT_FORWARD;
  assign launch = tile_waiting && (!running || round_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      running       <= 1'b0;
      waiting       <= 1'b0;
      counting      <= 1'b0;
      round         <= '0;
      pass2_count   <= '0;
      forward_start <= 1'b0;
      inverse_start <= 1'b0;
      pass2_start   <= '0;
    end else if (!stall) begin
      forward_start <= launch;
      inverse_start <= next_round;
      pass2_start   <= '0;

      // Pass 2 starts once the corner turn holds index 3 of the last group.
      // Its first read comes three cycles after that write, so the read and
      // write streams keep different cycles of the four-cycle slot.
      if (waiting && pass1_written) begin
        waiting     <= 1'b0;
        counting    <= 1'b1;
        pass2_count <= '0;
        pass2_start <= (round == 3'd0) ? LANES'(1) : pass2_lanes;
      end else if (counting) begin
        pass2_count <= pass2_count + 11'd1;
      end

      if (next_round) begin
        round    <= round + 3'd1;
        counting <= 1'b0;
        waiting  <= 1'b1;
      end

      if (round_done) begin
        running  <= 1'b0;
        counting <= 1'b0;
      end

      if (launch) begin
        running <= 1'b1;
        waiting <= 1'b1;
        round   <= '0;
      end
    end
  end

  // Round of the pass 2 in flight, for the units behind the FFT
  always_ff @(posedge clk) begin
    if (!stall && waiting && pass1_written) begin
      pass2_inverse  <= round != 3'd0;
      output_forward <= round == 3'd0;
      output_round   <= ROUND_BITS'(round - 3'd1);
      output_first   <= round == 3'd1;
      output_last    <= round_last;
    end
  end

  // Kernel slot of the inverse pass 1 being issued
  always_ff @(posedge clk) begin
    if (!stall && next_round) begin
      inverse_kernel <= 2'(round);
      for (int lane = 0; lane < LANES; lane++) begin
        kernel_present[lane] <= 32'(round) * LANES + lane < 8;
      end
    end
  end

  // Lane hold, at three lanes only
  // Lane 2 has no kernel in the last inverse round and lanes 1 and 2 have no
  // work in the forward round. Each such lane is held, as the image port's
  // stall holds it, once the last round's work has left it, and let go when
  // a round that has its kernel starts. Its pass 2 is not started and the
  // broadcast mask spectrum is kept from it, so it starts no work while held.
  // The register interface reaches the kernel banks only when the core has
  // stopped, and no lane is held unless a tile is running.
  if (LANES == 3) begin : g_lane_hold
    logic [LANES-1:0] lane_hold;
    logic [LANES-1:0] drain_lanes;
    logic [7:0]       drain_count;

    assign pass2_lanes = kernel_present;

    always_comb begin
      lane_hold_next = lane_hold;
      if (!running) begin
        lane_hold_next = '0;
      end else if (!stall) begin
        if (inverse_start) begin
          lane_hold_next = lane_hold & ~kernel_present;
        end else if (drain_count == 8'd1) begin
          lane_hold_next = lane_hold | drain_lanes;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        lane_hold   <= '0;
        drain_lanes <= '0;
        drain_count <= '0;
      end else begin
        lane_hold <= lane_hold_next;
        if (!stall) begin
          if (forward_start) begin
            drain_lanes <= ~LANES'(1);
            drain_count <= DRAIN;
          end else if (inverse_start) begin
            drain_lanes <= ~kernel_present;
            drain_count <= DRAIN;
          end else if (drain_count != 8'd0) begin
            drain_count <= drain_count - 8'd1;
          end
        end
      end
    end
  end else begin : g_no_lane_hold
    assign pass2_lanes = {LANES{1'b1}};
    assign lane_hold_next = '0;
  end

  // Kernel access from the register interface
  logic request;

  synchronizer u_request_synchronizer (
    .clk     (clk),
    .reset   (reset),
    .async_in(kernel_request),
    .sync_out(request)
  );

  kernel_access #(
    .LANES(LANES)
  ) u_kernel_access (
    .clk              (clk),
    .reset            (reset),
    .stopped          (core_stopped),
    .request          (request),
    .kernel_write     (kernel_write),
    .kernel_index     (kernel_index),
    .kernel_bin       (kernel_bin),
    .kernel_write_data(kernel_write_data),
    .acknowledge      (kernel_acknowledge),
    .error            (kernel_error),
    .read_data        (kernel_read_data),
    .access_lane      (access_lane),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_slot      (access_slot),
    .access_data      (access_data),
    .access_result    (access_result)
  );

endmodule
