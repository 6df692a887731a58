#!/usr/bin/env python3
"""Copy a flat Verilog netlist for an equivalence job.

One output port becomes an inner wire, and each --rename gives an instance the
name of the register that it holds in the RTL, so that the checker can pair it
by name. Instances are renamed only in the copy.
"""
import argparse
import re
import sys


def escaped(name):
    """The netlist's spelling of an instance name."""
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def rename_instance(text, old, new):
    pattern = re.compile(r"^(\s*\S+\s+)%s(\s*\()" % re.escape(escaped(old).rstrip()), re.M)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("strip_port: instance %s is in the netlist %d times, not once" % (old, len(found)))
    taken = re.compile(r"^\s*\S+\s+%s\s*\(" % re.escape(escaped(new).rstrip()), re.M)
    if taken.search(text):
        sys.exit("strip_port: the name %s is taken already" % new)
    return pattern.sub(lambda m: m.group(1) + escaped(new).rstrip() + " " + m.group(2).lstrip(), text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("port")
    parser.add_argument("out")
    parser.add_argument("--rename", action="append", default=[], metavar="INSTANCE=REGISTER",
                        help="give INSTANCE the name REGISTER in the copy")
    args = parser.parse_args()
    text = open(args.netlist).read()
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(args.module), text, re.S)
    if not header:
        sys.exit("strip_port: module %s not found in %s" % (args.module, args.netlist))
    ports = [p.strip() for p in header.group(1).split(",")]
    if args.port not in ports:
        sys.exit("strip_port: port %s not found in %s" % (args.port, args.module))
    ports.remove(args.port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s*\[[^]]*\])?\s+%s\s*;" % re.escape(args.port), r"wire\1 %s;" % args.port, text)
    if count != 1:
        sys.exit("strip_port: no single output declaration of %s" % args.port)
    for pair in args.rename:
        old, _, new = pair.partition("=")
        if not old or not new:
            sys.exit("strip_port: --rename takes INSTANCE=REGISTER, not %s" % pair)
        text = rename_instance(text, old, new)
        print("strip_port: %s stands as %s in the copy" % (old, new))
    open(args.out, "w").write(text)


if __name__ == "__main__":
    main()
