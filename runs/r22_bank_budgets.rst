.. ===========================================================================
.. r22_bank_budgets.rst: bank port budgets split by bus, bank rebuilt
.. ===========================================================================

====================================================
R22 Bank port budgets by bus and the rebuilt bank
====================================================

Run R22 rebuilds both levels from a clean checkout of the project with the
bank port budgets split by bus (Ambergris-LSU bank port budgets, sections 1
and 2.2), in a build folder of its own. This record covers the cause, the
new split, the bank of run R22 and the check of the split on the routed top
of run R20. The top of run R22 is recorded in runs/README.rst when it has
run.

1 Cause
=======

Under the first split (875 ps of top part and 0 ps at least on every bus)
``make budgets`` failed on the routed top of run R20 on 12 sides at SS and
4 at FF: ``al_`` up to 970.1 ps (``u_bank7/al_line[11]``), ``el_valid``
971.4 ps (``u_bank5``), ``rt_lane0[1]`` 906.8 ps (``u_bank0``), and at FF
``rd_data1[5]`` -20.9 ps and ``pk_pair`` -1.5 ps. Every other bus kept at
least 67 ps under 875 ps. The three long buses cross the die from one end
of the spine (bank port budgets, section 2.1), and the first split was a
uniform estimate made before layout, while the Ambergris-LSU design plan,
section 9, derives the budgets from the worst of the eight placed contexts.

The bank side of the allocation bus was read on the routed bank of run R19
with the bank's constraints and extracted parasitics, one timing session a
corner. Its worst input, ``al_line[23]``, passes a hold buffer (HB4xp67) at
the pin that takes 138.8 ps at SS behind the constraints' BUFx4, and the
same path keeps 49.6 ps of hold slack at FF against a 10 ps hold
uncertainty. The hold repair had spent most of the bank part on hold delay
that the path did not need, because nothing bounded the setup side of the
allocation pins beyond 375 ps.

2 Fix
=====

2.1 Split by bus
----------------

The bank's functional constraints and its sign-off configuration give the
three long buses a larger top part, and every output a minimum of -30 ps
(the bank promises that its outputs change no earlier than 30 ps after its
mean clock arrival). Named entries of the sign-off configuration may only
tighten the entry ``"*"`` for the bank, which these do. Commit ``46a0013``.

=================== ============ ============ ============== ==================
Bus                 R20 top part New top part Margin to R20  Bank of run R19
                    (ps)         (ps)         (ps)           under the new
                                                             split (ps)
=================== ============ ============ ============== ==================
``al_`` max, SS     970.1        1,000        29.9           -25.1
``el_`` max, SS     971.4        1,000        28.6           +82.5
``rt_`` max, SS     906.8        925          18.2           +28.1
outputs min, FF     -20.9        -30          9.1            +10.4
=================== ============ ============ ============== ==================

The last column is the worst slack of that bus in the routed bank of run
R19, timed with the new constraints before any rebuild. The allocation
inputs miss by 25.1 ps, so the bank is rebuilt.

``make budgets`` reads every entry of the bank's sign-off configuration
through ``scripts/budget_table.py`` and judges each pin against the
entries whose pattern matches its name (commit ``4e8dd7f``). On the routed
top of run R20 it passes at SS and FF with the new split; the least margins
are 29.9 ps on ``al_``, 28.6 ps on ``el_`` and 18.2 ps on ``rt_`` at SS,
and 9.1 ps on ``rd_data1[5]`` of ``u_bank5`` at FF. ``make budgets-bad``
fails the made-up tables as it should: 500 ps after each output and 200 ps
at least (every bank), 600 ps before each input beside a named entry of
1,200 ps for ``al_`` (14 misses, none on ``al_`` or an output), and a named
entry that loosens ``"*"``.

2.2 The bank's hold repair on the allocation inputs
---------------------------------------------------

The first bank of run R22 (flow of commit ``46a0013``) showed how the stages
treat the smaller setup side. The tree stage repairs hold with 80 ps of
setup margin, so it put nothing on the allocation inputs (hold -23.8 ps at
FF after the stage, against -2.4 ps in run R19). The repair at global
routing added 280 delay buffers (BUFx2, the HB cells being barred outside
the tree stage's hold pass) and stopped at -10.9 ps, and the stage's report
read -32.8 ps of setup at SS on the payload register files' read address
(R19: +80.4 ps) after its last incremental route. The route stage read
-52.8 ps and -10.4 ps. In the ECO round, sizing brought setup back to
+13.8 ps, but ``repair_timing -hold`` inserted nothing on the allocation
inputs, although those paths kept 110 ps of setup at SS; it inserts there
only with ``-allow_setup_violations``, and then HB4xp67 cells.

The ECO round (flow/lib/eco.tcl) therefore has a step, on where a level sets
``ECO_HOLD_MEND`` (the bank), that puts a delay cell in front of each
endpoint that the repair leaves under its margin, with ``insert_buffer``:
the smallest of HB1xp67 to HB4xp67 that covers the margin, a larger one if
not, as long as the endpoint keeps the setup margin, and two at most
(commit ``8df8cc6``). Paths from an input port and to an output port keep
20 ps (``ECO_HOLD_PORT_MARGIN``), since ``make clock-targets`` asks 15 ps
of the bank's port hold slack and extraction read the allocation inputs
3.4 ps worse than the round's own figure on the first try (11.5 ps against
8.1 ps); the rest keep the round's 10 ps (commit ``5bbebf7``). A try with a
round margin of 20 ps for every path added 1,140 cells and touched 2,313
nets, and was stopped.

3 Result
========

The bank of run R22 (flow of commit ``5bbebf7``) against the bank of run
R19, from each stage's own report (setup at SS, hold at FF):

============ ======== ======== ======== ======== ========= ========= ======== ========
Stage        Cells    Cells    Setup    Setup    Hold      Hold      Hold     Hold
             R19      R22      R19 (ps) R22 (ps) R19 (ps)  R22 (ps)  buffers  buffers
                                                                     R19      R22
============ ======== ======== ======== ======== ========= ========= ======== ========
clock tree   21,924   21,671   +81.9    +81.4    -2.4      -23.8     1,161    989
global route 22,009   22,107   +80.4    -32.8    +15.0     -10.9     1,226    1,269
route        22,009   22,107   +46.2    -52.8    +12.0     -10.4     1,226    1,269
final        22,009   22,325   +46.2    +13.0    +12.0     +9.5      1,226    1,270
============ ======== ======== ======== ======== ========= ========= ======== ========

The ECO round resized 10 cells and added 218 (217 delay cells and one
repair buffer), touched 480 nets and left no router marker; two endpoints
stayed under the port margin. The stage report counts only cells named
``hold*`` as hold buffers, so the 217 delay cells of the round (named
``eco_hold*``) are not in the last column. Utilization is 52.9% (R19:
52.7%).

The bank's port paths under the new split, from ``make
port-clocks-lsu_bank`` on the final database and its extraction (worst
slack of each bus in ps):

===== ====== ========== ========== ========== ==========
Bus   Dir    Setup SS   Setup SS   Hold FF    Hold FF
             R19        R22        R19        R22
===== ====== ========== ========== ========== ==========
al    in     -25.1      +27.8      +17.9      +16.7
tw    in     +93.3      +123.0     +22.8      +18.9
gr    in     +105.5     +128.1     +19.7      +18.6
fl    in     +86.6      +88.0      +32.6      +32.2
st    in     +83.6      +88.9      +17.5      +17.5
cf    in     +106.2     +103.8     +26.0      +30.4
el    out    +82.5      +32.3      +11.2      +31.2
ev    out    +198.9     +104.2     +12.5      +43.6
pk    out    +176.1     +145.3     +15.6      +23.4
rd    out    +147.1     +86.7      +10.4      +23.4
rt    out    +28.1      +80.1      +13.8      +23.3
===== ====== ========== ========== ========== ==========

The R19 column is that bank timed with the new constraints. Every bus of
the R22 bank keeps at least 15 ps at both corners. The bank's tree changed
with the rebuild: its port registers' mean insertion is 209.0 ps at SS and
124.7 ps at FF (R19: 194.4 ps and 114.9 ps), with a spread of 18.1 ps and
12.9 ps (R19: 35.1 ps and 25.5 ps), so the top's latency targets for the
bank clock pins move by 14.6 ps and 9.8 ps.

.. image:: ../doc/images/lsu_bank_routed_r22.png

*The bank of run R22 after routing and its ECO round, written by
flow/lib/image.tcl as ``make images-final`` runs it: the same floorplan as
run R19, the SRAMs along the south edge and the pin edge at the top.*

4 The top of run R22 so far
===========================

The top of run R22 (same checkout, flow of commit ``5bbebf7``) was built on
the R22 bank's views up to its first ECO round in this session. It came out
far from R19's top, from each stage's own report:

============ ======== ======== ======== ======== ========= =========
Stage        Cells    Cells    Setup    Setup    Hold      Hold
             R19      R22      R19 (ps) R22 (ps) R19 (ps)  R22 (ps)
============ ======== ======== ======== ======== ========= =========
clock tree   35,223   35,826   +23.8    +26.4    +0.9      -5.2
global route 38,993   39,560   +6.6     -618.0   +3.5      -33.2
route        38,993   39,560   -1.4     -496.3   -6.9      -47.8
============ ======== ======== ======== ======== ========= =========

The global-route stage's hold pass differs. In R19 it found 914 endpoints,
could not repair them within its margin and kept 9 hold buffers; in R22 it
found 789 and inserted 1,825, reaching +15.0 ps of hold on its estimates.
Some of them stand at top input ports ahead of long wires: on the worst
path, from ``is0_op[0]`` into ``g_lane[0].u_lane.issue_load[0]``, the hold
buffer ``hold28199`` (BUFx2) drives 79.9 fF at 362.8 ps of slew, and the
wire buffer after it takes 867.0 ps. The tree stage's bank-pin goal moved
from 357.2 ps to 337.7 ps at SS with the rebuilt bank's larger insertion,
and the first ECO round's leaf target from 583.4 ps to 633.9 ps, with 1,092
padding buffers (R19: 342). The first ECO round was running when the
session ended, and whether the ECO rounds recover this top is not known.

An experiment outside the flow ran the same global-route stage on the R22
top's tree-stage database with its repair made setup-only (a hook that adds
``-setup`` to the stage's repair call, four threads, in a folder of its
own): setup +10.1 ps at SS, no overflow, and hold -118.2 ps at SS and
-129.2 ps at FF, on the top's own input-port paths (worst from
``is2_dst[0]`` into ``u_slot_control.dst_history[112]``). So the hold that
the stock pass repaired is real on global-route wires; the pass repairs it
with buffers at the input ports, ahead of the long wires, which costs the
setup. The next step is to repair those paths in front of the capturing
registers instead, as the bank's ECO round now does, and to restart the
top from its global-route stage.

5 Weaknesses
============

- The global-route stage of the bank now ends with -32.8 ps of setup on
  the payload register files' read address, which the ECO round mends by
  sizing. The cause was not found: the stage's setup repair reached
  +80.4 ps before its hold pass, which added 280 buffers on the allocation
  inputs and left them short. A later change to the bank could leave the
  ECO round more to repair than sizing gives.
- The bank's internal setup margin at sign-off falls from +46.2 ps to
  +13.0 ps, and the allocation inputs keep 27.8 ps at SS inside a 215 ps
  bank part.
- Margins of the new split on the R20 top are 9.1 ps at FF on ``rd_data1``
  and 18.2 ps on ``rt_`` at SS; a top that comes out slower on those paths
  misses them.
