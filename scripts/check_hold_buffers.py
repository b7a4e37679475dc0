#!/usr/bin/env python3
"""Hold buffer count of a routed layout"""

import argparse
import re
import sys


def count_hold_buffers(def_path):
    """Count the components that hold repair added, by their instance names."""
    in_components = False
    count = 0
    components = 0
    with open(def_path) as layout:
        for line in layout:
            line = line.strip()
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                in_components = False
                continue
            if in_components and line.startswith("- "):
                components += 1
                if re.match(r"- hold\d+ ", line):
                    count += 1
    if components == 0:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--max", type=int, required=True)
    parser.add_argument("--base", help="layout that the change started from, whose count must stay")
    args = parser.parse_args()

    try:
        count = count_hold_buffers(args.def_path)
        base = count_hold_buffers(args.base) if args.base else None
    except (OSError, ValueError) as error:
        print(f"FAIL hold buffers: {error}")
        return 1
    status = "PASS" if count <= args.max and (base is None or count == base) else "FAIL"
    print(f"{status} hold buffers: {count} (at most {args.max}" + (f", and {base} as in {args.base})" if args.base else ")"))
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
