// Metal revision ties

// Synthesis keeps the module and its cells, so that the ID read keeps a gate on each revision
// bit and a metal-only change can set a bit by moving its readers to the tie-high net.
(* dont_touch *)
module metal_revision (
  output logic [3:0] revision
);

  // Tie every bit low on a cell of its own
  (* keep *) TIELOx1_ASAP7_75t_L u_low_0 (.L(revision[0]));
  (* keep *) TIELOx1_ASAP7_75t_L u_low_1 (.L(revision[1]));
  (* keep *) TIELOx1_ASAP7_75t_L u_low_2 (.L(revision[2]));
  (* keep *) TIELOx1_ASAP7_75t_L u_low_3 (.L(revision[3]));

  // Keep a tie-high net for the first bit set
  /* verilator lint_off UNUSEDSIGNAL */
  logic high;
  /* verilator lint_on UNUSEDSIGNAL */

  (* keep *) TIEHIx1_ASAP7_75t_L u_high (.H(high));

endmodule
