.. ===========================================================================
.. r35_rebuild.rst: both levels rebuilt with the flow of commit ffefbb1
.. ===========================================================================

===============================================
R35 Both levels rebuilt with the current flow
===============================================

Run R35 rebuilds both levels from an empty build folder with
``make signoff`` (six threads where a stage sets no count of its own), on
the flow inputs of commit ``ffefbb1``; the commits after it change the
bench, its cases, the documents and signoff/pending, and no input of a
flow stage. The RTL is that of commit ``8aed886``. The build is the one
whose sign-off failures signoff/pending lists for the top (slew, one
hold endpoint, record), made from a clean checkout of ``ffefbb1``; R35
repeats it here so that the project has the sign-off report of its own
build.

The run started at 22:51 UTC. Its progress, stage by stage, is below.

1 Bank
======

The bank took 66 minutes to its views (synthesis 2, floorplan 1.5,
global placement 2, placement 1, clock tree 1.5, global route 11, route
30, ECO round, final stage and views 18). It repeats R25, R32, R33 and
R34 in every figure of its final stage report: 22,325 cells, 3,079.6 um2
of cell area, 52.9% utilization, +13.0 ps of setup at SS and +9.5 ps of
hold at FF, no marker; its ECO round resized 10 cells, added 218 and left
no marker.

The sign-off command ended SIGNOFF PASS on it with 29 checks passed and
frozen, antenna, rebuilt, levels and faults not applicable
(``signoff run signoff/lsu_bank.toml -j 4 --out build/signoff/bank_r35``,
at commit ``e68a70a``): setup +13.0 ps, hold +9.5 ps, 12,566 timed
endpoints, 243,090 um of wire, 39.6 mW, the figures of runs/signoff.csv.

2 Top
=====

The top's stages repeat R33 and R34 in every figure of their stage
reports so far (setup at SS, hold at FF):

============ ========== ============== ========= ======= ======== ========
Stage        Setup (ps) Setup TNS (ps) Hold (ps) Cells   Markers  Done at
============ ========== ============== ========= ======= ======== ========
synthesis    --         --             --        --      --       23:58
floorplan    --         --             --        --      --       23:59
placement    -26.7      -457           -7.2      29,754  --       00:12
clock tree   +28.3      0              -11.9     34,906  --       00:28
global route -181.4     -22,149        -32.9     34,906  --       00:44
route        -463.5     -87,005        -62.6     34,906  0        01:51
ECO round 1  -6.3       -6             -26.6     35,406  0        02:54
ECO round 2  -12.4      -12            -16.5     35,994  0        04:19
ECO round 4  +7.6       0              -9.8      36,051  0        05:12
ECO round 6  +16.2      0              -7.6      36,060  0        07:46
final        +16.2      0              -7.6      36,060  0        07:57
============ ========== ============== ========= ======= ======== ========

The first ECO round took 63 minutes on fourteen threads. The second
round took 85 minutes: its hold repair stopped at -41.2 ps on
``u_write_station.fill_data[320]`` (RSZ-0064, as in R34's first try) and
the mend put delay cells in front of the 6 endpoints that it left short
(none left); it repaired to +10.9 ps of setup at SS and +10.0 ps of hold
at FF, added 588 cells, and its router, over all 38,284 nets from their
guides, ended with no violation after 48 iterations (3,964 s). Extracted,
the round reads -12.4 ps of setup at SS, -16.5 ps of hold at FF and 24
pins over the slew limit at SS (18 before it; worst ``hold25941/A`` at
423.4 ps), the figures of R34's probe of that round.

The fourth round took 53 minutes: it repaired to +10.8 ps of setup and
+5.1 ps of hold, resized 27 cells and added 57, and routed all 38,341 nets
from their guides with no violation (3,460 s). Extracted, its stage
report reads +7.6 ps of setup at SS and -9.8 ps of hold at FF; the
round's own summary, with the flat terms of eco_flat.tcl, reads -1.4 ps
of setup, and 3 pins over the slew limit at SS (24 before it).

The sixth round ran twice: its first run ended with the working session
at 05:50 UTC, in the router's second iteration, and it ran again from the
fourth round's result at 06:21 UTC (make final-lsu_cluster; the bank's
views and the round's clock targets were written again first, with the
same content). It resized 20 cells and added 9 (70 nets touched),
repaired to +10.6 ps of setup and +5.4 ps of hold, and routed all 38,350
nets from their guides with no violation (4,316 s). Extracted, it reads
+16.2 ps of setup at SS and -7.6 ps of hold at FF (its summary, with the
flat terms: -1.3 ps and -7.6 ps), and 3 pins over the slew limit, the
same three as before it. The final stage took 9 minutes (07:57 UTC):
5,011.4 um2 of cells, 67.2% utilization.

3 Top sign-off, timing group
============================

``signoff run signoff/lsu_cluster.toml --only timing -j 6 --out
build/signoff/top_r35_eco6_timing`` on that final stage (commit
``ee1a1aa`` with this record's changes, SIGNOFF PARTIAL) gives the
figures of the clean-checkout build of ``ffefbb1`` in every item that it
shares with signoff/pending:

- electrical, 6 of 13 items fail: slew at SS in func and in shift mode
  (3 pins: ``wire25013/A`` 386.1 ps, ``hold27901/A`` 321.9 ps,
  ``hold26392/A`` 320.3 ps), and at TT and FF in both modes (1 pin,
  ``wire25013/A``, 380.2 and 379.1 ps). The three items that the earlier
  summary did not name are the shift-mode slew items at SS, TT and FF,
  on the same pins as in func mode.
- slack: hold at FF by 4.7 ps in func and shift mode, ``fl_data[499]`` to
  ``u_write_station.fill_data[499]``, one endpoint of 10,812; the other 28
  items pass.
- parasitics and corners pass.

The three pins share two causes. ``net25013`` runs 156 um from a BUFx12f
(``wire25014``, at 315, 207 um in the channel between ``u_bank2`` and
``u_bank4``) to ``wire25013`` in the spine; the slew step of the fourth
and sixth rounds had already made that driver a BUFx12f, so the slew at
the far pin comes from the wire itself and a stronger driver changes
nothing. ``hold27901`` and ``hold26392`` are a hold cell and an input
buffer's load whose nets the rounds' repairs timed on estimates, and
whose routed wires then read just over the limit. The hold miss is of the
same kind: each round times its changes on estimates and then routes the
whole top afresh from its guides, and the routed extraction moves its
slack (the sixth round repaired to +5.4 ps of hold on 70 changed nets and
read -7.6 ps after its router).

4 Eighth ECO round
==================

The eighth round (eco_repeat.tcl; Makefile, "Eighth round") takes every
net with a load pin near the slew limit on the sixth round's extraction,
which equals sign-off's: a repeater half way along an L-shaped route to
its far loads where a free row site lies there, a strong driver
otherwise. It then runs the fourth round's repair and routes.

First try (97% of the limit, 5 ps of hold, wires of unchanged nets kept
for at most 24 router iterations). It stopped in the slew step: the
step's reduced limit, set back to 320 ps as a design limit, also limited
the bank's input pins, which the bank's view leaves without a limit, and
the slew step after it stopped on ``u_bank1/scan_in[0]``. The step now
raises the design limit above every library limit after its report; a
probe on the sixth round's database read the same violators before and
after (3 pins).

Second try (same settings, from 08:42 UTC). The step found 13 nets: 6
repeaters (among them ``net25013``, a repeater at 35% of the way, in the
spine at 315.8, 153.1 um, and five bank input nets ``al_line`` and
``tw_way0``), 5 strong drivers (four input ports and the input buffer
of ``hold26392``'s net) and 2 nets left, whose drivers are BUFx24 with no
free site on their routes: ``u_bank1/scan_in[0]`` (396.8 ps) and
``u_bank0/scan_in[0]`` (316.0 ps), bank scan inputs for which the bank's
view gives no slew limit and which sign-off does not judge. The repair
resized 4 cells and added 17 (47 nets touched; hold repaired from -7.6
to +5.1 ps with 7 buffers, setup +11.4 ps with the flat terms). The
router, with the wires of every other net kept, had 1,307 markers after
its first iteration and stayed at 566 from the 14th to the 24th (09:42
UTC): 316 spacing, 162 shorts, most between the clock gates' root nets
(``clknet_0_*gated_clk``) and the supply rails on M1 and M2, spread over
the spine, as in R26. The round wrote nothing.

Third try (from 10:15 UTC): 92% of the slew limit and 10 ps of hold,
since the sixth round's routing of the whole top moved the hold slack
that it had repaired by 13 ps (+5.4 to -7.6 ps), and the whole top routed
afresh from its guides, with no kept try.

Third try result: 45 load pins on 26 nets (11 repeaters, 12 strong
drivers, 3 nets left); the repair resized 4 cells and added 75 (158 nets
touched; hold +10.0 ps, setup +11.4 ps with the flat terms); the router
routed all 38,425 nets with no marker (3,619 s). Extracted: +6.4 ps of
setup at SS and -4.0 ps of hold at FF with the flat terms, 1 pin over
the slew limit. Final stage and sign-off run (``--out
build/signoff/top_r35``, commit ``cbed963``): SIGNOFF OPEN, 27 checks
passed; open electrical (``hold28340/A`` 345.8 ps at SS, func and
shift), slack (hold -1.4 ps at FF, ``is2_imm[1]`` to
``g_lane[2].u_lane.skid_load[21]``; setup +15.5 ps) and record. Own
checks: scan shift, clock targets, budgets and IR split (VDD 2.518%)
pass; flat timing fails hold in func mode (-5.2 ps SS, -4.5 ps FF).
