#!/usr/bin/env python3
"""Link one spare flop of a DEF into a scan chain behind its scan_in port, for checker tests."""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spare_on_chain.py DEF CHAIN OUT")
    source, chain, out = sys.argv[1:]
    text = open(source).read()

    spare = re.search(r"^\s*-\s+(spare_\w+)\s+SDF\w+", text, re.M)
    if not spare:
        sys.exit("spare_on_chain: no spare flop in %s" % source)
    spare = spare.group(1)

    # The spare's SI leaves its tie net, and the first load of scan_in moves
    # behind the spare.
    text, count = re.subn(r"\(\s*%s\s+SI\s*\)\s*" % re.escape(spare), "", text)
    if count != 1:
        sys.exit("spare_on_chain: %s SI is on %d nets" % (spare, count))
    port = "scan_in[%s]" % chain
    nets_start = re.search(r"^NETS\s", text, re.M).start()
    head = re.compile(r"^\s*-\s+%s\s+(.*?);" % re.escape(port), re.M | re.S).search(text, nets_start)
    if not head:
        sys.exit("spare_on_chain: no net %s" % port)
    loads = [load for load in re.findall(r"\(\s*([^()]+?)\s*\)", head.group(1)) if not load.startswith("PIN ")]
    if len(loads) != 1:
        sys.exit("spare_on_chain: %s has %d loads, expected one" % (port, len(loads)))
    first = loads[0]
    linked = re.sub(r"\(\s*%s\s*\)" % re.escape(first), lambda _: "( %s SI )" % spare, head.group(0))
    text = text[:head.start()] + linked + text[head.end():]

    nets = re.search(r"^NETS\s+(\d+)\s*;", text, re.M)
    link = "    - spare_chain_link ( %s QN ) ( %s ) + USE SIGNAL ;\n" % (spare, first)
    text = (text[:nets.start()] + "NETS %d ;\n" % (int(nets.group(1)) + 1) + link
            + text[nets.end():].lstrip("\n"))
    open(out, "w").write(text)
    print("spare_on_chain: %s now between %s and %s" % (spare, port, first))


if __name__ == "__main__":
    main()
