#!/usr/bin/env python3
"""Offsets of the tiles' neighbour pins as the top's floorplan places them."""

import argparse
import re
import sys


def read_lef_macro(path, master, scale):
    """Size and signal pins of one macro, in the DEF's units: {pin: (layer, x0, y0, x1, y1)}."""
    text = open(path).read()
    body = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.M | re.S)
    if not body:
        sys.exit(f"{path} has no macro {master}")
    body = body.group(1)
    width, height = (round(float(value) * scale) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin):
            continue
        layer = re.search(r"LAYER (\S+)", pin).group(1)
        rect = [round(float(value) * scale) for value in re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin).groups()]
        pins[name] = (layer, *rect)
    return width, height, pins


def read_def(path):
    """Units, components, tracks and nets of the top's DEF."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for statement in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if found:
            name, master, x, y, orientation = found.groups()
            components[name] = (master, int(x), int(y), orientation)
    tracks = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
        tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for net in re.split(r";\s*$", section.group(1) if section else "", flags=re.M):
        head = re.match(r"\s*-\s+(\S+)", net)
        if head:
            nets[head.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net.split("+")[0])
    return units, components, tracks, nets


def placed(component, width, height, rect):
    """A rectangle of the macro in the top's coordinates."""
    _, x, y, orientation = component
    x0, y0, x1, y1 = rect
    if orientation in ("N", "R0"):
        box = (x0, y0, x1, y1)
    elif orientation in ("FN", "MY"):
        box = (width - x1, y0, width - x0, y1)
    elif orientation in ("FS", "MX"):
        box = (x0, height - y1, x1, height - y0)
    elif orientation in ("S", "R180"):
        box = (width - x1, height - y1, width - x0, height - y0)
    else:
        sys.exit(f"orientation {orientation} is not handled")
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def track_offset(tracks, layer, axis, centre):
    """Distance from a centre line to the nearest track of a layer."""
    best = None
    for start, count, step in tracks.get((layer, axis), []):
        index = min(max(round((centre - start) / step), 0), count - 1)
        offset = centre - (start + index * step)
        if best is None or abs(offset) < abs(best):
            best = offset
    if best is None:
        sys.exit(f"the top has no {axis} tracks on {layer}")
    return best


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the top's floorplan or later DEF")
    parser.add_argument("--lef", required=True, help="the tile's abstract")
    parser.add_argument("--master", default="phasmid_tile")
    arguments = parser.parse_args()

    units, components, tracks, nets = read_def(arguments.def_file)
    width, height, pins = read_lef_macro(arguments.lef, arguments.master, units)
    tiles = sorted((name for name, component in components.items() if component[0] == arguments.master),
                   key=lambda name: components[name][1])
    if len(tiles) < 2:
        sys.exit(f"the DEF places {len(tiles)} {arguments.master}")
    west_pins = {pin for pin, (_, x0, _, _, _) in pins.items() if x0 == 0}
    east_pins = {pin for pin, (_, _, _, x1, _) in pins.items() if x1 == width}

    def centre(tile, pin):
        layer, *rect = pins[pin]
        x0, y0, x1, y1 = placed(components[tile], width, height, rect)
        return layer, (x0 + x1) // 2, (y0 + y1) // 2

    def side(tile, pin):
        _, x, _ = centre(tile, pin)
        return "west" if x < components[tile][1] + width // 2 else "east"

    rows, failures = [], 0

    # Pairs between tiles
    # A net that joins an edge pin of one tile to an edge pin of another is a
    # pair. Its offset is the difference of the two heights, and both pins
    # must be on one layer, east side to west side.
    partnered = set()
    for net, terminals in sorted(nets.items()):
        edge = [(tile.replace("\\", ""), tile, pin) for tile, pin in terminals
                if tile in components and components[tile][0] == arguments.master and pin in west_pins | east_pins]
        if len(edge) != 2 or edge[0][1] == edge[1][1]:
            continue
        (label_a, tile_a, pin_a), (label_b, tile_b, pin_b) = sorted(edge, key=lambda entry: components[entry[1]][1])
        layer_a, _, y_a = centre(tile_a, pin_a)
        layer_b, _, y_b = centre(tile_b, pin_b)
        ok = y_a == y_b and layer_a == layer_b and side(tile_a, pin_a) == "east" and side(tile_b, pin_b) == "west"
        failures += not ok
        partnered |= {(tile_a, pin_a), (tile_b, pin_b)}
        rows.append((f"{label_a}/{pin_a}", f"{label_b}/{pin_b}", f"{layer_a}:{layer_b}", y_a - y_b, "ok" if ok else "FAIL"))

    # Edge pins without a partner, other than those facing the columns
    for index, tile in enumerate(tiles):
        for pin in sorted(west_pins | east_pins):
            outer = (index == 0 and side(tile, pin) == "west") or (index == len(tiles) - 1 and side(tile, pin) == "east")
            if not outer and (tile, pin) not in partnered:
                failures += 1
                rows.append((f"{tile.replace(chr(92), '')}/{pin}", "(no partner)", pins[pin][0], "-", "FAIL"))

    # Pins facing the end columns
    # The westmost tile's west pins and the eastmost tile's east pins are
    # reached from the columns along their own layer, so each must sit on a
    # routing track of the top. The offset is the distance to the nearest one.
    for tile, chosen in ((tiles[0], "west"), (tiles[-1], "east")):
        for pin in sorted(west_pins | east_pins):
            if side(tile, pin) != chosen:
                continue
            layer, _, y = centre(tile, pin)
            offset = track_offset(tracks, layer, "Y", y)
            ok = offset == 0
            failures += not ok
            rows.append((f"{tile.replace(chr(92), '')}/{pin}", f"{chosen} column track", layer, offset, "ok" if ok else "FAIL"))

    print(f"{'pin':48} {'neighbour':48} {'layers':8} {'offset_nm':>9}  result")
    for pin, neighbour, layers, offset, result in rows:
        shown = offset if offset == "-" else offset * 1000 // units
        print(f"{pin:48} {neighbour:48} {layers:8} {shown!s:>9}  {result}")
    pairs = sum(1 for row in rows if "column" not in row[1] and row[1] != "(no partner)")
    columns = sum(1 for row in rows if "column" in row[1])
    worst = max((abs(row[3]) for row in rows if row[3] != "-"), default=0)
    print(f"FIGURE tile_pairs {pairs}")
    print(f"FIGURE column_pins {columns}")
    print(f"FIGURE worst_offset_nm {worst * 1000 // units}")
    print(f"FIGURE misaligned {failures}")
    print("ALIGNMENT PASS" if not failures else "ALIGNMENT FAIL")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
