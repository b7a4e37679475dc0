// Render engine bring-up testbench, three lanes

`timescale 1ns / 1ps

module core_tb_l3;

  core_tb #(
    .LANES(3)
  ) bench ();

endmodule
