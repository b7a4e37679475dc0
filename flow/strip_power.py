#!/usr/bin/env python3
"""Liberty copy without internal power and leakage."""
import re
import sys


def strip(text):
    """Return the Liberty text without power groups and leakage figures."""
    group = re.compile(r"\b(internal_power|leakage_power)\s*\(\s*\)\s*\{")
    out = []
    position = 0
    removed = 0
    while True:
        match = group.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        position = index + 1
        removed += 1
    stripped = "".join(out)
    stripped, leakage = re.subn(r"^\s*cell_leakage_power\s*:[^;]*;\s*\n", "", stripped, flags=re.M)
    return stripped, removed, leakage


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    stripped, removed, leakage = strip(text)
    if removed == 0 or leakage == 0:
        sys.exit(f"{source}: found {removed} power groups and {leakage} leakage figures, expected both")
    if stripped.count("{") != stripped.count("}"):
        sys.exit(f"{source}: braces no longer balance after stripping")
    with open(target, "w") as handle:
        handle.write(stripped)
    print(f"{target}: removed {removed} power groups and {leakage} leakage figures")


if __name__ == "__main__":
    main()
