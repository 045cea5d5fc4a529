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
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
insts = list(block.getInsts())


def um(value):
    return value / dbu


def plain(name):
    return name.replace("\\", "")


# Outline and utilization
ratio = die.dx() / die.dy()
target_ratio = float(env["OUTLINE_RATIO"])
check(abs(ratio / target_ratio - 1) < 0.005,
      f"outline {um(die.dx()):.2f} x {um(die.dy()):.2f} um, width to height {ratio:.4f} "
      f"(target {target_ratio:.4f})")

filler_patterns = words("FILL_CELLS")
cell_area = sum(i.getMaster().getArea() for i in insts
                if not any(fnmatch.fnmatch(i.getMaster().getName(), p) for p in filler_patterns))
utilization = 100.0 * cell_area / core.area()
target = float(env["UTILIZATION_TARGET"])
if stage.startswith("6_"):
    check(abs(utilization - target) <= 1.0,
          f"utilization {utilization:.1f}% of the core (target {target:.0f}% +-1)")
else:
    check(utilization <= target,
          f"utilization {utilization:.1f}% of the core, at most {target:.0f}% before routing")

# Routing layers
layer_order = [layer.getName() for layer in tech.getDB().getTech().getLayers()
               if layer.getType() == "ROUTING"]
top_layer = env["MAX_ROUTING_LAYER"]
check(layer_order.index(top_layer) <= layer_order.index(env["TOP_LAYER_LIMIT"]),
      f"signal routing up to {top_layer} (limit {env['TOP_LAYER_LIMIT']})")


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for box in pin_boxes(bterm)}
    check(layers == {env["SUPPLY_PIN_LAYER"]},
          f"supply {net.getName()} has pins on {', '.join(sorted(layers)) or 'no layer'}")

# Pins: pairs at one height, south pins with the clock at the centre
bterms = {plain(b.getName()): b for b in block.getBTerms()
          if b.getSigType() not in ("POWER", "GROUND")}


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


offsets = []
side_layers = set(words("PIN_SIDE_LAYERS"))
bad_side = []
for pair in words("PIN_PAIRS"):
    west, east = pair.split(":")
    for west_bit, east_bit in zip(bits(west), bits(east)):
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
check(not bad_side, "side pins on their edges and layers" + (": " + "; ".join(bad_side[:5]) if bad_side else ""))

south_layer = env["PIN_SOUTH_LAYER"]
bad_south = []
south_names = [env["PIN_CLOCK"]] + [bit for entry in words("PIN_SOUTH_WEST") + words("PIN_SOUTH_EAST")
                                    for bit in bits(entry)]
for name in south_names:
    south_place = place(name)
    if south_place is None or south_place[3].yMin() != die.yMin() or south_place[0] != south_layer:
        bad_south.append(name)
check(not bad_south, f"{len(south_names)} pins on the south edge on {south_layer}"
      + (": not " + ", ".join(bad_south[:5]) if bad_south else ""))
clock = place(env["PIN_CLOCK"])
pitch = tech.getDB().getTech().findLayer(south_layer).getPitchX()
centre = (die.xMin() + die.xMax()) // 2
check(clock is not None and abs(clock[1] - centre) <= 2 * pitch,
      f"clock pin {um(clock[1] - centre):+.3f} um from the south edge's centre" if clock else "clock pin unplaced")
planned = set(south_names) | {bit for pair in words("PIN_PAIRS") for side in pair.split(":") for bit in bits(side)}
check(set(bterms) <= planned, "every port in the pin plan"
      + (": not " + ", ".join(sorted(set(bterms) - planned)[:5]) if set(bterms) - planned else ""))

# Macros
orient = env.get("MACRO_ORIENTATION", "R0")
macros = [i for i in insts if i.getMaster().isBlock()]
bad_macros = []
grid = tech.getDB().getTech().getManufacturingGrid()
for index, macro in enumerate(macros):
    box = macro.getBBox()
    if not macro.isPlaced():
        bad_macros.append(f"{macro.getName()} unplaced")
        continue
    if macro.getOrient() != orient:
        bad_macros.append(f"{macro.getName()} in {macro.getOrient()}")
    if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax()
            and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
        bad_macros.append(f"{macro.getName()} outside the die")
    if box.xMin() % grid or box.yMin() % grid:
        bad_macros.append(f"{macro.getName()} off the manufacturing grid")
    for other in macros[index + 1:]:
        if box.overlaps(other.getBBox()) and box.intersect(other.getBBox()).area() > 0:
            bad_macros.append(f"{macro.getName()} overlaps {other.getName()}")
check(not bad_macros, f"{len(macros)} macros placed in {orient}, inside the die, apart"
      + (": " + "; ".join(bad_macros[:5]) if bad_macros else ""))

# Supplies
unpowered = []
for inst in insts:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != iterm.getSigType():
                unpowered.append(f"{plain(inst.getName())}/{iterm.getMTerm().getName()}")
check(not unpowered, f"every supply pin of {len(insts)} instances on its net"
      + (": not " + ", ".join(unpowered[:5]) if unpowered else ""))
unplaced = [plain(i.getName()) for i in insts if not i.isPlaced()]
check(not unplaced, "every instance placed" + (": not " + ", ".join(unplaced[:5]) if unplaced else ""))

# Scan: every flop a scan flop, in exactly one chain from scan_in[i] to scan_out[i]
gate_patterns = words("CLOCK_GATE_CELLS")
flops = [i for i in insts if design.isSequential(i.getMaster())
         and not any(fnmatch.fnmatch(i.getMaster().getName(), p) for p in gate_patterns)]
scan_in_pin, scan_enable_pin = env["SCAN_DATA_PIN"], env["SCAN_ENABLE_PIN"]
plain_flops = [plain(f.getName()) for f in flops if f.findITerm(scan_in_pin) is None]
check(not plain_flops, f"{len(flops)} flops, all scan flops"
      + (": not " + ", ".join(plain_flops[:5]) if plain_flops else ""))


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
        if iterm.getMTerm().getName() == scan_in_pin and inst in flop_set:
            ends.append(inst)
        elif (design.isBuffer(inst.getMaster()) or design.isInverter(inst.getMaster())) and inst not in seen:
            seen.add(inst)
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    ends += follow(out.getNet(), seen, end)
    ends += [bterm for bterm in net.getBTerms() if bterm == end]
    return ends


flop_set = set(flops)
chained = set()
for chain in range(int(env["SCAN_CHAINS"])):
    start = bterms.get(f"scan_in[{chain}]")
    end = bterms.get(f"scan_out[{chain}]")
    net, length, note = start.getNet() if start else None, 0, "no scan_in port"
    while net is not None:
        ends = follow(net, set(), end)
        if len(ends) != 1:
            note = f"{len(ends)} ends after {plain(net.getName())}"
            break
        if ends[0] == end:
            note = None
            break
        flop = ends[0]
        if flop in chained:
            note = f"{plain(flop.getName())} twice"
            break
        chained.add(flop)
        length += 1
        net = next((i.getNet() for i in flop.getITerms() if i.isOutputSignal()), None)
    check(note is None, f"scan chain {chain} from scan_in[{chain}] to scan_out[{chain}], {length} flops"
          + (f", then {note}" if note else ""))
check(len(chained) == len(flops), f"{len(chained)} of {len(flops)} flops in a chain")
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
      + (": not " + ", ".join(unenabled[:5]) if unenabled else ""))

print(f"CHECK {stage}: {len(failures)} failed")
sys.exit(1 if failures else 0)
