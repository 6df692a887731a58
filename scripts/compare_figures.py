#!/usr/bin/env python3
"""Compare a layout build's own reports with the figures a release recorded.

Every recorded figure whose source is the final report or the decap report
must be in the build's report of that name with the same value. A missing
report, a report line that is no key and value, or no figure to compare
stops it.
"""
import argparse
import csv
import math
import os
import sys

SOURCES = ("final.rpt", "decap.rpt")


def fail(message):
    sys.exit(f"FIGURES FAILED: {message}")


def report(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            fields = line.split()
            if len(fields) < 2:
                fail(f"{path} line {number} is not a key and a value")
            values[fields[0]] = " ".join(fields[1:])
    return values


def same(recorded, built):
    try:
        return math.isclose(float(recorded), float(built), rel_tol=1e-6, abs_tol=1e-9)
    except ValueError:
        return recorded == built


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("recorded", help="release figures CSV of the release")
    parser.add_argument("build", help="layout build folder")
    args = parser.parse_args()

    reports = {source: report(os.path.join(args.build, source)) for source in SOURCES}
    with open(args.recorded) as handle:
        rows = [row for row in csv.reader(line for line in handle if not line.startswith("#"))]
    if not rows or rows[0] != ["source", "figure", "value"]:
        fail(f"{args.recorded} has no source, figure and value header")
    compared = 0
    differences = []
    for source, figure, value in rows[1:]:
        if source not in reports:
            continue
        built = reports[source].get(figure)
        if built is None:
            differences.append(f"{source} {figure}: recorded {value}, not in the build")
        elif not same(value, built):
            differences.append(f"{source} {figure}: recorded {value}, built {built}")
        compared += 1
    if compared == 0:
        fail(f"{args.recorded} holds no figure from {', '.join(SOURCES)}")
    for difference in differences:
        print(f"FIGURES DIFFER: {difference}")
    if differences:
        sys.exit(1)
    print(f"FIGURES AGREE: {compared} figures of {', '.join(SOURCES)} as recorded")


if __name__ == "__main__":
    main()
