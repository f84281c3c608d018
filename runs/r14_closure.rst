.. ===========================================================================
.. r14_closure.rst: top grid edge, clock on trial-route wires, top run R14
.. ===========================================================================

=============================================
R14 Top grid edge and clock on routed wires
=============================================

1 M6 markers at the north edge
==============================

Sign-off of the R13 top found 69 markers of M6.AUX.3 ("M6 may not bend")
at y = 249.04 um. The final GDS of R13 shows their cause. The M6 straps of
the top grid were drawn from an offset of 0.513 um at a 5.4 um pitch, which
put the lower edge of the 47th VDD strap at 249.039 um, below the core's top
edge at 249.210 um, so that strap was drawn and ran out past the core. The
M5 straps end at the core edge (VSS at 249.233 um), so where they met that
strap they overlapped it over 0.194 um of its 0.288 um width. The power grid
generator then built generated vias of three cut rows in that overlap
(``VIA56_3_2_66_58``, 116 of them on VSS, the only generated M5-to-M6 vias
of the top), and their M6 enclosure reached 0.027 um below the strap:

.. code-block:: text

   merged M6 polygon at x = 211.388 to 211.492 um (R13 6_final.gds)
   (211.388, 249.012) (211.388, 249.039) ... strap 249.039 to 249.327 ...
   (211.492, 249.039) (211.492, 249.012)

The two corners of each such notch, 0.104 um apart, are the pairs of
markers, every 5.4 um along the M5 straps.

The M6 offset is now 1.025 um, eight M6 tracks (0.512 um) further in, so
the 47th pair starts past the core's edge and is not drawn. The floorplan
of R14 has 92 M6 strap rows, the last ending at 244.823 um, and no
generated M5-to-M6 via: every crossing takes the kit's ``via5``, 1,880 on
VDD and 1,772 on VSS (R13: 1,664 each, and the 116 generated ones).

2 Late clock leaves and the issue inputs
========================================

The issue inputs that missed setup in R13 (``is0_base[26]`` into
``g_lane[0].u_lane.issue_load[58]``, -65.6 ps in the flow's extraction)
reach two registers. The port sits at the north edge (x = 220.7 um), next
to the lane's skid register, while the issue register sits in the spine,
beyond the north bank row, at the end of 205 ps of wire and repeaters. Six
hold buffers (about 350 ps at SS) stood between the port and its input
buffer, so the issue register paid for the hold of the skid register:

.. code-block:: text

   is0_base[26] (in)                 1134.6
   hold30100 .. hold27381 (6 cells)  1488.9   +354.4
   input617/Y                        1515.8
   _32163_/Y (AO21)                  1550.7
   place15314, wire25331, wire25330  1755.3   north row crossing
   issue_load[58]/D                  1775.7   slack -65.6 ps

At FF the skid register's clock, through the skid gate of lane 0, came at
421.5 ps, the latest of the tree, so the skid path needed its hold buffers.
The leaves of the routed R13 top, by region, are listed below (SS, the mean
clock arrival of each leaf's registers, from the flow's extraction).

========= ======= ========== =========== ==========
Region    Leaves  Min (ps)   Mean (ps)   Max (ps)
========= ======= ========== =========== ==========
Spine     344     544.8      587.6       627.3
Bank rows 13      560.2      596.9       627.2
North     64      559.4      606.7       671.4
========= ======= ========== =========== ==========

The 25 latest leaves are all in the north strip: the skid and issue gates
of lanes 0 and 1 (650 to 671 ps) and the register leaves next to them
(633 to 640 ps). Their clock crosses the north bank row on one long wire,
which the placement estimates under-count and which padding cannot make
earlier.

3 Tree stage of R14
===================

Four changes of the tree stage (commits ``0eab03a`` and ``56abc28``) aim
at those causes.

- Bank clock pins. Each pin is now fed from a tap buffer beside a register
  tree buffer, through repeaters at most 100 um apart, so that the tree
  buffer sees one input pin and none of the wire. Of the tree buffers at
  least 40 ps ahead of the pin's goal, the one whose estimated arrival at
  the pin (its own arrival, 25 ps a buffer and the wire delay of each hop)
  comes latest without passing the goal is taken. A first tree stage that
  hung the repeated wires of ``u_bank4`` to ``u_bank7`` straight on one
  buffer made that buffer's own leaves up to 100 ps late on trial-route
  wires, so it was stopped.
- Late nodes. After the trial global route, a clock gate whose leaves are
  all later than the target, or an ungated leaf buffer that is late, is fed
  from a new tap beside an earlier buffer of its own path, up to 150 um
  away, whose estimated gain covers the lateness with at most 80 ps to
  spare. After a second incremental route, a node that did not come out at
  least 5 ps earlier goes back to its old driver. A first version hung the
  nodes on the ancestors themselves, and the new wires slowed the
  ancestors' own subtrees; a second did not count the wire that the path
  already had, and a gate tapped that way came out 37 ps later.
- Repair order. The stage's repair now runs before the trial route, on
  the tree as balanced on placement estimates. Run after the late nodes
  were moved, on placement estimates, those nodes looked early and the
  hold repair stalled on them. Running the repair on the trial route's
  wires instead stopped with EST-0104 (inconsistent parasitics) after the
  incremental routes.
- Input port nets. The net from each input port to its input buffer (906
  ports) is marked to be left alone, so that hold buffers go after the
  input buffer, onto the branch that needs them. A first version also
  marked the 32 ports that drive a register directly (scan inputs), where
  the hold repair then could not reach its worst endpoint, and was stopped.

The slew margin of the repair at global route is 35% instead of 20%,
since sign-off read up to 33% more slew than that stage's estimate on the
spine's buffered nets of R13 (a BUFx3 with 15 loads over 90 um at 427 ps
against 320 ps).

The leaves of the R14 tree stage are listed below against R13, as the
stage measured them (``clock balance`` passes, SS, bank pins counted with
the bank's insertion).

=================================== ================ ================
Figure                              R13              R14
=================================== ================ ================
Bank pins, distance to their source 43 to 254 um     64 to 326 um
                                    (no repeater)    (1 to 4 buffers)
Leaves on placement estimates       483.4 to 637.7   461.9 to 583.9
(first pass, ps)
After the three padding passes (ps) 560.3 to 637.7   549.9 to 583.9
Leaves on trial-route wires, before 558.0 to 806.9   391.6 to 755.1
padding (ps)
Late nodes moved                    --               10 kept, 1 undone
Hold buffers after the tree stage   4,157            4,108
=================================== ================ ================

4 Top run R14
=============

The top was rebuilt from its floorplan on the R13 bank with the flow of
commit ``56abc28``. Global routing ended without overflow, and its repair
took 17 minutes (R13: 63) with 1,082 hold buffers (R13: 1,643). The issue
inputs into the lane issue registers, every one of R13's setup misses,
pass at every stage. Detailed routing on ten threads left no marker.

=============================================== ============= =============
Figure                                          R13           R14
=============================================== ============= =============
Cells after the tree stage                      35,345        35,353
Setup at SS after the tree stage (ps)           +47.3         -11.1
Cells after global route                        40,818        37,409
Hold buffers, all                               8,259         5,190
Global-route overflow                           0             0
Setup at SS after global route (ps)             -40.5         -60.6
Hold at FF after global route (ps)              +3.9          +13.1
Global-route stage (minutes)                    92            37
Router markers                                  0             0
Setup at SS, extracted, flow (ps)               -65.6 (40)    -73.0 (3)
Hold at FF, extracted, flow (ps)                -5.8          -23.7
=============================================== ============= =============

``make clock-leaves`` reads the leaves of both routed tops as listed below
(SS, mean clock arrival of each leaf's registers, flow's extraction).

========= ====================== ======================
Region    R13 min / mean / max   R14 min / mean / max
          (ps)                   (ps)
========= ====================== ======================
North     559.4 / 606.7 / 671.4  563.4 / 588.4 / 633.4
Bank rows 560.2 / 596.9 / 627.2  567.4 / 593.5 / 611.8
Spine     544.8 / 587.6 / 627.3  548.4 / 575.3 / 629.5
All       544.8 / 590.8 / 671.4  548.4 / 577.8 / 633.4
========= ====================== ======================

The late north leaves came in by 38 ps and the spread of the whole tree
fell from 127 to 85 ps, but the moves brought two misses of their own.
The three setup misses are the enables of the clock gates of lanes 0 and
2 (``is0_valid`` into ``g_lane[0].u_lane.u_issue_gate.u_cell_north/ENA``,
-73.0 ps): a gate fed earlier checks its enable earlier, and the enable
of the lane 0 issue gate comes from an issue input through seven levels.
The hold miss is between two north register leaves that were both fed
from taps on ``clkbuf_4_6__f_clk_regs``, ``clkbuf_leaf_0`` at 564.8 ps and
``clkbuf_leaf_4`` at 623.9 ps at SS. The tap of leaf 4 drives 47.1 fF of
wire (leaf 0's 28.3 fF), and the stage from it to leaf 4's registers takes
129.3 ps at FF against 70.2 ps for leaf 0, so
``u_slot_control.dst_history[112]`` into ``[120]`` misses hold by 23.7 ps.

5 Sign-off of R14
=================

The whole sign-off command ran on the R14 top with the R13 bank (figures
in runs/signoff.csv, recorded with ``--record`` for the two figures that
moved). The results against R13 are listed below.

===================================== ================ ================
Check                                 R13              R14
===================================== ================ ================
DRC                                   69 markers of    pass
                                      M6.AUX.3
Setup at SS                           -90.6 ps (60)    -91.3 ps (4)
Hold at FF                            -4.8 ps (10)     -23.7 ps (21)
Port-register skew at SS / FF         74.4 ps (SS)     53.9 / 58.7 ps
Clock-pin slew at TT                  pass             74.4 ps, 4 pins
Pins over the slew limit at SS        81, worst 427 ps 209, worst 649 ps
Static drop, VDD / VSS                0.70% / 0.52%    1.93% / 1.76%
Power (mW)                            16.5             331.1
Verdict                               FAIL, 23 passed  FAIL, 25 passed
===================================== ================ ================

The verdict is SIGNOFF FAIL with 25 checks passed. DRC failed only because
the pending list still held the R13 markers, which are gone; the row left
the list. The record check failed on the cell area (5,279.5 um2 against
5,562.1) and on the power, which now counts each bank with the 39.62 mW of
the bank's own sign-off run (316.98 mW of macros) where R13 counted none;
the static drop, 1.93% on VDD and 1.76% on VSS against 2.0%, now worst at
the bank pins, moved for the same reason. Slack,
clocks and electrical are open, with the reasons of section 4 and of the
input port nets: the nets marked to be left alone include 643 whose input
buffer the placement put more than 40 um from the port, up to 100 um into
the spine, and the slew repair could not buffer them (``input669/A``, the
buffer of ``is0_op[2]``, at 649 ps).

The own checks on the routed R14 top are listed below (``make`` targets
with the R13 bank).

====================================== ===================================
Check                                  R14
====================================== ===================================
``make check-floorplan`` (top)         pass, 2.497:1, channels 11.9 um
``make ir-split``                      pass, 2.55% on VDD and 2.35% on
                                       VSS of 3%
``make scan-shift``                    pass, 33 chains, 26,459 flops
``make flat-timing``                   func: setup -88.8 ps at SS (14),
                                       hold -23.7 ps at FF (27); shift:
                                       hold -23.7 ps at FF (13)
``make clock-targets``                 five banks off target: u_bank0
                                       +47.0 ps at SS, u_bank5 +25.1 ps,
                                       u_bank7 +16.4 ps, u_bank2 -19.5 ps
                                       and u_bank3 -17.1 ps at FF
``make budgets``                       ``al_`` top part up to 1,046.4 ps
                                       at SS; minima down to -26.1 ps at
                                       FF
====================================== ===================================

The bank pins' estimated arrivals did not hold on routed wires: with the
repeated feeds of up to 326 um, five banks are off their targets where R13
had two.

6 Run R15
=========

Run R15 keeps the bank feeds, the repair order and the slew margin of R14,
and takes out the taps for late gates and leaves (commit ``4365c01``),
since their misses outweigh the 38 ps that they took off the north strip.
The input port nets are now marked after the slew repair, and only where
the input buffer is within 40 um of its port (263 nets; commit
``9f5eb61``). The top was rebuilt from its tree stage.

=============================================== ============= ============= =============
Figure                                          R13           R14           R15
=============================================== ============= ============= =============
Setup at SS after the tree stage (ps)           +47.3         -11.1         +23.8
Leaves on trial-route wires, before padding     558.0 to      391.6 to      556.8 to
(ps)                                            806.9         755.1         674.4
Setup at SS after global route (ps)             -40.5         -60.6         +6.6
Hold at FF after global route (ps)              +3.9          +13.1         +3.5
Cells after global route                        40,818        37,409        38,993
Hold buffers, all                               8,259         5,190         6,176
Router markers                                  0             0             0
Setup at SS, extracted, flow (ps)               -65.6 (40)    -73.0 (3)     -1.4 (1)
Hold at FF, extracted, flow (ps)                -5.8          -23.7         -6.9
Leaves on routed wires, ``make clock-leaves``   544.8 to      548.4 to      530.1 to
(ps)                                            671.4         633.4         653.2
=============================================== ============= ============= =============

The one setup miss of the flow's extraction is an allocation path from
``u_steer.g_bank[4].u_buffer.occupied[0]`` to ``u_bank7/al_payload0[14]``,
29 levels across the spine; the issue inputs and the gate enables pass.
The north strip's leaves are again the latest (531.9 to 653.2 ps against
the spine's 533.4 to 611.5 ps), since nothing moves them earlier now.

The whole sign-off command ran on the R15 top with the R13 bank (figures
in runs/signoff.csv, recorded with ``--record`` for the cell area and the
power, which moved). The results are listed below.

===================================== ================ ================
Check                                 R14              R15
===================================== ================ ================
Setup at SS                           -91.3 ps (4)     -1.4 ps (1)
Hold at FF                            -23.7 ps (21)    -2.6 ps (1)
Port-register skew at SS              53.9 ps (pass)   78.6 ps (122)
Clock-pin slew at TT                  74.4 ps, 4 pins  68.3 ps, 1 pin
Pins over the slew limit at SS        209, worst       9, worst 380 ps
                                      649 ps
DRC                                   pass             pass
Verdict                               FAIL, 25 passed  FAIL, 26 passed
===================================== ================ ================

The verdict is SIGNOFF FAIL with 26 checks passed. It failed only on the
record check, since the setup slack moved from -90.6 to -1.4 ps, beyond
the 25 ps that the check allows; the slack's figures were then renewed
with ``--record``. Slack, clocks and electrical are open; DRC, LVS, the
drop, equivalence, gate-level simulation, bench, coverage, mutants and
the bank level pass.

``make flat-timing`` on R15 (bank R13) reads -80.7 ps of setup at SS on
31 endpoints, worst the allocation path above into
``u_bank7/al_payload0_q[14]``, and -2.6 ps of hold at FF on 2 endpoints;
shift mode passes. Through the bank's view the same path reads -1.4 ps at
the bank pin, and where the other 79 ps come from inside the bank copy was
not traced. ``make clock-targets`` and ``make budgets`` were not run on
R15.

7 Routing of the ECO stage
==========================

The ECO stage stays out of the top's chain because its detailed route
costs a whole first pass. It was tried on a copy of the routed R13 top
with a test change of the stage's kind (57 cells resized, 62 hold buffers,
237 nets touched), on four threads. Every try read the guides of all nets
or tiled the whole die, and each was stopped once its pace was clear.

=========================================== ================================
Try                                         What the router did
=========================================== ================================
First pass in single-step mode (rip-up)     all 449,220 guides, 10% of the
                                            die after 4:10 (min:s)
Single-step passes in DRC-driven modes      returned at once with 0 markers;
                                            the 237 nets stayed unrouted
Pin access done in the session beforehand   pin access again (4:22), 10% of
                                            the die after 4:06
Untouched nets (42,878) set to FIXED wires  the same guides and track
                                            assignment as the first try
Guides cleared on the untouched nets        2,985 guides, yet 10% of the die
                                            after 4:32
=========================================== ================================

The router's pace does not depend on how many nets it has to route, and
``help detailed_route`` of this OpenROAD build offers no incremental or
ECO mode. In one of the tries the stage's incremental global route stopped
with GRT-0116 (an overflow of 2 on M4) while a repeat of the same change
did not, which is a weakness of the stage as written.

