#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py: SLVT share of the placed cells
# ============================================================================

# Run by openroad -python inside the flow environment of one level (make
# check-vt-BLOCK). Taps, fill and decap cells are not counted.

import os
import re
import sys

import odb

LIMIT = 0.28

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["CHECK_ODB"])
block = database.getChip().getBlock()

counts = {"L": 0, "R": 0, "SL": 0}
unknown = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
    if match:
        counts[match.group(1)] += 1
    else:
        unknown.append(name)

total = sum(counts.values()) + len(unknown)
share = counts["SL"] / total if total else 0.0
print(f"cells {total}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, other {len(unknown)}")
if unknown:
    print(f"FAIL vt mix: {len(unknown)} cells of no known flavour, first {unknown[0]}")
    sys.exit(1)
if total == 0:
    print("FAIL vt mix: no cells")
    sys.exit(1)
verdict = "PASS" if share <= LIMIT else "FAIL"
print(f"{verdict} vt mix: SLVT {100 * share:.1f}% of cells (at most {100 * LIMIT:.0f}%)")
sys.exit(0 if share <= LIMIT else 1)
