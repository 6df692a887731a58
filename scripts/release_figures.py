#!/usr/bin/env python3
"""Collect the figures of one release build into a CSV for runs/.

The sign-off verdict and figures come from the run's report.json, with the
drop of each rail from its ir check, and the worst setup and hold slack of
each mode and corner from its path reports. The rest come from the layout
build's own reports: the final stage (timing per corner, hold buffers, spare
cells), the IR estimate and its comparison with sign-off, the clock reports
after the ECO, decap and the trial top. A missing report, a line that is no
key and value, or a clock report without clock rows stops it.
"""
import argparse
import csv
import json
import math
import os
import re
import sys


def fail(message):
    sys.exit(f"RELEASE FIGURES FAILED: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def key_values(path, source):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 2:
            fail(f"{path} line {number} is not a key and a value")
        key, value = fields[0], " ".join(fields[1:])
        try:
            value = float(value)
        except ValueError:
            pass
        rows.append((source, key, value))
    if not rows:
        fail(f"{path} holds no figure")
    return rows


def clock_report(path, source):
    rows = []
    pattern = re.compile(r"^(clk|reg_clk)\s+(flop|macro)\s+(\d+)" + r"\s+(-?[0-9.]+)" * 5 + r"\s*$")
    for line in read_text(path).splitlines():
        match = pattern.match(line)
        if not match:
            continue
        clock, kind = match.group(1), match.group(2)
        names = ("pins", "first_ps", "mean_ps", "last_ps", "spread_ps", "slew_ps")
        for name, value in zip(names, match.groups()[2:]):
            rows.append((source, f"{clock}_{kind}_{name}", float(value)))
    if not rows:
        fail(f"{path} holds no clock row")
    return rows


def signoff_slack(folder):
    """Worst setup and hold slack of each mode and corner from sign-off's path reports."""
    rows = []
    timing = os.path.join(folder, "timing")
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            for check in ("setup", "hold"):
                path = os.path.join(timing, mode, corner, f"{check}.rpt")
                slacks = [float(value) for value in
                          re.findall(r"^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)", read_text(path), re.M)]
                if not slacks:
                    fail(f"{path} holds no slack")
                rows.append(("signoff timing", f"{check}_wns_{mode}_{corner.lower()}_ns", min(slacks)))
    return rows


def signoff_drops(report):
    """Worst drop of each rail from the items of sign-off's ir check."""
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not items:
        fail("report.json has no ir check with items")
    pattern = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at \S+ \(")
    rows = []
    for net in ("VDD", "VSS"):
        texts = [item.get("text", "") for item in items if item.get("name") == f"drop/{net}"]
        if len(texts) != 1:
            fail(f"report.json has {len(texts)} drop/{net} items")
        match = pattern.match(texts[0])
        if not match:
            fail(f"report.json drop/{net} is unparsed: {texts[0]!r}")
        rows += [("signoff ir", f"drop_{net}_pct", float(match.group(1))),
                 ("signoff ir", f"drop_{net}_mv", float(match.group(2)))]
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="layout build folder")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off run")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--final", help="final stage report, if not the build's")
    parser.add_argument("--clock-stage", default="eco", help="stage of the clock reports")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    build = args.build
    rows = key_values(args.final or os.path.join(build, "final.rpt"), "final.rpt")
    rows += key_values(os.path.join(build, "ir_estimate.rpt"), "ir_estimate.rpt")
    for corner in ("ss", "ff", "tt"):
        name = f"clock_{args.clock_stage}_{corner}.rpt"
        rows += clock_report(os.path.join(build, name), name)
    rows += key_values(os.path.join(build, "decap.rpt"), "decap.rpt")
    rows += key_values(os.path.join(build, "trial_top", "trial_top.rpt"), "trial_top.rpt")
    rows += key_values(os.path.join(build, "ir_compare.rpt"), "ir_compare.rpt")

    report = json.loads(read_text(os.path.join(args.signoff, "report.json")))
    if "figures" not in report or "verdict" not in report:
        fail("report.json has no figures or no verdict")
    signoff = [("signoff", "verdict", report["verdict"])]
    # A figure that the run did not measure is written as "none", never left out.
    for key, value in report["figures"].items():
        if value is None or (isinstance(value, float) and math.isnan(value)):
            signoff.append(("signoff", key, "none"))
        elif isinstance(value, (int, float)) and not isinstance(value, bool):
            signoff.append(("signoff", key, value))
        else:
            fail(f"report.json figure {key} is no number: {value!r}")
    rows = signoff + signoff_drops(report) + signoff_slack(args.signoff) + rows

    with open(args.out, "w", newline="") as handle:
        handle.write(f"# Generated by scripts/release_figures.py from the build of commit {args.commit}. Do not edit.\n")
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(("source", "figure", "value"))
        for source, key, value in rows:
            writer.writerow((source, key, f"{value:.6g}" if isinstance(value, float) else value))
    print(f"RELEASE FIGURES: {len(rows)} figures in {args.out}")


if __name__ == "__main__":
    main()
