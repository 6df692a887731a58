#!/usr/bin/env python3
import sys

HOLD_AREA_PCT = 10.0
SLVT_PCT = 32.0
ASPECT = 2.0
ASPECT_TOLERANCE = 0.01


def read_report(path):
    figures = {}
    with open(path) as report:
        for line in report:
            words = line.split()
            if not words:
                continue
            try:
                figures[words[0]] = [float(word) for word in words[1:]]
            except ValueError:
                sys.exit(f"TARGET CHECK FAILED: unparsed line in {path}: {line.strip()}")
    return figures


def need(figures, name, path):
    if name not in figures or not figures[name]:
        sys.exit(f"TARGET CHECK FAILED: {path} has no {name}")
    return figures[name]


final_path, floorplan_path = sys.argv[1], sys.argv[2]
final = read_report(final_path)
floorplan = read_report(floorplan_path)
failures = []

# HOLD BUFFERS AND VT MIX
hold_pct = need(final, "hold_buffer_area_pct", final_path)[0]
if hold_pct >= HOLD_AREA_PCT:
    failures.append(f"hold buffers take {hold_pct:.2f}% of cell area, limit under {HOLD_AREA_PCT}%")
slvt_pct = need(final, "slvt_share_pct", final_path)[0]
if slvt_pct > SLVT_PCT:
    failures.append(f"SLVT share {slvt_pct:.2f}% of cells, limit {SLVT_PCT}%")

# OUTLINE
die_width, die_height = need(floorplan, "die_um", floorplan_path)[:2]
aspect = die_width / die_height
if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
    failures.append(f"die {die_width} x {die_height} um is {aspect:.3f}:1, expected {ASPECT}:1")

print(f"hold buffer area {hold_pct:.2f}%, SLVT {slvt_pct:.2f}%, die {die_width} x {die_height} um ({aspect:.3f}:1)")
for failure in failures:
    print(f"TARGET CHECK FAILED: {failure}")
sys.exit(1 if failures else 0)
