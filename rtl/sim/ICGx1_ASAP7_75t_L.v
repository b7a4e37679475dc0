// ICGx1_ASAP7_75t_L simulation model

// A latch on the low phase of CLK holds ENA or SE, and GCLK is CLK while it
// is set. The kit ships no Verilog model of the LVT flavour.
module ICGx1_ASAP7_75t_L (
  GCLK,
  ENA,
  SE,
  CLK
);

  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
