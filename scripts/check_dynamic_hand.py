#!/usr/bin/env python3
import argparse
import csv
import math
import os
import subprocess
import sys

SOLVER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "dynamic_ir.py")
STATIC_TOLERANCE = 0.001       # the steady state of one resistor per rail is exact
DYNAMIC_TOLERANCE = 0.04       # backward Euler shows about 2.3% at 2.5 ps
REFINEMENT = 10                # the fine run takes a tenth of the step
LEAST_GAIN = 5.0               # and must cut the error at least this much


def fail(message):
    sys.exit(f"DYNAMIC HAND CHECK FAILED: {message}")


def read_rows(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle))


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        fail(f"{path}: no number in column {key} of {row}")


def read_expected(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    values = {}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path} line {count} is not a key and a value")
            values[fields[0]] = fields[1]
    for key in ("instance", "vdd_strap_ohm", "vss_strap_ohm"):
        if key not in values:
            fail(f"{path} has no {key}")
    try:
        return values["instance"], float(values["vdd_strap_ohm"]), float(values["vss_strap_ohm"])
    except ValueError:
        fail(f"{path}: a strap resistance is no number")


def solve(case, out, *options):
    command = [sys.executable, SOLVER, case, "--out", out, *options]
    os.makedirs(out, exist_ok=True)
    result = subprocess.run(command, capture_output=True, text=True)
    with open(os.path.join(out, "solver.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"the solver stopped on {case}: {(result.stdout + result.stderr).strip().splitlines()[-1:]}")


# CLOSED FORM
# The load hangs at the far end of one resistor per rail, so the loop is a
# single RC: with s = d + r, R = R_vdd + R_vss and tau = R C,
#     tau s' + s = R i(t).
# Where i is linear over a stretch of length h from a, i = i(a) + b (t - a),
# the exact solution is
#     s(a + h) = e^(-h/tau) s(a) + R (i(a + h) - b tau) - R (i(a) - b tau) e^(-h/tau),
# and the periodic state is s(0) = B / (1 - A) for s(T) = A s(0) + B. Each
# rail then takes its own share, d = s R_vdd / R and r = s R_vss / R.

def waveform(leakage, pulses, period):
    def current(t):
        total = leakage
        for charge, start, peak, end in pulses:
            height = 2 * charge / (end - start)
            for shift in range(int(math.ceil(end / period)) + 1):
                u = t + shift * period
                if start < u <= peak:
                    total += height * (u - start) / (peak - start)
                elif peak < u < end:
                    total += height * (end - u) / (end - peak)
        return total

    corners = {0.0, period}
    for _, start, peak, end in pulses:
        for moment in (start, peak, end):
            corners.add(moment % period)
    return current, corners


def closed_form(leakage, pulses, period, resistance, cap_ff, times):
    current, corners = waveform(leakage, pulses, period)
    tau = resistance * cap_ff * 1e-3
    marks = sorted(corners | {t % period for t in times})
    factor, offset = 1.0, 0.0
    at = {0.0: (1.0, 0.0)}
    for low, high in zip(marks[:-1], marks[1:]):
        h = high - low
        quarter, three_quarters = current(low + h / 4), current(low + 3 * h / 4)
        slope = (three_quarters - quarter) / (h / 2)
        start_i = quarter - slope * h / 4
        end_i = start_i + slope * h
        decay = math.exp(-h / tau)
        factor = decay * factor
        offset = decay * offset + resistance * (end_i - slope * tau) - resistance * (start_i - slope * tau) * decay
        at[high] = (factor, offset)
    at[0.0] = at[period]
    start = offset / (1 - factor)
    return [at[t % period][0] * start + at[t % period][1] for t in times]


def read_trace(path):
    rows = read_rows(path)
    if not rows:
        fail(f"{path} holds no step")
    return ([number(row, "time_ps", path) for row in rows], [number(row, "vdd_drop_mv", path) for row in rows],
            [number(row, "vss_rise_mv", path) for row in rows])


def main():
    parser = argparse.ArgumentParser(description="Check the dynamic solver on a case that can be worked by hand.")
    parser.add_argument("case", help="folder of the hand case, with expected.txt beside the solver inputs")
    parser.add_argument("--work", required=True, help="folder for the solver runs")
    parser.add_argument("--period-ps", type=float, default=1111.1)
    parser.add_argument("--step-ps", type=float, default=2.5)
    args = parser.parse_args()

    instance, vdd_ohm, vss_ohm = read_expected(os.path.join(args.case, "expected.txt"))
    loads_path = os.path.join(args.case, "loads.csv")
    load = [row for row in read_rows(loads_path) if row.get("name") == instance]
    if len(load) != 1:
        fail(f"{loads_path} holds {len(load)} rows of {instance}")
    leakage = number(load[0], "leakage_a", loads_path)
    cap_ff = number(load[0], "cap_ff", loads_path)
    pulses_path = os.path.join(args.case, "pulses.csv")
    pulses = [tuple(number(row, key, pulses_path) for key in ("charge_pc", "start_ps", "peak_ps", "end_ps"))
              for row in read_rows(pulses_path) if row.get("name") == instance]
    if not pulses:
        fail(f"{pulses_path} holds no pulse of {instance}")
    period = args.period_ps
    resistance = vdd_ohm + vss_ohm
    failures = []

    # STEADY STATE
    average_a = leakage + sum(pulse[0] for pulse in pulses) / period
    solve(args.case, os.path.join(args.work, "static"), "--static", "--period-ps", str(period))
    cells_path = os.path.join(args.work, "static", "cells.csv")
    row = [row for row in read_rows(cells_path) if row.get("name") == instance]
    if len(row) != 1:
        fail(f"{cells_path} holds {len(row)} rows of {instance}")
    for title, key, ohm in (("VDD drop", "vdd_drop_mv", vdd_ohm), ("VSS rise", "vss_rise_mv", vss_ohm)):
        hand = average_a * ohm * 1e3
        solved = number(row[0], key, cells_path)
        error = abs(solved - hand) / hand
        print(f"static {title}: solver {solved:.3f} mV, I*R {hand:.3f} mV, error {100 * error:.3f}% "
              f"(at most {100 * STATIC_TOLERANCE:g}%)")
        if error > STATIC_TOLERANCE:
            failures.append(f"static {title} {solved:.3f} mV is not I*R = {hand:.3f} mV")

    # TRANSIENT
    errors = []
    for title, step in (("coarse", args.step_ps), ("fine", args.step_ps / REFINEMENT)):
        out = os.path.join(args.work, title)
        solve(args.case, out, "--period-ps", str(period), "--step-ps", str(step), "--trace", instance)
        times, drops, rises = read_trace(os.path.join(out, "trace.csv"))
        exact = closed_form(leakage, pulses, period, resistance, cap_ff, times)
        exact_drop = [value * vdd_ohm / resistance * 1e3 for value in exact]
        exact_rise = [value * vss_ohm / resistance * 1e3 for value in exact]
        error = max(max(abs(a - b) for a, b in zip(drops, exact_drop)) / max(exact_drop),
                    max(abs(a - b) for a, b in zip(rises, exact_rise)) / max(exact_rise))
        errors.append(error)
        peak = max(range(len(drops)), key=drops.__getitem__)
        exact_peak = max(range(len(exact_drop)), key=exact_drop.__getitem__)
        print(f"dynamic VDD drop, step {times[0]:.4f} ps: solver peak {drops[peak]:.3f} mV at {times[peak]:.2f} ps, "
              f"closed form {exact_drop[exact_peak]:.3f} mV at {times[exact_peak]:.2f} ps, "
              f"largest error {100 * error:.2f}% of the peak")
    coarse, fine = errors
    print(f"dynamic error {100 * coarse:.2f}% at the step (at most {100 * DYNAMIC_TOLERANCE:g}%), "
          f"{100 * fine:.3f}% at a tenth of it (at most a {LEAST_GAIN:g}th of the first)")
    if coarse > DYNAMIC_TOLERANCE:
        failures.append(f"the dynamic drop is {100 * coarse:.2f}% off its closed form")
    if fine > coarse / LEAST_GAIN:
        failures.append(f"a tenth of the step cuts the error only from {100 * coarse:.2f}% to {100 * fine:.3f}%")

    if failures:
        fail("; ".join(failures))
    print("DYNAMIC HAND CHECK PASSED")


if __name__ == "__main__":
    main()
