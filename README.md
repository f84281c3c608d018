# Ambergris-LSU

Ambergris-LSU is the load address-generation and L1 data-access cluster of a
wide out-of-order server core, in ASAP7 at 800 MHz. It accepts three loads a
cycle from the scheduler, forms their 48-bit virtual addresses, sends them to
the neighbouring tag and DTLB block, and queues each load in one of eight bank
partitions selected by address bits 5:3. Each bank holds 8 KB of the 64 KB,
8-way data array with SEC-DED check bits, picks the oldest ready load of its
queue together with a partner to the same line, and returns up to two results
a cycle. A return crossbar places the results on three 64-bit writeback ports,
with a wakeup exactly two cycles ahead of each result. An AHB-Lite slave on a
separate fabric clock gives access to configuration, counters and the ECC log.

The design is one top level, `lsu_cluster`, and eight copies of one hardened
bank partition, `lsu_bank` (instances `u_bank0` to `u_bank7`), each with seven
SRAM macros.

![lsu_bank after routing](doc/images/lsu_bank_routed.png)

*`lsu_bank` after routing (run R06): the seven SRAMs in a row along the south
edge, the queue and data pipeline between them and the pin edge at the top.*

## Status

Both levels have been taken from RTL to GDS once. The bank (run R06, flow
of commit `b19364f`) passes every check of the sign-off command but one, the
clock-pin slew at the typical corner (62.8 ps against 60 ps on four register
pins), so its verdict is SIGNOFF OPEN. Setup and hold are met at every corner
in both modes after extraction (+20.7 ps setup at SS, +12.7 ps hold at FF),
DRC and LVS are clean, and the static drop is 0.62% against the bank's 1.0%.
The top (run R10b, flow of commit `f1950e0`) routes without global-route
overflow, but its clock tree clocks the registers behind its 27 clock gates
up to 350 ps after the free ones, so it misses setup and hold by hundreds of
picoseconds. Its detailed routing ends with no marker, but the timing group of the sign-off command finds setup missed by 432 ps at SS and hold by 197 ps at FF, and 1,316 pins over the slew limit, and the top has had no full sign-off run. The design is therefore **not signed off**.

The RTL is frozen (doc/plan.rst, section 6.4). Run records are in `runs/`.

The targets of the specification are listed below against what has been
measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, bank-spread stream | 3 loads a cycle | 3.000 | bench run `workload` |
| Load-to-use without bank conflict | at most 10 cycles | 10 | every bench run, equal to the bus plan |
| Second wakeup lead | exactly 2 cycles | 2 to 2 | every bench run, equal to the bus plan |
| Bench, coverage, mutants | sign-off bars | pass at both levels; top 99.5% lines, 99.4% branches, bank 100% and 100%; 26 of 30 and 19 of 20 mutants at each level | CI run of commit `7129952` |
| Core clock, setup at SS | 1.25 ns, 35 ps uncertainty, 5% OCV | bank +20.7 ps; top -431.9 ps (88 endpoints) | sign-off R06; sign-off timing group on R10b |
| Hold at FF | 10 ps uncertainty | bank +12.7 ps; top -197.0 ps (582 endpoints) | sign-off R06; sign-off timing group on R10b |
| Queue entries | 16 to 32 | 26, giving 19,662 synthesized cells a bank | R06 |
| Partition utilization | 52% | 52.8% | sign-off R06 |
| Channels between partitions | at most 12 um | 11.934 um | R10, `make check-floorplan` |
| Top outline | plan estimate 2.5:1 | 594.162 x 258.900 um, 2.30:1 | R10 |
| SLVT share of cells | at most 28% | bank 10.4%, top 10.5% | R06, R10b |
| Static IR drop | 1.0% bank, 2.0% top, 3% in all | bank 0.62%; top not run by sign-off | sign-off R06 |
| Scan shift through every chain | every bit at its length | bank: 4 chains, 2,781 flops, pass; top with eight bank copies: 33 chains, 26,459 flops, pass | `make scan-shift` |
| Bank clock pins against the top registers | within 15 ps | SS: -5.6 to +13.5 ps on all banks; FF: four banks 17.0 to 18.1 ps late | top after its tree (R10), `make clock-targets` |
| Bank port budgets in all eight contexts | top part 0 to 875 ps | at most 583.7 ps; six pins under 0 ps at FF (down to -42.3 ps) | top after its tree (R10), `make budgets` |
| Flat timing of both levels | no negative slack | not run on the routed top | `make flat-timing` |
| No unknown control output after reset | four-state simulation | pass | `make xcheck` |
| Sign-off | SIGNOFF PASS | bank SIGNOFF OPEN (clock-pin slew at TT); top not run in full | sign-off R06 |

## Open items

- Top clock tree: 60% of the top's flops sit behind one of 27 clock gates,
  whose subtrees the tree builder balances only coarsely. After global
  routing the registers' insertion spreads from 414 to 766 ps at SS, which
  gives the top's setup and hold misses (issue inputs into lane 0, scan
  paths between gated and free flops) and fails the sign-off check of
  port-register skew (175 to 202 ps against 62.5 ps). The lane skid
  registers' clock pins also see 630 ps of slew at TT, so the nets behind
  the skid gates were left without a tree of their own. The next top run is to hang each gate's clock pin
  higher in the tree, by the insertion of its subtree, or to clone the
  gates per leaf region (run record R07 to R10).
- The top had no repair at global routing and has no ECO stage yet,
  because its misses come from the tree (R10b). Skipping that repair also
  skipped its slew and capacitance repair, so 1,316 pins exceed the slew
  limit, the worst at input port buffers 90 um below the north and south
  pins.
- Scan: in the top, the first flop of each core chain is taken near its
  port, but the port's net still runs through the repeaters that
  timing-driven placement put towards the bank, so four `scan_in` paths
  miss setup in functional mode. The fix (remove those repeaters when the
  chain is stitched) is not in the flow yet.
- Bank: the clock-pin slew at TT reaches 62.8 ps against 60 ps on the four
  registers that share a leaf with both clock pins of `u_payload0`; SRAM
  clock pins are to get a leaf of their own in the next bank run.
- Bank port budgets: after the top's tree (R10) every bus keeps its top
  part within 875 ps, but six pins fall under the 0 ps minimum at FF
  (doc/budgets.rst); the routed top has not been measured.
- Locked limits that misstate the specification: the planned cells of
  `lsu_bank` (40,000 against about 20,000 a partition) and of `lsu_cluster`
  (24,000 against about 12,000; the top synthesizes to 23,931), listed in
  `signoff/pending`.
- Three or four of the 30 drawn mutants stay uncaught at each level. Most
  change a bank output that the top never reads, the merge of a late pair,
  which the specification allows but does not require, or a mask-0 store,
  which the bank ignores.
- P2 (lane priority order) is covered by an order check at the ports; no
  bench traffic was found that starves a lane on the old RTL.

Every miss stands in `signoff/pending` with its figure or reason.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | design plan, interface specification, bus plan, bank port budgets, design review table, layout pictures |
| `rtl/` | SystemVerilog: `rtl/top`, `rtl/bank`, SRAM wrappers in `rtl/mem`, clock gate and synchronizers in `rtl/common` |
| `models/` | simulation models of the three SRAM macros (plain writes and bit masks) |
| `model/` | Python reference model and case generator; Murphi models in `model/murphi` |
| `tb/`, `tests/` | self-checking testbench, its generated cases, the four-state reset bench and the bad inputs of the own checks |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | flow library (`flow/lib`) and per-level settings, floorplan, pins, power grid, scan, placement, clock tree and final scripts; the ECO stage is `flow/lib/eco.tcl` |
| `scripts/` | own checks: floorplan, Vt mix, bus plan, scan shift, flat timing, port-register clocks, bank budgets, IR split, bump feed points |
| `signoff/` | sign-off configuration and limits of each level, open items |
| `runs/` | table of runs, records of the runs that decided something, and the recorded sign-off figures |

## Tools

The project needs the sign-off command `signoff`, which judges every level,
and yosys (with read_slang), OpenROAD, OpenROAD-flow-scripts with its asap7
platform (`$FLOW_HOME`), OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout
and Python 3. `make model` also needs rumur from Debian.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: function checks, coverage and mutants of both levels, the latency and four-state checks, the bank through placement with its floorplan, Vt and scan shift checks, the bad-input runs of the own checks, early constraint checks of both levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks on both levels |
| `make final-lsu_bank`, `make final-lsu_cluster` | one level through synthesis, floorplan, placement, clock tree, routing, ECO and final stages (`NUM_CORES`, default 6) |
| `make abstract-lsu_bank` | the bank's LEF and Liberty views from the routed bank, one corner a session |
| `make check-floorplan check-vt` | own checks of the placed levels |
| `make scan-shift flat-timing clock-targets budgets ir-split` | own checks of the routed levels; each has a `-bad` twin that must fail |
| `make cases`, `make bench bench-run` | regenerate the test cases, build and run the bench |
| `make check-bus-plan`, `make xcheck` | measured latencies against the bus plan, four-state reset simulation |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/lsu_bank.toml` | sign-off of a level (then `lsu_cluster`) |
