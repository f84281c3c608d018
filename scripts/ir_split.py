#!/usr/bin/env python3
# ============================================================================
# ir_split.py: bank and top static IR drop against the total
# ============================================================================

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--bank-report", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--bank-limits", required=True)
parser.add_argument("--top-limits", required=True)
parser.add_argument("--total-pct", type=float, required=True)
args = parser.parse_args()

failures = []


def result(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def finish():
    print(f"ir_split: {len(failures)} failed")
    sys.exit(1 if failures else 0)


def load(path, reader):
    try:
        return reader(path)
    except FileNotFoundError:
        result(False, f"missing file {path}")
    except (ValueError, tomllib.TOMLDecodeError) as error:
        result(False, f"unreadable {path}: {error}")
    return None


def read_json(path):
    return json.loads(Path(path).read_text())


def read_toml(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


# Worst drop and drop of each rail. Rails come from the ir check's items
# (drop/NET), whose text starts with the figure in percent.
def drops(report, path):
    ir = report.get("checks", {}).get("ir", {})
    rails = {}
    for item in ir.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        figure = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not figure:
            result(False, f"{path}: unreadable drop of {match.group(1)}: {item.get('text')!r}")
            continue
        rails[match.group(1)] = float(figure.group(1))
    worst = report.get("figures", {}).get("ir_drop_pct")
    if worst is None:
        worst = ir.get("figures", {}).get("ir_drop_pct", {}).get("value")
    return rails, worst


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

levels = {}
for level, report_path, limits_path in (("lsu_bank", args.bank_report, args.bank_limits),
                                        ("lsu_cluster", args.top_report, args.top_limits)):
    report = load(report_path, read_json)
    limits = load(limits_path, read_toml)
    if report is None or limits is None:
        continue
    if report.get("name") != level:
        result(False, f"{report_path} is a report of {report.get('name')}, not {level}")
    share = limits.get("limits", {}).get("ir_drop_pct")
    if share is None:
        result(False, f"{limits_path} gives no ir_drop_pct")
    rails, worst = drops(report, report_path)
    if worst is None:
        result(False, f"{report_path} holds no ir_drop_pct figure")
        continue
    levels[level] = {"rails": rails, "worst": float(worst), "share": share}
    listed = ", ".join(f"{net} {value:.3f}%" for net, value in sorted(rails.items())) or "no rails"
    print(f"INFO {level}: worst {float(worst):.3f}% ({listed}), share {share}%")

if len(levels) < 2 or failures:
    finish()

# ----------------------------------------------------------------------------
# Split
# ----------------------------------------------------------------------------

bank, top = levels["lsu_bank"], levels["lsu_cluster"]
shares = bank["share"] + top["share"]
result(shares <= args.total_pct + 1e-9,
       f"shares {bank['share']}% + {top['share']}% = {shares:g}% of the specification's {args.total_pct:g}%")

# A level without a figure for a rail that the other level reports is
# charged its worst drop on that rail.
rails = sorted(set(bank["rails"]) | set(top["rails"]))
print(f"     {'rail':<8}{'bank %':>9}{'top %':>9}{'sum %':>9}{'limit %':>9}")
for rail in rails or ["worst"]:
    bank_drop = bank["rails"].get(rail, bank["worst"])
    top_drop = top["rails"].get(rail, top["worst"])
    total = bank_drop + top_drop
    result(total <= args.total_pct + 1e-9,
           f"{rail:<8}{bank_drop:>9.3f}{top_drop:>9.3f}{total:>9.3f}{args.total_pct:>9.3f}")
finish()
