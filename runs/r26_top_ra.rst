.. ===========================================================================
.. r26_top_ra.rst: top routed resistance-aware, repaired on the routed wires
.. ===========================================================================

=====================================================================
R26 Top routed resistance-aware, with its repair on the routed wires
=====================================================================

Run R26 rebuilds the top from the R25 clock tree (the same RTL of commit
``b2d4db4`` and the same bank) with a changed flow after the tree:

- The global-route stage routes in resistance-aware mode
  (ENABLE_RESISTANCE_AWARE) and skips its own repair
  (SKIP_INCREMENTAL_REPAIR), since that repair stops with GRT-0183 in this
  mode (R25 record, sections 4 and 5). Slew, setup and hold are repaired
  by the ECO rounds on the routed database instead.
- The ECO rounds route the nets that they change in the same mode
  (ECO_RESISTANCE_AWARE in flow/lib/eco.tcl), so that a changed clock net
  keeps the upper layers.
- The ECO rounds run on fourteen threads instead of ten (the route stage
  stays at ten).
- From the second round on, the step that gives strong drivers to nets over
  the slew limit (flow/lsu_cluster/eco_slew.tcl) also buffers a net that an
  input port drives, and the round's repair times the nets that it changes
  on placement estimates instead of no wire (below).

The bank's ECO round reads the same eco.tcl; with the new setting left off
it gave R25's routed bank, final database and the four views byte for byte
(compared by SHA-256), so the top kept its synthesis and the bank its
sign-off (R25 record, section 2).

1 Global route and route
========================

============ ======== ========= ======== ======== ======== ======== ========
Stage        Setup    Setup TNS Hold     Cells    Area     Hold     Run
             (ps)     (ps)      (ps)              (um2)    buffers  time
============ ======== ========= ======== ======== ======== ======== ========
global route -94.2    -1,467    -4.6     36,348   5,122    4,285    12 min
route        -319.4   -16,693   -63.6    36,348   5,122    4,285    78 min
============ ======== ========= ======== ======== ======== ======== ========

The global-route stage equals the probe of the R25 record, section 5 (no
overflow, latest clock pin at 633.9 ps at SS). Detailed routing took 78
minutes on ten threads (R25: 52 minutes), with no marker left.

After routing, without any repair since the tree stage, setup is worst
on the fill-data inputs: ``fl_data[315]`` reaches
``u_write_station.fill_data[315]`` through a delay cell of the tree stage's
hold repair (HB4xp67) that drives 59.1 fF at a slew of 1,388 ps, against
the 320 ps limit; 1,510 pins are over the slew limit. The worst hold path
is a scan path into ``g_lane[2].u_lane.skid_load[8]`` (-63.6 ps at FF),
captured in the north strip through ``clkbuf_leaf_3_clk``, whose net takes
101.4 ps at FF with 50.1 fF, and the lane's skid clock gate, 78.3 ps: the
late north-strip feed of the R25 record, section 3, is smaller than there
but not gone. The clock's network latency at SS is 470.6 to 694.6 ps.

2 ECO rounds
============

============ ======== ========= ======== ======== ======== ======== ========
Round        Setup    Setup TNS Hold     Cells    Area     Hold     Slew
             (ps)     (ps)      (ps)              (um2)    buffers  pins
============ ======== ========= ======== ======== ======== ======== ========
1            -168.5   -962      -0.6     37,232   5,241    4,536    613
============ ======== ========= ======== ======== ======== ======== ========

Round 1 padded early clock leaves to 624.1 ps at SS (402 padding buffers
added, 43 taken out), repaired slew (273 buffers, 568 cells resized),
setup (41 cells) and hold (251 delay cells), and read +11.2 ps of setup
and +10.0 ps of hold before routing. After routing 2,642 nets again on
fourteen threads (52 minutes), with no marker, it reads -168.5 ps and
-0.6 ps. The worst setup paths run from ``is2_rob`` into
``g_lane[2].u_lane.issue_load``, each through two HB4xp67 delay cells
that drive 15 to 16 fF at 355 to 377 ps of slew. Two things add up there:

- The round's repair times each net that it changes with no wire at all
  (EST-0027, "no estimated parasitics"), so a delay cell that it keeps or
  a net that it changes drives its routed wire only after the round.
- The inputs are timed from the clock pin of ``u_steer.tw_select[12]``
  (the port budgets' reference), whose leaf got two more padding buffers
  in the round's clock step, 50 ps later at SS, which every input path
  loses.

Round 2 gave strong drivers to the 409 nets with a pin over the slew limit
(372 drivers resized, 36 buffers added, 17 of them at input ports),
and its repair then timed the nets that it changed on placement estimates
with the extraction of every other net. A first try made the estimates
before the strong-driver step, and that step then stopped with
``[ERROR EST-0104] inconsistent parasitics state``; the estimates now come
after it. A probe on the round-1 database (in a work folder outside the
build) read -168.5 ps / -0.6 ps / 613 slew pins on the extraction alone,
-114.4 ps / -103.7 ps / 48 on placement estimates alone, and again the
extraction's figures once the extraction was read after the estimates, so
the estimates change only the nets that the round changes.

Round 2 did not finish. Its repair read +11.7 ps of setup (7 cells
resized) and +10.0 ps of hold (44 delay cells); repair_design found 96
pins over the slew limit and changed no cell for them. The round touched
922 nets. Its router stopped twice with DRT-1231 (no access point on the
scan inputs of ``g_lane[2].u_lane.issue_load[27]`` and ``[45]``), and each
time the round took the pin's net out and routed again, as
flow/lib/eco.tcl does. The third route ran its 64 iterations and ended
with 1,604 markers (573 metal spacing, 553 cut spacing, 230 shorts, 211
end-of-line keep-out), within 1,604 to 1,624 from the fourth iteration on,
so the round stopped with FLW-0949 and wrote no database; the chain
stopped there. The markers lie on 415 nets: 121 of the 409 nets that the
strong-driver step changed (a BUFx12f is 3.6 times as wide as the BUFx2
that it replaced on most of them) and 14 of its new nets, and clock-gate
root nets of ``u_steer`` and the lanes with their non-default rule, on M2
beside the rails and on M6 with vias V4 to V6 in the spine. The first
round, whose nets were repaired by ordinary sizing and buffering, routed
with no marker. The strong-driver step was written for the nine pins over
the limit in run R16; here it changed 409 nets at once.

.. figure:: ../doc/images/lsu_cluster_r26_eco1.png

   The R26 top after its first ECO round (flow/lib/image.tcl on the
   round's 5_route.odb, supply nets hidden): the wiring of the spine and
   of the north and south strips, the feeds through the three channels,
   and the banks' M6 supply pins.

A second try of round 2 with a BUFx6f as the strong driver (commit
``0b101a3``, twice a BUFx2's width) changed the same 409 nets (372 drivers
resized, 36 buffers added), repaired to the same margins (50 delay cells)
and touched 936 nets. Its router stopped with DRT-1231 on the same two
scan inputs in the same order, and its third route ended with 1,634
markers (654 cut spacing, 567 metal spacing, 196 end-of-line keep-out, 169
shorts) on 401 nets, 276 of them among the first try's 415 and 114 of them
strong-driver nets. The strong driver's width is therefore not the cause,
and the flow went back to the BUFx12f (commit ``971e93f``). The two scan
inputs belong to ``g_lane[2].u_lane.issue_load[27]`` and ``[45]``, SDFHx1
flops stacked at x = 196.074 um in the rows at 245.16 and 245.70 um, next
to the die's north edge, among the lane's issue registers, its clock
buffers and four HB4xp67 delay cells (read from the first round's
database).

Besides its hook's own edits, round 2 differs from round 1, which routed
clean, in the placement-estimate step added in commit ``4cd2bf6``, which
runs while the global router is in incremental mode. A probe on the
first round's database (four threads, in a work folder outside the
build) swapped every twentieth BUFx2 for a BUFx12f, legalized, took out
the wires of the nets whose pins changed and routed them again
resistance-aware, once without and once with that step: 1,330 nets had
changed pins in both, and the global router routed 803 of them in both.
The step therefore does not change which nets get new guides, and the
cause of the markers is still not known. The probe also shows that the
router gives new guides to only part of the nets whose wires a round
takes out; round 1 routed clean with the same gap.

3 Probes
========

- Resistance-aware incremental route on a routed top: on the R25 second
  round's database, 369 nets whose cells had been moved were routed
  again with ``global_route -end_incremental -resistance_aware`` without
  a fault (about 10 minutes on four threads). GRT-0183 therefore belongs
  to the stage's repair with global-route parasitics, not to the
  incremental route as such.

4 Not done
==========

- Round 2 did not finish, so rounds 3 to 6, the final stage and the
  top's sign-off were not run on R26. Flat timing, scan shift, the clock
  targets, the bank budgets and the IR split were not run on it.
- The north strip's clock feed was not changed; after routing its leaf
  net still takes 101.4 ps at FF (section 1).
- The cause of round 2's markers was not found (section 2).
