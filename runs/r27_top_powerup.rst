.. ===========================================================================
.. r27_top_powerup.rst: top rebuilt with the power-up mend of the handshake
.. ===========================================================================

============================================================================
R27 to R31 Top rebuilt with the power-up mend, ECO rounds routed afresh
============================================================================

Run R27 rebuilds the top from synthesis with the RTL of commit ``8aed886``,
in which the ``clk`` side of the register handshake no longer serves a
request raised by a power-up or scan state of the slave (interface
specification, section 5.3). It takes the R25 bank. The flow is R26's
(resistance-aware global route with no repair there, the repair in the ECO
rounds on the routed wires) with two changes of commit ``e3439f8``:

- Every ECO round of the top takes out the wires of every net once its
  incremental global route has given the changed nets new guides, and
  routes the whole design afresh from the guides (ECO_REROUTE_ALL in
  flow/lib/eco.tcl), as the route stage does. In R26 the second round,
  which kept the unchanged nets' wires, stalled at about 1,600 markers
  for 60 iterations.
- The first round's clock step ends with the placement-estimate step that
  the later rounds had (flow/lsu_cluster/eco_estimate.tcl), so that its
  repair times the nets that it changes on estimates instead of no wire.

The bank's ECO round reads the same eco.tcl with the new setting off. Run
again after the change, its ECO and final stages gave R25's routed and
final databases and final netlist byte for byte, and the four views again
byte for byte (SHA-256), so the bank keeps its R25 sign-off. Only the GDS
differs; it was not compared beyond its checksum.

Runs R28 to R30 take R27's clock tree and rerun the top from global
routing, with the banks' edge strips closed to the routers in three ways
(sections 2 to 4).

1 Run R27
=========

======================= ======== ========= ======== ======== ======== ======= =======
Stage                   Setup    Setup TNS Hold     Cells    Area     Markers Run
                        (ps)     (ps)      (ps)              (um2)            time
======================= ======== ========= ======== ======== ======== ======= =======
clock tree              +19.4    0         -0.2     35,566   4,974    --      12 min
global route            -231.6   -3,303    -17.9    35,566   4,974    --      14 min
route                   -445.9   -30,091   -23.3    35,566   4,974    1       74 min
======================= ======== ========= ======== ======== ======== ======= =======

Setup is at SS and hold at FF, from the stage reports (flow/lib/report.tcl).
The tree stage put 4,360 hold buffers; the global-route stage repairs
nothing in this flow, so global route and route keep the tree's cells.

The worst setup paths after the tree's stage run from input ports through
a repair buffer and a delay cell of the tree stage's hold repair that drive
long wires: at global route ``is0_imm[11]`` reaches
``g_lane[0].u_lane.skid_load[31]`` through a BUFx2 (41.5 fF, 273 ps of slew)
and an HB4xp67 (38.8 fF, 904 ps of slew), against the 320 ps limit. The
``fl_data`` inputs of the write station follow the same pattern.

The route stage ended with one marker: a short on M6 between ``fl_data[393]``
and ``u_bank7`` at x = 619.06 um, 0.54 um inside the bank's east edge. The
global router had taken that net from its pin on the south edge down from
M7 to M5 and M6 in the gcell column over the bank's edge, on its way to a
repair buffer in the 3.9 um strip between the bank and the die edge (84
cells of the top lie in that strip). The bank's abstract blocks M1 to M6
only over the bank's core, 0.54 um inside its outline on the east and west
sides, so the global router counted room there, and the detailed router
found no legal track beside the blockage.

.. figure:: ../doc/images/lsu_cluster_r27_route.png

   The R27 top after its route stage (flow/lib/image.tcl on the stage's
   5_route.odb, supply nets hidden): the spine between the two bank rows,
   the north and south strips, the feeds in the channels, and the 3.9 um
   strip east of ``u_bank7`` and ``u_bank6`` at the die's east edge.

ECO round 1 of R27 went as follows. Its clock step padded early leaves to
552.5 ps at SS (310 padding buffers added, 14 taken out, 18 changes bounded
by setup). On placement estimates for the nets that it changed, its repair
found 756 slew violations (539 cells resized, 307 buffers on 728 nets), then
10 setup endpoints (17 cells resized, +17.7 ps) and 229 hold endpoints (231
delay cells, +10.0 ps). Legalization moved 1,198 cells by up to 22.9 um;
2,472 nets had changed pins, and the wires of the other 36,171 nets were
taken out too. Detailed routing from the guides on fourteen threads went
from 22,960 markers to 16 in five iterations and then held at one or two
until its 64th iteration (51 minutes): the same short of ``fl_data[393]``
against ``u_bank7`` at x = 619.06 um, whose guide the round had not
changed. The round stopped with FLW-0949 and wrote no database.

2 Run R28
=========

Commit ``33cabac`` blocked the strips between each bank's blockage and its
outline on M1 to M6 with obstructions (flow/lsu_cluster/grt_slivers.tcl,
sourced ahead of the top's global route; 144 obstructions). No pin of the
bank and no supply wire of the top lies in them (checked on the R27 tree
database). A probe that added the obstructions to R27's routed database
and then ran an incremental global route did not change the net's guide,
since the incremental router keeps the guides of the nets that it does not
reroute, so R28 reran the top from R27's tree.

Its global route read -224.9 ps of setup at SS (TNS -3,239 ps) and
-21.2 ps of hold at FF, with no overflow (14 minutes), and took
``fl_data[393]`` up on M7 in the gcell column east of the bank's outline.
Detailed routing went from 21,599 markers to 12 in seven iterations and
then held at six or seven; at its twentieth iteration they were all
against the new obstructions: metal spacing on M2 and M4 and shorts on M6
at the east outline of ``u_bank3`` (x = 306.018 um) and of ``u_bank2``,
from wires that run along the outline outside it, which the strip had
left legal before. The stage was stopped there, after 75 minutes.

3 Run R29
=========

R29 took the obstructions out and took away the global router's resources
in the strips instead (set_global_routing_region_adjustment on M2 to M6,
first over the strips, then widened to the gcell columns that lie at
least half inside them; this version of the hook was not committed). Both
global routes gave the same guide for ``fl_data[393]`` as R27's, down to M5
and M6 in the gcell column over ``u_bank7``'s east edge, and the same total
resources in the router's congestion report, so the adjustments had no
effect on the route. Each try was stopped after its global route.

4 Run R30
=========

Commit ``2be9c3f`` puts the obstructions of R28 in ahead of the global route
(flow/lsu_cluster/grt_slivers.tcl) and takes them out again after it,
before the database is written (flow/lsu_cluster/grt_slivers_remove.tcl,
POST_GLOBAL_ROUTE_TCL), so that the global router keeps out of the strips
and the detailed router sees them free, as in R27.

Its global route gave R28's figures, as it should with the same
obstructions in place: -224.9 ps of setup at SS (TNS -3,239 ps) and
-21.2 ps of hold at FF, no overflow, 12 minutes, with ``fl_data[393]``
taken up on M7 east of ``u_bank7``'s outline. The hook then took the 144
obstructions out, and the database that the stage wrote has none.

Its route stage was stopped once in its first optimization iteration
with the machine's session, and was run again from the same global-route
database (the same counts of violations at every step that the two logs
share). The route stage and the ECO rounds so far:

======================= ======== ========= ======== ======== ======== ======= =======
Stage                   Setup    Setup TNS Hold     Cells    Area     Markers Run
                        (ps)     (ps)      (ps)              (um2)            time
======================= ======== ========= ======== ======== ======== ======= =======
global route            -224.9   -3,239    -21.2    35,566   4,974    --      12 min
route                   -424.3   -29,772   -28.1    35,566   4,974    0       57 min
ECO round 1             -151.2   -1,056    -11.2    36,417   5,140    0       51 min
ECO round 2             -102.7   -652      +2.6     36,484   5,183    0       60 min
======================= ======== ========= ======== ======== ======== ======= =======

The detailed router went from 20,974 violations after its first iteration to
none after its ninth, on ten threads (55 minutes of the stage's 57). As in
R27, the worst setup paths run from input ports through the tree stage's
repair buffers and delay cells into long wires: ``is0_rob[8]`` to
``g_lane[0].u_lane.issue_load[11]`` at -424.3 ps, the ``is0_op`` and
``is0_imm`` inputs of lane 0, and the ``fl_data`` inputs of the write
station from -319.0 ps down. The worst register-to-register path, from
``g_lane[0].u_lane.issue_load[42]`` into the match logic of ``u_steer``,
reads -297.9 ps.

ECO round 1 padded early clock leaves to a target of 559.8 ps at SS (294
padding buffers added, 9 taken out, 15 changes bounded by setup). On
placement estimates for the nets that it changed, its repair found 782
slew violations (534 cells resized, 314 buffers on 755 nets), then 10
setup endpoints (17 cells resized) and 253 hold endpoints (251 delay
cells), and read +10.0 ps of hold before routing. Legalization moved
1,184 cells by up to 22.9 um; 2,497 nets had changed pins, and the wires
of the other 36,162 were taken out too. The router went from 23,277
violations after its first iteration to none after its eighth, and the
round wrote its database, the first routed ECO round on this RTL.

Routed and extracted, the round reads -151.2 ps of setup at SS (TNS
-1,056 ps) and -11.2 ps of hold at FF, so the estimates of its repair
missed the routed setup by about 160 ps. Its worst setup paths are of two
kinds:

- From ``g_lane[0].u_lane.issue_load[42]`` into the match logic of
  ``u_steer`` (34 levels, -151.2 ps): the launching register sits behind
  the lane's north issue clock gate at 561.9 ps of clock arrival and the
  capturing one on a leaf of the register tree at 498.0 ps, and the path
  crosses the spine on three long wires, each taken by a BUFx16f or
  BUFx12f of the repair (50 to 55 fF), through single-drive NOR2, AOI21
  and OA21 gates at 141 to 164 ps each.
- From the ``is0_valid`` to ``is2_valid`` inputs to the enables of the
  lanes' issue and skid clock gates (-126.2 to -36.4 ps), and from lane
  registers to the enables of ``u_steer``'s entry clock gates (-27.2 to
  -1.8 ps).

ECO round 2 gave strong drivers to the 237 nets with a pin over the slew
limit (188 drivers resized, 29 buffers added). On placement estimates for
the nets that it changed, its repair then found 131 nets over the slew
limit (one buffer), 14 setup endpoints (24 cells resized, +14.7 ps) and
37 hold endpoints (37 delay cells, +10.1 ps). It touched 564 nets and
routed the design afresh with no marker (55 minutes of routing on
fourteen threads), where R26's second round, which kept the unchanged
nets' wires, had stalled at about 1,600 markers. Routed and extracted it reads -102.7 ps of setup at SS
(TNS -652 ps) and +2.6 ps of hold at FF, so its estimates missed routed
setup by 117 ps. The same two kinds of path lead: the ``is0_valid`` to
``is2_valid`` inputs into the enables of the lanes' clock gates (-102.7 ps
at ``g_lane[2].u_lane.u_skid_gate``) and lane 0's issue registers into
``u_steer``'s match logic (-90.0 ps). On the first kind the input's
budget refers to a leaf of the register tree at 562.9 ps, while the gate,
at the root of its lane's gated tree, is clocked at 323.6 ps; the port's
own net (50.9 fF, 167 ps of slew) takes 114 ps, and the two gates and
four repair buffers from there to the gate's enable 355 ps.

A probe (in a work folder outside the build, four threads) measured the
estimates on round 1's database, whose own extraction reads -151.2 ps:

- On the worst path, three nets whose pins lie 92 um apart had 16 to
  18 fF of wire on placement estimates, 38 to 39 fF on the global
  router's routes and 50 to 53 fF extracted. Their routes take 93 to
  111 um of M6 and 106 to 134 um of M7: they cross the bank row on M7, the
  only vertical layer above the banks' blockage, and reach a free M7
  track along M6. Timed with every net on each kind, the path reads
  +212.7 ps, -20.5 ps and -151.2 ps.
- Over all 38,659 nets, extraction read 2.53 times the placement
  estimates and 1.22 times the global-route estimates on the nets with
  30 fF or more of extracted wire, and 1.17 and 1.08 times on those with
  15 to 30 fF; on nets under 2 fF the global-route estimates read high
  (extraction 0.72 times them).
- With global-route estimates for the nets that the repair changes and
  the extraction for the rest, round 2's repair left -24.0 ps at SS on
  three clock-gate enables (input paths of the first kind), where on
  placement estimates it had read +14.7 ps; after legalization and the
  incremental global route the probe read -25.1 ps.

The slew repair on global-route estimates stopped at once with RSZ-0074
(no tree from the global routes for a scan-enable net whose 18 pins lie
within 5 um), with and without a full global route of the design first.
The flow therefore changed after round 2 (section 5): the timing repair
of every top round reads global-route estimates, and the slew repair
keeps the placement estimates.

5 Run R31
=========

Commit ``a4b691e`` gives flow/lib/eco.tcl a hook after the slew repair
(ECO_TIMING_ESTIMATE_TCL), which every top round sets to
flow/lsu_cluster/eco_timing_estimate.tcl: the global router routes the
nets that the round has changed so far, and the setup and hold repair
then time each net that they change on its global route, with the
extraction for every other net. R31 reruns R30's ECO rounds with it from
the first, on R30's routed database.

The bank's ECO round reads the same eco.tcl with the hook unset. Run again
after the change, its ECO and final stages gave R25's routed and final
databases and its four views byte for byte (SHA-256), so the bank keeps its
R25 sign-off.

A first try of R31's first round was stopped after its hook's incremental
global route had spent 20 minutes in maze routing on cells that the clock
step and the slew repair had added but not yet legalized; from commit
``f867ffd`` the hook legalizes them first, as eco.tcl does after the
repair (every other cell locked, 20 um along a row and 10 um across).

From the second round on, the slew step also copies the enable logic of
a clock gate next to the gate (flow/lsu_cluster/eco_gate_enable.tcl,
ECO_GATE_ENABLE_DISTANCE of 40 um; commits ``f867ffd`` and ``f0b8f78``).
Each lane has a copy of its issue and skid clock gates in the north or
south strip and one in the spine on one enable net, whose logic the placer
put in the spine beside the ready and take signals that it reads; the
lane's issue-valid input arrives at a port in the strip, so the strip
copy's enable path crossed the bank row twice. For a gate whose enable
misses setup, whose worst enable path starts within 40 um of it and whose
logic cells on that path (four at most, buffers not counted) all lie
further away, the step copies those cells next to the gate, the path's
input taken from the net ahead of its first buffer and every side input
from the original's net, so that the copies compute the same function;
buffers left with no load are taken out. A probe of round 3 on R30's
round-2 database copied 13 cells for six gates and repaired to +11.4 ps
at SS on global-route estimates after legalization (-90.0 ps before its
repair, on the match paths of ``u_steer``).

======================= ======== ========= ======== ======== ======== ======= =======
Stage                   Setup    Setup TNS Hold     Cells    Area     Markers Run
                        (ps)     (ps)      (ps)              (um2)            time
======================= ======== ========= ======== ======== ======== ======= =======
ECO round 1             -135.4   -433      -3.9     36,407   5,141    0       68 min
======================= ======== ========= ======== ======== ======== ======= =======

R31's first round made the same clock step and slew repair as R30's (294
padding buffers, 534 cells resized and 314 buffers on 755 nets). Its hook
legalized them, routed them globally and read -157.3 ps of setup at SS and
-35.7 ps of hold at FF on the global router's routes before the timing
repair. The repair resized 107 cells and left -27.3 ps on four strip
clock-gate enables, then put in 57 delay cells for 241 hold endpoints
(+10.1 ps), where R30's round, on placement estimates, had read setup
within margin but for 10 endpoints and put in 251. It touched 2,516 nets
and routed every net afresh with no marker (58 minutes of routing).

Routed and extracted it reads -135.4 ps of setup at SS (TNS -433 ps,
against R30's -151.2 ps and -1,056 ps) and -3.9 ps of hold at FF. The
clock-gate enables read -25.9 ps at worst (R30: -126.2 ps). The match
paths from ``g_lane[0].u_lane.issue_load[30]`` into ``u_steer`` lead,
from -135.4 to -68.5 ps; the round's global-route estimates had read them
within the -27.3 ps that the gates left.

A probe on the round's database (one thread, in a work folder outside the
build) timed the worst match path with every net on global-route
estimates and then on the round's extraction: +77.3 ps and -135.4 ps. The
path crosses the bank row three times, on nets that repair buffers drive
(a BUFx3, a BUFx12f and a BUFx16f). Those nets carry 36.8, 35.6 and
33.0 fF on the global routes and 55.6, 58.6 and 50.9 fF extracted, and
the stage after each takes 101.9, 121.3 and 85.1 ps on the estimates
against 174.9, 210.5 and 140.5 ps extracted, mostly wire delay. The
launching register's clock also arrives 24.0 ps later on the extraction.
The estimates thus miss both the capacitance and the resistance of these
long M6 and M7 routes, and the path's logic sits on both sides of the
bank row, so each crossing lies on the path.

R31's second round, with the gate-enable step first, copied 9 cells for
four gates and read -123.4 ps of setup and -19.6 ps of hold on its
estimates before its timing repair. It was routing when its machine was
replaced, and its databases were lost with the machine's build folder;
run R32 rebuilt both levels instead (R32 record).

6 Not done
==========

- The top of runs R27 to R31 has no final stage or sign-off. R27's first
  round wrote no database, R28 and R29 were stopped, R30 was stopped
  after its second round for the change of section 5, and R31 had routed
  only its first round; its second round did not finish.
- The match paths from lane 0's issue registers into ``u_steer`` cross the
  bank row three times, and no step of the flow yet places their logic on
  one side; the global-route estimates read them about 210 ps
  optimistic.
- Flat timing, scan shift, the clock targets, the bank budgets and the IR
  split have not run on a top with the RTL of commit ``8aed886``.
- The north strip's clock feed was not changed.
