// Tile buffer testbench

`timescale 1ns / 1ps

module tile_buffer_tb;

  localparam int TILES = 3;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic stall = 1'b0;
  logic test_mode = 1'b0;
  logic tile_open = 1'b1;
  logic tile_in_valid = 1'b0;
  logic tile_in_ready;
  logic [63:0] tile_in_data = '0;
  logic tile_started;
  logic tile_waiting;
  logic forward_start = 1'b0;
  logic sample_valid;
  logic sample_first;
  logic [7:0] sample_pixel;

  logic streams_open = 1'b1;

  logic [7:0] pixels [TILES][32][32];
  int stall_percent = 0;
  int tiles_in = 0;
  int beats_in = 0;
  int tiles_read = 0;
  int samples = 0;
  int sample_errors = 0;
  int offer_errors = 0;
  logic pass_open = 1'b0;
  logic tile_in_ready_seen = 1'b0;
  int unsigned state = 32'd9;

  tile_buffer dut (.*);

  always #0.5 clk = ~clk;

  initial begin
    #400000;
    $fatal(1, "tile_buffer_tb: FAIL, watchdog expired");
  end

  function automatic int unsigned draw(input int unsigned range);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state % range;
  endfunction

  // Hold the datapath in a share of cycles, as the output stage does
  always @(negedge clk) begin
    stall <= !reset && int'(draw(100)) < stall_percent;
  end

  // Offer every tile in raster order, eight pixels a beat, as fast as taken
  always @(negedge clk) begin
    if (!reset && tiles_in < TILES) begin
      if (tile_in_valid && tile_in_ready_seen) begin
        beats_in++;
        if (beats_in == 128) begin
          beats_in = 0;
          tiles_in++;
        end
      end
      tile_in_valid = tiles_in < TILES;
      for (int pixel = 0; pixel < 8; pixel++) begin
        int index;
        index = 8 * beats_in + pixel;
        tile_in_data[8 * pixel +: 8] = (tiles_in < TILES) ? pixels[tiles_in][index / 32][index % 32] : 8'd0;
      end
    end else begin
      tile_in_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    tile_in_ready_seen <= tile_in_ready;
  end

  // Start a forward pass on a waiting tile, as the sequencer does, once the
  // pass before has streamed out
  always @(posedge clk) begin
    if (reset) begin
      forward_start <= 1'b0;
      pass_open     <= 1'b0;
    end else if (!stall) begin
      forward_start <= tile_waiting && !pass_open && !forward_start;
      if (tile_waiting && !pass_open && !forward_start) begin
        pass_open <= 1'b1;
      end
      if (sample_valid && samples % 1024 == 1023) begin
        pass_open <= 1'b0;
      end
    end
  end

  // Check that a tile being read is not offered again, and every pixel of the pass
  always @(posedge clk) begin
    if (!reset && !stall) begin
      if (tile_waiting && pass_open && !forward_start && samples % 1024 < 1000) begin
        offer_errors++;
        if (offer_errors <= 5) begin
          $display("tile_buffer_tb: tile %0d still waiting at sample %0d of its pass", tiles_read, samples % 1024);
        end
      end
      if (sample_valid) begin
        int position;
        int row;
        int column;
        position = samples % 1024;
        row = 4 * (position / 128) + position % 4;
        column = (position % 128) / 4;
        if (sample_pixel !== pixels[tiles_read][row][column] || sample_first !== (position % 128 == 0)) begin
          sample_errors++;
          if (sample_errors <= 10) begin
            $display("tile_buffer_tb: tile %0d sample %0d (row %0d, column %0d): got %0d first %b, expected %0d",
                     tiles_read, position, row, column, sample_pixel, sample_first, pixels[tiles_read][row][column]);
          end
        end
        samples++;
        if (position == 1023) begin
          tiles_read++;
        end
      end
    end
  end

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed) && seed != 0) begin
      state = seed;
    end
    void'($value$plusargs("stall=%d", stall_percent));
    $display("tile_buffer_tb: seed %0d, hold in %0d%% of cycles", state, stall_percent);
    for (int tile = 0; tile < TILES; tile++) begin
      for (int row = 0; row < 32; row++) begin
        for (int column = 0; column < 32; column++) begin
          pixels[tile][row][column] = 8'(draw(256));
        end
      end
    end

    repeat (4) @(negedge clk);
    reset = 1'b0;
    wait (tiles_read == TILES);
    repeat (8) @(negedge clk);

    if (sample_errors == 0 && offer_errors == 0) begin
      $display("tile_buffer_tb: PASS, %0d tiles, %0d pixels checked", tiles_read, samples);
    end else begin
      $display("tile_buffer_tb: FAIL, %0d wrong pixels of %0d, %0d cycles with the tile being read still waiting",
               sample_errors, samples, offer_errors);
      $fatal(1, "tile_buffer_tb: FAIL");
    end
    $finish;
  end

endmodule
