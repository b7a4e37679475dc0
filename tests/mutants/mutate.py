#!/usr/bin/env python3
"""Mutated RTL copies

Writes a copy of one RTL file with one mutant applied, so that a test or
proof can be run against it. A number is the one that the sign-off mutants
check gives the surviving mutant for the release 1.1 RTL. "clamp" is a
survivor of release 1.0's draw that the check no longer draws. "l3_N" is
survivor N of the three-lane level's draw, "compact_N" of the compact block's,
both as numbered for the RTL that defers the configuration copy while a tile
is held, and "absent_eigenvalue" drops the
guard that gives the absent ninth kernel a zero eigenvalue at three lanes. The
"hold_" mutants each break one rule of the lane hold, so that every check of
the hold in the bring-up test is seen to fail. Each edit must match exactly
once in the current RTL, so that a changed line stops the run instead of
leaving the copy unmutated.

Usage: mutate.py MUTANT OUTPUT_DIR [RTL_DIR]
"""

import pathlib
import sys

# The upper clamp of the imaginary part only, as release 1.0's check made it
CLAMP_FUNCTION = """
  function automatic logic signed [13:0] round_saturate_mutant(input logic signed [28:0] value);
    logic signed [29:0] biased;
    logic signed [17:0] rounded;
    biased = 30'(value) + 30'sd2047 + 30'(value[12]);
    rounded = 18'(biased >>> 12);
    if (rounded > 18'sd8191) begin
      return 14'sd8190;
    end
    if (rounded < -18'sd8192) begin
      return -14'sd8192;
    end
    return rounded[13:0];
  endfunction

endmodule
"""

# The lane register loaded in every cycle instead of with the command
LANE_REGISTER = """  always_ff @(posedge clk) begin
    selected_lane <= lane;
  end

  // Read the word, then answer"""

MUTANTS = {
    "0": ("corner_turn.sv", [
        ("assign write = fft_valid && !fft_group[3] && fft_index[1:0] == 2'd3;",
         "assign write = fft_valid && !fft_group[3] && 1'b1;"),
    ]),
    "24": ("detect_accumulate.sv", [
        ("assign word[t] = value;",
         "assign word[t] = (t == 3) ? (value & ~(32'd1 << 26)) : value;"),
    ]),
    "98": ("corner_turn.sv", [
        ("if (!stall && fft_valid && fft_index[1:0] != 2'd3) begin",
         "if (1'b1) begin"),
    ]),
    "100": ("kernel_access.sv", [
        ("      selected_lane  <= lane;\n", ""),
        ("  // Read the word, then answer", LANE_REGISTER),
    ]),
    "106": ("tile_buffer.sv", [
        ("        issuing <= 1'b1;\n        reading <= 1'b1;",
         "        issuing <= 1'b1;\n        reading <= 1'b0;"),
    ]),
    "absent_eigenvalue": ("detect_accumulate.sv", [
        ("lane_eigenvalue[lane] <= shadow[16*kernel[2:0] +: 16] & {16{kernel < 8}};",
         "lane_eigenvalue[lane] <= shadow[16*kernel[2:0] +: 16];"),
    ]),
    "l3_0": ("fft_butterfly_stage.sv", [
        ("    if (rounded > 16'sd8191) begin",
         "    if (((biased ^ 16'sd64) >>> 1) > 16'sd8191) begin"),
    ]),
    "l3_15": ("mask_spectrum.sv", [
        ("    end else if (!stall) begin\n      mask_valid <= valid_pipe[2];",
         "    end else begin\n      mask_valid <= stall ? 1'b0 : valid_pipe[2];"),
    ]),
    "l3_30": ("output_stage.sv", [
        ("        phase <= !phase;",
         "        phase <= 1'b0;"),
    ]),
    "l3_90": ("output_stage.sv", [
        ("      rounding  <= output_shift != 5'd0;\n    end\n",
         "    end\n    rounding <= output_shift != 5'd0;\n"),
    ]),
    "l3_93": ("detect_accumulate.sv", [
        ("      tile_end[1]    <= tile_end_in;\n",
         "      tile_end[1]    <= tile_end_in;\n    end\n    slot[STAGES] <= slot[STAGES-1];\n    if (!stall) begin\n"),
    ]),
    "l3_97": ("fft_twiddle.sv", [
        ("      inverse    <= next_inverse;\n", ""),
    ]),
    "l3_106": ("ahb_registers.sv", [
        ("assign kernel_open = configuration_open && !core_reset;",
         "assign kernel_open = configuration_open;"),
    ]),
    "l3_107": ("detect_accumulate.sv", [
        ("      assign stage_enable[stage] = active[stage-1];",
         "      assign stage_enable[stage] = (stage == 4) ? 1'b1 : active[stage-1];"),
    ]),
    "compact_29": ("fft_butterfly_stage.sv", [
        ("      operand_re = negate_saturate(in_im);",
         "      operand_re = negate_saturate({in_im[13], 1'b0, in_im[11:0]} == -14'sd8192 ? -14'sd8192 : in_im);"),
    ]),
    "hold_never": ("sequencer.sv", [
        ("          lane_hold_next = lane_hold | drain_lanes;",
         "          lane_hold_next = lane_hold;"),
    ]),
    "hold_early": ("sequencer.sv", [
        ("localparam logic [7:0] DRAIN = 8'd255;",
         "localparam logic [7:0] DRAIN = 8'd254;"),
    ]),
    "hold_drain": ("sequencer.sv", [
        ("localparam logic [7:0] DRAIN = 8'd255;",
         "localparam logic [7:0] DRAIN = 8'd100;"),
    ]),
    "hold_soon": ("sequencer.sv", [
        ("localparam logic [7:0] DRAIN = 8'd255;",
         "localparam logic [7:0] DRAIN = 8'd5;"),
    ]),
    "hold_count_stall": ("sequencer.sv", [
        ("        lane_hold <= lane_hold_next;\n        if (!stall) begin",
         "        lane_hold <= lane_hold_next;\n        if (1'b1) begin"),
    ]),
    "hold_kept": ("sequencer.sv", [
        ("          lane_hold_next = lane_hold & ~kernel_present;",
         "          lane_hold_next = lane_hold;"),
    ]),
    "hold_idle": ("sequencer.sv", [
        ("      if (!running) begin\n        lane_hold_next = '0;",
         "      if (1'b0) begin\n        lane_hold_next = '0;"),
    ]),
    "hold_pass2": ("sequencer.sv", [
        ("pass2_start <= (round == 3'd0) ? LANES'(1) : pass2_lanes;",
         "pass2_start <= (round == 3'd0) ? LANES'(1) : {LANES{1'b1}};"),
    ]),
    "hold_two_lanes": ("sequencer.sv", [
        ("    assign lane_hold_next = '0;",
         "    assign lane_hold_next = {LANES{inverse_start}};"),
    ]),
    "hold_mask": ("render_engine.sv", [
        (".mask_valid    (mask_valid && (LANES != 3 || kernel_present[lane_index])),",
         ".mask_valid    (mask_valid),"),
    ]),
    "clamp": ("complex_multiplier.sv", [
        ("z_im <= round_saturate(sum_im);",
         "z_im <= round_saturate_mutant(sum_im);"),
        ("\nendmodule\n", CLAMP_FUNCTION),
    ]),
}


# Survivors of the compact block's draw that are the three-lane draw's under other numbers: the same
# statement with the same fault, by the sign-off check's description of each
for compact, three_lane in (("14", "15"), ("26", "30"), ("90", "90"), ("93", "93"), ("97", "97"),
                            ("104", "106"), ("105", "107")):
    MUTANTS[f"compact_{compact}"] = MUTANTS[f"l3_{three_lane}"]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[-1])
    key = sys.argv[1]
    output = pathlib.Path(sys.argv[2])
    rtl = pathlib.Path(sys.argv[3] if len(sys.argv) == 4 else "rtl")
    if key not in MUTANTS:
        sys.exit(f"mutate: no mutant {key}, choose from {', '.join(MUTANTS)}")

    # Apply each edit, which must match exactly once
    name, edits = MUTANTS[key]
    text = (rtl / name).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: mutant {key}: {name} holds {count} copies of {old.strip()!r}")
        text = text.replace(old, new)

    output.mkdir(parents=True, exist_ok=True)
    (output / name).write_text(text)
    print(f"mutate: mutant {key} written to {output / name}")


if __name__ == "__main__":
    main()
