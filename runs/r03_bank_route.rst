.. ===========================================================================
.. r03_bank_route.rst: bank clock tree, global and detailed route
.. ===========================================================================

==============================================
R03 Bank clock tree and routing
==============================================

1 Runs
======

The bank was taken from its placed database (RTL of commit b3730f3,
``QUEUE_ENTRIES`` 26) through clock tree synthesis, global routing and
detailed routing with the flow of this repository, six threads. Each stage
saves its database and reruns when the content of its inputs changes. The
commands were::

   make route-lsu_bank NUM_CORES=6
   make final-lsu_bank NUM_CORES=6

Three attempts were made. The first built the tree and routed globally
without overflow, then stopped in detailed routing. The second changed the
macro row and was stopped during global routing because two SRAMs shared
one clock leaf. The third carries both fixes and reached a routed database with no
router markers, fill and GDS (``6_final.odb``, ``6_final.gds``). It misses
setup at SS by 77.5 ps once the wires are extracted (section 5).

2 Clock tree
============

The tree is built from the bank clock pin with BUFx12 (LVT) buffers only,
with the clock wires estimated on M5 (set_wire_rc -clock -layer M5), because
the platform's clock estimate of 51 ohm/um lies far above the M4 to M6 layers
that the router gives the tree. The SRAM clock pins are taken off the clock
net before the tree is built and put on the leaf net whose buffer is nearest
afterwards, with at most one SRAM on a leaf. The constraints are then read
again with the tree built, so that the port budgets count from the registers'
mean clock arrival, and setup and hold are repaired at both corners with a
hold margin of 15 ps. The HB delay cells are allowed for hold repair only.

The tree of the third attempt is summarized below, from the flow's report
after the repair with placement estimates. Latency is counted from the bank
clock pin.

=================================== ============ ============
Item                                Slow (SS)    Fast (FF)
=================================== ============ ============
Clock buffers, levels               301, 5       301, 5
Earliest register                   170.7 ps     99.6 ps
Latest sink (``u_payload1`` rclk)   249.0 ps     149.1 ps
Spread of all sinks                 78.3 ps      49.5 ps
Setup WNS, TNS                      +3.3, 0 ps   +180.1, 0 ps
Hold WNS                            +39.0 ps     +15.0 ps
=================================== ============ ============

The latest sinks are the SRAM clock pins. Each of them loads its leaf with
25 fF, about fifty register clock pins, so the SRAMs are clocked up to 78 ps
after the earliest register and about 40 ps after the registers' mean. The read paths have over 700 ps of slack,
and the SRAM inputs gain setup, but hold on the SRAM inputs is longer by the
same amount. Hold repair found 1,211 endpoints below the margin and inserted
1,218 buffers. The worst endpoint that its log names at each step was a scan
input in 97 of 123 steps, a short hop from one flop's QN to the next flop's
SI, and an SRAM input in 3.

In the second attempt the nearest-leaf rule put both payload SRAMs, four
clock pins and 100 fF, on one leaf (``clknet_leaf_246_clk``). Their clock
arrived at 270 ps, 100 ps after the earliest register. The rule now passes
over a leaf that already feeds another SRAM, which brought that arrival back
to 249 ps.

The worst setup path after the tree runs from the input ``cf_inject_en`` to
its register. The bank constrains every input with a minimum delay of 0 ps,
so hold repair put two HB4 cells (about 107 ps each at SS) on this short path,
and they take most of its setup slack::

   875.00 1083.18 v input external delay
   106.34 1191.14 v hold4619/Y (HB4xp67_ASAP7_75t_R)
   107.99 1357.33 v hold4620/Y (HB4xp67_ASAP7_75t_R)
                   19.43   slack (MET)

3 Global route
==============

Global routing of M2 to M6 with the platform's layer adjustment (0.25) ended
without overflow in both routed attempts, after 5 and 11 of the router's
extra iterations. The intermediate congestion reports show single gcells
over capacity by one track at the mouth of the channel between data SRAMs 0
and 1 (y = 35 um, nets of ``g_data[0]`` and ``g_data[1]`` addresses and read
data), which the router resolved. The layer adjustment was therefore left
alone. The final table of the third attempt was::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              233667        105466           45.14%             0 /  0 /  0
   M3              311336        129610           41.63%             0 /  0 /  0
   M4              240303         86707           36.08%             0 /  0 /  0
   M5              267221         46591           17.44%             0 /  0 /  0
   M6              200160         53831           26.89%             0 /  0 /  0
   Total          1252687        422205           33.70%             0 /  0 /  0

Repair at global route added 87 cells. Setup at SS after global route with
estimated parasitics is +1.7 ps, and hold is +40.3 ps at SS and +15.0 ps at
FF.

4 Detailed route, first attempt
===============================

The first detailed route stopped after 4 minutes 36 seconds in its first
iteration::

   [WARNING DRT-0418] Term g_data\[0\].u_data.u_macro/rd_out[0] has no pins on routing grid
   [ERROR DRT-0255] Maze Route cannot find path of net check_row\[12\] in worker of routeBox ( 119700 0 ) ( 123690 3990 ).
   Failed to find a path between pin g_data\[2\].u_data.u_macro/rd_out[11] and source aps:
   ( 616 330 3 ) (Idx) / ( 91770 3516 ) (coords)

DRT-0418 was given for every SRAM pin (1,001 warnings), and the eleven
DRT-0255 errors lay in the two narrowest pin channels, in front of
``g_data[2]`` (8 um channel) and of the check SRAM (6 um channel). Every
failing entry point was on M4 within 1.2 um of the pins. The SRAM pins are
24 nm squares on M4 whose centres lie at 0.012 um plus a multiple of
0.048 um above the macro origin, and the M4 tracks lie at the same offset
from the die origin. The macro row sat on the core edge at y = 0.270 um, which
put every pin 30 nm off its track, so that each pin needed an off-track
access that blocks two tracks.

The macro row script now moves each macro from the core edge to the next
position at which its pins lie on the M4 tracks, found from the track grid
and the first signal pin of the macro. The row moved up by 18 nm, to
y = 0.288 um. The DRT-0418 warnings were gone in the third attempt, and
its first iteration completed.

5 Detailed route and extraction
===============================

The third detailed route converged in five iterations (11,451, 2,740, 2,436,
104 and 0 violations) and ended with no marker in ``5_route_drc.rpt``. The
command took 36.7 minutes on six threads (43.3 minutes for the step with pin
access and database writing, 11.3 GB peak). The antenna check found
nothing, as ASAP7 has no antenna rules. Fill, the final report and the GDS
merge took 2.7 minutes. The merge left the three SRAM cells empty, as
``GDS_ALLOW_EMPTY`` allows.

With parasitics extracted from the routed wires (``extract_parasitics`` with
the platform's rules, read for each corner), setup at SS fell from +1.7 ps at
global route to -77.5 ps, with a TNS of -1,638 ps over 52 endpoints. Every
failing endpoint lies in the pick loop, from the operand and slot registers
through the pick to the SRAM address and enable pins and the read registers.
The same endpoints read as follows at the two stages:

======================================= ============ ============
Endpoint                                Global route Extracted
======================================= ============ ============
``u_payload0.u_macro/raddr_in[4]``      +2.4 ps      -77.5 ps
``g_data[0].u_data.u_macro/addr_in[6]`` +2.4 ps      -76.0 ps
``u_result.read_set_q[5]``              +12.2 ps     -57.6 ps
``u_check.u_macro/raddr_in[4]``         +35.4 ps     -36.2 ps
``u_result.read_data_q``                +29.9 ps     -27.8 ps
======================================= ============ ============

The worst path has 23 cells, and the extracted loads leave several small
drivers with slow edges, for example::

   Fanout  Cap   Slew   Delay   Time
     3    20.00 132.14  71.86  803.71 ^ place3084/Y (BUFx2_ASAP7_75t_L)
     1    19.66 167.06 106.49  972.31 v _25072_/Y (OR4x1_ASAP7_75t_SL)
                               -77.52   slack (VIOLATED)

The global route estimate therefore reads the pick loop 60 to 80 ps
optimistic against extraction, and the repair after the tree and at global
route stopped at zero slack. Hold held with extracted wires: +36.2 ps at SS
and +9.6 ps at FF, of the 15 ps margin given to the repair.

6 Results
=========

The figures of each stage are listed below, from the flow's reports. Setup
and hold slacks include OCV and uncertainty. Up to global route they rest on
estimated parasitics, and after detailed route on extracted ones.

========== ============ ======== ======= ======= ======= ======= ======== ========
Attempt    Stage        Cells    Util    Setup   Setup   Hold    Hold     Other
                                 (%)     SS (ps) FF (ps) SS (ps) FF (ps)
========== ============ ======== ======= ======= ======= ======= ======== ========
R02        place        20,714   51.0    +71.9   +195.9  +3.9    -6.7     ideal clock
1          cts          22,513   52.8    +19.4   +177.3  +18.9   +15.0    1,055 hold buffers
1          grt          22,561   52.8    +2.8    +171.7  +40.2   +15.0    overflow 0
1          route        --       --      --      --      --      --       DRT-0255, stopped
3          place        20,613   51.0    +74.4   +201.6  +5.3    -3.4     ideal clock
3          cts          22,337   52.6    +3.3    +180.1  +39.0   +15.0    1,218 hold buffers
3          grt          22,424   52.7    +1.7    +166.4  +40.3   +15.0    overflow 0
3          route        22,424   52.7    -77.5   +152.9  +36.2   +9.6     0 markers
3          final        22,424   52.7    -77.5   +152.9  +36.2   +9.6     GDS written
========== ============ ======== ======= ======= ======= ======= ======== ========

Setup TNS was 0 at every stage up to global route, and -1,638 ps at SS after
detailed route. The tree took 1 minute, global routing 4.8 minutes (74 s of
it pin access) and detailed routing 43.3 minutes.

7 Next run
==========

The repair after the tree and at global route is to be given a setup margin
(``SETUP_SLACK_MARGIN``) of 80 ps, the largest gap measured above between the
global route estimate and extraction on one endpoint, so that the pick loop
leaves global route with room for the extracted wires. If the repair cannot
reach that margin, a repair round on the routed database with extracted
parasitics and an incremental route follows. Neither was run.

8 Not run or unchecked
======================

The bank clock pin latency target of the top level, the bank abstract from
the routed bank and every top-level stage after placement were not run, and
``signoff run`` was not run on the routed bank. The SRAM views are typical
only, so every slack that involves an SRAM is an estimate. ASAP7 has no
antenna rules, so the antenna check cannot find anything. Register skew on
port paths was not measured on its own, and the clock figures above count
the SRAM clock pins among the sinks. The flow's own static drop analysis in
the final report, with its default activity and without the specification's
macro power, read a worst case of 5.4% on VDD and 6.3% on VSS, against the
specification's 1.0% for the bank. That figure was not examined further.
