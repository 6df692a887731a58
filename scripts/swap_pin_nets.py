#!/usr/bin/env python3
"""Swap the nets on one pin of two instances of a flat Verilog netlist.

Refusal tests use it to make a wrongly patched copy of a netlist.
"""
import re
import sys


def pin_span(text, instance, pin):
    name = re.escape("\\" + instance + " ") if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", instance) \
        else re.escape(instance) + r"\b"
    found = [m for m in re.finditer(r"^\s*\S+\s+%s\s*\((.*?)\);" % name, text, re.M | re.S)]
    if len(found) != 1:
        sys.exit("swap_pin_nets: instance %s is in the netlist %d times, not once" % (instance, len(found)))
    body = found[0]
    connection = re.search(r"\.%s\(([^)]*)\)" % re.escape(pin), body.group(1))
    if not connection:
        sys.exit("swap_pin_nets: %s has no pin %s" % (instance, pin))
    start = body.start(1) + connection.start(1)
    return start, body.start(1) + connection.end(1)


def main():
    if len(sys.argv) != 6:
        sys.exit("usage: swap_pin_nets.py NETLIST INSTANCE_A INSTANCE_B PIN OUT")
    netlist, first, second, pin, out = sys.argv[1:]
    text = open(netlist).read()
    spans = sorted([pin_span(text, first, pin), pin_span(text, second, pin)])
    (a0, a1), (b0, b1) = spans
    net_a, net_b = text[a0:a1], text[b0:b1]
    if net_a == net_b:
        sys.exit("swap_pin_nets: both pins are on %s" % net_a)
    text = text[:a0] + net_b + text[a1:b0] + net_a + text[b1:]
    open(out, "w").write(text)
    print("swap_pin_nets: %s/%s and %s/%s swapped %s and %s" % (first, pin, second, pin, net_a, net_b))


if __name__ == "__main__":
    main()
