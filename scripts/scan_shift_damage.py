#!/usr/bin/env python3
# ============================================================================
# scan_shift_damage.py: bank netlist with three damaged scan chains
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_shift  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--top", default="lsu_bank")
parser.add_argument("--out", required=True)
parser.add_argument("--swap-chain", type=int, default=1)
parser.add_argument("--cut-chain", type=int, default=2)
parser.add_argument("--hold-chain", type=int, default=3)
args = parser.parse_args()

text = Path(args.netlist).read_text()
module = scan_shift.read_netlist(args.netlist, args.top)
design = scan_shift.Design(module, {})
damaged = (args.swap_chain, args.cut_chain, args.hold_chain)
chains = {index: scan_shift.trace(design, index, {}) for index in damaged}
for chain in chains.values():
    if chain.error or chain.length < 400:
        sys.exit(f"scan_shift_damage: chain {chain.index} is not fit to damage")


def written(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def connection(source, name, pin="SI"):
    """Span of the net on one pin of one instance."""
    start = source.index(f" {written(name)} (")
    end = source.index(";", start)
    match = re.compile(rf"\.{pin}\((.*?)\)").search(source, start, end)
    return match.start(1), match.end(1)


# Swap the SI nets of the 100th and the 300th flop of one chain. The chain
# skips the flops in between, which shift round a loop of their own.
first, second = chains[args.swap_chain].flops[99], chains[args.swap_chain].flops[299]
spans = sorted([connection(text, first), connection(text, second)])
nets = [text[a:b] for a, b in spans]
text = text[:spans[1][0]] + nets[0] + text[spans[1][1]:]
text = text[:spans[0][0]] + nets[1] + text[spans[0][1]:]
print(f"chain {args.swap_chain}: SI of {first} and {second} swapped")

# Tie the SI of the 200th flop of another chain low.
victim = chains[args.cut_chain].flops[199]
a, b = connection(text, victim)
text = text[:a] + "1'b0" + text[b:]
print(f"chain {args.cut_chain}: SI of {victim} tied low")

# Tie the SE of the 200th flop of a third chain low. Its connections stay
# whole, so only the simulation can see that it captures D in shift.
victim = chains[args.hold_chain].flops[199]
a, b = connection(text, victim, "SE")
text = text[:a] + "1'b0" + text[b:]
print(f"chain {args.hold_chain}: SE of {victim} tied low")

Path(args.out).parent.mkdir(parents=True, exist_ok=True)
Path(args.out).write_text(text)
