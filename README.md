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

*`lsu_cluster` after routing (run R15, 623.538 x 249.720 um): the eight
banks in two rows with their M6 supply pins, the top logic in the 55 um
spine between them and in the strips along the north and south edges, the
north-south wiring in the three channels.*

## Status

The design is **not signed off**: the bank is, the top is not. The bank's
figures come from its run R13 (commit `1f35760`), the top's from its run
R15 (flow of commit `9f5eb61`, the flow at the head of the repository, on
the R13 bank); the records are runs/r13_closure.rst, runs/r13_top_grid.rst
and runs/r14_closure.rst (runs R14 and R15).

The bank (run R13) is **SIGNOFF PASS**, with 28 checks passed, and the
sign-off command's release bars pass on it too (29 checks). Its outline is
144.882 x 85.320 um, the same area in a wider and lower shape, so that the
top comes out at the specification's 2.5:1, and its SRAMs stand with an M5
track over every pin. Setup is +46.2 ps at SS and hold +12.0 ps at FF after
extraction in both modes at every corner, the static drop is 0.62% against
the bank's 1.0%, LVS and DRC are clean (runs/r13_closure.rst).

The top (run R15) is **not signed off**: the whole sign-off run ended
SIGNOFF FAIL with 26 checks passed (R14: 25, R13: 23), failed only on the
record check because the slack moved by more than its tolerance (renewed
with `--record` after the run), and open on slack, clocks and electrical.
DRC, LVS, the drop, equivalence, gate-level simulation, bench, coverage,
mutants and the bank level pass. The top's timing is near
closure: setup misses by 1.4 ps at SS on one allocation path and hold by
2.6 ps at FF on one scan input, against -90.6 ps on 60 endpoints and
-4.8 ps in run R13. The issue inputs, all of R13's setup misses, pass,
because the nets from the input ports to their input buffers are kept free
of hold buffers, and 9 pins remain over the slew limit (R13: 81). DRC is
clean since R14: the 69 markers of M6.AUX.3 of R13 came from M5-to-M6 vias
on an M6 strap that ran out past the core's edge, and the grid now keeps
every M6 strap inside the core. The port-register skew,
78.6 ps at SS against 62.5 ps, is open: the north strip's registers sit
behind the crossing of the north bank row. Run R14 fed those late clock
gates and leaves from taps on earlier buffers and passed the skew at
53.9 ps, but the moved gates checked their enables up to 91 ps too late and
the taps' wires put two neighbouring leaves 91 ps apart (hold -23.7 ps), so
R15 took the taps out.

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
| `lsu_cluster` top cells | 23,931 | 29,260 | 38,993 | about 12,000 |
| Cluster, eight banks and top | 181,227 | 191,612 | 215,065 | about 172,000 cells and 56 SRAMs |

Cells exclude taps and fillers; the cluster holds 56 SRAMs (seven a bank).
Figures are run R13 of the bank and runs R14 (placed) and R15 (routed) of
the top; R15 places as R14 does. The top's 6,176 hold buffers (run R15;
R13 had 8,259) are most of its growth after placement.

The targets of the specification are listed below against what has been
measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, bank-spread stream | 3 loads a cycle | 3.000 | bench run `workload` |
| Load-to-use without bank conflict | at most 10 cycles | 10 | every bench run, equal to the bus plan |
| Second wakeup lead | exactly 2 cycles | 2 to 2 | every bench run, equal to the bus plan |
| Bench, coverage, mutants | sign-off bars | pass at both levels | sign-off, bank R13, top R14; clean-clone run of `.ci/run` at commit `9a93112` (12 of 12 steps) |
| Core clock, setup at SS | 1.25 ns, 35 ps uncertainty, 5% OCV | bank +46.2 ps; top -1.4 ps (1 endpoint, an allocation path into `u_bank7`; R14: -91.3 ps, R13: -90.6 ps on 60 issue inputs) | sign-off, bank R13, top R15 |
| Hold at FF | 10 ps uncertainty | bank +12.0 ps; top -2.6 ps (1 endpoint, a scan input; R14: -23.7 ps, R13: -4.8 ps) | sign-off, bank R13, top R15 |
| Queue entries | 16 to 32 | 26, giving 19,662 synthesized cells a bank | R13 |
| Partition utilization | 52% | 52.7% | R13, final stage |
| Channels between partitions | at most 12 um | 11.934 um | R13 floorplan |
| Top outline | about 2.5:1, 2.45 to 2.55 | 623.538 x 249.720 um, 2.497:1, 155,709 um2 (goal at most 157,000) | R13 and R14 floorplans, `make check-floorplan`; R12 was 2.30:1 |
| SLVT share of cells | at most 28% | bank 10.6%, top 8.9% | bank R13, top R15 final stage |
| Static IR drop | 1.0% bank, 2.0% top, 3% in all | bank 0.62%; top 1.93% (VDD), 1.76% (VSS), counting each bank's power (R13 without it: 0.70% and 0.52%); in all 2.55% and 2.35% (R13: 1.32% and 1.11%) | sign-off, bank R13, top R14 and R15 (1.93% and 1.76% in both); `make ir-split` on R14 |
| Scan shift through every chain | every bit at its length | bank: 4 chains, 2,781 flops, pass; top with eight bank copies: 33 chains, 26,459 flops, pass | bank R13, top R14, `make scan-shift` |
| Bank clock pins against the top registers | within 15 ps | on R14 (not yet run on R15, whose bank feeds are the same): three banks within; `u_bank0` +47.0 ps (SS), `u_bank5` +25.1 ps, `u_bank7` +16.4 ps late, `u_bank2` and `u_bank3` 19.5 and 17.1 ps early at FF (R13: `u_bank4` and `u_bank6` late by up to 50.5 ps) | routed top R14, `make clock-targets` |
| Bank port budgets in all eight contexts | top part 0 to 875 ps | `al_` inputs up to 1,046.4 ps at SS (`u_bank7`); `pk_` and `rd_data0` minima down to -26.1 ps at FF (R13: 1,075.8 ps and -16.2 ps) | routed top R14, `make budgets` (doc/budgets.rst) |
| Flat timing of both levels | no negative slack | func: setup -80.7 ps at SS (31 endpoints, allocation paths into `u_bank7`), hold -2.6 ps at FF (2 endpoints); shift: pass (R14: -88.8 ps, -23.7 ps; R13: -87.5 ps, -4.8 ps) | routed top R15 with each bank copy's SPEF, `make flat-timing` |
| No unknown control output after reset | four-state simulation | pass | `make xcheck` |
| Sign-off | SIGNOFF PASS | bank SIGNOFF PASS (release bars pass); top SIGNOFF FAIL, 26 passed (record only, through the moved slack, since renewed; open slack, clocks, electrical) | sign-off, bank R13, top R15 |

## Open items

- Top timing (run R15): setup misses by 1.4 ps at SS on one allocation
  path (`u_steer.g_bank[4].u_buffer.occupied[0]` into
  `u_bank7/al_payload0[14]`, 29 levels) and hold by 2.6 ps at FF on one
  scan input. These are the misses that the ECO stage on the routed
  database is for, which stays out of the top's chain (below). R14, with
  late gates and leaves fed from taps, missed by -91.3 ps and -23.7 ps.
  Flat timing through every bank copy reads -80.7 ps of setup at SS on 31
  endpoints, worst the same allocation path into a register of `u_bank7`,
  and -2.6 ps of hold at FF; shift mode passes. Through the bank's view
  the same path reads -1.4 ps at the bank pin; where the other 79 ps come
  from inside the bank copy was not traced.
- Top clock tree: the port-register skew is 78.6 ps against 62.5 ps at SS
  (122 port registers over, the north-strip lane 0 skid registers at
  613.8 ps against a mean of 535.1 ps), and one clock pin sees 68.3 ps of
  slew at TT against 60 ps. The leaves of the north strip, behind the
  crossing of the north bank row, reach 653.2 ps against 611.5 ps in the
  spine (`make clock-leaves`). Padding cannot move them earlier, and R14's
  taps, which did (skew 53.9 ps), cost gate enables and leaf hold. The bank
  clock pins, fed through taps and repeaters from the buffer whose
  estimated arrival came nearest their target, were off target in five
  banks on R14's routed wires (up to 47.0 ps late, `u_bank0`; R13: two).
  Moving the north-strip registers into the spine after global placement
  overflowed global routing and was undone (R13).
- Top slew: 9 pins over the 320 ps limit at SS, worst 380 ps (R14: 209
  pins at input buffers far from their ports; R13: 81 pins).
- Top ECO stage: it keeps unchanged cells in place, but this OpenROAD build
  has no incremental detailed routing. Every trial (single-step passes,
  fixed wires, guides cleared on untouched nets) still tiled the whole die
  at the pace of a full first pass, so the stage stays out of the top's
  chain and the misses above stand.
- Bank port budgets on the routed top (R14): the top part of the `al_`
  inputs reaches 1,046.4 ps at SS against 875 ps, and `pk_` and `rd_data0`
  minima fall to -26.1 ps at FF (doc/budgets.rst, by group and context).
  Not yet run on R15.
- Release 1.0 waits for a top that passes sign-off. The hand-off documents
  (doc/bus_plan.rst, doc/budgets.rst, doc/handoff.rst) carry the routed
  R14 top's figures, not yet R15's.
- The comment on `CLOCK_BANK_REACH` in flow/lsu_cluster/config.mk still
  describes the bank-pin rule before R14; the value is now the repeater
  spacing of the bank feeds (flow/lsu_cluster/bank_clock.tcl). The file is
  an input of every top stage, so the comment changes with the next full
  rebuild of the top.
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
