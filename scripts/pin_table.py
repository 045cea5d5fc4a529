#!/usr/bin/env python3
"""Pin table of a block's abstract: side, order along the side, layer and centre."""

import argparse
import csv
import re
import sys


def read_macro(path):
    """Name, size and signal pins of the one macro in an abstract."""
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        sys.exit(f"{path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    if not size:
        sys.exit(f"{path}: {name} has no size")
    width, height = (float(value) for value in size.groups())
    pins = []
    for pin, text in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", text):
            continue
        direction = re.search(r"DIRECTION (\S+)", text)
        layer = re.search(r"LAYER (\S+)", text)
        rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", text)
        if not (direction and layer and rect):
            sys.exit(f"{path}: pin {pin} has no direction, layer or shape")
        x0, y0, x1, y1 = (float(value) for value in rect.groups())
        pins.append((pin, direction.group(1).lower(), layer.group(1), (x0 + x1) / 2, (y0 + y1) / 2))
    if not pins:
        sys.exit(f"{path}: {name} has no signal pins")
    return name, width, height, pins


def side_of(x, y, width, height):
    """The edge nearest to a pin centre."""
    distances = {"south": y, "north": height - y, "west": x, "east": width - x}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    name, width, height, pins = read_macro(args.lef)
    rows = []
    for pin, direction, layer, x, y in pins:
        side = side_of(x, y, width, height)
        along = x if side in ("south", "north") else y
        rows.append((side, along, pin, direction, layer, x, y))

    # South and north from west to east, west and east from south to north
    side_rank = {"south": 0, "west": 1, "north": 2, "east": 3}
    rows.sort(key=lambda row: (side_rank[row[0]], row[1], row[2]))
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["side", "index", "pin", "direction", "layer", "x_um", "y_um"])
        index = {}
        for side, _, pin, direction, layer, x, y in rows:
            index[side] = index.get(side, -1) + 1
            writer.writerow([side, index[side], pin, direction, layer, f"{x:.3f}", f"{y:.3f}"])
    counts = ", ".join(f"{side} {index[side] + 1}" for side in side_rank if side in index)
    print(f"{name}: {len(rows)} signal pins ({counts}) in {args.output}")


if __name__ == "__main__":
    main()
