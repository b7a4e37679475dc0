// Mask spectrum

module mask_spectrum (
  input  logic               clk,
  input  logic               reset,
  input  logic               stall,
  input  logic               test_mode,

  input  logic               inverse_start,
  input  logic [1:0]         inverse_kernel,
  input  logic               output_forward,

  input  logic               fft_valid,
  input  logic [3:0]         fft_group,
  input  logic [6:0]         fft_index,
  input  logic signed [13:0] fft_re,
  input  logic signed [13:0] fft_im,

  output logic               mask_valid,
  output logic               mask_first,
  output logic [1:0]         mask_slot,
  output logic signed [13:0] mask_re,
  output logic signed [13:0] mask_im,
  output logic               kernel_read,
  output logic [7:0]         kernel_address
);

  // Read side: column group m, row index v, slot t
  logic       issuing;
  logic [9:0] read_count;
  logic [2:0] group;
  logic [4:0] row;
  logic       in_band;
  logic       read;
  logic [5:0] read_address;
  logic [1:0] kernel;

  assign group = read_count[9:7];
  assign row = read_count[6:2];
  assign in_band = group[2] == group[1] && row[4] == row[3];
  assign read = issuing && read_count[1:0] == 2'd0 && in_band;
  assign read_address = {row[3:0], group[1:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing     <= 1'b0;
      read_count  <= '0;
      kernel_read <= 1'b0;
    end else if (!stall) begin
      kernel_read <= read;
      if (inverse_start) begin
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

  // Every lane reads its kernel bank a cycle after the spectrum read
  always_ff @(posedge clk) begin
    if (!stall) begin
      if (inverse_start) begin
        kernel <= inverse_kernel;
      end
      kernel_address <= {kernel, read_address};
    end
  end

  // Match the tags to the read data
  logic [2:0] valid_pipe;
  logic [2:0] first_pipe;
  logic [2:0] band_pipe;
  logic [1:0] slot_pipe [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else if (!stall) begin
      valid_pipe <= {valid_pipe[1:0], issuing};
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      first_pipe   <= {first_pipe[1:0], read_count[6:0] == 7'd0};
      band_pipe    <= {band_pipe[1:0], in_band};
      slot_pipe[0] <= read_count[1:0];
      slot_pipe[1] <= slot_pipe[0];
      slot_pipe[2] <= slot_pipe[1];
    end
  end

  // Write side: forward pass-2 output, in-band bins only
  logic         write_ready;
  logic         word_done;
  logic         pending;
  logic         write;
  logic [27:0]  collected [3];
  logic         word_clk;
  logic [111:0] word;
  logic [5:0]   write_address;
  logic [4:0]   column_index;

  assign column_index = bitrev5(fft_index[6:2]);
  assign write_ready = fft_valid && output_forward && fft_group[3]
                       && fft_group[2] == fft_group[1] && column_index[4] == column_index[3];
  assign word_done = write_ready && fft_index[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!stall && write_ready && fft_index[1:0] != 2'd3) begin
      collected[fft_index[1:0]] <= {fft_im, fft_re};
    end
  end

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (!stall && word_done),
    .test_enable(test_mode),
    .gated_clk  (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word          <= {fft_im, fft_re, collected[2], collected[1], collected[0]};
    write_address <= {column_index[3:0], fft_group[1:0]};
  end

  // Hold a word for a cycle when a read takes the macro
  assign write = pending && !read;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (!stall) begin
      pending <= word_done || (pending && read);
    end
  end

  // Macro
  logic [127:0] write_word;
  logic [127:0] read_word;

  for (genvar t = 0; t < 4; t++) begin : g_slot
    assign write_word[32*t +: 32] = {2'b00, word[28*t+14 +: 14], 2'b00, word[28*t +: 14]};
  end

  sram_256x128 u_ram (
    .clk       (clk),
    .hold      (stall),
    .test_mode (test_mode),
    .access    (read || write),
    .write     (write),
    .address   ({2'b00, write ? write_address : read_address}),
    .write_data(write_word),
    .read_data (read_word)
  );

  // Broadcast one slot a cycle, zero out of band
  logic        broadcast_clk;
  logic [13:0] selected_re;
  logic [13:0] selected_im;

  assign selected_re = read_word[32*slot_pipe[2] +: 14];
  assign selected_im = read_word[32*slot_pipe[2]+16 +: 14];

  always_ff @(posedge clk) begin
    if (reset) begin
      mask_valid <= 1'b0;
    end else if (!stall) begin
      mask_valid <= valid_pipe[2];
    end
  end

  clock_gate u_broadcast_gate (
    .clk        (clk),
    .enable     (!stall && valid_pipe[2]),
    .test_enable(test_mode),
    .gated_clk  (broadcast_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    mask_first <= first_pipe[2];
    mask_slot  <= slot_pipe[2];
    mask_re    <= band_pipe[2] ? selected_re : 14'sd0;
    mask_im    <= band_pipe[2] ? selected_im : 14'sd0;
  end

  function automatic logic [4:0] bitrev5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  always_ff @(posedge clk) begin
    if (!reset && !stall) begin
      assert (!(word_done && pending && read)) else $error("mask spectrum write buffer overrun");
    end
  end

endmodule
