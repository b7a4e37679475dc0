// Tile input buffer

module tile_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        streams_open,
  input  logic        stall,
  input  logic        test_mode,
  input  logic        tile_open,

  input  logic        tile_in_valid,
  output logic        tile_in_ready,
  input  logic [63:0] tile_in_data,

  output logic        tile_started,
  output logic        tile_waiting,
  input  logic        forward_start,

  output logic        sample_valid,
  output logic        sample_first,
  output logic [7:0]  sample_pixel
);

  // Fill side, never held
  logic        ready;
  logic        take;
  logic [6:0]  beat_count;
  logic        fill_select;
  logic [1:0]  full;
  logic [1:0]  set_full;
  logic [1:0]  clear_full;
  logic [63:0] beat_data;
  logic [6:0]  beat_number;
  logic        beat_select;
  logic        write_low;
  logic        write_high;
  logic        ready_next;

  assign take = tile_in_valid && ready;
  assign tile_in_ready = ready && streams_open;

  // Hold the beat for its two writes
  logic beat_clk;

  clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(test_mode),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data   <= tile_in_data;
    beat_number <= beat_count;
    beat_select <= fill_select;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count   <= '0;
      fill_select  <= 1'b0;
      write_low    <= 1'b0;
      write_high   <= 1'b0;
      tile_started <= 1'b0;
    end else begin
      write_low    <= take;
      write_high   <= write_low;
      tile_started <= take && beat_count == 7'd0;
      if (take) begin
        beat_count <= beat_count + 7'd1;
        if (beat_count == 7'd127) begin
          fill_select <= !fill_select;
        end
      end
    end
  end

  // Mark a buffer full once its last word is on its way to the macro
  assign set_full[0] = write_high && beat_number == 7'd127 && !beat_select;
  assign set_full[1] = write_high && beat_number == 7'd127 && beat_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
    end else begin
      full <= (full | set_full) & ~clear_full;
    end
  end

  // Offer a beat only in the cycle after an idle one, into a free buffer
  assign ready_next = !take && !full[fill_select] && (tile_open || beat_count != 7'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= ready_next;
    end
  end

  // Read side, held with the datapath
  logic        issuing;
  logic        reading;
  logic        read_select;
  logic [9:0]  read_count;
  logic        issue;
  logic [7:0]  read_address;
  logic [2:0]  capture_pipe;
  logic [1:0]  index_pipe [3];
  logic [2:0]  last_pipe;
  logic        streaming;
  logic [9:0]  stream_count;
  logic [31:0] read_data [2];
  logic        load;

  // Read word w of row 4g + t in the first cycle of every four
  assign issue = issuing && read_count[1:0] == 2'd0;
  assign read_address = {read_count[9:7], read_count[3:2], read_count[6:4]};

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing      <= 1'b0;
      reading      <= 1'b0;
      read_select  <= 1'b0;
      read_count   <= '0;
      capture_pipe <= '0;
      last_pipe    <= '0;
    end else if (!stall) begin
      capture_pipe <= {capture_pipe[1:0], issue};
      last_pipe    <= {last_pipe[1:0], issue && read_count[9:2] == 8'd255};
      if (forward_start) begin
        issuing <= 1'b1;
        reading <= 1'b1;
      end
      if (issuing) begin
        read_count <= read_count + 10'd1;
        if (read_count == 10'd1023) begin
          issuing <= 1'b0;
        end
      end
      if (last_pipe[2]) begin
        reading     <= 1'b0;
        read_select <= !read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      index_pipe[0] <= read_count[3:2];
      index_pipe[1] <= index_pipe[0];
      index_pipe[2] <= index_pipe[1];
    end
  end

  // Free the buffer when its last word has reached the transpose
  assign clear_full[0] = !stall && last_pipe[2] && !read_select;
  assign clear_full[1] = !stall && last_pipe[2] && read_select;
  assign tile_waiting = full[read_select] && !reading;

  // Ping-pong macros
  logic [1:0]  filling;
  logic [1:0]  draining;
  logic [1:0]  access;
  logic [7:0]  address [2];
  logic [31:0] write_data;

  assign write_data = write_high ? beat_data[63:32] : beat_data[31:0];

  for (genvar b = 0; b < 2; b++) begin : g_port
    assign filling[b] = (write_low || write_high) && beat_select == 1'(b);
    assign draining[b] = reading && read_select == 1'(b);
    assign access[b] = filling[b] || (issue && read_select == 1'(b));
    assign address[b] = filling[b] ? {beat_number, write_high} : read_address;
  end

  sram_256x32 u_ping0 (
    .clk       (clk),
    .hold      (stall && draining[0]),
    .test_mode (test_mode),
    .access    (access[0]),
    .write     (filling[0]),
    .address   (address[0]),
    .write_data(write_data),
    .read_data (read_data[0])
  );

  sram_256x32 u_ping1 (
    .clk       (clk),
    .hold      (stall && draining[1]),
    .test_mode (test_mode),
    .access    (access[1]),
    .write     (filling[1]),
    .address   (address[1]),
    .write_data(write_data),
    .read_data (read_data[1])
  );

  // Turn four row words into column order
  assign load = capture_pipe[2] && index_pipe[2] == 2'd3;

  transpose_4x4 #(
    .WIDTH(8)
  ) u_transpose (
    .clk       (clk),
    .hold      (stall),
    .test_mode (test_mode),
    .capture   (capture_pipe[2]),
    .word_index(index_pipe[2]),
    .word      (read_data[read_select]),
    .shift     (streaming),
    .element   (sample_pixel)
  );

  // Tag the pixel stream, eight groups of 128
  always_ff @(posedge clk) begin
    if (reset) begin
      streaming    <= 1'b0;
      stream_count <= '0;
    end else if (!stall) begin
      if (load && !streaming) begin
        streaming <= 1'b1;
      end else if (streaming && stream_count == 10'd1023) begin
        streaming <= 1'b0;
      end
      if (streaming) begin
        stream_count <= stream_count + 10'd1;
      end
    end
  end

  assign sample_valid = streaming;
  assign sample_first = streaming && stream_count[6:0] == 7'd0;

  // A pass reads only a full buffer, which the fill side leaves alone
  always_ff @(posedge clk) begin
    if (!reset && !stall) begin
      assert (!forward_start || (!reading && full[read_select])) else $error("forward pass started without a full tile buffer");
      assert (!(filling[read_select] && issue)) else $error("tile buffer written and read in the same cycle");
    end
  end

endmodule
