# ============================================================================
# ir_layers.py: top static IR drop, split by layer and via
# ============================================================================

# Run in openroad -python, one supply net a session (mk/ir_layers.mk).

import json
import os
import re
import sys
from pathlib import Path

from openroad import Design, Tech


def fail(text):
    print(f"ir_layers: FAIL {text}")
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        fail(f"{name} is not set")
    return value


def existing(name):
    path = Path(setting(name))
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"missing input {name}={path}")
    return path


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

odb_path = existing("IR_ODB")
power_path = existing("IR_POWER")
bank_report_path = existing("IR_BANK_REPORT")
sources_path = existing("IR_SOURCES")
net_name = setting("IR_NET")
out_dir = Path(setting("IR_DIR"))
supply = float(setting("IR_SUPPLY", "0.7"))
feed_size = float(setting("IR_FEED_SIZE", "1.6"))
split = setting("IR_SPLIT", "1") == "1"
step = float(setting("IR_STEP", "0.1"))
if net_name not in ("VDD", "VSS"):
    fail(f"IR_NET must be VDD or VSS, not {net_name}")
rail_voltage = supply if net_name == "VDD" else 0.0
out_dir.mkdir(parents=True, exist_ok=True)

try:
    bank_power_w = float(json.loads(bank_report_path.read_text())["figures"]["power_mw"]) * 1e-3
except (ValueError, KeyError, TypeError) as error:
    fail(f"no power_mw figure in {bank_report_path}: {error}")

# Feed points of the net, ["LAYER", x, y] entries of sources.NET = [...]
text = sources_path.read_text()
match = re.search(rf"^sources\.{net_name}\s*=\s*\[(.*?)^\]", text, re.M | re.S)
if not match:
    fail(f"{sources_path} holds no sources.{net_name}")
feeds = [(float(x), float(y)) for x, y in
         re.findall(r'\[\s*"\w+"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]', match.group(1))]
if not feeds:
    fail(f"sources.{net_name} in {sources_path} is empty")

tech = Tech()
design = Design(tech)
design.readDb(str(odb_path))
block = design.getBlock()
db_tech = tech.getDB().getTech()
net = block.findNet(net_name)
if net is None:
    fail(f"{odb_path} has no net {net_name}")


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::ir_message")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set ::ir_message')}")


# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------

# M1 to M7 and V1 to V8 carry the ASAP7 platform's RC settings (setRC.tcl:
# per-length resistance times the layer's minimum width, in ohm/square, and
# ohm per cut), which the flow writes into the database. The platform has
# none for M8 and M9, and the final stage sets them from its extraction
# rules (rcx_patterns.rules at 0.04 um: 0.338 and 0.356 ohm/square). They
# take M7's 0.401 ohm/square here in every database, the higher figure.
m7_resistance = db_tech.findLayer("M7").getResistance()
for name in ("M8", "M9"):
    db_tech.findLayer(name).setResistance(m7_resistance)

# Layers and cut levels that the net's special wires use
used = set()
for wire in net.getSWires():
    for box in wire.getWires():
        if not box.isVia():
            used.add(box.getTechLayer().getName())
            continue
        via = box.getTechVia() or box.getBlockVia()
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            if layer is not None:
                used.add(layer.getName())
order = [layer.getName() for layer in db_tech.getLayers()]
levels = [name for name in order if name in used]
for name in levels:
    if db_tech.findLayer(name).getResistance() <= 0:
        fail(f"layer {name} has no resistance")

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# The instance report lists a hard macro at zero, since its Liberty view
# holds no power, so each bank takes the figure of its own power run. The
# report writes bus indices without the escapes of the database names.
commands = []
total_w = 0.0
matched = 0
unmatched = 0
bank_rows = 0
with power_path.open() as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header[:1] != ["instance"] or "total_w" not in header:
        fail(f"{power_path} has no instance/total_w header")
    column = header.index("total_w")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        inst = block.findInst(fields[0])
        if inst is None:
            inst = block.findInst(re.sub(r"([\[\]])", r"\\\1", fields[0]))
        if inst is None:
            unmatched += 1
            continue
        matched += 1
        power = float(fields[column])
        if inst.getMaster().isBlock():
            bank_rows += 1
            if power == 0.0:
                power = bank_power_w
        if power > 0.0:
            total_w += power
            commands.append(f"set_pdnsim_inst_power -inst {{{inst.getName()}}} -power {power:.6e}")
blocks = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if matched == 0 or bank_rows != len(blocks):
    fail(f"{power_path} matches {matched} instances and {bank_rows} of {len(blocks)} macros")
tcl("; ".join(commands))
print(f"ir_layers: {matched} rows matched, {len(commands)} with power, {unmatched} without an instance, "
      f"{total_w * 1e3:.1f} mW, bank {bank_power_w * 1e3:.2f} mW")

# ----------------------------------------------------------------------------
# Solve
# ----------------------------------------------------------------------------

vsrc = out_dir / f"{net_name}.vsrc"
vsrc.write_text("".join(f"{x:.3f}, {y:.3f}, {feed_size:g}, {rail_voltage:g}\n" for x, y in feeds))
# Ground currents are taken at the supply voltage, which PSM reads from
# the power net.
tcl(f"set_pdnsim_net_voltage -net VDD -voltage {supply}")
tcl("set_pdnsim_net_voltage -net VSS -voltage 0")


# Returns the drop in volts at each instance supply pin
def solve(label):
    voltage_file = out_dir / f"{net_name}.{label}.voltage.csv"
    voltage_file.unlink(missing_ok=True)
    tcl(f"analyze_power_grid -net {net_name} -vsrc {vsrc} -voltage_file {voltage_file}")
    if not voltage_file.is_file():
        fail(f"solve {label} wrote no voltage file")
    drops = {}
    with voltage_file.open() as handle:
        handle.readline()
        for line in handle:
            fields = line.rstrip("\n").split(",")
            drops[fields[0]] = abs(rail_voltage - float(fields[5]))
    if not drops:
        fail(f"solve {label} gave no instance voltage")
    if label != "base":
        voltage_file.unlink()
    return drops


base = solve("base")
worst = max(base, key=base.get)
worst_drop = base[worst]
summary = [
    f"database   {odb_path}",
    f"net        {net_name}, {rail_voltage:g} V, {len(feeds)} feed points of {feed_size:g} um",
    f"power      {total_w * 1e3:.1f} mW",
    f"worst      {worst_drop * 1e3:.2f} mV ({worst_drop / supply * 100:.2f} %) at {worst}",
]
for inst in sorted(blocks, key=lambda inst: inst.getName()):
    drop = base.get(inst.getName())
    if drop is not None:
        summary.append(f"macro      {inst.getName():10s} {drop * 1e3:7.2f} mV {drop / supply * 100:6.2f} %")

# ----------------------------------------------------------------------------
# Split by layer
# ----------------------------------------------------------------------------

# Each layer's resistance is raised by IR_STEP alone. The drop is
# proportional to the resistances taken together, so the share of a layer
# is R dV/dR at the worst pin and the shares add up to the drop.
if split:
    summary.append(f"split      at {worst}, each layer's resistance raised by {step * 100:g} %")
    summary.append(f"{'layer':8s} {'ohm':>8s} {'mV':>8s} {'share':>7s}")
    shares = 0.0
    for name in levels:
        layer = db_tech.findLayer(name)
        resistance = layer.getResistance()
        layer.setResistance(resistance * (1 + step))
        drop = solve(name)[worst]
        layer.setResistance(resistance)
        share = (drop - worst_drop) / step
        shares += share
        summary.append(f"{name:8s} {resistance:8.3f} {share * 1e3:8.2f} {share / worst_drop * 100:6.1f} %")
        print(summary[-1], flush=True)
    summary.append(f"{'sum':8s} {'':8s} {shares * 1e3:8.2f} {shares / worst_drop * 100:6.1f} %")

(out_dir / f"{net_name}.summary").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
