#!/usr/bin/env python3
"""Set the dynamic solver's steady state beside the drop estimate's solver.

Both solved the same layout at the same instance currents. For each rail the
report gives the worst drop of each solver with its instance, their
difference, and the median ratio over the instances that both solved with
more than 0.5 mV. Either figure off by more than --tolerance stops it, as do
a missing file, an unparsed line or
an instance of the solver's that the estimate lacks stops it. Instances that draw nothing (fillers, taps, decap) are left out.
"""
import argparse
import csv
import os
import statistics
import sys

SUPPLY = {"VDD": 0.70, "VSS": 0.0}
FLOOR_MV = 0.5


def fail(message):
    sys.exit(f"STATIC COMPARE FAILED: {message}")


def solver_drops(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    drops = {"VDD": {}, "VSS": {}}
    with open(path) as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                drops["VDD"][row["name"]] = float(row["vdd_drop_mv"])
                drops["VSS"][row["name"]] = float(row["vss_rise_mv"])
            except (KeyError, TypeError, ValueError):
                fail(f"{path} line {number} is not a name with a drop and a rise")
    if not drops["VDD"]:
        fail(f"{path} holds no instance")
    return drops


def estimate_drops(path, level):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    drops = {}
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader, None)
        for number, fields in enumerate(reader, 2):
            if len(fields) != 6:
                fail(f"{path} line {number} does not have six fields")
            try:
                drop = 1000.0 * abs(level - float(fields[5]))
            except ValueError:
                fail(f"{path} line {number} has no voltage")
            name = fields[0].replace("\\", "")
            drops[name] = max(drop, drops.get(name, 0.0))
    if not drops:
        fail(f"{path} holds no instance")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--solve", required=True, help="folder of the solver's static run")
    parser.add_argument("--estimate", required=True, help="folder of the estimate solver's voltages")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, default=20.0, help="percent, on the worst drop and the median ratio")
    args = parser.parse_args()

    solved = solver_drops(os.path.join(args.solve, "cells.csv"))
    lines = []
    for net, level in SUPPLY.items():
        estimate = estimate_drops(os.path.join(args.estimate, f"{net}.voltage.csv"), level)
        ours = solved[net]
        missing = sorted(set(ours) - set(estimate))
        if missing:
            fail(f"{len(missing)} instances of the solver's {net} solve are not in the estimate's, such as {missing[0]}")
        estimate = {name: estimate[name] for name in ours}
        worst_ours = max(ours, key=ours.get)
        worst_estimate = max(estimate, key=estimate.get)
        ratios = [ours[name] / estimate[name] for name in estimate
                  if estimate[name] > FLOOR_MV and ours[name] > FLOOR_MV]
        if not ratios:
            fail(f"no {net} instance over {FLOOR_MV} mV in both solves")
        difference = 100.0 * (ours[worst_ours] - estimate[worst_estimate]) / estimate[worst_estimate]
        lines += [
            (f"{net}_worst_solver_mv", f"{ours[worst_ours]:.2f}"),
            (f"{net}_worst_solver_instance", worst_ours),
            (f"{net}_worst_estimate_mv", f"{estimate[worst_estimate]:.2f}"),
            (f"{net}_worst_estimate_instance", worst_estimate),
            (f"{net}_worst_difference_pct", f"{difference:+.1f}"),
            (f"{net}_median_ratio", f"{statistics.median(ratios):.3f}"),
            (f"{net}_instances_compared", str(len(ratios))),
        ]
    with open(args.out, "w") as handle:
        for key, value in lines:
            handle.write(f"{key:<36} {value}\n")
    print(open(args.out).read(), end="")
    figures = dict(lines)
    off = []
    for net in SUPPLY:
        worst = float(figures[f"{net}_worst_difference_pct"])
        median = 100.0 * (float(figures[f"{net}_median_ratio"]) - 1.0)
        if abs(worst) > args.tolerance or abs(median) > args.tolerance:
            off.append(f"{net} worst {worst:+.1f}%, median {median:+.1f}%")
    if off:
        fail(f"the solves part by more than {args.tolerance:g}%: {'; '.join(off)}")


if __name__ == "__main__":
    main()
