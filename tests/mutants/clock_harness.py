#!/usr/bin/env python3
"""Clock harness for a miter

Writes a top module that drives the miter's clocks from the formal tool's
global clock and leaves every other input free. clk toggles at every step.
hclk keeps each level for at least LEVEL_STEPS steps and for at most
MAX_LEVEL_STEPS where that is given. With LEVEL_STEPS 0 both clocks are free
inputs. A miter of a unit on clk alone has no hclk to drive. Each input named
with --low is held at 0 instead of left free.

Usage: clock_harness.py [--low NAME]... MITER_IL OUTPUT_V LEVEL_STEPS [MAX_LEVEL_STEPS]
"""

import re
import sys


def main():
    arguments = sys.argv[1:]
    held_low = []
    while len(arguments) >= 2 and arguments[0] == "--low":
        held_low.append("in_" + arguments[1])
        arguments = arguments[2:]
    if len(arguments) not in (3, 4):
        sys.exit(__doc__.strip().splitlines()[-1])
    miter, output, level_steps = arguments[0], arguments[1], int(arguments[2])
    longest = int(arguments[3]) if len(arguments) == 4 else 0
    if not 0 <= level_steps <= 15:
        sys.exit("clock_harness: LEVEL_STEPS must lie between 0 and 15")
    if longest and not max(level_steps, 1) <= longest <= 15:
        sys.exit("clock_harness: MAX_LEVEL_STEPS must lie between LEVEL_STEPS and 15")

    # Read the miter inputs
    inputs = []
    for line in open(miter):
        match = re.match(r"\s*wire (?:width (\d+) )?input \d+ \\?(\S+)$", line)
        if match:
            inputs.append((match.group(2), int(match.group(1) or 1)))
    names = [name for name, _ in inputs]
    if "in_clk" not in names:
        sys.exit("clock_harness: the miter has no input in_clk")
    for name in held_low:
        if name not in names:
            sys.exit(f"clock_harness: the miter has no input {name} to hold low")
    with_hclk = "in_hclk" in names

    lines = ["module proof_top;", ""]

    # Drive the clocks
    if not with_hclk:
        lines += [
            "  reg clk = 1'b0;",
            "",
            "  always @($global_clock) begin",
            "    clk <= !clk;",
            "  end",
            "",
        ]
    elif level_steps > 0:
        toggle = "hclk_toggle"
        if longest:
            toggle = f"(hclk_toggle || level_count >= 4'd{longest - 1})"
        lines += [
            "  reg clk = 1'b0;",
            "  reg hclk = 1'b0;",
            "  reg [3:0] level_count = 4'd0;",
            "  (* anyseq *) wire hclk_toggle;",
            "",
            "  always @($global_clock) begin",
            "    clk <= !clk;",
            f"    if ({toggle} && level_count >= 4'd{level_steps - 1}) begin",
            "      hclk <= !hclk;",
            "      level_count <= 4'd0;",
            "    end else if (level_count != 4'd15) begin",
            "      level_count <= level_count + 4'd1;",
            "    end",
            "  end",
            "",
        ]
    else:
        lines += ["  (* anyseq *) wire clk;", "  (* anyseq *) wire hclk;", ""]

    # Leave the other inputs free
    ports = []
    for index, (name, width) in enumerate(inputs):
        if name == "in_clk":
            ports.append(f"    .\\{name} (clk)")
        elif name == "in_hclk":
            ports.append(f"    .\\{name} (hclk)")
        elif name in held_low:
            ports.append(f"    .\\{name} ({width}'d0)")
        else:
            lines.append(f"  (* anyseq *) wire [{width - 1}:0] free_{index};")
            ports.append(f"    .\\{name} (free_{index})")
    ports.append("    .trigger (trigger)")
    lines += ["  wire trigger;", "", "  miter dut (", ",\n".join(ports), "  );", "", "endmodule", ""]

    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    if not with_hclk:
        clocks = "clk alone"
    elif level_steps == 0:
        clocks = "both clocks free"
    elif longest:
        clocks = f"hclk levels of {level_steps} to {longest} steps"
    else:
        clocks = f"hclk levels of at least {level_steps} steps"
    if held_low:
        clocks += ", " + ", ".join(name[3:] for name in held_low) + " low"
    print(f"clock harness: {len(inputs)} miter inputs, {clocks}")


if __name__ == "__main__":
    main()
