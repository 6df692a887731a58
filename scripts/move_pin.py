#!/usr/bin/env python3
"""Move one pin of a DEF to the middle of another die edge, for checker tests."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: move_pin.py DEF PIN left|right|top|bottom OUT")
    source, pin, edge, out = sys.argv[1:]
    text = open(source).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = map(int, die.groups())
    spot = {"left": (x0, (y0 + y1) // 2), "right": (x1, (y0 + y1) // 2),
            "bottom": ((x0 + x1) // 2, y0), "top": ((x0 + x1) // 2, y1)}[edge]
    block = re.search(r"-\s+%s\s+\+\s+NET\s+\S+.*?;" % re.escape(pin), text, re.S)
    if not block:
        sys.exit("move_pin: pin %s not found" % pin)
    moved = re.sub(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)-?\d+\s+-?\d+(\s*\))",
                   r"\g<1>%d %d\g<2>" % spot, block.group(0))
    if moved == block.group(0):
        sys.exit("move_pin: pin %s has no placement" % pin)
    open(out, "w").write(text[:block.start()] + moved + text[block.end():])


if __name__ == "__main__":
    main()
