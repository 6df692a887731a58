#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import math
import os
import re
import statistics
import subprocess
import sys
import tempfile

CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
MACRO_MASTERS = ("fakeram7_128x64", "fakeregfile_128x64")
SPARE_PREFIX = "spare_"

# Edge of every top port, by prefix or by full name.
EDGES = (("phy_", "south"), ("media_", "north"), ("reg_", "west"), ("scan_", "west"))
EDGE_NAMES = {"clk": "south", "rst_n": "south"}

# The model's ports may differ from flat timing by 5 ps, or by 2% of the arc
# where that is more.
TOLERANCE_PS = 5.0
TOLERANCE_SHARE = 0.02

# The clock report may differ from the views' clock at a port register by
# 5 ps, and on the mean of a clock's port registers by 2 ps.
ARRIVAL_TOLERANCE_PS = 5.0
ARRIVAL_MEAN_TOLERANCE_PS = 2.0

failures = []


def fail(message):
    failures.append(message)
    print(f"HANDOFF CHECK FAILED: {message}")


def plain(name):
    return name.replace("\\", "").strip()


def read_text(path):
    with open(path) as handle:
        return handle.read()


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# NETLIST
def read_netlist(path, top):
    text = read_text(path)
    module = re.search(r"^module\s+%s\s*\(.*?^endmodule" % re.escape(top), text, re.M | re.S)
    if not module:
        sys.exit(f"HANDOFF CHECK FAILED: no module {top} in {path}")
    body = module.group(0)
    ports = {}
    declarations = re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M)
    for direction, msb, lsb, name in declarations:
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    # Pins on each net, the port counting as one. A net with a single pin has
    # no wire and no parasitics.
    pins = {port: 1 for port in ports}
    connections = re.findall(r"\.\w+\(\s*([^()]*?)\s*\)", body)
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        connections += [left, right]
    for net in connections:
        if net and not re.match(r"^\d+'[bh]", net):
            pins[plain(net)] = pins.get(plain(net), 0) + 1
    nets = {net for net, count in pins.items() if count > 1}
    instances = [(master, name) for master, name in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s*\(", body, re.M)
                 if master != "module"]
    masters = [master for master, _ in instances]
    # An unused spare flop has its clock on its cluster's tie cell, so no
    # clock reaches it. A spare that a revision put to use is clocked.
    tied = {plain(net) for net in re.findall(r"^\s*TIELO\w*\s+\S+\s*\(\s*\.L\(\s*([^()]*?)\s*\)", body, re.M)}
    spare_clocks = {plain(name): plain(net) for name, net in
                    re.findall(r"^\s*\w+\s+\\?(%s\S*)\s*\((?:[^;]*?)\.CLK\(\s*([^()]*?)\s*\)" % SPARE_PREFIX, body, re.M)}
    clocked = [master for master, name in instances
               if not name.startswith(SPARE_PREFIX) or spare_clocks.get(plain(name), "") not in tied | {""}]
    return ports, nets, masters, clocked, declarations


# LAYOUT
def read_def(path):
    units = 1000
    die = None
    layers = set()
    layer_token = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|LAYER)\s+(M\d+)\b")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
            elif "M" in line:
                layers.update(layer_token.findall(line))
    if die is None:
        sys.exit(f"HANDOFF CHECK FAILED: no DIEAREA in {path}")
    return die, layers


def read_lef(path, top):
    text = read_text(path)
    macro = re.search(r"^MACRO\s+%s\b(.*?)^END\s+%s\b" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if not macro:
        sys.exit(f"HANDOFF CHECK FAILED: no MACRO {top} in {path}")
    body = macro.group(1)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"USE\s+(\w+)", pin_body)
        pins[name] = {"direction": direction.group(1) if direction else "",
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.M | re.S)
    obs_layers = set(re.findall(r"LAYER\s+(\w+)", obstruction.group(1))) if obstruction else set()
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obs_layers


def pin_edge(shapes, width, height):
    edges = set()
    for _, x0, y0, x1, y1 in shapes:
        if y0 <= 1e-3:
            edges.add("south")
        if y1 >= height - 1e-3:
            edges.add("north")
        if x0 <= 1e-3:
            edges.add("west")
        if x1 >= width - 1e-3:
            edges.add("east")
    return edges


def expected_edge(name):
    if name in EDGE_NAMES:
        return EDGE_NAMES[name]
    for prefix, edge in EDGES:
        if name.startswith(prefix):
            return edge
    return None


# LIBERTY
def read_liberty(path):
    text = read_text(path)
    pins = {}
    for group in re.split(r'\n\s*pin\("', text)[1:]:
        name = group.split('"', 1)[0]
        direction = re.search(r"direction\s*:\s*(\w+)", group)
        arcs = []
        for timing in re.split(r"\n\s*timing\(\)", group)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', timing)
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            first = {table: float(value) for table, value in
                     re.findall(r'(\w+)\(\w+\)\s*\{\s*values\(\s*"\s*([-\d.eE+]+)', timing)}
            arcs.append({"related": related.group(1) if related else "",
                         "type": kind.group(1) if kind else "combinational",
                         "early": "sdf_cond" in timing, "first": first})
        pins[name] = {"direction": direction.group(1) if direction else "", "arcs": arcs}
    return pins


def sta_pins(path, top, work):
    script = os.path.join(work, "read_liberty.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_liberty {{{path}}}\n"
                     f"foreach cell [get_lib_cells */*] {{ puts \"CELL [get_name $cell]\" }}\n"
                     f"foreach pin [get_lib_pins */{top}/*] {{ puts \"PIN [get_name $pin] [get_property $pin direction]\" }}\n")
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"OpenSTA could not read {path}: {error}")
        return None
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"^Error", output, re.M):
        fail(f"OpenSTA could not read {path}: " + " ".join(output.strip().splitlines()[-2:]))
        return None
    cells = re.findall(r"^CELL (\S+)", output, re.M)
    if cells != [top]:
        fail(f"{os.path.basename(path)} holds cells {cells}, not {top} alone")
    return {name: direction for name, direction in re.findall(r"^PIN (\S+) (\w+)", output, re.M)}


def clock_to_output(pins):
    figures = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] == "rising_edge" and not arc["early"]:
                delays = [arc["first"][table] for table in ("cell_rise", "cell_fall") if table in arc["first"]]
                if delays:
                    figures[(name, arc["related"])] = max(delays)
    return figures


def clock_tree_paths(pins):
    figures = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] in ("min_clock_tree_path", "max_clock_tree_path") and "cell_rise" in arc["first"]:
                figures[(name, arc["type"][:3])] = arc["first"]["cell_rise"]
    return figures


def minimum_periods(pins):
    figures = {}
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] == "minimum_period" and arc["first"]:
                figures[name] = max(arc["first"].values())
    return figures


# CONSTRAINTS
def clocked_ports(sdc_text):
    inputs, outputs = set(), set()
    for command, line in re.findall(r"^(set_input_delay|set_output_delay)\b(.*)$", sdc_text, re.M):
        names = set()
        for group in re.findall(r"\[get_ports\s+\{([^}]*)\}\]", line):
            names.update(group.split())
        (inputs if command == "set_input_delay" else outputs).update(names)
    return inputs, outputs


# MODEL AGAINST FLAT TIMING
def corner_libs(platform, corner):
    folder = os.path.join(platform, "lib", "NLDM")
    libs = []
    for vt in ("R", "L", "SL"):
        libs.append(f"{folder}/asap7sc7p5t_SEQ_{vt}VT_{corner}_nldm_220123.lib")
        for part, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libs.append(f"{folder}/asap7sc7p5t_{part}_{vt}VT_{corner}_nldm_{date}.lib.gz")
    return libs + [f"{folder}/{macro}.lib" for macro in MACRO_MASTERS]


def write_wrapper(path, top, declarations):
    names = [name for _, _, _, name in declarations]
    lines = [f"module {top}_wrapper ({', '.join(names)});"]
    for direction, msb, lsb, name in declarations:
        width = f"[{msb}:{lsb}] " if msb else ""
        lines.append(f"  {direction} {width}{name};")
    lines.append(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Both sessions count the port budgets from the clock port, as the mode file
# does before the tree, because the model holds no register for a
# -reference_pin to name.
def port_slack_script(libs, netlist, top, sdc, listing, spef=None):
    lines = ["suppress_msg 1212"]
    lines += [f"read_liberty {{{lib}}}" for lib in libs]
    lines += [f"read_verilog {{{netlist}}}", f"link_design {top}"]
    lines += [f"read_spef {{{spef}}}"] if spef else []
    lines += ["set ::clock_tree_built 0",
              f"source {{{sdc}}}",
              "set_propagated_clock [all_clocks]",
              "set_operating_conditions -analysis_type on_chip_variation",
              "set sta_recovery_removal_checks_enabled 1",
              "set sta_gated_clock_checks_enabled 1",
              f"set listing [open {{{listing}}} w]",
              "foreach port [concat [all_inputs] [all_outputs]] {",
              "  puts $listing \"[get_full_name $port]\\t[get_property $port slack_max]\\t[get_property $port slack_min]\"",
              "}",
              "close $listing",
              "puts \"PORT SLACK WRITTEN\""]
    return "\n".join(lines) + "\n"


# CLOCK OF THE VIEWS
# Flat timing and the model under the views' own constraints, the mode file
# without its driving cell. The flat session times every port with and
# without sign-off's derates and clock uncertainty, and names the register
# that sets each port's arcs. The model session times the bare arcs.
VARIANTS = (("nominal", False, False), ("derate", True, False), ("uncertainty", False, True), ("both", True, True))


def views_sdc(sdc_text, path):
    lines = [line for line in sdc_text.splitlines() if not re.match(r"^\s*set_driving_cell\b", line)]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


VIEWS_CLOCK_SETUP = r"""
set ::clock_tree_built 0
source {%(sdc)s}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set file [open {%(sdc)s}]
set derates {}
set uncertainties {}
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_timing_derate\M} $line]} { lappend derates $line }
  if {[regexp {^\s*set_clock_uncertainty\M} $line]} { lappend uncertainties $line }
}
close $file

proc clock_pin {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other is_register_clock]} { return $other }
  }
  return {}
}
"""

# The register on the worst path of each port: setup and hold for an input,
# late and early for an output, with its nominal clock arrival. Paths are collected
# before any arrival is asked for, because OpenSTA frees the path ends of
# find_timing_paths when a later query updates timing, and then crashes.
VIEWS_CLOCK_REGISTERS = r"""
unset_timing_derate
sta::worst_slack_cmd max
set listing [open {%(stem)s_registers.tsv} w]
foreach {delay check} {max setup min hold} {
  set worst {}
  foreach path [find_timing_paths -path_delay $delay -from [all_inputs] -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {![get_property $start is_port] || [get_property $end is_port]} continue
    set name [get_full_name $start]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0]} { dict set worst $name [list $slack $end] }
  }
  dict for {name found} $worst {
    set clock [clock_pin [lindex $found 1]]
    if {$clock eq {}} continue
    puts $listing [join [list $name $check [get_full_name $clock] [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise]] \t]
  }
}
foreach {delay check} {max late min early} {
  set starts {}
  foreach path [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 1000000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} { lappend starts [get_full_name [get_property $path endpoint]] $start }
  }
  foreach {name start} $starts {
    set clock [clock_pin $start]
    if {$clock eq {}} continue
    puts $listing [join [list $name $check [get_full_name $clock] [get_property $clock arrival_min_rise] [get_property $clock arrival_max_rise]] \t]
  }
}
close $listing
"""

VIEWS_CLOCK_VARIANT = r"""
unset_timing_derate
if {%(derate)d} { foreach line $derates { eval $line } }
if {%(uncertainty)d} {
  foreach line $uncertainties { eval $line }
} else {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
}
sta::worst_slack_cmd max
set listing [open {%(stem)s_%(name)s.tsv} w]
foreach port [concat [all_inputs] [all_outputs]] {
  set pin [sta::get_port_pin $port]
  set late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  puts $listing [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min] $late $early] \t]
}
close $listing
"""


def views_clock_script(libs, netlist, top, sdc, stem, spef=None, variants=VARIANTS):
    lines = ["suppress_msg 1212"]
    lines += [f"read_liberty {{{lib}}}" for lib in libs]
    lines += [f"read_verilog {{{netlist}}}", f"link_design {top}"]
    lines += [f"read_spef {{{spef}}}"] if spef else []
    text = "\n".join(lines) + VIEWS_CLOCK_SETUP % {"sdc": sdc}
    if spef:
        text += VIEWS_CLOCK_REGISTERS % {"stem": stem}
    for name, derate, uncertainty in variants:
        text += VIEWS_CLOCK_VARIANT % {"stem": stem, "name": name, "derate": derate, "uncertainty": uncertainty}
    return text + 'puts "PORT SLACK WRITTEN"\n'


def run_sta(script, log):
    try:
        result = subprocess.run(["sta", "-no_splash", "-exit", script], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return str(error)
    output = result.stdout + result.stderr
    with open(log, "w") as handle:
        handle.write(output)
    if result.returncode != 0 or "PORT SLACK WRITTEN" not in output or re.search(r"^Error", output, re.M):
        return " ".join(output.strip().splitlines()[-2:]) or f"exit code {result.returncode}"
    return None


def read_port_slack(path):
    slack = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        try:
            slack[plain(fields[0])] = (float(fields[1]), float(fields[2]))
        except (IndexError, ValueError):
            fail(f"{os.path.basename(path)} has the line '{line}', which is no port slack")
    return slack


def read_port_times(path):
    times = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        try:
            times[plain(fields[0])] = tuple(float(value) for value in fields[1:5])
        except (IndexError, ValueError):
            fail(f"{os.path.basename(path)} has the line '{line}', which is no port timing")
    return times


def read_port_registers(path):
    rows = []
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        try:
            rows.append((plain(fields[0]), fields[1], plain(fields[2]), float(fields[3]), float(fields[4])))
        except (IndexError, ValueError):
            fail(f"{os.path.basename(path)} has the line '{line}', which is no port register")
    return rows


def read_clock_listing(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "clock\tkind\tside\tpin\tearly_ps\tlate_ps\tslew_ps":
        fail(f"{os.path.basename(path)} has no header")
        return None
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            clock, kind, side, pin, early, late, _ = fields
            rows[plain(pin)] = {"clock": clock, "kind": kind, "side": side, "early": float(early), "late": float(late)}
        except ValueError:
            fail(f"{os.path.basename(path)} line {number} is no clock pin row")
    return rows


def read_clock_summary(path):
    groups, references = {}, {}
    for line in read_text(path).splitlines():
        match = re.match(r"^(SS|TT|FF)\s+(clk|reg_clk)\s+(flops|SRAMs|port registers)\s+(\d+)"
                         r"\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*$", line)
        if match:
            corner, clock, group, count, *figures = match.groups()
            groups[(corner.lower(), clock, group)] = (int(count), *map(float, figures[:4]))
            continue
        match = re.match(r"^(SS|TT|FF)\s+(clk|reg_clk)\s+([-\d.]+)\s*$", line)
        if match:
            references[(match.group(1).lower(), match.group(2))] = float(match.group(3))
    return {"groups": groups, "references": references}


def arc_sizes(pin):
    sizes = {"setup": 0.0, "hold": 0.0}
    for arc in pin["arcs"]:
        kind = arc["type"]
        if kind.startswith(("setup_", "recovery_")):
            side = "setup"
        elif kind.startswith(("hold_", "removal_")):
            side = "hold"
        elif kind in ("rising_edge", "falling_edge"):
            side = "hold" if arc["early"] else "setup"
        else:
            continue
        for table, value in arc["first"].items():
            if table in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                sizes[side] = max(sizes[side], abs(value))
    return sizes


# PARASITICS
def spef_nets(path):
    names = {}
    nets = set()
    design = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*D_NET"):
                net = line.split()[1]
                nets.add(plain(names.get(net, net)))
            elif line.startswith("*") and not line.startswith("*D_") and len(line.split()) == 2:
                key, value = line.split()
                if key[1:].isdigit():
                    names[key] = value
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="host_layer")
    parser.add_argument("--handoff", required=True, help="folder of the hand-off views")
    parser.add_argument("--final", required=True, help="folder of the final layout")
    parser.add_argument("--replace", action="append", default=[], metavar="NAME=PATH",
                        help="check PATH in place of the hand-off file NAME")
    parser.add_argument("--sdc", required=True, help="functional mode file that the model is timed with")
    parser.add_argument("--platform", required=True, help="platform folder with the Liberty views")
    parser.add_argument("--work", help="folder for the timing sessions and their tables")
    args = parser.parse_args()
    top = args.top

    replaced = dict(item.split("=", 1) for item in args.replace)

    def view(name):
        return replaced.get(name, os.path.join(args.handoff, name))

    # FILES
    names = [f"{top}.gds", f"{top}.lef", f"{top}.v", "clock_groups.rpt"]
    names += [f"{top}_{mode}.sdc" for mode in MODES]
    names += [f"{top}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    names += [f"clock_arrivals_{corner}.tsv" for corner in CORNERS]
    for name in names:
        if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0:
            fail(f"{name} is missing or empty")
    if failures:
        return 1

    with open(view(f"{top}.gds"), "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            fail(f"{top}.gds does not begin with a GDSII header")
    if file_hash(view(f"{top}.gds")) != file_hash(os.path.join(args.final, f"{top}.gds")):
        fail(f"{top}.gds differs from the final GDS")

    # NETLIST
    ports, nets, masters, clocked, declarations = read_netlist(view(f"{top}.v"), top)
    if file_hash(view(f"{top}.v")) != file_hash(os.path.join(args.final, f"{top}.v")):
        fail(f"{top}.v differs from the final netlist that the equivalence check proved")
    signal_ports = set(ports)
    loaded_ports = {port for port in ports if port in nets}
    print(f"netlist: {len(ports)} port bits, {len(ports) - len(loaded_ports)} unconnected, "
          f"{len(nets)} connected nets, {len(masters)} instances")

    # ABSTRACT
    die, used_layers = read_def(os.path.join(args.final, f"{top}.def"))
    size, lef_pins, obs_layers = read_lef(view(f"{top}.lef"), top)
    if size is None or abs(size[0] - die[0]) > 1e-3 or abs(size[1] - die[1]) > 1e-3:
        fail(f"LEF size {size} is not the die {die}")
    width, height = die
    for name in sorted(signal_ports - set(lef_pins)):
        fail(f"pin {name} is missing from the LEF")
    for name in sorted(set(lef_pins) - signal_ports - {"VDD", "VSS"}):
        fail(f"LEF pin {name} is no port of the netlist")
    for name in sorted(signal_ports & set(lef_pins)):
        pin = lef_pins[name]
        want = expected_edge(name)
        edges = pin_edge(pin["shapes"], width, height)
        if want is None:
            fail(f"pin {name} has no edge rule")
        elif edges != {want}:
            fail(f"pin {name} is on the {' and '.join(sorted(edges)) or 'inside'} edge, not the {want} edge")
        if pin["direction"].lower() != ports[name]:
            fail(f"pin {name} is {pin['direction']} in the LEF and {ports[name]} in the netlist")
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef_pins.get(name)
        if pin is None or pin["use"] != use:
            fail(f"supply pin {name} with USE {use} is missing from the LEF")
        elif not any(layer == "M9" and y1 - y0 >= height - 1e-3 for layer, x0, y0, x1, y1 in pin["shapes"]):
            fail(f"supply pin {name} has no M9 strap across the die")
    for layer in sorted(used_layers - obs_layers):
        fail(f"the layout uses {layer}, and the LEF has no obstruction on it")
    print(f"abstract: {size[0]} x {size[1]} um, {len(lef_pins)} pins, "
          f"obstructions on {' '.join(sorted(obs_layers & used_layers))}")

    # CONSTRAINTS
    # Each mode holds scan_en at its own value: low in func, high in shift.
    for mode, scan_en in zip(MODES, "01"):
        name = f"{top}_{mode}.sdc"
        mode_sdc = read_text(view(name))
        for clock in ("clk", "reg_clk"):
            if not re.search(r"^create_clock -name %s\b" % clock, mode_sdc, re.M):
                fail(f"{name} creates no clock {clock}")
        if "set_driving_cell" not in mode_sdc:
            fail(f"{name} has no driving cell on the inputs")
        if re.search(r"^\s*source\b", mode_sdc, re.M):
            fail(f"{name} sources another file")
        if not re.search(r"^set_case_analysis %s \[get_ports \{?scan_en\}?\]" % scan_en, mode_sdc, re.M):
            fail(f"{name} does not hold scan_en at {scan_en}")
        timed_inputs, timed_outputs = clocked_ports(mode_sdc)
        for port in sorted((timed_inputs | timed_outputs) - signal_ports):
            fail(f"{name} constrains {port}, which is no port")
    timed_inputs, timed_outputs = clocked_ports(read_text(view(f"{top}_func.sdc")))

    # TIMING VIEWS
    views = {}
    with tempfile.TemporaryDirectory() as work:
        for corner in CORNERS:
            path = view(f"{top}_{corner}.lib")
            directions = sta_pins(path, top, work)
            pins = read_liberty(path)
            views[corner] = pins
            if directions is None:
                continue
            for name in sorted(signal_ports - set(directions)):
                fail(f"{top}_{corner}.lib has no pin {name}")
            for name in sorted(signal_ports & set(directions)):
                if directions[name] != ports[name]:
                    fail(f"{top}_{corner}.lib has {name} as {directions[name]}")
            for name in sorted(timed_inputs & loaded_ports):
                kinds = {arc["type"] for arc in pins.get(name, {"arcs": []})["arcs"]}
                if not {"setup_rising", "hold_rising"} <= kinds:
                    fail(f"{top}_{corner}.lib has no setup and hold arcs on input {name}")
            for name in sorted(timed_outputs):
                kinds = {arc["type"] for arc in pins.get(name, {"arcs": []})["arcs"]}
                if "rising_edge" not in kinds:
                    fail(f"{top}_{corner}.lib has no clock-to-output arc on {name}")

    # Corner order shows that each view was written with its own corner alone.
    outputs = {corner: clock_to_output(views[corner]) for corner in CORNERS}
    periods = {corner: minimum_periods(views[corner]) for corner in CORNERS}
    out_of_order = []
    for key in sorted(outputs["ss"]):
        slow, typical, fast = (outputs[corner].get(key) for corner in CORNERS)
        if fast is None or typical is None:
            out_of_order.append(f"clock-to-output {key[1]} to {key[0]} is missing at TT or FF")
        elif not fast < typical < slow:
            out_of_order.append(f"clock-to-output {key[1]} to {key[0]} is {fast:.1f} ps at FF, "
                                f"{typical:.1f} at TT and {slow:.1f} at SS")
    for message in out_of_order[:10]:
        fail(message)
    if len(out_of_order) > 10:
        fail(f"{len(out_of_order)} clock-to-output arcs out of corner order in all")
    for clock in sorted(periods["ss"]):
        if not periods["ff"].get(clock, float("inf")) < periods["ss"][clock]:
            fail(f"minimum period of {clock} at FF is not below SS")
    if not outputs["ss"]:
        fail("the SS view has no clock-to-output arc")
    print("clock-to-output (ps, least clock slew and load): port SS TT FF")
    for key in sorted(outputs["ss"], key=lambda key: -outputs["ss"][key])[:3] + \
            [key for key in sorted(outputs["ss"]) if key[0] in ("phy_rddata[0]", "media_req_addr[0]", "reg_rdata[0]", "scan_out[7]")]:
        print(f"  {key[0]} ({key[1]}) " + " ".join(f"{outputs[corner].get(key, float('nan')):.1f}" for corner in CORNERS))
    for clock in sorted(periods["ss"]):
        print(f"minimum period of {clock}: " + " ".join(f"{periods[corner].get(clock, float('nan')):.1f}" for corner in CORNERS))

    # PARASITICS
    for corner in CORNERS:
        design, covered = spef_nets(view(f"{top}_{corner}.spef"))
        if design != top:
            fail(f"{top}_{corner}.spef is for design {design}")
        missing = sorted(nets - covered)
        for name in missing[:10]:
            fail(f"{top}_{corner}.spef has no net {name}")
        if len(missing) > 10:
            fail(f"{top}_{corner}.spef misses {len(missing)} nets in all")
        print(f"parasitics {corner}: {len(covered)} nets, {len(nets & covered)} of {len(nets)} connected nets")

    # MODEL AGAINST FLAT TIMING
    # Each corner's model is timed in a wrapper, and the final netlist with the
    # corner's SPEF flat, each in a session of its own with the functional
    # mode. Every port's worst setup and hold slack must agree. Clock ports are
    # left out, and so are inputs bounded by a maximum delay that ignores clock
    # latency, since that bound counts from the register's clock pin and the
    # model's arc from the clock port.
    mode_text = read_text(args.sdc)
    clock_ports = set(re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]}\s]+)\}?\]", mode_text, re.M))
    unmodelled = set(re.findall(r"^\s*set_max_delay\b[^\n]*-ignore_clock_latency[^\n]*-from\s+"
                                r"\[get_ports\s+\{?([^\]}\s]+)\}?\]", mode_text, re.M))
    compared = sorted(port for port in signal_ports - clock_ports - unmodelled
                      if ports[port] == "output" or port in loaded_ports)
    work = args.work or tempfile.mkdtemp(prefix="check_handoff_")
    os.makedirs(work, exist_ok=True)
    wrapper = os.path.join(work, f"{top}_wrapper.v")
    write_wrapper(wrapper, top, declarations)
    sessions = {}
    for corner in CORNERS:
        libs = corner_libs(args.platform, corner.upper())
        for session in ("flat", "model"):
            stem = os.path.join(work, f"{session}_{corner}")
            if session == "flat":
                text = port_slack_script(libs, os.path.abspath(view(f"{top}.v")), top, os.path.abspath(args.sdc),
                                         stem + ".tsv", os.path.abspath(view(f"{top}_{corner}.spef")))
            else:
                text = port_slack_script(libs + [os.path.abspath(view(f"{top}_{corner}.lib"))], wrapper,
                                         f"{top}_wrapper", os.path.abspath(args.sdc), stem + ".tsv")
            with open(stem + ".tcl", "w") as handle:
                handle.write(text)
            sessions[(session, corner)] = stem
    views_sdc(mode_text, os.path.join(work, "views.sdc"))
    for corner in CORNERS:
        libs = corner_libs(args.platform, corner.upper())
        stem = os.path.join(work, f"flat_views_{corner}")
        text = views_clock_script(libs, os.path.abspath(view(f"{top}.v")), top, os.path.join(os.path.abspath(work), "views.sdc"),
                                  os.path.abspath(stem), os.path.abspath(view(f"{top}_{corner}.spef")))
        with open(stem + ".tcl", "w") as handle:
            handle.write(text)
        sessions[("flat_views", corner)] = stem
        stem = os.path.join(work, f"model_views_{corner}")
        text = views_clock_script(libs + [os.path.abspath(view(f"{top}_{corner}.lib"))], wrapper, f"{top}_wrapper",
                                  os.path.join(os.path.abspath(work), "views.sdc"), os.path.abspath(stem),
                                  variants=VARIANTS[:1])
        with open(stem + ".tcl", "w") as handle:
            handle.write(text)
        sessions[("model_views", corner)] = stem
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        errors = dict(zip(sessions, pool.map(lambda stem: run_sta(stem + ".tcl", stem + ".log"), sessions.values())))
    for (session, corner), error in errors.items():
        if error:
            fail(f"{session} timing at {corner.upper()} did not run: {error}")
    for corner in CORNERS:
        if errors[("flat", corner)] or errors[("model", corner)]:
            continue
        flat = read_port_slack(sessions[("flat", corner)] + ".tsv")
        model = read_port_slack(sessions[("model", corner)] + ".tsv")
        table = ["port\tcheck\tflat_ps\tmodel_ps\tdifference_ps\ttolerance_ps"]
        largest = (0.0, "none", "")
        checks = 0
        for port in compared:
            if port not in flat or port not in model:
                fail(f"port {port} is missing from the {'flat' if port not in flat else 'model'} timing at {corner.upper()}")
                continue
            sizes = arc_sizes(views[corner].get(port, {"arcs": []}))
            for index, side in enumerate(("setup", "hold")):
                flat_slack, model_slack = flat[port][index], model[port][index]
                if math.isinf(flat_slack) and math.isinf(model_slack):
                    continue
                if math.isinf(flat_slack) != math.isinf(model_slack):
                    fail(f"{port} has a {side} path at {corner.upper()} only in the "
                         f"{'model' if math.isinf(flat_slack) else 'flat timing'}")
                    continue
                tolerance = max(TOLERANCE_PS, TOLERANCE_SHARE * sizes[side])
                difference = model_slack - flat_slack
                checks += 1
                table.append(f"{port}\t{side}\t{flat_slack:.2f}\t{model_slack:.2f}\t{difference:.2f}\t{tolerance:.2f}")
                if abs(difference) > abs(largest[0]):
                    largest = (difference, port, side)
                if abs(difference) > tolerance:
                    fail(f"{port} {side} slack at {corner.upper()} is {model_slack:.1f} ps in the model and "
                         f"{flat_slack:.1f} ps in flat timing, {abs(difference):.1f} ps apart against {tolerance:.1f} ps")
        with open(os.path.join(work, f"model_against_flat_{corner}.tsv"), "w") as handle:
            handle.write("\n".join(table) + "\n")
        if not checks:
            fail(f"no port slack was compared at {corner.upper()}")
        print(f"model against flat timing at {corner.upper()}: {checks} slacks on {len(compared)} ports, "
              f"largest difference {largest[0]:+.1f} ps ({largest[1]} {largest[2]})")
    print(f"model tolerance: {TOLERANCE_PS:.0f} ps or {TOLERANCE_SHARE:.0%} of the arc, whichever is larger; "
          f"not compared: {' '.join(sorted(clock_ports | unmodelled))}")

    # WHAT THE VIEWS CARRY
    # The bare arcs of each view against flat timing of the same ports, with
    # and without sign-off's derates and clock uncertainty. The column near
    # zero names what the arcs hold, so the chip must not count it again.
    flat_views, model_views, registers = {}, {}, {}
    for corner in CORNERS:
        if errors[("flat_views", corner)] or errors[("model_views", corner)]:
            continue
        flat_views[corner] = {name: read_port_times(sessions[("flat_views", corner)] + f"_{name}.tsv")
                              for name, _, _ in VARIANTS}
        model_views[corner] = read_port_times(sessions[("model_views", corner)] + "_nominal.tsv")
        registers[corner] = read_port_registers(sessions[("flat_views", corner)] + "_registers.tsv")
    kinds = (("setup", "input", 0, 1), ("hold", "input", 1, 1), ("clock-to-output late", "output", 2, 1),
             ("clock-to-output early", "output", 3, 1))
    for corner in sorted(flat_views, key=CORNERS.index):
        print(f"bare view arcs against flat timing at {corner.upper()} (median model - flat, ps; largest in brackets):")
        print("  " + f"{'arcs':<24}{'ports':>6}" + "".join(f"{name:>18}" for name, _, _ in VARIANTS))
        for label, direction, index, _ in kinds:
            chosen = [port for port in compared if ports[port] == direction]
            cells = []
            count = 0
            for name, _, _ in VARIANTS:
                differences = []
                for port in chosen:
                    model, flat = model_views[corner].get(port), flat_views[corner][name].get(port)
                    if model and flat and math.isfinite(model[index]) and math.isfinite(flat[index]):
                        differences.append(model[index] - flat[index])
                count = max(count, len(differences))
                cells.append(f"{statistics.median(differences):+8.1f} ({max(differences, key=abs):+6.1f})"
                             if differences else f"{'none':>17}")
            print("  " + f"{label:<24}{count:>6}" + "".join(f"{cell:>18}" for cell in cells))

    # CLOCK ARRIVALS
    # The views' clock at a port register is flat timing's nominal arrival
    # there, moved by the difference between the bare arc and flat timing of
    # the port it sets: clock-to-output arcs against nominal flat timing,
    # setup and hold arcs against flat timing with derates, since that is
    # what each carries.
    flops = sum(1 for master in clocked if re.match(r"(DFF|SDF)", master))
    macros = sum(1 for master in masters if master in MACRO_MASTERS)
    summary = read_clock_summary(view("clock_groups.rpt"))
    tree_paths = {corner: clock_tree_paths(views[corner]) for corner in CORNERS}
    for corner in CORNERS:
        name = f"clock_arrivals_{corner}.tsv"
        listing = read_clock_listing(view(name))
        if listing is None:
            continue
        kinds_found = [row["kind"] for row in listing.values()]
        if kinds_found.count("flop") != flops or kinds_found.count("macro") != macros:
            fail(f"{name} lists {kinds_found.count('flop')} flops and {kinds_found.count('macro')} "
                 f"macros, the netlist holds {flops} and {macros}")

        # Summary against its listing
        for clock in ("clk", "reg_clk"):
            for group, label in (("flop", "flops"), ("macro", "SRAMs"), ("port", "port registers")):
                pins = [row for row in listing.values() if row["clock"] == clock and
                        (row["kind"] == "flop" and row["side"] != "-" if group == "port" else row["kind"] == group)]
                if not pins:
                    continue
                expected = (len(pins), min(row["early"] for row in pins), max(row["late"] for row in pins),
                            statistics.fmean(row["early"] for row in pins), statistics.fmean(row["late"] for row in pins))
                given = summary["groups"].get((corner, clock, label))
                if given is None:
                    fail(f"clock_groups.rpt has no row for {clock} {label} at {corner.upper()}")
                elif given[0] != expected[0] or any(abs(a - b) > 0.06 for a, b in zip(given[1:], expected[1:])):
                    fail(f"clock_groups.rpt gives {clock} {label} at {corner.upper()} as "
                         f"{' '.join(f'{value:.1f}' for value in given[1:])} ps, its listing as "
                         f"{' '.join(f'{value:.1f}' for value in expected[1:])} ps")
                if group == "port":
                    reference = (expected[3] + expected[4]) / 2
                    given = summary["references"].get((corner, clock))
                    if given is None or abs(given - reference) > 0.06:
                        fail(f"clock_groups.rpt gives the {clock} reference at {corner.upper()} as "
                             f"{given if given is None else f'{given:.1f} ps'}, its listing as {reference:.1f} ps")

        # Earliest and latest sink against the views' clock tree paths
        for clock in ("clk", "reg_clk"):
            pins = [row for row in listing.values() if row["clock"] == clock]
            for side, measured in (("min", min(row["early"] for row in pins)), ("max", max(row["late"] for row in pins))):
                arc = tree_paths[corner].get((clock, side))
                if arc is None:
                    fail(f"{top}_{corner}.lib has no {side}_clock_tree_path on {clock}")
                elif abs(arc - measured) > ARRIVAL_TOLERANCE_PS:
                    fail(f"{side}_clock_tree_path of {clock} at {corner.upper()} is {arc:.1f} ps in the view "
                         f"and {measured:.1f} ps in {name}, against {ARRIVAL_TOLERANCE_PS:.0f} ps")
        print(f"clock tree paths at {corner.upper()} (view / listing, ps): " + ", ".join(
            f"{clock} {side} {tree_paths[corner].get((clock, side), float('nan')):.1f} / "
            f"{(min(r['early'] for r in listing.values() if r['clock'] == clock) if side == 'min' else max(r['late'] for r in listing.values() if r['clock'] == clock)):.1f}"
            for clock in ("clk", "reg_clk") for side in ("min", "max")))

        # Port registers against the views
        if corner not in flat_views:
            continue
        compared_ports = set(compared)
        offsets = {}
        largest = {}
        outside = []
        for port, check, pin, early, late in registers[corner]:
            if port not in compared_ports:
                continue
            model, nominal, derated = model_views[corner].get(port), flat_views[corner]["nominal"].get(port), \
                flat_views[corner]["derate"].get(port)
            if not (model and nominal and derated):
                fail(f"{port} is missing from the view clock timing at {corner.upper()}")
                continue
            if check == "late":
                arrival, edge = late + model[2] - nominal[2], "late"
            elif check == "early":
                arrival, edge = early + model[3] - nominal[3], "early"
            elif check == "setup":
                arrival, edge = early + model[0] - derated[0], "early"
            else:
                arrival, edge = late + derated[1] - model[1], "late"
            row = listing.get(pin)
            if row is None:
                fail(f"{name} has no row for {pin}, which sets the arcs of {port}")
                continue
            if row["side"] == "-":
                fail(f"{name} does not count {pin}, which sets the arcs of {port}, as a port register")
            difference = row[edge] - arrival
            offsets.setdefault(row["clock"], []).append(difference)
            if abs(difference) > abs(largest.get(row["clock"], (0.0,))[0]):
                largest[row["clock"]] = (difference, f"{port} {check}")
            if abs(difference) > ARRIVAL_TOLERANCE_PS:
                outside.append(f"{pin} ({port} {check}) arrives {row[edge]:.1f} ps {edge} in {name} "
                               f"and {arrival:.1f} ps in the views")
        for message in outside[:10]:
            fail(message)
        if len(outside) > 10:
            fail(f"{len(outside)} port register arrivals at {corner.upper()} differ from the views by more than "
                 f"{ARRIVAL_TOLERANCE_PS:.0f} ps")
        if not offsets:
            fail(f"no port register arrival was compared with the views at {corner.upper()}")
        for clock, differences in sorted(offsets.items()):
            mean = statistics.fmean(differences)
            print(f"port registers of {clock} at {corner.upper()}: {len(differences)} arrivals against the views, "
                  f"mean {mean:+.2f} ps, largest {largest[clock][0]:+.2f} ps ({largest[clock][1]})")
            if abs(mean) > ARRIVAL_MEAN_TOLERANCE_PS:
                fail(f"{clock} port registers at {corner.upper()} arrive {abs(mean):.1f} ps "
                     f"{'later' if mean > 0 else 'earlier'} in {name} than in the views, against "
                     f"{ARRIVAL_MEAN_TOLERANCE_PS:.0f} ps")
    print(f"clock arrivals: {flops} flops and {macros} macros at {' '.join(c.upper() for c in CORNERS)}; "
          f"tolerance {ARRIVAL_TOLERANCE_PS:.0f} ps a register and {ARRIVAL_MEAN_TOLERANCE_PS:.0f} ps on the mean")

    if failures:
        print(f"HANDOFF CHECK FAILED: {len(failures)} problem(s)")
        return 1
    print("handoff check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
