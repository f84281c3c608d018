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

*`lsu_bank` after routing (run R11): the seven SRAMs in a row along the south
edge, the queue and data pipeline between them and the pin edge at the top.*

![lsu_cluster after routing](doc/images/lsu_cluster_routed.png)

*`lsu_cluster` after routing (run R12): the eight banks in two rows, the top
logic in the 55 um spine between them and in the strips along the north and
south edges, the issue ports over the north-west banks.*

## Status

Both levels have been taken from RTL to GDS and through the whole sign-off
command. The design is **not signed off**.

The bank (run R11, flow of commit `fba9160`) passes 26 checks of the
sign-off command, clock-pin slew included, and its verdict is SIGNOFF OPEN
on one: the router left two end-of-line keepout markers (a LEF58 rule on
M4) at the pins of one register file, which the sign-off DRC does not flag.
Setup and hold are met at every corner in both modes after extraction
(+12.8 ps setup at SS, +13.0 ps hold at FF), LVS is clean, and the static
drop is 0.62% against the bank's 1.0%.

The top (run R12, flow of commit `b96ce06`) was rebuilt on the views of the
R11 bank with a new clock tree (doc/plan.rst, section 7): clock gates
twinned by region and early leaves padded to one insertion, on placement
wires and on a trial global route. On global-route wires its register clock
arrivals at SS spread from 599 to 699 ps, against 414 to 766 ps in run
R10b. Global routing ended without overflow and detailed routing with no
marker; after extraction the route stage read setup at -29.2 ps at SS and
hold at -4.3 ps at FF. The ECO stage that was to pad the clock leaves again
and repair these stopped in detailed routing (DRT-1231 on a register that
its legalization had moved), so the final stage follows the route stage and
the misses stand.

The whole sign-off command ran on the R12 top (`build/signoff/lsu_cluster`,
figures in runs/signoff.csv). Against run R10b, setup at SS went from -431.9
to -7.7 ps (2 endpoints), hold at FF from -197.0 to -4.3 ps (36 endpoints),
the port-register skew at SS from 175 to 70 ps and the clock-pin slew at TT from
630.6 ps to within its 60 ps. Bench, coverage, mutants, gate-level
simulation, equivalence with the synthesized netlist, LVS, routing and the
SDC checks pass.
The first run of it ended SIGNOFF FAIL with 20 checks passed: it failed on
the static drop (11.1% on VDD against 2.0%) and on four checks for three
omissions of the configuration (unread inputs, the handshake crossings, the
rewired bank scan inputs). With those listed in `signoff/lsu_cluster.toml`
and the drop in `signoff/pending`, the second run on the same layout ends
**SIGNOFF OPEN** with 24 checks passed, DRC (on the 312 windows that the
command draws) among them, and five open: ir, slack, clocks, electrical and
the bank level (runs/r11_top_clock.rst, section 5).

The RTL is frozen (doc/plan.rst, section 6.4). Run records are in `runs/`.

The targets of the specification are listed below against what has been
measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, bank-spread stream | 3 loads a cycle | 3.000 | bench run `workload` |
| Load-to-use without bank conflict | at most 10 cycles | 10 | every bench run, equal to the bus plan |
| Second wakeup lead | exactly 2 cycles | 2 to 2 | every bench run, equal to the bus plan |
| Bench, coverage, mutants | sign-off bars | pass at both levels | sign-off R11 and R12; clean-clone run of `.ci/run` at commit `fba9160` |
| Core clock, setup at SS | 1.25 ns, 35 ps uncertainty, 5% OCV | bank +12.8 ps; top -7.7 ps (2 endpoints) | sign-off R11; sign-off R12 |
| Hold at FF | 10 ps uncertainty | bank +13.0 ps; top -4.3 ps (36 endpoints) | sign-off R11; sign-off R12 |
| Queue entries | 16 to 32 | 26, giving 19,662 synthesized cells a bank | R11 |
| Partition utilization | 52% | 52.9% | sign-off R11 |
| Channels between partitions | at most 12 um | 11.934 um | R10, `make check-floorplan` |
| Top outline | plan estimate 2.5:1 | 594.162 x 258.900 um, 2.30:1 | R10 |
| SLVT share of cells | at most 28% | bank 10.4%, top 9.5% | R11, R12 |
| Static IR drop | 1.0% bank, 2.0% top, 3% in all | bank 0.62%; top 11.1% (VDD), 11.7% (VSS) | sign-off R11; sign-off R12 |
| Scan shift through every chain | every bit at its length | bank: 4 chains, 2,781 flops, pass; top with eight bank copies: 33 chains, 26,459 flops, pass | R11 and R12, `make scan-shift` |
| Bank clock pins against the top registers | within 15 ps | u_bank4, u_bank6, u_bank7 late by 26.3 to 63.3 ps at SS and 27.6 to 63.6 ps at FF; the other five within | routed top R12, `make clock-targets` |
| Bank port budgets in all eight contexts | top part 0 to 875 ps | up to 1,031.4 ps on `al_` inputs at SS; down to -18.1 ps on `rd_data0` at FF | routed top R12, `make budgets` |
| Flat timing of both levels | no negative slack | func: setup -39.2 ps at SS (16 endpoints), hold -15.2 ps at FF (55 endpoints); shift: pass | routed top R12 with each bank copy's SPEF, `make flat-timing` |
| No unknown control output after reset | four-state simulation | pass | `make xcheck` |
| Sign-off | SIGNOFF PASS | bank SIGNOFF OPEN (router markers); top SIGNOFF OPEN (IR, slack, clocks, electrical, bank level) | sign-off R11, R12 (second run) |

## Open items

- Top sign-off (run R12): setup misses by 7.7 ps at SS on two issue
  inputs of lane 1 and hold by up to 4.3 ps at FF on 36 fill-data paths,
  because the ECO stage that was to repair them stopped (DRT-1231 after its
  legalization moved cells by up to 19.5 um); it stays out of the top's
  chain until it keeps cells in place. Flat timing reads -39.2 ps of setup
  at SS and -15.2 ps of hold at FF in functional mode.
- Top supply: the static drop is 11.1% on VDD and 11.7% on VSS against the
  top's 2.0%, worst at the banks: their supply reaches their M6 pins only
  through the top's M7 straps, and the top grid over the banks has to be
  reworked. Earlier figures (1.99%) came from the flow's own analysis fed
  over every top strap, not from the sign-off supply points.
- Top slew: 71 pins over the limit at SS. The worst (528 ps) are the test
  enable pins of clock gates, among them the north twins: the flow's SDC
  holds `scan_en` constant, so its repair does not see that net. The rest,
  lane issue register inputs and output port buffers 20 to 100 ps over,
  were left to the ECO stage.
- Bank budgets and latency targets on the routed top: `u_bank4`, `u_bank6`
  and `u_bank7` are clocked 26 to 64 ps after the top's port registers, and
  the top part of the `al_` inputs reaches 1,031.4 ps at SS against 875 ps
  (doc/budgets.rst).
- Top clock tree: padding only delays a leaf, so the leaves that come out
  late on routed wires stay late. On the global-route wires of R12 the
  skid and issue registers of lanes 1 and 2 in the north strip come 45 to
  66 ps after the mean, and the clock pins of `u_bank4` and `u_bank6`, with
  their banks' own insertion, 40 and 60 ps (runs/r11_top_clock.rst). The
  tree's hold repair put in 4,156 hold buffers against placement estimates
  of a tree that was padded for global-route wires; how many of them answer
  skews that the routed wires do not have was not measured.
- Bank routing: the router left two end-of-line keepout markers (LEF58, M4)
  between `payload_word1[24]`, `[25]` and `[26]` at the pins of
  `u_payload1` after 64 rounds in the route and ECO stages of R11 (R06 had
  none). Routing those nets afresh in a trial gave 10 markers. The sign-off
  DRC passes; the sign-off routing check fails on them.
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
| `scripts/` | own checks: floorplan, Vt mix, bus plan, scan shift, flat timing, port-register clocks, bank budgets, IR split, bump feed points; the report of register clock arrivals by clock gate |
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
| `make check-floorplan check-vt` | own checks of the placed levels |
| `make scan-shift flat-timing clock-targets budgets ir-split` | own checks of the routed levels; each has a `-bad` twin that must fail |
| `make clock-groups` | a report of the top registers' clock arrivals by clock gate on a stage's database (`CLOCK_GROUPS_STAGE`, `CLOCK_GROUPS_WIRES`) |
| `make cases`, `make bench bench-run` | regenerate the test cases, build and run the bench |
| `make check-bus-plan`, `make xcheck` | measured latencies against the bus plan, four-state reset simulation |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/lsu_bank.toml` | sign-off of a level (then `lsu_cluster`) |
