#!/usr/bin/env python3
"""Write a copy of a netlist with one scan fault, as a known bad input for the flush test."""
import argparse
import re
import sys


def chain_flops(path, index):
    flops = None
    for line in open(path):
        words = line.split()
        if words and words[0] == "chain":
            if flops is not None:
                break
            if int(words[1]) == index:
                flops = []
        elif flops is not None and words:
            flops.append(words[0])
    if not flops:
        sys.exit("break_scan: chain %d not found in %s" % (index, path))
    return flops


def pin_span(text, instance, pin):
    """Span of the net on one pin of one instance."""
    if re.fullmatch(r"\w+", instance):
        name = re.escape(instance) + r"\s"
    else:
        name = re.escape("\\" + instance + " ")
    start = re.search(r"\s" + name + r"\s*\(", text)
    if not start:
        sys.exit("break_scan: instance %s not found" % instance)
    end = text.index(";", start.end())
    found = re.compile(r"\.%s\(([^()]*)\)" % pin).search(text, start.end(), end)
    if not found:
        sys.exit("break_scan: %s has no pin %s" % (instance, pin))
    return found.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--disconnect", type=int, metavar="CHAIN",
                       help="tie the first flop's SI low, cutting the chain from scan_in")
    fault.add_argument("--skip", metavar="CHAIN:POSITION",
                       help="feed the flop at POSITION from the SI net of the one before it")
    fault.add_argument("--enable", metavar="INSTANCE",
                       help="tie the chip enable of one SRAM high")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.disconnect is not None:
        flop = chain_flops(args.chains, args.disconnect)[0]
        start, end = pin_span(text, flop, "SI")
        text = text[:start] + "1'b0" + text[end:]
        print("break_scan: SI of %s tied low" % flop)
    elif args.skip is not None:
        chain, position = (int(word) for word in args.skip.split(":"))
        flops = chain_flops(args.chains, chain)
        if not 0 < position < len(flops):
            sys.exit("break_scan: position %d is outside chain %d" % (position, chain))
        start, end = pin_span(text, flops[position - 1], "SI")
        net = text[start:end]
        start, end = pin_span(text, flops[position], "SI")
        text = text[:start] + net + text[end:]
        print("break_scan: %s now bypasses %s" % (flops[position], flops[position - 1]))
    else:
        start, end = pin_span(text, args.enable, "ce_in")
        text = text[:start] + "1'b1" + text[end:]
        print("break_scan: ce_in of %s tied high" % args.enable)
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
