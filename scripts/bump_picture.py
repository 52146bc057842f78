#!/usr/bin/env python3
# ==============================================================
# bump_picture.py
# Picture of the bump map over the top's floorplan
# ==============================================================

# Usage: python3 scripts/bump_picture.py BUMPS.csv PAD TOP.def GRID.def SLICE.lef OUT.png
# The bump map is the one that power/make_bumps.tcl generates from the die
# size. TOP.def gives the die and the slices' places, GRID.def the M9 straps.

import csv
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {
    "die": 0x404040,
    "slice": 0x8c9eb0,
    "strap_VDD": 0xe6a1a1,
    "strap_VSS": 0xa1b6e6,
    "bump_VDD": 0xc0392b,
    "bump_VSS": 0x1f4e9c,
    "text": 0x000000,
}

ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_bumps(path):
    with open(path) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    return list(csv.DictReader(rows))


def read_floorplan(path):
    units, die, slices = 1000.0, None, []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            else:
                match = re.match(r"\s*- (\S+) lsq_slice \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, x, y, orientation = match.groups()
                    slices.append((name, float(x) / units, float(y) / units, orientation))
            if line.startswith("END COMPONENTS"):
                break
    return die, slices


def read_straps(path):
    units, net, straps, inside = 1000.0, None, [], False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(words[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside and words[:1] == ["-"]:
                net = words[1]
            elif inside and "M9" in words and "STRIPE" in words:
                width = float(words[words.index("M9") + 1]) / units
                points = [float(value) / units for value in re.findall(r"-?\d+(?:\.\d+)?", line.split("STRIPE")[1])]
                if len(points) >= 4 and width > 0:
                    straps.append((net, points[0], points[1], points[3], width))
    return straps


def label_height(bottom, top, rows, pad):
    # Lowest point of the widest band free of bump pads, so that a label
    # is not hidden under a pad
    edges = sorted([bottom, top] + [y + side * pad / 2 for y in rows for side in (-1, 1)])
    free = []
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        if bottom <= middle <= top and all(abs(middle - y) > pad / 2 for y in rows):
            free.append((high - low, low))
    return max(free)[1] + 2


def slice_size(path):
    match = re.search(r"MACRO lsq_slice.*?SIZE\s+(\S+)\s+BY\s+(\S+)", open(path).read(), re.S)
    return float(match.group(1)), float(match.group(2))


def main():
    if len(sys.argv) != 7:
        raise SystemExit("usage: bump_picture.py BUMPS.csv PAD TOP.def GRID.def SLICE.lef OUT.png")
    bump_path, pad, top_def, grid_def, slice_lef, out_path = sys.argv[1:]
    pad = float(pad)

    bumps = read_bumps(bump_path)
    die, slices = read_floorplan(top_def)
    straps = read_straps(grid_def)
    slice_width, slice_height = slice_size(slice_lef)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lsq_top_bumps")
    layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(COLORS)}

    # Die and slices
    x1, y1, x2, y2 = die
    rows = sorted({float(bump["y_um"]) for bump in bumps})
    top.shapes(layers["die"]).insert(db.DBox(x1, y1, x2, y2))
    for name, x, y, orientation in slices:
        top.shapes(layers["slice"]).insert(db.DBox(x, y, x + slice_width, y + slice_height))
        label = f"{name} ({ORIENTATIONS.get(orientation, orientation)})"
        label_y = label_height(y, y + slice_height, rows, pad)
        top.shapes(layers["text"]).insert(db.DText(label, db.DTrans(x + 4, label_y)))

    # M9 straps
    for net, x, start, end, width in straps:
        layer = layers.get(f"strap_{net}")
        if layer is not None:
            top.shapes(layer).insert(db.DBox(x - width / 2, min(start, end), x + width / 2, max(start, end)))

    # Bumps
    counts = {"VDD": 0, "VSS": 0}
    for bump in bumps:
        x, y, net = float(bump["x_um"]), float(bump["y_um"]), bump["net"]
        counts[net] += 1
        top.shapes(layers[f"bump_{net}"]).insert(db.DBox(x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2))

    # Key and caption below the die
    key_y = y1 - 16
    for offset, net in ((0, "VDD"), (40, "VSS")):
        top.shapes(layers[f"bump_{net}"]).insert(db.DBox(x1 + offset, key_y, x1 + offset + 8, key_y + 8))
        top.shapes(layers["text"]).insert(db.DText(net, db.DTrans(x1 + offset + 11, key_y + 1)))
    caption = (f"lsq_top {x2 - x1:g} x {y2 - y1:g} um, {counts['VDD']} VDD and {counts['VSS']} VSS bumps, "
               f"pads {pad:g} um, on the M9 straps, from {bump_path}")
    top.shapes(layers["text"]).insert(db.DText(caption, db.DTrans(x1 + 90, key_y + 1)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "0")
    view.set_config("default-text-size", "6")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "false")
    view.show_layout(layout, False)
    view.max_hier()

    # Layer colours and fills
    solid, hatched, empty = 0, 5, 1
    styles = {
        "die": (empty, 3), "slice": (hatched, 1), "strap_VDD": (solid, 0), "strap_VSS": (solid, 0),
        "bump_VDD": (solid, 1), "bump_VSS": (solid, 1), "text": (solid, 0),
    }
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        name = layout.get_info(properties.layer_index()).name
        pattern, frame_width = styles[name]
        properties.fill_color = COLORS[name]
        properties.frame_color = COLORS[name]
        properties.dither_pattern = pattern
        properties.width = frame_width
        view.set_layer_properties(node, properties)
        node.next()

    margin = 20
    area = db.DBox(x1 - margin, y1 - margin - 16, x2 + margin, y2 + margin)
    view.save_image_with_options(out_path, 2000, int(2000 * area.height() / area.width()), 0, 0, 0, area, False)
    print(f"bump_picture: {len(bumps)} bumps, {len(slices)} slices, {len(straps)} M9 straps in {out_path}")


if __name__ == "__main__":
    main()
