// SRAM 256x32 wrapper

module sram_256x32 (
  input  logic clk,
  input  logic hold,
  input  logic test_mode,
  input  logic access,
  input  logic write,
  input  logic [7:0] address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic access_q;
  logic write_q;
  logic read_q;
  logic [7:0] address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_data;
  logic macro_clk;
  logic write_clk;
  logic read_clk;

  // Register the request
  always_ff @(posedge clk) begin
    if (!hold) begin
      access_q  <= access;
      write_q   <= write;
      address_q <= address;
      read_q    <= access_q && !write_q;
    end
  end

  // Load the write data only for a write
  // The macro ignores its write data unless it writes, so the register keeps
  // its old word between writes rather than taking every cycle's bus.
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (!hold && access && write),
    .test_enable(test_mode),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= write_data;
  end

  // Stop the macro during a hold, so that it performs no access and its
  // read data stays valid until the hold ends.
  clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (~hold),
    .test_enable(test_mode),
    .gated_clk  (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk    (macro_clk),
    .ce_in  (access_q),
    .we_in  (write_q),
    .addr_in(address_q),
    .wd_in  (write_data_q),
    .rd_out (macro_data)
  );

  // Register the read data after each read
  // The macro's output changes only on a read, so loading it only on the
  // next running edge after one gives the same word as loading it on every
  // edge.
  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (!hold && read_q),
    .test_enable(test_mode),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

endmodule
