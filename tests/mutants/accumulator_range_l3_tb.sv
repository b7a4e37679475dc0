// Accumulator range testbench, three lanes

`timescale 1ns / 1ps

module accumulator_range_l3_tb;

  accumulator_range_tb #(
    .LANES(3),
    .NAME ("accumulator_range_l3_tb")
  ) bench ();

endmodule
