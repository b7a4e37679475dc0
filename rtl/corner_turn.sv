// Corner turn

module corner_turn (
  input  logic               clk,
  input  logic               reset,
  input  logic               stall,
  input  logic               test_mode,

  input  logic               fft_valid,
  input  logic               fft_first,
  input  logic signed [13:0] fft_re,
  input  logic signed [13:0] fft_im,
  output logic [3:0]         fft_group,
  output logic [6:0]         fft_index,
  output logic               pass1_written,

  input  logic               pass2_start,
  output logic               sample_valid,
  output logic               sample_first,
  output logic signed [13:0] sample_re,
  output logic signed [13:0] sample_im
);

  // Track the FFT output, 16 groups a round
  always_ff @(posedge clk) begin
    if (reset) begin
      fft_group <= '0;
      fft_index <= '0;
    end else if (!stall && fft_valid) begin
      fft_index <= fft_index + 7'd1;
      if (fft_index == 7'd127) begin
        fft_group <= fft_group + 4'd1;
      end
    end
  end

  // Collect the four transforms of one index
  logic        write;
  logic [7:0]  write_address;
  logic [27:0] collected [3];

  always_ff @(posedge clk) begin
    if (!stall && fft_valid && fft_index[1:0] != 2'd3) begin
      collected[fft_index[1:0]] <= {fft_im, fft_re};
    end
  end

  // Write pass-1 word g*32 + k as it completes
  assign write = fft_valid && !fft_group[3] && fft_index[1:0] == 2'd3;
  assign write_address = {fft_group[2:0], bitrev5(fft_index[6:2])};

  always_ff @(posedge clk) begin
    if (reset) begin
      pass1_written <= 1'b0;
    end else if (!stall) begin
      pass1_written <= write && fft_group[2:0] == 3'd7 && fft_index[6:2] == 5'd24;
    end
  end

  // Read g*32 + 4m + j in the first cycle of every four
  logic       issuing;
  logic [9:0] read_count;
  logic       read;
  logic [7:0] read_address;
  logic [2:0] capture_pipe;
  logic [1:0] index_pipe [3];

  assign read = issuing && read_count[1:0] == 2'd0;
  assign read_address = {read_count[6:4], read_count[9:7], read_count[3:2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing      <= 1'b0;
      read_count   <= '0;
      capture_pipe <= '0;
    end else if (!stall) begin
      capture_pipe <= {capture_pipe[1:0], read};
      if (pass2_start) begin
        issuing <= 1'b1;
      end
      if (issuing) begin
        read_count <= read_count + 10'd1;
        if (read_count == 10'd1023) begin
          issuing <= 1'b0;
        end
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

  // Macro
  logic [127:0] write_word;

  // The two pad bits above each part are stored as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  assign write_word = {
    2'b00, fft_im, 2'b00, fft_re,
    2'b00, collected[2][27:14], 2'b00, collected[2][13:0],
    2'b00, collected[1][27:14], 2'b00, collected[1][13:0],
    2'b00, collected[0][27:14], 2'b00, collected[0][13:0]
  };

  sram_256x128 u_ram (
    .clk       (clk),
    .hold      (stall),
    .test_mode (test_mode),
    .access    (write || read),
    .write     (write),
    .address   (write ? write_address : read_address),
    .write_data(write_word),
    .read_data (read_word)
  );

  // Turn the four index words into transform order
  logic [111:0] read_samples;
  logic [27:0]  element;
  logic         load;
  logic         streaming;
  logic [9:0]   stream_count;

  for (genvar t = 0; t < 4; t++) begin : g_slot
    assign read_samples[28*t +: 28] = {read_word[32*t+16 +: 14], read_word[32*t +: 14]};
  end

  assign load = capture_pipe[2] && index_pipe[2] == 2'd3;

  transpose_4x4 #(
    .WIDTH(28)
  ) u_transpose (
    .clk       (clk),
    .hold      (stall),
    .test_mode (test_mode),
    .capture   (capture_pipe[2]),
    .word_index(index_pipe[2]),
    .word      (read_samples),
    .shift     (streaming),
    .element   (element)
  );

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
  assign sample_re = element[13:0];
  assign sample_im = element[27:14];

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  // The FFT marks each group start, and the write and read streams take
  // different cycles of the four-cycle slot
  always_ff @(posedge clk) begin
    if (!reset && !stall) begin
      assert (!fft_valid || fft_first == (fft_index == 7'd0)) else $error("FFT group start out of step");
      assert (!(write && read)) else $error("corner turn write and read in the same cycle");
    end
  end

endmodule
