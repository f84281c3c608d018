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

*`lsu_cluster` after routing (run R14, 623.538 x 249.720 um): the eight
banks in two rows with their M6 supply pins, the top logic in the 55 um
spine between them and in the strips along the north and south edges, the
north-south wiring in the three channels.*

## Status

The design is **not signed off**: the bank is, the top is not. The bank's
figures come from its run R13 (commit `1f35760`), the top's from its run
R14 (flow of commit `56abc28`, on the R13 bank); the records are
runs/r13_closure.rst, runs/r13_top_grid.rst and runs/r14_closure.rst.
Run R15 of the top (flow of commit `9f5eb61`) is the flow at the head of
the repository and had not finished when these figures were written.

The bank (run R13) is **SIGNOFF PASS**, with 28 checks passed, and the
sign-off command's release bars pass on it too (29 checks). Its outline is
144.882 x 85.320 um, the same area in a wider and lower shape, so that the
top comes out at the specification's 2.5:1, and its SRAMs stand with an M5
track over every pin. Setup is +46.2 ps at SS and hold +12.0 ps at FF after
extraction in both modes at every corner, the static drop is 0.62% against
the bank's 1.0%, LVS and DRC are clean (runs/r13_closure.rst).

The top (run R14) is **not signed off**: SIGNOFF FAIL with 25 checks
passed (runs/r14_closure.rst, section 5). DRC is now clean: the 69 markers
of M6.AUX.3 of R13 came from M5-to-M6 vias on an M6 strap that ran out past
the core's edge, and the grid now keeps every M6 strap inside the core.
The port-register skew passes (53.9 ps at SS against 62.5 ps; R13 74.4 ps),
as do the static drop (1.93% on VDD, 1.76% on VSS against 2.0%, now with
each bank's power), LVS, routing, equivalence, crossings, gate-level
simulation, bench, coverage, mutants and the bank level. The issue inputs
that made all of R13's 60 setup misses now pass, since the nets from the
input ports to their input buffers are kept free of hold buffers. Open are
setup of -91.3 ps at SS on 4 clock-gate enables and hold of -23.7 ps at FF
on 21 endpoints, both from R14's feeding of late clock gates and leaves
from taps (taken out for R15), 209 pins over the slew limit at input
buffers that the placement put up to 100 um from their ports (R15 changes
which port nets are kept), and a clock-pin slew of 74.4 ps against 60 ps on
4 pins at TT. The verdict also failed on DRC, only through the stale R13
row (removed), and on the record check, which the run's figures then
renewed (`--record`).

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
| `lsu_cluster` top cells | 23,931 | 29,260 | 37,409 | about 12,000 |
| Cluster, eight banks and top | 181,227 | 191,612 | 213,481 | about 172,000 cells and 56 SRAMs |

Cells exclude taps and fillers; the cluster holds 56 SRAMs (seven a bank).
Figures are run R13 of the bank and run R14 of the top. The top's 5,190
hold buffers (run R14; R13 had 8,259) are most of its growth after
placement.

The targets of the specification are listed below against what has been
measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, bank-spread stream | 3 loads a cycle | 3.000 | bench run `workload` |
| Load-to-use without bank conflict | at most 10 cycles | 10 | every bench run, equal to the bus plan |
| Second wakeup lead | exactly 2 cycles | 2 to 2 | every bench run, equal to the bus plan |
| Bench, coverage, mutants | sign-off bars | pass at both levels | sign-off, bank R13, top R14; clean-clone run of `.ci/run` at commit `56abc28` (12 of 12 steps) |
| Core clock, setup at SS | 1.25 ns, 35 ps uncertainty, 5% OCV | bank +46.2 ps; top -91.3 ps (4 endpoints, clock-gate enables of lanes 0 and 2; R13: -90.6 ps on 60 issue inputs) | sign-off, bank R13, top R14 |
| Hold at FF | 10 ps uncertainty | bank +12.0 ps; top -23.7 ps (21 endpoints, two north register leaves 91 ps apart; R13: -4.8 ps) | sign-off, bank R13, top R14 |
| Queue entries | 16 to 32 | 26, giving 19,662 synthesized cells a bank | R13 |
| Partition utilization | 52% | 52.7% | R13, final stage |
| Channels between partitions | at most 12 um | 11.934 um | R13 floorplan |
| Top outline | about 2.5:1, 2.45 to 2.55 | 623.538 x 249.720 um, 2.497:1, 155,709 um2 (goal at most 157,000) | R13 and R14 floorplans, `make check-floorplan`; R12 was 2.30:1 |
| SLVT share of cells | at most 28% | bank 10.6%, top 9.4% | bank R13, top R14 final stage |
| Static IR drop | 1.0% bank, 2.0% top, 3% in all | bank 0.62%; top 1.93% (VDD), 1.76% (VSS), counting each bank's power (R13 without it: 0.70% and 0.52%); in all 2.55% and 2.35% (R13: 1.32% and 1.11%) | sign-off, bank R13, top R14, `make ir-split` |
| Scan shift through every chain | every bit at its length | bank: 4 chains, 2,781 flops, pass; top with eight bank copies: 33 chains, 26,459 flops, pass | bank R13, top R14, `make scan-shift` |
| Bank clock pins against the top registers | within 15 ps | three banks within; `u_bank0` +47.0 ps (SS), `u_bank5` +25.1 ps, `u_bank7` +16.4 ps late, `u_bank2` and `u_bank3` 19.5 and 17.1 ps early at FF (R13: `u_bank4` and `u_bank6` late by up to 50.5 ps) | routed top R14, `make clock-targets` |
| Bank port budgets in all eight contexts | top part 0 to 875 ps | `al_` inputs up to 1,046.4 ps at SS (`u_bank7`); `pk_` and `rd_data0` minima down to -26.1 ps at FF (R13: 1,075.8 ps and -16.2 ps) | routed top R14, `make budgets` (doc/budgets.rst) |
| Flat timing of both levels | no negative slack | func: setup -88.8 ps at SS (14 endpoints), hold -23.7 ps at FF (27 endpoints); shift: hold -23.7 ps at FF (13 endpoints) (R13: -87.5 ps, -4.8 ps, shift pass) | routed top R14 with each bank copy's SPEF, `make flat-timing` |
| No unknown control output after reset | four-state simulation | pass | `make xcheck` |
| Sign-off | SIGNOFF PASS | bank SIGNOFF PASS (release bars pass); top SIGNOFF FAIL, 25 passed (DRC and record only through a stale row and the moved figures; open slack, clocks, electrical) | sign-off, bank R13, top R14 |

## Open items

- Top timing (run R14): setup misses by 91.3 ps at SS on 4 clock-gate
  enables (`is0_valid` into the lane 0 north issue gate) and hold by
  23.7 ps at FF on 21 endpoints (`u_slot_control.dst_history` between two
  north register leaves 91 ps apart). Both come from R14's feeding of late
  gates and leaves from taps on earlier tree buffers: a gate fed earlier
  checks its enable earlier, and the taps' long wires did not land where
  the trial route put them. R15 takes the taps out. R13's 60 issue-input
  misses are gone. Flat timing reads -88.8 ps of setup at SS and -23.7 ps
  of hold at FF in functional mode, and -23.7 ps of hold in shift mode.
- Top clock tree: on routed wires the leaves spread from 548.4 to 633.4 ps
  (R13: 544.8 to 671.4 ps, `make clock-leaves`), and the port-register
  skew passes, but 4 clock pins see 74.4 ps of slew at TT against 60 ps.
  The bank clock pins, fed through taps and repeaters from the buffer whose
  estimated arrival came nearest their target, are off target in five
  banks on routed wires (up to 47.0 ps late, `u_bank0`; R13: two banks).
  Moving the north-strip registers into the spine after global placement
  overflowed global routing and was undone (R13).
- Top slew: 209 pins over the 320 ps limit at SS, worst 649 ps, at input
  buffers that the placement put up to 100 um from their ports and whose
  port nets R14 had marked to be left alone before the slew repair (R13:
  81 pins, worst 427 ps). R15 marks only nets of at most 40 um, after it.
- Top ECO stage: it keeps unchanged cells in place, but this OpenROAD build
  has no incremental detailed routing. Every trial (single-step passes,
  fixed wires, guides cleared on untouched nets) still tiled the whole die
  at the pace of a full first pass, so the stage stays out of the top's
  chain and the misses above stand.
- Bank port budgets on the routed top (R14): the top part of the `al_`
  inputs reaches 1,046.4 ps at SS against 875 ps, and `pk_` and `rd_data0`
  minima fall to -26.1 ps at FF (doc/budgets.rst, by group and context).
- Release 1.0 waits for a top that passes sign-off; the hand-off documents
  (doc/bus_plan.rst, doc/budgets.rst, doc/handoff.rst) carry the routed R14
  top's figures and the R13 sign-off figures of both levels.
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
| `make clock-leaves` | a report of the routed top's clock leaves by region (north strip, bank rows, spine) at SS |
| `make ir-layers` | the project's own static drop analysis of the top, with each layer's and via level's share (`IR_LAYERS_ODB`) |
| `make bus-routes` | layers, M7 share over the banks, longest bit and flat slack of every bus on the routed top (tables of doc/bus_plan.rst, section 4) |
| `make handoff` | the hand-off set of both levels with its manifest in `build/handoff` (doc/handoff.rst); `make handoff-bad` must fail |
| `make clock-groups` | a report of the top registers' clock arrivals by clock gate on a stage's database (`CLOCK_GROUPS_STAGE`, `CLOCK_GROUPS_WIRES`) |
| `make cases`, `make bench bench-run` | regenerate the test cases, build and run the bench |
| `make check-bus-plan`, `make xcheck` | measured latencies against the bus plan, four-state reset simulation |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/lsu_bank.toml` | sign-off of a level (then `lsu_cluster`) |
