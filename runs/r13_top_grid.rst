.. ===========================================================================
.. r13_top_grid.rst: top power grid sized from its current
.. ===========================================================================

===================================
R13 Top power grid from its current
===================================

1 Cause
=======

Sign-off of the routed top of run R12 read a static drop of 11.1% on VDD
and 11.7% on VSS against the top's 2.0% (14 mV at 0.70 V), worst at the
supply pins of ``u_bank3`` and ``u_bank1``. Of the 332 mW, 317 mW are the
eight banks at 39.65 mW each, which is 56.6 mA per rail and bank.

The drop was read again with the project's own analysis
(``scripts/ir_layers.py``, ``make ir-layers``) on a copy of the R12
database. It solves each rail with OpenROAD's ``analyze_power_grid`` from
the 60 feed points of 1.6 um that ``scripts/power_sources.py`` places on
the M9 straps, with the instance powers of the R12 sign-off power report and
each bank at the power of its own run. It then raises the resistance of one
layer or via level at a time by 10% and reads the change at the worst pin,
which gives that level's share of the drop. The shares add up to within 2%
of the drop. M8 and M9 are taken at M7's 0.401 ohm/square. The analysis
gives 77.6 mV at ``u_bank3`` on VDD and 81.6 mV at ``u_bank1`` on VSS, 0.2
and 0.3 mV from sign-off.

The shares at the worst pin of each rail are listed below (run R12 grid).

========= =============== ===============
Level     VDD, u_bank3    VSS, u_bank1
          (mV)            (mV)
========= =============== ===============
M1 to V5  0.29            0.31
M6        19.25           19.69
V6        0.22            0.27
M7        4.55            7.46
V7        0.24            0.33
M8        9.74            7.97
V8        0.45            0.51
M9        41.62           43.68
Sum       76.36           80.22
Drop      77.61           81.58
========= =============== ===============

More than half of the drop was in M9: straps of 1.6 um at a 25 um pitch,
fed at one 1.6 um point every 50 um, carry each point's current (about
8 mA on average, more over the banks) tens of um along a single strap. A quarter was in M6, which over a bank is the
bank's own supply pins. The analysis draws a bank's current from the middle
of each of its 17 M6 pins of a net (3.3 mA a pin), so each pin carries its
current along 0.288 um of M6 to that middle from the M7 straps, which sat at
up to 5 um from it. The vias took under 2%.

2 Grid
======

The grid is built from the bumps down, and every position is found by
query (``flow/lsu_cluster/pdn.tcl``): the die and core corners for the
bump array and the middle of the banks' M6 pins from the bank's own view.
It serves the R12 die and the new bank outline alike.

========= ========================== ========= ========= ================
Layer     Where                      Width     Pitch     Note
                                     (um)      (um)
========= ========================== ========= ========= ================
M9        whole die, vertical        2.0       7.143     under every bump
                                                         column
M8        whole die, horizontal      2.0       7.143     under every bump
                                                         row
M7        over a bank, at the pins'  0.544     --        VDD over the
          middle                                         middle, VSS
                                                         0.8 um each side
M7        over a bank, pairs         0.288     21.6      at 10.8 um and
                                                         more from the
                                                         middle
M7        spine, channels, strips    0.544     10.8      as in R12
M6        spine, channels, strips    0.288     5.4       was 10.8
M5        spine, channels, strips    0.12      5.4       was 10.8
M1, M2    rails                      0.018     0.54      as in R12
========= ========================== ========= ========= ================

Pitch is the pitch of one net. Seven straps of a net to the 50 um bump
pitch, VSS half a strap pitch from VDD, put one M8 and one M9 strap of the
right net under every bump, so each feed point sits on an M8/M9 crossing.
2.0 um is the widest M8 and M9 of the kit's rules, and the 1.57 um between
a VDD and a VSS strap keeps the 1.0 um that wide metal needs. The two
layers are each 56% covered.

The VDD strap over the middle of each bank's pins puts a via stack on the
point from which the analysis draws the bank's current. The VSS straps
cannot sit on that point as well, and pdngen places them no nearer than
0.8 um. The 0.288 um pairs every 21.6 um feed the pins along their length,
as the bank's own grid expects.

The via arrays generated on the R12 floorplan are listed below, with the
smallest gap between cuts against the kit's rule.

===== ========================== ======================== ======== ========
Via   Crossing                   Cuts                     Gap (um) Rule (um)
===== ========================== ======================== ======== ========
V8    M8 and M9, 2.0 by 2.0      17 x 18 of 0.04 um,      0.074    0.057
                                 0.114 um pitch
V7    M7 0.544 and M8            26 x 7, 0.078 um pitch   0.046    0.045
V7    M7 0.288 and M8            26 x 4, 0.078 um pitch   0.046    0.045
V6    M7 0.544 and a bank pin    4 x 7, 0.078 um pitch    0.046    0.045
V6    M7 0.288 and a bank pin    4 bars of 0.288 x 0.032  0.046    0.045
===== ========================== ======================== ======== ========

Over each bank the grid now takes 15 M7 straps and 114 of the 2,149 M7
tracks that cross the bank (5.3%), where the R12 grid took 24 to 26 straps
and 261 to 283 tracks (12.1 to 13.2%). A track is counted as taken when a
0.032 um wire on it would come within 0.072 um of a strap. On the new
outline (144.882 um wide) the same 15 straps fall on the bank.

3 Before and after
==================

The new grid was built with ``flow/lsu_cluster/pdn.tcl`` on a copy of the
R12 routed database (``build/r12_top/6_final.odb``), from which the old
supply wires and pins and all signal wires had been removed, and read with
the same analysis and instance powers. The figures below are the project's
own analysis (``make ir-layers``), not sign-off's.

====== ============================ ================= =================
Rail   Grid                         Worst drop        Worst pin
====== ============================ ================= =================
VDD    R12                          77.61 mV, 11.09%  ``u_bank3``
VDD    R13                          12.19 mV, 1.74%   ``u_bank2``
VSS    R12                          81.58 mV, 11.65%  ``u_bank1``
VSS    R13                          12.90 mV, 1.84%   ``u_bank5``
====== ============================ ================= =================

The drop is under the top's 2.0% on both rails, but above the 1.5% that
was aimed at, so the total with the bank's own 0.62% is 2.4 to 2.5% of the
3%. The shares at the worst pin with the new grid are listed below.

========= =============== ===============
Level     VDD, u_bank2    VSS, u_bank5
          (mV)            (mV)
========= =============== ===============
M1 to V5  0.01            0.00
M6        1.22            2.78
V6        0.79            0.37
M7        0.95            0.63
V7        0.31            0.13
M8        5.34            5.91
V8        0.47            0.45
M9        2.69            2.24
Sum       11.78           12.51
Drop      12.19           12.90
========= =============== ===============

M8 now holds almost half of the drop. Much of the drop lies around the
feed points, where a 1.6 um square on a 2.0 um strap hands its current to
one M8 strap and one M9 strap: with larger feed points (section 4) the
bank drop halves. On VSS the 0.8 um of M6 between the VSS
straps and the middle of the pins adds 1.6 mV over VDD.

Denser M5 and M6 in the spine were needed for the top's own cells. With
M5 and M6 at 10.8 um the bank drop was as above, but a clock buffer in the
12 um channel east of ``u_bank2`` (``clkbuf_leaf_3_clk``) read 21.1 mV,
72% of it in the M1 and M2 rails. With M5 at 5.4 um and M6 still at
10.8 um, registers in the north strip (``u_slot_control.dst_history[25]``)
read 14.6 mV. In the R12 grid the same buffer read 58.7 mV, hidden behind
the banks.

4 Feed points
=============

The 1.6 um feed points bind. With each feed point taken as a 16 um square
under a 16 um bump, which takes in the two or three M9 straps of the net
under it, the new grid reads 8.32 mV (1.19%) on VDD, worst at
``clkbuf_leaf_3_clk``, with the banks at 4.6 to 6.0 mV, and 7.80 mV
(1.11%) on VSS at ``u_bank5``. The R12 grid reads 35.65 mV (5.09%) and
29.74 mV (4.25%) with the same squares, each spanning one 1.6 um strap. The
sign-off configuration keeps its 1.6 um points.

The feed points of the sign-off configuration lie on the R12 M9 straps.
The new M9 straps sit elsewhere, so the points must be written again
from the new database with ``scripts/power_sources.py``.

5 Not covered
=============

* The grid was built on the R12 die and banks, not on the new bank outline
  and die, and signal wires were removed rather than routed round the new
  straps. The R12 routing used M7 over the banks where the new straps
  stand.
* The kit's DRC deck was not run. Only the cut sizes and cut gaps of the
  generated vias, the strap widths and spacings, and ``check_power_grid``
  on both rails of the R12 floorplan (all shapes connected) were checked.
* The analysis draws each bank's current at the middle of its pins and
  leaves out the bank's own grid. The bank's own drop (0.62%, its R11
  sign-off) is added by hand.
* The drop is static, at the 0.70 V of the typical corner, with the R12
  sign-off power report.
