#!/usr/bin/env python3
# ============================================================================
# flat_timing_summary.py: flat timing sessions collected into one table
# ============================================================================

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True)
parser.add_argument("--sessions", nargs="+", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--run", default="")
args = parser.parse_args()

FIGURES = ["setup_wns", "setup_tns", "hold_wns", "hold_tns",
           "setup_failing", "hold_failing", "endpoints", "seconds"]
folder = Path(args.dir)
failures = []
rows = []

for session in args.sessions:
    mode, corner = session.split("_")
    result = folder / f"{session}.result"
    status = folder / f"{session}.status"
    values = {}
    if result.is_file():
        for line in result.read_text().splitlines():
            key, _, value = line.partition(" ")
            values[key] = value.strip("{}")
    code = status.read_text().strip() if status.is_file() else "none"
    problem = None
    if code == "124":
        problem = "timed out"
    elif "error" in values:
        problem = values["error"]
    elif code != "0":
        problem = f"session ended with status {code}"
    elif any(key not in values for key in FIGURES):
        problem = "figures missing from " + result.name
    elif float(values["setup_wns"]) < 0 or float(values["hold_wns"]) < 0:
        problem = "negative slack"
    if problem:
        failures.append(f"{session}: {problem}")
    rows.append([mode, corner] + [values.get(key, "-") for key in FIGURES]
                + ["FAIL" if problem else "PASS"])

# Table
header = ["mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
          "setup fail", "hold fail", "endpoints", "seconds", "result"]
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
lines = ["Flat timing of lsu_cluster through every lsu_bank copy, slack in ps"
         + (f" ({args.run})" if args.run else ""), ""]
for row in [header] + rows:
    cells = [str(cell).ljust(widths[i]) if i < 2 or i == len(row) - 1 else str(cell).rjust(widths[i])
             for i, cell in enumerate(row)]
    lines.append("  ".join(cells).rstrip())
lines.append("")
lines += [f"FAIL {failure}" for failure in failures]
lines.append(f"flat_timing: {len(failures)} of {len(rows)} sessions failed")
text = "\n".join(lines) + "\n"
Path(args.out).write_text(text)
print(text, end="")
sys.exit(1 if failures else 0)
