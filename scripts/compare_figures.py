#!/usr/bin/env python3
"""Compare a layout build's own reports with the figures a release recorded.

Every recorded figure whose source is the final report or the decap report
must be in the build's report of that name with the same value. With
--clock-stage the clock reports of that stage are compared too, row by row.
A missing report, a report line that is no key and value, a clock report
without clock rows, or a report with no recorded figure stops it.
"""
import argparse
import csv
import math
import os
import re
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


def clock_report(path):
    """Figures of a clock report's summary rows, named as the release figures name them."""
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    pattern = re.compile(r"^(clk|reg_clk)\s+(flop|macro)\s+(\d+)" + r"\s+(-?[0-9.]+)" * 5 + r"\s*$")
    names = ("pins", "first_ps", "mean_ps", "last_ps", "spread_ps", "slew_ps")
    values = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                clock, kind = match.group(1), match.group(2)
                for name, value in zip(names, match.groups()[2:]):
                    values[f"{clock}_{kind}_{name}"] = value
    if not values:
        fail(f"{path} holds no clock row")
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
    parser.add_argument("--clock-stage", help="compare the clock reports of this stage too")
    args = parser.parse_args()

    reports = {source: report(os.path.join(args.build, source)) for source in SOURCES}
    if args.clock_stage:
        for corner in ("ss", "ff", "tt"):
            source = f"clock_{args.clock_stage}_{corner}.rpt"
            reports[source] = clock_report(os.path.join(args.build, source))
    with open(args.recorded) as handle:
        rows = [row for row in csv.reader(line for line in handle if not line.startswith("#"))]
    if not rows or rows[0] != ["source", "figure", "value"]:
        fail(f"{args.recorded} has no source, figure and value header")
    compared = {source: 0 for source in reports}
    skipped = 0
    differences = []
    for row in rows[1:]:
        if len(row) != 3:
            fail(f"{args.recorded} row {','.join(row)} is not a source, figure and value")
        source, figure, value = row
        if source not in reports:
            skipped += 1
            continue
        built = reports[source].get(figure)
        if built is None:
            differences.append(f"{source} {figure}: recorded {value}, not in the build")
        elif not same(value, built):
            differences.append(f"{source} {figure}: recorded {value}, built {built}")
        compared[source] += 1
    for source, count in compared.items():
        if count == 0:
            fail(f"{args.recorded} holds no figure from {source}")
    for difference in differences:
        print(f"FIGURES DIFFER: {difference}")
    if differences:
        sys.exit(1)
    print(f"FIGURES AGREE: {sum(compared.values())} figures of {', '.join(compared)} as recorded, "
          f"{skipped} of other sources not compared")


if __name__ == "__main__":
    main()
