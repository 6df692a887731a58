#!/usr/bin/env python3
"""Compare two clock arrival listings of one block, pin by pin.

Gives the largest change of early and late arrival over the pins that both
list, the pins that moved more than the threshold, and the pins that only
one lists. A listing without the expected columns stops it.
"""
import argparse
import csv
import sys

COLUMNS = ("clock", "pin", "early_ps", "late_ps")


def read(path):
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        sys.exit(f"ARRIVALS FAILED: {path}: {error.strerror}")
    if not rows or any(column not in rows[0] for column in COLUMNS):
        sys.exit(f"ARRIVALS FAILED: {path} has no {', '.join(COLUMNS)} columns")
    return {(row["clock"], row["pin"]): (float(row["early_ps"]), float(row["late_ps"])) for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--threshold", type=float, default=0.5, help="ps")
    args = parser.parse_args()

    base = read(args.base)
    revised = read(args.revised)
    common = sorted(set(base) & set(revised))
    changes = [(max(abs(revised[key][0] - base[key][0]), abs(revised[key][1] - base[key][1])), key) for key in common]
    moved = [(change, key) for change, key in changes if change > args.threshold]
    largest = max(changes)[0] if changes else 0.0
    print(f"arrivals: {len(common)} pins in both, largest change {largest:.2f} ps, "
          f"{len(moved)} over {args.threshold} ps")
    for change, (clock, pin) in sorted(moved, reverse=True)[:10]:
        print(f"  {clock} {pin}: {change:.2f} ps")
    for key in sorted(set(revised) - set(base)):
        print(f"  new: {key[0]} {key[1]} late {revised[key][1]:.2f} ps")
    for key in sorted(set(base) - set(revised)):
        print(f"  gone: {key[0]} {key[1]}")


if __name__ == "__main__":
    main()
