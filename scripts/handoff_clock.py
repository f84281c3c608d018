#!/usr/bin/env python3
# ============================================================================
# handoff_clock.py: clock tree of a routed level by stage and layer
# ============================================================================

# Run by openroad -python. HANDOFF_ODB names the database and HANDOFF_CLOCK
# the clock port (clk by default).

import os
import sys
from collections import defaultdict

import odb

database = odb.dbDatabase.create()
path = os.environ.get("HANDOFF_ODB", "")
if not os.path.isfile(path):
    print(f"FAIL handoff clock: no database '{path}'")
    sys.exit(1)
odb.read_db(database, path)
block = database.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
port = block.findBTerm(os.environ.get("HANDOFF_CLOCK", "clk"))
if port is None or port.getNet() is None:
    print("FAIL handoff clock: no clock port or net")
    sys.exit(1)


# Tree cells with no output net are the tree builder's dummy loads.
def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    driven = any(iterm.isOutputSignal() and iterm.getNet() is not None for iterm in inst.getITerms())
    if master.isBlock():
        return "macro"
    if name.startswith(("BUF", "HB", "INV", "CKINV", "ICG")) and not driven:
        return "dummy load"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    return "register"


# Routed length of a net by layer, in um
def lengths(net):
    found = defaultdict(float)
    wire = net.getWire()
    if wire is None:
        return found
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            found[shape.layer.getName()] += max(box.getDX(), box.getDY()) / unit
    return found


# ----------------------------------------------------------------------------
# Tree from the clock port
# ----------------------------------------------------------------------------

# Stage 0 is the port's net. A buffer, inverter or gate passes the tree on
# to the next stage; every other load is a sink.
cells = defaultdict(lambda: defaultdict(int))
sinks = defaultdict(int)
layers = defaultdict(float)
deepest = defaultdict(int)
nets = [(port.getNet(), 0)]
seen = set()
while nets:
    net, stage = nets.pop()
    if net.getId() in seen:
        continue
    seen.add(net.getId())
    for layer, length in lengths(net).items():
        layers[layer] += length
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        role = kind(inst)
        if role == "dummy load":
            cells[role][inst.getMaster().getName()] += 1
        elif role in ("buffer", "inverter", "gate"):
            cells[role][inst.getMaster().getName()] += 1
            deepest[role] = max(deepest[role], stage + 1)
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    nets.append((output.getNet(), stage + 1))
        else:
            sinks[role] += 1
            deepest["sink"] = max(deepest["sink"], stage + 1)

print(f"Clock {port.getName()} of {block.getName()}: {len(seen)} nets, sinks at up to stage {deepest['sink']}")
print()
print("Cells of the tree")
for role in ("buffer", "inverter", "gate", "dummy load"):
    for master, count in sorted(cells[role].items()):
        print(f"  {role:10} {master:26} {count:6,}")
print("Sinks")
for role, count in sorted(sinks.items()):
    print(f"  {role:10} {count:6,}")
print("Routed length by layer (um)")
total = sum(layers.values())
for layer in sorted(layers, key=lambda name: int(name[1:]) if name[1:].isdigit() else 0):
    print(f"  {layer:5} {layers[layer]:10,.1f} {100 * layers[layer] / total:5.1f}%")
print(f"  total {total:10,.1f}")
