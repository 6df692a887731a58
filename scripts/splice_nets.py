#!/usr/bin/env python3
"""Put the routed wiring of the changed nets into the patched DEF.

The NETS entry of each net routed again in full is replaced by its entry in
the DEF of the routing session. A branched net keeps its entry and wiring,
and the branch's wiring is added to it. Every other line is kept as it is.
A net that is missing from either DEF, found twice, or left without new
wiring stops it.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"SPLICE FAILED: {message}")


def net_entries(lines, path):
    """Name to (first, last) line index of each NETS entry."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            if start is not None:
                fail(f"{path}: entry {name} is not closed")
            return entries
        if not inside:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match and start is None:
            start, name = index, match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            if name in entries:
                fail(f"{path}: net {name} is listed twice")
            entries[name] = (start, index)
            start = None
    fail(f"{path} has no NETS section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched")
    parser.add_argument("routed")
    parser.add_argument("changed")
    parser.add_argument("branches")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        fail(f"{args.changed} lists no net")
    with open(args.patched) as handle:
        patched = handle.readlines()
    with open(args.routed) as handle:
        routed = handle.readlines()
    patched_entries = net_entries(patched, args.patched)
    routed_entries = net_entries(routed, args.routed)

    def escaped(name):
        return re.sub(r"([\[\]$.])", r"\\\1", name)

    def entry_key(name):
        key = next((candidate for candidate in (name, escaped(name)) if candidate in patched_entries), None)
        if key is None:
            fail(f"changed net {name} is not in {args.patched}")
        if key not in routed_entries:
            fail(f"changed net {name} is not in the NETS of {args.routed}")
        return key

    def wiring(lines, name):
        text = "".join(lines)
        start = text.find("+ ROUTED")
        if start < 0:
            fail(f"net {name} has no routed wiring in {args.routed}")
        return text[start:].rstrip().rstrip(";").rstrip()

    with open(args.branches) as handle:
        branched = [line.split("\t")[0] for line in handle if line.strip()]

    replacements = {}
    for name in changed:
        key = entry_key(name)
        first, last = routed_entries[key]
        replacements[patched_entries[key][0]] = (patched_entries[key][1], routed[first:last + 1])
    for name in branched:
        key = entry_key(name)
        first, last = patched_entries[key]
        old = "".join(patched[first:last + 1]).rstrip().rstrip(";").rstrip()
        if "+ ROUTED" not in old:
            fail(f"branched net {name} has no wiring in {args.patched}")
        routed_first, routed_last = routed_entries[key]
        branch = wiring(routed[routed_first:routed_last + 1], name).replace("+ ROUTED", "NEW", 1)
        replacements[first] = (last, [old + "\n      " + branch + " ;\n"])

    out = []
    index = 0
    while index < len(patched):
        if index in replacements:
            last, lines = replacements[index]
            out.extend(lines)
            index = last + 1
        else:
            out.append(patched[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"SPLICE: {len(replacements)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
