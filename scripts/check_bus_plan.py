#!/usr/bin/env python3
# ============================================================================
# check_bus_plan.py: measured latencies against the bus plan
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

RULE = re.compile(r"^=+( +=+)+\s*$")
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+(?:\.\d+)?)\s*$")

LOAD_FIGURE = "load_to_use_cycles"
LEAD_FIGURES = ("wakeup_lead_min_cycles", "wakeup_lead_max_cycles")


class PlanError(Exception):
    pass


# ----------------------------------------------------------------------------
# Simple tables
# ----------------------------------------------------------------------------

def simple_tables(text):
    lines = text.splitlines()
    tables = []
    k = 0
    while k < len(lines):
        if not RULE.match(lines[k]):
            k += 1
            continue

        # Rule, header, rule, body, rule
        rules = [k]
        j = k + 1
        while j < len(lines) and len(rules) < 3:
            if RULE.match(lines[j]):
                rules.append(j)
            elif not lines[j].strip() and len(rules) == 1:
                break
            j += 1
        if len(rules) < 3:
            k += 1
            continue

        rule = lines[k]
        widths = [len(match.group(0)) for match in re.finditer(r"=+", rule)]
        starts = [match.start() for match in re.finditer(r"=+", rule)]
        for other in rules[1:]:
            if lines[other].rstrip() != rule.rstrip():
                raise PlanError(f"line {other + 1}: table rule differs from line {k + 1}")

        def cells(number):
            line = lines[number]
            row = []
            for c, (start, width) in enumerate(zip(starts, widths)):
                last = c == len(starts) - 1
                row.append((line[start:] if last else line[start:start + width]).strip())
                if not last and line[start + width:starts[c + 1]].strip():
                    raise PlanError(f"line {number + 1}: text crosses a column boundary")
            return row

        def rows(first, last):
            found = []
            for number in range(first, last):
                if not lines[number].strip():
                    continue
                row = cells(number)
                if row[0] or not found:
                    found.append(row)
                else:
                    found[-1] = [(old + " " + new).strip() for old, new in zip(found[-1], row)]
            return found

        header = rows(rules[0] + 1, rules[1])
        if len(header) != 1:
            raise PlanError(f"line {k + 1}: table header is not one row")
        tables.append({"line": k + 1, "header": header[0], "rows": rows(rules[1] + 1, rules[2])})
        k = rules[2] + 1
    return tables


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------

def integer(text, what, line):
    if not re.fullmatch(r"\d{1,3}(,\d{3})*|\d+", text):
        raise PlanError(f"table at line {line}: {what} '{text}' is not a whole number")
    return int(text.replace(",", ""))


def read_buses(table):
    header = table["header"]
    bus_column = header.index("Bus")
    bits_column = header.index("Bits")
    cycles_column = header.index("Cycles")
    buses = {}
    for row in table["rows"]:
        name = row[bus_column]
        if name in buses:
            raise PlanError(f"table at line {table['line']}: bus '{name}' is listed twice")
        buses[name] = {
            "bits": integer(row[bits_column], f"width of {name}", table["line"]),
            "cycles": integer(row[cycles_column], f"cycles of {name}", table["line"]),
        }
        if buses[name]["cycles"] < 1:
            raise PlanError(f"table at line {table['line']}: bus '{name}' takes no cycle")
    return buses


def walk(table, buses):
    steps = []
    for row in table["rows"]:
        cycle_text, step, bus = row[0], row[1], row[2]
        cycle = integer(cycle_text, f"cycle of step '{step}'", table["line"])
        if bus == "none":
            cycles = 1
        elif bus in buses:
            cycles = buses[bus]["cycles"]
        else:
            raise PlanError(f"table at line {table['line']}: step '{step}' names bus '{bus}', "
                            f"which the bus table lacks")
        steps.append({"cycle": cycle, "step": step, "bus": bus, "cycles": cycles})

    for before, after in zip(steps, steps[1:]):
        if after["cycle"] != before["cycle"] + before["cycles"]:
            raise PlanError(f"table at line {table['line']}: step '{after['step']}' is in cycle "
                            f"{after['cycle']}, but '{before['step']}' ends in cycle "
                            f"{before['cycle'] + before['cycles']}")
    return steps


def only_step(steps, bus, where):
    found = [step for step in steps if step["bus"] == bus]
    if len(found) != 1:
        raise PlanError(f"{where}: {len(found)} steps on bus '{bus}', expected one")
    return found[0]


def read_plan(path):
    text = Path(path).read_text()
    tables = simple_tables(text)

    bus_tables = [t for t in tables if {"Bus", "Bits", "Cycles"} <= set(t["header"])]
    path_tables = [t for t in tables if t["header"][:3] == ["Cycle", "Step", "Bus"]]
    if len(bus_tables) != 1:
        raise PlanError(f"{len(bus_tables)} bus tables found, expected one")
    buses = read_buses(bus_tables[0])

    walked = [(table, walk(table, buses)) for table in path_tables]
    load_paths = [w for w in walked if any(step["bus"] == "Writeback" for step in w[1])]
    wake_paths = [w for w in walked if any(step["bus"] == "Wakeup" for step in w[1])]
    if len(path_tables) != 2 or len(load_paths) != 1 or len(wake_paths) != 1:
        raise PlanError("expected one load path table (ending on Writeback) and one wakeup path "
                        "table (ending on Wakeup)")
    (load_table, load), (wake_table, wake) = load_paths[0], wake_paths[0]

    # Load to use, from acceptance on the issue bus to the data on writeback
    issue = only_step(load, "Issue", f"table at line {load_table['line']}")
    writeback = only_step(load, "Writeback", f"table at line {load_table['line']}")
    if load[0] is not issue or load[-1] is not writeback:
        raise PlanError(f"table at line {load_table['line']}: the load path must run from the "
                        f"Issue step to the Writeback step")
    load_to_use = writeback["cycle"] - issue["cycle"]

    # Wakeup lead, from a branch point on the load path
    branch = wake[0]
    if not any(step["cycle"] == branch["cycle"] and step["step"] == branch["step"] for step in load):
        raise PlanError(f"table at line {wake_table['line']}: the wakeup path does not start "
                        f"from a step of the load path")
    wakeup = only_step(wake, "Wakeup", f"table at line {wake_table['line']}")
    if wake[-1] is not wakeup:
        raise PlanError(f"table at line {wake_table['line']}: the wakeup path must end on the "
                        f"Wakeup step")
    lead = writeback["cycle"] - wakeup["cycle"]

    return {"buses": buses, "load_to_use": load_to_use, "lead": lead}


# ----------------------------------------------------------------------------
# Measured figures
# ----------------------------------------------------------------------------

def figures_of_log(path):
    found = {}
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if not line.startswith("FIGURE"):
            continue
        match = FIGURE.match(line)
        if not match:
            raise PlanError(f"line {number}: cannot read '{line.strip()}'")
        found.setdefault(match.group(1), []).append(float(match.group(2)))

    wanted = (LOAD_FIGURE,) + LEAD_FIGURES
    missing = [name for name in wanted if name not in found]
    if missing:
        raise PlanError(f"no FIGURE line for {', '.join(missing)}")
    return [(name, name, value) for name in wanted for value in found[name]]


def figures_of_report(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (ValueError, KeyError, TypeError) as error:
        raise PlanError(f"not a sign-off report with figures ({error})")

    measured = []
    for name in (LOAD_FIGURE,) + LEAD_FIGURES:
        key = f"bench_{name}"
        if key not in figures:
            raise PlanError(f"figure {key} is missing")
        measured.append((name, key, figures[key]))

        # Extremes over all runs, where the report has them
        for bound in ("min", "max"):
            extreme = f"bench_{bound}_{name}"
            if extreme in figures:
                measured.append((name, extreme, figures[extreme]))
    return measured


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compare measured latencies with the bus plan.")
    parser.add_argument("--plan", default="doc/bus_plan.rst")
    parser.add_argument("inputs", nargs="+", help="bench logs, or report.json of a sign-off run")
    arguments = parser.parse_args()

    try:
        plan = read_plan(arguments.plan)
    except (OSError, PlanError, ValueError) as error:
        print(f"FAIL plan {arguments.plan}: {error}")
        print("bus plan check: FAIL")
        return 1

    print(f"plan {arguments.plan}: {len(plan['buses'])} buses, load to use {plan['load_to_use']} "
          f"cycles, wakeup lead {plan['lead']} cycles")
    expected = {LOAD_FIGURE: plan["load_to_use"]}
    expected.update({name: plan["lead"] for name in LEAD_FIGURES})

    failures = 0
    for source in arguments.inputs:
        try:
            if source.endswith(".json"):
                measured = figures_of_report(source)
            else:
                measured = figures_of_log(source)
        except (OSError, PlanError) as error:
            print(f"FAIL {source}: {error}")
            failures += 1
            continue

        for name, label, value in measured:
            verdict = "PASS" if value == expected[name] else "FAIL"
            failures += verdict == "FAIL"
            print(f"{verdict} {label} {value:g}, plan {expected[name]} ({source})")

    print(f"bus plan check: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
