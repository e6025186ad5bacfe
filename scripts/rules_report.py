#!/usr/bin/env python3
# ============================================================================
# rules_report.py : manufacturability counts of both levels
# ============================================================================

import argparse
import re
import sys

COUNTS = [
    ("trunk", r"trunk wire off \S+"),
    ("unpadded", r"unpadded instances"),
    ("kept", r"signal wire on kept tracks"),
]


def rule(kind, layers):
    if kind == "trunk":
        return f"Clock wire above the leaf buffers runs on {' and '.join(layers.split('/'))} only"
    if kind == "unpadded":
        return "Every cell with five or more signal pins has a free site or a filler on each side"
    return "No signal wire on M6 and M7 tracks of index 3 mod 4, counted from the die origin"


def read_counts(path):
    with open(path) as log:
        text = log.read()
    counts = {}
    for kind, label in COUNTS:
        match = re.search(rf"^({label})\s+(\d+)\s*$", text, re.MULTILINE)
        if not match:
            raise ValueError(f"{path}: no line for '{label}'")
        name = match.group(1)
        layers = name.split()[-1] if kind == "trunk" else ""
        counts[kind] = (name, int(match.group(2)), layers)
    status = re.search(r"^exit status (\d+)\s*$", text, re.MULTILINE)
    if not status:
        raise ValueError(f"{path}: no exit status")
    return counts, int(status.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("levels", nargs="+", help="LEVEL=LOG of each report run")
    args = parser.parse_args()

    lines = []
    faults = []
    for item in args.levels:
        level, _, path = item.partition("=")
        try:
            counts, status = read_counts(path)
        except (OSError, ValueError) as error:
            sys.exit(f"rules report: {error}")
        for kind, _ in COUNTS:
            label, value, layers = counts[kind]
            lines.append(f"{level:<9} {label:<28} {value:>6}  {rule(kind, layers)}")
            if value:
                faults.append(f"{level} {label} reads {value}")
        if status:
            faults.append(f"{level} report run ended with exit status {status}")

    with open(args.out, "w") as report:
        report.write("Manufacturability rules of both levels\n")
        report.write(f"commit {args.commit}\n\n")
        report.write(f"{'Level':<9} {'Count':<28} {'Value':>6}  Rule\n")
        report.write("\n".join(lines) + "\n\n")
        for fault in faults:
            report.write(f"fault: {fault}\n")
        report.write("result: pass\n" if not faults else "result: FAIL\n")
    if faults:
        sys.exit(1)


if __name__ == "__main__":
    main()
