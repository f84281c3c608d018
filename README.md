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

*`lsu_bank` after routing (run R13, 144.882 x 85.320 um): the seven SRAMs
in a row along the south edge, the queue and data pipeline between them
and the pin edge at the top.*

![lsu_cluster after routing](doc/images/lsu_cluster_routed.png)

*`lsu_cluster` after routing (run R13, 623.538 x 249.720 um): the eight
banks in two rows with their M6 supply pins, the top logic in the 55 um
spine between them and in the strips along the north and south edges, the
north-south wiring in the three channels.*

## Status

The design is **not signed off**: the bank is, the top is not. The
figures below come from runs R13 of both levels, at commit `aa0de78` for
the flow; the records are runs/r13_closure.rst and runs/r13_top_grid.rst.

The bank (run R13, commit `1f35760`) is **SIGNOFF PASS**, with 28 checks
passed, and the sign-off command's release bars pass on it too (29 checks).
Its outline is now 144.882 x 85.320 um, the same area in a wider and lower
shape, so that the top comes out at the specification's 2.5:1, and its
SRAMs stand with an M5 track over every pin, which removed the two router
markers of run R11. Setup is +46.2 ps at SS and hold +12.0 ps at FF after
extraction in both modes at every corner, the static drop is 0.62% against
the bank's 1.0%, LVS and DRC are clean (runs/r13_closure.rst).

The top (run R13, flow of commit `aa0de78`, on the R13 bank) is **not
signed off**. It was rebuilt on a 623.538 x 249.720 um outline (2.497:1),
with a power grid sized from the current it carries, bank clock pins on
ungated buffers of the register tree, a scan enable tree that the repair
sees and long wires cut at 120 um. Sign-off of R13 (figures in
runs/signoff.csv and runs/r13_closure.rst, section 4): the static drop is
0.70% on VDD and 0.52% on VSS against the top's 2.0% (11.1% and 11.7% at
R12), and the bank level, LVS, routing, equivalence, crossings, gate-level
simulation, bench, coverage and mutants pass. Setup misses by 90.6 ps at SS
(60 endpoints, issue inputs into the lane issue registers), hold by 4.8 ps
at FF (10 endpoints), the port-register skew is 74.4 ps against 62.5 ps and
81 pins exceed the slew limit. The verdict is **SIGNOFF FAIL** with 23
checks passed: beside those open items it failed on ir, only because the
pending list still held the R12 drop, which now passes; on DRC, with 69
markers of M6.AUX.3 (M6 may not bend) near the north edge that stock
blocks do not have; and on the bank level, because the bank's GDS had been
written again after the bank's own sign-off run. A bank run on that GDS
then passed again, and the top's levels check alone passes; the ir and
level rows are gone from `signoff/pending`, the DRC markers are listed
there, and the whole top run was not repeated.

The RTL is frozen (doc/plan.rst, section 6.4). Run records are in `runs/`.

Sizes against the specification's estimates are listed below. The top
synthesizes to about twice the specification's 12,000 cells, because its
front end, steering buffers, return crossbar and write station hold about
4,200 registers with their muxes; the design plan's estimate was corrected
to the first synthesis (about 23,400 cells). The cell figures of the
locked limits are ceilings, twice each level's estimate.

| Level | Synthesized | Placed | After routing | Estimate |
|---|---|---|---|---|
| `lsu_bank`, each | 19,662 | 20,294 | 22,009 | about 20,000 |
| `lsu_cluster` top cells | 23,931 | 29,323 | 40,818 | about 12,000 |
| Cluster, eight banks and top | 181,227 | 191,675 | 216,890 | about 172,000 cells and 56 SRAMs |

Cells exclude taps and fillers; the cluster holds 56 SRAMs (seven a bank).
Figures are runs R13 of both levels. The top's 8,259 hold buffers (run
R13) are most of its growth after placement.

The targets of the specification are listed below against what has been
measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, bank-spread stream | 3 loads a cycle | 3.000 | bench run `workload` |
| Load-to-use without bank conflict | at most 10 cycles | 10 | every bench run, equal to the bus plan |
| Second wakeup lead | exactly 2 cycles | 2 to 2 | every bench run, equal to the bus plan |
| Bench, coverage, mutants | sign-off bars | pass at both levels | sign-off R13 (both); clean-clone run of `.ci/run` at commit `a98dec7` |
| Core clock, setup at SS | 1.25 ns, 35 ps uncertainty, 5% OCV | bank +46.2 ps; top -90.6 ps (60 endpoints, all issue inputs into lane issue registers) | sign-off R13 (both) |
| Hold at FF | 10 ps uncertainty | bank +12.0 ps; top -4.8 ps (10 endpoints, lane skid scan inputs) | sign-off R13 (both) |
| Queue entries | 16 to 32 | 26, giving 19,662 synthesized cells a bank | R13 |
| Partition utilization | 52% | 52.7% | R13, final stage |
| Channels between partitions | at most 12 um | 11.934 um | R13 floorplan |
| Top outline | about 2.5:1, 2.45 to 2.55 | 623.538 x 249.720 um, 2.497:1, 155,709 um2 (goal at most 157,000) | R13 floorplan; R12 was 2.30:1 |
| SLVT share of cells | at most 28% | bank 10.6%, top 8.7% | R13 |
| Static IR drop | 1.0% bank, 2.0% top, 3% in all | bank 0.62%; top 0.70% (VDD), 0.52% (VSS); 1.32% and 1.11% in all (R12: 11.1% and 11.7% at the top) | sign-off R13 (both), `make ir-split` |
| Scan shift through every chain | every bit at its length | bank: 4 chains, 2,781 flops, pass; top with eight bank copies: 33 chains, 26,459 flops, pass | R13, `make scan-shift` |
| Bank clock pins against the top registers | within 15 ps | six banks within; `u_bank4` late by 21.8 ps (SS) and 20.5 ps (FF), `u_bank6` by 50.5 and 45.8 ps (R12: three banks, up to 63.6 ps) | routed top R13, `make clock-targets` |
| Bank port budgets in all eight contexts | top part 0 to 875 ps | `al_` inputs up to 1,075.8 ps at SS (`u_bank6`), `rt_` and `el_valid` outputs up to 947.6 ps; `pk_` and `rd_data0` minima down to -16.2 ps at FF | routed top R13, `make budgets` |
| Flat timing of both levels | no negative slack | func: setup -87.5 ps at SS (97 endpoints), hold -4.8 ps at FF (10 endpoints); shift: pass | routed top R13 with each bank copy's SPEF, `make flat-timing` |
| No unknown control output after reset | four-state simulation | pass | `make xcheck` |
| Sign-off | SIGNOFF PASS | bank SIGNOFF PASS (release bars pass); top SIGNOFF FAIL, 23 passed (ir from a stale pending row, DRC M6.AUX.3, bank level; open slack, clocks, electrical) | sign-off R13 (both) |

## Open items

- Top timing (run R13): setup misses by 90.6 ps at SS on 60 endpoints,
  issue inputs into the lane issue registers, and hold by 4.8 ps at FF on
  10 lane skid scan inputs. The hold repair at global route put 8,259 hold
  buffers into a tree whose leaves spread from 558 to 807 ps on trial
  global-route wires, and the issue inputs, timed against the registers'
  mean clock arrival, pay for those that the late issue registers needed.
  Flat timing reads -87.5 ps of setup at SS and -4.8 ps of hold at FF in
  functional mode; shift passes. R12 had -7.7 ps and -4.3 ps at sign-off.
- Top clock tree: padding only delays a leaf, so late leaves stay late.
  The port-register skew is 74.4 ps against 62.5 ps (lane 1 issue
  registers at 632 ps against a mean of 558 ps), and `u_bank4` and
  `u_bank6` are 21.8 and 50.5 ps late against the top's port registers
  (six banks within 15 ps; R12 had three late by up to 63.3 ps). No
  ungated tree buffer near `u_bank6` was early enough, so its pin hangs on
  one 254 um away. Moving the north-strip registers into the spine after
  global placement overflowed global routing and was undone.
- Top slew: 81 pins over the 320 ps limit at SS, worst 427 ps (R12: 71
  pins, worst 528 ps at clock-gate test enables, now repaired).
- Top ECO stage: it keeps unchanged cells in place (203 nets touched on the
  R12 top against 4,895 before), but its router passes over the whole die,
  37 minutes a pass on four threads, so it is out of the top's chain and
  the misses above stand.
- Bank port budgets on the routed top: the top part of the `al_` inputs
  reaches 1,075.8 ps at SS against 875 ps, `rt_` and `el_valid` outputs
  947.6 ps, and `pk_` and `rd_data0` minima fall to -16.2 ps at FF
  (doc/budgets.rst holds the R12 figures by group).
- Hand-off documents: doc/bus_plan.rst, doc/budgets.rst and doc/handoff.rst
  carry the figures of runs R11 and R12, not yet R13; `make bus-routes`
  and `make handoff` rebuild them from the final layouts. The release
  section waits for a top that passes sign-off.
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
| `doc/` | design plan, interface specification, bus plan, bank port budgets, hand-off notes, design review table, layout pictures |
| `rtl/` | SystemVerilog: `rtl/top`, `rtl/bank`, SRAM wrappers in `rtl/mem`, clock gate and synchronizers in `rtl/common` |
| `models/` | simulation models of the three SRAM macros (plain writes and bit masks) |
| `model/` | Python reference model and case generator; Murphi models in `model/murphi` |
| `tb/`, `tests/` | self-checking testbench, its generated cases, the four-state reset bench and the bad inputs of the own checks |
| `constraints/` | SDC of each level in modes `func` and `shift` |
| `flow/` | flow library (`flow/lib`) and per-level settings, floorplan, pins, power grid, scan, placement, clock tree and final scripts; the ECO stage is `flow/lib/eco.tcl` |
| `scripts/` | own checks: floorplan, Vt mix, bus plan, scan shift, flat timing, port-register clocks, bank budgets, IR split and drop by layer, bump feed points, bus routes, hand-off set; the report of register clock arrivals by clock gate |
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
| `make final-lsu_bank`, `make final-lsu_cluster` | one level through synthesis, floorplan, placement, clock tree, routing, ECO and final stages (`NUM_CORES`, default 6; the top's routing on ten threads, and its ECO stage, `make eco-lsu_cluster`, out of its chain) |
| `make abstract-lsu_bank` | the bank's LEF and Liberty views from the routed bank, one corner a session |
| `make check-floorplan check-vt` | own checks of the placed levels (outline ratio 2.45 to 2.55 and die-area goal included) |
| `make scan-shift flat-timing clock-targets budgets ir-split` | own checks of the routed levels; each has a `-bad` twin that must fail |
| `make ir-layers` | the project's own static drop analysis of the top, with each layer's and via level's share (`IR_LAYERS_ODB`) |
| `make bus-routes` | layers, M7 share over the banks, longest bit and flat slack of every bus on the routed top (tables of doc/bus_plan.rst, section 4) |
| `make handoff` | the hand-off set of both levels with its manifest in `build/handoff` (doc/handoff.rst); `make handoff-bad` must fail |
| `make clock-groups` | a report of the top registers' clock arrivals by clock gate on a stage's database (`CLOCK_GROUPS_STAGE`, `CLOCK_GROUPS_WIRES`) |
| `make cases`, `make bench bench-run` | regenerate the test cases, build and run the bench |
| `make check-bus-plan`, `make xcheck` | measured latencies against the bus plan, four-state reset simulation |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/lsu_bank.toml` | sign-off of a level (then `lsu_cluster`) |
