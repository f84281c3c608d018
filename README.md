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

*`lsu_cluster` after routing and its six ECO rounds (run R20, 623.538 x 249.720 um): the eight
banks in two rows with their M6 supply pins, the top logic in the 55 um
spine between them and in the strips along the north and south edges, the
north-south wiring in the three channels.*

## Status

The design handed over is release 1.1 (tag `v1.1`, commit `f1988c4`;
below, and doc/handoff.rst): both levels SIGNOFF PASS with the release
bars, the bank of run R19 and the top of run R20; it is the last layout
signed off. Its top has the RTL from before the two mends of the AHB-Lite
slave's register handshake, so the views handed over carry three faults of
that handshake (interface specification, section 5): with `hclk` started
only after the core reset, a register access can hang for good after some
power-ups; a write whose first data-phase cycle sees `hresetn` fall stores
the bus value; and a power-up or scan state of the slave can write a
register that no master wrote. The RTL of commit `8aed886` mends all
three. The top built from it is **not signed off**. Built from a clean
checkout with `make signoff` at commit `ffefbb1` (the flow of run R34:
the crossing guides in every top ECO round), the sign-off command failed
that top on three checks, each now a row of signoff/pending:

- electrical: slew over the 320 ps limit on 3 pins at SS (worst
  `wire25013/A` at 386.1 ps, then `hold27901/A` at 321.9 ps) and on 1 at
  TT and FF (`wire25013/A`), in func mode; three more items of the check
  failed, which that run's summary did not name;
- slack: hold at FF by 4.7 ps on one endpoint of 10,812 in both modes,
  the input `fl_data[499]` to `u_write_station.fill_data[499]`; setup is
  met;
- record: runs/signoff.csv keeps the top of release 1.1, and this top
  has 5,011.4 um2 of cells (5,538.4 recorded), 930,260 um of wire
  (974,737) and 1,756 excepted endpoints (1,752).

No other check of the sign-off command failed there, so R33's four port
registers beyond the port skew limit did not recur; the own checks'
results of that build (IR split, bank budgets) are not known here. Later
commits change no input of the flow. The bench's phase of core resets
with transfers up to edge E (below) came after that build; CI's function
checks of both levels pass with it (commit `88eac82`). Run R35 (below)
repeats that build in this project's build folder, with the same
figures, and adds an eighth ECO round aimed at the misses.

### RTL since release 1.1

Only the top's register handshake changed (commits `b2d4db4` and
`8aed886`, `rtl/top/lsu_ahb_slave.sv` and `rtl/top/lsu_regs.sv`):

- The `clk` side shows its reset state to the `hclk` side until it has
  seen the request low, so no power-up value of the request,
  acknowledge or core-reset synchronizers leaves an access waiting for
  good.
- The slave captures an access at the first edge of its data phase and
  raises the request two `hclk` edges later, once a reset that began
  before the capture edge has passed its synchronizer; a write cut by
  `hresetn` in that cycle has no effect. Core-register accesses take two
  more `hclk` cycles than in release 1.1.
- The `clk` side counts a low request only while its own synchronizer
  of `hresetn` shows it high, and acknowledges with no effect a request
  that it has not yet seen low while `hresetn` is low, so that the slave
  waits for it as for a kept request (section 5.3). A power-up state of
  the slave therefore writes no register.

`make ahb-reset` passes 90 of 90 runs of the reset-order bench (power-up
values of the handshake flops, 16 power-up states of the slave with
`hresetn` held four and eight edges, writes cut by `hresetn`, core resets
around a write); the RTL of `b2d4db4` fails 12 of the power-up-state runs,
and `make ahb-reset-bad` puts the three faults back and must fail. The
sign-off command's function checks of the top (lock, design, bench,
coverage, mutants, with the three survivors listed under open items) and
the four-state reset check pass on this RTL.

### Core reset with transfers up to edge E

The core may offer loads, fills and stores in the cycles after `rst_n`
falls and up to the cycle that ends at edge E, where its ports drop ready
(interface specification, section 5.1). The bench's last phase of the
`reset_core` case, "transfers up to edge E", does so around 16 core
resets (a command flag of `OP_RESET_CORE`); every other phase stops
offering at the first edge with `rst_n` low, so that nothing is accepted
there later than two cycles before edge E. Fills go back to back, so that one
is accepted in each cycle up to edge E; full stores come every third
cycle, with the reset started zero to three cycles after them. Such a
fill or store is written or dropped, so they go to sets that no later
load reads, and the counters are read after each reset. A write station
whose fill-valid register keeps its value through the reset (its reset
assignment taken out of `rtl/top/lsu_write_station.sv`) fails 8 of the
16 resets, with a fill counter one above the fills accepted after the
reset; the same fault on the store-valid register fails 4, by the store
counter and the first-cycle ready rule. No other phase shows either
fault.

### Run R35: the current flow rebuilt (open)

Run R35 rebuilds both levels with `make signoff` from an empty build
folder, with the flow inputs of commit `ffefbb1` (runs/r35_rebuild.rst),
and then adds an eighth ECO round of the top. A whole rebuild takes
longer than a working session (in R35, 66 minutes for the bank on six
threads, 114 for the top to the end of its route stage, then 63, 85, 53
and 72 minutes for its four ECO rounds on fourteen threads), so its
progress is recorded stage by stage.

R35's bank equals that of R25 and R32 to R34 in every figure of its final
stage report and is SIGNOFF PASS with 29 checks. Its top after the sixth
ECO round and the final stage is the clean-checkout build above, figure
for figure: the sign-off command's timing group on it (`--only timing`,
SIGNOFF PARTIAL) fails the same slew and hold items, and the three
electrical items that the earlier summary did not name are the
shift-mode slew items at SS, TT and FF, on the same pins as in func mode
(third pin at SS: `hold26392/A`, 320.3 ps).

The misses have two causes. `wire25013/A` sits 156 um from a driver
that the slew step had already made a BUFx12f, so its slew comes from
the wire and a stronger driver changes nothing. The other two pins and
the hold endpoint are on nets that a round timed on estimates and then
routed, with the whole top, from its guides: the sixth round repaired
hold to +5.4 ps and read -7.6 ps once routed. The eighth round
(flow/lsu_cluster/eco_repeat.tcl) puts a repeater half way along each
long net with a load pin over 92% of the limit on the extraction, which
equals sign-off's, and a strong driver on the other such nets, then
repairs with 10 ps of hold and routes the whole top afresh. A try that
kept every unchanged net's wires stayed at 566 markers from the router's
14th to its 24th iteration, between the clock gates' root nets and the
supply rails on M1 and M2. The eighth round resized 4 cells and added 75 (158 nets touched) and
routed in 60 minutes with no marker. The sign-off run of that top
(`signoff run signoff/lsu_cluster.toml -j 10 --out build/signoff/top_r35`,
at commit `cbed963`) ends **SIGNOFF OPEN**, 27 checks passed, open:
electrical (1 pin over the slew limit at SS in both modes,
`hold28340/A` at 345.8 ps), slack (hold at FF by 1.4 ps on one endpoint,
`is2_imm[1]` to `g_lane[2].u_lane.skid_load[21]`; setup +15.5 ps) and
record. The round cleared all three earlier pins and the earlier hold
endpoint; routing the whole top afresh moved other nets (the round
repaired hold to +10.0 ps and read -4.0 ps after routing). Own checks on
the same databases: scan shift, clock targets, bank budgets (both
corners) and the IR split (VDD 2.518% of 3%) pass; flat timing fails
hold in func mode (-5.2 ps at SS, -4.5 ps at FF; shift passes). The
hand-off views were not rebuilt from this top. The top is not signed
off.

### Run R34: crossings guided over the banks (open)

Run R34 rebuilds both levels from an empty build folder on another new
machine (runs/r34_crossing_guides.rst). Its bank and its top through the
route stage repeat run R33 in every figure of their stage reports; the
bank is SIGNOFF PASS with 29 checks again, also on its files after the
rerun that the changed ECO script caused (same ODB and views, SHA-256).

The slew misses of R33 have a cause in the global router: it takes every
M7 gcell over a bank as full (1,405,543 M7 resources with M7 as its top
layer, 2,544,405 with M8; the bank's abstract blocks only M1 to M6), so
that 578 of the 582 signal nets across a bank row on R34's global route
went round through a channel on the lower layers. From commit `44f231e`
(with `1c68a31`) every top ECO round gives each such net, before its
detailed route, guides in the router's own form with one M7 column
straight over the bank (flow/lsu_cluster/eco_crossing_guides.tcl); nets
with a pin on a bank or in a channel keep the router's guides.

The first ECO round with the guides stopped on its first try with 8
shorts between the bank `u_bank2` and two nets that had a pin in a
channel, which commit `1c68a31` mends. Its second try routed with no
marker and, with the same repair and cells as R33's first round, reads
-6.3 ps of setup at SS against R33's -103.2 ps, 18 pins over the slew
limit at SS (1,365 before the round), and -26.6 ps of hold at FF against
-18.8 ps, since the shorter wires speed the paths across the rows.

The second round stopped before its detailed route: its hold repair
stalled at -41.2 ps on `u_write_station.fill_data[320]`, and its global
route ended with GRT-0116 on one overflowed M6 edge. Commit `9a2680f`
lets a round that replaces guides end its global routes with overflow
and has the top's rounds 2, 4 and 6 put delay cells in front of
endpoints that the hold repair leaves short. That commit changes
`flow/lib/eco.tcl` again, so the bank's ECO, final and view stages and
the top's first round run again before the second round; none of that
has run in the build yet; a probe of the second round with it, outside
the build, got past its repair and global route and its router ended
with no violation after 48 iterations, reading -12.4 ps of setup at
SS, -16.5 ps of hold at FF and 24 pins over the slew limit. R34's top
thus stands after its first ECO round, and the top's figures below are
still R33's.

A full rebuild now takes longer than one working session: the bank 84
minutes to its views on six threads, the top about 105 minutes to the
end of its route stage, and each of its four ECO rounds about an hour
on fourteen threads.

### Run R33: both levels on the current RTL and flow (open)

Run R33 rebuilds both levels from an empty build folder on a new machine,
with the flow of commit `ae23058` (runs/r33_rebuild.rst). It repeats run
R32 up to the top's second ECO round, where R32 stopped.

The bank repeats runs R25 and R32 in every figure of its final stage
report: 22,325 cells, 3,079.6 um2 of cells, 52.9% utilization, +13.0 ps
of setup at SS and +9.5 ps of hold at FF, no router marker. The sign-off
command ended SIGNOFF PASS on it with 29 checks (`signoff run
signoff/lsu_bank.toml -j 4`; the release bars were not asked for), and
runs/signoff.csv holds its figures.

The top's stages, from the stage reports (flow/lib/report.tcl; setup at
SS, hold at FF):

| Stage | Setup (ps) | Setup TNS (ps) | Hold (ps) | Cells | Markers | Run time |
|---|---|---|---|---|---|---|
| placement | -26.7 | -457 | -7.2 | 29,754 | -- | -- |
| clock tree | +28.3 | 0 | -11.9 | 34,906 | -- | -- |
| global route | -181.4 | -22,149 | -32.9 | 34,906 | -- | -- |
| route | -463.5 | -87,005 | -62.6 | 34,906 | 0 | 53 min on ten threads |
| ECO round 1 (`eco`) | -103.2 | -103 | -18.8 | 35,406 | 0 | 50 min on fourteen threads |
| ECO round 2 (`eco2`) | -1.0 | -1 | -7.2 | 35,799 | 0 | 55 min |
| ECO round 4 (`eco4`) | +22.6 | 0 | +5.9 | 35,818 | 0 | 44 min |
| ECO round 6 (`eco6`) | +24.2 | 0 | -6.7 | 35,821 | 0 | 49 min |
| final | +24.2 | 0 | -6.7 | 35,821 | 0 | 5 min |

Every row through the second ECO round equals R32's. The route stage's
misses are the issue ports' input paths, where the tree stage's hold delay
cells drive the wire across the north bank row, and a leaf of
slot-control registers left in the north strip; the first ECO round moves
those delay cells next to their loads before it repairs. After the fourth
round every endpoint meets setup at SS (+22.6 ps; +2.5 ps with the flat
terms of flow/lsu_cluster/eco_flat.tcl) and hold at FF (+5.9 ps), with no
router marker, but 121 pins are over the 320 ps slew limit at SS on the
extracted wires (147 after the second round). They lie on nets that
cross a bank row from a strip to the spine or back (issue inputs from
their port buffers, writeback outputs to their port logic, scan links
and the inputs of hold delay cells moved next to their loads), about 90
to 110 um with 45 to 57 fF of wire. Most already have a BUFx12f driver,
and the round's repair_design counted 112 of them as repaired while it
added and resized nothing, so no round mends them as the flow stands.

The sixth round's clock step upsized the clock feed buffers of `u_bank6`
and `u_bank7` towards their latency targets; its first run then stopped
with EST-0104 ("inconsistent parasitics state") in the slew repair,
because the placement estimates had been made before that change, and
from commit `ae23058` they are made again after it. Routed afresh, the
round reads +24.2 ps of setup at SS (-3.5 ps with the flat terms) and
-6.7 ps of hold at FF, on the scan input of a slot-control register in
the north strip (from `u_write_station.fill_data[236]`), where its repair
had read +5.9 ps; 116 pins are over the slew limit. The final stage
repeats those figures with no marker.

On the final stage, the sign-off command was run in three parts (`signoff
run signoff/lsu_cluster.toml --only ...`, each with its own `--out`, so
none of them is a sign-off), with the bank signed off above:

| Part | Checks | Result |
|---|---|---|
| timing | slack, electrical, clocks, corners, parasitics | fail: hold -6.7 ps at FF in both modes on the one scan path above (1 of 10,812 endpoints; setup +25.9 ps at SS); 116 pins over the 320 ps slew limit at SS (73 at FF); port-register skew 103.6 ps at SS against 62.5 ps, 4 of 1,611 port registers over, the worst `u_return.wb_dst[11]` clocked at 621.8 ps against a mean of 518.2 ps; corners and parasitics pass |
| physical | ir, power, grid, routing, macros | fail: static drop 2.36% on VDD against the top's 2.0% (16.5 mV at a slew buffer at the north edge, `ecoslew_3529712`), 1.77% on VSS; power 331.9 mW (316.8 mW of it the banks'), grid, routing (no router violation) and macros pass |
| netlist | equiv, structure, crossings, size, frozen | pass (frozen not applicable) |

The bench, coverage, mutants, gate-level simulation, DRC, LVS, antenna,
lock and the rest were not run on R33's top. The own checks on the same
database:

| Check | Result |
|---|---|
| `make flat-timing` | fail in func at FF: hold -6.7 ps, one endpoint (the same scan path); func setup +3.5 ps at SS and hold +11.0 ps at SS, shift +424.5 / +13.7 ps at SS and +809.7 / +8.3 ps at FF pass |
| `make scan-shift` | pass: bank 4 chains, top 33 chains through the eight bank copies, no scan flop off a chain |
| `make clock-targets` | pass: every bank clock pin within 15 ps at both corners, the largest `u_bank6` +7.9 ps at SS and +8.2 ps at FF |
| `make budgets` | pass at both corners: every bank pin of 3,952 within its budget, least margins 8.1 ps at SS (`u_bank5` `el_valid`) and 17.7 ps at FF (`u_bank4` `fl_data[6]`) |
| `make ir-split` | pass: bank 0.62% and top 2.36% on VDD, 2.98% against the 3% in all; the top's own share of 2.0% is the sign-off command's and fails above |

![lsu_cluster R33 final](doc/images/lsu_cluster_r33_final.png)

*`lsu_cluster` of run R33 after its final stage (flow/lib/image.tcl on
6_final.odb): the logic in the spine, the north-south wires in the
channels, and the port wires in the strips along the north and south
edges.*

So the top and bank of one build meet the bank port budgets for the
first time. What keeps R33's top from sign-off is the slew on the
bank-row crossings, one scan hold path, four late port registers of
`u_return` and the drop at the north edge, and the parts of the sign-off
command that were not run.

The top's flow, stage by stage:

- Global placement sees hard blockages over the north and south strips
  and the channels (flow/lsu_cluster/strips.tcl) and so puts the top's
  logic in the spine between the bank rows, as the design plan has it;
  the blockages are taken out before legalization.
- The tree stage builds the clock tree, pads early leaves to one
  insertion (flow/lsu_cluster/balance.tcl) and repairs setup and hold on
  estimated wires; its hold delay cells stand at the driving pin.
- Global routing is resistance-aware, so that the clock tree's long nets
  take the upper layers, with the strips inside each bank's outline
  closed to it (flow/lsu_cluster/grt_slivers.tcl). The stage repairs
  nothing, since its repair stops with GRT-0183 in that mode.
- Detailed routing routes every net from its guides, on ten threads.
- Four ECO rounds (flow/lib/eco.tcl, on fourteen threads), named `eco`,
  `eco2`, `eco4` and `eco6` after their places in the six-round chain of
  release 1.1, repair on the previous round's extracted wires. Each first
  moves the tree stage's hold delay cells that lie more than 30 um from
  their nearest load next to their loads
  (flow/lsu_cluster/eco_delay_move.tcl). The first round pads the leaves
  that came out early (flow/lsu_cluster/eco_clock.tcl); the second gives
  nets over the slew limit strong drivers (flow/lsu_cluster/eco_slew.tcl)
  and copies a strip clock gate's enable logic next to it
  (flow/lsu_cluster/eco_gate_enable.tcl); the fourth does the same and
  repairs with the terms by which flat timing reads the bank edge worse
  than the bank views (flow/lsu_cluster/eco_flat.tcl); the sixth first
  brings the bank clock pins to their latency targets at SS and FF
  (flow/lsu_cluster/eco_bank_pins.tcl) and then repairs as the fourth.
  Each round's timing repair reads global-route estimates for the nets
  that it changes (flow/lsu_cluster/eco_timing_estimate.tcl), and each
  routes every net afresh from its guides. Since commit `44f231e` (run
  R34, not R33) each round first gives the nets across a bank row guides
  straight over the bank on M7 (flow/lsu_cluster/eco_crossing_guides.tcl);
  since commit `9a2680f` each round ends its global routes with overflow
  allowed, and the second, fourth and sixth put delay cells in front of
  endpoints that the hold repair leaves short.
- The final stage fills, extracts and writes the GDS with the routed
  bank merged into every bank instance.

The test command of CI passed 12 of 12 steps in clean clones of commits
`4bef7e9` (1,099 s of steps on four cores), `ad63f51` (1,532 s on two),
`5bf5fdb` and `6f7f364` (one core each).

### Release 1.1 and the targets

The bank's figures come from run R19, a rebuild of both levels from an
empty build folder with the flow files of commit `1cd5e6e`, and the top's
from run R20, which takes R19's top after its fifth ECO round through a
sixth (flow of commit `3743a72`). R19's bank repeats run R13 figure for
figure. Both levels' sign-off with the release bars ran again at the tag `v1.1`
(below). The records are runs/r13_closure.rst,
runs/r13_top_grid.rst, runs/r14_closure.rst (runs R14 and R15),
runs/r16_eco.rst (run R16), runs/r17_flat_eco.rst (runs R17 to R19) and
runs/r20_bank_pins.rst (run R20).

Both levels are **SIGNOFF PASS** with the release bars. The bank passes
29 checks: setup +46.2 ps at SS and hold +12.0 ps at FF after extraction
in both modes at every corner, a static drop of 0.62% against the bank's
1.0%, clean DRC and LVS. Its outline is 144.882 x 85.320 um, so that the
top comes out at the specification's 2.5:1, and its SRAMs stand with an
M5 track over every pin (runs/r13_closure.rst). The top passes 30 checks:
setup +20.1 ps at SS and hold +9.4 ps at FF in both modes at every corner,
no pin over the slew limit, a port-register skew of 34.5 ps at SS, 46.1 ps
at TT and 54.0 ps at FF against 62.5 ps, a worst clock-pin slew of 33.4 ps
at TT against 60 ps, and a static drop of 1.93% on VDD and 1.76% on VSS
against 2.0%, counting each bank's power. DRC, LVS, equivalence,
gate-level simulation, bench, coverage, mutants and the bank level pass
at both levels.

The top's six ECO rounds work on the routed database. The first takes
out padding buffers that the tree stage put in on estimates in front of
leaves that came out late on routed wires, pads the early leaves and
gives far registers twin leaf buffers. The second and third repair on the
previous round's extraction and give nets over the slew limit strong
drivers (runs/r16_eco.rst). The fourth and fifth repair with the terms
that flat timing adds at the bank edge: the bank views carry the bank's
late derate in every arc and give each bank input one setup value, so
they read the bank edge optimistically (runs/r17_flat_eco.rst). The sixth
brings the bank clock pins to their latency targets at SS and FF, from
`make clock-targets` on the fifth round's routed wires: it pads the pins
of `u_bank2` and `u_bank3`, which the first round had left 23.3 and
25.8 ps early at FF, and upsizes three feed buffers of `u_bank6`, which
was 24.3 ps late (runs/r20_bank_pins.rst). Every bank clock pin is now
within 15 ps of its target at both corners, and flat timing through every
bank copy's SPEF passes in both modes: func setup +14.5 ps at SS and hold
+2.9 ps at FF, shift setup +476.3 ps and hold +2.9 ps (R16, before rounds
4 to 6: -61.6 ps and -4.0 ps).

At release 1.1 the design was not signed off in full, because one of the
project's own checks failed on R20: the bank port budgets of that time,
875 ps of the top part and 0 ps on every bus. The `al_` inputs took up to
970.1 ps, `el_valid` 971.4 ps, and four bank outputs fell under 0 ps at
FF. The split by bus that replaced them (run R22) is met by R20's top,
but on the R19 bank; it is listed under open items.

The RTL is frozen (doc/plan.rst, section 6.4), but for the top's register
handshake, mended since release 1.1 (above). Run records are in `runs/`.

Sizes against the specification's estimates are listed below. The top
synthesizes to about twice the specification's 12,000 cells, because its
front end, steering buffers, return crossbar and write station hold about
4,200 registers with their muxes; the design plan's estimate was corrected
to the first synthesis (about 23,400 cells). The cell figures of the
locked limits are ceilings, twice each level's estimate.

| Level | Synthesized | Placed | After routing | Estimate |
|---|---|---|---|---|
| `lsu_bank`, each | 19,662 | 20,294 | 22,009 | about 20,000 |
| `lsu_cluster` top cells | 23,931 | 29,260 | 39,485 | about 12,000 |
| Cluster, eight banks and top | 181,227 | 191,612 | 215,557 | about 172,000 cells and 56 SRAMs |

Cells exclude taps and fillers; the cluster holds 56 SRAMs (seven a bank).
Figures are run R19 of the bank (equal to R13's) and of the top through
placement, and run R20 of the routed top. The top's 6,360 hold buffers
(runs R19 and R20; R16 had 6,350, R13 had 8,259) are most of its growth
after placement.

The targets of the specification are listed below against what has been
measured.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, bank-spread stream | 3 loads a cycle | 3.000 | bench run `workload` |
| Load-to-use without bank conflict | at most 10 cycles | 10 | every bench run, equal to the bus plan |
| Second wakeup lead | exactly 2 cycles | 2 to 2 | every bench run, equal to the bus plan |
| Bench, coverage, mutants | sign-off bars | pass at both levels; mutants caught: bank 30 of 30 and 19 of 20 in control logic with the bank bench (28 of 30 by the cluster bench alone, which binds at a release), top 28 of 30 and 19 of 20; bank coverage 100% of lines and branches | sign-off, bank R19 at `a1157ec`, top R20 at `37574f7`; clean-clone run of `.ci/run` at the tag `v1.1` (12 of 12 steps, 17 minutes) |
| Core clock, setup at SS | 1.25 ns, 35 ps uncertainty, 5% OCV | bank +46.2 ps; top +20.1 ps (R19: +19.8 ps, R16: +17.6 ps, R13: -90.6 ps) | sign-off, bank R19, top R20 |
| Hold at FF | 10 ps uncertainty | bank +12.0 ps; top +9.4 ps (R19: +9.6 ps, R16: +6.6 ps, R13: -4.8 ps) | sign-off, bank R19, top R20 |
| Queue entries | 16 to 32 | 26, giving 19,662 synthesized cells a bank | R13, R19 |
| Partition utilization | 52% | 52.7% | R19 (as R13), final stage |
| Channels between partitions | at most 12 um | 11.934 um | R13 floorplan |
| Top outline | about 2.5:1, 2.45 to 2.55 | 623.538 x 249.720 um, 2.497:1, 155,709 um2 (goal at most 157,000) | R13 and R14 floorplans, `make check-floorplan`; R12 was 2.30:1 |
| SLVT share of cells | at most 28% | bank 10.6%, top 8.9% | final stages, bank R19, top R20 |
| Static IR drop | 1.0% bank, 2.0% top, 3% in all | bank 0.62%; top 1.93% (VDD), 1.76% (VSS), counting each bank's power (R13 without it: 0.70% and 0.52%); in all 2.55% and 2.35% | sign-off, bank R19, top R20 (R16 and R19 the same); `make ir-split` on R20 |
| Scan shift through every chain | every bit at its length | bank: 4 chains, 2,781 flops, pass; top with eight bank copies: 33 chains, 26,459 flops, pass | bank R19, top R20, `make scan-shift` |
| Bank clock pins against the top registers | within 15 ps | pass: every bank within at both corners, the largest errors `u_bank3` +13.8 ps at SS and `u_bank4` -13.8 ps at FF (R19: `u_bank6` +24.3 ps late at SS, `u_bank2` and `u_bank3` 23.3 and 25.8 ps early at FF) | routed top R20, `make clock-targets` |
| Bank port budgets in all eight contexts | split by bus since R22: top part up to 1,000 ps on `al_` and `el_`, 925 ps on `rt_`, 875 ps on the rest, at least 0 ps on inputs and -30 ps on outputs (first split: 875 ps and 0 ps) | R20 top against the split by bus: pass, least margins `al_` 29.9 ps, `el_` 28.6 ps, `rt_` 18.2 ps at SS, `rd_data1[5]` 9.1 ps at FF; R33 bank side: every bus at least 27.8 ps of setup at SS (`al_`) and 16.7 ps of hold at FF (`al_`); against the first split R20 took `al_` up to 970.1 ps and -20.9 ps at FF; no top built on a bank of the split checked yet | routed top R20, `make budgets`; bank R33, `make port-clocks-lsu_bank` (doc/budgets.rst, sections 5.3 and 5.5) |
| Flat timing of both levels | no negative slack | pass: func setup +14.5 ps at SS, hold +2.9 ps at FF; shift setup +476.3 ps at SS, hold +2.9 ps at FF (R19: +11.2 ps and +2.9 ps; R16: -61.6 ps and -4.0 ps) | routed top R20 with each bank copy's SPEF, `make flat-timing` |
| No unknown control output after reset | four-state simulation | pass | `make xcheck` |
| Register accesses against reset order and timing | every access completes; a cut write takes effect at most once, with its data; no power-up state writes a register | pass, 90 of 90 runs (hclk after the core reset at 32 power-up values of the handshake flops and 16 power-up states of the slave, writes cut by hresetn, core resets around a write); the RTL of `b2d4db4` fails 12 of the 32 power-up-state runs; `make ahb-reset-bad` puts the three faults back and must fail | `make ahb-reset` at `8aed886` |
| Sign-off | SIGNOFF PASS | both levels SIGNOFF PASS with the release bars: bank 29 checks, top 30 checks | sign-off at the tag `v1.1`, bank R19, top R20 |

## Releases

Release 1.1 is tagged `v1.1` (commit `f1988c4`). The sign-off command
with the release bars ended SIGNOFF PASS on both levels at the tag, with
29 checks on the bank and 30 on the top, and the test command of CI
passed 12 of 12 steps in 17 minutes in a clean clone of the tag
(runs/README.rst). It hands over the R19 bank and the R20 top
as `make handoff` writes them into `build/handoff` from the final
databases, with a manifest of every file's size, SHA-256 and commit, and
a check of the set that passes (doc/handoff.rst, section 2):

| Level | Views |
|---|---|
| `lsu_bank` | GDS, LEF abstract, Liberty at SS, TT and FF, final netlist, SPEF, SDC of both modes and the resolved functional SDC |
| `lsu_cluster` | GDS with the eight banks merged, LEF abstract, Liberty at SS and FF, final netlist, SPEF, SDC of both modes and the resolved functional SDC |
| Documents | bus plan (doc/bus_plan.rst), bank port budgets (doc/budgets.rst), hand-off notes (doc/handoff.rst) |

Closed at release 1.1: SIGNOFF PASS with the release bars at both levels,
flat timing in both modes, the bank clock pins within 15 ps of their
targets at both corners, static drop within 1.0%, 2.0% and 3%, the
outline at 2.497:1 within its die-area goal, channels, utilization and
SLVT share, scan shift through every chain, the four-state reset check,
and load-to-use and wakeup lead equal to the bus plan. Open: the bank
port budgets (below), so the design is not signed off in full. The GDS
files carry the SRAMs as empty cells, because the kit's SRAM abstracts
have no layout.

`make signoff` rebuilds both levels from a clean checkout and then runs
the sign-off command and the own checks. Run R19 was such a rebuild from
an empty build folder with the flow files of release 1.0, and it repeated
every stage of R18 figure for figure. Release 1.1's flow adds the sixth
ECO round, which ran on R19's fifth round, so release 1.1 has not been
rebuilt from a clean checkout in one pass; that takes about seven hours
for both levels and one more for their sign-off. Run R21, that rebuild
from a checkout of the tag `v1.1` in an empty build folder of its own,
repeats R19's bank and R20's top: every stage report of both levels but
for run time and memory, the final netlists, DEF and SDC, and the bank's
LEF and Liberty views are equal byte for byte (the top's GDS differs only
as a written file; its layout was not compared apart). The sign-off
command with the release bars ended SIGNOFF PASS on R21's bank, with 28
checks (the lock comparison is not applicable in a checkout outside the
project's folder), and on R21's top, with 29 checks and the same
exception, so release 1.1 is reproduced from a clean checkout in one pass
and signed off there (runs/README.rst).

Release 1.0, tagged `v1.0` (commit `bb3b290`), handed over the R19 top
after five ECO rounds, with the bank clock targets still open (three
banks up to 25.8 ps off). The sign-off command with the release bars
ended SIGNOFF PASS on both levels at that tag, with 29 checks on the bank
and 30 on the top, and the test command of CI passed 12 of 12 steps in
23 minutes in a clean clone of it.

## Open items

- The top on the current RTL is not signed off (status above): built
  from a clean checkout at commit `ffefbb1`, it fails the sign-off
  command on slew (3 pins at SS up to 386.1 ps, 1 at TT and FF, three
  more items of the electrical check unnamed), on hold at FF by 4.7 ps
  on the input `fl_data[499]`, and on the record, which keeps release
  1.1's top. Run R33's top, before the crossing guides, had 116 pins over
  the slew limit and missed hold by 6.7 ps on a scan path.
- The global router takes M7 over a bank as full while M7 is its top
  signal layer (M7 resources 1,405,543; with M8 as the top signal layer
  2,544,405), so the top's ECO rounds replace the guides of the nets
  across a bank row (flow/lsu_cluster/eco_crossing_guides.tcl). The
  route stage still routes from the router's own guides, round the rows
  through the channels, and a round's global route may then end with
  overflow (runs/r34_crossing_guides.rst, sections 2 to 5). Signals up
  to M8, where the platform gives M8 no resistance for the estimates,
  were not tried.
- Run R33's top also missed the own IR split (2.36% of static drop on
  VDD against the top's 2.0%); that check has not been run on a top of
  the current flow. The views handed over are those of release 1.1,
  whose top carries the three faults of the register handshake.
- Bank port budgets: split by bus since run R22 (doc/budgets.rst,
  section 2.2). The routed top of run R20 meets the split on every pin,
  and the banks rebuilt to it meet their side with at least 15 ps on
  every bus (`make port-clocks-lsu_bank` on R22, R23 and R33), but R20's top was built on the R19
  bank, so no top and bank of one build have met the split yet. Its
  thinnest margins on R20 are 9.1 ps at FF on `rd_data1` and 18.2 ps on
  `rt_` at SS. Under the first split (875 ps and 0 ps on every bus) R20
  took up to 970.1 ps on `al_`, 971.4 ps on `el_valid`, 906.8 ps on
  `rt_lane0` and -20.9 ps at FF on `rd_data1`.
- The north strip's clock leaves are fed from the spine across the north
  bank row. Global placement's last overflow leaves 80 registers outside
  the spine (72 of the slot control, 8 of the return path; run R32,
  whose placement R33 repeats), 31 of them slot-control registers in the north strip, whose leaf
  gives the route stage's worst hold (-62.6 ps at FF); the ECO rounds
  cover it with delay cells. Resistance-aware global routing puts the
  feeds on M7 over the banks; a clock branch of the strip's own was not
  tried (runs/r25_ahb_rebuild.rst, section 3; runs/r32_top_spine.rst,
  section 3).
- The top's tree stage puts its hold delay cells at the driving pin, so
  that those at the issue ports drive the wire across the north bank row:
  the global-route stage reads -181.4 ps of setup at SS on those paths
  and the route stage -463.5 ps, until the first ECO round moves the cells
  next to their loads (runs/r32_top_spine.rst, section 3).
- An ECO round's timing repair reads global-route estimates for the nets
  that it changes, and the routed round reads worse: in R32 the first
  round repaired to +10.1 ps of setup at SS and came out at -103.2 ps on
  one output, the second repaired to +10.5 ps and came out at -1.0 ps.
  Every round routes every net afresh from its guides (about 50 minutes a
  round on fourteen threads in R33), because a round that kept the other
  nets' wires stalled: at about 1,600 markers in run R26, and at 822
  markers after 20 iterations in R33's third round, which had changed 87
  nets (runs/r33_rebuild.rst, section 3).
- The register handshake's mend rests on both resets being low from
  power-up and from the end of a scan test (interface specification,
  section 5): a `hclk` side left with `hresetn` high and `hclk` stopped is
  not in reset, and its first edges act on its state.
- The bank's global-route stage (R22 on) ends with -32.8 ps of setup
  on the payload register files' read address (R19: +80.4 ps) after its
  hold pass on the allocation inputs stops short, and the ECO round mends
  it by sizing; the cause inside the stage was not found. The bank's
  sign-off setup margin falls from +46.2 ps to +13.0 ps
  (runs/r22_bank_budgets.rst, section 4). The stages before the ECO round
  bar the scan flops from sizing, which leaves a queue register at SDFHx1
  driving 25 fF (runs/r23_rebuild.rst, section 1).
- Bank clock pins (R20): every bank is within 15 ps of its target at both
  corners, but `u_bank3` only by 1.2 ps at SS and `u_bank4` by 1.2 ps at
  FF. A padding buffer adds about 1.8 times as much delay at SS as at FF,
  so the window in which both corners of an early-at-FF bank fit is a few
  ps wide (runs/r20_bank_pins.rst, section 3).
- The bank's timing views carry the bank's late derate in every arc and
  one setup value for each input, so sign-off of the top reads the bank
  edge optimistically (R16: +17.6 ps through the views against -61.6 ps
  flat). Flat timing passes on R20 because the top's fourth to sixth ECO
  rounds repair with the flat terms, not because the views are right. Views
  written so that the top derates once, a slew limit on the bank inputs
  and hold buffers after the bank's input buffers need a rebuild of both
  levels.
- The tops of release 1.1 were built with an older comment on
  `CLOCK_BANK_REACH` in flow/lsu_cluster/config.mk, an input of every top
  stage; the comment now states the rule of flow/lsu_cluster/bank_clock.tcl
  (since commit `46a0013`), so a rebuild of release 1.1 needs its tag.
- Mutants left uncaught by sign-off's mutant check (default draw). At
  commit `1cd5e6e` the bank left 4 of 30 and 1 of 20 in control logic,
  the top 4 of 30 and 1 of 20. Four new phases of the throttle case
  (on-time picks at every queue depth, a pair's tail behind a blocked
  entry, a partner in a reused entry, partners chosen by age rather than
  entry number) catch four of them: the inverted age-matrix bit of the
  bank's oldest pick, the bank's `same_q` merge bit, the `u_bank6` queue
  slot bit and the `u_bank2` partner grant bit. Six still survive, each
  with the reason found by reading the RTL and by hand-made copies run
  through the bench (not proved):
  - bank, `align_replay_q[0]` stuck at 0: the top drops a replay's data
    and takes replay status from its own tag stage (the tool proves the
    matching top mutant equivalent);
  - bank, `st_valid` stuck at 1 as the enable of `op_mask_q`: the shared
    store mask changes only when a store is accepted, and none is
    accepted before a partial store's write, so the merge reads it right;
  - bank control, the way compare of a store's read stuck at 1: the extra
    array read is used only after a fresh read, by replays whose data is
    dropped, or on error-log outputs that the top reads only when valid;
  - top control, a store with an all-zero mask taken as valid by the
    write station: it sets no store flag in the bank and only reloads
    operation registers that the next fill or store reloads before use;
  - `u_bank5` oldest-mask bit 5 stuck at 0 in the `ahead` term: that term
    counts only with two grants after an older on-time entry missed its
    pick, which needs a grant in the three cycles before and so blocks the
    pair grant;
  - `u_bank1` queue slot bit 5 inverted: the slot is read only in the
    entry's on-time pick two cycles after allocation, and the mutant
    gives the right value there; it looks equivalent.
  The first three show only at the bank's own ports. The bank bench
  (tb/lsu_bank_tb.sv, an extra bench of signoff/lsu_bank.toml) drives
  those ports directly and catches the first two, so the bank's mutants
  are caught 30 of 30 and 19 of 20 in control logic. It counts for mutants and
  coverage but not at a release, where the cluster bench alone gives the
  bank's 28 of 30. The store-read way compare still survives, because it
  changes only `el_syndrome` and `el_uncorrectable` in cycles with
  `el_valid` low, which the interface specification leaves undefined.
- The netlist of release 1.1 (R20, as R16's and R19's) holds 73 scan
  flops at drive x2 to x4, taken by the first three ECO rounds, which
  loaded the routed database without the flow's list of barred cells.
  Sign-off passes with them. Since commit `7c4007f` the ECO round sets the
  list and leaves only the scan flops free for sizing (runs from R23 on).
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
| `tb/`, `tests/` | self-checking testbench, its generated cases, the four-state reset bench, the reset-order bench (`tests/ahb_reset`) and the bad inputs of the own checks |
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
| `bash .ci/run` | the test command of CI: function checks, coverage and mutants of both levels, the latency, four-state and reset-order checks, the bank through placement with its floorplan, Vt and scan shift checks, the bad-input runs of the own checks, early constraint checks of both levels |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks on both levels |
| `make final-lsu_bank`, `make final-lsu_cluster` | one level through synthesis, floorplan, placement, clock tree, routing, ECO and final stages (`NUM_CORES`, default 6; the top's routing on ten threads and its five ECO rounds, `eco`, `eco2`, `eco4`, `eco6` and `eco8`, on fourteen) |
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
| `make ahb-reset` | register accesses against the order and timing of the two resets (90 runs of tests/ahb_reset); `make ahb-reset-bad` must fail |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/lsu_bank.toml` | sign-off of a level (then `lsu_cluster`) |
