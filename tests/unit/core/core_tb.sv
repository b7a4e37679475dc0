// Render engine bring-up testbench

`timescale 1ns / 1ps

module core_tb #(
  parameter int LANES = 2
);

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] OUTPUT_SHIFT = 16'h0008;
  localparam logic [15:0] EIGENVALUE = 16'h0010;
  localparam logic [15:0] KERNEL = 16'h1000;
  localparam int MAX_TILES = 8;
  localparam int TILE_BEATS = 128;
  localparam int IMAGE_BEATS = 144;
  localparam int ROUNDS = (8 + LANES - 1) / LANES;
  localparam int PERIOD_LIMIT = (LANES == 3) ? 9000 : 11520;
  localparam logic [31:0] SLOT_BITS = 32'h3FFF_3FFF;

  // Clocks
  logic clk = 1'b0;
  logic hclk = 1'b0;
  int   hclk_half_ps = 2000;

  always #0.5 clk = !clk;

  // Give the ordering runs a 4.006 ns hclk, so that its edges drift across
  // the clk cycle and every synchronizer latency occurs
  initial begin
    if ($test$plusargs("enable_toggle") || $test$plusargs("reset_enable") || $test$plusargs("stop_race")) begin
      hclk_half_ps = 2003;
    end
    forever #(hclk_half_ps / 1000.0) hclk = !hclk;
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // Design
  logic        rst_n;
  logic        hresetn;
  logic        tile_in_valid;
  logic        tile_in_ready;
  logic [63:0] tile_in_data;
  logic        image_out_valid;
  logic        image_out_ready;
  logic [63:0] image_out_data;
  logic        ahb_sel;
  logic [15:0] ahb_addr;
  logic [1:0]  ahb_trans;
  logic        ahb_write;
  logic [2:0]  ahb_size;
  logic [31:0] ahb_wdata;
  logic        ahb_readyout;
  logic        ahb_resp;
  logic [31:0] ahb_rdata;
  logic [7:0]  scan_out;

  render_engine #(
    .LANES(LANES)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .tile_in_valid  (tile_in_valid),
    .tile_in_ready  (tile_in_ready),
    .tile_in_data   (tile_in_data),
    .image_out_valid(image_out_valid),
    .image_out_ready(image_out_ready),
    .image_out_data (image_out_data),
    .ahb_sel        (ahb_sel),
    .ahb_addr       (ahb_addr),
    .ahb_trans      (ahb_trans),
    .ahb_write      (ahb_write),
    .ahb_size       (ahb_size),
    .ahb_wdata      (ahb_wdata),
    .ahb_ready      (ahb_readyout),
    .ahb_readyout   (ahb_readyout),
    .ahb_resp       (ahb_resp),
    .ahb_rdata      (ahb_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Case files
  string       case_dir;
  logic [63:0] mask [MAX_TILES*TILE_BEATS];
  logic [31:0] kernels [2048];
  logic [15:0] config_words [9];
  logic [63:0] image [4*MAX_TILES*IMAGE_BEATS];
  logic [15:0] config_after [9];
  int          image_variant [1024];
  int          tiles;
  int          failures;

  // Stopped as software last saw it
  // Once a STATUS read has returned stopped 1, tile_in_ready must stay low
  // until software writes enable 1 again.
  logic stopped_read = 1'b0;

  function automatic void note_request(input logic write, input logic [15:0] address, input logic [31:0] data);
    if (write && address == CONTROL && data[0]) begin
      stopped_read = 1'b0;
    end
  endfunction

  function automatic void note_response(input logic write, input logic [15:0] address, input logic [31:0] data,
                                        input logic error);
    if (!write && address == STATUS && !error && data[1]) begin
      stopped_read = 1'b1;
    end
  endfunction

  // AHB-Lite word transfers, driven and sampled on the falling edge to keep
  // clear of the slave's rising edge in every simulator
  task automatic ahb_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge hclk);
    ahb_sel   = 1'b1;
    ahb_trans = 2'b10;
    ahb_write = write;
    ahb_size  = 3'b010;
    ahb_addr  = address;
    note_request(write, address, data);
    while (!ahb_readyout) @(negedge hclk);
    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    while (!ahb_readyout) @(negedge hclk);
    read_data = ahb_rdata;
    error = ahb_resp;
    note_response(write, address, read_data, error);
  endtask

  task automatic ahb_write_checked(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    ahb_transfer(1'b1, address, data, ignored, error);
    if (error) begin
      $error("write of %h to %h got ERROR", data, address);
      failures++;
    end
  endtask

  task automatic ahb_read_checked(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] value;
    logic        error;
    ahb_transfer(1'b0, address, 32'd0, value, error);
    if (error || value !== expected) begin
      $error("read of %h gave %h (error %0d), expected %h", address, value, error, expected);
      failures++;
    end
  endtask

  // Pipelined AHB-Lite stream
  typedef struct {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
  } bus_request_t;

  typedef struct {
    bus_request_t request;
    logic [31:0]  read_data;
    logic         error;
    longint       address_end_ps;
  } bus_response_t;

  bus_request_t  bus_requests [$];
  bus_response_t bus_responses [$];
  logic          status_polling = 1'b0;

  // Issue the queued transfers back to back, one address phase in every
  // cycle that HREADY allows, and read STATUS whenever the queue runs dry
  // while polling is on. A transfer behind an ERROR stays in its address
  // phase through the first ERROR cycle and is not cancelled.
  task automatic ahb_stream();
    bus_response_t address_slot;
    bus_response_t data_slot;
    logic          address_busy;
    logic          data_busy;
    logic          advance;
    address_busy = 1'b0;
    data_busy = 1'b0;
    advance = 1'b1;
    do begin
      @(negedge hclk);

      // Move the sampled address phase into its data phase
      if (advance) begin
        data_busy = address_busy;
        data_slot = address_slot;
        data_slot.address_end_ps = now_ps() - hclk_half_ps;
        ahb_wdata = data_slot.request.data;
        if (bus_requests.size() == 0 && status_polling) begin
          bus_requests.push_back('{1'b0, STATUS, 32'd0});
        end
        address_busy = bus_requests.size() > 0;
        if (address_busy) begin
          address_slot.request = bus_requests.pop_front();
          ahb_sel   = 1'b1;
          ahb_trans = 2'b10;
          ahb_write = address_slot.request.write;
          ahb_size  = 3'b010;
          ahb_addr  = address_slot.request.address;
          note_request(address_slot.request.write, address_slot.request.address, address_slot.request.data);
        end else begin
          ahb_sel   = 1'b0;
          ahb_trans = 2'b00;
        end
      end

      // Take the response of a data phase that ends at the next edge
      advance = ahb_readyout;
      if (data_busy && ahb_readyout) begin
        data_slot.read_data = ahb_rdata;
        data_slot.error = ahb_resp;
        note_response(data_slot.request.write, data_slot.request.address, ahb_rdata, ahb_resp);
        bus_responses.push_back(data_slot);
        data_busy = 1'b0;
      end
    end while (address_busy || data_busy);
  endtask

  // Poll STATUS until it reads stopped 1 and busy 0
  task automatic wait_stopped();
    logic [31:0] value;
    logic        error;
    for (int attempt = 0; attempt < 200; attempt++) begin
      ahb_transfer(1'b0, STATUS, 32'd0, value, error);
      if (!error && value[1:0] == 2'b10) begin
        return;
      end
    end
    $error("STATUS did not read stopped within 200 reads, last %h", value);
    failures++;
    $display("BENCH FAIL");
    $finish;
  endtask

  // Wait at a rising hclk edge until a transfer whose address is driven at
  // the next falling edge ends its data phase PHASE ps after a clk rising edge.
  // The hclk period is not a multiple of clk, so the phase steps by the
  // remainder in every cycle.
  task automatic wait_phase(input int phase_ps);
    int     drift;
    int     window;
    longint edge_ps;
    drift = (2 * hclk_half_ps) % 1000;
    if (drift == 0) begin
      $fatal(1, "the hclk period is a multiple of clk, so its phase cannot be swept");
    end
    window = drift < 500 ? drift : 1000 - drift;
    forever begin
      @(posedge hclk);
      edge_ps = now_ps() + 4 * hclk_half_ps;
      if (((edge_ps - 500) % 1000 - phase_ps + 2000) % 1000 < window) begin
        return;
      end
    end
  endtask

  // First clk rising edge after a time
  function automatic longint clk_edge_after(input longint time_ps);
    return ((time_ps - 500) / 1000 + 1) * 1000 + 500;
  endfunction

  // Tile stream
  int tile_beat = 0;
  int tile_limit = 0;

  always @(posedge clk) begin
    if (tile_in_valid && tile_in_ready) begin
      tile_beat <= tile_beat + 1;
    end
  end

  assign tile_in_valid = tile_beat < tile_limit && rst_n;
  assign tile_in_data = mask[tile_beat % (tiles * TILE_BEATS)];

  // Record the edge of every tile's first beat
  longint first_beat_ps [$];

  always @(posedge clk) begin
    if (tile_in_valid && tile_in_ready && tile_beat % TILE_BEATS == 0) begin
      first_beat_ps.push_back(now_ps());
    end
  end

  // Hold ready low once stopped has been read, reporting once until enable is written
  int   ready_failures = 0;
  logic ready_reported = 1'b0;

  always @(posedge clk) begin
    if (stopped_read && tile_in_ready && !ready_reported) begin
      $error("tile_in_ready rose after STATUS read stopped 1");
      ready_failures <= ready_failures + 1;
    end
    ready_reported <= stopped_read && (ready_reported || tile_in_ready);
  end

  // Image check
  // A tile's expected image is that of its configuration variant, 0 unless
  // an ordering run chose another.
  function automatic logic [63:0] expected_beat(input int beat);
    return image[image_variant[(beat / IMAGE_BEATS) % 1024] * MAX_TILES * IMAGE_BEATS + beat % (tiles * IMAGE_BEATS)];
  endfunction

  int          image_beat = 0;
  int          ready_percent = 100;
  int          monitor_failures = 0;
  longint      cycle = 0;
  longint      completion [$];
  longint      image_end_ps [$];
  logic        offered = 1'b0;
  logic [63:0] offered_data;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    image_out_ready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (offered && !image_out_valid) begin
        $error("image_out_valid fell before its beat was taken");
        monitor_failures <= monitor_failures + 1;
      end
      if (offered && image_out_data !== offered_data) begin
        $error("image_out_data changed while the beat waited");
        monitor_failures <= monitor_failures + 1;
      end
      offered      <= image_out_valid && !image_out_ready;
      offered_data <= image_out_data;
      if (image_out_valid && image_out_ready) begin
        if (image_out_data !== expected_beat(image_beat)) begin
          $error("tile %0d beat %0d: got %h, expected %h", image_beat / IMAGE_BEATS, image_beat % IMAGE_BEATS,
                 image_out_data, expected_beat(image_beat));
          monitor_failures <= monitor_failures + 1;
        end
        if (image_beat % IMAGE_BEATS == IMAGE_BEATS - 1) begin
          completion.push_back(cycle);
          image_end_ps.push_back(now_ps());
        end
        image_beat <= image_beat + 1;
      end
    end
  end

  // Kernel banks, copied out of each lane's macro model
  logic [127:0] bank [LANES][256];
  logic [127:0] spare [64];
  event         copy_banks;
  event         preload_spare;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank
    always @(copy_banks) begin
      for (int word = 0; word < 256; word++) begin
        bank[lane][word] = dut.g_lane[lane].u_lane.u_kernel_multiplier.u_bank.u_macro.memory[word];
      end
    end
  end

  // Fill slot 2 of lane 2's bank, which no AHB address reaches
  if (LANES == 3) begin : g_spare
    always @(preload_spare) begin
      for (int word = 0; word < 64; word++) begin
        dut.g_lane[2].u_lane.u_kernel_multiplier.u_bank.u_macro.memory[128 + word] = spare[word];
      end
    end
  end

  logic force_output;

  initial begin
    force_output = $test$plusargs("force_output");
  end

  // Lane holds
  // The schedule moves only in cycles that the image port does not stall, so
  // the model counts only those. A hold reaches the lane through the
  // registered stall copy, one cycle after the sequencer asserts it.
  localparam int HOLD_DELAY = 255;
  localparam int PASS_SAMPLES = 1024;

  logic [LANES-1:0] lane_stall;
  logic [LANES-1:0] lane_mask;
  logic [LANES-1:0] lane_pass2;
  logic [LANES-1:0] lane_output;
  logic             port_stall = 1'b0;
  logic             hold_checking = 1'b0;
  logic [LANES-1:0] hold_model = '0;
  logic [LANES-1:0] idle_lanes = '0;
  logic             tail = 1'b0;
  int               round = 0;
  int               hold_countdown = 0;
  int               feed_left = 0;
  int               hold_failures = 0;
  int               hold_cycles [LANES];
  int               mask_taken [LANES];
  int               pass2_taken [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_probe
    assign lane_stall[lane] = dut.g_lane[lane].u_lane.stall;
    assign lane_mask[lane] = dut.g_lane[lane].u_lane.mask_valid;
    assign lane_pass2[lane] = dut.g_lane[lane].u_lane.pass2_start;
    assign lane_output[lane] = dut.g_lane[lane].u_lane.fft_valid;
  end

  // Kernels that lane L renders in a tile, from kernel k in lane k mod LANES
  function automatic int lane_kernels(input int lane);
    return (8 - lane + LANES - 1) / LANES;
  endfunction

  // Work of a lane in round r: the tile for lane 0 in the forward round, else a kernel
  function automatic logic lane_has_work(input int lane, input int r);
    if (r == 0) begin
      return lane == 0;
    end
    return (r - 1) * LANES + lane < 8;
  endfunction

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      hold_cycles[lane] = 0;
      mask_taken[lane] = 0;
      pass2_taken[lane] = 0;
    end
  end

  always @(posedge clk) begin
    logic [LANES-1:0] held;
    if (hold_checking) begin
      held = lane_stall & ~{LANES{port_stall}};

      // Compare each lane with the schedule
      for (int lane = 0; lane < LANES; lane++) begin
        if (tail && !held[lane] && !port_stall) begin
          hold_model[lane] = 1'b0;
        end
        if (lane_stall[lane] !== (port_stall || hold_model[lane])) begin
          $error("lane %0d stall is %b in round %0d where the schedule gives %b (image port stall %b)", lane,
                 lane_stall[lane], round, port_stall || hold_model[lane], port_stall);
          hold_failures++;
        end
        if (held[lane] && (lane_mask[lane] || lane_pass2[lane])) begin
          $error("lane %0d took a mask sample (%b) or a pass-2 start (%b) while held", lane, lane_mask[lane],
                 lane_pass2[lane]);
          hold_failures++;
        end
        if (held[lane] && lane_output[lane]) begin
          $error("lane %0d held while its FFT still gives samples", lane);
          hold_failures++;
        end
        if (!lane_stall[lane]) begin
          mask_taken[lane] += int'(lane_mask[lane]);
          pass2_taken[lane] += int'(lane_pass2[lane]);
        end
        hold_cycles[lane] += int'(held[lane]);

        // Fail a hold that outlasts the last tile
        if (tail && held[lane] && image_out_valid && image_out_ready && image_beat % IMAGE_BEATS == IMAGE_BEATS - 1) begin
          $error("lane %0d still held after the last tile left", lane);
          hold_failures++;
        end
      end

      // Step the schedule to the next cycle
      if (!port_stall) begin
        if (feed_left > 0) begin
          feed_left--;
          tail = feed_left == 0;
        end
        if (dut.forward_start || dut.inverse_start) begin
          round = dut.forward_start ? 0 : round + 1;
          tail = 1'b0;
          for (int lane = 0; lane < LANES; lane++) begin
            idle_lanes[lane] = LANES == 3 && !lane_has_work(lane, round);
            if (lane_has_work(lane, round)) begin
              hold_model[lane] = 1'b0;
            end
          end
          hold_countdown = HOLD_DELAY;
        end else if (hold_countdown > 0) begin
          hold_countdown--;
          if (hold_countdown == 0) begin
            hold_model |= idle_lanes;
          end
        end
        if (lane_pass2[0] && round == ROUNDS) begin
          feed_left = PASS_SAMPLES - 1;
        end
      end
    end
    port_stall <= image_out_valid && !image_out_ready;
  end

  // Macro accesses
  // No single-port 256x128 may be asked for more than two accesses in any four
  // cycles. An access takes place at an edge where the wrapper's registered
  // request is up and its hold is low.
  localparam int MACROS = 2 * LANES + 2;

  logic [MACROS-1:0] macro_access;
  logic [3:0]        macro_window [MACROS];
  int                macro_failures = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_macro_probe
    assign macro_access[2*lane] = dut.g_lane[lane].u_lane.u_corner_turn.u_ram.access_q
                                  && !dut.g_lane[lane].u_lane.u_corner_turn.u_ram.hold;
    assign macro_access[2*lane+1] = dut.g_lane[lane].u_lane.u_kernel_multiplier.u_bank.access_q
                                    && !dut.g_lane[lane].u_lane.u_kernel_multiplier.u_bank.hold;
  end
  assign macro_access[2*LANES] = dut.u_mask_spectrum.u_ram.access_q && !dut.u_mask_spectrum.u_ram.hold;
  assign macro_access[2*LANES+1] = dut.u_detect_accumulate.u_ram.access_q && !dut.u_detect_accumulate.u_ram.hold;

  function automatic string macro_name(input int index);
    if (index == 2 * LANES) begin
      return "mask spectrum";
    end
    if (index == 2 * LANES + 1) begin
      return "accumulator";
    end
    return $sformatf("lane %0d %s", index / 2, (index % 2 == 0) ? "corner turn" : "kernel bank");
  endfunction

  initial begin
    for (int index = 0; index < MACROS; index++) begin
      macro_window[index] = '0;
    end
  end

  always @(posedge clk) begin
    if (hold_checking) begin
      for (int index = 0; index < MACROS; index++) begin
        macro_window[index] = {macro_window[index][2:0], macro_access[index]};
        if ($countones(macro_window[index]) > 2) begin
          $error("%s asked for %0d accesses in four cycles", macro_name(index), $countones(macro_window[index]));
          macro_failures++;
        end
      end
    end
  end

  // Drive lane 2's output to full scale while it is held, at three lanes
  // with +force_output, so that only the zero eigenvalue of the absent ninth
  // kernel keeps its term out of the sum
  int forced_reads = 0;

  if (LANES == 3) begin : g_held_output
    logic forcing = 1'b0;

    always @(posedge clk) begin
      if (force_output && hold_checking) begin
        if (lane_stall[2] && !port_stall && !forcing) begin
          force dut.g_lane[2].u_lane.fft_re = 14'sd8191;
          force dut.g_lane[2].u_lane.fft_im = -14'sd8192;
          forcing = 1'b1;
        end else if (!lane_stall[2] && forcing) begin
          release dut.g_lane[2].u_lane.fft_re;
          release dut.g_lane[2].u_lane.fft_im;
          forcing = 1'b0;
        end
        forced_reads += int'(forcing && dut.fft_valid[0] && dut.pass2_inverse && !port_stall);
      end
    end
  end

  // Wait until every tile sent so far has left
  task automatic wait_images(input int beats);
    longint start;
    start = cycle;
    while (image_beat < beats) begin
      @(posedge clk);
      if (cycle - start > 200000) begin
        $error("timed out at image beat %0d of %0d", image_beat, beats);
        failures++;
        $finish;
      end
    end
  endtask

  // Stop a run that hangs, on the bus or in the engine
  initial begin
    #2ms;
    $error("watchdog: the run did not end within 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // Count the lines of a case file
  function automatic int count_lines(input string path);
    int    file;
    int    lines;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    lines = 0;
    while ($fgets(line, file) > 0) begin
      lines++;
    end
    $fclose(file);
    return lines;
  endfunction

  // Load every kernel bin over AHB XOR FLIP, read each back and find it
  // in lane k mod LANES at bank slot k div LANES
  task automatic load_kernels(input logic [31:0] flip);
    for (int b = 0; b < 2048; b++) begin
      ahb_write_checked(KERNEL + 16'(1024 * (b / 256)) + 16'(4 * (b % 256)), kernels[b] ^ flip);
    end

    // Read back every bin
    for (int b = 0; b < 2048; b++) begin
      ahb_read_checked(KERNEL + 16'(1024 * (b / 256)) + 16'(4 * (b % 256)), (kernels[b] ^ flip) & SLOT_BITS);
    end
    $display("kernels loaded and read back, %0d failures", failures);

    // Find each bin in its lane and slot
    -> copy_banks;
    @(posedge clk);
    for (int b = 0; b < 2048; b++) begin
      int          kernel;
      logic [31:0] stored;
      kernel = b / 256;
      stored = bank[kernel % LANES][64 * (kernel / LANES) + (b % 256) / 4][32 * (b % 4) +: 32];
      if (stored !== ((kernels[b] ^ flip) & SLOT_BITS)) begin
        $error("kernel %0d bin %0d: lane %0d holds %h, expected %h", kernel, b % 256, kernel % LANES, stored,
               (kernels[b] ^ flip) & SLOT_BITS);
        failures++;
      end
    end

    // Check that no write reached a word that holds no kernel
    for (int lane = 0; lane < LANES; lane++) begin
      for (int word = 64 * lane_kernels(lane); word < 256; word++) begin
        if (LANES == 3 && lane == 2 && word >= 128 && word < 192) begin
          if (bank[lane][word] !== spare[word - 128]) begin
            $error("lane 2 word %0d changed from %h to %h", word, spare[word - 128], bank[lane][word]);
            failures++;
          end
        end else if (bank[lane][word] !== 'x) begin
          $error("lane %0d word %0d holds no kernel but was written with %h", lane, word, bank[lane][word]);
          failures++;
        end
      end
    end
    $display("kernel banks checked for %0d lanes, %0d failures", LANES, failures);
  endtask

  // Ordering runs
  // Check that a stream went out with no IDLE between its transfers. A
  // transfer behind an ERROR takes one cycle more.
  task automatic check_back_to_back(input string name);
    longint gap_ps;
    for (int i = 1; i < bus_responses.size(); i++) begin
      gap_ps = bus_responses[i].address_end_ps - bus_responses[i-1].address_end_ps;
      if (gap_ps != 2 * hclk_half_ps * (1 + int'(bus_responses[i-1].error))) begin
        $error("%s: transfer %0d followed the one before after %0d ps", name, i, gap_ps);
        failures++;
      end
    end
  endtask

  // Enable toggle around a waiting tile
  // The stopped engine holds the eigenvalues of config.hex while a tile waits
  // at the input. CONTROL 1, CONTROL 0, EIGENVALUE0 and 1 from config_new.hex
  // and CONTROL 1 then follow back to back. A tile taken in the short enable
  // must render with the old eigenvalues, and a tile taken after the second
  // rise with the writes that got OKAY. Bit k of the image variant selects
  // kernel k's new eigenvalue.
  localparam int TOGGLE_PHASES = 8;

  task automatic enable_toggle_run();
    int pulse_tiles;
    int accepted;
    pulse_tiles = 0;
    accepted = 0;
    $display("enable toggle: eigenvalues %h and %h, then %h and %h", config_words[0], config_words[1],
             config_after[0], config_after[1]);
    ahb_write_checked(CONTROL, 32'd0);
    wait_stopped();

    for (int step = 0; step < TOGGLE_PHASES; step++) begin
      int         phase_ps;
      int         tile_number;
      int         first_count;
      int         first_edge;
      logic [1:0] written;
      logic       in_pulse;
      longint     rise_ps;
      longint     second_rise_ps;

      // Offer a tile to the stopped engine
      tile_number = image_beat / IMAGE_BEATS;
      first_count = first_beat_ps.size();
      @(negedge clk);
      tile_limit += TILE_BEATS;
      repeat (20) @(posedge hclk);
      if (first_beat_ps.size() != first_count) begin
        $error("step %0d: the stopped engine took a first beat", step);
        failures++;
      end

      // Toggle enable around the eigenvalue writes
      phase_ps = step * 1000 / TOGGLE_PHASES + 40;
      wait_phase(phase_ps);
      bus_responses.delete();
      bus_requests.push_back('{1'b1, CONTROL, 32'd1});
      bus_requests.push_back('{1'b1, CONTROL, 32'd0});
      bus_requests.push_back('{1'b1, EIGENVALUE, {16'd0, config_after[0]}});
      bus_requests.push_back('{1'b1, EIGENVALUE + 16'd4, {16'd0, config_after[1]}});
      bus_requests.push_back('{1'b1, CONTROL, 32'd1});
      ahb_stream();
      check_back_to_back("enable toggle");
      for (int i = 0; i < 5; i++) begin
        if (bus_responses[i].request.address == CONTROL && bus_responses[i].error) begin
          $error("step %0d: CONTROL write %0d got ERROR", step, i);
          failures++;
        end
      end
      written = {!bus_responses[3].error, !bus_responses[2].error};
      accepted += $countones(written);
      rise_ps = bus_responses[0].address_end_ps + 2 * hclk_half_ps;
      second_rise_ps = bus_responses[4].address_end_ps + 2 * hclk_half_ps;

      // Pick the first tile's image from the edge of its first beat
      while (first_beat_ps.size() == first_count) begin
        @(posedge clk);
        if (now_ps() - second_rise_ps > 1000000) begin
          $error("step %0d: the tile was not taken within 1 us of the second enable", step);
          failures++;
          $display("BENCH FAIL");
          $finish;
        end
      end
      in_pulse = first_beat_ps[first_count] < second_rise_ps;
      pulse_tiles += int'(in_pulse);
      first_edge = int'((first_beat_ps[first_count] - clk_edge_after(rise_ps)) / 1000) + 1;
      image_variant[tile_number] = in_pulse ? 0 : int'(written);

      // Offer a second tile at once, which must wait for the new copy
      // Its first beat may follow only the first tile's last image beat when
      // the copy fell due while the first tile was held.
      image_variant[tile_number + 1] = int'(written);
      @(negedge clk);
      tile_limit += TILE_BEATS;
      wait_images((tile_number + 2) * IMAGE_BEATS);
      if (in_pulse && first_beat_ps[first_count + 1] <= image_end_ps[tile_number]) begin
        $error("step %0d: the second tile's first beat at %0d ps came before the first tile's last image beat at %0d ps",
               step, first_beat_ps[first_count + 1], image_end_ps[tile_number]);
        failures++;
      end
      $display("phase %0d ps: first beat at clk edge %0d after the enable write (%s), eigenvalue writes %s and %s, tiles %0d and %0d checked as variants %0d and %0d",
               phase_ps, first_edge, in_pulse ? "short enable" : "second enable", written[0] ? "OKAY" : "ERROR",
               written[1] ? "OKAY" : "ERROR", tile_number, tile_number + 1, image_variant[tile_number],
               image_variant[tile_number + 1]);

      // Read back, stop and restore the old eigenvalues
      ahb_read_checked(EIGENVALUE, {16'd0, written[0] ? config_after[0] : config_words[0]});
      ahb_read_checked(EIGENVALUE + 16'd4, {16'd0, written[1] ? config_after[1] : config_words[1]});
      ahb_write_checked(CONTROL, 32'd0);
      wait_stopped();
      ahb_write_checked(EIGENVALUE, {16'd0, config_words[0]});
      ahb_write_checked(EIGENVALUE + 16'd4, {16'd0, config_words[1]});
    end

    $display("enable toggle: %0d phases checked, first beat in the short enable in %0d, %0d of %0d eigenvalue writes OKAY",
             TOGGLE_PHASES, pulse_tiles, accepted, 2 * TOGGLE_PHASES);
    if (pulse_tiles == 0) begin
      $error("no phase took the first beat in the short enable, so no held tile was checked");
      failures++;
    end
  endtask

  // Fabric reset and an immediate enable while a tile renders
  // The tile must leave with the eigenvalues and OUTPUT_SHIFT that it began
  // with. The reset is placed from the input to the image output, is two to
  // four cycles long and is followed by CONTROL 1 within three cycles.
  localparam int RESET_STEPS = 12;

  int forward_starts = 0;
  int inverse_starts = 0;

  always @(posedge clk) begin
    if (!port_stall) begin
      forward_starts <= forward_starts + int'(dut.forward_start);
      inverse_starts <= inverse_starts + int'(dut.inverse_start);
    end
  end

  function automatic string placement_name(input int placement);
    case (placement)
      0: return "while the tile arrives";
      1: return "in the forward round";
      2: return "in the first inverse round";
      3: return "in a middle inverse round";
      4: return "in the last inverse round";
      default: return "while the image leaves";
    endcase
  endfunction

  task automatic reset_enable_run();
    $display("fabric reset and enable: eigenvalues %h and %h, OUTPUT_SHIFT %0d", config_words[0], config_words[1],
             config_words[8]);
    for (int step = 0; step < RESET_STEPS; step++) begin
      int  placement;
      int  length;
      int  delay;
      int  tile_number;
      int  first_count;
      int  forward_base;
      int  inverse_base;
      int  rounds;
      logic placed;

      placement = step % 6;
      length = 2 + (step + step / 6) % 3;
      delay = (step + 2 * (step / 6)) % 3;

      // Configure the stopped engine and enable it
      ahb_write_checked(CONTROL, 32'd0);
      wait_stopped();
      for (int i = 0; i < 8; i++) begin
        ahb_write_checked(EIGENVALUE + 16'(4 * i), {16'd0, config_words[i]});
      end
      ahb_write_checked(OUTPUT_SHIFT, {16'd0, config_words[8]});
      ahb_write_checked(CONTROL, 32'd1);

      // Offer a tile and wait for the placement
      tile_number = image_beat / IMAGE_BEATS;
      first_count = first_beat_ps.size();
      forward_base = forward_starts;
      inverse_base = inverse_starts;
      @(negedge clk);
      tile_limit += TILE_BEATS;
      wait (first_beat_ps.size() > first_count);
      case (placement)
        0: repeat (60) @(posedge clk);
        1: begin
          wait (forward_starts > forward_base);
          repeat (200) @(posedge clk);
        end
        2: begin
          wait (inverse_starts > inverse_base);
          repeat (200) @(posedge clk);
        end
        3: begin
          wait (inverse_starts > inverse_base + ROUNDS / 2);
          repeat (200) @(posedge clk);
        end
        4: begin
          wait (inverse_starts >= inverse_base + ROUNDS);
          repeat (200) @(posedge clk);
        end
        default: wait (image_beat >= tile_number * IMAGE_BEATS + 20);
      endcase
      rounds = inverse_starts - inverse_base;
      case (placement)
        0: placed = tile_beat < tile_limit;
        1: placed = forward_starts > forward_base && rounds == 0;
        2: placed = rounds == 1;
        3: placed = rounds == ROUNDS / 2 + 1;
        4: placed = rounds == ROUNDS;
        default: placed = image_beat < (tile_number + 1) * IMAGE_BEATS;
      endcase
      if (!placed || (placement < 5 && image_beat != tile_number * IMAGE_BEATS)) begin
        $error("step %0d: the reset missed its place %s (%0d inverse rounds begun)", step,
               placement_name(placement), rounds);
        failures++;
      end

      // Reset the fabric side for a few cycles and enable again at once
      @(posedge hclk);
      #0.05 hresetn = 1'b0;
      repeat (length) @(posedge hclk);
      #0.05 hresetn = 1'b1;
      repeat (delay) @(posedge hclk);
      ahb_write_checked(CONTROL, 32'd1);

      // Check the tile and the register defaults
      wait_images((tile_number + 1) * IMAGE_BEATS);
      ahb_read_checked(OUTPUT_SHIFT, 32'd0);
      ahb_read_checked(EIGENVALUE, 32'd0);
      $display("step %0d: reset of %0d cycles %s (%0d inverse rounds begun), CONTROL 1 in cycle %0d after release, tile %0d checked",
               step, length, placement_name(placement), rounds, delay, tile_number);
    end
    ahb_write_checked(CONTROL, 32'd0);
    wait_stopped();
    $display("fabric reset and enable: %0d resets checked", RESET_STEPS);
  endtask

  // Stop against a first beat
  // With the engine idle and enabled, CONTROL 0 ends its data phase at hclk
  // edge E while valid rises for clk edge E-2 to E+6. STATUS is then read in
  // every cycle, with EIGENVALUE0 writes among the reads. A tile whose first
  // beat transferred must keep stopped at 0 and refuse every write until its
  // last image beat. Without a first beat, ready stays low and stopped rises.
  localparam int RACE_PHASES = 4;

  // Name clk edge K relative to E, where E+1 is the first edge after it
  function automatic string edge_name(input int k);
    return k < 0 ? $sformatf("E%0d", k) : $sformatf("E+%0d", k);
  endfunction

  task automatic stop_race_run();
    int          taken_tiles;
    int          refused;
    int          probes;
    logic [15:0] original;
    taken_tiles = 0;
    refused = 0;
    probes = 0;
    original = config_words[0];

    for (int phase_index = 0; phase_index < RACE_PHASES; phase_index++) begin
      for (int offset = -2; offset <= 6; offset++) begin
        int          phase_ps;
        int          tile_number;
        int          first_count;
        int          lead_reads;
        int          writes;
        int          reads;
        logic        taken;
        logic [15:0] probe;
        logic [15:0] expected_value;
        logic [31:0] status;
        longint      edge_ps;
        longint      first_edge_ps;
        longint      raise_ps;
        longint      first_ps;
        longint      last_ps;
        longint      address_ps;
        longint      period_ps;

        period_ps = 2 * hclk_half_ps;

        // Leave the engine idle and enabled
        repeat (40) @(posedge hclk);
        if (tile_in_ready !== 1'b1) begin
          $error("tile_in_ready is low in an idle, enabled engine");
          failures++;
        end
        ahb_read_checked(STATUS, {16'(image_beat / IMAGE_BEATS), 16'b000});

        // Write CONTROL 0 at this phase and raise valid for the chosen edge
        phase_ps = phase_index * 1000 / RACE_PHASES + 90;
        wait_phase(phase_ps);
        edge_ps = now_ps() + 2 * period_ps;
        first_edge_ps = clk_edge_after(edge_ps);
        raise_ps = first_edge_ps + (offset - 1) * 1000 - 400;
        tile_number = image_beat / IMAGE_BEATS;
        first_count = first_beat_ps.size();
        probe = original ^ 16'hA5A5;
        lead_reads = (offset + 2 + phase_index) % 4;
        bus_responses.delete();
        bus_requests.push_back('{1'b1, CONTROL, 32'd0});
        repeat (lead_reads) bus_requests.push_back('{1'b0, STATUS, 32'd0});
        bus_requests.push_back('{1'b1, EIGENVALUE, {16'd0, probe}});
        status_polling = 1'b1;
        taken = 1'b0;
        fork
          ahb_stream();
          begin
            #((raise_ps - now_ps()) / 1000.0);
            tile_limit += TILE_BEATS;
          end
          begin
            #((edge_ps + 20000 - now_ps()) / 1000.0);
            taken = first_beat_ps.size() > first_count;
            if (taken) begin
              // Write the eigenvalue again every 256 cycles while the tile is held
              writes = 1;
              while (image_beat < (tile_number + 1) * IMAGE_BEATS) begin
                repeat (256) @(posedge hclk);
                bus_requests.push_back('{1'b1, EIGENVALUE, {16'd0, probe + 16'(writes)}});
                writes++;
              end
              repeat (12) @(posedge hclk);
            end else begin
              repeat (40) @(posedge hclk);
            end
            status_polling = 1'b0;
          end
        join
        check_back_to_back("stop race");
        if (bus_responses[0].error || bus_responses[0].address_end_ps + period_ps != edge_ps) begin
          $error("CONTROL 0 did not end its data phase at the planned edge");
          failures++;
        end

        // Judge every transfer after CONTROL 0 by the edge that ended its address phase
        first_ps = taken ? first_beat_ps[first_count] : 0;
        last_ps = taken ? image_end_ps[tile_number] : 0;
        expected_value = original;
        reads = 0;
        for (int i = 1; i < bus_responses.size(); i++) begin
          address_ps = bus_responses[i].address_end_ps;
          status = bus_responses[i].read_data;
          if (bus_responses[i].request.write) begin
            probes++;
            refused += int'(bus_responses[i].error);
            if (taken && address_ps <= last_ps && !bus_responses[i].error) begin
              $error("EIGENVALUE0 write at %0d ps got OKAY while the core held the tile (first beat %0d ps, last image beat %0d ps)",
                     address_ps, first_ps, last_ps);
              failures++;
            end
            if (!bus_responses[i].error) begin
              expected_value = bus_responses[i].request.data[15:0];
            end
          end else begin
            reads++;
            if (bus_responses[i].error) begin
              $error("STATUS read at %0d ps got ERROR", address_ps);
              failures++;
            end else if (taken && address_ps <= last_ps && status[1]) begin
              $error("STATUS read at %0d ps gave busy %0d stopped 1 while the core held the tile (first beat %0d ps, last image beat %0d ps)",
                     address_ps, status[0], first_ps, last_ps);
              failures++;
            end else if (taken && address_ps >= first_ps + 4 * period_ps && address_ps <= last_ps && !status[0]) begin
              $error("STATUS read at %0d ps gave busy 0 while the core held the tile", address_ps);
              failures++;
            end else if (taken && address_ps >= last_ps + 4 * period_ps && status[1:0] != 2'b10) begin
              $error("STATUS read at %0d ps gave busy %0d stopped %0d after the image left", address_ps, status[0],
                     status[1]);
              failures++;
            end else if (!taken && address_ps >= edge_ps + 6 * period_ps && status[1:0] != 2'b10) begin
              $error("STATUS read at %0d ps gave busy %0d stopped %0d with no tile taken", address_ps, status[0],
                     status[1]);
              failures++;
            end
          end
        end
        if (!taken && first_beat_ps.size() != first_count) begin
          $error("a first beat was taken after the core saw enable low");
          failures++;
        end

        // Read the eigenvalue back, restore it and enable again
        ahb_read_checked(EIGENVALUE, {16'd0, expected_value});
        ahb_read_checked(STATUS, {16'(tile_number + int'(taken)), 16'b010});
        if (expected_value != original) begin
          ahb_write_checked(EIGENVALUE, {16'd0, original});
        end
        ahb_write_checked(CONTROL, 32'd1);
        if (!taken) begin
          wait_images((tile_number + 1) * IMAGE_BEATS);
        end
        taken_tiles += int'(taken);
        if (taken) begin
          $display("phase %0d ps, valid from edge %s: first beat at edge %s, %0d STATUS reads checked", phase_ps,
                   edge_name(offset), edge_name(int'((first_ps - first_edge_ps) / 1000) + 1), reads);
        end else begin
          $display("phase %0d ps, valid from edge %s: no first beat, %0d STATUS reads checked", phase_ps,
                   edge_name(offset), reads);
        end
      end
    end
    ahb_write_checked(CONTROL, 32'd0);
    wait_stopped();
    $display("stop race: %0d offsets checked, %0d tiles taken, %0d of %0d protected writes refused", 9 * RACE_PHASES,
             taken_tiles, refused, probes);
  endtask

  // Run
  initial begin
    logic [31:0] ignored;
    logic        error;
    longint      longest;
    int          rendered;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/random_6";
    end
    $readmemh({case_dir, "/mask.hex"}, mask);
    $readmemh({case_dir, "/kernels.hex"}, kernels);
    $readmemh({case_dir, "/config.hex"}, config_words);
    $readmemh({case_dir, "/image.hex"}, image);
    tiles = count_lines({case_dir, "/mask.hex"}) / TILE_BEATS;
    if (tiles < 1 || tiles > MAX_TILES) begin
      $fatal(1, "case %s has %0d tiles", case_dir, tiles);
    end

    // Read the new eigenvalues and the image of every subset of them
    if ($test$plusargs("enable_toggle")) begin
      $readmemh({case_dir, "/config_new.hex"}, config_after);
      for (int variant = 1; variant < 4; variant++) begin
        $readmemh($sformatf("%s/image_%0d.hex", case_dir, variant), image, variant * MAX_TILES * IMAGE_BEATS);
        if ($isunknown(image[variant * MAX_TILES * IMAGE_BEATS + tiles * IMAGE_BEATS - 1])) begin
          $fatal(1, "case %s has no complete image variant %0d", case_dir, variant);
        end
      end
      if ($isunknown(config_after[1])) begin
        $fatal(1, "case %s has no new eigenvalues", case_dir);
      end
    end
    $display("case %s: %0d tiles, %0d lanes", case_dir, tiles, LANES);

    failures = 0;
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_write = 1'b0;
    ahb_size = 3'b010;
    ahb_addr = '0;
    ahb_wdata = '0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    hresetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge hclk);

    // Check the lane holds from here on
    hold_checking = 1'b1;

    // Fill the spare slot at three lanes
    if (LANES == 3) begin
      for (int word = 0; word < 64; word++) begin
        spare[word] = {$urandom, $urandom, $urandom, $urandom} | {4{32'h0001_0001}};
      end
      -> preload_spare;
      @(posedge clk);
      $display("lane 2 slot 2 (words 128 to 191) filled with nonzero data");
    end

    // Load the configuration and the kernels
    $display("loading eigenvalues, output shift and 2048 kernel bins");
    for (int i = 0; i < 8; i++) begin
      ahb_write_checked(EIGENVALUE + 16'(4 * i), {16'd0, config_words[i]});
    end
    ahb_write_checked(OUTPUT_SHIFT, {16'd0, config_words[8]});
    load_kernels(32'd0);

    // A kernel access while enabled must get ERROR
    ahb_write_checked(CONTROL, 32'd1);
    ahb_transfer(1'b0, KERNEL, 32'd0, ignored, error);
    if (!error) begin
      $error("kernel access while enabled was answered OKAY");
      failures++;
    end
    if (force_output) begin
      $display("lane 2 is driven to full scale while it is held");
    end

    if ($test$plusargs("fabric_reset")) begin
      // Reset the fabric side while tile 0 renders, which the core must finish with its shadow copies
      $display("fabric reset while tile 0 renders, OUTPUT_SHIFT %0d", config_words[8]);
      @(negedge clk);
      tile_limit = TILE_BEATS;
      wait (tile_beat == TILE_BEATS);
      repeat (1000) @(posedge clk);
      @(negedge hclk);
      hresetn = 1'b0;
      repeat (2) @(negedge hclk);
      hresetn = 1'b1;
      wait_images(IMAGE_BEATS);

      // Check the register defaults and the finished tile
      repeat (10) @(posedge hclk);
      ahb_read_checked(OUTPUT_SHIFT, 32'd0);
      ahb_read_checked(STATUS, {16'd1, 16'b010});
    end else if ($test$plusargs("enable_toggle")) begin
      enable_toggle_run();
    end else if ($test$plusargs("reset_enable")) begin
      reset_enable_run();
    end else if ($test$plusargs("stop_race")) begin
      stop_race_run();
    end else begin
      // Sustained run with the output always ready
      $display("sustained run: %0d tiles, output always ready", tiles);
      @(negedge clk);
      tile_limit = tiles * TILE_BEATS;
      wait_images(tiles * IMAGE_BEATS);
      longest = 0;
      for (int i = 1; i < completion.size(); i++) begin
        $display("tile %0d completed %0d cycles after tile %0d", i, completion[i] - completion[i-1], i - 1);
        if (i > 1 && completion[i] - completion[i-1] > longest) begin
          longest = completion[i] - completion[i-1];
        end
      end
      $display("FIGURE tile_cycles %0d", longest);
      if (longest > PERIOD_LIMIT) begin
        $error("tile period %0d is over %0d cycles", longest, PERIOD_LIMIT);
        failures++;
      end

      // Same tiles with the output ready in three cycles of four
      $display("held run: output ready in a random three quarters of cycles");
      @(negedge clk);
      ready_percent = 75;
      tile_limit = 2 * tiles * TILE_BEATS;
      wait_images(2 * tiles * IMAGE_BEATS);
      ready_percent = 100;

      // Count the tiles, then stop
      $display("checking the status, then disabling");
      repeat (10) @(posedge hclk);
      ahb_read_checked(STATUS, {16'(2 * tiles), 16'b000});
      ahb_write_checked(CONTROL, 32'd0);
      repeat (10) @(posedge hclk);
      ahb_read_checked(STATUS, {16'(2 * tiles), 16'b010});
    end

    // Reach every bank again once the tiles have left
    $display("reloading the kernels after the tiles");
    load_kernels(32'h1555_2AAA);

    // Check the holds, mask samples and pass-2 starts against the schedule
    rendered = image_beat / IMAGE_BEATS;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: held %0d cycles, %0d mask samples, %0d pass-2 starts", lane, hold_cycles[lane],
               mask_taken[lane], pass2_taken[lane]);
      if (mask_taken[lane] != rendered * PASS_SAMPLES * lane_kernels(lane)
          || pass2_taken[lane] != rendered * (lane_kernels(lane) + int'(lane == 0))) begin
        $error("lane %0d took %0d mask samples and %0d pass-2 starts in %0d tiles, expected %0d and %0d", lane,
               mask_taken[lane], pass2_taken[lane], rendered, rendered * PASS_SAMPLES * lane_kernels(lane),
               rendered * (lane_kernels(lane) + int'(lane == 0)));
        hold_failures++;
      end
      if ((LANES == 3 && lane > 0) != (hold_cycles[lane] > 0)) begin
        $error("lane %0d was held for %0d cycles at %0d lanes", lane, hold_cycles[lane], LANES);
        hold_failures++;
      end
    end
    $display("lane holds checked, %0d failures", hold_failures);

    // Check that lane 2's forced output reached the sum in the round without a kernel
    if (force_output) begin
      $display("lane 2: %0d full-scale samples read in the round without a kernel", forced_reads);
      if (forced_reads < rendered * PASS_SAMPLES) begin
        $error("lane 2 gave %0d full-scale samples, expected at least %0d", forced_reads, rendered * PASS_SAMPLES);
        failures++;
      end
    end

    $display("macro accesses checked, %0d failures", macro_failures);
    failures += monitor_failures + hold_failures + macro_failures + ready_failures;
    $display("%0d image beats checked, %0d failures", image_beat, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
