.. ===========================================================================
.. r34_crossing_guides.rst: top ECO rounds with the bank-row crossings guided
.. ===========================================================================

====================================================================
R34 Both levels rebuilt, the top's bank-row crossings guided over M7
====================================================================

Run R34 rebuilds both levels from an empty build folder on a new machine,
where the databases of run R33 were not available. The RTL is that of
commit ``8aed886``. The bank and the top up to its route stage ran the
flow of commit ``e362f8c`` and repeat R33; the top's ECO rounds run the
flow of commit ``1c68a31`` (the first try of the first round ran
``44f231e``), which guides the signal nets across a bank row straight
over the bank on M7 before each round's detailed route
(sections 2 and 3).

1 Bank
======

The bank (six threads, 84 minutes to its views) repeats R25, R32 and
R33 in every figure of its final stage report: 22,325 cells, 3,079.6 um2 of cell area, 52.9%
utilization, +13.0 ps of setup at SS and +9.5 ps of hold at FF, no
marker; its ECO round resized 10 cells, added 218 and routed in 828 s
with no marker.

The sign-off command ended SIGNOFF PASS on it (``signoff run
signoff/lsu_bank.toml -j 4``, commit ``e362f8c``) with 29 checks passed
and frozen, antenna, rebuilt, levels and faults not applicable: setup
+13.0 ps, hold +9.5 ps, 12,566 timed endpoints, 243,090 um of wire,
39.6 mW.

Commit ``44f231e`` changes ``flow/lib/eco.tcl``, an input of the bank's
ECO stage, by a hook that the bank does not set, so the bank's ECO, final
and view stages ran again: its final ODB and its LEF and three Liberty
views are equal byte for byte to the first build's (SHA-256), and the GDS
was written anew. The sign-off command ended SIGNOFF PASS again on the
rerun's files (``-j 1``, the flow files of commit ``44f231e``), with the same
29 checks and figures, and scripts/signoff_figures.py left the bank rows of
runs/signoff.csv as they were.

2 M7 over the banks at global route
===================================

The top's stages up to routing repeat R33 in every figure of their stage
reports: global route -181.4 ps of setup at SS and -32.9 ps of hold at FF,
route -463.5 ps and -62.6 ps, 34,906 cells.

A probe on the global-route database (one thread, outside the build)
sorted the signal nets whose pins lie on both sides of a bank row by
their guides: of 582 such nets, 4 had an M7 guide over a bank and 578 went
round through a channel. An issue input whose two pins lie 91.5 um apart
at x = 231 um, one above the other, was guided 77 um east on M6 to the
channel between ``u_bank2`` and ``u_bank4`` at x = 308 um, north on M7 in
the channel, and back west on M6 along the north strip; the writeback
output of R33's worst slew pin took about 230 um of M2 and M3 the same
way (R33 record, section 5).

The global router takes M7 over every bank as full. Its resource table
on the tree-stage database reads 1,405,543 M7 resources with M7 as its top
routing layer, about the third of the die outside the banks, and
2,544,405 with M8 as its top layer (both with the stock adjustment of
0.25); taking every supply strap off M7 added only 98,233. Its gcell grid
on the global-route database gives an M7 gcell over ``u_bank2`` a capacity
of 9 and a usage of 9 before any net, a gcell in the channel 9 and 3. The
bank's abstract blocks M1 to M6 only, and the detailed router sees M7
over a bank as free but for the top's supply straps.

3 Guides over the banks
=======================

From commit ``44f231e`` every ECO round of the top sources
``flow/lsu_cluster/eco_crossing_guides.tcl`` after the round's global
route and before its detailed route (``ECO_GUIDES_TCL``). Each signal net
with pins on both sides of a bank row, at most 8 pins, no bank pin and no
M7 guide over a bank gets guides in the global router's own form: one M7
column gcell from its lowest to its highest pin at the x of its strip
pins, an M6 row of gcells from each pin to the column and a stack of
gcells from M1 to M7 at each pin. A column gcell takes at most four such
nets and none that a supply strap on M7 covers. The round takes out the
net's wires, as it does for every net since it routes the whole design
afresh.

Probes on the global-route database, outside the build:

- the step guided 568 of the 580 signal nets across a row (the others had
  an M7 guide over a bank already) in 2 to 4 s;
- the global router's incremental mode, started and ended with no change
  on the guided database, kept the new guides;
- the detailed router read the guided database without a warning on its
  guides and began its first iteration (the probe was stopped there, to
  free the threads).

4 ECO rounds
============

The first round's first try (flow of commit ``44f231e``, fourteen
threads) moved the tree stage's far delay cells, padded early leaves as in
R33 (366 buffers, 5 twin leaf buffers), repaired (624 cells resized, 501
added) and touched 2,331 nets, as R33's first round did. Its guide step
then found 938 signal nets across a bank row and guided 874 of them; the
others had an M7 guide over a bank already. The detailed router read
20,222 violations after its first iteration (22 minutes), 4,869, 3,846,
184 and 39 after the next four, and 8 from the eighth iteration to the
64th, all shorts on M6 over ``u_bank2``: two nets with a pin in the
channel between ``u_bank0`` and ``u_bank2`` had been given M6 rows from
that pin across the bank to their columns. The round stopped with
FLW-0949 after 88 minutes and wrote nothing.

From commit ``1c68a31`` a net with a pin inside a bank row's height (on a
bank or in a channel beside one) keeps the global router's guides; on the
global-route database the step then guides 563 nets and leaves 5. The
round was run again with it.

The second try (flow of commit ``1c68a31``) made the same clock changes and
the same repair, touched the same 2,331 nets, and guided 872 of the 938
nets across a row, leaving two with a pin in a channel. Its router read
20,174 violations after the first iteration, 4,935 after the second, 153,
21, 2 and 2 after the next ones and none after the eighth (52 minutes of
routing, 61 minutes for the round). Extracted, R34's first round against
R33's, from the stage reports (setup at SS, hold at FF):

======================= ========= ========= ========= ========= =========
Round                   Setup     Hold      Pins over Cells     Area
                        (ps)      (ps)      the slew            (um2)
                                            limit
======================= ========= ========= ========= ========= =========
R33 ECO round 1         -103.2    -18.8     --        35,406    4,953
R34 ECO round 1         -6.3      -26.6     18        35,406    4,953
======================= ========= ========= ========= ========= =========

The repair and the cells are the same; only the routes differ. Setup is
96.9 ps better. The round's own count of pins over the slew limit at SS
fell from 1,365 on the route stage's extraction to 18 (R33's
record does not give its first round's count; its second round's
extraction had 147). Hold is 7.8 ps worse, as the shorter wires across the
rows speed the paths that cross them; the later rounds repair hold.

The 18 pins, read by a probe on the round's database and extraction
(one thread, outside the build), are at most 423.4 ps: 10 inputs and one
output of hold delay cells, 3 gate outputs, the outputs of 2 input
buffers and the inputs of a wire buffer and a placement buffer.

The second round (flow of commit ``1c68a31``) then stopped before its
detailed route. Its slew step found 15 nets over the limit, resized 7
drivers and added 8 buffers; its hold repair stopped at -41.2 ps on
``u_write_station.fill_data[320]`` after 520 iterations (RSZ-0064,
"unable to repair all hold checks within margin"), 22 hold buffers in its
last pass; it added 582 cells and touched 1,192 nets; and its global
route ended with GRT-0116 (congestion). The same round, run again as a
probe outside the build (eight threads) with ``-allow_congestion`` on that
global route, rerouted 1,029 nets and ended with one overflowed edge, on
M6, and no other.

From commit ``9a2680f`` a round that replaces guides ends its global
routes with overflow allowed and leaves it to the detailed router, and
the top's rounds 2, 4 and 6 put delay cells in front of endpoints that
the hold repair leaves under its margin (``ECO_HOLD_MEND``, as the bank's
round does). Since ``flow/lib/eco.tcl`` changed again, the bank's ECO,
final and view stages and the top's first round must run again before
the second round can run in the build. A second-round probe outside the
build, on the first round's database with the flow of that commit
(fourteen threads), repaired as the stopped round had, put 6 delay cells
in front of endpoints with none left under the margin, ended its global
route with overflow as allowed, and guided 35 more nets (the other 644 of
679 across a row kept the first round's guides). Its router read 21,104
violations after the first iteration, then 4,755, 3,700, 216, 13, and 2
after each of the next nine, and none after the 48th iteration.
Extracted (the round's own summary), it reads -12.4 ps of setup at SS,
-16.5 ps of hold at FF and 24 pins over the slew limit at SS, against
-6.3 ps, -26.6 ps and 18 before it: the round helped hold and cost setup
and slew, and the later rounds remain to be run.

5 The global router's top layer
===============================

The probes of section 2 also ran the router with other layer ranges on
the tree-stage database: with M2 to M8 as signal layers M7 has 2,544,405
resources, M7 over the banks included; with M2 to M7 as signal layers and
M2 to M8 for clocks, or M3 to M7, it has 1,405,543 again. Taking the
supply straps and vias of M6, M7 or M8 off changed M7 by at most 98,233.
So the router takes M7 over a bank as full only while M7 is its top
signal layer; no setting that keeps M7 the top layer was found that
changes it. Routing the top's signals up to M8 would let the global
router itself send these nets over the banks, but the platform gives M8
no resistance for the estimates, and that was not tried.

6 Final stage and checks
========================

Not reached.
