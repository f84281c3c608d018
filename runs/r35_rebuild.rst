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

The sixth round started at 05:12 UTC and was running when this record was
last written; the final stage and the sign-off run of the top are still
to come.
