#!/usr/bin/env python3
"""Apply a unified diff to copies of the files it names, exactly or not at all.

Each hunk must match the source at the line numbers that its header gives, with every context and
removed line equal: no offset, no fuzz, no whitespace allowance. The patched copies are written under
--out with the path that the diff gives after its a/ or b/ prefix. Nothing is written when any hunk of
any file fails.
"""
import argparse
import os
import re
import sys

HUNK = re.compile(r"^@@ -(\d+)(?:,(\d+))? \+(\d+)(?:,(\d+))? @@")


def parse(text):
    """Return [(path, [(old_start, old_count, new_start, new_count, lines)])] of a unified diff."""
    files = []
    lines = text.splitlines(keepends=True)
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("--- "):
            if index + 1 >= len(lines) or not lines[index + 1].startswith("+++ "):
                raise ValueError(f"line {index + 1}: '---' without '+++'")
            old = line[4:].split("\t")[0].strip()
            new = lines[index + 1][4:].split("\t")[0].strip()
            path = new[2:] if new.startswith("b/") else new
            if (old[2:] if old.startswith("a/") else old) != path:
                raise ValueError(f"line {index + 1}: the diff renames {old} to {new}")
            files.append((path, []))
            index += 2
            continue
        match = HUNK.match(line)
        if match:
            if not files:
                raise ValueError(f"line {index + 1}: a hunk before any file header")
            old_start, old_count, new_start, new_count = (int(match.group(1)), int(match.group(2) or 1),
                                                          int(match.group(3)), int(match.group(4) or 1))
            body = []
            index += 1
            seen_old = seen_new = 0
            while index < len(lines) and (seen_old < old_count or seen_new < new_count):
                body_line = lines[index]
                kind = body_line[:1]
                if kind == " ":
                    seen_old += 1
                    seen_new += 1
                elif kind == "-":
                    seen_old += 1
                elif kind == "+":
                    seen_new += 1
                elif body_line.startswith("\\"):
                    index += 1
                    continue
                else:
                    raise ValueError(f"line {index + 1}: not a line of a hunk: {body_line.rstrip()!r}")
                body.append(body_line)
                index += 1
            if seen_old != old_count or seen_new != new_count:
                raise ValueError(f"hunk at line {old_start} of {files[-1][0]}: the counts of its header do not match its body")
            files[-1][1].append((old_start, old_count, new_start, new_count, body))
            continue
        if line.strip() and not files:
            index += 1
            continue
        if line.strip():
            raise ValueError(f"line {index + 1}: unexpected text between hunks: {line.rstrip()!r}")

        # A blank context line left over by a hunk count one short is part of no hunk
        if files and line.startswith(" "):
            raise ValueError(f"line {index + 1}: a context line beyond the counts of the hunk before it")
        index += 1
    if not files:
        raise ValueError("the diff names no file")
    return files


def apply(source, hunks, path):
    """Return the patched text, or raise ValueError on the first hunk that does not match exactly."""
    lines = source.splitlines(keepends=True)
    result = []
    position = 0
    for old_start, _old_count, new_start, _new_count, body in hunks:
        start = old_start - 1 if old_start > 0 else 0
        if start < position:
            raise ValueError(f"{path}: hunks overlap or are out of order at line {old_start}")
        result.extend(lines[position:start])
        if len(result) + 1 != new_start and body and body[0][:1] in " +":
            raise ValueError(f"{path}: hunk at line {old_start} gives new line {new_start}, "
                             f"but the hunks before it put it at {len(result) + 1}")
        cursor = start
        for body_line in body:
            kind, text = body_line[:1], body_line[1:]
            if kind in " -":
                if cursor >= len(lines) or lines[cursor] != text:
                    found = lines[cursor].rstrip("\n") if cursor < len(lines) else "end of file"
                    raise ValueError(f"{path}: hunk at line {old_start} does not match line {cursor + 1}: "
                                     f"expected {text.rstrip(chr(10))!r}, found {found!r}")
                cursor += 1
                if kind == " ":
                    result.append(text)
            else:
                result.append(text)
        position = cursor
    result.extend(lines[position:])
    return "".join(result)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="unified diff with a/ and b/ prefixes")
    parser.add_argument("--root", default=".", help="folder that the diff's paths start from")
    parser.add_argument("--source", action="append", default=[], metavar="PATH=FILE",
                        help="take the diff's PATH from FILE in place of ROOT/PATH")
    parser.add_argument("--out", required=True, help="folder for the patched copies")
    args = parser.parse_args()

    sources = dict(entry.split("=", 1) for entry in args.source)
    try:
        with open(args.patch) as handle:
            files = parse(handle.read())
        patched = {}
        for path, hunks in files:
            if not hunks:
                raise ValueError(f"{path}: no hunk")
            with open(sources.get(path, os.path.join(args.root, path))) as handle:
                patched[path] = apply(handle.read(), hunks, path)
    except (OSError, ValueError) as error:
        print(f"FAIL {args.patch}: {error}")
        return 1
    for path, text in patched.items():
        target = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
        try:
            with open(target) as handle:
                current = handle.read() == text
        except FileNotFoundError:
            current = False
        if current:
            print(f"patched {target}, unchanged")
            continue
        with open(target, "w") as handle:
            handle.write(text)
        print(f"patched {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
