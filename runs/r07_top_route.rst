.. ===========================================================================
.. r07_top_route.rst: top clock tree, routing and first sign-off
.. ===========================================================================

==========================================
R07 to R10 Top clock tree and routing
==========================================

1 Runs
======

The top was taken from synthesis to GDS on the RTL with the P1 to P4 rules
(commit ``1d251f4``) and the views of the routed bank of run R06, six
threads, with ``make final-lsu_cluster``. Four trial runs on the earlier
RTL and the views of the R03 bank went first, in a separate build folder,
to find the faults of the top's clock tree and routing. Each fault below
stopped a run, and its fix went into the next.

===== ========================= ================================================
Run   Stopped at                Fault and fix
===== ========================= ================================================
T1    global route, pin access  DRT-0073 on ``al_late`` of six banks: the banks
                                stood 18 nm off the top's M5 track grid. Bank
                                origins are now a whole number of M5 pitches
                                and sites from the die origin.
T2    global placement          RSZ-2008 on the free scan enable net of 4,190
                                loads. The top keeps ``scan_en`` constant until
                                repair_design after global placement.
T3    global route              139 overflows after 30 rounds, all next to the
                                north pins, 130 of 1,213 edge pins under M7
                                straps. Pin placement excludes the straps.
T4    global route              Overflow as in T3.
R08   global route (stopped)    A 70 um spine left the same overflow next to
                                the north and south pins and none inside the
                                spine.
R10   global route repair       Strips of 12 um between the die edge and the
                                banks and a 55 um spine: global routing ended
                                without overflow. Hold repair at global route
                                then stalled at -162 ps after 570 rounds.
R10b  final                     No repair at global route; bounded repair in
                                the ECO stage on the routed wires.
===== ========================= ================================================

R07 was the first run on the final RTL, with the T3 fixes, and was stopped
in global routing when T4 had shown that pin placement alone did not cure
the overflow.

2 Floorplan
===========

The overflow of T3, T4 and R08 lay in the 4 um strips between the die edge
and the banks. The banks take M1 to M6 and M7 runs north to south, so the
strips are the only horizontal tracks outside the spine, and every north
or south pin whose logic lies at another x moves along its strip. The spine
itself carried almost no overflow at 50 um and none at 70 um. The strips are
now 12 um and the spine 55 um, which gives an outline of 594.162 x
258.900 um (ratio 2.30). Global routing of R10 ended without overflow after
11 extra rounds, with M2 at 27.8%, M4 at 29.3%, M6 at 23.5% and M7 at 3.8%
of their tracks.

The placed top of R10 is shown below, drawn from its global-route
database (``make images-final`` draws the final ones). Part of the issue
lanes' logic lies in the north strip, under the issue pins.

.. image:: ../doc/images/lsu_cluster_global_route.png

3 Clock tree
============

The top tree is built from ``clk`` with BUFx12 buffers, level balancing of
the 27 gated subtrees and the bank clock pins as macro sinks, whose insertion
the tree builder takes from the bank's Liberty view (189 ps at SS). After
the tree of R10, at SS:

============================== ==================
Item                           Value
============================== ==================
Register insertion, min to max 400 to 656 ps
Register skew                  256 ps
Setup WNS after repair         -61.2 ps
Hold WNS after repair          +16.0 ps (SS), +11.5 ps (FF)
============================== ==================

The skew comes from the gated subtrees: 60% of the top's flops sit behind
one of 27 clock gates, whose subtrees span the spine, and the registers
behind them are clocked about 200 ps after the free ones. Level balancing
brought the skew from 236 to 203 ps in a trial but not further. The four
setup misses after the tree are scan paths from ``scan_in`` ports, timed in
functional mode: each chain's first flop was picked near its port, but the
port net still ran through the repeaters that timing-driven placement had
put towards the bank, out to the west end and back (section 5).

4 Results
=========

The table lists the flow's own figures at each stage of R10 and R10b, from
``build/flow/lsu_cluster/reports``. Up to global route they rest on
estimated wires.

============ ======== ======= ========= ========= ========= =========
Stage        Cells    Util    Setup SS  Setup FF  Hold SS   Hold FF
                      (%)     (ps)      (ps)      (ps)      (ps)
============ ======== ======= ========= ========= ========= =========
place        28,183   67.5    -161.9    +64.5     +10.4     -1.9
clock tree   33,143   67.9    -61.2     +73.1     +16.0     +11.5
global route 33,143   67.9    -336.1    -26.7     -114.3    -199.4
============ ======== ======= ========= ========= ========= =========

Utilization counts the banks. At global route the registers' insertion
spread from 414 to 766 ps at SS (352 ps of skew), against 400 to 656 ps
with the placement estimate after the tree, so setup and hold slacks fell
by up to 275 and 215 ps between the two stages. The worst setup paths run
from the ``is0_`` inputs into lane 0's issue registers, which are clocked
early, and the worst hold paths from those issue registers into the lane's
skid registers, which are clocked late. Detailed routing began with 16,311
violations after its first pass.

Detailed routing began with 16,311 violations after its first pass and ended
with none after three optimization rounds and the stubborn-tile rounds (16,311,
3,315, 2,449, then under 800, then 0), in 82 minutes on six threads with a
peak of 16.5 GB. With the wires extracted by the flow, the top misses setup
by 439.4 ps at SS (TNS -10,332 ps) and meets it by 4.3 ps at FF, and misses
hold by 113.3 ps at SS and 197.0 ps at FF. These misses have the causes of
the global-route ones above. The final stage wrote the GDS, and the flow's
own static drop analysis, fed over every top strap, read 1.99% on VDD.

============ ======== ========= ========= ========= ========= =======
Stage        Cells    Setup SS  Setup FF  Hold SS   Hold FF   Markers
                      (ps)      (ps)      (ps)      (ps)
============ ======== ========= ========= ========= ========= =======
route        33,143   -439.4    +4.3      -113.3    -197.0    0
============ ======== ========= ========= ========= ========= =======

5 Checks on the routed top
==========================

The timing group of the sign-off command (``signoff run
signoff/lsu_cluster.toml --only timing``) and the own scan shift simulation
ran on the routed top. The results are listed below.

============================ =================================================
Check                        Result
============================ =================================================
Setup, func, SS              -431.9 ps, 88 of 10,809 endpoints, TNS -9.7 ns
Setup, func, TT              -47.3 ps, 8 endpoints
Hold, func and shift, FF     -197.0 ps, 582 endpoints, TNS -14.9 ns
Pulse width, SS              -44.5 ps on 6 skid-register clock pins
Slew, SS                     1,316 pins over 320 ps, worst 1.43 ns at input
                             port buffers
Capacitance                  84 pins over, all hold buffers
Port-register skew           175 to 202 ps against 62.5 ps, about 275 of
                             1,627 port registers
Clock-pin slew, TT           630.6 ps on 84 of 4,216 clock pins (lane skid
                             registers), against 60 ps
Parasitics, corners, sdc,    pass
constrained, exceptions
Scan shift simulation        33 chains, 26,459 flops with the eight bank
                             copies, every bit at its length: pass
============================ =================================================

The lane skid registers' clock pins see 630 ps of slew at TT, so the gated
net behind each lane's skid gate is driven without a tree of its own; that
gives the pulse-width misses too, and it is to be read first in the next
top run. The slew and capacitance misses of the data nets follow from the
missing repair at global route: the flow's repair of slew and capacitance runs there, and at the
input port buffers the wires from the north and south pins run 90 um over
the banks.

6 Open
======

* The top tree: the gated subtrees must be balanced against the free
  registers before the top can meet timing. Each clock gate's clock pin is
  to hang higher in the tree by the insertion of its subtree, or the gates
  are to be cloned per leaf region. Neither was run.
* The top has no ECO stage until its tree is rebuilt, because no repair on
  the routed database mends a skew of 350 ps.
* The scan ports' repeaters (section 3): ``flow/lsu_cluster/place.tcl`` is
  to remove the repeaters on the old port-to-bank net when the chain is
  stitched. That change is not in the flow yet.
* The top's full sign-off run, flat timing, port-register clocks, bank
  latency targets and bank budgets on the routed top were not run in this
  session; section 5 lists what was.
* Slew and capacitance repair after global routing: the top skips the
  whole repair there, which removed the stalled hold repair but also the
  slew repair.
