#!/usr/bin/env python3
# ============================================================================
# handoff_pins.py: pins of a routed level by edge and layer
# ============================================================================

# Run by openroad -python. HANDOFF_ODB names the database; the tables are
# printed as reStructuredText for the hand-off notes.

import os
import re
import sys
from collections import defaultdict

import odb

database = odb.dbDatabase.create()
path = os.environ.get("HANDOFF_ODB", "")
if not os.path.isfile(path):
    print(f"FAIL handoff pins: no database '{path}'")
    sys.exit(1)
odb.read_db(database, path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return value / unit


# Lane ports share one group (is0_, is1_ and is2_ are isN_).
def group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    lane = re.match(r"^(is|wb|wk|tg)\d_", base)
    if lane:
        return f"{lane.group(1)}N_"
    prefix = re.match(r"^(al|tw|gr|pk|rt|rd|fl|st|cf|ev|el|ahb)_", base)
    if prefix:
        return prefix.group(0)
    return base


# The edge nearest to the pin's box, and the pin's place along that edge
def edge_of(box):
    gaps = {
        "north": die.yMax() - box.yMax(),
        "south": box.yMin() - die.yMin(),
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
    }
    edge = min(gaps, key=gaps.get)
    if edge in ("north", "south"):
        along = (box.xMin() + box.xMax()) / 2
    else:
        along = (box.yMin() + box.yMax()) / 2
    return edge, um(along)


signal = defaultdict(list)
supply = defaultdict(int)
missing = []
for bterm in block.getBTerms():
    pins = bterm.getBPins()
    kind = bterm.getSigType()
    if kind in ("POWER", "GROUND"):
        for pin in pins:
            for box in pin.getBoxes():
                supply[(bterm.getName(), box.getTechLayer().getName())] += 1
        continue
    if not pins:
        missing.append(bterm.getName())
        continue
    box = pins[0].getBoxes()[0]
    edge, along = edge_of(box)
    signal[(group(bterm.getName()), edge, box.getTechLayer().getName())].append(along)

if missing:
    print(f"FAIL handoff pins: {len(missing)} ports without a pin, {' '.join(sorted(missing)[:10])}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

print(f"Design {block.getName()}, die {um(die.dx()):.3f} x {um(die.dy()):.3f} um, "
      f"{sum(len(places) for places in signal.values())} signal pins")
print()

EDGES = ("north", "west", "south", "east")
rows = []
for (name, edge, layer), places in sorted(signal.items(), key=lambda item: (EDGES.index(item[0][1]), min(item[1]))):
    span = f"{min(places):.3f}" if len(places) == 1 else f"{min(places):.3f} to {max(places):.3f}"
    rows.append((f"``{name}``", edge, layer, f"{len(places):,}", span))
heads = ("Group", "Edge", "Layer", "Pins", "Span along the edge (um)")
widths = [max(len(head), *(len(row[column]) for row in rows)) for column, head in enumerate(heads)]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
print(rule)
print()

totals = defaultdict(int)
for (name, edge, layer), places in signal.items():
    totals[(edge, layer)] += len(places)
print("Edge  Layer Pins")
for (edge, layer), count in sorted(totals.items(), key=lambda item: EDGES.index(item[0][0])):
    print(f"{edge:5} {layer:5} {count:,}")
print()

print("Supply Layer Pin shapes")
for (name, layer), count in sorted(supply.items()):
    print(f"{name:6} {layer:5} {count}")
print()

# Straps of each supply net: count, widths and the most common pitch
# between straps of one net on one layer
print("Supply Layer Straps Width (um)    Pitch (um) Length (um)")
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    straps = defaultdict(list)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                continue
            straps[box.getTechLayer().getName()].append(box)
    for layer in sorted(straps, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0):
        boxes = straps[layer]
        widths = sorted({round(um(min(box.getDX(), box.getDY())), 3) for box in boxes})
        across = sorted({box.xMin() + box.xMax() if box.getDY() > box.getDX() else box.yMin() + box.yMax()
                         for box in boxes})
        gaps = defaultdict(int)
        for low, high in zip(across, across[1:]):
            gaps[round(um(high - low) / 2, 3)] += 1
        pitch = max(gaps, key=gaps.get) if gaps else 0.0
        length = sum(um(max(box.getDX(), box.getDY())) for box in boxes)
        width_text = " ".join(f"{width:g}" for width in widths[:3])
        print(f"{net.getName():6} {layer:5} {len(boxes):6,} {width_text:16} {pitch:10.3f} {length:11,.0f}")
