#!/usr/bin/env python3
"""Four-state bench runs of one level"""

import argparse
import glob
import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default="designs/render_engine_l3.json")
    parser.add_argument("out", nargs="?", default="build/tb/four_state_l3")
    parser.add_argument("--models", action="append", default=[],
                        help="more simulation models, a glob, beside those in rtl/sim (repeatable)")
    args = parser.parse_args()

    # Read the level's sources and bench entries
    design = json.loads((ROOT / args.design).read_text())
    bench = design["bench"]
    files = list(design["files"]) + sorted(glob.glob("rtl/sim/*.v", root_dir=ROOT))
    for pattern in args.models:
        matches = sorted(glob.glob(pattern, root_dir=ROOT))
        if not matches:
            print(f"FAIL no simulation model matches {pattern}")
            return 1
        files += matches
    for pattern in bench["files"]:
        matches = sorted(glob.glob(pattern, root_dir=ROOT))
        if not matches:
            print(f"FAIL bench file {pattern} of {args.design} is missing")
            return 1
        files += matches
    missing = [name for name in files if not (ROOT / name).is_file()]
    if missing:
        print(f"FAIL {args.design} names missing files: {', '.join(missing)}")
        return 1
    if not bench["plusargs"]:
        print(f"FAIL {args.design} has no bench entries")
        return 1

    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    listing = out / "files.f"
    listing.write_text("\n".join(files) + "\n")
    period = design["clocks"][0]["period_ns"]
    print(f"{design['top']}: {len(bench['plusargs'])} runs of {bench['top']} at {period} ns, logs in {args.out}")

    # Run each entry as the sign-off bench does, passing on a clean exit and a last line of BENCH PASS
    failed = 0
    for number, entry in enumerate(bench["plusargs"], 1):
        words = entry.split() + [f"+period_ns={period}"]
        log = out / f"run{number}.log"
        with open(log, "w") as handle:
            status = subprocess.run(["sh", "tools/sim_unit.sh", str(listing), bench["top"]] + words,
                                    cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    stdin=subprocess.DEVNULL).returncode
        lines = log.read_text(errors="replace").splitlines()
        if status == 0 and lines and lines[-1] == "BENCH PASS":
            print(f"PASS {entry}")
        else:
            print(f"FAIL {entry} (exit {status}), see {log.relative_to(ROOT)}")
            failed += 1

    count = len(bench["plusargs"])
    print(f"{count - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
