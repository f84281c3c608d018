# ============================================================================
# power_sources.py: bump feed points on the top's M9 straps
# ============================================================================

# Run in openroad -python. Prints the [power] sources of the sign-off
# configuration: a bump array at BUMP_PITCH, each rail on its own grid, the
# VSS grid shifted by half a pitch in both directions. Each bump becomes one
# feed point on the nearest M9 strap of its net.

import os
import sys

import odb

pitch = float(os.environ.get("BUMP_PITCH", "50.0"))
layer_name = os.environ.get("BUMP_LAYER", "M9")

db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_ODB"])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()

straps = {}
for net_name in ("VDD", "VSS"):
    net = block.findNet(net_name)
    if net is None:
        sys.exit(f"power_sources: no net {net_name}")
    found = []
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            found.append((box.xMin() / unit, box.yMin() / unit, box.xMax() / unit, box.yMax() / unit))
    if not found:
        sys.exit(f"power_sources: no {layer_name} strap on {net_name}")
    straps[net_name] = found


def nearest_point(boxes, x, y):
    best = None
    for x0, y0, x1, y1 in boxes:
        px = min(max(x, x0), x1)
        py = min(max(y, y0), y1)
        distance = abs(px - x) + abs(py - y)
        if best is None or distance < best[0]:
            best = (distance, (x0 + x1) / 2 if x1 - x0 < y1 - y0 else px,
                    (y0 + y1) / 2 if y1 - y0 <= x1 - x0 else py)
    return best[1], best[2]


width = die.xMax() / unit
height = die.yMax() / unit
lines = [f"# {layer_name} feed points, {pitch:g} um bump pitch for each rail (scripts/power_sources.py)"]
for net_name, offset in (("VDD", 0.25), ("VSS", 0.75)):
    points = []
    y = pitch * offset
    while y < height:
        x = pitch * offset
        while x < width:
            px, py = nearest_point(straps[net_name], x, y)
            points.append(f'["{layer_name}", {px:.3f}, {py:.3f}]')
            x += pitch
        y += pitch
    lines.append(f"sources.{net_name} = [")
    for index in range(0, len(points), 4):
        lines.append("  " + ", ".join(points[index:index + 4]) + ",")
    lines.append("]")
print("\n".join(lines))
