.. ===========================================================================
.. r33_rebuild.rst: both levels rebuilt on the current RTL and flow
.. ===========================================================================

===============================================================
R33 Both levels rebuilt on the current RTL, four top ECO rounds
===============================================================

Run R33 rebuilds both levels from an empty build folder on a new machine,
where the databases of run R32 were not available. The RTL is that of
commit ``8aed886``. The stages through the top's second ECO round ran the
flow files of commit ``ad63f51``, which differ from R32's only in
``flow/lib/eco.tcl`` and in the settings of later rounds, and leave the
bank's round and the top's first two rounds as they were (section 3); the
top's fourth and sixth rounds ran the flow of commit ``f90fd42`` (section
4).

1 Bank
======

The bank (six threads, 55 minutes to its views) repeats R25 and R32 in
every figure of its final stage report but run time and memory: 22,325
cells, 3,079.6 um2 of cell area, 52.9% utilization, +13.0 ps of setup at
SS and +9.5 ps of hold at FF, no marker.

The sign-off command ended SIGNOFF PASS on it (``signoff run
signoff/lsu_bank.toml -j 4``, commits ``4bef7e9`` and, after the rerun of
section 3, ``ad63f51``) with 29 checks passed
and frozen, antenna, rebuilt, levels and faults not applicable (the
release bars were not asked for): setup +13.0 ps, hold +9.5 ps, 12,566
timed endpoints, 243,090 um of wire, 39.6 mW. scripts/signoff_figures.py
wrote the same bank rows into runs/signoff.csv as R32's run.

``make port-clocks-lsu_bank`` on the R33 bank reads, against the bank
port budgets split by bus, at least 27.8 ps of setup at SS (``al_``
inputs; ``el_`` outputs 32.3 ps) and at least 16.7 ps of hold at FF
(``al_`` inputs), every other bus more, as R23 read.

2 Top stages
============

======================= ======== ========= ======== ======== ======== ======= =======
Stage                   Setup    Setup TNS Hold     Cells    Area     Markers Run
                        (ps)     (ps)      (ps)              (um2)            time
======================= ======== ========= ======== ======== ======== ======= =======
placement               -26.7    -457      -7.2     29,754   4,206    --      --
clock tree              +28.3    0         -11.9    34,906   4,864    --      --
global route            -181.4   -22,149   -32.9    34,906   4,864    --      --
route                   -463.5   -87,005   -62.6    34,906   4,864    0       53 min
ECO round 1 (eco)       -103.2   -103      -18.8    35,406   4,953    0       50 min
ECO round 2 (eco2)      -1.0     -1        -7.2     35,799   5,062    0       55 min
ECO round 4 (eco4)      +22.6    0         +5.9     35,818   5,070    0       44 min
======================= ======== ========= ======== ======== ======== ======= =======

Setup is at SS and hold at FF, from the stage reports (flow/lib/report.tcl),
on the flow's extraction from the route stage on. Every row through the
second ECO round equals R32's (runs/r32_top_spine.rst, section 3), and so
do the rounds' summaries: the first round moved the same 667 delay cells
and touched 2,331 nets, the second touched 1,049; the second round's
router needed 45 iterations here against R32's 52. The route stage took
53 minutes on ten threads (R32: 81), the rounds 50 and 55 minutes on
fourteen (R32: 74 and 79), on a machine that ran nothing else
alongside most of the time.

The fourth round (section 4) moved eight delay cells, from up to 42.1 um
away, and with the flat terms loaded read -54.7 ps of setup at SS and
-7.2 ps of hold at FF. Its slew step found 143 nets with pins over the
limit: 113 were already driven by a BUFx12f, 16 drivers were resized and
14 buffers added. Its repair_design then found 112 slew violations and
reported all 112 nets repaired with no cell added or resized. The timing
repair, on global-route estimates for the changed nets, resized 46 cells
for 70 setup endpoints (to +16.2 ps) and put in 5 hold buffers (+6.0 ps).
It touched 196 nets and routed every net afresh (28,806 violations after
the first iteration, none after the last). Extracted, it reads +22.6 ps
of setup at SS without the flat terms and +2.5 ps with them, +5.9 ps of
hold at FF, and 121 pins over the 320 ps slew limit at SS.

3 Later ECO rounds with the other nets' wires kept
==================================================

Every ECO round of the top routed the whole design afresh from its
guides since run R27, because in run R26 a second round that kept the
unchanged nets' wires stalled at about 1,600 markers. Each such round
costs a whole detailed route: 74 and 79 minutes for R32's first two
rounds on fourteen threads, so that six rounds and the final stage take
about eight hours after the route stage.

From commit ``4bef7e9`` a round may first route with the unchanged
nets' wires kept, for at most ``ECO_ROUTE_KEPT_ITERATIONS`` iterations of
the router; rounds 3 to 6 of the top do so with 20 iterations, while
rounds 1 and 2, which change hundreds of nets, and the bank's round are
unchanged. In that commit a try that left markers took out every wire and
routed the whole design afresh in the same session.

Both outcomes were run on the routed R33 bank, outside the build, with
the bank round's settings on four threads (the repair added 218 cells and
touched 480 nets):

- with 20 iterations the router kept the other wires and ended with no
  marker after four iterations (889, 78, 42, 0 violations) in 861 s;
- with one iteration it left 78 markers, took out the wires of all
  22,777 other nets and routed the bank afresh from its guides in the same
  session: 14,436 violations after the first iteration, 3,977, 3,856,
  261, 94, 84, and then 78 in every iteration up to the 64th, and the
  round stopped with FLW-0949. The same 78 markers as the try's, after
  every wire had been taken out, point to the router keeping its state
  from the first call within one session.

From commit ``ad63f51`` a try that leaves markers stops the round
(FLW-0961) and leaves ``eco_kept_failed`` in the round's results folder;
the round's make recipe then runs the round again without the try, so that
it repairs again, from the same database, and routes every net afresh
from its guides in a session of its own. Run on the routed R33 bank with
one iteration (two threads, outside the build), the try left the same 78
markers, the round stopped with FLW-0961 and a non-zero exit status, and
``eco_kept_failed`` read "78 markers after 1 iterations with wires kept".
The make recipe's second run was not tried on the bank, whose round is
not in that recipe.

Since ``flow/lib/eco.tcl`` is an input of the bank's ECO stage, the bank's
ECO and final stages and its views were run again with the file of commit
``ad63f51``. Its ODB, DEF, netlist and SDC of the final stage and its LEF
and three Liberty views are equal byte for byte to those of the first
build; the GDS and the SPEF differ as written files (the SPEF carries the
date of its writing). The sign-off command ended SIGNOFF PASS on the
rerun's files as well (29 checks, the same figures).

On the top the try did not serve. The third round (flow of commit
``ad63f51``) changed 87 nets (18 cells resized, 16 added) on the second
round's database, and its router, with the other wires kept, read 3,371
violations after the first iteration, 1,273 and 1,193 after the next two
and 822 after each of the other 18, in 23 minutes: 274 shorts on M6, 182
on M7, 105 spacing markers on M1 and M2 and the rest end-of-line and cut
spacing, mostly on M5 to M6. The round stopped with FLW-0961 and the
recipe started it again without the try, as it should; that second run was
stopped after a few seconds, when the chain was changed (section 4). The
try's database and logs were kept outside the build.

4 Four ECO rounds
=================

From commit ``f90fd42`` the top's ECO chain is ``eco``, ``eco2``,
``eco4`` and ``eco6``, every round routed afresh from its guides. Each
such round took about 50 minutes on fourteen threads here (R33's first
round 50 minutes, its second 55), so that six rounds and the final stage
would not end within one working session after a rebuild. The rounds left
out add no step of their own: the fourth round's clock step
(``eco_flat.tcl``) sources the third's (``eco_slew.tcl``) before it sets the
flat terms, and the fifth round repeated the fourth's repair, which the
sixth runs after its clock step. The rounds keep their names, so that
``eco4`` and ``eco6`` run with the settings that the fourth and sixth
rounds had.

5 Pins over the slew limit
==========================

The second round's extraction has 147 pins over the limit, 89 of them
inputs of hold delay cells. A probe on that database (one thread, outside
the build) read three of them in full:

- the writeback output ``wb0_data[28]``: ``u_return.wb_data[28]`` in the
  spine drives a BUFx12f at (365.5, 148.5) um, whose net runs to an
  INVx1 at (364.9, 241.9) um in the north strip, before the port's output
  buffer: 53.3 fF of wire, 679 ps of slew at the INVx1;
- the issue input ``is0_dst[6]``: its BUFx12f at (230.0, 247.1) um in the
  north strip drives three loads in the spine around (236, 140 to 148) um:
  45.9 fF of wire, 553 ps of slew;
- a scan link from a BUFx12f at (218.4, 150.7) um in the spine to
  ``u_slot_control.dst_history[136]`` in the north strip: 48.4 fF of wire,
  478 ps.

Each crosses the north bank row, about 93 to 107 um apart, with no site
for a repeater on the way, and the strongest buffer does not bring the far
end under 320 ps. The final DEF shows how the first of them is routed:
from its driver at (365.8, 148.5) um south on M3 to y = 117 um, west on
M2 and M4 through the spine to x = 311 um, north on M3 through the channel
between ``u_bank2`` and ``u_bank4`` from y = 153.3 to 240.8 um, and east
on M2 along the north strip to the INVx1 at x = 364.9 um: about 230 um on
M2 and M3, not over the bank on M7. The flow has no step that buffers such a net in a channel
or keeps its logic on the same side of the row as its port.

6 Sixth round and final stage
=============================

The sixth round's clock step (from ``make port-clocks-lsu_cluster
port-clocks-lsu_bank`` on the fourth round's database) put no padding
buffer and upsized the clock feed buffers of ``u_bank6`` and ``u_bank7``
to BUFx16f, expecting them to go from +18.1 / +13.3 ps to +10.8 / +9.7 ps
and from +15.5 / +11.2 ps to +8.6 / +7.7 ps off their targets at SS / FF.
In its first run (flow of commit ``f90fd42``) the round's repair_design
then stopped with EST-0104 ("inconsistent parasitics state") and the
round wrote nothing: the placement estimates of the slew step
(``eco_estimate.tcl``) had been made before the upsizing. Since commit
``ae23058`` ``eco_bank_pins.tcl`` makes them again after its changes; the
round's second run made the same clock changes and went on.

It resized 5 cells and added 3 for setup (to +11.9 ps with the flat
terms) and hold (+5.9 ps), touched 22 nets and routed every net afresh
(29,186 violations after the first iteration, none after the last), in
49 minutes. Extracted, it reads +24.2 ps of setup at SS without the flat
terms and -3.5 ps with them, and -6.7 ps of hold at FF, on the scan input
of ``u_slot_control.dst_history[160]`` in the north strip from
``u_write_station.fill_data[236]`` (its capture clock through the strip's
late leaf); 116 pins are over the slew limit. The final stage (5 minutes)
repeats these figures with no marker: 35,821 cells, 5,071.0 um2, 67.3%
utilization, 7.6% SLVT.

.. figure:: ../doc/images/lsu_cluster_r33_final.png

   The R33 top after its final stage (flow/lib/image.tcl on 6_final.odb).

7 Checks on the final stage
===========================

The sign-off command ran on the top's final stage in three parts, each
with ``--only`` and its own ``--out`` (so none is a sign-off), at commit
``ae23058``:

- timing (slack, electrical, clocks, corners, parasitics): fail. Setup
  +25.9 ps at SS; hold -6.7 ps at FF in func and shift mode on the scan
  input of ``u_slot_control.dst_history[160]``, 1 of 10,812 endpoints;
  116 pins over the 320 ps slew limit at SS, 87 at TT, 73 at FF, the worst
  ``_23597_/A`` at 682 ps (section 5); port-register skew 103.6 ps at SS,
  94.4 ps at TT and 91.3 ps at FF against 62.5 ps, 4 of 1,611 port
  registers over, the worst ``u_return.wb_dst[11]`` at 621.8 ps against a
  mean of 518.2 ps at SS; corners and parasitics pass.
- physical (ir, power, grid, routing, macros): fail on ir, 2.36% of static
  drop on VDD against 2.0% (16.5 mV at ``ecoslew_3529712``, a slew buffer
  at (224.6, 248.9) um on the north edge), 1.77% on VSS; 331.9 mW of
  power, 316.8 mW of it in the banks; 987,932 um of wire, no router
  violation.
- netlist (equiv, structure, crossings, size, frozen): pass, frozen not
  applicable.

The bench, coverage, mutants, gate-level simulation, DRC, LVS, antenna
and lock checks were not run. The own checks on the same database:
``make flat-timing`` fails in func mode at FF (hold -6.7 ps, one endpoint)
and passes the other three sessions (func SS +3.5 / +11.0 ps, shift SS
+424.5 / +13.7 ps, shift FF +809.7 / +8.3 ps, setup / hold); ``make
scan-shift`` passes (4 bank chains, 33 top chains through the eight bank
copies); ``make clock-targets`` passes (largest error ``u_bank6``, +7.9 ps
at SS and +8.2 ps at FF); ``make budgets`` passes at both corners, every
bank pin of 3,952 within its budget, least margins 8.1 ps at SS on
``u_bank5`` ``el_valid`` and 17.7 ps at FF on ``u_bank4`` ``fl_data[6]``;
``make ir-split`` passes (VDD 0.62% + 2.36% = 2.98% of 3%). The bank port
budgets are thus met by a top and a bank of one build for the first time.
