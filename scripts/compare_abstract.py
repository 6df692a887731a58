#!/usr/bin/env python3
"""Compare two LEF abstracts of one block: size, pins, pin order and obstructions.

Each pin is compared by direction, use and the rectangles of its ports,
layer by layer, the signal pins that both hold by their order in the macro,
and the obstructions by their rectangles, layer by layer. --no-obstructions
leaves the obstructions out, for a new layout of the same outline and pins.
--edges W H is for a layout on another die of W x H um: pins are compared by
direction and use, and by the edge they stand on and their order along it,
not by their rectangles. Any difference, a macro missing from either file
or a file with no pin stops it.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"ABSTRACT CHECK FAILED: {message}")


def read_abstract(path, top):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    match = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.M | re.S)
    if not match:
        fail(f"{path} has no macro {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"{path}: macro {top} has no SIZE")

    pins = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        pins[name] = (direction.group(1) if direction else None, use.group(1) if use else None,
                      shapes(pin_body))
    if not pins:
        fail(f"{path}: macro {top} has no pin")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.M | re.S)
    return (size.group(1), size.group(2)), pins, shapes(obstruction.group(1)) if obstruction else []


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            found.append((layer, tuple(float(value) for value in words[-4:])))
        elif words[0] == "POLYGON":
            found.append((layer, ("POLYGON",) + tuple(float(value) for value in words[1:])))
    return sorted(found)


def signal_order(pins, other):
    """Names of the signal pins that both abstracts hold, in the order of the first."""
    # Supply pins are left out: release 1.2's abstract lists VDD and VSS
    # ahead of the signal pins and release 1.1's after them.
    return [name for name, (_, use, _) in pins.items() if name in other and use not in ("POWER", "GROUND")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("base")
    parser.add_argument("revised")
    parser.add_argument("--no-obstructions", action="store_true", help="compare size and pins only")
    parser.add_argument("--edges", nargs=2, metavar=("W", "H"), help="the revised die's size; compare pin edges and order")
    args = parser.parse_args()
    if args.edges:
        compare_edges(args)
        return

    base_size, base_pins, base_obstruction = read_abstract(args.base, args.top)
    size, pins, obstruction = read_abstract(args.revised, args.top)
    differences = []
    if size != base_size:
        differences.append(f"size {' x '.join(size)} against {' x '.join(base_size)}")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            differences.append(f"pin {name} is missing")
        elif name not in base_pins:
            differences.append(f"pin {name} is new")
        elif pins[name] != base_pins[name]:
            differences.append(f"pin {name} differs in direction, use or shapes")

    # PIN ORDER
    base_order = signal_order(base_pins, pins)
    order = signal_order(pins, base_pins)
    for position, (base_name, name) in enumerate(zip(base_order, order)):
        if base_name != name:
            differences.append(f"pin order differs at position {position} ({name} against {base_name})")
            break

    if not args.no_obstructions and obstruction != base_obstruction:
        differences.append(f"obstructions differ ({len(obstruction)} rectangles against {len(base_obstruction)})")
    if differences:
        fail("; ".join(differences[:10]))
    if args.no_obstructions:
        obstructions = "obstructions not compared"
    else:
        obstructions = f"{len(obstruction)} obstruction rectangles"
    print(f"ABSTRACT CHECK PASSED: size {' x '.join(size)}, {len(pins)} pins, signal pins in the same order, "
          f"{obstructions} as in {args.base}")


def edge_order(path, size, pins):
    """Signal pins of each edge, west to east or south to north."""
    width, height = (float(value) for value in size)
    edges = {}
    for name, (_, use, rects) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if not rects:
            fail(f"{path}: pin {name} has no rectangle")
        _, box = rects[0]
        x0, y0, x1, y1 = box[-4:]
        if abs(y0) < 1e-6:
            edge, place = "south", (x0 + x1) / 2
        elif abs(y1 - height) < 1e-6:
            edge, place = "north", (x0 + x1) / 2
        elif abs(x0) < 1e-6:
            edge, place = "west", (y0 + y1) / 2
        elif abs(x1 - width) < 1e-6:
            edge, place = "east", (y0 + y1) / 2
        else:
            fail(f"{path}: pin {name} is on no edge of the macro")
        edges.setdefault(edge, []).append((place, name))
    return {edge: [name for _, name in sorted(found)] for edge, found in edges.items()}


def compare_edges(args):
    base_size, base_pins, _ = read_abstract(args.base, args.top)
    size, pins, _ = read_abstract(args.revised, args.top)
    differences = []
    if [float(value) for value in size] != [float(value) for value in args.edges]:
        differences.append(f"size {' x '.join(size)}, not {' x '.join(args.edges)}")
    for name in sorted(set(base_pins) | set(pins)):
        if name not in pins:
            differences.append(f"pin {name} is missing")
        elif name not in base_pins:
            differences.append(f"pin {name} is new")
        elif pins[name][:2] != base_pins[name][:2]:
            differences.append(f"pin {name} differs in direction or use")
    base_edges = edge_order(args.base, base_size, base_pins)
    edges = edge_order(args.revised, size, pins)
    for edge in sorted(set(base_edges) | set(edges)):
        before, after = base_edges.get(edge, []), edges.get(edge, [])
        if set(before) != set(after):
            moved = sorted(set(before) ^ set(after))
            differences.append(f"the {edge} edge holds other pins ({', '.join(moved[:3])})")
            continue
        for position, (base_name, name) in enumerate(zip(before, after)):
            if base_name != name:
                differences.append(f"pin order on the {edge} edge differs at position {position} ({name} against {base_name})")
                break
    if differences:
        fail("; ".join(differences[:10]))
    counts = ", ".join(f"{len(names)} {edge}" for edge, names in sorted(edges.items()))
    print(f"ABSTRACT CHECK PASSED: size {' x '.join(size)} (base {' x '.join(base_size)}), {len(pins)} pins, "
          f"each on its edge and in its order ({counts}) as in {args.base}")


if __name__ == "__main__":
    main()
