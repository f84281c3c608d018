#!/usr/bin/env python3
# ============================================================================
# handoff_check.py: ports, timing arcs and merged GDS of the set
# ============================================================================

# Needs the klayout module (run it with $PYTHON_EXE).

import argparse
import gzip
import re
import sys
from pathlib import Path

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--top", default="lsu_cluster")
parser.add_argument("--block", default="lsu_bank")
parser.add_argument("--instances", type=int, default=8)
parser.add_argument("--allow-empty", default="fake.*")
args = parser.parse_args()

folder = Path(args.dir)
failures = []


def result(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


# ----------------------------------------------------------------------------
# Ports of each view
# ----------------------------------------------------------------------------

# {bit name: direction}, supply pins left out
def verilog_ports(path, module):
    text = read_text(path)
    start = re.search(rf"^module\s+{re.escape(module)}\b", text, re.M)
    if not start:
        return None
    body = text[start.start():text.index("endmodule", start.start())]
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def lef_ports(path, macro):
    text = read_text(path)
    start = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$", text, re.M)
    if not start:
        return None
    body = text[start.end():text.index(f"END {macro}", start.end())]
    ports = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        ports[name] = direction.group(1).lower() if direction else ""
    return ports


def liberty_ports(path, cell):
    text = read_text(path)
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(cell)}"?\s*\)', text, re.M)
    if not start:
        return None, text
    ports = {}
    for name, direction in re.findall(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text[start.end():]):
        if name not in ("VDD", "VSS"):
            ports[name] = direction
    return ports, text


def compare(label, reference, other):
    if other is None:
        result(False, f"{label}: no cell or module of that name")
        return
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    ok = not (missing or extra or turned)
    detail = f"{len(other)} ports agree with the netlist" if ok else \
        f"missing {missing[:5]}, extra {extra[:5]}, other direction {turned[:5]}"
    result(ok, f"{label}: {detail}")


for level in (args.block, args.top):
    netlist = folder / level / f"{level}.v"
    if not netlist.is_file():
        result(False, f"{netlist}: missing")
        continue
    reference = verilog_ports(netlist, level)
    if not reference:
        result(False, f"{netlist}: no module {level} with ports")
        continue
    result(True, f"{netlist.name}: {len(reference)} port bits")
    lef = folder / level / f"{level}.lef"
    compare(lef.name, reference, lef_ports(lef, level) if lef.is_file() else None)

    # Every Liberty view must also time the level: checks on its inputs
    # and clock-to-output arcs on its outputs.
    for liberty in sorted((folder / level).glob(f"{level}_*.lib")):
        ports, text = liberty_ports(liberty, level)
        compare(liberty.name, reference, ports)
        arcs = {kind: len(re.findall(rf"timing_type\s*:\s*{kind}\s*;", text))
                for kind in ("setup_rising", "hold_rising", "rising_edge")}
        result(all(arcs.values()), f"{liberty.name}: timing arcs {arcs}")

# ----------------------------------------------------------------------------
# Merged GDS
# ----------------------------------------------------------------------------

# Cells of a hierarchy by name: {cell: (instances, {(layer, datatype):
# (shapes, region)})}
def contents(layout, cell):
    found = {}
    for index in [cell.cell_index()] + list(cell.called_cells()):
        member = layout.cell(index)
        layers = {}
        for layer in layout.layer_indexes():
            shapes = member.shapes(layer)
            if shapes.size():
                info = layout.get_info(layer)
                layers[(info.layer, info.datatype)] = (shapes.size(), kdb.Region(shapes))
        found[member.name] = (member.child_instances(), layers)
    return found


# Geometry is compared rather than shape counts, because the final stage
# adds the bank's copy of each shared cell (standard cells and vias) to the
# top's cell of the same name, which then holds every shape twice.
def same(first, second):
    if first is None or second is None or first[0] != second[0]:
        return False
    keys = set(first[1]) | set(second[1])
    empty = (0, kdb.Region())
    return all((first[1].get(key, empty)[1] ^ second[1].get(key, empty)[1]).is_empty() for key in keys)


def doubled(first, second):
    return first[1] != second[1] and all(
        first[1][key][0] == 2 * second[1][key][0] for key in second[1]) and set(first[1]) == set(second[1])


def load(path):
    layout = kdb.Layout()
    layout.read(str(path))
    return layout


top_gds = folder / args.top / f"{args.top}.gds"
block_gds = folder / args.block / f"{args.block}.gds"
if top_gds.is_file() and block_gds.is_file():
    top = load(top_gds)
    block = load(block_gds)
    heads = [cell.name for cell in top.top_cells()]
    result(heads == [args.top], f"{top_gds.name}: top cells {heads}")

    merged = top.cell(args.block)
    placed = 0
    if merged is not None and top.cell(args.top) is not None:
        placed = sum(1 for inst in top.cell(args.top).each_inst() if inst.cell.name == args.block)
    result(placed == args.instances, f"{top_gds.name}: {placed} instances of {args.block}, {args.instances} expected")

    own = [cell for cell in block.top_cells() if cell.name == args.block]
    if merged is None or not own:
        result(False, f"{args.block} missing from {top_gds.name} or {block_gds.name}")
    else:
        inside = contents(top, merged)
        alone = contents(block, own[0])
        differ = sorted(name for name in set(inside) | set(alone) if not same(inside.get(name), alone.get(name)))
        result(not differ, f"{args.block} in {top_gds.name} against {block_gds.name}: "
               f"{len(alone)} cells, {len(differ)} differ in geometry {differ[:5]}")
        twice = sorted(name for name in set(inside) & set(alone) if doubled(inside[name], alone[name]))
        print(f"NOTE {top_gds.name}: {len(twice)} shared cells hold each shape twice {twice[:3]}")

    # Cells without layout: only the SRAM stand-ins may be empty.
    empty = sorted(cell.name for cell in top.each_cell() if cell.is_empty())
    other = [name for name in empty if not re.fullmatch(args.allow_empty, name)]
    result(not other, f"{top_gds.name}: empty cells {empty}, {len(other)} outside '{args.allow_empty}'")
else:
    result(False, f"GDS missing: {top_gds} or {block_gds}")

print(f"handoff_check: {len(failures)} failed")
sys.exit(1 if failures else 0)
