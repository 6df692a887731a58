#!/usr/bin/env python3
import argparse
import csv
import math
import os
import struct
import sys
import time
import traceback
import zlib

import numpy as np
import scipy.sparse as sparse
from scipy.sparse.csgraph import connected_components
from scipy.sparse.linalg import splu

NETS = ("VDD", "VSS")
KINDS = ("cell", "decap", "macro")
RAIL_LAYER = "M1"
MACRO_CUT = "V4"
MACRO_PIN_LAYER = "M4"
QUANTUM_UM = 1e-4              # coordinates are keyed on a 0.1 nm grid
ELONGATED = 2.0                # a via outline this many times longer than wide is spread
CROSSING_SPLIT = 5             # places along each strap of a crossing via array
CROSSING_MIN_UM = 0.3          # narrowest crossing outline that is split


class Refusal(Exception):
    pass


def fail(message):
    raise Refusal(message)


def where(x, y):
    return f"({x:.3f}, {y:.3f})"


def counted(count, noun, verb=""):
    if count == 1:
        return f"1 {noun} {verb}".rstrip()
    verb = {"has": "have", "lands": "land", "joins": "join"}.get(verb, verb)
    return f"{count} {noun}s {verb}".rstrip()


# INPUT TABLES

def read_table(folder, name, columns):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines:
        fail(f"{path} is empty")
    header = [field.strip() for field in lines[0]]
    for column in columns:
        if column not in header:
            fail(f"{path} has no column {column}")
    body = []
    numbers = []
    for number, fields in enumerate(lines[1:], 2):
        if not any(field.strip() for field in fields):
            continue
        if len(fields) != len(header):
            fail(f"{path} line {number} is unparsed: {','.join(fields)}")
        body.append(fields)
        numbers.append(number)
    table = {"path": path, "line": np.array(numbers, dtype=np.int64), "rows": len(body)}
    for column, kind in columns.items():
        position = header.index(column)
        values = [fields[position].strip() for fields in body]
        for row, value in enumerate(values):
            if not value:
                fail(f"{path} line {numbers[row]} is unparsed: no {column}")
        if kind == "text":
            table[column] = np.array(values, dtype=object)
            continue
        try:
            numeric = np.array(values, dtype=float)
        except ValueError:
            for row, value in enumerate(values):
                try:
                    float(value)
                except ValueError:
                    fail(f"{path} line {numbers[row]} is unparsed: {column} {value!r} is no number")
        bad = np.nonzero(~np.isfinite(numeric))[0]
        if bad.size:
            fail(f"{path} line {numbers[bad[0]]} is unparsed: {column} {values[bad[0]]!r}")
        if kind == "int":
            bad = np.nonzero((numeric != np.round(numeric)) | (numeric < 1))[0]
            if bad.size:
                fail(f"{path} line {numbers[bad[0]]}: {column} {values[bad[0]]} is no positive count")
            numeric = numeric.astype(np.int64)
        table[column] = numeric
    return table


def refuse_rows(table, mask, message):
    bad = np.nonzero(mask)[0]
    if bad.size:
        fail(f"{table['path']} line {table['line'][bad[0]]}: {message} ({counted(bad.size, 'line')})")


def codes(table, column, names, what):
    lookup = {name: index for index, name in enumerate(names)}
    values = table[column]
    result = np.fromiter((lookup.get(value, -1) for value in values), dtype=np.int64, count=len(values))
    refuse_rows(table, result < 0, f"{what} {values[np.argmin(result)] if len(values) else ''} is unknown")
    return result


def read_inputs(folder, period_ps):
    layers = read_table(folder, "layers.csv", {"layer": "text", "kind": "text", "resistance": "float"})
    wires = read_table(folder, "wires.csv", {"net": "text", "layer": "text", "x0": "float", "y0": "float",
                                             "x1": "float", "y1": "float"})
    vias = read_table(folder, "vias.csv", {"net": "text", "cut": "text", "bottom": "text", "top": "text",
                                           "x0": "float", "y0": "float", "x1": "float", "y1": "float",
                                           "cuts": "float"})
    refuse_rows(vias, vias["cuts"] <= 0, "via with no cut area")
    pads = read_table(folder, "pads.csv", {"net": "text", "layer": "text", "x": "float", "y": "float"})
    loads = read_table(folder, "loads.csv", {"name": "text", "master": "text", "kind": "text", "x0": "float",
                                             "y0": "float", "x1": "float", "y1": "float",
                                             "leakage_a": "float", "cap_ff": "float"})
    pulses = read_table(folder, "pulses.csv", {"name": "text", "charge_pc": "float", "start_ps": "float",
                                               "peak_ps": "float", "end_ps": "float"})

    # layer stack
    routing, cuts = [], []
    sheet, cut_ohm = [], []
    seen = set()
    for row in range(layers["rows"]):
        name, kind, resistance = layers["layer"][row], layers["kind"][row], layers["resistance"][row]
        line = layers["line"][row]
        if name in seen:
            fail(f"{layers['path']} line {line}: layer {name} is listed twice")
        seen.add(name)
        if resistance <= 0:
            fail(f"{layers['path']} line {line}: resistance of {name} is not positive")
        if kind == "routing":
            routing.append(name)
            sheet.append(resistance)
        elif kind == "cut":
            cuts.append(name)
            cut_ohm.append(resistance)
        else:
            fail(f"{layers['path']} line {line}: kind {kind!r} is neither routing nor cut")
    if RAIL_LAYER not in routing:
        fail(f"{layers['path']} has no routing layer {RAIL_LAYER}")

    wires["net_code"] = codes(wires, "net", NETS, "net")
    wires["layer_code"] = codes(wires, "layer", routing, "routing layer")
    vias["net_code"] = codes(vias, "net", NETS, "net")
    vias["cut_code"] = codes(vias, "cut", cuts, "cut layer")
    vias["bottom_code"] = codes(vias, "bottom", routing, "routing layer")
    vias["top_code"] = codes(vias, "top", routing, "routing layer")
    refuse_rows(vias, vias["bottom_code"] == vias["top_code"], "a via joins a layer to itself")
    pads["net_code"] = codes(pads, "net", NETS, "net")
    pads["layer_code"] = codes(pads, "layer", routing, "routing layer")
    loads["kind_code"] = codes(loads, "kind", KINDS, "kind")

    for table in (wires, vias, loads):
        swap = table["x0"] > table["x1"]
        table["x0"][swap], table["x1"][swap] = table["x1"][swap], table["x0"][swap].copy()
        swap = table["y0"] > table["y1"]
        table["y0"][swap], table["y1"][swap] = table["y1"][swap], table["y0"][swap].copy()
    refuse_rows(wires, (wires["x1"] <= wires["x0"]) | (wires["y1"] <= wires["y0"]), "wire of no width")
    refuse_rows(loads, (loads["x1"] <= loads["x0"]) | (loads["y1"] <= loads["y0"]), "instance of no size")
    refuse_rows(loads, loads["leakage_a"] < 0, "negative leakage")
    refuse_rows(loads, loads["cap_ff"] < 0, "negative capacitance")
    names = {}
    for row, name in enumerate(loads["name"]):
        if name in names:
            fail(f"{loads['path']} line {loads['line'][row]}: {name} is listed twice")
        names[name] = row
    if not np.any(loads["kind_code"] == 0):
        fail(f"{loads['path']} holds no instance of kind cell")

    pulses["instance"] = np.fromiter((names.get(name, -1) for name in pulses["name"]), dtype=np.int64,
                                     count=pulses["rows"])
    unknown = np.nonzero(pulses["instance"] < 0)[0]
    if unknown.size:
        fail(f"{pulses['path']} line {pulses['line'][unknown[0]]}: instance "
             f"{pulses['name'][unknown[0]]} is not in loads.csv ({counted(unknown.size, 'line')})")
    refuse_rows(pulses, pulses["charge_pc"] < 0, "negative charge")
    refuse_rows(pulses, (pulses["start_ps"] < 0) | (pulses["start_ps"] >= period_ps),
                f"start is outside the period [0, {period_ps})")
    refuse_rows(pulses, (pulses["peak_ps"] < pulses["start_ps"]) | (pulses["end_ps"] < pulses["peak_ps"])
                | (pulses["end_ps"] <= pulses["start_ps"]), "start, peak and end are out of order")

    return {"routing": routing, "sheet": np.array(sheet), "cuts": cuts, "cut_ohm": np.array(cut_ohm),
            "wires": wires, "vias": vias, "pads": pads, "loads": loads, "pulses": pulses}


def quantize(values):
    return np.rint(np.asarray(values) / QUANTUM_UM).astype(np.int64)


# WIRE LOOKUP
# Wires are grouped by net, layer and direction and sorted on the low edge of
# their short side, so that a point only tests the wires whose band holds it.

class WireIndex:
    def __init__(self, net, layer, x0, y0, x1, y1, horizontal):
        self.x0, self.y0, self.x1, self.y1 = x0, y0, x1, y1
        self.groups = {}
        low = np.where(horizontal, y0, x0)
        span = np.where(horizontal, y1 - y0, x1 - x0)
        group = (net * 1000 + layer) * 2 + horizontal
        order = np.lexsort((low, group))
        bounds = np.nonzero(np.diff(group[order]))[0] + 1
        for members in np.split(order, bounds):
            if members.size:
                key = int(group[members[0]])
                self.groups[key] = (members, low[members], int(span[members].max()))

    def find(self, net, layer, px, py):
        found_point, found_wire = [], []
        pair = net * 1000 + layer
        for value in np.unique(pair):
            chosen = np.nonzero(pair == value)[0]
            for horizontal in (0, 1):
                group = self.groups.get(int(value) * 2 + horizontal)
                if group is None:
                    continue
                members, lows, span = group
                across = py[chosen] if horizontal else px[chosen]
                first = np.searchsorted(lows, across - span, "left")
                last = np.searchsorted(lows, across, "right")
                active = np.nonzero(last > first)[0]
                step = 0
                while active.size:
                    wire = members[first[active] + step]
                    points = chosen[active]
                    inside = ((self.x0[wire] <= px[points]) & (px[points] <= self.x1[wire])
                              & (self.y0[wire] <= py[points]) & (py[points] <= self.y1[wire]))
                    found_point.append(points[inside])
                    found_wire.append(wire[inside])
                    step += 1
                    active = active[last[active] - first[active] > step]
        if not found_point:
            return np.zeros(0, np.int64), np.zeros(0, np.int64)
        return np.concatenate(found_point), np.concatenate(found_wire)


def first_match(count, points, wires):
    result = np.full(count, -1, dtype=np.int64)
    result[points[::-1]] = wires[::-1]
    return result


def overlapping_pairs(net, layer, x0, y0, x1, y1, budget=4_000_000):
    pairs_a, pairs_b = [], []
    group = net * 1000 + layer
    for value in np.unique(group):
        members = np.nonzero(group == value)[0]
        best = None
        for low, high, other_low, other_high in ((x0, x1, y0, y1), (y0, y1, x0, x1)):
            order = members[np.argsort(low[members], kind="stable")]
            lows = low[order]
            reach = np.searchsorted(lows, high[order], "right") - np.arange(1, order.size + 1)
            reach = np.maximum(reach, 0)
            if best is None or reach.sum() < best[1].sum():
                best = (order, reach, other_low, other_high)
        order, reach, other_low, other_high = best
        total = np.cumsum(reach)
        start = 0
        while start < order.size:
            stop = int(np.searchsorted(total, (total[start - 1] if start else 0) + budget, "right"))
            stop = max(stop, start + 1)
            rows = np.arange(start, stop)
            counts = reach[rows]
            first = np.repeat(rows, counts)
            offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
            second = first + 1 + offset
            a, b = order[first], order[second]
            touch = (other_low[b] <= other_high[a]) & (other_low[a] <= other_high[b])
            pairs_a.append(a[touch])
            pairs_b.append(b[touch])
            start = stop
    if not pairs_a:
        return np.zeros(0, np.int64), np.zeros(0, np.int64)
    return np.concatenate(pairs_a), np.concatenate(pairs_b)


# POWER GRID

class Grid:
    pass


def build_grid(data):
    routing = data["routing"]
    wires, vias, pads, loads = data["wires"], data["vias"], data["pads"], data["loads"]
    layer_count = len(routing)
    rail = routing.index(RAIL_LAYER)

    wx0, wy0, wx1, wy1 = (quantize(wires[c]) for c in ("x0", "y0", "x1", "y1"))
    refuse_rows(wires, (wx1 <= wx0) | (wy1 <= wy0), "wire narrower than the coordinate grid")
    wnet, wlayer = wires["net_code"], wires["layer_code"]
    horizontal = ((wx1 - wx0) >= (wy1 - wy0)).astype(np.int64)
    width_um = np.where(horizontal == 1, wires["y1"] - wires["y0"], wires["x1"] - wires["x0"])
    along_low = np.where(horizontal == 1, wx0, wy0)
    along_high = np.where(horizontal == 1, wx1, wy1)
    across = np.where(horizontal == 1, (wy0 + wy1) // 2, (wx0 + wx1) // 2)
    index = WireIndex(wnet, wlayer, wx0, wy0, wx1, wy1, horizontal)

    vx = (quantize(vias["x0"]) + quantize(vias["x1"])) // 2
    vy = (quantize(vias["y0"]) + quantize(vias["y1"])) // 2
    vnet = vias["net_code"]
    px, py = quantize(pads["x"]), quantize(pads["y"])

    xmin = min(wx0.min(), vx.min(initial=wx0.min()), px.min(initial=wx0.min()))
    ymin = min(wy0.min(), vy.min(initial=wy0.min()), py.min(initial=wy0.min()))
    xspan = int(max(wx1.max(), vx.max(initial=wx1.max()), px.max(initial=wx1.max())) - xmin + 1)
    yspan = int(max(wy1.max(), vy.max(initial=wy1.max()), py.max(initial=wy1.max())) - ymin + 1)
    if 2 * layer_count * xspan * yspan >= 2 ** 62:
        fail("the die is too large for the node keys")

    def encode(net, layer, x, y):
        return ((net * layer_count + layer) * xspan + (x - xmin)) * yspan + (y - ymin)

    def along(wire, x, y):
        return np.where(horizontal[wire] == 1, x, y)

    registered_wire, registered_along, registered_key = [], [], []

    def register(wire, x, y, key):
        registered_wire.append(wire)
        registered_along.append(along(wire, x, y))
        registered_key.append(key)

    # cell rails
    kind = loads["kind_code"]
    placed = np.nonzero(kind != 2)[0]
    cell_x = quantize((loads["x0"][placed] + loads["x1"][placed]) / 2)
    edge_y = np.concatenate([quantize(loads["y0"][placed]), quantize(loads["y1"][placed])])
    edge_x = np.concatenate([cell_x, cell_x])
    edge_rail = {}
    for net in (0, 1):
        hit_point, hit_wire = index.find(np.full(edge_x.size, net), np.full(edge_x.size, rail), edge_x, edge_y)
        edge_rail[net] = first_match(edge_x.size, hit_point, hit_wire)
    count = placed.size
    bottom_vdd, top_vdd = edge_rail[0][:count] >= 0, edge_rail[0][count:] >= 0
    bottom_vss, top_vss = edge_rail[1][:count] >= 0, edge_rail[1][count:] >= 0
    flipped = bottom_vss & top_vdd & ~bottom_vdd & ~top_vss
    upright = bottom_vdd & top_vss & ~bottom_vss & ~top_vdd
    bad = np.nonzero(~(flipped | upright))[0]
    if bad.size:
        row = placed[bad[0]]
        fail(f"{counted(bad.size, 'instance')} cannot be attached to a VDD and a VSS {RAIL_LAYER} rail, e.g. "
             f"{loads['name'][row]} with edges at y {loads['y0'][row]:.3f} and {loads['y1'][row]:.3f}, "
             f"x {(loads['x0'][row] + loads['x1'][row]) / 2:.3f}")
    vdd_rail = np.where(upright, edge_rail[0][:count], edge_rail[0][count:])
    vss_rail = np.where(upright, edge_rail[1][count:], edge_rail[1][:count])
    vdd_rail_y = np.where(upright, edge_y[:count], edge_y[count:])
    vss_rail_y = np.where(upright, edge_y[count:], edge_y[:count])

    # rail ends, where cells beyond the last via attach
    ends = np.unique(np.concatenate([vdd_rail, vss_rail]))
    for end_along in (along_low, along_high):
        ex = np.where(horizontal[ends] == 1, end_along[ends], across[ends])
        ey = np.where(horizontal[ends] == 1, across[ends], end_along[ends])
        register(ends, ex, ey, encode(wnet[ends], wlayer[ends], ex, ey))

    # via landings
    landing = {}
    for end, layer_column in (("bottom", "bottom_code"), ("top", "top_code")):
        layer = vias[layer_column]
        hit_via, hit_wire = index.find(vnet, layer, vx, vy)
        register(hit_wire, vx[hit_via], vy[hit_via], encode(vnet[hit_via], layer[hit_via], vx[hit_via], vy[hit_via]))
        landed = np.zeros(vias["rows"], dtype=bool)
        landed[hit_via] = True
        landing[end] = (hit_via, hit_wire, landed, encode(vnet, layer, vx, vy))

    # macro pins
    macros = np.nonzero(kind == 2)[0]
    mx0, my0, mx1, my1 = (quantize(loads[c][macros]) for c in ("x0", "y0", "x1", "y1"))
    pin_cut = data["cuts"].index(MACRO_CUT) if MACRO_CUT in data["cuts"] else -1
    pin_layer = routing.index(MACRO_PIN_LAYER) if MACRO_PIN_LAYER in routing else -1
    pin_via = np.nonzero((vias["cut_code"] == pin_cut) & (vias["bottom_code"] == pin_layer))[0]
    macro_pins = []
    on_macro = np.zeros(vias["rows"], dtype=bool)
    for position in range(macros.size):
        inside = pin_via[(vx[pin_via] >= mx0[position]) & (vx[pin_via] <= mx1[position])
                         & (vy[pin_via] >= my0[position]) & (vy[pin_via] <= my1[position])]
        macro_pins.append(inside)
        on_macro[inside] = True

    # free via ends must stack on another via
    free_keys = np.concatenate([landing["bottom"][3][~landing["bottom"][2]], landing["top"][3][~landing["top"][2]]])
    shared, share_count = np.unique(free_keys, return_counts=True)
    stacked_keys = shared[share_count >= 2]
    for end in ("bottom", "top"):
        _, _, landed, keys = landing[end]
        loose = ~landed & ~np.isin(keys, stacked_keys)
        if end == "bottom":
            loose &= ~on_macro
        bad = np.nonzero(loose)[0]
        if bad.size:
            row = bad[0]
            layer = vias[end][row]
            fail(f"{counted(bad.size, 'via', 'lands')} on no wire at the {end}, e.g. {vias['cut'][row]} of "
                 f"{vias['net'][row]} at {where(vx[row] * QUANTUM_UM, vy[row] * QUANTUM_UM)} on {layer} "
                 f"({vias['path']} line {vias['line'][row]})")

    # pads
    hit_pad, hit_wire = index.find(pads["net_code"], pads["layer_code"], px, py)
    landed = np.zeros(pads["rows"], dtype=bool)
    landed[hit_pad] = True
    refuse_rows(pads, ~landed, "pad lands on no wire of its net and layer")
    pad_keys = encode(pads["net_code"], pads["layer_code"], px, py)
    register(hit_wire, px[hit_pad], py[hit_pad], pad_keys[hit_pad])

    # joins of overlapping or abutting wires
    first, second = overlapping_pairs(wnet, wlayer, wx0, wy0, wx1, wy1)
    jx = (np.maximum(wx0[first], wx0[second]) + np.minimum(wx1[first], wx1[second])) // 2
    jy = (np.maximum(wy0[first], wy0[second]) + np.minimum(wy1[first], wy1[second])) // 2
    junction_keys = encode(wnet[first], wlayer[first], jx, jy)
    register(first, jx, jy, junction_keys)
    register(second, jx, jy, junction_keys)

    # SPREAD VIA ARRAYS
    # A via array that runs along the wires it joins (the M1 to M2 rail arrays
    # span whole rail pieces) is split over the nodes those wires already have
    # inside its outline, with its cuts shared by length. Joining it at its
    # centre alone would send every rail current to the middle of the row.
    point_wire = np.concatenate(registered_wire)
    point_along = np.concatenate(registered_along)
    point_key = np.concatenate(registered_key)
    stride = int(max(along_high.max(), 0) + 1)
    combined = np.unique(point_wire * stride + point_along)

    ox0, oy0, ox1, oy1 = (quantize(vias[c]) for c in ("x0", "y0", "x1", "y1"))
    long_x = (ox1 - ox0) >= ELONGATED * (oy1 - oy0)
    long_y = (oy1 - oy0) >= ELONGATED * (ox1 - ox0)
    elongated = (long_x | long_y) & ((ox1 - ox0) + (oy1 - oy0) > 0)
    axis_wire = {}
    for end in ("bottom", "top"):
        hit_via, hit_wire, _, _ = landing[end]
        keep = elongated[hit_via] & (horizontal[hit_wire] == long_x[hit_via])
        axis_wire[end] = first_match(vias["rows"], hit_via[keep], hit_wire[keep])
    candidate = np.nonzero((axis_wire["bottom"] >= 0) | (axis_wire["top"] >= 0))[0]
    span_low = np.where(long_x[candidate], ox0[candidate], oy0[candidate])
    span_high = np.where(long_x[candidate], ox1[candidate], oy1[candidate])
    for end in ("bottom", "top"):
        wire = axis_wire[end][candidate]
        has = wire >= 0
        span_low = np.where(has, np.maximum(span_low, along_low[np.maximum(wire, 0)]), span_low)
        span_high = np.where(has, np.minimum(span_high, along_high[np.maximum(wire, 0)]), span_high)
    found_via, found_position = [], []
    for end in ("bottom", "top"):
        wire = axis_wire[end][candidate]
        has = np.nonzero((wire >= 0) & (span_high > span_low))[0]
        low = np.searchsorted(combined, wire[has] * stride + span_low[has], "left")
        high = np.searchsorted(combined, wire[has] * stride + span_high[has], "right")
        counts = high - low
        rows = np.repeat(has, counts)
        offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
        found_via.append(rows)
        found_position.append(combined[np.repeat(low, counts) + offset] - wire[rows] * stride)
    piece_of = np.concatenate(found_via) if found_via else np.zeros(0, np.int64)
    piece_along = np.concatenate(found_position) if found_position else np.zeros(0, np.int64)
    pieces = np.unique(np.stack([piece_of, piece_along]), axis=1) if piece_of.size else np.zeros((2, 0), np.int64)
    piece_of, piece_along = pieces[0], pieces[1]
    many = np.bincount(piece_of, minlength=candidate.size) >= 2
    keep = many[piece_of]
    piece_of, piece_along = piece_of[keep], piece_along[keep]
    spread = np.zeros(vias["rows"], dtype=bool)
    spread[candidate[many]] = True

    starts = np.r_[True, piece_of[1:] != piece_of[:-1]] if piece_of.size else np.zeros(0, bool)
    stops = np.r_[piece_of[1:] != piece_of[:-1], True] if piece_of.size else np.zeros(0, bool)
    previous = np.r_[0, piece_along[:-1]] if piece_of.size else piece_along
    following = np.r_[piece_along[1:], 0] if piece_of.size else piece_along
    left = np.where(starts, span_low[piece_of], (piece_along + previous) / 2)
    right = np.where(stops, span_high[piece_of], (piece_along + following) / 2)
    share = (right - left) / (span_high[piece_of] - span_low[piece_of])
    piece_via = candidate[piece_of]
    piece_x = np.where(long_x[piece_via], piece_along, vx[piece_via])
    piece_y = np.where(long_x[piece_via], vy[piece_via], piece_along)

    # CROSSING VIA ARRAYS
    # Where two straps cross (M6 to M9), the overlap joins the layers over
    # its whole area. Such an array is split into CROSSING_SPLIT places
    # along each strap inside its outline, every place of one strap joined
    # to every place of the other with an equal share of the cuts. Joined at
    # the centre alone, the current would run the half width of both straps
    # at every crossing, which read the mesh a third above a split model.
    landed_wire = {}
    for end in ("bottom", "top"):
        hit_via, hit_wire, _, _ = landing[end]
        landed_wire[end] = first_match(vias["rows"], hit_via, hit_wire)
    bottom_wire, top_wire = landed_wire["bottom"], landed_wire["top"]
    crossing = (~spread & (bottom_wire >= 0) & (top_wire >= 0)
                & (vias["cuts"] >= CROSSING_SPLIT))
    crossing &= horizontal[np.maximum(bottom_wire, 0)] != horizontal[np.maximum(top_wire, 0)]
    extent_x, extent_y = ox1 - ox0, oy1 - oy0
    crossing &= (np.minimum(extent_x, extent_y) * QUANTUM_UM >= CROSSING_MIN_UM)
    cross = np.nonzero(crossing)[0]
    fractions = (np.arange(CROSSING_SPLIT) + 0.5) / CROSSING_SPLIT
    grid_i, grid_j = np.meshgrid(fractions, fractions, indexing="ij")
    grid_i, grid_j = grid_i.ravel(), grid_j.ravel()
    cross_via = np.repeat(cross, grid_i.size)
    cross_x = (ox0[cross_via] + np.tile(grid_i, cross.size) * extent_x[cross_via]).astype(np.int64)
    cross_y = (oy0[cross_via] + np.tile(grid_j, cross.size) * extent_y[cross_via]).astype(np.int64)
    cross_share = np.full(cross_via.size, 1.0 / grid_i.size)
    spread[cross] = True

    whole = np.nonzero(~spread)[0]
    via_row = np.concatenate([whole, piece_via, cross_via])
    via_share = np.concatenate([np.ones(whole.size), share, cross_share])
    via_x = np.concatenate([vx[whole], piece_x, cross_x])
    via_y = np.concatenate([vy[whole], piece_y, cross_y])
    via_key = {}
    for end, layer_column in (("bottom", "bottom_code"), ("top", "top_code")):
        layer = vias[layer_column]
        keys = encode(vnet, layer, vx, vy)[via_row]
        wire = axis_wire[end][piece_via]
        on_axis = np.nonzero(wire >= 0)[0]
        piece_keys = encode(vnet[piece_via], layer[piece_via], piece_x, piece_y)
        keys[whole.size + on_axis] = piece_keys[on_axis]
        register(wire[on_axis], piece_x[on_axis], piece_y[on_axis], piece_keys[on_axis])
        cross_keys = encode(vnet[cross_via], layer[cross_via], cross_x, cross_y)
        keys[whole.size + piece_via.size:] = cross_keys
        register(landed_wire[end][cross_via], cross_x, cross_y, cross_keys)
        via_key[end] = keys

    # NODES
    point_wire = np.concatenate(registered_wire)
    point_along = np.concatenate(registered_along)
    point_key = np.concatenate(registered_key)
    all_keys, inverse = np.unique(np.concatenate([point_key, via_key["bottom"], via_key["top"], pad_keys]),
                                  return_inverse=True)
    split = np.cumsum([point_key.size, via_row.size, via_row.size])
    point_node, via_bottom, via_top, pad_node = np.split(inverse, split)

    order = np.lexsort((point_along, point_wire))
    ordered_wire, ordered_along, ordered_node = point_wire[order], point_along[order], point_node[order]
    same_wire = ordered_wire[1:] == ordered_wire[:-1]
    same_place = same_wire & (ordered_along[1:] == ordered_along[:-1])
    segment = same_wire & ~same_place
    merge_a, merge_b = ordered_node[:-1][same_place], ordered_node[1:][same_place]
    key_count = all_keys.size
    merge = sparse.coo_matrix((np.ones(merge_a.size), (merge_a, merge_b)), shape=(key_count, key_count))
    _, label = connected_components(merge, directed=False)

    # resistors
    segment_wire = ordered_wire[:-1][segment]
    segment_length = (ordered_along[1:] - ordered_along[:-1])[segment] * QUANTUM_UM
    wire_u = label[ordered_node[:-1][segment]]
    wire_v = label[ordered_node[1:][segment]]
    wire_g = width_um[segment_wire] / (data["sheet"][wlayer[segment_wire]] * segment_length)
    middle = (ordered_along[:-1][segment] + ordered_along[1:][segment]) / 2 * QUANTUM_UM
    wire_x = np.where(horizontal[segment_wire] == 1, middle, across[segment_wire] * QUANTUM_UM)
    wire_y = np.where(horizontal[segment_wire] == 1, across[segment_wire] * QUANTUM_UM, middle)
    via_u, via_v = label[via_bottom], label[via_top]
    via_cuts = vias["cuts"][via_row] * via_share
    via_g = via_cuts / data["cut_ohm"][vias["cut_code"][via_row]]

    grid = Grid()
    grid.node_count = int(label.max()) + 1
    representative = np.zeros(grid.node_count, dtype=np.int64)
    representative[label[::-1]] = np.arange(key_count)[::-1]
    key = all_keys[representative]
    grid.node_y = (key % yspan + ymin) * QUANTUM_UM
    key //= yspan
    grid.node_x = (key % xspan + xmin) * QUANTUM_UM
    key //= xspan
    grid.node_layer = key % layer_count
    grid.node_net = key // layer_count

    grid.resistor_u = np.concatenate([wire_u, via_u])
    grid.resistor_v = np.concatenate([wire_v, via_v])
    grid.resistor_g = np.concatenate([wire_g, via_g])
    grid.resistor_is_via = np.r_[np.zeros(wire_u.size, bool), np.ones(via_u.size, bool)]
    grid.resistor_layer = np.concatenate([wlayer[segment_wire], vias["cut_code"][via_row]])
    grid.resistor_size = np.concatenate([width_um[segment_wire], via_cuts])
    grid.resistor_x = np.concatenate([wire_x, via_x * QUANTUM_UM])
    grid.resistor_y = np.concatenate([wire_y, via_y * QUANTUM_UM])
    grid.spread_vias = int(spread.sum())
    grid.via_pieces = int(piece_via.size)
    grid.crossing_vias = int(cross.size)
    grid.pad_node = label[pad_node]
    grid.pad_net = pads["net_code"]

    # wires that hold no node at all float
    grid.empty_wires = np.setdiff1d(np.arange(wires["rows"]), point_wire)
    grid.wire_net = wnet
    grid.wire_center = ((wires["x0"] + wires["x1"]) / 2, (wires["y0"] + wires["y1"]) / 2)
    grid.wire_layer = wires["layer"]

    # CELL ATTACHMENT
    # Each cell hangs between the two rail nodes either side of its centre,
    # weighted by distance.
    position_start = np.r_[True, (ordered_wire[1:] != ordered_wire[:-1]) | (ordered_along[1:] != ordered_along[:-1])]
    position_key = ordered_wire[position_start] * stride + ordered_along[position_start]
    position_node = label[ordered_node[position_start]]

    def attach(wire, point_x, point_y):
        target = wire * stride + along(wire, point_x, point_y)
        right = np.searchsorted(position_key, target, "right")
        left = right - 1
        has_right = (right < position_key.size)
        right = np.minimum(right, position_key.size - 1)
        has_right &= (position_key[right] // stride) == wire
        lower = position_key[left] - wire * stride
        upper = position_key[right] - wire * stride
        fraction = np.where(has_right, (target - position_key[left]) / np.maximum(upper - lower, 1), 0.0)
        return position_node[left], position_node[right], 1.0 - fraction, fraction

    rows, columns, weights = [], [], []
    for wire, rail_y in ((vdd_rail, vdd_rail_y), (vss_rail, vss_rail_y)):
        node_left, node_right, weight_left, weight_right = attach(wire, cell_x, rail_y)
        rows += [node_left, node_right]
        columns += [placed, placed]
        weights += [weight_left, weight_right]
    grid.cell_x = np.zeros(loads["rows"])
    grid.cell_x[placed] = cell_x * QUANTUM_UM

    grid.macro_vdd, grid.macro_vss = [], []
    for position, row in enumerate(macros):
        pins = macro_pins[position]
        pin_keys = encode(vnet[pins], vias["bottom_code"][pins], vx[pins], vy[pins])
        found = np.minimum(np.searchsorted(all_keys, pin_keys), all_keys.size - 1)
        if np.any(all_keys[found] != pin_keys):
            fail(f"macro {loads['name'][row]}: a {MACRO_CUT} via has no node at its {MACRO_PIN_LAYER} end")
        bottoms = label[found]
        for net, store in ((0, grid.macro_vdd), (1, grid.macro_vss)):
            chosen = np.unique(bottoms[vnet[pins] == net])
            if not chosen.size:
                fail(f"macro {loads['name'][row]} has no {MACRO_CUT} via of {NETS[net]} inside its outline")
            store.append(chosen)
            rows.append(chosen)
            columns.append(np.full(chosen.size, row))
            weights.append(np.full(chosen.size, 1.0 / chosen.size))
    rows, columns, weights = np.concatenate(rows), np.concatenate(columns), np.concatenate(weights)
    keep = weights > 0
    grid.attach = sparse.csr_matrix((weights[keep], (rows[keep], columns[keep])),
                                    shape=(grid.node_count, loads["rows"]))
    grid.macros = macros
    return grid


# CHECKS ON THE NETWORK

def check_connected(grid):
    count = grid.node_count
    root = count
    u = np.concatenate([grid.resistor_u, np.full(grid.pad_node.size, root)])
    v = np.concatenate([grid.resistor_v, grid.pad_node])
    graph = sparse.coo_matrix((np.ones(u.size), (u, v)), shape=(count + 1, count + 1))
    _, label = connected_components(graph, directed=False)
    floating = label[:count] != label[root]
    messages = []
    for net, name in enumerate(NETS):
        lost = np.nonzero(floating & (grid.node_net == net))[0]
        empty = grid.empty_wires[grid.wire_net[grid.empty_wires] == net]
        if lost.size:
            node = lost[0]
            messages.append(f"{counted(lost.size, name + ' node', 'has')} no path to a {name} pad, e.g. "
                            f"{grid.layer_names[grid.node_layer[node]]} at {where(grid.node_x[node], grid.node_y[node])}")
        if empty.size:
            wire = empty[0]
            messages.append(f"{counted(empty.size, name + ' wire', 'joins')} nothing, e.g. {grid.wire_layer[wire]} around "
                            f"{where(grid.wire_center[0][wire], grid.wire_center[1][wire])}")
    if messages:
        fail("; ".join(messages))


def conductance(grid):
    u, v, g = grid.resistor_u, grid.resistor_v, grid.resistor_g
    count = grid.node_count
    return sparse.csr_matrix((np.concatenate([g, g, -g, -g]),
                              (np.concatenate([u, v, u, v]), np.concatenate([u, v, v, u]))),
                             shape=(count, count))


def factor(matrix):
    return splu(matrix.tocsc(), permc_spec="MMD_AT_PLUS_A", diag_pivot_thresh=0.0,
                options={"SymmetricMode": True})


# CURRENT WAVEFORMS
# The charge of a triangle up to time t, so that each step receives exactly
# the charge that falls in it, whatever the step.

def charge_until(t, start, peak, end, charge):
    result = np.where(t >= end, charge, 0.0)
    rising = (t > start) & (t <= peak)
    falling = (t > peak) & (t < end)
    width = end - start
    result[rising] = (charge * (t - start) ** 2)[rising] / ((peak - start) * width)[rising]
    result[falling] = charge[falling] * (1 - (end - t)[falling] ** 2 / ((end - peak) * width)[falling])
    return result


def step_currents(pulses, instance_count, period, steps):
    step = period / steps
    start, peak, end = pulses["start_ps"], pulses["peak_ps"], pulses["end_ps"]
    first = np.floor(start / step).astype(np.int64)
    last = np.ceil(end / step).astype(np.int64) - 1
    counts = np.maximum(last - first + 1, 1)
    pulse = np.repeat(np.arange(pulses["rows"]), counts)
    offset = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    index = first[pulse] + offset
    arguments = (start[pulse], peak[pulse], end[pulse], pulses["charge_pc"][pulse])
    charge = charge_until((index + 1) * step, *arguments) - charge_until(index * step, *arguments)
    return sparse.csr_matrix((charge / step, (index % steps, pulses["instance"][pulse])),
                             shape=(steps, instance_count))


# PICTURE

FONT = r"""
0 01110 10001 10011 10101 11001 10001 01110
1 00100 01100 00100 00100 00100 00100 01110
2 01110 10001 00001 00010 00100 01000 11111
3 11111 00010 00100 00010 00001 10001 01110
4 00010 00110 01010 10010 11111 00010 00010
5 11111 10000 11110 00001 00001 10001 01110
6 00110 01000 10000 11110 10001 10001 01110
7 11111 00001 00010 00100 01000 01000 01000
8 01110 10001 10001 01110 10001 10001 01110
9 01110 10001 10001 01111 00001 00010 01100
A 01110 10001 10001 11111 10001 10001 10001
B 11110 10001 10001 11110 10001 10001 11110
C 01110 10001 10000 10000 10000 10001 01110
D 11100 10010 10001 10001 10001 10010 11100
E 11111 10000 10000 11110 10000 10000 11111
F 11111 10000 10000 11110 10000 10000 10000
G 01110 10001 10000 10111 10001 10001 01111
H 10001 10001 10001 11111 10001 10001 10001
I 01110 00100 00100 00100 00100 00100 01110
J 00111 00010 00010 00010 00010 10010 01100
K 10001 10010 10100 11000 10100 10010 10001
L 10000 10000 10000 10000 10000 10000 11111
M 10001 11011 10101 10101 10001 10001 10001
N 10001 10001 11001 10101 10011 10001 10001
O 01110 10001 10001 10001 10001 10001 01110
P 11110 10001 10001 11110 10000 10000 10000
Q 01110 10001 10001 10001 10101 10010 01101
R 11110 10001 10001 11110 10100 10010 10001
S 01111 10000 10000 01110 00001 00001 11110
T 11111 00100 00100 00100 00100 00100 00100
U 10001 10001 10001 10001 10001 10001 01110
V 10001 10001 10001 10001 10001 01010 00100
W 10001 10001 10001 10101 10101 10101 01010
X 10001 10001 01010 00100 01010 10001 10001
Y 10001 10001 10001 01010 00100 00100 00100
Z 11111 00001 00010 00100 01000 10000 11111
. 00000 00000 00000 00000 00000 01100 01100
, 00000 00000 00000 00000 01100 00100 01000
: 00000 01100 01100 00000 01100 01100 00000
- 00000 00000 00000 11111 00000 00000 00000
+ 00000 00100 00100 11111 00100 00100 00000
( 00010 00100 01000 01000 01000 00100 00010
) 01000 00100 00010 00010 00010 00100 01000
/ 00000 00001 00010 00100 01000 10000 00000
> 01000 00100 00010 00001 00010 00100 01000
< 00010 00100 01000 10000 01000 00100 00010
= 00000 00000 11111 00000 11111 00000 00000
_ 00000 00000 00000 00000 00000 00000 11111
% 11000 11001 00010 00100 01000 10011 00011
[ 01110 01000 01000 01000 01000 01000 01110
] 01110 00010 00010 00010 00010 00010 01110
? 01110 10001 00001 00010 00100 00000 00100
$ 00100 01111 10100 01110 00101 11110 00100
\ 00000 10000 01000 00100 00010 00001 00000
# 01010 01010 11111 01010 11111 01010 01010
' 00100 00100 01000 00000 00000 00000 00000
* 00000 00100 10101 01110 10101 00100 00000
a 00000 00000 01110 00001 01111 10001 01111
b 10000 10000 10110 11001 10001 10001 11110
c 00000 00000 01110 10000 10000 10001 01110
d 00001 00001 01101 10011 10001 10001 01111
e 00000 00000 01110 10001 11111 10000 01110
f 00110 01001 01000 11100 01000 01000 01000
g 00000 01111 10001 10001 01111 00001 01110
h 10000 10000 10110 11001 10001 10001 10001
i 00100 00000 01100 00100 00100 00100 01110
j 00010 00000 00110 00010 00010 10010 01100
k 10000 10000 10010 10100 11000 10100 10010
l 01100 00100 00100 00100 00100 00100 01110
m 00000 00000 11010 10101 10101 10001 10001
n 00000 00000 10110 11001 10001 10001 10001
o 00000 00000 01110 10001 10001 10001 01110
p 00000 00000 11110 10001 11110 10000 10000
q 00000 00000 01101 10011 01111 00001 00001
r 00000 00000 10110 11001 10000 10000 10000
s 00000 00000 01110 10000 01110 00001 11110
t 01000 01000 11100 01000 01000 01001 00110
u 00000 00000 10001 10001 10001 10011 01101
v 00000 00000 10001 10001 10001 01010 00100
w 00000 00000 10001 10001 10101 10101 01010
x 00000 00000 10001 01010 00100 01010 10001
y 00000 00000 10001 10001 01111 00001 01110
z 00000 00000 11111 00010 00100 01000 11111
"""
GLYPHS = {line[0]: np.array([[bit == "1" for bit in row] for row in line[2:].split()])
          for line in FONT.strip().splitlines()}
GLYPHS[" "] = np.zeros((7, 5), dtype=bool)
COLOURS = np.array([[40, 20, 150], [30, 110, 230], [40, 180, 120], [240, 215, 40], [225, 50, 30]], dtype=float)
OVER_COLOUR = (255, 60, 255)


def colour(values, budget):
    scaled = np.clip(values / budget, 0, 1) * (len(COLOURS) - 1)
    low = np.minimum(np.floor(scaled).astype(int), len(COLOURS) - 2)
    fraction = (scaled - low)[:, None]
    result = COLOURS[low] * (1 - fraction) + COLOURS[low + 1] * fraction
    result[values > budget] = OVER_COLOUR
    return result.astype(np.uint8)


def draw_text(image, x, y, text, scale=2, ink=(0, 0, 0)):
    for character in text:
        glyph = GLYPHS.get(character, GLYPHS["?"])
        block = np.kron(glyph, np.ones((scale, scale), dtype=bool))
        region = image[y:y + block.shape[0], x:x + block.shape[1]]
        region[block[:region.shape[0], :region.shape[1]]] = ink
        x += 6 * scale
    return x


def write_png(path, image):
    height, width, _ = image.shape
    raw = np.concatenate([np.zeros((height, 1), np.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 6)))
        handle.write(chunk(b"IEND", b""))


def draw_map(path, data, values, budget, label, summary, worst):
    wires, loads = data["wires"], data["loads"]
    die_x0, die_y0 = wires["x0"].min(), wires["y0"].min()
    die_w, die_h = wires["x1"].max() - die_x0, wires["y1"].max() - die_y0
    margin = 20
    width = 1200
    scale = (width - 2 * margin) / die_w
    map_h = max(int(round(die_h * scale)), 1)
    legend_top = margin + map_h + 16
    height = legend_top + 140
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    image[margin:margin + map_h, margin:width - margin] = (36, 36, 36)

    def box(x0, y0, x1, y1):
        left = int(margin + (x0 - die_x0) * scale)
        right = max(int(margin + (x1 - die_x0) * scale), left + 1)
        top = int(margin + (die_y0 + die_h - y1) * scale)
        bottom = max(int(margin + (die_y0 + die_h - y0) * scale), top + 1)
        return left, right, top, bottom

    kind = loads["kind_code"]
    for row in np.nonzero(kind == 1)[0]:
        left, right, top, bottom = box(loads["x0"][row], loads["y0"][row], loads["x1"][row], loads["y1"][row])
        image[top:bottom, left:right] = (70, 70, 78)
    cells = np.nonzero(kind == 0)[0]
    palette = colour(values[cells], budget)
    for position in np.argsort(values[cells], kind="stable"):
        row = cells[position]
        left, right, top, bottom = box(loads["x0"][row], loads["y0"][row], loads["x1"][row], loads["y1"][row])
        image[top:bottom, left:right] = palette[position]
    for row in np.nonzero(kind == 2)[0]:
        left, right, top, bottom = box(loads["x0"][row], loads["y0"][row], loads["x1"][row], loads["y1"][row])
        image[top:top + 2, left:right] = 255
        image[bottom - 2:bottom, left:right] = 255
        image[top:bottom, left:left + 2] = 255
        image[top:bottom, right - 2:right] = 255
    if worst is not None:
        left, right, top, bottom = box(loads["x0"][worst], loads["y0"][worst], loads["x1"][worst], loads["y1"][worst])
        # ring round the worst cell
        rows, columns = np.mgrid[0:height, 0:width]
        distance = np.hypot(rows - (top + bottom) / 2, columns - (left + right) / 2)
        image[(distance >= 9) & (distance < 12)] = 255
        image[(distance >= 12) & (distance < 14)] = 0

    # legend
    draw_text(image, margin, legend_top, label[:98])
    bar_x, bar_y, bar_w = margin, legend_top + 26, 600
    ramp = colour(np.linspace(0, budget, bar_w), budget)
    image[bar_y:bar_y + 18, bar_x:bar_x + bar_w] = ramp[None, :, :]
    over_x = bar_x + bar_w + 48
    image[bar_y:bar_y + 18, over_x:over_x + 40] = OVER_COLOUR
    for tick in range(5):
        x = bar_x + int(round(tick * (bar_w - 1) / 4))
        image[bar_y + 18:bar_y + 24, x] = 0
        text = f"{budget * tick / 4:g}"
        draw_text(image, min(max(x - 6 * len(text), 0), bar_x + bar_w - 12 * len(text)), bar_y + 28, text)
    draw_text(image, over_x, bar_y + 28, f"> {budget:g}")
    draw_text(image, over_x + 64, bar_y + 2, "mV of d+r at cells")
    for line, text in enumerate(summary):
        draw_text(image, margin, bar_y + 54 + 20 * line, text[:98])
    write_png(path, image)


# SOLVE

def main():
    parser = argparse.ArgumentParser(description="Vectorless dynamic supply drop of the VDD and VSS grids.")
    parser.add_argument("inputs", help="folder holding layers, wires, vias, pads, loads and pulses CSV files")
    parser.add_argument("--out", required=True, help="folder for dynamic_ir.rpt, cells.csv and dynamic_ir.png")
    parser.add_argument("--period-ps", type=float, default=1111.1)
    parser.add_argument("--step-ps", type=float, default=2.5)
    parser.add_argument("--warmup-cycles", type=int, default=1)
    parser.add_argument("--vdd", type=float, default=0.70)
    parser.add_argument("--budget-mv", type=float, default=70.0)
    parser.add_argument("--no-macro-cap", action="store_true", help="take every macro's cap_ff as 0")
    parser.add_argument("--label", default=None)
    parser.add_argument("--static", action="store_true", help="average currents and no capacitance")
    parser.add_argument("--trace", metavar="INSTANCE", help="write the drop and rise at INSTANCE over the period")
    options = parser.parse_args()
    try:
        run(options)
    except Refusal as refusal:
        print(f"DYNAMIC IR FAILED: {refusal}", flush=True)
        sys.exit(1)
    except Exception as error:
        traceback.print_exc()
        print(f"DYNAMIC IR FAILED: the solver stopped: {type(error).__name__}: {error}", flush=True)
        sys.exit(1)


def run(options):
    began = time.time()
    if options.period_ps <= 0 or options.step_ps <= 0 or options.step_ps > options.period_ps:
        fail("the period and the step must be positive, with the step no longer than the period")
    if options.warmup_cycles < 0 or options.budget_mv <= 0 or options.vdd <= 0:
        fail("warm-up cycles, budget and supply must not be negative")
    label = options.label or os.path.basename(os.path.normpath(options.inputs))
    period = options.period_ps

    data = read_inputs(options.inputs, period)
    loads, pulses = data["loads"], data["pulses"]
    grid = build_grid(data)
    grid.layer_names = data["routing"]
    check_connected(grid)
    built = time.time()

    instance_count = loads["rows"]
    kind = loads["kind_code"]
    cells = np.nonzero(kind == 0)[0]
    macros = grid.macros
    if options.trace is not None and options.trace not in set(loads["name"]):
        fail(f"--trace instance {options.trace} is not in loads.csv")
    if options.trace is not None and options.static:
        fail("--trace needs a dynamic run")

    # free nodes and load matrices
    free = np.ones(grid.node_count, dtype=bool)
    free[grid.pad_node] = False
    free_nodes = np.nonzero(free)[0]
    full_g = conductance(grid)
    g_free = full_g[free_nodes][:, free_nodes].tocsc()
    attach = grid.attach[free_nodes].tocsr()
    is_vdd = grid.node_net[free_nodes] == 0
    attach_vdd = attach.multiply(is_vdd[:, None]).tocsr().T.tocsr()
    attach_vss = attach.multiply(~is_vdd[:, None]).tocsr().T.tocsr()

    charge = np.zeros(instance_count)
    np.add.at(charge, pulses["instance"], pulses["charge_pc"])
    average_a = loads["leakage_a"] + charge / period

    report = []

    def put(key, value):
        if isinstance(value, float):
            value = f"{value:.4g}" if abs(value) < 1e-3 and value != 0 else f"{value:.4f}".rstrip("0").rstrip(".")
        report.append(f"{key:<36s} {value}")

    put("label", label.replace(" ", "_"))
    put("mode", "static" if options.static else "dynamic")
    for net, name in enumerate(NETS):
        put(f"nodes_{name}", int(np.sum(grid.node_net == net)))
        in_net = grid.node_net[grid.resistor_u] == net
        put(f"resistors_{name}", int(in_net.sum()))
        put(f"pads_{name}", int(np.sum(grid.pad_net == net)))
        put(f"pad_nodes_{name}", int(np.unique(grid.pad_node[grid.pad_net == net]).size))
    put("spread_via_arrays", grid.spread_vias)
    put("spread_via_pieces", grid.via_pieces)
    put("crossing_via_arrays", grid.crossing_vias)
    put("unknowns", int(free_nodes.size))
    for code, name in enumerate(KINDS):
        put(f"loads_{name}", int(np.sum(kind == code)))
    put("pulses", pulses["rows"])
    put("period_ps", period)
    put("supply_v", options.vdd)
    put("leakage_ma", float(loads["leakage_a"].sum() * 1e3))
    put("charge_per_cycle_pc", float(charge.sum()))
    put("average_current_ma", float(average_a.sum() * 1e3))
    put("average_power_mw", float(average_a.sum() * options.vdd * 1e3))
    macro_cap = loads["cap_ff"][macros].sum() * (0 if options.no_macro_cap else 1)
    put("cap_cell_pf", float(loads["cap_ff"][cells].sum() / 1e3))
    put("cap_decap_pf", float(loads["cap_ff"][kind == 1].sum() / 1e3))
    put("cap_macro_pf", float(macro_cap / 1e3))
    put("cap_total_pf", float((loads["cap_ff"][kind != 2].sum() + macro_cap) / 1e3))
    put("macro_cap", "off" if options.no_macro_cap else "on")
    put("budget_mv", options.budget_mv)

    os.makedirs(options.out, exist_ok=True)
    names = loads["name"]
    cell_y = (loads["y0"] + loads["y1"]) / 2
    budget = options.budget_mv

    def macro_worst(vector):
        full = np.zeros(grid.node_count)
        full[free_nodes] = vector
        drops = np.array([full[nodes].max() for nodes in grid.macro_vdd])
        rises = np.array([full[nodes].max() for nodes in grid.macro_vss])
        return drops, rises

    if options.static:
        started = time.time()
        solution = np.zeros(grid.node_count)
        solution[free_nodes] = factor(g_free).solve(attach @ average_a)
        factored = time.time()
        drop = (attach_vdd @ solution[free_nodes]) * 1e3
        rise = (attach_vss @ solution[free_nodes]) * 1e3
        macro_drop, macro_rise = macro_worst(solution[free_nodes])
        drop[macros], rise[macros] = macro_drop * 1e3, macro_rise * 1e3
        total = drop + rise
        judged = np.r_[cells, macros]
        for title, values in (("vdd_drop", drop), ("vss_rise", rise)):
            worst = judged[np.argmax(values[judged])]
            put(f"worst_{title}_mv", float(values[worst]))
            put(f"worst_{title}_instance", names[worst])
            put(f"worst_{title}_x_um", float(grid.cell_x[worst] if kind[worst] != 2 else
                                           (loads["x0"][worst] + loads["x1"][worst]) / 2))
            put(f"worst_{title}_y_um", float(cell_y[worst]))
        worst_cell = cells[np.argmax(total[cells])]
        put("worst_sum_mv", float(total[worst_cell]))
        put("worst_sum_instance", names[worst_cell])
        put("worst_sum_x_um", float(grid.cell_x[worst_cell]))
        put("worst_sum_y_um", float(cell_y[worst_cell]))

        # current density
        current = grid.resistor_g * (solution[grid.resistor_u] - solution[grid.resistor_v])
        density = np.abs(current) * 1e3 / grid.resistor_size
        for is_via, layer_names, title, unit in ((False, data["routing"], "density", "ma_per_um"),
                                                 (True, data["cuts"], "cut_current", "ma")):
            for code, layer in enumerate(layer_names):
                chosen = np.nonzero((grid.resistor_is_via == is_via) & (grid.resistor_layer == code))[0]
                if not chosen.size:
                    continue
                peak = chosen[np.argmax(density[chosen])]
                put(f"{title}_{layer}_{unit}", float(density[peak]))
                put(f"{title}_{layer}_at_um", f"{grid.resistor_x[peak]:.3f},{grid.resistor_y[peak]:.3f}")

        with open(os.path.join(options.out, "cells.csv"), "w") as handle:
            handle.write("name,x,y,vdd_drop_mv,vss_rise_mv\n")
            for row in judged:
                x = grid.cell_x[row] if kind[row] != 2 else (loads["x0"][row] + loads["x1"][row]) / 2
                handle.write(f"{names[row]},{x:.3f},{cell_y[row]:.3f},{drop[row]:.3f},{rise[row]:.3f}\n")
        worst_time = None
        map_values = total
        times = {"factor_s": factored - started}
    else:
        steps = max(int(math.ceil(period / options.step_ps - 1e-9)), 1)
        step = period / steps
        step_s = step * 1e-12
        put("step_ps", step)
        put("steps_per_period", steps)
        put("warmup_cycles", options.warmup_cycles)

        # capacitance
        cap_f = loads["cap_ff"] * 1e-15
        spread_cap = cap_f.copy()
        spread_cap[macros] = 0.0
        cap_matrix = (attach @ sparse.diags(spread_cap) @ attach.T).tocsc()
        lumped = macros[cap_f[macros] > 0] if not options.no_macro_cap else np.zeros(0, np.int64)
        lumped_columns = attach[:, lumped].tocsc()

        started = time.time()
        dc = factor(g_free).solve(attach @ average_a)
        transient = factor((g_free + cap_matrix / step_s).tocsc())
        factored = time.time()

        # MACRO DECOUPLING
        # A macro's capacitor joins the mean of many pins, a dense block in the
        # matrix, so it is added to the factored matrix by the Woodbury identity.
        if lumped.size:
            columns = lumped_columns.toarray()
            correction = transient.solve(columns)
            small = np.diag(step_s / cap_f[lumped]) + columns.T @ correction
            small_inverse = np.linalg.inv(small)
            scaled = cap_f[lumped] / step_s

        def solve(right):
            answer = transient.solve(right)
            if lumped.size:
                answer -= correction @ (small_inverse @ (columns.T @ answer))
            return answer

        currents = step_currents(pulses, instance_count, period, steps)
        leakage = loads["leakage_a"]
        total_steps = (options.warmup_cycles + 1) * steps
        record_from = options.warmup_cycles * steps
        worst_sum = np.full(cells.size, -np.inf)
        worst_sum_time = np.zeros(cells.size)
        worst_drop = np.full(cells.size, -np.inf)
        worst_drop_time = np.zeros(cells.size)
        worst_rise = np.full(cells.size, -np.inf)
        worst_rise_time = np.zeros(cells.size)
        cell_vdd = attach_vdd[cells].tocsr()
        cell_vss = attach_vss[cells].tocsr()
        macro_sum = np.full(macros.size, -np.inf)
        macro_time = np.zeros(macros.size)
        vdd_members = np.concatenate(grid.macro_vdd) if macros.size else np.zeros(0, np.int64)
        vss_members = np.concatenate(grid.macro_vss) if macros.size else np.zeros(0, np.int64)
        position = np.full(grid.node_count, -1)
        position[free_nodes] = np.arange(free_nodes.size)
        vdd_starts = np.cumsum([0] + [len(nodes) for nodes in grid.macro_vdd])[:-1]
        vss_starts = np.cumsum([0] + [len(nodes) for nodes in grid.macro_vss])[:-1]
        vdd_members, vss_members = position[vdd_members], position[vss_members]
        trace = []
        if options.trace is not None:
            traced = int(np.nonzero(loads["name"] == options.trace)[0][0])
            trace_vdd = attach_vdd[traced].toarray().ravel()
            trace_vss = attach_vss[traced].toarray().ravel()

        state = dc
        for index in range(total_steps):
            load = leakage + currents[index % steps].toarray().ravel()
            right = attach @ load + cap_matrix @ state / step_s
            if lumped.size:
                right += columns @ (scaled * (columns.T @ state))
            state = solve(right)
            if index < record_from:
                continue
            now = (index - record_from + 1) * step
            drop = cell_vdd @ state
            rise = cell_vss @ state
            for values, best, when in ((drop + rise, worst_sum, worst_sum_time), (drop, worst_drop, worst_drop_time),
                                       (rise, worst_rise, worst_rise_time)):
                higher = values > best
                best[higher] = values[higher]
                when[higher] = now
            if macros.size:
                pin_sum = (np.maximum.reduceat(state[vdd_members], vdd_starts)
                           + np.maximum.reduceat(state[vss_members], vss_starts))
                higher = pin_sum > macro_sum
                macro_sum[higher] = pin_sum[higher]
                macro_time[higher] = now
            if options.trace is not None:
                trace.append((now, trace_vdd @ state * 1e3, trace_vss @ state * 1e3))
        stepped = time.time()

        worst_sum *= 1e3
        worst_drop *= 1e3
        worst_rise *= 1e3
        for title, values, when in (("sum", worst_sum, worst_sum_time), ("vdd_drop", worst_drop, worst_drop_time),
                                    ("vss_rise", worst_rise, worst_rise_time)):
            worst = int(np.argmax(values))
            row = cells[worst]
            put(f"worst_{title}_mv", float(values[worst]))
            put(f"worst_{title}_instance", names[row])
            put(f"worst_{title}_x_um", float(grid.cell_x[row]))
            put(f"worst_{title}_y_um", float(cell_y[row]))
            put(f"worst_{title}_time_ps", float(when[worst]))
        if macros.size:
            worst = int(np.argmax(macro_sum))
            put("worst_macro_sum_mv", float(macro_sum[worst] * 1e3))
            put("worst_macro_instance", names[macros[worst]])
            put("worst_macro_time_ps", float(macro_time[worst]))
        put("dc_worst_sum_mv", float(((cell_vdd @ dc) + (cell_vss @ dc)).max() * 1e3))

        with open(os.path.join(options.out, "cells.csv"), "w") as handle:
            handle.write("name,x,y,worst_sum_mv,time_ps,worst_vdd_mv,worst_vss_mv\n")
            for index, row in enumerate(cells):
                handle.write(f"{names[row]},{grid.cell_x[row]:.3f},{cell_y[row]:.3f},{worst_sum[index]:.3f},"
                             f"{worst_sum_time[index]:.1f},{worst_drop[index]:.3f},{worst_rise[index]:.3f}\n")
        if options.trace is not None:
            with open(os.path.join(options.out, "trace.csv"), "w") as handle:
                handle.write("time_ps,vdd_drop_mv,vss_rise_mv\n")
                for now, drop, rise in trace:
                    handle.write(f"{now:.4f},{drop:.6f},{rise:.6f}\n")
        total = np.zeros(instance_count)
        total[cells] = worst_sum
        worst_cell = cells[int(np.argmax(worst_sum))]
        worst_time = float(worst_sum_time[int(np.argmax(worst_sum))])
        map_values = total
        times = {"factor_s": factored - started, "steps_s": stepped - factored}

    worst_value = float(map_values[worst_cell])
    over = int(np.sum(map_values[cells] > budget))
    put("cells_over_budget", over)
    put("worst_sum_percent_of_supply", float(worst_value / (options.vdd * 1e3) * 100))
    put("build_s", built - began)
    for key, value in times.items():
        put(key, value)
    put("run_time_s", time.time() - began)
    verdict = "PASS" if worst_value <= budget else "FAIL"
    put("verdict", verdict)
    with open(os.path.join(options.out, "dynamic_ir.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")

    when = f" at {worst_time:.1f} ps" if worst_time is not None else ""
    summary = [f"worst {worst_value:.1f} mV ({worst_value / (options.vdd * 10):.1f}% of {options.vdd:g} V){when}, "
               f"x {grid.cell_x[worst_cell]:.3f} y {cell_y[worst_cell]:.3f} um",
               f"cell {names[worst_cell]}",
               f"budget {budget:g} mV: {verdict}, {counted(over, 'cell')} over"]
    draw_map(os.path.join(options.out, "dynamic_ir.png"), data, map_values, budget,
             f"{label}  ({'static, average currents' if options.static else 'dynamic'})", summary, worst_cell)

    print("\n".join(line for line in report if line.startswith(("worst_sum", "unknowns", "run_time", "verdict"))))
    if verdict != "PASS":
        fail(f"worst cell {names[worst_cell]} sees {worst_value:.1f} mV (d+r) at "
             f"{where(grid.cell_x[worst_cell], cell_y[worst_cell])}"
             + (f" at {worst_time:.1f} ps" if worst_time is not None else "")
             + f", over the {budget:g} mV budget ({counted(over, 'cell')} over)")


if __name__ == "__main__":
    main()
