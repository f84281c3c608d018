#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan chain trace and shift simulation
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
ICG = re.compile(r"^ICGx\d+\w*$")
MARGIN = 160

failures = []


def result(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} {text}")
    if not ok:
        failures.append(text)


def stop(text):
    result(False, text)
    print(f"scan_shift: {len(failures)} failed")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"""
    \s+
  | //[^\n]*
  | /\*.*?\*/
  | \(\*.*?\*\)
  | \\(?P<escaped>\S+)
  | (?P<number>\d*\s*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.X | re.S)

CONST = {"0": "1'b0", "1": "1'b1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise SystemExit(f"FAIL {path}: unreadable text at offset {position}")
        position = match.end()
        kind = match.lastgroup
        if kind is None:
            continue
        tokens.append(match.group(kind).replace(" ", "") if kind == "number" else match.group(kind))
    if position != len(text):
        raise SystemExit(f"FAIL {path}: unreadable text at offset {position}")
    return tokens


def number_bits(token):
    if "'" not in token:
        value = int(token)
        return [CONST[bit] for bit in format(value, "032b")]
    width, rest = token.split("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    per = {"b": 1, "o": 3, "h": 4}.get(base)
    if per is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * per if d in "xz?" else format(int(d, 16), f"0{per}b") for d in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [CONST.get(bit, "1'bx") for bit in bits]


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(Path(path).read_text(), path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise SystemExit(f"FAIL {self.path}: expected {expected} at token {self.index}, found {token}")
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            self.take("module")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = (["1'b0"] * len(left) + right)[-len(left):]
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        if self.peek() in ("wire", "reg"):
            self.take()
        bounds = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, pins))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            if re.fullmatch(r"\d+", self.peek() or "") and self.tokens[self.index + 1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if "'" in token or re.fullmatch(r"\d+", token):
            return number_bits(token)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{i}]" for i in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    """One module with its nets merged through assign statements."""

    def __init__(self, module, submodules):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.union(left, right)
        self.loads = {}
        self.pin_net = {}
        self.by_name = {}
        for instance in module.instances:
            self.by_name[instance.name] = instance
            sub = submodules.get(instance.master)
            for pin, bits in instance.pins.items():
                if sub:
                    names = sub.bits(pin)
                elif len(bits) > 1:
                    names = [f"{pin}[{i}]" for i in range(len(bits) - 1, -1, -1)]
                else:
                    names = [pin]
                if bits and len(names) != len(bits):
                    raise SystemExit(f"FAIL {instance.name}.{pin}: {len(bits)} bits for {len(names)}")
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    self.pin_net[(instance.name, name)] = net
                    self.loads.setdefault(net, []).append((instance, name))
        self.output_bits = {}
        for port, direction in module.directions.items():
            if direction == "output":
                for bit in module.bits(port):
                    self.output_bits.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, left, right):
        a, b = self.find(left), self.find(right)
        if a != b:
            if b.startswith("1'b"):
                a, b = b, a
            self.parent[b] = a

    def net_of(self, instance, pin):
        return self.pin_net.get((instance, pin))


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.sections = []
        self.buffers = 0
        self.inverters = 0
        self.parity = 0
        self.error = None

    @property
    def length(self):
        return len(self.flops) + sum(section[2].length for section in self.sections)

    @property
    def own(self):
        return len(self.flops)


def explore(design, net):
    """Scan loads reached from net through buffers and inverters."""
    found = []
    queue = deque([(design.find(net), 0, 0, 0)])
    visited = set()
    while queue:
        current, parity, buffers, inverters = queue.popleft()
        if current in visited:
            continue
        visited.add(current)
        for bit in design.output_bits.get(current, []):
            if bit.startswith("scan_out["):
                found.append(("port", bit, parity, buffers, inverters))
        for instance, pin in design.loads.get(current, []):
            master = instance.master
            if pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = design.net_of(instance.name, "Y")
                if output is None:
                    continue
                invert = bool(INVERTER.match(master))
                queue.append((output, parity ^ invert, buffers + (not invert), inverters + invert))
            elif pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance.name, parity, buffers, inverters))
            elif pin.startswith("scan_in["):
                found.append(("block", (instance.name, pin), parity, buffers, inverters))
    return found


def trace(design, index, block_chains):
    chain = Chain(index)
    start = f"scan_in[{index}]"
    goal = f"scan_out[{index}]"
    net = design.find(start)
    seen = set()
    where = start
    while True:
        found = explore(design, net)
        if not found:
            chain.error = f"dead end after {where}"
            return chain
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            chain.error = f"branches after {where} to {names}"
            return chain
        kind, target, parity, buffers, inverters = found[0]
        chain.parity ^= parity
        chain.buffers += buffers
        chain.inverters += inverters
        if kind == "port":
            if target != goal:
                chain.error = f"ends at {target}"
            return chain
        if kind == "flop":
            if target in seen:
                chain.error = f"loops back to {target}"
                return chain
            seen.add(target)
            chain.flops.append(target)
            chain.parity ^= 1
            where = target
            net = design.net_of(target, "QN")
        else:
            instance, pin = target
            slot = int(re.search(r"\[(\d+)\]", pin).group(1))
            master = design.by_name[instance].master
            inner = block_chains.get(master, {}).get(slot)
            if inner is None or inner.error:
                chain.error = f"{instance} chain {slot} is not traced"
                return chain
            chain.sections.append((instance, slot, inner))
            chain.parity ^= inner.parity
            chain.buffers += inner.buffers
            chain.inverters += inner.inverters
            where = f"{instance}/scan_out[{slot}]"
            net = design.net_of(instance, f"scan_out[{slot}]")
        if net is None:
            chain.error = f"no net after {where}"
            return chain


def trace_level(design, count, block_chains):
    chains = [trace(design, index, block_chains) for index in range(count)]
    on_chain = set()
    for chain in chains:
        on_chain.update(chain.flops)
    stray = sorted(i.name for i in design.module.instances
                   if SCAN_FLOP.match(i.master) and i.name not in on_chain)
    return chains, stray


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def package_value(path, name):
    match = re.search(rf"\b{name}\s*=\s*(\d+)", Path(path).read_text())
    if not match:
        stop(f"{name} not found in {path}")
    return int(match.group(1))


def stitched(path):
    lengths = {}
    for match in re.finditer(r"FLW-0914\] scan: chain (\d+), (\d+) flops", Path(path).read_text()):
        lengths[int(match.group(1))] = int(match.group(2))
    return lengths


def shift_constraints(path):
    text = Path(path).read_text()
    clocks = re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text)
    held = {port: int(value) for value, port in
            re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]", text)}
    return clocks, held


def read_netlist(path, top):
    modules = Reader(path).modules()
    if top not in modules:
        stop(f"{path} holds no module {top}")
    return modules[top]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# yosys reads no function from Liberty's clock gate, so it is written here.
ICG_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def cell_library(work, liberty, masters):
    """Verilog models of the used cells, from Liberty by yosys."""
    key = hashlib.sha1("\n".join(liberty).encode()).hexdigest()[:12]
    full = work / f"liberty_{key}.v"
    if not full.exists():
        script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in liberty)
        script += f"write_verilog -noattr {full}.tmp\n"
        (work / "liberty.ys").write_text(script)
        run = subprocess.run(["yosys", "-q", "-s", str(work / "liberty.ys")],
                             capture_output=True, text=True)
        if run.returncode:
            print(run.stdout[-2000:], run.stderr[-2000:])
            stop("yosys could not read the Liberty files")
        os.replace(f"{full}.tmp", full)
    text = full.read_text()
    models = {m.group(1): m.group(0) for m in
              re.finditer(r"^module (\S+)\(.*?^endmodule\n", text, re.M | re.S)}
    chosen = []
    missing = []
    for master in sorted(masters):
        if ICG.match(master):
            chosen.append(ICG_MODEL.format(name=master))
        elif master in models:
            chosen.append(models[master])
        else:
            missing.append(master)
    return "".join(chosen), missing


def testbench(module, clocks, held, cycles):
    lines = ["module scan_shift_tb;"]
    randomised = []
    for port in module.ports:
        direction = module.directions.get(port)
        width = ""
        if port in module.ranges:
            msb, lsb = module.ranges[port]
            width = f"[{msb}:{lsb}] "
        if direction == "output":
            lines.append(f"  wire  {width}{port};")
            continue
        initial = f" = 1'b{held[port]}" if port in held else (" = 1'b0" if port in clocks else "")
        lines.append(f"  logic {width}{port}{initial};")
        if port not in held and port not in clocks:
            randomised.append(port)
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("  initial begin")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for port in randomised:
        if port in module.ranges:
            lines.append(f"      foreach ({port}[index]) {port}[index] = 1'($urandom);")
        else:
            lines.append(f"      {port} = 1'($urandom);")
    lines.append("      #1;")
    lines.append('      $display("SHIFT %b %b", scan_in, scan_out);')
    lines.append("      #4;")
    lines += [f"      {clock} = 1'b1;" for clock in clocks]
    lines.append("      #5;")
    lines += [f"      {clock} = 1'b0;" for clock in clocks]
    lines.append("    end")
    lines.append('    $display("SHIFT END");')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def simulate(args, work, top, netlists, masters, chains):
    clocks, held = shift_constraints(args.sdc)
    if not clocks or "scan_en" not in held:
        stop(f"{args.sdc} gives no clock or no scan_en value")
    for port in clocks + list(held):
        if port not in top.directions:
            stop(f"{port} from {args.sdc} is no port of {top.name}")
    print(f"INFO shift: clocks {' '.join(clocks)}, "
          + ", ".join(f"{port} = {value}" for port, value in held.items()))

    # SRAMs come from their own models, every other cell from Liberty.
    models = [Path(path) for path in args.models]
    known = {re.search(r"module\s+(\w+)", p.read_text()).group(1) for p in models}
    liberty = [path for path in args.liberty if Path(path).name.split(".")[0] not in known]
    cells, missing = cell_library(work, liberty, {m: c for m, c in masters.items() if m not in known})
    empty = []
    for master in missing:
        if not masters[master]:
            empty.append(f"module {master};\nendmodule\n")
            continue
        stop(f"no model for cell {master}")
    if empty:
        print(f"INFO pinless cells without Liberty, left empty: {len(empty)} masters")
    (work / "cells.v").write_text(cells + "".join(empty))

    longest = max(chain.length for chain in chains)
    cycles = longest + MARGIN
    (work / "scan_shift_tb.sv").write_text(testbench(top, clocks, held, cycles))

    sources = [str(work / "cells.v")] + [str(p) for p in models] + netlists + [str(work / "scan_shift_tb.sv")]
    build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-UNOPTFLAT",
             "--x-initial", "unique", "--top-module", "scan_shift_tb",
             "-Mdir", str(work / "obj"), "--build-jobs", str(args.jobs), "-j", str(args.jobs),
             "-o", "Vscan_shift"] + sources
    started = time.time()
    with open(work / "build.log", "w") as log:
        run = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT)
    if run.returncode:
        print("".join(open(work / "build.log").readlines()[-30:]))
        stop("verilator build failed")
    print(f"INFO verilator build {time.time() - started:.0f} s")

    started = time.time()
    try:
        with open(work / "run.log", "w") as log:
            run = subprocess.run([str(work / "obj" / "Vscan_shift"), f"+verilator+seed+{args.seed}",
                                  "+verilator+rand+reset+2"], stdout=log, stderr=subprocess.STDOUT,
                                 timeout=args.timeout)
    except subprocess.TimeoutExpired:
        stop(f"simulation timed out after {args.timeout} s")
    rows = []
    ended = False
    for line in open(work / "run.log"):
        if line.startswith("SHIFT END"):
            ended = True
        elif line.startswith("SHIFT "):
            _, given, seen = line.split()
            rows.append((given[::-1], seen[::-1]))
    if run.returncode or not ended or len(rows) != cycles:
        stop(f"simulation ended early ({len(rows)} of {cycles} cycles)")
    print(f"INFO simulation {cycles} cycles, {time.time() - started:.0f} s")
    return rows


def compare(rows, chain):
    """Mismatches at the traced length and polarity, and the delay seen."""
    given = [int(row[0][chain.index]) for row in rows]
    seen = [int(row[1][chain.index]) for row in rows]
    span = range(chain.length, len(rows))
    wrong = sum(seen[t] != given[t - chain.length] ^ chain.parity for t in span)
    observed = None
    for delay in range(0, len(rows) - 64):
        for parity in (0, 1):
            if all(seen[t] == given[t - delay] ^ parity for t in range(delay, len(rows))):
                observed = (delay, parity)
                break
        if observed:
            break
    return wrong, len(span), observed


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stitch-log", required=True)
    parser.add_argument("--block", default=None)
    parser.add_argument("--block-netlist", default=None)
    parser.add_argument("--block-stitch-log", default=None)
    parser.add_argument("--package", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--block-chains", default="BANK_CHAINS")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    inputs = [args.netlist, args.stitch_log, args.package, args.sdc] + args.liberty + args.models
    if args.block:
        inputs += [args.block_netlist, args.block_stitch_log]
    for path in inputs:
        if not path or not os.path.isfile(path):
            stop(f"missing file {path}")
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Block chains
    block_chains = {}
    masters = {}
    netlists = [args.netlist]
    if args.block:
        block = read_netlist(args.block_netlist, args.block)
        netlists.insert(0, args.block_netlist)
        count = len(block.bits("scan_in"))
        expected = package_value(args.package, args.block_chains)
        result(count == expected, f"{args.block} has {count} chains, package {expected}")
        chains, stray = trace_level(Design(block, {}), count, {})
        lengths = stitched(args.block_stitch_log)
        for chain in chains:
            if chain.error:
                result(False, f"{args.block} chain {chain.index}: {chain.error}")
            elif lengths.get(chain.index) != chain.length:
                result(False, f"{args.block} chain {chain.index}: {chain.length} flops, "
                              f"stitched {lengths.get(chain.index)}")
        result(not stray, f"{args.block}: {len(stray)} scan flops on no chain"
                          + (f" ({', '.join(stray[:3])})" if stray else ""))
        block_chains[args.block] = {chain.index: chain for chain in chains}
        for instance in block.instances:
            masters[instance.master] = masters.get(instance.master, False) or bool(instance.pins)

    # Level chains
    top = read_netlist(args.netlist, args.top)
    design = Design(top, {args.block: block} if args.block else {})
    count = len(top.bits("scan_in"))
    expected = package_value(args.package, args.chains)
    result(count == expected and len(top.bits("scan_out")) == count,
           f"{args.top} has {count} chains, package {expected}")
    chains, stray = trace_level(design, count, block_chains)
    lengths = stitched(args.stitch_log)
    for instance in top.instances:
        if instance.master != args.block:
            masters[instance.master] = masters.get(instance.master, False) or bool(instance.pins)
    masters.pop(args.block, None)
    print(f"INFO traced in {time.time() - started:.0f} s")

    traced = [chain for chain in chains if not chain.error]
    rows = simulate(args, work, top, netlists, masters, traced) if traced else []

    # Chain results
    print(f"{'':5}{'chain':<8}{'flops':>6}{'own':>6}  {'blocks':<12}{'buffers':>8}{'inverters':>10}  polarity")
    total = 0
    for chain in chains:
        name = f"scan_in[{chain.index}]"
        if chain.error:
            result(False, f"chain {chain.index:<2} {name}: cannot be traced, {chain.error}")
            continue
        total += chain.length
        problems = []
        if lengths.get(chain.index) != chain.own:
            problems.append(f"{chain.own} own flops, stitched {lengths.get(chain.index)}")
        wrong, span, observed = compare(rows, chain)
        if wrong:
            seen = (f"bits emerge after {observed[0]}, {'inverted' if observed[1] else 'true'}"
                    if observed else "no delay matches")
            problems.append(f"{wrong} of {span} bits wrong at the traced length, {seen}")
        blocks = " ".join(f"{inst}:{slot}" for inst, slot, _ in chain.sections) or "-"
        polarity = "inverted" if chain.parity else "true"
        line = (f"chain {chain.index:<2}{chain.length:>6}{chain.own:>6}  {blocks:<12}"
                f"{chain.buffers:>8}{chain.inverters:>10}  {polarity}")
        result(not problems, line + ("" if not problems else "  " + "; ".join(problems)))
    result(not stray, f"{args.top}: {len(stray)} scan flops on no chain"
                      + (f" ({', '.join(stray[:3])})" if stray else ""))
    print(f"INFO {len(chains)} chains, {total} flops traced, {time.time() - started:.0f} s")
    print(f"scan_shift {args.top}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
