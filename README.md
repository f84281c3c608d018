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

### Since release 1.1: both levels rebuilt, top logic kept in the spine (run R32, open)

Run R32 rebuilds both levels from an empty build folder with the RTL of
commit `8aed886` (runs/r32_top_spine.rst). The bank repeats R25 in every
figure of its final stage report, and the sign-off command ended SIGNOFF
PASS on it with 29 checks (setup +13.0 ps at SS, hold +9.5 ps at FF; the
release bars were not asked for).

The top's global placement now sees the strips and channels blocked and
puts its logic in the spine, as the design plan has it; the blockages are
taken out after it (commit `c852636`, flow/lsu_cluster/strips.tcl). Left
free, it had pulled the lanes' registers and about 1,400 gates into the
north strip, so that the match logic of `u_steer` lay on both sides of the
north bank row. On R32's placement the fan-in cones of the match registers
lie wholly in the spine. Its stages read, setup at SS and hold at FF:
placement -26.7 / -7.2 ps, tree +28.3 / -11.9 ps, global route -181.4 /
-32.9 ps with no overflow. At global route the misses are input paths of
the issue ports: the tree stage's hold repair put delay cells at the
ports, which now drive the wire across the bank row. From commit `4f1a087`
each ECO round of the top first moves such delay cells next to their loads
(flow/lsu_cluster/eco_delay_move.tcl); on the global-route database that
took setup to -33.7 ps. The route stage ended with no marker at
-463.5 ps of setup at SS on the same input paths and -62.6 ps of hold at
FF, on a north-strip leaf. The first ECO round routed with no marker and
reads -103.2 ps of setup at SS on one endpoint alone (TNS -103.2 ps,
against R31's -433 ps; the output `wk1_dst[3]` behind two hold delay
cells) and -18.8 ps of hold at FF, on slot-control registers left in the
north strip. The second round, also with no marker, reads -1.0 ps of
setup at SS on one clock-gate enable of `u_steer` and -7.2 ps of hold at
FF on one fill input, every other endpoint within margin; the third round
was running at commit time. The test command of CI passed 12 of 12 steps
in a clean clone of commit `cb9b163` (3,910 s of steps on one core).
The test command of CI passed 12 of 12 steps in a clean clone of commit
`c852636` (1,767 s of steps).

The top is **not signed off** with this RTL. The views handed over are
still those of release 1.1 (doc/handoff.rst).

### Since release 1.1: power-up write mended, top rebuilt (runs R27 to R31, open)

The top's RTL changed again (commit `8aed886`): a power-up or scan state of
the AHB slave could raise a request in the first `hclk` edges of the fabric
reset, with `hclk` started after the core reset, and the `clk` side served
it, so that a register held a value that no master wrote. The `clk` side
now counts a low request only while its own synchronizer of `hresetn` shows
it high, and acknowledges with no effect a request that it has not yet seen
low while `hresetn` is low, so that the slave waits for it as for a kept
request (interface specification, section 5.3). The reset-order bench
deposits 16 power-up states of the slave with `hresetn` held four and eight
edges; `make ahb-reset` passes 90 of 90 runs, and 12 of the new runs fail
on the RTL before the change. The sign-off command's function checks of the
top (lock, design, bench, coverage, mutants, the same three survivors)
and the four-state reset check pass on it.

Run R27 rebuilt the top with it from synthesis (runs/r27_top_powerup.rst),
on R26's flow with two changes (commit `e3439f8`): every ECO round of the
top routes the whole design afresh from its guides, and the first round's
repair, like the later ones, times the nets that it changes on placement
estimates. The bank's ECO and final stages, run again with the changed
eco.tcl, gave R25's databases, netlist and views byte for byte. R27's route
stage ended at -445.9 ps of setup at SS and -23.3 ps of hold at FF with one
short at the east edge of `u_bank7`, and its first ECO round, which
repaired to +17.7 / +10.0 ps on estimates, kept that short through 64
iterations and wrote nothing. The global router had taken the net through
the 0.54 um strip inside the bank's outline that its abstract leaves
unblocked. Blocking those strips with obstructions for both routers (run
R28) left six or seven markers against the obstructions from wires along
the banks' outlines, and region adjustments of the global router (R29)
did not change its guides. The top's global route now blocks the strips
with obstructions that it takes out again after routing (commit
`2be9c3f`), so that only the global router keeps out of them; run R30
reruns the top from R27's tree with that flow. Its global route reads
-224.9 ps of setup at SS and -21.2 ps of hold at FF with no overflow, and
keeps the net out of the strip. Its route stage ended with no marker, at
-424.3 ps of setup at SS and -28.1 ps of hold at FF, with the worst paths
again from input ports through delay cells into long wires. Its first two
ECO rounds routed with no marker and read -151.2 and -102.7 ps of setup
at SS (-11.2 and +2.6 ps of hold at FF), where their repairs, on
placement estimates for the nets that they changed, had read setup
within margin. Nets between the north or south strip and the spine cross
a bank row on M7 and reach a free track along M6: three such nets had
16 to 18 fF of wire on placement estimates, 38 to 39 fF on global-route
estimates and 50 to 53 fF extracted. From commit `a4b691e` the timing repair
of each top round reads global-route estimates for the nets that it
changes (flow/lsu_cluster/eco_timing_estimate.tcl), and from the second
round on the enable logic of a strip clock gate is copied next to the
gate (flow/lsu_cluster/eco_gate_enable.tcl), since the lanes' issue-valid
inputs arrive in the strip and their gates' enable logic sat in the
spine, two bank-row crossings away (commits `f867ffd` and `f0b8f78`).
Run R31 reruns R30's ECO rounds with these changes. Its first round
routed with no marker at -135.4 ps of setup at SS (TNS -433 ps, against
-1,056 ps in R30) and -3.9 ps of hold at FF; the clock-gate enables came
to -25.9 ps at worst, and the match paths from lane 0's issue registers
into `u_steer` lead. Its second round was routing when its machine was
replaced and did not finish; run R32 took its place. The
test command of CI passed 12 of 12 steps in clean clones of commits
`4e64b3e` and `b670535`.

The top is **not signed off** with this RTL. The views handed over are
still those of release 1.1 (doc/handoff.rst).

### Since release 1.1: top routed resistance-aware (run R26, open)

Run R26 (runs/r26_top_ra.rst) takes the R25 bank and the R25 top's clock
tree and changes the top's flow after the tree (commits `f1013ea`,
`b35c51f` and `4cd2bf6`): the global-route stage routes resistance-aware
and skips its own repair, which stops with GRT-0183 in that mode; the ECO
rounds route their nets in the same mode on fourteen threads and, from
the second round on, time the nets that they change on placement
estimates.
The bank's ECO round gave R25's bank and views byte for byte with the
changed eco.tcl.

The top is still **not signed off**. Setup at SS / hold at FF: global
route -94.2 / -4.6 ps, route -319.4 / -63.6 ps (no repair since the tree;
1,510 pins over the slew limit), first ECO round -168.5 / -0.6 ps (613
slew pins, worst on input paths through delay cells that drive long
wires). The second round's router ended with 1,604 markers on 415 nets
after 64 iterations, 135 of them nets that its strong-driver step had
widened or added (it changed 409 nets at once), so the round wrote
nothing and the chain stopped. Global route, route and the first round
ran the flow of commit `b35c51f`, the second round that of `4cd2bf6`. A
second try of the second round with a strong driver about half as wide (commit
`0b101a3`) ended the same way, with 1,634 markers on 401 nets, 276 of
them the first try's, so the width is not the cause (the flow is back
at the wider driver since commit `971e93f`). A probe cleared the
placement estimates that the second round added of changing which nets
the global router routes again; the cause is not known
(runs/r26_top_ra.rst, section 2). The test command of CI passed 12
of 12 steps in clean clones of commits `f1013ea` and `0b101a3`.

### Since release 1.1: register handshake mended (run R25)

The top's RTL changed once since release 1.1 (commit `b2d4db4`), in the
`hclk` side of the register handshake (interface specification,
sections 5.2 and 5.3). With `hclk` started only after the core reset and
the request flop powered up high, every register access hung; the `clk`
side now keeps showing its reset state until it has seen the request low.
A write that `hresetn` cut in its first data-phase cycle stored whatever
`HWDATA` held then; the slave now captures the access at that edge and
raises the request two edges later, once a reset that began before the
capture edge has passed the synchronizer, so core-register accesses take
two more `hclk` cycles. `make ahb-reset` runs cases of power-up state,
clock order and reset timing (checks table below); on the RTL before the
change the hang and every cut write fail (`make ahb-reset-bad` puts the
faults back and must fail). The bench, the four-state reset check and the sign-off
command's function checks of the top (lock, design, bench, coverage,
mutants, with the same three survivors as before) pass on the new RTL.

Run R25 rebuilds both levels with it from an empty build folder
(runs/r25_ahb_rebuild.rst). The bank repeats R22 and R23 and is SIGNOFF
PASS with 29 checks (setup +13.0 ps at SS, hold +9.5 ps at FF). The top
is **not signed off**: its stages read +14.9 / -27.2 ps (setup at SS /
hold at FF) after the tree, +5.2 / -29.6 ps at global route, -10.9 /
-61.8 ps after routing, -38.0 / -70.0 ps after its first ECO round and
-395.0 / +3.6 ps after its second, against R23's +39.7 / +11.1 ps at global
route on the same flow. Its worst paths all end at registers of the north
strip, whose clock leaves come out late (open items), so that each round's
hold repair breaks setup; the run was stopped after the second round as
not converging. The test command of CI passed 12 of 12 steps in a clean
clone of commit `7eb8256` (about 25 minutes of steps).

The views handed over are still those of release 1.1, whose top carries
both faults of the handshake.

### Since release 1.1: bank port budgets by bus (runs R22 and R23)

The bank port budgets of release 1.1 gave every bus the same split of the
cycle, 875 ps for the top and 375 ps for the bank, and the routed top of
run R20 missed it on the three buses that cross the die from one end of
the spine. The split is now derived from the placed contexts of run R20, as
the design plan asks: 1,000 ps for `al_` and `el_`, 925 ps for `rt_`,
875 ps for the rest, and every bank output changes no earlier than 30 ps
after the bank's mean clock arrival (doc/budgets.rst, sections 1 and 2.2).
Run R22 rebuilt the bank with it and took the top through routing
(runs/r22_bank_budgets.rst), and run
R23 rebuilds them again from an empty build folder on a new machine, where
R22's databases were not available (runs/r23_rebuild.rst):

- The bank of run R23 (flow of commit `5462133`) repeats R22's bank in
  every stage report and meets its side of the new split with at least
  15 ps on every bus at both corners (`make port-clocks-lsu_bank` on R23:
  `al_` +27.8 ps of setup at SS and +16.7 ps of hold at FF, every bus as
  in R22), after its ECO round put 217 delay cells in
  front of the allocation registers and the outputs. The sign-off command
  ended SIGNOFF PASS on it with 29 checks (release bars not asked): setup
  +13.0 ps at SS, hold +9.5 ps at FF, 22,325 cells, 52.9% utilization.
- The ECO round now sets the flow's list of barred cells, with the scan
  flops left free for sizing; with those barred too, the R23 bank's round
  ended at -2.9 ps behind an SDFHx1 of the queue.
- The top of run R22 came out of its global-route stage at -618.0 ps of
  setup, after the stage's hold pass put 1,825 buffers at input ports ahead
  of long wires. The hold it repaired is real: the global router took the
  clock feeds of the north strip across the north bank row through the
  channels on M4 and M5, and the strip's leaves came out up to 100 ps late
  at FF. The top's global-route stage now repairs setup alone and then puts
  a delay cell in front of each endpoint short of hold (commit `ab15ba1`),
  which brought the R23 top's stage to +39.7 ps of setup at SS and
  +11.1 ps of hold at FF with 749 delay cells (R22: -618.0 ps and
  -33.2 ps). Resistance-aware global routing takes those clock feeds onto
  M7 over the banks (on the R23 tree the spread of clock arrivals at FF
  falls from 65 to 29 ps and hold before repair from -37.5 to -5.8 ps),
  but the global-route stage of run R24 built with it stopped twice with
  an OpenROAD fault in the repair's incremental reroute (GRT-0183), so the
  flow keeps the router's stock mode. The top was rebuilt from its tree
  stage with the flow of R23 and repeated R23's tree and global-route stage
  reports exactly; it was in detailed routing when its machine was
  replaced, and was not finished. Run R25 (above) replaces it.
- The test command of CI passed 12 of 12 steps on the new machine in clean
  clones of commits `c5da16a`, `058888a` and `79cf0b4` (about 22 minutes
  of steps).

Until a top built on the new bank has signed off, the views handed over
are those of release 1.1 (the R19 bank), and the bank port budgets stay
open.

The rest of this section gives the figures of release 1.1.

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

The design is not signed off in full, because one of the project's own
checks fails on R20: the bank port budgets. The `al_` inputs take up to
970.1 ps of the top part against 875 ps, `el_valid` 971.4 ps, and four
bank outputs fall under 0 ps at FF. It is listed under open items with
what limits it.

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
| Bank port budgets in all eight contexts | split by bus since R22: top part up to 1,000 ps on `al_` and `el_`, 925 ps on `rt_`, 875 ps on the rest, at least 0 ps on inputs and -30 ps on outputs (first split: 875 ps and 0 ps) | R20 top against the split by bus: pass, least margins `al_` 29.9 ps, `el_` 28.6 ps, `rt_` 18.2 ps at SS, `rd_data1[5]` 9.1 ps at FF; R22 bank side: every bus at least 15 ps; against the first split R20 took `al_` up to 970.1 ps and -20.9 ps at FF; no top built on the R22, R23 or R25 bank checked yet | routed top R20 and bank R22, `make budgets` and `make port-clocks-lsu_bank` (doc/budgets.rst, sections 5.3 and 5.5) |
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

- Bank port budgets: split by bus since run R22 (doc/budgets.rst,
  section 2.2). The routed top of run R20 meets the new split on every pin,
  and the rebuilt banks of runs R22 and R23 meet their side with at least
  15 ps on every bus, but R20's top was built on the R19 bank. The top
  of run R25, built on the R25 bank (equal to R22's and R23's), was
  stopped in its ECO rounds, so no top and bank of one build have met the
  split yet. Its thinnest
  margins on R20 are 9.1 ps at FF on `rd_data1` and 18.2 ps on `rt_` at
  SS. Under the first split (875 ps and 0 ps on every bus) R20 took up to
  970.1 ps on `al_`, 971.4 ps on `el_valid`, 906.8 ps on `rt_lane0` and
  -20.9 ps at FF on `rd_data1`.
- The top's closure on the RTL of commit `8aed886` (runs R27 to R32,
  status above). R30 and R31 never met timing: their worst paths ran from
  lane 0's issue registers in the north strip into `u_steer`'s match
  logic in the spine, three times across the north bank row (R31's first
  round, -135.4 ps at SS), and from the `is0_valid` to `is2_valid` inputs
  into the strip copies of the lanes' clock gates. Run R32 keeps the
  top's logic in the spine during global placement, and the match
  logic's fan-in has no cell outside it; its ECO rounds move the tree
  stage's hold delay cells, which sat at the issue ports, next to their
  loads. Its route stage read -463.5 ps of setup at SS on those input
  paths and -62.6 ps of hold at FF, its first ECO round -103.2 ps of
  setup on one output and -18.8 ps of hold, and its second -1.0 ps and
  -7.2 ps, one endpoint each; no round has yet met timing on this
  RTL, and the final stage, the top's sign-off, flat timing, scan shift,
  the clock targets, the bank budgets and the IR split have not run on a
  top with the mended handshake. The tree stage itself still puts its
  hold delay cells at the driving pin, so a rebuild again depends on the
  first ECO round to move them.
- The top's north-strip clock leaves are fed from the spine across the
  north bank row (in run R32 only 31 registers of the slot control remain
  in the north strip, where global placement's last overflow left them,
  and one such leaf gave the route stage's worst hold, -62.6 ps at FF), and the global router takes those feeds through the
  channels on M4 and M5, so the leaves come out up to 100 ps late at FF,
  which padding cannot mend. The global-route stage covers the resulting
  hold with about 750 delay cells in front of lane, slot-history and fill
  registers (runs/r23_rebuild.rst, section 2). Resistance-aware global
  routing puts the feeds on M7 but stops in OpenROAD's incremental reroute
  with GRT-0183 (section 4); a planned branch for the strip was not tried.
  A probe with the clock tree's non-default rules taken off stopped with
  the same fault in the stage's slew repair (runs/r25_ahb_rebuild.rst,
  section 4). With the stage's repair skipped, both modes finish on the
  R25 tree: stock -223.8 ps of setup at SS and -91.8 ps of hold at FF,
  resistance-aware -94.2 ps and -4.6 ps (section 5). Run R26 builds the
  flow that routes resistance-aware and repairs on the routed database
  (item above).
  On the R25 top, the same leaves leave -29.6 ps of hold at FF at global
  route and -61.8 ps after routing, and the ECO rounds trade that hold
  against setup on the same registers (-395.0 ps at SS after the second
  round); until the strip's clock arrives on time, the top does not close
  (runs/r25_ahb_rebuild.rst, section 3). Routed resistance-aware without
  the stage's repair (R26), the feed's leaf net still takes 101.4 ps at
  FF after detailed routing, and the first ECO round repairs the hold
  that it leaves (runs/r26_top_ra.rst, section 1).
- The register handshake from power-up: a power-up or scan state of the
  `hclk` side could raise a request in the first `hclk` edges of the
  fabric reset, with `hclk` started after the core reset, and the `clk`
  side served it (a held write of 3 to CTRL read back 0x3 after both
  resets). The RTL mends it (interface specification, section 5.3): the
  `clk` side counts a low request only while its own synchronizer shows
  `hresetn` high, and acknowledges with no effect a request that it has
  not yet seen low while `hresetn` is low. The layout of the top does not
  have this RTL yet (status above). The mend rests on both resets being low
  from power-up and from the end of a scan test (section 5): a `hclk` side
  left with `hresetn` high and `hclk` stopped is not in reset, and its
  first edges act on its state.
- The bank's global-route stage (R22 and R23) ends with -32.8 ps of setup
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
- The ECO stage passes its router over the whole die in each of its six
  rounds (52 minutes for R27's first round on fourteen threads, which
  routes every net afresh), since this OpenROAD build has no incremental
  detailed routing. Each round's repair read the nets that it changes
  without wire, which is why the second and third rounds exist
  (runs/r16_eco.rst, section 3); since commit `e3439f8` every round reads
  them on placement estimates, and how closely those estimates predict the
  routed result has not yet been measured on a routed round.
- The comment on `CLOCK_BANK_REACH` in flow/lsu_cluster/config.mk, which
  described the bank-pin rule before R14, states the rule of
  flow/lsu_cluster/bank_clock.tcl since commit `46a0013`. The file is an
  input of every top stage, so the tops of release 1.1 were built with the
  old comment, and the top of run R22 is the first with the new one.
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
| `make final-lsu_bank`, `make final-lsu_cluster` | one level through synthesis, floorplan, placement, clock tree, routing, ECO and final stages (`NUM_CORES`, default 6; the top's routing and its six ECO rounds, `eco` and `eco2` to `eco6`, on ten threads) |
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
| `make ahb-reset` | register accesses against the order and timing of the two resets (58 runs of tests/ahb_reset); `make ahb-reset-bad` must fail |
| `make model` | the Murphi models (outside CI) |
| `signoff run signoff/lsu_bank.toml` | sign-off of a level (then `lsu_cluster`) |
