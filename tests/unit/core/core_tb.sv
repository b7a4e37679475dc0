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

  always #0.5 clk = !clk;
  always #2.0 hclk = !hclk;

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
  logic [63:0] image [MAX_TILES*IMAGE_BEATS];
  int          tiles;
  int          failures;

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
    while (!ahb_readyout) @(negedge hclk);
    @(negedge hclk);
    ahb_sel   = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = data;
    while (!ahb_readyout) @(negedge hclk);
    read_data = ahb_rdata;
    error = ahb_resp;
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

  // Image check
  int          image_beat = 0;
  int          ready_percent = 100;
  int          monitor_failures = 0;
  longint      cycle = 0;
  longint      completion [$];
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
        if (image_out_data !== image[image_beat % (tiles * IMAGE_BEATS)]) begin
          $error("tile %0d beat %0d: got %h, expected %h", image_beat / IMAGE_BEATS, image_beat % IMAGE_BEATS,
                 image_out_data, image[image_beat % (tiles * IMAGE_BEATS)]);
          monitor_failures <= monitor_failures + 1;
        end
        if (image_beat % IMAGE_BEATS == IMAGE_BEATS - 1) begin
          completion.push_back(cycle);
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
    failures += monitor_failures + hold_failures + macro_failures;
    $display("%0d image beats checked, %0d failures", image_beat, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
