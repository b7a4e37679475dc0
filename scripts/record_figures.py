#!/usr/bin/env python3
"""Record the main figures of a sign-off run."""
import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of a whole sign-off run")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.report) as handle:
        report = json.load(handle)
    if report.get("not_run"):
        sys.exit(f"FAIL: the run left checks out ({', '.join(report['not_run'])}), so it records nothing")
    recorded = {}
    for check in report["checks"].values():
        for name, figure in (check.get("figures") or {}).items():
            if isinstance(figure, dict) and figure.get("recorded"):
                recorded[name] = figure["value"]
    if not recorded:
        sys.exit("FAIL: the report names no recorded figure")

    # Write each figure to six significant digits
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["name", "figure", "value"])
        for name in sorted(recorded):
            writer.writerow([report["name"], name, f"{recorded[name]:.6g}"])
    print(f"recorded {len(recorded)} figures of {report['name']} ({report['verdict']}) in {arguments.out}")


if __name__ == "__main__":
    main()
