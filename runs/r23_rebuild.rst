.. ===========================================================================
.. r23_rebuild.rst: rebuild on a new machine, top repair at global route
.. ===========================================================================

=====================================================================
R23 Rebuild of both levels and the top's hold repair at global route
=====================================================================

Run R23 rebuilds both levels from an empty build folder on a new machine,
with the bank port budgets split by bus as in run R22. The earlier build
folders were not on this machine, so the R22 top, which stood in its first
ECO round, could not be continued. This record covers the ECO round's list
of barred cells, the cause of the R22 top's hold misses at global route,
and the top's new repair at that stage.

1 Bank
======

The bank's stages through routing repeat run R22 figure for figure (tree
stage +81.4 ps of setup at SS and -23.8 ps of hold at FF, global route
-32.8 ps and -10.9 ps, route -52.8 ps and -10.4 ps), so the flow repeats
on this machine at six threads.

The ECO round (flow/lib/eco.tcl) loaded the routed database without the
flow's list of barred cells, and the R20 top held 73 scan flops at drives
x2 to x4 from it. The list is now set after loading (commit ``7c4007f``).
With every scan flop barred as well, the bank's round repaired setup to
+10.5 ps on the route stage's extraction, and after its router and a new
extraction the bank read -2.9 ps at SS:

.. code-block:: text

     6   25.01  315.32  190.00  408.62 ^ u_queue.now_q[18]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...
     1   16.48   99.82   54.69 1380.75 ^ _33932_/Y (OA21x2_ASAP7_75t_SL)
                 82.29   17.38 1398.13 ^ u_payload0.u_macro/raddr_in[4] (fakeregfile_32x46)
                                 -2.86   slack (VIOLATED)

The queue register drives 25 fF at 315 ps of slew, and a stronger drive of
the same scan flop is what the repair took in run R22. The platform bars
``SDF*`` so that synthesis and repair never add a scan flop of their own,
and sizing an existing one keeps its function and scan chain. The round
therefore frees the scan flops for sizing after setting the list (commit
``5462133``). The bank then repeats R22: setup +13.8 ps on the round's
estimate and +13.0 ps after extraction, hold +9.5 ps at FF, 217 delay
cells in front of the allocation registers and outputs.

``make port-clocks-lsu_bank`` on the final bank gives every bus the same
worst slack as in run R22 at both corners (``al_`` +27.8 ps of setup at SS
and +16.7 ps of hold at FF, every bus at least 15 ps).

The sign-off command ended **SIGNOFF PASS** on the R23 bank with 29
checks (release bars not asked), among them lock, slack, clocks, IR, DRC,
LVS and mutants.

2 Cause of the R22 top's hold misses
====================================

A probe top (same commit, built on the first R23 bank views, which differ
from the final ones by 0.02 ps in the clock insertion) was taken from its
tree stage through a global route with no repair at all, and timed on the
global-route wires. The top's input delays count from the clock arrival
at one register near the mean (``u_regs.count[128]``), as the constraints
ask:

=========================== =========== ===========
Clock arrival (ps)          SS          FF
=========================== =========== ===========
Mean of the registers       570.6       357.2
Reference register          553.8       343.9
Registers, 10th percentile  553.0       338.4
Registers, median           567.4       351.0
Registers, 90th percentile  591.8       388.2
Registers, latest           660.7       445.8
=========================== =========== ===========

Hold was -68.6 ps at FF on 191 endpoints under 0 ps, 149 of them from
input ports: 106 lane skid registers, 38 slot-history registers and 21 of
the write station's fill data. The worst path is short (an input buffer
and one HB4 cell from ``is1_dst[5]``), and its register is clocked late:

.. code-block:: text

     7   60.2   12.1   18.9  304.0 ^ wire25400/Y (BUFx16f_ASAP7_75t_SL)
     1    1.6   18.4  149.0  453.0 ^ clkpad_cts1_clkbuf_leaf_5_clk_regs_0/Y (BUFx12_ASAP7_75t_L)
    15   11.4   11.5   20.0  473.0 ^ clkbuf_leaf_5_clk_regs/Y (BUFx12_ASAP7_75t_L)
                11.9    1.3  474.3 ^ u_slot_control.dst_history[61]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              -68.6   slack (VIOLATED)

The repeater ``wire25400`` stands in the spine (252.8, 150.9 um) and feeds
seven leaves, six of them in the north strip at y = 244 to 248 um, across
the north bank row. Its global route runs east on M4 to the channel at x = 306 um, north
on M5 through the channel and back west on M4, about 206 um of the two
lower clock layers for a 95 um offset. The tree stage's trial route
already read these leaves late (up to 715.6 ps at SS against a target of
600.3 ps), and padding only delays early leaves, so they stay late.

The R23 top's own tree-stage database, routed and timed the same way,
shows a smaller tail (at FF median 355.3 ps, 90th percentile 381.3 ps,
latest 408.1 ps) and 182 endpoints under 0 ps, worst -37.5 ps from
``is1_op[1]`` into ``g_lane[1].u_lane.skid_load[1]`` behind a 102.9 ps
stage into ``clkbuf_leaf_1_clk``. The global route of its stage takes three
clock nets across the north bank row, all on M5 in the channels (at
x = 157.9, 305.5 and 315.2 um). A probe with every clock net held to M6 and
M7 did not converge: the router was still removing overflow after 20
minutes, with the wider rule of one clock net dropped, and was stopped.

The hold that the global-route stage repairs is therefore real skew between
the north strip and the reference register. The stock hold pass put its
buffers at the driver of each net, which for a lane input is the port or
the input buffer ahead of a wire to every lane, and cost the R22 top its
setup.

3 Fix
=====

The top's global-route stage now runs its timing repair for setup alone
and then puts a delay cell in front of each endpoint pin that is short of
15 ps of hold, as the ECO round of the bank does (flow/lib/hold_mend.tcl,
shared with flow/lib/eco.tcl), as long as the endpoint keeps the stage's
50 ps of setup margin and with two cells at most. The cell sits on the
register's own pin, so that no other sink of the port slows down
(flow/lsu_cluster/grt_repair.tcl, commit ``ab15ba1``).

The stage's own reports (setup at SS and hold at FF on global-route
wires):

============ ======== ======== ======== ======== ========= ========= ========
Stage        Cells    Cells    Setup    Setup    Hold      Hold      Delay
             R22      R23      R22 (ps) R23 (ps) R22 (ps)  R23 (ps)  cells
                                                                     added
============ ======== ======== ======== ======== ========= ========= ========
clock tree   35,826   35,928   +26.4    +33.1    -5.2      -13.4     --
global route 39,560   38,479   -618.0   +39.7    -33.2     +11.1     749
============ ======== ======== ======== ======== ========= ========= ========

The stage's setup repair ended at +40.0 ps (198 cells resized, 60
buffers), the mend put 749 delay cells in front of endpoints and left none
under 15 ps, and the global route has no overflow. The probe top went the
same way with its own tree (setup +32.3 ps, hold -22.7 ps at FF, 700 delay
cells, nine slot-history endpoints left short after two cells each).

The R23 top's routing was stopped in its detailed route for the change
of section 4, so it has no routed figures.

4 Clock feeds on M7: resistance-aware global routing (run R24)
==============================================================

The global router has a resistance-aware mode, which the stock settings
leave off. The same tree-stage database of the R23 top was routed and timed as in
section 2 with the mode on. The three clock nets across the north bank row
then cross on M7 over the banks, at the same places, and the router still
ends without overflow:

============================== ============== ================
Before any repair, R23 tree    Stock route    Resistance-aware
============================== ============== ================
Setup at SS (ps)               -315.0         -33.8
Hold at FF (ps)                -37.5          -5.8
Endpoints under 0 ps of hold   182            19
FF arrival, 10th percentile    343.0          312.0
FF arrival, median             355.3          322.7
FF arrival, latest             408.1          340.8
Crossings of the north row     3 on M5        3 on M7
Nets across a bank row         522            565
of them on M7                  94             174
============================== ============== ================

Setup before repair gains as well. The top therefore routed
resistance-aware at global route and in the tree stage's trial route, so
that the trial's padding saw the wires that the stage would route (commit
``058888a``), in run R24, which takes the R23 bank and rebuilds the top
from its tree stage.

The tree stage's trial route, now resistance-aware, read the leaves from
522.7 to 586.8 ps at SS and padded 132 of them to 559.2 ps (R23: 559.2 to
692.8 ps, 252 leaves to 608.9 ps). The stage ended at +32.7 ps of setup at
SS and +0.8 ps of hold at FF on estimates (R23: +33.1 ps and -13.4 ps).

The global-route stage of R24 routed without overflow, but its net repair
stopped inside the incremental reroute that follows each change:

.. code-block:: text

   [ERROR GRT-0183] Net net19175: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

The stage had passed the mode to every incremental route. A second try
took the mode for the first route alone and turned it off after it (commit
``ebbc33b``), and stopped with the same message on the same net at the
same point of the repair. The fault lies in the router's incremental
reroute of a resistance-aware route, which the project cannot change, so
the mode was taken out again (commit ``41d443e``) and the top returns to
the flow of run R23. The late north-strip leaves stay, covered by the
global-route stage's delay cells and the ECO rounds' padding.

5 Not done in these runs
========================

- The top was rebuilt from its tree stage with the flow of run R23 after
  R24 stopped. Its tree and global-route stage reports equal R23's (the
  flow repeats at six threads); its routing and ECO rounds had not
  finished at the end of this session, and sign-off of the top has not
  run on R23 or R24.
- Resistance-aware global routing for the top needs an OpenROAD build
  whose incremental reroute does not stop with GRT-0183, or a repair that
  routes its changes afresh. The README lists it among the open items.
- A planned clock branch for the north strip (on the upper layers, or fed
  from a channel) was not tried.
