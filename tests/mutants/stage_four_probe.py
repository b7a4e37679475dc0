#!/usr/bin/env python3
"""Stage 4 probe of detect and accumulate

Writes a copy of detect_accumulate.sv with one more output, probe, that shows
active[4] and every lane's pair products while active[4] is high, and zero
otherwise. Stage 5 reads the pair products only at such edges, so two copies
whose probes agree at every step feed stage 5 alike.

Usage: stage_four_probe.py INPUT_SV OUTPUT_SV
"""

import sys

PORT = ("  output logic [127:0]          accumulator_data\n);\n",
        "  output logic [127:0]          accumulator_data,\n"
        "  output logic [LANES*240:0]    probe\n);\n")

PROBE = """
  assign probe[0] = active[4];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    for (genvar pair = 0; pair < 8; pair++) begin : g_pair
      assign probe[1 + 240*lane + 30*pair +: 30] = active[4] ? g_lane[lane].pair_product[pair] : 30'd0;
    end
  end

endmodule
"""


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    text = open(sys.argv[1]).read()

    # Add the port and its drivers, each edit exactly once
    for old, new in (PORT, ("\nendmodule\n", PROBE)):
        if text.count(old) != 1:
            sys.exit(f"stage_four_probe: {sys.argv[1]} holds {text.count(old)} copies of {old.strip()!r}")
        text = text.replace(old, new)
    open(sys.argv[2], "w").write(text)
    print(f"stage_four_probe: {sys.argv[2]} written")


if __name__ == "__main__":
    main()
