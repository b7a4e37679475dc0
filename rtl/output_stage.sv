// Output stage

module output_stage #(
  parameter int STALL_COPIES = 6
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    streams_open,
  input  logic                    test_mode,

  input  logic                    capture_config,
  input  logic [4:0]              output_shift,

  input  logic                    tile_accumulated,
  output logic                    drain_active,
  output logic                    drain_read,
  output logic [7:0]              drain_address,
  input  logic [127:0]            accumulator_data,

  output logic                    tile_completed,
  output logic [STALL_COPIES-1:0] stall,
  input  logic [STALL_COPIES-1:0] hold,

  output logic                    image_out_valid,
  input  logic                    image_out_ready,
  output logic [63:0]             image_out_data
);

  // Skid buffer state, never held
  logic [1:0]  count;
  logic        not_empty;
  logic        pop;
  logic        push;
  logic [1:0]  head;
  logic [1:0]  tail;
  logic [63:0] entry [3];
  logic [63:0] beat;
  logic [7:0]  taken;

  assign pop = not_empty && image_out_ready;

  // Register the stall at the port, one copy for each held unit, with the
  // hold of each unit that has no work (lanes at three lanes) added
  logic stall_drain;

  always_ff @(posedge clk) begin
    if (reset) begin
      stall       <= '0;
      stall_drain <= 1'b0;
    end else begin
      stall       <= {STALL_COPIES{not_empty && !image_out_ready}} | hold;
      stall_drain <= not_empty && !image_out_ready;
    end
  end

  // Shift shadow, copied when the core sees enable rise, kept as the shift
  // before rounding and a flag for the rounding step
  logic [4:0] pre_shift;
  logic       rounding;

  always_ff @(posedge clk) begin
    if (capture_config) begin
      pre_shift <= (output_shift == 5'd0) ? 5'd0 : output_shift - 5'd1;
      rounding  <= output_shift != 5'd0;
    end
  end

  // Drain: rows 4 to 27, column blocks 1 to 6, pixel j, a read every second cycle
  logic       draining;
  logic       phase;
  logic [4:0] row;
  logic [2:0] block;
  logic [1:0] pixel;
  logic       last_read;

  assign drain_read = draining && !phase;
  assign drain_address = {row[4:2], block, pixel};
  assign last_read = row == 5'd27 && block == 3'd6 && pixel == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      draining <= 1'b0;
      phase    <= 1'b0;
      row      <= 5'd4;
      block    <= 3'd1;
      pixel    <= 2'd0;
    end else if (!stall_drain) begin
      if (tile_accumulated) begin
        draining <= 1'b1;
      end
      if (draining) begin
        phase <= !phase;
      end
      if (drain_read) begin
        pixel <= pixel + 2'd1;
        if (pixel == 2'd3) begin
          block <= (block == 3'd6) ? 3'd1 : block + 3'd1;
          if (block == 3'd6) begin
            row <= (row == 5'd27) ? 5'd4 : row + 5'd1;
          end
        end
        if (last_read) begin
          draining <= 1'b0;
        end
      end
    end
  end

  // Tags, matched to the read data three cycles on
  logic [5:0] valid_pipe;
  logic [1:0] row_slot [3];
  logic [1:0] pixel_pipe [6];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else if (!stall_drain) begin
      valid_pipe <= {valid_pipe[4:0], drain_read};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_drain) begin
      row_slot[0]   <= row[1:0];
      row_slot[1]   <= row_slot[0];
      row_slot[2]   <= row_slot[1];
      pixel_pipe[0] <= pixel;
      for (int stage = 1; stage < 6; stage++) begin
        pixel_pipe[stage] <= pixel_pipe[stage-1];
      end
    end
  end

  assign drain_active = draining || valid_pipe[2:0] != 3'b000;

  // Take the row's slot, shift by s - 1, then add one and halve, which is
  // (S + 2^(s-1)) >> s without a full-width adder
  logic [31:0] total;
  logic [31:0] scaled;
  logic [32:0] incremented;
  logic [31:0] result;
  logic [15:0] pixels [4];

  always_ff @(posedge clk) begin
    if (!stall_drain && valid_pipe[2]) begin
      total <= accumulator_data[32*row_slot[2] +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall_drain && valid_pipe[3]) begin
      scaled <= total >> pre_shift;
    end
  end

  assign incremented = 33'(scaled) + 33'(rounding);
  assign result = rounding ? incremented[32:1] : incremented[31:0];

  for (genvar j = 0; j < 4; j++) begin : g_pixel
    always_ff @(posedge clk) begin
      if (!stall_drain && valid_pipe[4] && pixel_pipe[4] == 2'(j)) begin
        pixels[j] <= (result[31:16] != 16'd0) ? 16'hFFFF : result[15:0];
      end
    end
  end

  assign push = !stall_drain && valid_pipe[5] && pixel_pipe[5] == 2'd3;
  assign beat = {pixels[3], pixels[2], pixels[1], pixels[0]};

  // Skid buffer, a ring of three, so that the port ready only moves the head
  // and the count of beats taken, 144 to a tile
  for (genvar place = 0; place < 3; place++) begin : g_entry
    logic        entry_clk;
    logic [63:0] value;

    clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (push && tail == 2'(place)),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= beat;
    end

    assign entry[place] = value;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count          <= '0;
      not_empty      <= 1'b0;
      head           <= '0;
      tail           <= '0;
      taken          <= '0;
      tile_completed <= 1'b0;
    end else begin
      count          <= count + 2'(push) - 2'(pop);
      not_empty      <= (count + 2'(push) - 2'(pop)) != 2'd0;
      tile_completed <= pop && taken == 8'd143;
      if (push) begin
        tail <= (tail == 2'd2) ? 2'd0 : tail + 2'd1;
      end
      if (pop) begin
        head  <= (head == 2'd2) ? 2'd0 : head + 2'd1;
        taken <= (taken == 8'd143) ? 8'd0 : taken + 8'd1;
      end
    end
  end

  assign image_out_valid = not_empty && streams_open;
  // Select the head entry
  always_comb begin
    case (head)
      2'd0:    image_out_data = entry[0];
      2'd1:    image_out_data = entry[1];
      default: image_out_data = entry[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(push && count == 2'd3 && !pop)) else $error("image skid buffer overflow");
      assert (!(tile_accumulated && !stall_drain && drain_active)) else $error("drain started while the last one was running");
    end
  end

endmodule
