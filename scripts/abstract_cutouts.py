#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = 1000   # database units per micron in the LEF


def fail(message):
    sys.exit(f"ABSTRACT FAILED: {message}")


def dbu(text):
    return round(float(text) * UNITS)


def microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


# TECHNOLOGY RULES
def read_tech(path):
    text = open(path).read()
    layers = {}
    order = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if not kind or kind.group(1) != "ROUTING":
            continue
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        spacings = [dbu(value) for value in re.findall(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)]
        table = re.search(r"^\s*SPACINGTABLE\s+PARALLELRUNLENGTH(.*?);", body, re.M | re.S)
        if table:
            groups = table.group(1).split("WIDTH")
            for group in groups[1:]:
                spacings += [dbu(value) for value in group.split()[1:]]
        if not width or not spacings:
            fail(f"layer {name} has no width or spacing in {path}")
        layers[name] = {"width": dbu(width.group(1)), "spacing": max(spacings)}
        order.append(name)
    if not layers:
        fail(f"no routing layer in {path}")
    return layers, order


# ABSTRACT
def read_abstract(path, macro):
    text = open(path).read()
    found = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(macro), re.escape(macro)), text, re.M | re.S)
    if not found:
        fail(f"no MACRO {macro} in {path}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        fail(f"no SIZE in MACRO {macro}")
    die = (0, 0, dbu(size.group(1)), dbu(size.group(2)))

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
        pins[name] = {"use": use.group(1) if use else "SIGNAL", "shapes": read_shapes(pin_body, f"pin {name}")}
    if not pins:
        fail(f"no PIN in MACRO {macro}")

    obstruction = list(re.finditer(r"^(\s*OBS\s*\n)(.*?)^(\s*END\s*\n)", body, re.M | re.S))
    if len(obstruction) != 1:
        fail(f"MACRO {macro} has {len(obstruction)} OBS sections, not one")
    obstruction = obstruction[0]
    start = found.start(1) + obstruction.start(2)
    end = found.start(1) + obstruction.end(2)
    layers = {}
    for layer, x0, y0, x1, y1 in read_shapes(obstruction.group(2), "OBS"):
        layers.setdefault(layer, []).append((x0, y0, x1, y1))
    return text, (start, end), die, pins, layers


def read_shapes(section, owner):
    shapes = []
    layer = None
    for line in section.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if words[0] == "LAYER" and len(words) == 2:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 5 and layer:
            x0, y0, x1, y1 = map(dbu, words[1:])
            shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            fail(f"cannot read line of {owner}: {line.strip()}")
    return shapes


# CUT-OUTS
def cutout(pin, shape, die, rules):
    layer, x0, y0, x1, y1 = shape
    if layer not in rules:
        fail(f"pin {pin} is on {layer}, which is no routing layer")
    side = rules[layer]["spacing"]
    end = side + rules[layer]["width"] // 2
    _, _, width, height = die
    if y0 == 0:
        return (x0 - side, 0, x1 + side, y1 + end)
    if y1 == height:
        return (x0 - side, y0 - end, x1 + side, height)
    if x0 == 0:
        return (0, y0 - side, x1 + end, y1 + side)
    if x1 == width:
        return (x0 - end, y0 - side, width, y1 + side)
    fail(f"pin {pin} does not reach the die edge")


def cutouts(die, pins, rules):
    holes = {}
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            hole = clip(cutout(name, shape, die, rules), die)
            holes.setdefault(shape[0], []).append(hole)
    if not holes:
        fail("no signal pin to cut out")
    return holes


def clip(box, die):
    return (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))


# TILING
# The rectangle less the holes is cut into a grid at every hole edge. Free
# cells are joined into runs along one axis, and equal runs of neighbouring
# lines along the other. Both orders are tried and the shorter list is kept.
def subtract(box, holes, by_rows):
    inside = [clip(hole, box) for hole in holes]
    inside = [hole for hole in inside if hole[0] < hole[2] and hole[1] < hole[3]]
    if not by_rows:
        flipped = subtract((box[1], box[0], box[3], box[2]), [(h[1], h[0], h[3], h[2]) for h in inside], True)
        return [(r[1], r[0], r[3], r[2]) for r in flipped]
    xs = sorted({box[0], box[2]} | {h[0] for h in inside} | {h[2] for h in inside})
    ys = sorted({box[1], box[3]} | {h[1] for h in inside} | {h[3] for h in inside})
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: j for j, y in enumerate(ys)}
    covered = [[False] * (len(xs) - 1) for _ in range(len(ys) - 1)]
    for x0, y0, x1, y1 in inside:
        for j in range(y_index[y0], y_index[y1]):
            row = covered[j]
            for i in range(x_index[x0], x_index[x1]):
                row[i] = True
    tiles = []
    open_runs = {}
    for j in range(len(ys) - 1):
        runs = []
        i = 0
        while i < len(xs) - 1:
            if covered[j][i]:
                i += 1
                continue
            first = i
            while i < len(xs) - 1 and not covered[j][i]:
                i += 1
            runs.append((xs[first], xs[i]))
        next_runs = {}
        for run in runs:
            next_runs[run] = open_runs.pop(run, ys[j])
        for (x0, x1), y0 in open_runs.items():
            tiles.append((x0, y0, x1, ys[j]))
        open_runs = next_runs
    for (x0, x1), y0 in open_runs.items():
        tiles.append((x0, y0, x1, ys[-1]))
    return tiles


def tile(boxes, holes):
    tiles = []
    for box in boxes:
        by_rows = subtract(box, holes, True)
        by_columns = subtract(box, holes, False)
        tiles += by_rows if len(by_rows) <= len(by_columns) else by_columns
    return sorted(tiles, key=lambda r: (r[1], r[0]))


def write_obs(layers, order):
    lines = []
    for layer in order:
        lines.append(f"    LAYER {layer} ;\n")
        for x0, y0, x1, y1 in layers[layer]:
            lines.append(f"     RECT  {microns(x0)} {microns(y0)} {microns(x1)} {microns(y1)} ;\n")
    return "".join(lines)


# CHECK
# Every signal pin must lie in a hole of its own layer's obstruction at least
# as large as its cut-out, the obstructions must not overlap, and they must
# cover the die less the holes on every routing layer up to the highest pin.
def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def union_area(boxes, die):
    if not boxes:
        return 0
    free = subtract(die, boxes, True)
    return area(die) - sum(area(box) for box in free)


def check(die, pins, layers, rules, order):
    failures = []
    holes = cutouts(die, pins, rules)
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for shape in pin["shapes"]:
            hole = clip(cutout(name, shape, die, rules), die)
            blocking = [box for box in layers.get(shape[0], []) if overlap(box, hole)]
            if blocking:
                failures.append(f"pin {name} is within {microns(rules[shape[0]]['spacing'])} um "
                                f"of the {shape[0]} obstruction")
    highest = max(order.index(shape[0]) for pin in pins.values() for shape in pin["shapes"])
    for layer in order[:highest + 1]:
        boxes = sorted(layers.get(layer, []))
        if not boxes:
            failures.append(f"{layer} has no obstruction")
            continue
        for index, box in enumerate(boxes):
            for other in boxes[index + 1:]:
                if other[0] >= box[2]:
                    break
                if overlap(box, other):
                    failures.append(f"obstructions on {layer} overlap at {microns(box[0])} {microns(box[1])}")
                    break
        covered = sum(area(clip(box, die)) for box in boxes) + union_area(holes.get(layer, []), die)
        if covered != area(die) or any(clip(box, die) != box for box in boxes):
            failures.append(f"obstructions on {layer} do not tile the die less the pin cut-outs")
    for message in failures[:20]:
        print(f"ABSTRACT CHECK FAILED: {message}")
    if len(failures) > 20:
        print(f"ABSTRACT CHECK FAILED: {len(failures) - 20} more")
    return not failures


def main():
    parser = argparse.ArgumentParser(description="Cut the signal pins out of a block abstract's obstructions.")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--macro", required=True)
    parser.add_argument("--check", action="store_true", help="check the abstract instead of writing one")
    parser.add_argument("lef")
    parser.add_argument("out", nargs="?")
    args = parser.parse_args()

    rules, order = read_tech(args.tech)
    text, (start, end), die, pins, layers = read_abstract(args.lef, args.macro)
    if args.check:
        if not check(die, pins, layers, rules, order):
            sys.exit(1)
        signals = sum(1 for pin in pins.values() if pin["use"] not in ("POWER", "GROUND"))
        print(f"ABSTRACT CHECK: {signals} signal pins cut out, {sum(map(len, layers.values()))} obstructions")
        return
    if not args.out:
        parser.error("an output LEF is needed")

    holes = cutouts(die, pins, rules)
    for layer, boxes in sorted(holes.items()):
        if layer not in layers:
            fail(f"the pins on {layer} have no obstruction to be cut from")
        layers[layer] = tile(layers[layer], boxes)
        print(f"ABSTRACT: {len(boxes)} pins cut out of {layer} "
              f"({microns(rules[layer]['spacing'])} um beside, "
              f"{microns(rules[layer]['spacing'] + rules[layer]['width'] // 2)} um beyond), "
              f"{len(layers[layer])} obstructions")
    layer_order = [layer for layer in dict.fromkeys(re.findall(r"LAYER\s+(\S+)", text[start:end]))]
    with open(args.out, "w") as handle:
        handle.write(text[:start] + write_obs(layers, layer_order) + text[end:])


if __name__ == "__main__":
    main()
