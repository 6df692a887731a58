#!/usr/bin/env python3
"""Turn one output port of a flat Verilog netlist into an inner wire."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: strip_port.py NETLIST MODULE PORT OUT")
    netlist, module, port, out = sys.argv[1:]
    text = open(netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(module), text, re.S)
    if not header:
        sys.exit("strip_port: module %s not found in %s" % (module, netlist))
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit("strip_port: port %s not found in %s" % (port, module))
    ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+%s\s*;" % re.escape(port), r"wire\1 %s;" % port, text)
    if count != 1:
        sys.exit("strip_port: no single output declaration of %s" % port)
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
