#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "couplings.py")
TOLERANCE_FF = 1e-3
BAD_CASES = {
    "bad_total.spef": "is not ground + coupling",
    "bad_node.spef": "map to no net",
}


def fail(message):
    sys.exit(f"COUPLINGS CHECK FAILED: {message}")


def run(arguments, expect_success=True):
    result = subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True)
    if expect_success and result.returncode != 0:
        fail(f"couplings.py {' '.join(arguments)} stopped:\n{result.stdout}{result.stderr}")
    return result


def read_csv(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def close(first, second):
    return abs(float(first) - float(second)) <= TOLERANCE_FF


# FOLDED FILE AGAINST ITS SOURCE

def outside_cap(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    in_cap = False
    with open(path, buffering=1 << 22) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("*CAP"):
                in_cap = True
                yield number, line
                continue
            if in_cap and (line[:1].isdigit() or not line.strip()):
                continue
            in_cap = False
            if line.startswith("*D_NET"):
                line = " ".join(line.split()[:2])
            yield number, line


def cap_entries(path):
    entries = {}
    net = None
    in_cap = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*D_NET"):
                net = line.split()[1]
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith("*"):
                in_cap = False
            elif in_cap and line[:1].isdigit():
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: coupling left after folding: {line.strip()}")
                entries[(net, fields[1])] = entries.get((net, fields[1]), 0.0) + float(fields[2])
    return entries


def compare_fold(source, folded, source_nets, folded_nets, factor):
    lines = 0
    pairs = zip(outside_cap(source), outside_cap(folded))
    for (source_number, source_line), (folded_number, folded_line) in pairs:
        if source_line != folded_line:
            fail(f"{folded} line {folded_number} differs from {source} line {source_number} "
                 f"outside *CAP:\n  {source_line.strip()}\n  {folded_line.strip()}")
        lines += 1
    if sum(1 for _ in outside_cap(source)) != lines or sum(1 for _ in outside_cap(folded)) != lines:
        fail(f"{source} and {folded} differ in length outside *CAP")

    before = {row["net"]: row for row in read_csv(source_nets)}
    after = {row["net"]: row for row in read_csv(folded_nets)}
    if set(before) != set(after):
        fail(f"{source_nets} and {folded_nets} hold different nets")
    wrong = []
    worst = 0.0
    for net, row in before.items():
        expected = float(row["ground_ff"]) + factor * float(row["coupling_ff"])
        got = after[net]
        deviation = abs(float(got["total_ff"]) - expected)
        worst = max(worst, deviation)
        if deviation > TOLERANCE_FF or float(got["coupling_ff"]) != 0.0 \
                or not close(got["ground_ff"], got["total_ff"]):
            wrong.append(f"{net}: total {got['total_ff']}, coupling {got['coupling_ff']}, "
                         f"expected total {expected:.6f}")
    if wrong:
        fail(f"{len(wrong)} folded nets are not ground + {factor:g} x coupling:\n  "
             + "\n  ".join(wrong[:20]))
    total_before = sum(float(row["total_ff"]) for row in before.values())
    total_after = sum(float(row["total_ff"]) for row in after.values())
    print(f"fold {factor:g}: {lines} lines outside *CAP unchanged, {len(before)} nets, "
          f"total {total_before:.3f} fF -> {total_after:.3f} fF, "
          f"largest deviation {worst:.2e} fF")


def command_compare(options):
    compare_fold(options.source, options.folded, options.source_nets, options.folded_nets,
                 options.factor)


# HAND-WRITTEN CASE

def command_case(options):
    case = options.case
    work = options.work
    os.makedirs(work, exist_ok=True)
    tiny = os.path.join(case, "tiny.spef")

    # per-net figures
    nets_csv = os.path.join(work, "tiny_nets.csv")
    run(["nets", tiny, "--out", nets_csv])
    got = {row["net"]: row for row in read_csv(nets_csv)}
    expected = {row["net"]: row for row in read_csv(os.path.join(case, "expected_nets.csv"))}
    if set(got) != set(expected):
        fail(f"nets {sorted(got)} differ from the hand list {sorted(expected)}")
    for net, row in expected.items():
        for key in ("total_ff", "ground_ff", "coupling_ff", "share"):
            if not close(got[net][key], row[key]):
                fail(f"{net} {key} is {got[net][key]}, by hand {row[key]}")
        for key in ("driver", "driver_cell", "neighbours"):
            if got[net][key] != row[key]:
                fail(f"{net} {key} is {got[net][key]}, by hand {row[key]}")
    print(f"nets: {len(got)} nets match the hand figures")

    # folding at 2
    folded = os.path.join(work, "tiny_fold2.spef")
    folded_csv = os.path.join(work, "tiny_fold2_nets.csv")
    run(["fold", tiny, "--factor", "2", "--out", folded])
    run(["nets", folded, "--out", folded_csv])
    entries = cap_entries(folded)
    hand = {(row["net"], row["node"]): float(row["ground_ff"])
            for row in read_csv(os.path.join(case, "expected_fold2.csv"))}
    if set(entries) != set(hand):
        fail(f"folded nodes {sorted(entries)} differ from the hand list {sorted(hand)}")
    for key, value in hand.items():
        if abs(entries[key] * 1e3 - value) > TOLERANCE_FF:
            fail(f"folded {key[0]} {key[1]} is {entries[key] * 1e3:.6f} fF, by hand {value}")
    print(f"fold: {len(hand)} ground capacitances match the hand figures")
    compare_fold(tiny, folded, nets_csv, folded_csv, 2.0)

    # glitch screen with the TT views of the three cells
    glitch_csv = os.path.join(work, "tiny_glitch.csv")
    glitch = ["glitch", nets_csv, "--port-cell", "BUFx4_ASAP7_75t_R:Y", "--edge-ps", "10",
              "--vdd", "0.70", "--top", "2", "--spef", tiny,
              "--out", os.path.join(work, "tiny_glitch.rpt"), "--csv", glitch_csv]
    libraries = []
    for path in options.liberty:
        libraries += ["--liberty", path]
    run(glitch + libraries)
    got = {row["net"]: row for row in read_csv(glitch_csv)}
    hand = read_csv(os.path.join(case, "expected_glitch.csv"))
    for row in hand:
        for key, tolerance in (("R_ohm", 0.15), ("tau_ps", 0.002), ("glitch_mv", 0.02)):
            if abs(float(got[row["net"]][key]) - float(row[key])) > tolerance:
                fail(f"{row['net']} {key} is {got[row['net']][key]}, by hand {row[key]}")
    if [row["net"] for row in read_csv(glitch_csv)] != \
            sorted(got, key=lambda net: -float(got[net]["glitch_mv"])):
        fail(f"{glitch_csv} is not ranked by glitch")
    print(f"glitch: {len(hand)} nets match the hand figures")
    result = run(glitch + libraries[:2], expect_success=False)
    if result.returncode == 0 or "no usable drive data" not in result.stderr:
        fail(f"glitch ran without the Liberty of every driving cell:\n{result.stderr}")
    print(f"glitch with {os.path.basename(options.liberty[0])} alone: refused")

    # broken copies must be refused
    for name, message in BAD_CASES.items():
        result = run(["nets", os.path.join(case, name), "--out",
                      os.path.join(work, name + ".csv")], expect_success=False)
        if result.returncode == 0:
            fail(f"nets passed {name}")
        if message not in result.stderr:
            fail(f"nets refused {name} for another reason:\n{result.stderr}")
        print(f"{name}: refused ({result.stderr.strip().splitlines()[0]})")
    print("COUPLINGS CHECK PASSED")


def main():
    parser = argparse.ArgumentParser(prog="check_couplings.py")
    commands = parser.add_subparsers(dest="command", required=True)

    case = commands.add_parser("case", help="run the hand-written SPEF and its broken copies")
    case.add_argument("--case", default="tests/cases/couplings")
    case.add_argument("--work", required=True)
    case.add_argument("--liberty", action="append", required=True,
                      help="TT Liberty of INVx1, BUFx2 and BUFx4 first, then of AND2x2")
    case.set_defaults(handler=command_case)

    compare = commands.add_parser("compare-fold", help="check a folded SPEF against its source")
    compare.add_argument("source")
    compare.add_argument("folded")
    compare.add_argument("source_nets")
    compare.add_argument("folded_nets")
    compare.add_argument("--factor", type=float, required=True)
    compare.set_defaults(handler=command_compare)

    options = parser.parse_args()
    options.handler(options)


if __name__ == "__main__":
    main()
