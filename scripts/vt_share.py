#!/usr/bin/env python3
"""Share of each threshold-voltage flavour among the kit cells of final netlists."""

import argparse
import collections
import re
import sys

# ASAP7 cell names end in the flavour: _R (RVT), _L (LVT), _SL (SLVT), _SRAM.
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
parser.add_argument("--max-slvt", type=float, required=True, help="percent of a level's cells")
arguments = parser.parse_args()

failures = 0
for entry in arguments.netlists:
    level, _, path = entry.partition("=")
    if not path:
        sys.exit(f"FAIL {entry}: give LEVEL=NETLIST")
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL {level}: {error}")

    counts = collections.Counter()
    others = collections.Counter()
    for master, _ in INSTANCE.findall(text):
        if master in KEYWORDS:
            continue
        found = FLAVOUR.match(master)
        if found and not PHYSICAL.match(found.group(1)):
            counts[NAMES[found.group(2)]] += 1
        elif not found:
            others[master] += 1
    total = sum(counts.values())
    if not total:
        print(f"FAIL {level}: no kit cells in {path}")
        failures += 1
        continue

    share = 100.0 * counts["SLVT"] / total
    flavours = ", ".join(f"{counts[name]:,} {name}" for name in NAMES.values() if counts[name])
    blocks = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
    print(f"NOTE {level}: {total:,} cells ({flavours})" + (f", besides {blocks}" if blocks else ""))
    print(f"FIGURE {level}_slvt_percent {share:.2f}")
    verdict = "PASS" if share <= arguments.max_slvt else "FAIL"
    print(f"{verdict} {level}: SLVT {share:.2f}% of cells (at most {arguments.max_slvt:g}%)")
    failures += verdict == "FAIL"

print(f"CHECK vt share: {failures} failed")
sys.exit(1 if failures else 0)
