#!/usr/bin/env python3
"""Congestion of a global route by region, from its routing guides.

Every guide box of a net on a signal layer counts one track in each gcell
it covers. A gcell's capacity on a layer is the tracks that cross it, less
the layer's adjustment, and none on the layers that a macro blocks over
the macro. Tiles of --tile um sum demand and capacity over the signal
layers. It writes the tiles as a table, a picture (blue empty, red full,
white over, with a legend of scale, tile and layers), and a summary by band of the floorplan and by fifth of the
width, with the share of gcells over capacity on each layer. A guide file
without boxes, an unknown layer, or a DEF without die or macros stops it.
"""
import argparse
import re
import subprocess
import sys

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
MACRO_LAYERS = ("M2", "M3", "M4")           # the SRAM and table abstracts obstruct M1 to M4


def fail(message):
    sys.exit(f"CONGESTION MAP FAILED: {message}")


def read_def(path, sizes):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M)
    if not units or not die:
        fail(f"{path} has no UNITS or DIEAREA")
    scale = float(units.group(1))
    macros = []
    for master, x, y, orient in re.findall(r"^\s*- \S+ (\S+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text, re.M):
        if master in sizes:
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            macros.append((int(x) / scale, int(y) / scale, int(x) / scale + w, int(y) / scale + h))
    if not macros:
        fail(f"{path} places none of the macros {', '.join(sizes)}")
    return scale, int(die.group(3)) / scale, int(die.group(4)) / scale, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("--macro", action="append", required=True, metavar="NAME:W:H", help="macro master and size, um")
    parser.add_argument("--adjust", action="append", default=[], metavar="LAYER=CUT", help="capacity cut of a layer")
    parser.add_argument("--bands", required=True, help="y of the band edges, um, comma-separated, south to north")
    parser.add_argument("--tile", type=float, default=5.0)
    parser.add_argument("--label", required=True, help="what the guides are, for the headers")
    parser.add_argument("--out", required=True, help="summary file")
    parser.add_argument("--tiles", required=True, help="table of tiles")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    sizes = {}
    for item in args.macro:
        name, w, h = item.split(":")
        sizes[name] = (float(w), float(h))
    adjust = {layer: 0.0 for layer in PITCH}
    for item in args.adjust:
        layer, cut = item.split("=")
        for one in expand(layer):
            adjust[one] = float(cut)
    scale, width, height, macros = read_def(args.def_file, sizes)

    demand = {layer: [] for layer in PITCH}
    gcell = None
    boxes = 0
    with open(args.guide) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                continue
            layer = fields[4]
            if layer == "M1":
                continue
            if layer not in PITCH:
                fail(f"guide box on {layer}, which is no signal layer here")
            x0, y0, x1, y1 = (int(value) for value in fields[:4])
            if gcell is None or min(x1 - x0, y1 - y0) < gcell:
                gcell = min(x1 - x0, y1 - y0)
            boxes += 1
            demand[layer].append((x0, y0, x1, y1))
    if not boxes:
        fail(f"{args.guide} holds no guide box")
    # Boxes are in database units; a gcell is the smallest side of a box.
    size = gcell / scale
    columns = int(round(width / size)) + 1
    rows = int(round(height / size)) + 1
    use = {layer: {} for layer in PITCH}
    for layer, spans in demand.items():
        grid = use[layer]
        for x0, y0, x1, y1 in spans:
            for gx in range(x0 // gcell, max(x0 // gcell + 1, x1 // gcell)):
                for gy in range(y0 // gcell, max(y0 // gcell + 1, y1 // gcell)):
                    grid[(gx, gy)] = grid.get((gx, gy), 0) + 1

    def under_macro(gx, gy):
        x, y = (gx + 0.5) * size, (gy + 0.5) * size
        return any(m[0] <= x < m[2] and m[1] <= y < m[3] for m in macros)

    macro_cells = {(gx, gy) for gx in range(columns) for gy in range(rows) if under_macro(gx, gy)}
    capacity = {layer: size / PITCH[layer] * (1.0 - adjust[layer]) for layer in PITCH}

    # TILES
    per_tile = max(1, int(round(args.tile / size)))
    tile_columns = (columns + per_tile - 1) // per_tile
    tile_rows = (rows + per_tile - 1) // per_tile
    tile_use = [[0.0] * tile_columns for _ in range(tile_rows)]
    tile_cap = [[0.0] * tile_columns for _ in range(tile_rows)]
    for gx in range(columns):
        for gy in range(rows):
            tx, ty = gx // per_tile, gy // per_tile
            blocked = (gx, gy) in macro_cells
            for layer in PITCH:
                if not (layer in MACRO_LAYERS and blocked):
                    tile_cap[ty][tx] += capacity[layer]
                tile_use[ty][tx] += use[layer].get((gx, gy), 0)

    bands = [float(value) for value in args.bands.split(",")]
    names = ["south", "read row", "middle", "write row", "north"]
    if len(bands) != len(names) + 1:
        fail(f"--bands gives {len(bands)} edges, not {len(names) + 1}")
    fifths = 5
    region_use = {}
    region_cap = {}
    for ty in range(tile_rows):
        for tx in range(tile_columns):
            y = (ty + 0.5) * per_tile * size
            x = (tx + 0.5) * per_tile * size
            band = next((i for i in range(len(names)) if y < bands[i + 1]), len(names) - 1)
            fifth = min(fifths - 1, int(x / width * fifths))
            key = (band, fifth)
            region_use[key] = region_use.get(key, 0.0) + tile_use[ty][tx]
            region_cap[key] = region_cap.get(key, 0.0) + tile_cap[ty][tx]

    with open(args.tiles, "w") as handle:
        handle.write(f"# tiles of {per_tile * size:.2f} um from {args.label}: x0_um, y0_um, demand, capacity (tracks over M2 to M7)\n")
        for ty in range(tile_rows):
            for tx in range(tile_columns):
                handle.write(f"{tx * per_tile * size:.2f},{ty * per_tile * size:.2f},{tile_use[ty][tx]:.0f},{tile_cap[ty][tx]:.0f}\n")

    with open(args.out, "w") as handle:
        handle.write(f"# congestion of {args.label}\n")
        handle.write(f"gcell_um {size:.3f}\n")
        handle.write(f"guide_boxes {boxes}\n")
        total_use = sum(sum(row) for row in tile_use)
        total_cap = sum(sum(row) for row in tile_cap)
        handle.write(f"use_pct_all {100.0 * total_use / total_cap:.1f}\n")
        handle.write("# demand over capacity by band (rows) and fifth of the width (columns), west to east\n")
        for band in reversed(range(len(names))):
            cells = [f"{100.0 * region_use.get((band, f), 0) / region_cap[(band, f)]:5.1f}%" if region_cap.get((band, f)) else "   - " for f in range(fifths)]
            handle.write(f"{names[band]:<10} " + " ".join(cells) + "\n")
        ranked = sorted(((tile_use[ty][tx] / tile_cap[ty][tx], tx, ty) for ty in range(tile_rows) for tx in range(tile_columns)
                         if tile_cap[ty][tx] > 0), reverse=True)[:8]
        handle.write("# fullest tiles: x0_um y0_um use\n")
        for share, tx, ty in ranked:
            handle.write(f"tile {tx * per_tile * size:7.2f} {ty * per_tile * size:7.2f} {100.0 * share:5.1f}%\n")

    # PICTURE
    # The map takes at least 640 pixels of width, and a legend strip below it
    # gives the scale, the tile and the layers counted.
    pixels = max(8, 640 // tile_columns)
    out_w, map_h = tile_columns * pixels, tile_rows * pixels
    legend_h = 96
    out_h = map_h + legend_h
    data = bytearray()
    for py in range(map_h):
        ty = tile_rows - 1 - py // pixels
        for px in range(out_w):
            tx = px // pixels
            cap = tile_cap[ty][tx]
            share = tile_use[ty][tx] / cap if cap > 0 else 0.0
            if share > 1.0:
                data += bytes((255, 255, 255))
            else:
                data += bytes((int(255 * share), 0, int(255 * (1.0 - share))))
    bar_x, bar_y, bar_w, bar_h = 12, map_h + 12, 256, 14
    box_x = bar_x + bar_w + 40
    for py in range(map_h, out_h):
        for px in range(out_w):
            colour = (235, 235, 235)
            if bar_y <= py < bar_y + bar_h:
                if bar_x <= px < bar_x + bar_w:
                    share = (px - bar_x) / (bar_w - 1)
                    colour = (int(255 * share), 0, int(255 * (1.0 - share)))
                elif box_x <= px < box_x + bar_h:
                    edge = px in (box_x, box_x + bar_h - 1) or py in (bar_y, bar_y + bar_h - 1)
                    colour = (0, 0, 0) if edge else (255, 255, 255)
            data += bytes(colour)
    tile_um = per_tile * size
    layers = "-".join((min(PITCH), max(PITCH)))
    texts = [
        (bar_x - 4, bar_y + bar_h + 14, "0%"),
        (bar_x + bar_w // 2 - 12, bar_y + bar_h + 14, "50%"),
        (bar_x + bar_w - 24, bar_y + bar_h + 14, "100%"),
        (box_x + bar_h + 6, bar_y + 12, "over 100%"),
        (bar_x, bar_y + bar_h + 34, f"Demand over capacity of {layers} in {tile_um:.1f} um tiles, {args.label}."),
        (bar_x, bar_y + bar_h + 52, f"Capacity: tracks less the layer adjustments, none on {'-'.join((MACRO_LAYERS[0], MACRO_LAYERS[-1]))} over macros."),
    ]
    ppm = args.png + ".ppm"
    with open(ppm, "wb") as handle:
        handle.write(f"P6 {out_w} {out_h} 255\n".encode() + bytes(data))
    command = ["convert", ppm, "-font", "DejaVu-Sans", "-pointsize", "12", "-fill", "black"]
    for x, y, text in texts:
        command += ["-annotate", f"+{x}+{y}", text]
    subprocess.run(command + [args.png], check=True)
    subprocess.run(["rm", "-f", ppm], check=True)
    print(open(args.out).read(), end="")


def expand(layers):
    match = re.fullmatch(r"M(\d)-M(\d)", layers)
    if match:
        return [f"M{i}" for i in range(int(match.group(1)), int(match.group(2)) + 1)]
    return [layers]


if __name__ == "__main__":
    main()
