#!/usr/bin/env python3
"""Mutated RTL copies

Writes a copy of one RTL file with one surviving mutant of the sign-off
mutants check applied, so that a test or proof can be run against it. Each
edit must match exactly once in the current RTL, so that a changed line
stops the run instead of leaving the copy unmutated.

Usage: mutate.py NUMBER OUTPUT_DIR [RTL_DIR]
"""

import pathlib
import sys

# The upper clamp of the imaginary part only, as the mutants check makes it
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
    0: ("corner_turn.sv", [
        ("assign write = fft_valid && !fft_group[3] && fft_index[1:0] == 2'd3;",
         "assign write = fft_valid && !fft_group[3] && 1'b1;"),
    ]),
    11: ("complex_multiplier.sv", [
        ("z_im <= round_saturate(sum_im);",
         "z_im <= round_saturate_mutant(sum_im);"),
        ("\nendmodule\n", CLAMP_FUNCTION),
    ]),
    23: ("detect_accumulate.sv", [
        ("assign word[t] = value;",
         "assign word[t] = (t == 3) ? (value & ~(32'd1 << 26)) : value;"),
    ]),
    100: ("kernel_access.sv", [
        ("      selected_lane  <= lane;\n", ""),
        ("  // Read the word, then answer", LANE_REGISTER),
    ]),
    106: ("tile_buffer.sv", [
        ("        issuing <= 1'b1;\n        reading <= 1'b1;",
         "        issuing <= 1'b1;\n        reading <= 1'b0;"),
    ]),
}


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[-1])
    number = int(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    rtl = pathlib.Path(sys.argv[3] if len(sys.argv) == 4 else "rtl")
    if number not in MUTANTS:
        sys.exit(f"mutate: no mutant {number}")

    # Apply each edit, which must match exactly once
    name, edits = MUTANTS[number]
    text = (rtl / name).read_text()
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: mutant {number}: {name} holds {count} copies of {old.strip()!r}")
        text = text.replace(old, new)

    output.mkdir(parents=True, exist_ok=True)
    (output / name).write_text(text)
    print(f"mutate: mutant {number} written to {output / name}")


if __name__ == "__main__":
    main()
