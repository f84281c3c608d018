#!/usr/bin/env python3
# ============================================================================
# report_port_clocks_targets.py: bank clock pin latency against the top
# ============================================================================

import argparse
import re
import sys

CORNERS = ("slow", "fast")


class ReportError(Exception):
    pass


def read_report(prefix, corner, level):
    path = f"{prefix}.{corner}.txt"
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")

    # Key lines up to the first blank line, then tables, each from its
    # heading to the next blank line. Other text is skipped.
    header = {}
    margins = {}
    means = {}
    banks = {}
    table = "header"
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            table = None
            continue
        if line.startswith("#"):
            continue
        try:
            if table == "header":
                header[fields[0]] = " ".join(fields[1:])
                if fields[0] in ("setup_in_out_ps", "hold_in_out_ps"):
                    margins[fields[0].split("_")[0]] = [float(fields[1]), float(fields[2])]
            elif table is None and fields[0] == "registers":
                table = "registers"
            elif table is None and fields[0] == "instance":
                table = "banks"
            elif table == "registers":
                group, clock, count, low, mean, high, spread = fields
                means[(group, clock)] = float(mean)
            elif table == "banks":
                name, pin, arrival = fields
                if not re.fullmatch(r"u_bank\d+", name) or pin != "clk":
                    raise ValueError
                banks[name] = float(arrival)
        except ValueError:
            raise ReportError(f"{path}: line {number} not understood: {line.strip()}")

    if header.get("level") != level:
        raise ReportError(f"{path}: level is {header.get('level')}, not {level}")
    if header.get("corner") != corner:
        raise ReportError(f"{path}: corner is {header.get('corner')}, not {corner}")
    if ("port", "clk") not in means:
        raise ReportError(f"{path}: no row for the port registers of clk")
    if level == "lsu_bank" and not header.get("clock_tree", "").startswith("built"):
        raise ReportError(f"{path}: the bank has no clock tree")
    return {"path": path, "tree": header.get("clock_tree", ""), "means": means, "banks": banks,
            "margins": margins}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="bank report prefix, before .CORNER.txt")
    parser.add_argument("--top", required=True, help="top report prefix, before .CORNER.txt")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    failures = []
    rows = []
    targets = []
    margins = []
    instances = None
    for corner in CORNERS:
        try:
            bank = read_report(arguments.bank, corner, "lsu_bank")
            top = read_report(arguments.top, corner, "lsu_cluster")
        except ReportError as error:
            failures.append(str(error))
            continue
        if not top["banks"]:
            failures.append(f"{top['path']}: no bank clock pin")
            continue
        if instances is None:
            instances = sorted(top["banks"])
        elif sorted(top["banks"]) != instances:
            failures.append(f"{top['path']}: bank instances differ between the corners")
        built = top["tree"].startswith("built")
        if not built:
            print(f"note: {top['path']}: the top's clocks are ideal, so its insertion reads 0")

        # A misalignment moves each bank port path by its size, one way or the
        # other, so the bank's worst port slack at this corner must cover it.
        side = "setup" if corner == "slow" else "hold"
        if side not in bank["margins"]:
            failures.append(f"{bank['path']}: no {side} slack of the port paths")
        else:
            margin = min(bank["margins"][side])
            margins.append((corner, side, margin))
            if margin < arguments.tolerance_ps:
                failures.append(f"bank {corner} port {side} slack {margin:.1f} ps no longer covers "
                                f"the tolerance of {arguments.tolerance_ps:.1f} ps")

        bank_mean = bank["means"][("port", "clk")]
        top_mean = top["means"][("port", "clk")]
        targets.append((corner, built, top_mean, bank_mean))
        for name in sorted(top["banks"], key=lambda text: int(text[6:])):
            arrival = top["banks"][name]
            error = arrival + bank_mean - top_mean
            verdict = "ok" if abs(error) <= arguments.tolerance_ps else "off"
            rows.append((name, corner, arrival, bank_mean, arrival + bank_mean, top_mean, error, verdict))
            if verdict == "off":
                failures.append(f"{name} {corner} bank port registers at {arrival + bank_mean:.1f} ps, "
                                f"top port registers at {top_mean:.1f} ps, {error:+.1f} ps "
                                f"beyond +-{arguments.tolerance_ps:.1f} ps")

    if rows:
        print(f"{'instance':<9} {'corner':<6} {'pin_ps':>8} {'bank_ps':>8} {'sum_ps':>8} {'top_ps':>8} "
              f"{'error_ps':>9}")
        for name, corner, arrival, bank_mean, total, top_mean, error, verdict in rows:
            print(f"{name:<9} {corner:<6} {arrival:8.1f} {bank_mean:8.1f} {total:8.1f} {top_mean:8.1f} "
                  f"{error:+9.1f}  {verdict}")
        print()
    for corner, built, top_mean, bank_mean in targets:
        if built:
            print(f"target {corner}: bank clock pin latency {top_mean - bank_mean:.1f} ps "
                  f"(top port registers {top_mean:.1f} ps less bank port registers {bank_mean:.1f} ps)")
        else:
            print(f"target {corner}: none until the top has its tree "
                  f"(bank port registers {bank_mean:.1f} ps)")

    for corner, side, margin in margins:
        print(f"bank {corner}: worst port {side} slack {margin:.1f} ps against the tolerance of "
              f"{arguments.tolerance_ps:.1f} ps")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS clock targets: every bank clock pin within +-{arguments.tolerance_ps:.1f} ps at both corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
