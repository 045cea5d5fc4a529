#!/usr/bin/env python3
"""Clock skew, insertion delay and tile clock pin balance from the flat timing sessions."""

import argparse
import collections
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("arrivals", nargs="+", help="arrivals.tsv of each mode and corner")
parser.add_argument("--clocks", nargs="+", required=True, help="clocks held to the limits")
parser.add_argument("--max-skew", type=float, required=True, help="ps")
parser.add_argument("--max-insertion", type=float, required=True, help="ps, late derate included")
parser.add_argument("--max-neighbour", type=float, required=True, help="ps between neighbouring tile clock pins")
arguments = parser.parse_args()

failures = 0


def judge(ok, message):
    global failures
    print(("PASS " if ok else "FAIL ") + message)
    failures += not ok


def level(pin):
    return pin.split("/")[0] if pin.startswith("u_tile") else "top"


for path in arguments.arrivals:
    session = os.path.basename(os.path.dirname(os.path.abspath(path)))
    try:
        rows = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    except OSError as error:
        judge(False, f"{session}: {error}")
        continue

    sources, registers, tile_pins, neighbours = {}, collections.defaultdict(dict), {}, []
    for row in rows:
        kind = row[0]
        if kind == "source":
            sources[row[1]] = float(row[4])
        elif kind == "register":
            registers[row[1]][row[2]] = (float(row[3]), float(row[4]))
        elif kind == "tile_pin":
            tile_pins.setdefault(row[1], (float(row[3]), float(row[4]), row[2]))
        elif kind == "neighbour":
            neighbours.append((row[1], row[2]))
    if not registers:
        judge(False, f"{session}: no register arrivals in {path}")
        continue
    for clock in arguments.clocks:
        if clock not in registers:
            judge(False, f"{session}: no register arrivals of {clock}")

    # Skew is read on the nominal arrival, midway between early and late,
    # because the flat sessions already time the 5% derates as variation.
    # Insertion counts from the clock port to the latest derated arrival.
    for clock, pins in sorted(registers.items()):
        if clock not in sources:
            judge(False, f"{session} {clock}: no arrival at the clock's port")
            continue
        nominal = {pin: (early + late) / 2 for pin, (early, late) in pins.items()}
        earliest = min(nominal, key=nominal.get)
        latest = max(nominal, key=nominal.get)
        skew = nominal[latest] - nominal[earliest]
        furthest = max(pins, key=lambda pin: pins[pin][1])
        insertion = pins[furthest][1] - sources[clock]
        print(f"FIGURE {session}_{clock}_skew_ps {skew:.1f}")
        print(f"FIGURE {session}_{clock}_insertion_ps {insertion:.1f}")
        skew_text = f"{session} {clock}: skew {skew:.1f} ps over {len(pins):,} registers, {earliest} to {latest}"
        insertion_text = f"{session} {clock}: insertion delay {insertion:.1f} ps to {furthest}"
        if clock in arguments.clocks:
            judge(skew <= arguments.max_skew, f"{skew_text} (at most {arguments.max_skew:g})")
            judge(insertion <= arguments.max_insertion, f"{insertion_text} (at most {arguments.max_insertion:g})")
        else:
            print(f"NOTE {skew_text}")
            print(f"NOTE {insertion_text}")

        tile_times = [time for pin, time in nominal.items() if level(pin) != "top"]
        top_times = [time for pin, time in nominal.items() if level(pin) == "top"]
        for name, times in (("top", top_times), ("tile", tile_times)):
            if times:
                print(f"NOTE {session} {clock}: {len(times):,} {name} registers at {min(times):.1f} to "
                      f"{max(times):.1f} ps")

    # A tile's clock pin is read at the input that its clock net reaches.
    if tile_pins:
        pins_nominal = {tile: (early + late) / 2 for tile, (early, late, _) in tile_pins.items()}
        inside = [max(late for reg, (_, late) in registers[clock].items() if level(reg) == tile) - tile_pins[tile][1]
                  for clock in arguments.clocks if clock in registers for tile in tile_pins
                  if any(level(reg) == tile for reg in registers[clock])]
        print(f"NOTE {session}: {len(tile_pins)} tile clock pins at {min(pins_nominal.values()):.1f} to "
              f"{max(pins_nominal.values()):.1f} ps, and up to {max(inside, default=0):.1f} ps more to a "
              f"tile's latest register")
    if len(neighbours) + 1 != len(tile_pins):
        judge(False, f"{session}: {len(neighbours)} neighbour pairs for {len(tile_pins)} tile clock pins")
    gaps = {}
    for west, east in neighbours:
        if west not in tile_pins or east not in tile_pins:
            judge(False, f"{session}: no clock pin arrival of {west} or {east}")
            continue
        gaps[(west, east)] = abs(pins_nominal[west] - pins_nominal[east])
    for (west, east), gap in sorted(gaps.items()):
        if gap > arguments.max_neighbour:
            judge(False, f"{session}: clock pins of {west} and {east} {gap:.1f} ps apart "
                  f"(at most {arguments.max_neighbour:g})")
    if gaps:
        (west, east), worst = max(gaps.items(), key=lambda item: item[1])
        print(f"FIGURE {session}_neighbour_clock_pins_ps {worst:.1f}")
        if worst <= arguments.max_neighbour:
            judge(True, f"{session}: {len(gaps)} neighbouring tile clock pin pairs at most {worst:.1f} ps apart, "
                  f"{west} and {east} (at most {arguments.max_neighbour:g})")

print(f"CHECK clock balance: {failures} failed")
sys.exit(1 if failures else 0)
