#!/usr/bin/env python3
"""Bank port budgets of one mode, from a sign-off configuration, as a table.

Reads the [[timing.port]] entries of the mode from the configuration: the
entry named "*" first, then the named entries, each of which may only
tighten it (a larger maximum or a smaller minimum of the top side). A named
entry without input_ns or output_ns takes that pair from "*". Prints one
line for each entry, in ps:

    PATTERN INPUT_MIN INPUT_MAX OUTPUT_MIN OUTPUT_MAX

Stops with an error on a missing "*" entry, an unknown key, a pair that is
not two numbers, or a named entry that loosens "*".
"""

import argparse
import sys
import tomllib

KEYS = {"name", "modes", "input_ns", "output_ns", "driver", "load_ff", "optional"}


def fail(message):
    print(f"budget_table: {message}", file=sys.stderr)
    sys.exit(1)


def pair(entry, key, default):
    value = entry.get(key, default)
    if (not isinstance(value, list) or len(value) != 2
            or not all(isinstance(v, (int, float)) and not isinstance(v, bool) for v in value)):
        fail(f"{entry.get('name')}: {key} is not a pair of numbers: {value!r}")
    return [round(1000 * v, 3) for v in value]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("config")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    with open(args.config, "rb") as handle:
        ports = tomllib.load(handle).get("timing", {}).get("port", [])
    ports = [p for p in ports if args.mode in p.get("modes", [args.mode])]
    for port in ports:
        unknown = set(port) - KEYS
        if unknown:
            fail(f"{port.get('name')}: unknown keys {sorted(unknown)}")
    star = [p for p in ports if p.get("name") == "*"]
    if len(star) != 1:
        fail(f"{args.config}: {len(star)} entries named '*' in mode {args.mode}")
    base_in = pair(star[0], "input_ns", None)
    base_out = pair(star[0], "output_ns", None)
    print("*", *base_in, *base_out)
    for port in ports:
        name = port.get("name")
        if name == "*":
            continue
        if not isinstance(name, str) or not name:
            fail(f"an entry without a name: {port!r}")
        lo_in, hi_in = pair(port, "input_ns", [v / 1000 for v in base_in])
        lo_out, hi_out = pair(port, "output_ns", [v / 1000 for v in base_out])
        if lo_in > base_in[0] or hi_in < base_in[1] or lo_out > base_out[0] or hi_out < base_out[1]:
            fail(f"{name}: loosens the '*' entry")
        print(name, lo_in, hi_in, lo_out, hi_out)


if __name__ == "__main__":
    main()
