// Render engine top

module render_engine #(
  // Two or three lanes, of which only two are verified
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        tile_in_valid,
  output logic        tile_in_ready,
  input  logic [63:0] tile_in_data,

  output logic        image_out_valid,
  input  logic        image_out_ready,
  output logic [63:0] image_out_data,

  input  logic        ahb_sel,
  input  logic [15:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,

  // Scan is stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  output logic [7:0]  scan_out
);

  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam int ROUND_BITS = (ROUNDS > 1) ? $clog2(ROUNDS) : 1;

  // Stall copies, one a lane and one for each other held unit
  localparam int STALL_TILE = LANES;
  localparam int STALL_MASK = LANES + 1;
  localparam int STALL_DETECT = LANES + 2;
  localparam int STALL_SEQUENCER = LANES + 3;
  localparam int STALL_COPIES = LANES + 4;

  assign scan_out = '0;

  // Core reset
  // Every core register takes the reset synchronously, so it must come from
  // a register that changes on a clk edge. The reset synchronizer catches a
  // pulse of any width and the second synchronizer retimes its assertion.
  // The stream handshakes fall with rst_n at once. The third release stage
  // keeps them low until the retimed reset has risen and been applied.
  logic core_released;
  logic core_running;
  logic streams_open;
  logic reset;

  reset_synchronizer #(
    .STAGES(3)
  ) u_reset_synchronizer (
    .clk          (clk),
    .async_reset_n(rst_n),
    .reset_n      (core_released)
  );

  synchronizer u_reset_state_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .async_in (core_released),
    .sync_out (core_running)
  );

  assign reset = !core_running;
  assign streams_open = rst_n && core_released && core_running;

  // Register interface
  logic         enable;
  logic [4:0]   output_shift;
  logic [127:0] eigenvalues;
  logic         kernel_request;
  logic         kernel_write;
  logic [2:0]   kernel_index;
  logic [7:0]   kernel_bin;
  logic [27:0]  kernel_write_data;
  logic         kernel_acknowledge;
  logic         kernel_error;
  logic [27:0]  kernel_read_data;
  logic         core_busy;
  logic         core_stopped;
  logic [15:0]  core_tiles_gray;

  ahb_registers u_ahb_registers (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .core_reset_n      (rst_n),
    .ahb_sel           (ahb_sel),
    .ahb_addr          (ahb_addr),
    .ahb_trans         (ahb_trans),
    .ahb_write         (ahb_write),
    .ahb_size          (ahb_size),
    .ahb_wdata         (ahb_wdata),
    .ahb_ready         (ahb_ready),
    .ahb_readyout      (ahb_readyout),
    .ahb_resp          (ahb_resp),
    .ahb_rdata         (ahb_rdata),
    .enable            (enable),
    .output_shift      (output_shift),
    .eigenvalues       (eigenvalues),
    .kernel_request    (kernel_request),
    .kernel_write      (kernel_write),
    .kernel_index      (kernel_index),
    .kernel_bin        (kernel_bin),
    .kernel_write_data (kernel_write_data),
    .kernel_acknowledge(kernel_acknowledge),
    .kernel_error      (kernel_error),
    .kernel_read_data  (kernel_read_data),
    .core_busy         (core_busy),
    .core_stopped      (core_stopped),
    .core_tiles_gray   (core_tiles_gray)
  );

  // Hold
  logic [STALL_COPIES-1:0] stall;

  // Sequencer
  logic                  tile_open;
  logic                  capture_config;
  logic                  tile_started;
  logic                  tile_waiting;
  logic                  tile_completed;
  logic                  forward_start;
  logic                  inverse_start;
  logic [1:0]            inverse_kernel;
  logic [LANES-1:0]      kernel_present;
  logic [LANES-1:0]      pass2_start;
  logic [LANES-1:0]      lane_hold_next;
  logic                  pass2_inverse;
  logic                  pass1_written;
  logic                  output_forward;
  logic [ROUND_BITS-1:0] output_round;
  logic                  output_first;
  logic                  output_last;
  logic [LANES-1:0]      access_lane;
  logic                  access_write;
  logic [7:0]            access_address;
  logic [1:0]            access_slot;
  logic [27:0]           access_data;
  logic [27:0]           access_result [LANES];

  sequencer #(
    .LANES     (LANES),
    .ROUND_BITS(ROUND_BITS)
  ) u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .stall             (stall[STALL_SEQUENCER]),
    .enable            (enable),
    .tile_open         (tile_open),
    .capture_config    (capture_config),
    .tile_started      (tile_started),
    .tile_waiting      (tile_waiting),
    .tile_completed    (tile_completed),
    .forward_start     (forward_start),
    .inverse_start     (inverse_start),
    .inverse_kernel    (inverse_kernel),
    .kernel_present    (kernel_present),
    .pass2_start       (pass2_start),
    .lane_hold_next    (lane_hold_next),
    .pass2_inverse     (pass2_inverse),
    .pass1_written     (pass1_written),
    .output_forward    (output_forward),
    .output_round      (output_round),
    .output_first      (output_first),
    .output_last       (output_last),
    .kernel_request    (kernel_request),
    .kernel_write      (kernel_write),
    .kernel_index      (kernel_index),
    .kernel_bin        (kernel_bin),
    .kernel_write_data (kernel_write_data),
    .kernel_acknowledge(kernel_acknowledge),
    .kernel_error      (kernel_error),
    .kernel_read_data  (kernel_read_data),
    .access_lane       (access_lane),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_slot       (access_slot),
    .access_data       (access_data),
    .access_result     (access_result),
    .core_busy         (core_busy),
    .core_stopped      (core_stopped),
    .core_tiles_gray   (core_tiles_gray)
  );

  // Tile input
  logic       tile_valid;
  logic       tile_first;
  logic [7:0] tile_pixel;

  tile_buffer u_tile_buffer (
    .clk          (clk),
    .reset        (reset),
    .streams_open (streams_open),
    .stall        (stall[STALL_TILE]),
    .test_mode    (test_mode),
    .tile_open    (tile_open),
    .tile_in_valid(tile_in_valid),
    .tile_in_ready(tile_in_ready),
    .tile_in_data (tile_in_data),
    .tile_started (tile_started),
    .tile_waiting (tile_waiting),
    .forward_start(forward_start),
    .sample_valid (tile_valid),
    .sample_first (tile_first),
    .sample_pixel (tile_pixel)
  );

  // Lane outputs
  logic              fft_valid [LANES];
  logic [3:0]        fft_group [LANES];
  logic [6:0]        fft_index [LANES];
  logic signed [13:0] fft_re    [LANES];
  logic signed [13:0] fft_im    [LANES];
  logic              lane_written [LANES];

  // Mask spectrum and its broadcast
  logic              mask_valid;
  logic              mask_first;
  logic [1:0]        mask_slot;
  logic signed [13:0] mask_re;
  logic signed [13:0] mask_im;
  logic              kernel_read;
  logic [7:0]        kernel_address;

  mask_spectrum u_mask_spectrum (
    .clk           (clk),
    .stall         (stall[STALL_MASK]),
    .test_mode     (test_mode),
    .reset         (reset),
    .inverse_start (inverse_start),
    .inverse_kernel(inverse_kernel),
    .output_forward(output_forward),
    .fft_valid     (fft_valid[0]),
    .fft_group     (fft_group[0]),
    .fft_index     (fft_index[0]),
    .fft_re        (fft_re[0]),
    .fft_im        (fft_im[0]),
    .mask_valid    (mask_valid),
    .mask_first    (mask_first),
    .mask_slot     (mask_slot),
    .mask_re       (mask_re),
    .mask_im       (mask_im),
    .kernel_read   (kernel_read),
    .kernel_address(kernel_address)
  );

  // Lanes
  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane
    lane u_lane (
      .clk           (clk),
      .reset         (reset),
      .stall         (stall[lane_index]),
      .test_mode     (test_mode),
      .tile_valid    ((lane_index == 0) ? tile_valid : 1'b0),
      .tile_first    ((lane_index == 0) ? tile_first : 1'b0),
      .tile_pixel    ((lane_index == 0) ? tile_pixel : 8'd0),
      .mask_valid    (mask_valid && (LANES != 3 || kernel_present[lane_index])),
      .mask_first    (mask_first),
      .mask_slot     (mask_slot),
      .mask_re       (mask_re),
      .mask_im       (mask_im),
      .kernel_read   (kernel_read),
      .kernel_address(kernel_address),
      .kernel_present(kernel_present[lane_index]),
      .pass2_start   (pass2_start[lane_index]),
      .pass2_inverse (pass2_inverse),
      .access        (access_lane[lane_index]),
      .access_write  (access_write),
      .access_address(access_address),
      .access_slot   (access_slot),
      .access_data   (access_data),
      .access_result (access_result[lane_index]),
      .pass1_written (lane_written[lane_index]),
      .fft_valid     (fft_valid[lane_index]),
      .fft_group     (fft_group[lane_index]),
      .fft_index     (fft_index[lane_index]),
      .fft_re        (fft_re[lane_index]),
      .fft_im        (fft_im[lane_index])
    );
  end

  // Lanes run in lockstep, so lane 0 times every pass
  assign pass1_written = lane_written[0];

  // Detect and accumulate
  logic         tile_accumulated;
  logic         drain_active;
  logic         drain_read;
  logic [7:0]   drain_address;
  logic [127:0] accumulator_data;

  detect_accumulate #(
    .LANES     (LANES),
    .ROUND_BITS(ROUND_BITS)
  ) u_detect_accumulate (
    .clk             (clk),
    .reset           (reset),
    .stall           (stall[STALL_DETECT]),
    .test_mode       (test_mode),
    .capture_config  (capture_config),
    .eigenvalues     (eigenvalues),
    .output_forward  (output_forward),
    .output_round    (output_round),
    .output_first    (output_first),
    .output_last     (output_last),
    .fft_valid       (fft_valid[0]),
    .fft_group       (fft_group[0]),
    .fft_index       (fft_index[0]),
    .fft_re          (fft_re),
    .fft_im          (fft_im),
    .tile_accumulated(tile_accumulated),
    .drain_active    (drain_active),
    .drain_read      (drain_read),
    .drain_address   (drain_address),
    .accumulator_data(accumulator_data)
  );

  // Output
  output_stage #(
    .STALL_COPIES(STALL_COPIES)
  ) u_output_stage (
    .clk             (clk),
    .reset           (reset),
    .streams_open    (streams_open),
    .test_mode       (test_mode),
    .capture_config  (capture_config),
    .output_shift    (output_shift),
    .tile_accumulated(tile_accumulated),
    .drain_active    (drain_active),
    .drain_read      (drain_read),
    .drain_address   (drain_address),
    .accumulator_data(accumulator_data),
    .tile_completed  (tile_completed),
    .stall           (stall),
    .hold            (STALL_COPIES'(lane_hold_next)),
    .image_out_valid (image_out_valid),
    .image_out_ready (image_out_ready),
    .image_out_data  (image_out_data)
  );

endmodule
