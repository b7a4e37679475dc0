// fakeram7_256x32 simulation model

// The kit's model ORs each write into the old word and drives X after a
// cycle without access. This one stores writes exactly and keeps the last
// read data while ce_in is low.
module fakeram7_256x32 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [31:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [31:0] wd_in;
  input              clk;
  input              ce_in;

  reg [31:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
