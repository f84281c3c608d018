.. ===========================================================================
.. budgets.rst: port budgets of the bank partition
.. ===========================================================================

==================================
Ambergris-LSU bank port budgets
==================================

1 Budgets
=========

Every input of ``lsu_bank`` is captured in a register near its pin, and every
output leaves a register, so each bank bus has one cycle between a top
register and a bank register. That cycle is split between the two levels.
Both parts count from the mean clock arrival at the registers of their own
level, and the latency target of section 4 puts the two means at one time.
The budgets of every bank port except ``clk`` are listed below, as the
bank's sign-off configuration and functional constraints state them.

===== =========== ========= ========= =========== ======================
Mode  Period (ps) Top part  Top part  Bank part   Bank part net of setup
                  max (ps)  min (ps)  (ps)        uncertainty (ps)
===== =========== ========= ========= =========== ======================
func  1,250       875       0         375         340
shift 10,000      7,000     0         3,000       2,965
===== =========== ========= ========= =========== ======================

The top part is the external delay of the bank's constraints. For an input
it ends at the bank pin, and for an output it runs from the pin to the
capturing top register, that register's setup included.

2 Derivation
============

The bank side of a port path is one register, a pin buffer and at most the
height of the bank in wire. The bank is 90.2 um high (run R02), so that wire
is about 100 um at most. The bank side is given 30% of the cycle, 375 ps,
of which the setup uncertainty of the specification takes 35 ps. The top gets
the other 70%, 875 ps, for its own register, the spine wire and its logic.

The longest top parts follow from the floorplan of the Ambergris-LSU design
plan, section 6.2. Columns lie at x = 0, 154, 308 and 462 um, each 142 um
wide, and the spine runs between y = 96 and 146 um, so the spine centre is
about 300 um from the far edge of columns 0 and 3. The top end of each bus
and its longest wire are listed below.

======================== ================================ ============ =============
Bus                      Top end                          Farthest     Wire (um)
                                                          banks
======================== ================================ ============ =============
``al_``, ``tw_``         front end, spine west end        column 3     about 550
``cf_``, ``ev_``,        configuration and ECC log        column 0     about 550
``el_``                  registers, spine east end
``gr_``, ``pk_``         slot control, spine centre       columns 0, 3 about 300
``rt_``                  tag stage of the return          columns 0, 3 about 300
                         crossbar, spine centre
``rd_``                  writeback registers, spine       columns 0, 3 about 250 and
                         centre, after the merge stage                 the 16-input
                         of each column                                AND-OR
``st_``                  store station, middle of the     columns 0, 3 about 300
                         south edge
``fl_``                  fill station of each column      own column   under 150
``rst_n``                bank reset registers, spine      columns 0, 3 about 300
                         centre
======================== ================================ ============ =============

The allocation and tag result buses are the longest, with steering and
credit logic ahead of 550 um of wire, and they set the top part. The shift
budget keeps the same split of the 10 ns shift cycle.

3 Hold
======

Both minimum delays are 0 ps. The bank closes hold on its inputs as if the
top's data changed right at the mean clock arrival, and it promises only
that its outputs change no earlier than that time. The top therefore owes no
delay of its own on either side, and the clock-to-output of the launching
register is margin. That margin holds only while both levels clock their
port registers together (section 4).

Note that the bank repairs hold against 0 ps on inputs that the top launches
at least 8.1 ps after its mean arrival at FF in run R14 (section 5.2). The
delay cells put on those short input paths cost setup at SS. In run R03 the worst
allocation and configuration input paths pass one HB4 delay cell each, of
147.1 ps and 140.8 ps at SS.

4 Clock alignment
=================

The top's tree feeds each bank clock pin, and the bank's tree adds its own
insertion behind it. Each bank clock pin is given a latency target equal to
the mean insertion of the top's port registers less the mean insertion of
the bank's port registers (Ambergris-LSU design review, R10). Port registers
are those that capture an input or launch an output through logic alone.
The reset, scan and clock ports are left out, as are clock gate enables that
an input reaches.

The bank's figures are listed below, from the routed bank of run R13 with
the flow's extracted parasitics and propagated clocks (``make
port-clocks-lsu_bank``). Insertion is the
midpoint of the early and late arrival at a register's clock pin, counted
from the bank clock pin.

================= ======= ======== ======== ======== ======== ======== ======== ======== ========
Registers         Count   SS min   SS mean  SS max   SS       FF min   FF mean  FF max   FF
                                                     spread                              spread
================= ======= ======== ======== ======== ======== ======== ======== ======== ========
Input port        217     185.3    196.0    216.5    31.2     108.2    116.2    131.8    23.6
Output port       203     184.9    192.6    220.1    35.1     106.9    113.5    132.3    25.5
All port          420     184.9    194.4    220.1    35.1     106.9    114.9    132.3    25.5
All               2,781   179.4    192.5    220.1    40.7     104.5    113.8    132.3    27.9
================= ======= ======== ======== ======== ======== ======== ======== ======== ========

The latency target of the bank clock pins is therefore the top port
registers' mean insertion less 194.4 ps at SS and less 114.9 ps at FF.

A bank whose port registers are clocked D later than the top's moves every
path across the boundary by D, toward hold on the inputs and setup on the
outputs, and a bank clocked early does the opposite. Both levels repair hold
to 15 ps beyond the specification's 10 ps hold uncertainty, so D may take up
to that 15 ps and leave the uncertainty whole. The tolerance is therefore
15 ps at each corner. It holds while the bank's worst port slack covers it,
which in run R13 is 78.1 ps of setup at SS and 17.5 ps of hold at FF. The
check reads both from the bank's reports and fails if either drops below
15 ps.

Note that the bank abstract written from the placed bank gives its clock pin
a clock tree insertion of 0 ps and, as pin capacitance, the placed bank's
whole clock net of 1,535 fF. A top tree built against that view sees neither
the bank's insertion nor the load of its root buffer.

On the routed top of run R14 with the routed bank of run R13, the top's port
registers have a mean insertion of 547.2 ps at SS and 351.6 ps at FF, so the
targets are 352.8 ps and 236.7 ps. ``make clock-targets`` finds five banks
off their target by more than the tolerance, as listed below. The other
three banks are within 13.7 ps at both corners. The bank's worst port
slacks cover the tolerance.

=========== ============== ==============
Instance    Error at SS    Error at FF
            (ps)           (ps)
=========== ============== ==============
``u_bank0`` +47.0          +24.5
``u_bank2`` +0.2           -19.5
``u_bank3`` +4.1           -17.1
``u_bank5`` +25.1          +9.1
``u_bank7`` +16.4          +6.9
=========== ============== ==============

5 Budgets in the placed contexts
================================

5.1 Port groups
---------------

The bank was built with the budgets of its functional constraints, which
give every port group the same split. They are listed below in ps. The top
part counts from the mean clock arrival at the top's port registers, and the
bank part from that at the bank's. Hold is met against a top part of 0 ps on
both sides, with the specification's 10 ps hold uncertainty inside the
level that captures.

============================= ====================== ======= ======== ======== ========= ===========
Ports                         Port group             Dir     Top part Top part Bank part Bank part
                                                             setup    hold     setup     net of
                                                             (max)    (min)              uncertainty
============================= ====================== ======= ======== ======== ========= ===========
``al_``, ``tw_``, ``gr_``     allocation, tag result in      875      0        375       340
                              and grant
``pk_``, ``rt_``, ``rd_``     pick status, result    out     875      0        375       340
                              tags and result data
``fl_``, ``st_``              fill and store slices  in      875      0        375       340
``cf_``, ``rst_n``            configuration and      in      875      0        375       340
                              reset
``ev_``, ``el_``              events and error log   out     875      0        375       340
``scan_in``, ``scan_out``     scan chains            in, out 875      0        375       340
============================= ====================== ======= ======== ======== ========= ===========

5.2 Routed top, run R14
-----------------------

The figures below come from ``make budgets`` on the routed top of run R14
(``6_final.odb`` of ``lsu_cluster`` with its extracted parasitics and
propagated clocks), with every bank read through the views of the routed
bank of run R13. Each corner is timed in its own session, with 5% OCV. The
top parts count from the mean clock arrival at the top's registers, which
is 543.7 ps at SS and 346.8 ps at FF in run R14. Scan pins are left out,
because scan data moves only in shift mode. The report gives the worst
figure of each side of each bank and of each bus. The split by port group
below comes from the same report, run again in sessions of its own with
the records grouped by port.

The worst top part of each port group in each context at SS is listed
below in ps, as the maximum and the minimum over the group's pins. The
budget is at most 875 ps and at least 0 ps.

=========== ================== ================== ================== ================== ==================
Instance    ``al_``, ``tw_``,  ``pk_``, ``rt_``,  ``fl_``, ``st_``   ``cf_``, ``rst_n`` ``ev_``, ``el_``
            ``gr_`` (in)       ``rd_`` (out)      (in)               (in)               (out)
=========== ================== ================== ================== ================== ==================
``u_bank0`` 943.8 / 47.6       853.5 / 127.2      579.6 / 31.3       634.8 / 219.3      811.8 / 123.7
``u_bank1`` 948.3 / 54.4       869.6 / 92.8       602.4 / 42.4       638.5 / 220.2      809.6 / 203.5
``u_bank2`` 920.7 / 54.6       700.0 / 5.7        494.8 / 28.7       549.7 / 100.9      662.4 / 114.5
``u_bank3`` 922.8 / 49.4       749.7 / 2.4        464.0 / 35.8       502.0 / 105.8      564.9 / 170.6
``u_bank4`` 932.9 / 76.1       616.2 / 7.8        598.8 / 20.9       351.1 / 137.0      753.7 / 54.8
``u_bank5`` 908.5 / 64.6       608.6 / -5.3       541.1 / 26.3       395.2 / 137.3      948.2 / 107.8
``u_bank6`` 963.4 / 180.4      766.1 / 95.4       655.3 / 17.1       510.5 / 119.5      924.3 / 139.1
``u_bank7`` 1,046.4 / 164.3    764.2 / 112.8      658.8 / 24.2       512.5 / 120.5      907.0 / 139.6
=========== ================== ================== ================== ================== ==================

The same figures at FF are listed below.

=========== ================== ================== ================== ================== ==================
Instance    ``al_``, ``tw_``,  ``pk_``, ``rt_``,  ``fl_``, ``st_``   ``cf_``, ``rst_n`` ``ev_``, ``el_``
            ``gr_`` (in)       ``rd_`` (out)      (in)               (in)               (out)
=========== ================== ================== ================== ================== ==================
``u_bank0`` 534.6 / 15.2       538.6 / 66.7       318.7 / 19.9       414.6 / 102.1      459.1 / 80.0
``u_bank1`` 522.0 / 10.7       513.3 / 49.8       321.7 / 29.9       418.1 / 103.0      464.8 / 115.3
``u_bank2`` 482.1 / 8.1        429.0 / -5.8       229.9 / 10.1       346.2 / 39.6       382.7 / 61.3
``u_bank3`` 489.7 / 12.6       431.8 / -5.9       247.0 / 19.2       325.2 / 44.2       327.2 / 91.7
``u_bank4`` 496.5 / 24.6       341.4 / -26.1      304.6 / 9.9        199.3 / 73.3       420.3 / 24.7
``u_bank5`` 490.3 / 18.8       338.8 / -22.0      291.7 / 13.1       225.2 / 75.1       580.7 / 39.5
``u_bank6`` 566.1 / 83.8       447.3 / 17.2       384.2 / 12.2       300.7 / 62.4       525.2 / 62.7
``u_bank7`` 598.7 / 79.7       437.5 / 45.1       393.7 / 17.3       302.7 / 63.6       516.9 / 69.2
=========== ================== ================== ================== ================== ==================

At SS the allocation, tag result and grant group exceeds 875 ps in all
eight contexts, each time on an ``al_`` pin, up to 1,046.4 ps at
``u_bank7/al_line[29]``. The events and error log group exceeds it on
``el_valid`` of ``u_bank5`` (948.2 ps), ``u_bank6`` (924.3 ps) and
``u_bank7`` (907.0 ps). The pick status, result tags and result data group
falls under 0 ps in ``u_bank5`` at SS (-5.3 ps on ``pk_free[1]``) and in
``u_bank2`` to ``u_bank5`` at FF, down to -26.1 ps on ``rd_data0[54]`` of
``u_bank4`` and -22.0 ps on ``rd_data0[42]`` of ``u_bank5``. The fill and
store and the configuration and reset groups hold in every context at both
corners. Every top part at FF is under 875 ps, at most 598.7 ps.

The contexts that come within 10 ps of a budget without exceeding it are
listed below.

=========== ====== ============================ ========================= ===============
Instance    Corner Port group                   Pin                       Top part (ps)
=========== ====== ============================ ========================= ===============
``u_bank1`` SS     pick status, result tags     ``rt_lane1[0]``           5.4 under 875
                   and result data
``u_bank2`` SS     pick status, result tags     ``pk_pair``               5.7 above 0
                   and result data
``u_bank3`` SS     pick status, result tags     ``pk_free[0]``            2.4 above 0
                   and result data
``u_bank4`` SS     pick status, result tags     ``pk_free[0]``            7.8 above 0
                   and result data
``u_bank2`` FF     allocation, tag result and   ``al_payload0[24]``       8.1 above 0
                   grant
``u_bank4`` FF     fill and store               ``fl_data[6]``            9.9 above 0
=========== ====== ============================ ========================= ===============

Every pin keeps positive slack in the top, at least 28.9 ps of setup at SS
(``al_`` of ``u_bank7``) and 10.4 ps of hold at FF (``rd_`` of
``u_bank4``), because the bank side of those paths is shorter than its
375 ps part and the bank's clock-to-output covers what the top part lacks.
Five bank clock pins are off their target by -19.5 to +47.0 ps in run R14
(section 4), which the slacks include and the top parts do not.

The worst top parts of each bus over the eight banks in run R14 are listed
below, the maximum at SS and the minimum at FF, with their pins.

===== ====== ===== ========= ========================== ========= ==========================
Bus   Side   Pins  Top max   Pin of the maximum         Top min   Pin of the minimum
                   SS (ps)                              FF (ps)
===== ====== ===== ========= ========================== ========= ==========================
al    input  800   1,046.4   u_bank7/al_line[29]        8.1       u_bank2/al_payload0[24]
cf    input  128   638.5     u_bank1/cf_inject_bit1[1]  62.4      u_bank6/cf_inject_bit0[6]
fl    input  600   658.8     u_bank7/fl_way[1]          9.9       u_bank4/fl_data[6]
gr    input  48    428.4     u_bank6/gr_lane1[0]        19.6      u_bank3/gr_lane0[1]
rst   input  8     512.5     u_bank7/rst_n              39.6      u_bank2/rst_n
st    input  664   655.7     u_bank7/st_valid           21.9      u_bank3/st_data[37]
tw    input  80    793.0     u_bank6/tw_hit[1]          29.1      u_bank5/tw_hit[0]
el    output 168   948.2     u_bank5/el_valid           61.1      u_bank5/el_valid
ev    output 24    811.8     u_bank0/ev_uncorrectable   24.7      u_bank4/ev_merged
pk    output 40    393.5     u_bank6/pk_late[0]         -5.9      u_bank3/pk_pair
rd    output 1,056 626.8     u_bank1/rd_data0[42]       -26.1     u_bank4/rd_data0[54]
rt    output 336   869.6     u_bank1/rt_lane1[0]        -3.4      u_bank4/rt_valid[0]
===== ====== ===== ========= ========================== ========= ==========================

The misses are listed in ``signoff/pending`` (``bank_budgets``).

6 Checks
========

The project's own checks of the budgets and of the clock alignment are the
make targets listed below. Each corner is timed in an openroad session of its
own, with the level's functional constraints, in the ORFS environment of the
level.

============================ ============================================== ================================
Target                       Reads                                          Fails on
============================ ============================================== ================================
``port-clocks-lsu_bank``     routed bank, ``BANK_CLOCK_ODB`` and            a missing file, a register
                             ``BANK_CLOCK_SPEF``                            without clock arrival, no timed
                                                                            port path, or a mean insertion
                                                                            other than the constraints'
``port-clocks-lsu_cluster``  routed top, ``TOP_CLOCK_ODB`` and              the same
                             ``TOP_CLOCK_SPEF``
``clock-targets``            both levels' port clock reports                a bank pin off its target by
                                                                            more than 15 ps, or a bank port
                                                                            slack below 15 ps
``clock-targets-bad``        a made-up top with ``u_bank5`` 24 ps late at   the late pin passing, or the
                             FF, and a bank report cut after its header     cut report passing
``budgets``                  routed top with the bank abstract,             a top side over 875 ps or under
                             ``TOP_CLOCK_ODB``, ``TOP_CLOCK_SPEF`` and the  0 ps, or a bank pin without a
                             budgets of the bank's sign-off configuration   timed path
``budgets-bad``              the top of ``budgets`` against made-up         either miss passing
                             output budgets of 500 ps and at least 200 ps
============================ ============================================== ================================

The shift budget is not checked in the top, because the bank abstract is
written with ``scan_en`` at 0 and does not time the scan paths of shift mode.
