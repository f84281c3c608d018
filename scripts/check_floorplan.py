#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed level against floorplan and scan targets
# ============================================================================

# Run by openroad -python inside the flow environment of one level (make
# check-floorplan-BLOCK). CHECK_ODB names the placed database.

import os
import re
import sys
import tomllib

import odb

PROJECT = os.environ["PROJECT_DIR"]
DESIGN = os.environ["DESIGN_NAME"]
TOP = DESIGN == "lsu_cluster"
CHAIN_LIMIT = 1500

failures = []


def result(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    if not ok:
        failures.append(name)


def read_plan():
    text = open(f"{PROJECT}/flow/lib/plan.tcl").read()
    return {key: float(value) for key, value in re.findall(r"set ::plan\((\w+)\)\s+(\S+)", text)}


plan = read_plan()
with open(f"{PROJECT}/signoff/{DESIGN}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CHECK_ODB"])
block = database.getChip().getBlock()
tech = database.getTech()
unit = block.getDbUnitsPerMicron()


def um(value):
    return value / unit


def area(box):
    return um(box.xMax() - box.xMin()) * um(box.yMax() - box.yMin())


def is_physical(master):
    return master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


die = block.getDieArea()
core = block.getCoreArea()
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
cells = [inst for inst in instances if not inst.getMaster().isBlock()]

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------

used = sum(area(inst.getBBox()) for inst in instances
           if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
utilization = used / area(core)
# The specification's rectangle of about 2.5:1, within 0.05
RATIO_TOLERANCE = 0.05

die_area = area(die)
goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
if not goals:
    result("die area", False, f"no die_area_um2 goal in signoff/{DESIGN}.limits.toml")
for goal in goals:
    result("die area", die_area <= goal["max"], f"{die_area:,.0f} um2 (goal at most {goal['max']:,} um2)")

if TOP:
    ratio = um(die.dx()) / um(die.dy())
    low, high = plan["top_ratio"] - RATIO_TOLERANCE, plan["top_ratio"] + RATIO_TOLERANCE
    result("outline", low - 1e-9 <= ratio <= high + 1e-9,
           f"{um(die.dx()):.3f} x {um(die.dy()):.3f} um, ratio {ratio:.3f} (from {low:.2f} to {high:.2f})")
    print(f"INFO utilization: {100 * utilization:.1f}% of the core with the banks")
else:
    result("utilization", utilization <= plan["utilization"] + 1e-9,
           f"{100 * utilization:.1f}% of the core (at most {100 * plan['utilization']:.0f}%)")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

halo_x = round(float(os.environ["MACRO_ROWS_HALO_X"]) * unit)
halo_y = round(float(os.environ["MACRO_ROWS_HALO_Y"]) * unit)
intruders = []
for macro in macros:
    box = macro.getBBox()
    x0, y0 = box.xMin() - halo_x, box.yMin() - halo_y
    x1, y1 = box.xMax() + halo_x, box.yMax() + halo_y
    for other in cells + [m for m in macros if m is not macro]:
        other_box = other.getBBox()
        if other_box.xMin() < x1 and x0 < other_box.xMax() and other_box.yMin() < y1 and y0 < other_box.yMax():
            intruders.append(f"{other.getName()} at {macro.getName()}")
result("keep-out", not intruders,
       f"{len(intruders)} cells or macros within {um(halo_x):.1f} x {um(halo_y):.1f} um of a macro"
       + (f", first {intruders[0]}" if intruders else ""))

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------


def pin_boxes(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            yield box


def edge_of(box):
    if box.yMax() >= die.yMax():
        return "top"
    if box.yMin() <= die.yMin():
        return "bottom"
    if box.xMin() <= die.xMin():
        return "left"
    if box.xMax() >= die.xMax():
        return "right"
    return "inside"


TOP_EDGES = [
    (r"^(is|wb|wk)\d_", "top"),
    (r"^(clk|rst_n)$", "top"),
    (r"^tg\d_", "left"),
    (r"^(fl|st)_", "bottom"),
    (r"^(ahb_|scan_|hclk$|hresetn$)", "right"),
]


def wanted_edge(name):
    if not TOP:
        return os.environ["SPINE_EDGE"]
    for pattern, edge in TOP_EDGES:
        if re.search(pattern, name):
            return edge
    return None


wrong = []
signal_pins = 0
for bterm in block.getBTerms():
    if bterm.getSigType() != "SIGNAL":
        continue
    signal_pins += 1
    name = bterm.getName()
    edges = {edge_of(box) for box in pin_boxes(bterm)}
    if not edges or edges != {wanted_edge(name)}:
        wrong.append(f"{name} on {','.join(sorted(edges)) or 'no pin'}, wanted {wanted_edge(name)}")
result("pin side", not wrong, f"{signal_pins - len(wrong)} of {signal_pins} signal pins on their edge"
       + (f", first {wrong[0]}" if wrong else ""))

if TOP:
    clock = block.findBTerm("clk")
    box = next(pin_boxes(clock))
    offset = um((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
    result("clock pin", edge_of(box) == "top" and abs(offset) <= plan["channel"],
           f"clk {offset:+.1f} um from the middle of the north edge")

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------


def signal_side(inst):
    """Edge of the placed macro that carries its signal pins."""
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getMTerm().getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
            ys.append(y)
    x = sum(xs) / len(xs) - (box.xMin() + box.xMax()) / 2
    y = sum(ys) / len(ys) - (box.yMin() + box.yMax()) / 2
    if abs(x) / box.getDX() >= abs(y) / box.getDY():
        return "right" if x > 0 else "left"
    return "top" if y > 0 else "bottom"


def free_space(inst, side):
    """Distance from the given edge of a macro to the next macro or the core edge."""
    box = inst.getBBox()
    space = {"left": box.xMin() - core.xMin(), "right": core.xMax() - box.xMax(),
             "bottom": box.yMin() - core.yMin(), "top": core.yMax() - box.yMax()}[side]
    for other in macros:
        if other is inst:
            continue
        other_box = other.getBBox()
        if side in ("left", "right") and other_box.yMin() < box.yMax() and box.yMin() < other_box.yMax():
            gap = box.xMin() - other_box.xMax() if side == "left" else other_box.xMin() - box.xMax()
        elif side in ("top", "bottom") and other_box.xMin() < box.xMax() and box.xMin() < other_box.xMax():
            gap = box.yMin() - other_box.yMax() if side == "bottom" else other_box.yMin() - box.yMax()
        else:
            continue
        if gap >= 0:
            space = min(space, gap)
    return um(space)


problems = []
if not TOP:
    far_edge = {"top": core.yMin(), "bottom": core.yMax()}[os.environ["SPINE_EDGE"]]
    for macro in macros:
        box = macro.getBBox()
        side = signal_side(macro)
        channel = free_space(macro, side)
        if str(macro.getOrient()) not in ("R0", "MY"):
            problems.append(f"{macro.getName()} turned {macro.getOrient()}")
        if side not in ("left", "right") or channel < plan["end_channel"] - 1e-6:
            problems.append(f"{macro.getName()} pins face {channel:.1f} um on its {side}")
        # The macro row script lifts each macro by less than one M4 pitch
        # (48 nm) so that its pins lie on the M4 tracks.
        offset = min(abs(box.yMin() - far_edge), abs(box.yMax() - far_edge))
        if um(offset) >= 0.048:
            problems.append(f"{macro.getName()} is {um(offset):.3f} um off the edge away from the spine")
    result("macro orientation", not problems,
           f"{len(macros)} macros in one row, pins facing channels of at least {plan['end_channel']} um"
           + (f", first {problems[0]}" if problems else ""))
else:
    middle = (die.yMin() + die.yMax()) / 2
    rows = {"north": [], "south": []}
    for macro in macros:
        box = macro.getBBox()
        row = "north" if (box.yMin() + box.yMax()) / 2 > middle else "south"
        rows[row].append(macro)
        wanted = "MX" if row == "north" else "R0"
        side = signal_side(macro)
        if str(macro.getOrient()) != wanted:
            problems.append(f"{macro.getName()} is {macro.getOrient()}, wanted {wanted}")
        if side != ("bottom" if row == "north" else "top"):
            problems.append(f"{macro.getName()} pins face {side}, away from the spine")
    result("macro orientation", not problems and len(rows["north"]) == len(rows["south"]) == 4,
           f"{len(rows['north'])} banks north (MX) and {len(rows['south'])} south (R0), pins facing the spine"
           + (f", first {problems[0]}" if problems else ""))

    gaps = []
    for row in rows.values():
        row.sort(key=lambda inst: inst.getBBox().xMin())
        for west, east in zip(row, row[1:]):
            gaps.append(um(east.getBBox().xMin() - west.getBBox().xMax()))
    result("channels", gaps and max(gaps) <= plan["channel"] + 1e-6 and min(gaps) >= 0,
           f"channels of {min(gaps):.1f} to {max(gaps):.1f} um (at most {plan['channel']})" if gaps else "no channels")
    if rows["north"] and rows["south"]:
        spine = um(min(m.getBBox().yMin() for m in rows["north"]) - max(m.getBBox().yMax() for m in rows["south"]))
        result("spine", abs(spine - plan["spine"]) <= 1.0, f"spine {spine:.1f} um high (plan {plan['spine']})")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(inst, pin="CLK"):
    net = inst.findITerm(pin).getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = driver_of(net)
        if driver is None:
            return None
        source = driver.getInst()
        pin = source.findITerm("CLK") or source.findITerm("A")
        net = pin.getNet() if pin else None
    return None


def scan_targets(net):
    """SI pins, bank scan inputs and scan output ports reached through buffers."""
    found, seen, nets = [], set(), [net]
    while nets:
        current = nets.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            master = inst.getMaster()
            if pin == "SI" and master.getName().startswith("SDFH"):
                found.append(("flop", inst))
            elif master.isBlock() and pin.startswith("scan_in"):
                found.append(("bank", (inst, pin)))
            elif PASS_THROUGH.match(master.getName()) and pin == "A":
                out = next(i for i in inst.getITerms() if i.isOutputSignal())
                nets.append(out.getNet())
    return found


def bank_chain_lengths():
    """Flops in each chain of the placed bank, for chains that pass a bank."""
    path = os.environ.get("BANK_ODB")
    if not path:
        return {}
    bank_db = odb.dbDatabase.create()
    odb.read_db(bank_db, path)
    bank = bank_db.getChip().getBlock()
    lengths = {}
    for bterm in bank.getBTerms():
        name = bterm.getName()
        if not name.startswith("scan_in"):
            continue
        count, net = 0, bterm.getNet()
        for _ in range(5000):
            targets = scan_targets(net)
            if len(targets) != 1 or targets[0][0] != "flop":
                break
            count += 1
            net = targets[0][1].findITerm("QN").getNet()
        lengths[name.replace("scan_in", "")] = count
    return lengths


expected = int(os.environ["SCAN_CHAINS"])
bank_lengths = bank_chain_lengths() if TOP else {}
scan_flops = {inst.getName() for inst in cells if inst.getMaster().getName().startswith("SDFH")}
visited = set()
chains = []
broken = []
for index in range(expected):
    start = block.findBTerm(f"scan_in[{index}]")
    if start is None:
        broken.append(f"no port scan_in[{index}]")
        continue
    net, length, domains, banks, end = start.getNet(), 0, set(), [], None
    for _ in range(20000):
        targets = scan_targets(net) if net else []
        if len(targets) != 1:
            break
        kind, target = targets[0]
        if kind == "port":
            end = target
            break
        if kind == "bank":
            inst, pin = target
            banks.append(f"{inst.getName()}/{pin}")
            length += bank_lengths.get(pin.replace("scan_in", ""), 0)
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
            domains.add(clock_root(inst, "clk"))
            continue
        if target.getName() in visited:
            break
        visited.add(target.getName())
        domains.add(clock_root(target))
        length += 1
        net = target.findITerm("QN").getNet()
    chains.append((index, length, domains, banks, end))
    if end != f"scan_out[{index}]":
        broken.append(f"chain {index} ends at {end or 'a broken link'} after {length} flops")
    elif len(domains) != 1:
        broken.append(f"chain {index} mixes clocks {sorted(d or '?' for d in domains)}")
    elif length > CHAIN_LIMIT:
        broken.append(f"chain {index} holds {length} flops, over {CHAIN_LIMIT}")

if TOP:
    for index, length, domains, banks, end in chains:
        if index < 32:
            wanted = f"u_bank{index // 4}/scan_in[{index % 4}]"
            if banks != [wanted]:
                broken.append(f"chain {index} passes {banks}, wanted {wanted}")
        elif domains != {"hclk"}:
            broken.append(f"chain {index} is on {sorted(d or '?' for d in domains)}, wanted hclk")

missing = scan_flops - visited
if missing:
    broken.append(f"{len(missing)} scan flops on no chain, first {sorted(missing)[0]}")
lengths = [length for _, length, _, _, _ in chains]
result("scan chain", not broken and len(chains) == expected,
       f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
       + (f", first {broken[0]}" if broken else ""))

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
top_level = tech.findLayer(top_layer).getRoutingLevel()
layer_problems = []
if os.environ["MAX_ROUTING_LAYER"] != top_layer:
    layer_problems.append(f"MAX_ROUTING_LAYER is {os.environ['MAX_ROUTING_LAYER']}")
for bterm in block.getBTerms():
    for box in pin_boxes(bterm):
        layer = box.getTechLayer()
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layer.getName() != supply_layer:
                layer_problems.append(f"supply pin {bterm.getName()} on {layer.getName()}")
                break
        elif layer.getRoutingLevel() > top_level:
            layer_problems.append(f"pin {bterm.getName()} on {layer.getName()}")
            break
result("routing layers", not layer_problems,
       f"signals up to {top_layer}, supply pins on {supply_layer}"
       + (f", first {layer_problems[0]}" if layer_problems else ""))

print(f"check_floorplan {DESIGN}: {len(failures)} failed")
sys.exit(1 if failures else 0)
