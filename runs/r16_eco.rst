.. ===========================================================================
.. r16_eco.rst: the top's ECO stage on extracted wires, and the bank view
.. ===========================================================================

====================================================
R16 Top ECO stage on extracted wires, the bank view
====================================================

Run R16 is run R15's routed top taken through the ECO stage, which is in
the top's chain again, and the final stage. The floorplan, placement,
tree and routing stages are R15's (flow of commit ``9f5eb61``).

1 Late leaves behind padding
============================

Sign-off of R15 found 122 port registers more than 62.5 ps from the mean
clock arrival of all 4,126 registers of ``clk`` (535.1 ps at SS), worst
``g_lane[0].u_lane.skid_load[67]`` at 613.8 ps. The sign-off command's
port-register list and sink arrivals (its timing folder, mode ``func``,
SS) place the late ones in two groups:

========================================= ===== ==================
Registers                                 Count SS arrival (ps)
========================================= ===== ==================
``g_lane[1].u_lane.skid_load``            80    597.5 to 601.1
``g_lane[0].u_lane.skid_load``            80    534.4 to 613.8
``g_lane[0..1].u_lane.issue_load``        160   532.8 to 611.1
========================================= ===== ==================

The clock path of ``g_lane[0].u_lane.skid_load[67]`` in the routed
database runs from the north register leaf ``clkbuf_leaf_1_clk`` through
the lane's skid gate, ``clkbuf_0`` of the gated tree and then two padding
buffers, ``clkpad_cts1_...`` and ``clkpad_cts2_...``, all within 3 um of
each other, before its leaf buffer ``clkbuf_3_4__f``. The tree stage put
those two buffers in on placement estimates, when this leaf read early
(the stage's latest leaves on placement estimates were spine leaves at
583.9 ps); on routed wires it is the latest leaf of the top. Padding
buffers are the one part of the tree that can be taken out again without
touching any other leaf: each feeds only the next buffer of its own leaf.
In sign-off's timing of R15 such a buffer, driving the next buffer beside
it, took 21 to 24 ps at SS.

The ECO stage's clock step (flow/lsu_cluster/eco_clock.tcl) therefore
measures every leaf on the route stage's extraction, sets a target at the
85th percentile of the leaf insertions (bank clock pins counted with the
bank's own insertion from its view), takes out one padding buffer of a late
leaf's own chain for each 22 ps that the leaf is late, pads an early leaf
with one buffer each 22 ps, and last splits leaves whose registers lie
more than 30 um from their buffer into twins (one for each group of far
registers; no cell moves). The plan on R15's extraction, reported before
anything was changed:

==================================== ====================================
Figure                               R15 extraction, SS
==================================== ====================================
Leaves (register nets and bank pins) 431, 530.1 to 653.2 ps
Target (85th percentile)             583.4 ps
Padding buffers taken out            46 (lane 0 and 1 skid and north
                                     issue leaves, north register leaves
                                     0 to 7, spine leaves 67 to 89)
Padding buffers added                350
Leaves expected after the changes    571.4 to 617.9 ps
Far-register twins                   5, for 7 registers
==================================== ====================================

The first try stopped on a twin whose name the tree stage had used; the
second on two leaf buffers that the tree stage's split had moved among
their registers and that the ECO stage, which keeps unchanged cells
locked, did not legalize. The split of the ECO stage now has names of its
own, moves no buffer, and gives each group of far registers its own twin.

2 First try
===========

The first whole try of the stage (commit ``c768722``, one round, the
clock step not yet bounded by slack) added 350 padding buffers, took out
46, made 5 twins, then repaired: 4 nets for slew, 1 cell for setup, 87
hold buffers. Legalization moved only the 442 new cells, by up to
7.67 um, and 814 nets were routed afresh; the router needed 34 minutes on
ten threads for its passes over the whole die and left no marker. Sign-off
of the result (``--only slack,clocks,electrical``) reads:

===================================== ================ ================
Check                                 R15              First try
===================================== ================ ================
Port-register skew at SS / TT / FF    78.6 / 65.4 /    33.3 / 45.8 /
(ps, at most 62.5)                    56.4             53.8
Clock-pin slew at TT (ps, at most 60) 68.3 (1 pin)     33.4
Setup at SS                           -1.4 ps (1)      -16.3 ps (5)
Hold at FF                            -2.6 ps (1)      -16.1 ps (30)
Pins over the slew limit at SS        9, worst 380 ps  9, worst 381 ps
===================================== ================ ================

The clock check passes. Three things did not work:

- Setup. Every setup miss starts at
  ``u_steer.g_bank[4].u_buffer.occupied[0]``, the launching register of
  the 30-level allocation paths into ``u_bank6`` and ``u_bank7``, whose
  leaf (``clkbuf_leaf_118_clk_regs``, 564.3 ps) the step padded by one
  buffer, so the paths launched 22 ps later. A padded leaf launches
  later, and a leaf that loses padding captures earlier; the step now
  bounds each change by the setup slack on the extracted wires of the
  paths that the leaf's cells launch (padding) or capture (taking out),
  keeping 10 ps. On R15 that bounds 8 of the changes.
- Hold. The misses are bank outputs into the return registers
  (``u_bank4/rd_data0[47]`` into ``u_return.wb_data[175]``), whose leaves
  the step padded. The repair after the step had put in 87 hold buffers
  and read +10.1 ps, but it read the nets that the step had changed
  without any wire (the route stage's extraction no longer covers them),
  and the routed result missed by 16.1 ps. A second round now repairs on
  the first round's extraction, in a work folder of its own, with
  flow/lib/eco.tcl unchanged (``make eco2-lsu_cluster``).
- Slew. ``repair_design`` reported four nets repaired with no cell added
  or resized, and the same 9 pins stayed over. The second round mends
  them first (flow/lsu_cluster/eco_slew.tcl): a buffer driver becomes a
  BUFx12f, any other driver gets a BUFx12f beside it. On the first try's
  database that takes the 4 nets (3 drivers resized, one buffer beside
  ``u_bank4/rd_data0[2]``) with no pin over the limit afterwards on the
  extraction.

3 Run R16
=========

Run R16 is R15's routed top through three ECO rounds and the final
stage (flow of commit ``2ac9182``). Each round reads the previous
round's routed database with its extraction (the route stage's, then
each round's own report in a session of its own), repairs, legalizes only
new and resized cells, and routes the nets whose pins changed on a pass
over the whole die (about 30 minutes on ten threads).

=============================== ============ ============ ============
Figure                          Round 1      Round 2      Round 3
=============================== ============ ============ ============
Clock step                      342 padding  --           --
                                buffers in,
                                46 out, 5
                                twins, 8
                                changes
                                bounded by
                                setup
Slew step (eco_slew.tcl)        --           4 nets (3    3 nets (3
                                             drivers      buffers
                                             resized, 1   beside hold
                                             buffer)      buffers)
Hold buffers of the repair      94           80           0 (no miss)
Cells added / resized           441 / 0      81 / 3       3 / 2
Largest move (um)               7.67         3.76         0.42
Nets routed afresh              806          166          8
Router markers                  0            0            0
Setup at SS, extracted (ps)     +16.1        +16.1        +16.1
Hold at FF, extracted (ps)      -16.1        +6.6         +6.6
=============================== ============ ============ ============

Round 1 moved setup from -1.4 to +16.1 ps: the leaves that lost padding
capture earlier where they had slack, and the bounded step padded no
leaf that launches a critical path. Its repair, reading the changed nets
without wire, left hold at -16.1 ps, which round 2 took to +6.6 ps on
the extraction.

Round 2 was first run with 10% of slew margin. Sign-off of that result
passed slack in both modes at every corner, but found 9 pins over the
slew limit, new ones: its ``repair_design`` had buffered one long net
that it read without wire (``wire28901``, 566 ps and 23.4 fF against
320 ps and 23.0 fF, its load at 600 ps). Run again without margin, round
2 left 6 pins over, at two of its own hold buffers that drive long nets
(``hold28914`` at 480 ps, ``hold28946`` at 364 ps), which the same
missing wire hid from it. Round 3 (no hold margin) gives those nets strong
drivers on round 2's extraction.

The whole sign-off command ran on R16 with the R13 bank and ended
**SIGNOFF PASS** with 30 checks passed (figures in runs/signoff.csv,
renewed with ``--record`` for slack, power and placement afterwards):

===================================== ================ ================
Check                                 R15              R16
===================================== ================ ================
Setup at SS                           -1.4 ps (1)      +17.6 ps
Hold at FF                            -2.6 ps (1)      +6.6 ps
Port-register skew at SS / TT / FF    78.6 / 65.4 /    34.4 / 46.2 /
(ps, at most 62.5)                    56.4             54.1
Clock-pin slew at TT (ps, at most 60) 68.3             33.4
Pins over the slew limit at SS        9, worst 380 ps  0
Static drop, VDD / VSS                1.93% / 1.76%    1.93% / 1.76%
Cell area (um2)                       5,446.5          5,536.0
Verdict                               FAIL, 26 passed  PASS, 30 passed
===================================== ================ ================

A second whole run with the command's release bars (``--release``) also
ended SIGNOFF PASS with 30 checks passed.

The own checks on the routed R16 top (``make`` targets, R13 bank):

====================================== ===================================
Check                                  R16
====================================== ===================================
``make clock-leaves``                  428 leaves, 556.6 to 623.6 ps at
                                       SS (R15: 530.1 to 653.2 ps); north
                                       576.3 to 623.6, spine 556.6 to
                                       623.6, bank rows 578.0 to 603.1
``make ir-split``                      pass, 2.55% on VDD and 2.35% on
                                       VSS of 3%
``make scan-shift``                    pass, 33 chains, 26,459 flops
``make flat-timing``                   func: setup -61.6 ps at SS (18),
                                       hold -4.0 ps at FF (6); shift:
                                       hold -4.0 ps at FF (6)
``make clock-targets``                 five banks within 15 ps; u_bank6
                                       +24.1 ps (SS) and +20.8 ps (FF),
                                       u_bank2 -23.3 ps and u_bank3
                                       -25.8 ps at FF
``make budgets``                       ``al_`` top part up to 1,018.5 ps
                                       at SS, ``el_valid`` 971.3 ps,
                                       ``rt_lane0`` 906.7 ps; minima down
                                       to -24.6 ps at FF
====================================== ===================================

The flat setup misses are the allocation paths of section 4, the flat
hold misses bank outputs into the return registers (``u_bank4`` into
``u_return.wb_data``), which sign-off through the view reads at +6.6 ps.

4 Flat timing against the bank's view
=====================================

Flat timing of R15 read -80.7 ps of setup at SS on the allocation path
``u_steer.g_bank[4].u_buffer.occupied[0]`` into
``u_bank7/al_payload0_q[14]``, while sign-off, through the bank's view,
read -1.4 ps at the pin ``u_bank7/al_payload0[14]``. The two reports
(``make flat-timing`` of R15 and sign-off's R15 setup report) agree on
every cell up to the bank pin and on the clock to the pin. The difference
is the bank's first cell:

================================================ ========= =========
``u_bank7/al_payload0[14]``, SS, rising data     Bank      Flat, in
                                                 alone     the top
================================================ ========= =========
Slew at the pin (ps)                             13.8      204.6
Pin to the output of ``hold4671`` (HB4xp67, ps)  77.8      146.3
Pin to the register's D (ps)                     128.8     198.4
Setup constraint of the pin in the view (ps)     -14.9     --
Same, worked back from the flat path (ps)        --        64.4
================================================ ========= =========

The bank alone is the routed R13 bank with its own extraction and the
SDC as the view is written (a BUFx4 drives each data input); the flat
column is ``make flat-timing`` of R15. The 79.3 ps between the two constraints is
the whole gap between flat timing and sign-off on this path.

The bank's view (``write_timing_model``) gives every input's setup and
hold constraint as one scalar value, taken at the drive of the bank's own
SDC (a BUFx4), so the view does not see the slew that the top delivers.
At the pin the top's long haul (``place14563``, a BUFx3 driving 27.2 fF)
arrives with 205 ps of slew, and the bank's first cell there is a hold
buffer (HB4xp67), which the bank's hold repair put between the pin and
its input buffer and whose delay doubles at that slew. Across all eight
banks of R15 the 2,368 data input pins see, at SS on the route stage's
extraction:

============== ====== ====== ======= ======= ======= ======== ========
Slew (ps)      < 40   40-60  60-80   80-100  100-160 160-320  > 320
============== ====== ====== ======= ======= ======= ======== ========
Pins           562    294    387     507     475     127      16
============== ====== ====== ======= ======= ======= ======== ========

The view carries no slew limit on its inputs, so neither the top's
repair nor sign-off's electrical check holds these pins to the slew at
which the view is true; the 16 pins above 320 ps are not among sign-off's
slew violators for that reason. Sign-off of the top therefore reads bank
input paths optimistically wherever the slew at the pin is high, and flat
timing is the figure to trust for them. The fix belongs to both levels
and reruns both: the bank keeps hold buffers off the net from each input
pin to its input buffer (as the top now does for its own input ports),
and the bank's view gives each input the slew limit at which its
constraints were taken, so that the top buffers its long hauls into the
banks and sign-off checks them. It was not done in this run.
