#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = (("flop", "flops"), ("macro", "SRAMs"), ("port", "port registers"))


def read_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("clock\tkind\tside\t"):
        sys.exit(f"CLOCK GROUPS FAILED: {path} has no header")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            clock, kind, side, pin, early, late, _ = fields
            rows.append((clock, kind, side, pin, float(early), float(late)))
        except ValueError:
            sys.exit(f"CLOCK GROUPS FAILED: {path} line {number} is not a clock pin row")
    return rows


def chosen(rows, clock, group):
    if group == "port":
        return [row for row in rows if row[0] == clock and row[1] == "flop" and row[2] != "-"]
    return [row for row in rows if row[0] == clock and row[1] == group]


# Derates of the mode file, as sign-off applies them on top of the figures.
def derates(sdc):
    found = []
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"^\s*set_timing_derate\s+-(cell_delay|net_delay)\s+-(early|late)\s+([\d.]+)\s*(.*)$", line)
            if match:
                kind, side, factor, objects = match.groups()
                cells = re.findall(r"\*/(\w+)", objects)
                found.append((kind.replace("_", " "), side, float(factor), cells))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="hand-off folder with the clock listings")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--sdc", required=True, help="constraints that the views were written with")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = ["Clock arrival in ps after the clock port at every flop and SRAM clock pin of the",
             "final layout, timed as the views are written: the view constraints without a",
             "driving cell, one corner a session on its hand-off SPEF, and no derate.",
             "min is the earliest early arrival, max the latest late arrival, early and late",
             "the mean early and late arrival, and skew the spread of late arrivals within",
             "the group. Port registers are the flops that take an input port's path or",
             "drive an output port's path.",
             "",
             f"{'corner':<7}{'clock':<9}{'group':<16}{'pins':>6}{'min':>9}{'max':>9}{'early':>9}{'late':>9}{'skew':>9}"]
    references = []
    for corner in args.corners:
        rows = read_rows(os.path.join(args.folder, f"clock_arrivals_{corner}.tsv"))
        for clock in ("clk", "reg_clk"):
            for group, label in GROUPS:
                pins = chosen(rows, clock, group)
                if not pins:
                    continue
                early = [row[4] for row in pins]
                late = [row[5] for row in pins]
                lines.append(f"{corner.upper():<7}{clock:<9}{label:<16}{len(pins):>6}"
                             f"{min(early):>9.1f}{max(late):>9.1f}{sum(early) / len(early):>9.1f}"
                             f"{sum(late) / len(late):>9.1f}{max(late) - min(late):>9.1f}")
                if group == "port":
                    references.append((corner, clock, (sum(early) + sum(late)) / 2 / len(pins)))

    lines += ["",
              "Reference arrival for the chip: the mean at the port registers of the nominal",
              "arrival midway between early and late. The chip clocks the PHY and media",
              "registers at the clk figure of each corner.",
              "",
              f"{'corner':<7}{'clock':<9}{'reference':>10}"]
    for corner, clock, mean in references:
        lines.append(f"{corner.upper():<7}{clock:<9}{mean:>10.1f}")

    lines += ["", "Sign-off derates, not in the figures above:"]
    found = derates(args.sdc)
    if not found:
        sys.exit(f"CLOCK GROUPS FAILED: {args.sdc} has no set_timing_derate")
    for kind, side, factor, cells in found:
        where = f" on {' and '.join(cells)}" if cells else ""
        lines.append(f"  {kind} {side} {factor:.2f}{where}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
