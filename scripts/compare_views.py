#!/usr/bin/env python3
"""List the timing arcs that differ between two Liberty views of one block.

Each arc is a pin, its related pin and its timing type, and its tables are
compared value by value. The largest difference of each arc over the
threshold is listed. An arc that only one view has is listed too. A view
with no arc stops it. With --interface the pins are compared as well, and a
pin that only one view has or whose direction differs stops it.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"VIEW COMPARE FAILED: {message}")


def blocks(text, keyword):
    """(argument, body) of each group keyword (arg) { ... } at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*{{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    return re.sub(r"\\\n", " ", text)


def directions(text, path):
    """Direction of each pin, bus members included."""
    found = {}
    for pin, pin_body in blocks(text, "pin"):
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", pin_body, re.M)
        if not direction:
            fail(f"{path}: pin {pin} has no direction")
        found[pin] = direction.group(1)
    if not found:
        fail(f"{path} has no pin")
    return found


def arcs(text, path):
    found = {}
    for pin, pin_body in blocks(text, "pin"):
        for _, timing in blocks(pin_body, "timing"):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            kind = re.search(r"timing_type\s*:\s*\"?([^\";]+)\"?\s*;", timing)
            key = (pin, related.group(1).strip() if related else "", kind.group(1).strip() if kind else "combinational")
            values = []
            for table in re.finditer(r"\b(cell_rise|cell_fall|rise_constraint|fall_constraint|rise_transition|fall_transition)\s*\([^)]*\)\s*{(.*?)}",
                                     timing, re.S):
                numbers = re.search(r"values\s*\((.*?)\)\s*;", table.group(2), re.S)
                if numbers:
                    values.append((table.group(1), [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", numbers.group(1))]))
            found[key] = values
    if not found:
        fail(f"{path} has no timing arc")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--threshold", type=float, default=0.1, help="in the views' time unit")
    parser.add_argument("--first", action="store_true",
                        help="compare the first entry of each table (least slew and load), signed, for views "
                             "whose tables have other indices")
    parser.add_argument("--interface", action="store_true",
                        help="fail on a pin missing from either view or with another direction")
    args = parser.parse_args()

    base_text = read(args.base)
    revised_text = read(args.revised)
    base = arcs(base_text, args.base)
    revised = arcs(revised_text, args.revised)
    moved = []
    for key in sorted(set(base) | set(revised)):
        if key not in revised or key not in base:
            moved.append((float("inf"), key, "only in " + ("the base" if key in base else "the revision")))
            continue
        largest = 0.0
        signed = 0.0
        for (name, old), (_, new) in zip(base[key], revised[key]):
            if args.first:
                if not old or not new:
                    fail(f"arc {key[0]} from {key[1]} ({key[2]}) has an empty {name} table")
                if abs(new[0] - old[0]) > largest:
                    largest, signed = abs(new[0] - old[0]), new[0] - old[0]
                continue
            if len(old) != len(new):
                largest = float("inf")
                break
            largest = max([largest] + [abs(a - b) for a, b in zip(old, new)])
        if largest > args.threshold:
            moved.append((largest, key, f"{signed:+.2f}" if args.first else f"{largest:.2f}"))
    print(f"arcs: {len(revised)} in the revision, {len(base)} in the base, {len(moved)} differ by more than {args.threshold}")
    if args.first:
        kinds = {}
        for largest, (pin, related, kind), text in moved:
            if largest != float("inf"):
                kinds.setdefault(kind, []).append(float(text))
        for kind in sorted(kinds):
            changes = kinds[kind]
            print(f"  {kind}: {len(changes)} arcs moved, from {min(changes):+.2f} to {max(changes):+.2f}, "
                  f"mean {sum(changes) / len(changes):+.2f}")
    for largest, (pin, related, kind), text in sorted(moved, reverse=True):
        print(f"  {pin} from {related} ({kind}): {text}")

    # PINS
    if args.interface:
        base_pins = directions(base_text, args.base)
        pins = directions(revised_text, args.revised)
        differences = []
        for pin in sorted(set(base_pins) | set(pins)):
            if pin not in pins:
                differences.append(f"pin {pin} is missing from {args.revised}")
            elif pin not in base_pins:
                differences.append(f"pin {pin} is not in {args.base}")
            elif pins[pin] != base_pins[pin]:
                differences.append(f"pin {pin} is {pins[pin]}, {base_pins[pin]} in {args.base}")
        if differences:
            fail("; ".join(differences[:10]))
        print(f"pins: {len(pins)} in both views, each in the same direction")


if __name__ == "__main__":
    main()
