#!/usr/bin/env python3
"""Scan chains of a structural netlist, traced from each scan_in to its scan_out."""

import argparse
import re
import sys

SCAN_DATA_PIN = "SI"
FLOP_OUTPUTS = {"QN": 1, "Q": 0}
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # port: (direction, bits, most significant first)
        self.ranges = {}     # bus: bits, most significant first
        self.cells = {}      # instance: (master, {pin bit: net})
        self.loads = {}      # net: [(instance, pin bit)]
        self.aliases = {}    # net: nets that an assign drives from it
        self.outputs = {}    # net: output port bit


def parse(paths):
    """Modules of the netlists, keyed by name."""
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        while position < len(tokens):
            if tokens[position] != "module":
                position += 1
                continue
            module = Module(tokens[position + 1])
            position = parse_module(module, tokens, position + 2)
            modules[module.name] = module
    return modules


def bits_of(name, low, high):
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def parse_module(module, tokens, position):
    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    statement()
    while tokens[position] != "endmodule":
        words = statement()
        kind = words[0]
        if kind in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for name in [word for word in rest if word != ","]:
                name = name.lstrip("\\")
                bits = bits_of(name, width[1], width[0]) if width else [name]
                if width:
                    module.ranges[name] = bits
                if kind != "wire":
                    module.ports[name] = (kind, bits)
                    if kind == "output":
                        for bit in bits:
                            module.outputs[bit] = bit
        elif kind == "assign":
            equals = words.index("=")
            for target, source in zip(expression(module, words[1:equals]), expression(module, words[equals + 1:])):
                module.aliases.setdefault(source, []).append(target)
        else:
            master, instance = words[0], words[1].lstrip("\\")
            pins = {}
            index = 3
            while index < len(words) - 1:
                if words[index] == ".":
                    pin = words[index + 1]
                    depth, end = 0, index + 2
                    while True:
                        depth += {"(": 1, ")": -1}.get(words[end], 0)
                        end += 1
                        if depth == 0:
                            break
                    pins[pin] = expression(module, words[index + 3:end - 1])
                    index = end
                else:
                    index += 1
            module.cells[instance] = (master, pins)
    return position + 1


def expression(module, words):
    """Bit nets of a connection, most significant first; constants read as None."""
    bits, index = [], 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
        elif "'" in word:
            bits += [None] * int(word.split("'")[0] or 1)
            index += 1
        elif index + 1 < len(words) and words[index + 1] == "[":
            if words[index + 3] == ":":
                bits += bits_of(word.lstrip("\\"), int(words[index + 4]), int(words[index + 2]))
                index += 6
            else:
                bits.append(f"{word.lstrip(chr(92))}[{words[index + 2]}]")
                index += 4
        else:
            name = word.lstrip("\\")
            bits += module.ranges.get(name, [name]) if not word.startswith("\\") else [name]
            index += 1
    return bits


def index_loads(modules):
    """Pin bits per net; a block's bus pins are split by its port declaration."""
    for module in modules.values():
        for instance, (master, pins) in list(module.cells.items()):
            split = {}
            for pin, nets in pins.items():
                if master in modules and len(nets) > 1:
                    split.update(zip(modules[master].ports[pin][1], nets))
                elif master in modules and pin in modules[master].ranges:
                    split[modules[master].ranges[pin][0]] = nets[0]
                else:
                    split[pin] = nets[0] if nets else None
            module.cells[instance] = (master, split)
            for pin, net in split.items():
                if net is not None:
                    module.loads.setdefault(net, []).append((instance, pin))


def follow(modules, module, net, inverted, seen):
    """Chain ends that a net reaches through buffers, inverters and assigns.

    Timing repair may put an inverter pair between two flops, so every end
    carries its own polarity.
    """
    ends = []
    if net in module.outputs and re.fullmatch(r"scan_out(\[\d+\])?", net):
        ends.append(("port", net, inverted))
    for target in module.aliases.get(net, []):
        ends += follow(modules, module, target, inverted, seen)
    for instance, pin in module.loads.get(net, []):
        master, pins = module.cells[instance]
        if master in modules:
            if re.fullmatch(r"scan_in(\[\d+\])?", pin):
                ends.append(("block", (instance, pin), inverted))
        elif pin == SCAN_DATA_PIN:
            ends.append(("flop", instance, inverted))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and instance not in seen:
            seen.add(instance)
            flip = 1 if INVERTER.match(master) else 0
            ends += follow(modules, module, pins.get("Y"), inverted ^ flip, seen)
    return ends


def trace(modules, module, start, cache):
    """(output port bit, flops, inversions, blocks passed) of the chain from an input port bit."""
    key = (module.name, start)
    if key in cache:
        return cache[key]
    net, flops, inversions, blocks = start, 0, 0, []
    members = set()
    while True:
        ends = follow(modules, module, net, 0, set())
        if len(ends) != 1:
            found = ", ".join(f"{kind} {name}" for kind, name, _ in ends[:4]) or "nothing"
            raise ValueError(f"{module.name}: after {flops} flops, net {net} reaches {found}")
        kind, name, inverted = ends[0]
        inversions += inverted
        if kind == "port":
            cache[key] = (name, flops, inversions, blocks)
            return cache[key]
        if kind == "flop":
            if name in members:
                raise ValueError(f"{module.name}: {name} twice in one chain")
            members.add(name)
            flops += 1
            master, pins = module.cells[name]
            output = next((pin for pin in FLOP_OUTPUTS if pins.get(pin)), None)
            if output is None:
                raise ValueError(f"{module.name}: {name} ({master}) drives nothing")
            inversions += FLOP_OUTPUTS[output]
            net = pins[output]
        else:
            instance, pin = name
            master, pins = module.cells[instance]
            exit_bit, inner_flops, inner_inversions, _ = trace(modules, modules[master], pin, cache)
            if exit_bit != pin.replace("scan_in", "scan_out"):
                raise ValueError(f"{module.name}: {instance}/{pin} leaves by {exit_bit}")
            flops += inner_flops
            inversions += inner_inversions
            blocks.append(f"{instance}/{pin}")
            net = pins.get(exit_bit)


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlists", nargs="+")
parser.add_argument("--top", required=True)
parser.add_argument("--header", help="SystemVerilog include with each chain's length and polarity")
arguments = parser.parse_args()

try:
    modules = parse(arguments.netlists)
except OSError as error:
    sys.exit(f"FAIL {error}")
if arguments.top not in modules:
    sys.exit(f"FAIL no module {arguments.top} in {' '.join(arguments.netlists)}")
index_loads(modules)
top = modules[arguments.top]
if "scan_in" not in top.ports:
    sys.exit(f"FAIL {arguments.top} has no scan_in port")

lengths, polarities, failures, cache = [], [], 0, {}
for chain, start in enumerate(reversed(top.ports["scan_in"][1])):
    try:
        exit_bit, flops, inversions, blocks = trace(modules, top, start, cache)
        if exit_bit != start.replace("scan_in", "scan_out"):
            raise ValueError(f"ends at {exit_bit}")
    except ValueError as error:
        print(f"FAIL chain {chain}: {error}")
        failures += 1
        continue
    lengths.append(flops)
    polarities.append(inversions % 2)
    through = f", through {', '.join(blocks)}" if blocks else ""
    polarity = "inverted" if inversions % 2 else "true"
    print(f"PASS chain {chain}: {start} to {exit_bit}, {flops} flops, {polarity}{through}")
    print(f"FIGURE scan_chain_{chain}_flops {flops}")

if arguments.header and not failures:
    with open(arguments.header, "w") as header:
        header.write(f"localparam int CHAINS = {len(lengths)};\n")
        header.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        header.write(f"localparam bit INVERTED [CHAINS] = '{{{', '.join(map(str, polarities))}}};\n")
print(f"CHECK scan chains of {arguments.top}: {failures} failed")
sys.exit(1 if failures else 0)
