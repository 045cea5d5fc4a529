"""Floorplan and scan targets on a placed stage's DEF (openroad -python)."""

import fnmatch
import os
import re
import sys

from openroad import Design, Tech

env = os.environ
stage = env["STAGE"]
failures = []


def check(ok, message):
    print(("PASS " if ok else "FAIL ") + message)
    if not ok:
        failures.append(message)


def words(name):
    return env.get(name, "").split()


def listed(problems):
    return (": " + "; ".join(problems[:5]) + (f" and {len(problems) - 5} more" if len(problems) > 5 else "")
            if problems else "")


# Design
tech = Tech()
tech.readLef(env["TECH_LEF"])
for lef in [env["SC_LEF"]] + words("ADDITIONAL_LEFS"):
    tech.readLef(lef)
for liberty in words("SLOW_LIB_FILES") or words("LIB_FILES"):
    tech.readLiberty(liberty)
design = Design(tech)
design.readDef(os.path.join(env["RESULTS_DIR"], stage + ".def"))
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())
macros = [i for i in insts if i.getMaster().isBlock()]
cells = [i for i in insts if not i.getMaster().isBlock()]
is_top = "TILE_CHANNEL" in env


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


# Outline and utilization
# The tile has its outline ratio and utilization. The top's die is the tile
# row with its end columns, and its strip has no utilization target.
print(f"NOTE die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, core {um(core.dx()):.3f} x {um(core.dy()):.3f} um")
if "OUTLINE_RATIO" in env:
    ratio = die.dx() / die.dy()
    target_ratio = float(env["OUTLINE_RATIO"])
    check(abs(ratio / target_ratio - 1) < 0.005,
          f"outline {um(die.dx()):.2f} x {um(die.dy()):.2f} um, width to height {ratio:.4f} "
          f"(target {target_ratio:.4f})")

filler_patterns = words("FILL_CELLS")
cell_area = sum(i.getMaster().getArea() for i in cells
                if not any(fnmatch.fnmatch(i.getMaster().getName(), p) for p in filler_patterns))
row_area = sum(row.getBBox().area() for row in block.getRows())
if "UTILIZATION_TARGET" in env:
    utilization = 100.0 * cell_area / core.area()
    target = float(env["UTILIZATION_TARGET"])
    if stage.startswith("6_"):
        check(abs(utilization - target) <= 1.0,
              f"utilization {utilization:.1f}% of the core (target {target:.0f}% +-1)")
    else:
        check(utilization <= target,
              f"utilization {utilization:.1f}% of the core, at most {target:.0f}% before routing")
else:
    print(f"NOTE cells {um(um(cell_area)):.1f} um2 on {um(um(row_area)):.1f} um2 of rows "
          f"({100.0 * cell_area / max(row_area, 1):.1f}%)")

# Routing layers
# Signals stay at or below TOP_LAYER_LIMIT, and the supply pins lie on
# SUPPLY_PIN_LAYER alone. Above the limit only the supply may have pins.
layer_order = [layer.getName() for layer in db_tech.getLayers() if layer.getType() == "ROUTING"]
limit = layer_order.index(env["TOP_LAYER_LIMIT"])
check(layer_order.index(env["MIN_ROUTING_LAYER"]) <= layer_order.index(env["MAX_ROUTING_LAYER"]) <= limit,
      f"signal routing on {env['MIN_ROUTING_LAYER']} to {env['MAX_ROUTING_LAYER']} "
      f"(limit {env['TOP_LAYER_LIMIT']})")


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for box in pin_boxes(bterm)}
    check(layers == {env["SUPPLY_PIN_LAYER"]},
          f"supply {net.getName()} has pins on {', '.join(sorted(layers)) or 'no layer'}")

bterms = {plain(b.getName()): b for b in block.getBTerms()
          if b.getSigType() not in ("POWER", "GROUND")}
high_pins = [name for name, bterm in bterms.items()
             if any(layer_order.index(box.getTechLayer().getName()) > limit for box in pin_boxes(bterm))]
check(not high_pins, f"no signal pin above {env['TOP_LAYER_LIMIT']}"
      + listed(high_pins))


# Pins
def bits(entry):
    match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", entry)
    name, low, high = (match.group(1), int(match.group(2)),
                       int(match.group(3) or match.group(2))) if match else (entry, 0, None)
    if name in bterms:
        return [name]
    found = []
    for full in bterms:
        index = re.fullmatch(re.escape(name) + r"\[(\d+)\]", full)
        if index and low <= int(index.group(1)) <= (high if high is not None else 1 << 30):
            found.append((int(index.group(1)), full))
    return [full for _, full in sorted(found)]


def place(name):
    boxes = pin_boxes(bterms[name])
    if not boxes:
        return None
    box = boxes[0]
    return box.getTechLayer().getName(), (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2, box


def edge_pins(names, edge, layers, span=None):
    """Problems of pins that must lie on one edge, on given layers, in plan order and within a span."""
    problems, last = [], None
    for name in names:
        found = place(name)
        if found is None:
            problems.append(f"{name} unplaced")
            continue
        layer, x, y, box = found
        on_edge = {"west": box.xMin() == die.xMin(), "east": box.xMax() == die.xMax(),
                   "south": box.yMin() == die.yMin(), "north": box.yMax() == die.yMax()}[edge]
        if not on_edge or layer not in layers:
            problems.append(f"{name} on {layer} off the {edge} edge" if not on_edge else f"{name} on {layer}")
        along = y if edge in ("west", "east") else x
        if span and not span[0] <= along <= span[1]:
            problems.append(f"{name} at {um(along):.3f} um, outside {um(span[0]):.3f} to {um(span[1]):.3f}")
        if edge == "south" and last is not None and along <= last:
            problems.append(f"{name} out of order")
        last = along
    return problems


planned = set()
if "PIN_PAIRS" in env:
    # Tile: pairs at one height, south pins with the clock at the centre
    offsets = []
    side_layers = set(words("PIN_SIDE_LAYERS"))
    bad_side = []
    for pair in words("PIN_PAIRS"):
        west, east = pair.split(":")
        for west_bit, east_bit in zip(bits(west), bits(east)):
            planned |= {west_bit, east_bit}
            west_place, east_place = place(west_bit), place(east_bit)
            if west_place is None or east_place is None:
                bad_side.append(f"{west_bit}/{east_bit} unplaced")
                continue
            if west_place[3].xMin() != die.xMin() or east_place[3].xMax() != die.xMax():
                bad_side.append(f"{west_bit}/{east_bit} off the side edges")
            if west_place[0] not in side_layers or east_place[0] != west_place[0]:
                bad_side.append(f"{west_bit}/{east_bit} on {west_place[0]}/{east_place[0]}")
            offsets.append(abs(west_place[2] - east_place[2]))
    check(offsets and max(offsets) == 0,
          f"{len(offsets)} west-east pin pairs, largest height offset {um(max(offsets or [0])):.3f} um")
    check(not bad_side, "side pins on their edges and layers" + listed(bad_side))

    south_layer = env["PIN_SOUTH_LAYER"]
    south_names = [env["PIN_CLOCK"]] + [bit for entry in words("PIN_SOUTH_WEST") + words("PIN_SOUTH_EAST")
                                        for bit in bits(entry)]
    planned |= set(south_names)
    bad_south = edge_pins(south_names[1:], "south", {south_layer}) + edge_pins(south_names[:1], "south", {south_layer})
    check(not bad_south, f"{len(south_names)} pins on the south edge on {south_layer}" + listed(bad_south))
    clock = place(env["PIN_CLOCK"])
    pitch = db_tech.findLayer(south_layer).getPitchX()
    centre = (die.xMin() + die.xMax()) // 2
    check(clock is not None and abs(clock[1] - centre) <= 2 * pitch,
          f"clock pin {um(clock[1] - centre):+.3f} um from the south edge's centre" if clock else "clock pin unplaced")

if is_top:
    # Top: west pins over the strip, each stream under its own SRAMs
    def span(srams):
        return (min(s.getBBox().xMin() for s in srams), max(s.getBBox().xMax() for s in srams))

    srams = [m for m in macros if m.getMaster().getName().startswith("fakeram_")]
    store = [s for s in srams if fnmatch.fnmatch(plain(s.getName()), env["COEFFICIENT_STORE"])]
    input_srams = [s for s in srams if s.getMaster().getName() == "fakeram_256x128"]
    output_srams = [s for s in srams if s not in input_srams and s not in store]
    west_names = [bit for entry in words("PIN_WEST") for bit in bits(entry)]
    planned |= set(west_names)
    bad_west = edge_pins(west_names, "west", set(words("PIN_WEST_LAYERS")))
    check(not bad_west, f"{len(west_names)} pins on the west edge on {', '.join(words('PIN_WEST_LAYERS'))}"
          + listed(bad_west))
    for label, entries, group in (("input", "PIN_SOUTH_INPUT", input_srams),
                                  ("output", "PIN_SOUTH_OUTPUT", output_srams)):
        names = [bit for entry in words(entries) for bit in bits(entry)]
        planned |= set(names)
        problems = edge_pins(names, "south", {env["PIN_SOUTH_LAYER"]}, span(group)) if group else ["no SRAMs"]
        check(not problems, f"{len(names)} {label} stream pins on the south edge under the {label} SRAMs, "
              f"in plan order" + listed(problems))

unplanned = sorted(set(bterms) - planned)
check(not unplanned, "every port in the pin plan" + listed(unplanned))

# Macros
# Each master has its own allowed orientations (MASTER:ORIENT,ORIENT), or
# one entry without a master serves all.
allowed = {}
for entry in words("MACRO_ORIENTATION"):
    pattern, _, orients = entry.rpartition(":")
    allowed[pattern or "*"] = orients.split(",")
bad_macros = []
grid = db_tech.getManufacturingGrid()
for index, macro in enumerate(macros):
    box = macro.getBBox()
    name = plain(macro.getName())
    if not macro.isPlaced():
        bad_macros.append(f"{name} unplaced")
        continue
    orients = next((o for p, o in allowed.items() if fnmatch.fnmatch(macro.getMaster().getName(), p)), [])
    if macro.getOrient() not in orients:
        bad_macros.append(f"{name} in {macro.getOrient()}")
    if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax()
            and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
        bad_macros.append(f"{name} outside the die")
    if box.xMin() % grid or box.yMin() % grid:
        bad_macros.append(f"{name} off the manufacturing grid")
    for other in macros[index + 1:]:
        second = other.getBBox()
        if (min(box.xMax(), second.xMax()) > max(box.xMin(), second.xMin())
                and min(box.yMax(), second.yMax()) > max(box.yMin(), second.yMin())):
            bad_macros.append(f"{name} overlaps {plain(other.getName())}")
check(not bad_macros, f"{len(macros)} macros placed in their orientations, inside the die, apart"
      + listed(bad_macros))

if is_top:
    # Tile row: one row in R0, channels and columns, pins on the top's tracks
    tiles = sorted((m for m in macros if m.getMaster().getName() == env["TILE_MASTER"]),
                   key=lambda m: m.getBBox().xMin())
    tile_boxes = [t.getBBox() for t in tiles]
    channel_limit = round(float(env["CHANNEL_LIMIT"]) * dbu)
    column = round(float(env["END_COLUMN"]) * dbu)
    check(len(tiles) == int(env["TILE_COUNT"]) and len({b.yMin() for b in tile_boxes}) == 1
          and all(t.getOrient() == "R0" for t in tiles),
          f"{len(tiles)} tiles in R0 in one row at y {um(tile_boxes[0].yMin()) if tiles else 0:.3f} um")
    gaps = [b.xMin() - a.xMax() for a, b in zip(tile_boxes, tile_boxes[1:])]
    check(gaps and 0 < min(gaps) and max(gaps) <= channel_limit,
          f"channels between tiles {um(min(gaps or [0])):.3f} to {um(max(gaps or [0])):.3f} um "
          f"(at most {um(channel_limit):.2f})")
    strip_top = max(row.getBBox().yMax() for row in block.getRows())
    strip_gap = tile_boxes[0].yMin() - strip_top if tiles else 0
    check(0 < strip_gap <= channel_limit,
          f"channel between the strip's rows and the tiles {um(strip_gap):.3f} um (at most {um(channel_limit):.2f})")
    west_column = tile_boxes[0].xMin() - die.xMin() if tiles else 0
    east_column = die.xMax() - tile_boxes[-1].xMax() if tiles else 0
    check(west_column == column and east_column == column,
          f"die {um(die.dx()):.3f} um wide: the tile row and end columns of {um(west_column):.3f} "
          f"and {um(east_column):.3f} um (plan {um(column):.3f})")
    north = die.yMax() - max(b.yMax() for b in tile_boxes) if tiles else 0
    check(0 <= north <= round(float(env["NORTH_MARGIN"]) * dbu),
          f"die {um(die.dy()):.3f} um tall: tiles {um(north):.3f} um below the north edge "
          f"(at most {env['NORTH_MARGIN']})")
    band = [plain(c.getName()) for c in cells
            if c.isPlaced() and c.getBBox().yMax() > strip_top]
    check(not band, "no cell in the channels, end columns or the tile band" + listed(band))

    off_track = []
    for tile in tiles:
        x0, y0 = tile.getBBox().xMin(), tile.getBBox().yMin()
        for mterm in tile.getMaster().getMTerms():
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    layer = shape.getTechLayer()
                    if layer is None or layer.getType() != "ROUTING":
                        continue
                    track = block.findTrackGrid(layer)
                    horizontal = layer.getDirection() == "HORIZONTAL"
                    lines = track.getGridY() if horizontal else track.getGridX()
                    centre = ((shape.yMin() + shape.yMax()) // 2 + y0 if horizontal
                              else (shape.xMin() + shape.xMax()) // 2 + x0)
                    if mterm.getSigType() not in ("POWER", "GROUND") and centre not in lines:
                        off_track.append(f"{plain(tile.getName())}/{mterm.getName()} on {layer.getName()}")
    check(not off_track, "every tile signal pin on a track of the top" + listed(off_track))

# Port nets
# Every cell on a signal port's net stands within PORT_NET_LIMIT of the pin,
# so that the timing view's lumped pin load holds no long wire. Clock ports
# count once the tree is built, from the 4_ stages on.
limit = round(float(env["PORT_NET_LIMIT"]) * dbu)
clock_ports = set(words("CLOCK_PORTS")) if stage < "4" else set()
far = []
worst = 0
for name, bterm in sorted(bterms.items()):
    net = bterm.getNet()
    boxes = pin_boxes(bterm)
    if name in clock_ports or net is None or not boxes:
        continue
    px = (boxes[0].xMin() + boxes[0].xMax()) // 2
    py = (boxes[0].yMin() + boxes[0].yMax()) // 2
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        distance = abs((box.xMin() + box.xMax()) // 2 - px) + abs((box.yMin() + box.yMax()) // 2 - py)
        worst = max(worst, distance)
        if distance > limit:
            far.append(f"{name} to {plain(iterm.getInst().getName())} {um(distance):.1f} um")
check(not far, f"every port net's cells within {um(limit):.1f} um of the pin (furthest {um(worst):.1f} um)"
      + listed(far))

# Supplies
unpowered = []
for inst in insts:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                unpowered.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
check(not unpowered, f"every supply pin of {len(insts)} instances on its net" + listed(unpowered))
unplaced = [plain(i.getName()) for i in insts if not i.isPlaced()]
check(not unplaced, "every instance placed" + listed(unplaced))

# Scan
# Every flop is a scan flop, in exactly one chain from scan_in[i] to
# scan_out[i]. At the top a chain also passes through a tile, from one of
# its scan_in pins to the scan_out pin of the same index.
gate_patterns = words("CLOCK_GATE_CELLS")
flops = [i for i in cells if design.isSequential(i.getMaster())
         and not any(fnmatch.fnmatch(i.getMaster().getName(), p) for p in gate_patterns)]
scan_in_pin, scan_enable_pin = env["SCAN_DATA_PIN"], env["SCAN_ENABLE_PIN"]
plain_flops = [plain(f.getName()) for f in flops if f.findITerm(scan_in_pin) is None]
check(not plain_flops, f"{len(flops)} flops, all scan flops" + listed(plain_flops))


def follow(net, seen, end):
    """Scan inputs, and the chain's scan output, that a net reaches through buffers and inverters.

    Timing repair may rebuild a flop's fan-out so that the next scan input
    hangs behind an inverter pair.
    """
    ends = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        pin = iterm.getMTerm().getName()
        if pin == scan_in_pin and inst in flop_set:
            ends.append((inst, None))
        elif inst.getMaster().isBlock() and re.fullmatch(r"scan_in\[\d+\]", pin):
            ends.append((inst, pin.replace("scan_in", "scan_out")))
        elif (design.isBuffer(inst.getMaster()) or design.isInverter(inst.getMaster())) and inst not in seen:
            seen.add(inst)
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    ends += follow(out.getNet(), seen, end)
    ends += [(bterm, None) for bterm in net.getBTerms() if bterm == end]
    return ends


flop_set = set(flops)
chained = set()
tile_chains = set()
chain_ends = []
for chain in range(int(env["SCAN_CHAINS"])):
    start = bterms.get(f"scan_in[{chain}]")
    end = bterms.get(f"scan_out[{chain}]")
    net, length, passes, note = start.getNet() if start else None, 0, 0, "no scan_in port"
    last = None
    while net is not None:
        ends = follow(net, set(), end)
        if len(ends) != 1:
            note = f"{len(ends)} ends after {plain(net.getName())}"
            break
        member, exit_pin = ends[0]
        if member == end:
            note = None
            break
        last = (member, exit_pin)
        if (member, exit_pin) in chained or (member, exit_pin) in tile_chains:
            note = f"{plain(member.getName())} twice"
            break
        if exit_pin:
            tile_chains.add((member, exit_pin))
            passes += 1
            net = member.findITerm(exit_pin).getNet()
        else:
            chained.add((member, None))
            length += 1
            net = next((i.getNet() for i in member.getITerms() if i.isOutputSignal()), None)
    if last and not last[1]:
        chain_ends.append(last)
    check(note is None, f"scan chain {chain} from scan_in[{chain}] to scan_out[{chain}], {length} flops"
          + (f" and {passes} tile chains" if passes else "") + (f", then {note}" if note else ""))
check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} flops in a chain")
sync_ends = [plain(member.getName()) for member, _ in chain_ends
             if fnmatch.fnmatch(plain(member.getName()), env.get("SYNC_FIRST_STAGE", ""))]
check(not sync_ends, "no chain ends on a synchronizer's first stage" + listed(sync_ends))
if is_top:
    expected = sum(len([m for m in t.getMaster().getMTerms() if re.fullmatch(r"scan_in\[\d+\]", m.getName())])
                   for t in macros if t.getMaster().getName() == env["TILE_MASTER"])
    check(len(tile_chains) == expected, f"{len(tile_chains)} of {expected} tile chains in a top chain")

# The enable tree may hold inverter pairs, so the polarity of each net counts.
enable_nets = {}
pending = [(bterms[env["SCAN_ENABLE_PORT"]].getNet(), 0)]
while pending:
    net, inverted = pending.pop()
    if net is None or net in enable_nets:
        continue
    enable_nets[net] = inverted
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if iterm.isInputSignal() and (design.isBuffer(master) or design.isInverter(master)):
            flip = inverted ^ design.isInverter(master)
            pending += [(out.getNet(), flip) for out in iterm.getInst().getITerms() if out.isOutputSignal()]
unenabled = [plain(f.getName()) for f in flops
             if f.findITerm(scan_enable_pin) is None
             or enable_nets.get(f.findITerm(scan_enable_pin).getNet()) != 0]
check(not unenabled, f"every scan enable pin on {env['SCAN_ENABLE_PORT']}, through a tree of {len(enable_nets) - 1} nets"
      + listed(unenabled))

print(f"CHECK {stage}: {len(failures)} failed")
sys.exit(1 if failures else 0)
