#!/usr/bin/env python3
"""Write the length and output polarity of every scan chain for the flush testbench."""
import argparse
import re
import sys
from collections import defaultdict

# Single-input cells that can sit on a scan path after repair
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF\w*_ASAP7_75t_\w+$")
SPARE_PREFIX = "spare_"
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "SN", "CON"}


def clean(net):
    return net.strip().lstrip("\\").strip()


def read_netlist(path):
    text = open(path).read()
    header_end = text.index(");")
    instances = {}
    driver = {}
    for statement in text[header_end + 2:].split(";"):
        match = re.match(r"\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("wire", "input", "output", "assign"):
            continue
        cell, name, body = match.groups()
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        instances[clean(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = clean(name)
    return instances, driver


def read_chains(path):
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 6:
                sys.exit("chain_table: bad chain header: %s" % line.strip())
            chains.append({"index": int(words[1]), "clock": words[2], "length": int(words[5]), "flops": []})
        elif chains and len(words) == 1:
            chains[-1]["flops"].append(words[0])
        else:
            sys.exit("chain_table: unparsed line in %s: %s" % (path, line.strip()))
    return chains


def inversions_before(net, instances, driver):
    """Count the inverters between a net and the nearest cell that is not a buffer or inverter."""
    count = 0
    seen = set()
    while net in driver and net not in seen:
        seen.add(net)
        cell, pins = instances[driver[net]]
        if INVERTER.match(cell):
            count += 1
        elif not BUFFER.match(cell):
            break
        net = pins.get("A", "")
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("table")
    args = parser.parse_args()

    instances, driver = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    if not chains:
        sys.exit("chain_table: no chains in %s" % args.chains)

    # LIST AGAINST NETLIST
    listed = defaultdict(int)
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            sys.exit("chain_table: chain %d lists %d flops, header says %d"
                     % (chain["index"], len(chain["flops"]), chain["length"]))
        for flop in chain["flops"]:
            listed[flop] += 1
    # Spare flops are left off the chains for later metal-only changes, with
    # their clock on the tie cell. One that a chain lists is still refused
    # below. A spare that a revision clocks is a scan flop like any other.
    scan_flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.match(cell)}

    def unused_spare(name):
        clock = instances[name][1].get("CLK", "")
        source = driver.get(clock)
        return source is None or instances[source][0].startswith("TIELO")

    spares = {name for name in scan_flops if name.startswith(SPARE_PREFIX) and unused_spare(name)}
    scan_flops -= spares
    problems = ["%s is listed %d times" % (name, count) for name, count in listed.items() if count > 1]
    problems += ["%s is a spare flop but is listed in a chain" % name for name in listed if name in spares]
    problems += ["%s is listed but is no scan flop of the netlist" % name
                 for name in listed if name not in scan_flops and name not in spares]
    problems += ["%s is in no chain" % name for name in sorted(scan_flops - set(listed))]
    if problems:
        sys.exit("chain_table: %d problems, first: %s" % (len(problems), "; ".join(problems[:5])))

    # POLARITY
    # Each stage inverts when its flop has only QN. Inverters that repair put on a
    # scan path count as well, found by walking back from every SI pin and scan_out.
    rows = []
    for chain in chains:
        inverted = 0
        for flop in chain["flops"]:
            cell, pins = instances[flop]
            if "QN" in pins and "Q" not in pins:
                inverted += 1
            elif "Q" in pins and "QN" in pins:
                sys.exit("chain_table: %s drives both Q and QN" % flop)
            inverted += inversions_before(pins.get("SI", ""), instances, driver)
        inverted += inversions_before("scan_out[%d]" % chain["index"], instances, driver)
        rows.append("%d %s %d %d" % (chain["index"], chain["clock"], chain["length"], inverted % 2))

    with open(args.table, "w") as table:
        table.write("\n".join(rows) + "\n")
    print("chain_table: %d chains, %d scan flops, %d spare flops off the chains"
          % (len(chains), len(scan_flops), len(spares)))
    for row in rows:
        print("  chain %s" % row)


if __name__ == "__main__":
    main()
