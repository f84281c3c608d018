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
height of the bank in wire. The bank is 85.320 um high (run R13), so that
wire is under 100 um. The bank side is given 30% of the cycle, 375 ps,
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

Note that the bank repairs hold against 0 ps on inputs that the top
launches at least 11.2 ps after its mean arrival at FF in run R16 (section
5.2). The delay cells put on those short input paths cost setup at SS, and
their delay depends on the slew that the top delivers. In the routed bank of
run R13 the input ``al_payload0[14]`` passes a hold buffer (HB4xp67) between
its pin and its input buffer, which takes 77.8 ps at SS from the pin behind
the BUFx4 of the bank's constraints. Behind the 204.6 ps slew that the top of
run R15 delivered to that pin it took 146.3 ps (R16 Top ECO stage on
extracted wires, the bank view, section 4). The bank's view gives each input
one setup and hold value, taken at the BUFx4's slew, so the top's timing
through the view does not see that difference.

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

On the routed top of run R16 with the routed bank of run R13, the top's port
registers have a mean insertion of 552.8 ps at SS and 355.7 ps at FF, so the
targets are 358.4 ps and 240.8 ps. ``make clock-targets`` finds three banks
off their target by more than the tolerance, as listed below, and fails on
them. The other five banks are within 13.7 ps at both corners. The bank's
worst port slacks cover the tolerance.

=========== ============== ==============
Instance    Error at SS    Error at FF
            (ps)           (ps)
=========== ============== ==============
``u_bank2`` -6.2           -23.3
``u_bank3`` -9.1           -25.8
``u_bank6`` +24.1          +20.8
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

5.2 Routed top, run R16
-----------------------

The figures below come from ``make budgets`` on the routed top of run R16
(``6_final.odb`` of ``lsu_cluster``, flow of commit ``2ac9182``, with its
extracted parasitics and propagated clocks), with every bank read through
the views of the routed bank of run R13. Each corner is timed in its own
session, with 5% OCV. The top parts count from the mean clock arrival at
the top's registers, which is 551.4 ps at SS and 351.9 ps at FF in run R16
(552.8 ps and 355.7 ps at the port registers alone). Scan pins are left
out, because scan data moves only in shift mode, and no other bank pin is
left untimed. The report gives the worst top part of each side (inputs and
outputs) of each bank, and of each bus over all eight banks, each with its
pin.

The worst top part of each port group in each context is listed below in ps,
as the maximum and the minimum over the group's pins, first at SS. The
budget is at most 875 ps and at least 0 ps. A figure without parentheses is
measured, because the pin that sets the worst figure of that side of that
bank belongs to the group. A figure in parentheses is a bound, because the
worst pin of that side belongs to another group. It is the nearer of that
side's worst figure and the group's worst figure over all eight banks, and
the group's own figure lies at or inside it. The split of each side by group
was not measured on run R16.

=========== ================== ================== ================== ================== ==================
Instance    ``al_``, ``tw_``,  ``pk_``, ``rt_``,  ``fl_``, ``st_``   ``cf_``, ``rst_n`` ``ev_``, ``el_``
            ``gr_`` (in)       ``rd_`` (out)      (in)               (in)               (out)
=========== ================== ================== ================== ================== ==================
``u_bank0`` 905.5 / (53.1)     906.7 / (135.2)    (704.3) / 30.5     (666.5) / (89.5)   (906.7) / 135.2
``u_bank1`` 913.5 / (53.1)     857.9 / 131.1      (704.3) / 34.0     (666.5) / (89.5)   (857.9) / (131.1)
``u_bank2`` 911.3 / (53.1)     675.3 / 22.8       (704.3) / 25.7     (666.5) / (89.5)   (675.3) / (28.8)
``u_bank3`` 905.9 / (53.1)     773.1 / 6.2        (704.3) / 21.0     (666.5) / (89.5)   (773.1) / (28.8)
``u_bank4`` 931.4 / (53.1)     (746.8) / 14.3     (704.3) / 26.7     (666.5) / (89.5)   746.8 / (28.8)
``u_bank5`` 930.5 / (53.1)     (906.7) / 7.0      (704.3) / 23.2     (666.5) / (89.5)   971.3 / (28.8)
``u_bank6`` 1,018.5 / (53.1)   (906.7) / 101.6    (704.3) / 20.0     (666.5) / (89.5)   950.0 / (101.6)
``u_bank7`` 1,014.2 / (53.1)   (906.7) / 128.2    (704.3) / 31.7     (666.5) / (89.5)   932.7 / (128.2)
=========== ================== ================== ================== ================== ==================

The same figures at FF are listed below.

=========== ================== ================== ================== ================== ==================
Instance    ``al_``, ``tw_``,  ``pk_``, ``rt_``,  ``fl_``, ``st_``   ``cf_``, ``rst_n`` ``ev_``, ``el_``
            ``gr_`` (in)       ``rd_`` (out)      (in)               (in)               (out)
=========== ================== ================== ================== ================== ==================
``u_bank0`` 508.3 / (21.4)     586.4 / 71.3       (409.7) / 21.4     (438.3) / (33.4)   (586.4) / (71.3)
``u_bank1`` 505.9 / (22.4)     531.1 / 61.7       (409.7) / 22.4     (438.3) / (33.4)   (531.1) / (61.7)
``u_bank2`` 473.0 / (11.4)     433.0 / -2.4       (409.7) / 11.2     (438.3) / (33.4)   (433.0) / (11.4)
``u_bank3`` 468.8 / (14.0)     464.5 / -1.5       (409.7) / 14.0     (438.3) / (33.4)   (464.5) / (11.4)
``u_bank4`` 501.4 / (11.6)     413.7 / -20.1      (409.7) / 11.6     (438.3) / (33.4)   (413.7) / (11.4)
``u_bank5`` 506.6 / (12.7)     (586.4) / -24.6    (409.7) / 12.7     (438.3) / (33.4)   590.9 / (11.4)
``u_bank6`` 575.0 / (11.7)     (537.8) / 31.4     (409.7) / 11.7     (438.3) / (33.4)   537.8 / (31.4)
``u_bank7`` 577.9 / (20.2)     (529.4) / 57.9     (409.7) / 20.2     (438.3) / (33.4)   529.4 / (57.9)
=========== ================== ================== ================== ================== ==================

The worst top parts of each bus over the eight banks in run R16 are listed
below, with the pins of the maximum at SS and of the minimum at FF. The
bounds of the two tables above come from these figures.

===== ====== ===== ======= ======= ======= ======= ============================== ==============================
Bus   Side   Pins  SS max  SS min  FF max  FF min  Pin of the SS maximum          Pin of the FF minimum
                   (ps)    (ps)    (ps)    (ps)
===== ====== ===== ======= ======= ======= ======= ============================== ==============================
al    input  800   1,018.5 57.3    577.9   11.4    ``u_bank6/al_payload0[13]``     ``u_bank2/al_payload0[24]``
tw    input  80    808.1   101.4   509.3   43.7    ``u_bank6/tw_hit[1]``           ``u_bank1/tw_way1[0]``
gr    input  48    412.5   53.1    267.0   19.2    ``u_bank6/gr_lane1[0]``         ``u_bank3/gr_lane0[1]``
fl    input  600   704.3   20.0    409.7   11.2    ``u_bank7/fl_way[1]``           ``u_bank2/fl_data[42]``
st    input  664   680.3   63.6    363.9   14.1    ``u_bank7/st_valid``            ``u_bank3/st_data[24]``
cf    input  128   666.5   128.0   438.3   67.9    ``u_bank1/cf_inject_bit1[4]``   ``u_bank6/cf_inject_en``
rst   input  8     516.4   89.5    311.9   33.4    ``u_bank7/rst_n``               ``u_bank2/rst_n``
pk    output 40    396.4   6.2     255.6   -1.5    ``u_bank1/pk_late[1]``          ``u_bank3/pk_pair``
rt    output 336   906.7   106.7   586.4   18.9    ``u_bank0/rt_lane0[1]``         ``u_bank4/rt_valid[0]``
rd    output 1,056 657.6   20.9    385.8   -24.6   ``u_bank1/rd_data1[24]``        ``u_bank5/rd_data0[15]``
ev    output 24    796.7   28.8    455.8   11.4    ``u_bank0/ev_uncorrectable``    ``u_bank4/ev_merged``
el    output 168   971.3   102.3   590.9   48.8    ``u_bank5/el_valid``            ``u_bank4/el_valid``
===== ====== ===== ======= ======= ======= ======= ============================== ==============================

5.3 Misses and margins
----------------------

The contexts of run R16 that miss a budget are listed below. The allocation,
tag result and grant group exceeds 875 ps at SS in all eight contexts, each
time on an ``al_`` pin. The events and error log group exceeds it on
``el_valid`` in ``u_bank5``, ``u_bank6`` and ``u_bank7``, and the pick
status, result tags and result data group on ``rt_lane0[1]`` in
``u_bank0``. At FF the pick status, result tags and result data group falls
under 0 ps in ``u_bank2`` to ``u_bank5``.

=========== ====== ============================ ========================= ===============
Instance    Corner Port group                   Pin                       Top part (ps)
=========== ====== ============================ ========================= ===============
``u_bank0`` SS     allocation, tag result and   ``al_payload1[17]``       905.5
                   grant
``u_bank1`` SS     allocation, tag result and   ``al_line[8]``            913.5
                   grant
``u_bank2`` SS     allocation, tag result and   ``al_payload1[22]``       911.3
                   grant
``u_bank3`` SS     allocation, tag result and   ``al_payload0[6]``        905.9
                   grant
``u_bank4`` SS     allocation, tag result and   ``al_payload0[24]``       931.4
                   grant
``u_bank5`` SS     allocation, tag result and   ``al_payload0[19]``       930.5
                   grant
``u_bank6`` SS     allocation, tag result and   ``al_payload0[13]``       1,018.5
                   grant
``u_bank7`` SS     allocation, tag result and   ``al_payload0[14]``       1,014.2
                   grant
``u_bank0`` SS     pick status, result tags     ``rt_lane0[1]``           906.7
                   and result data
``u_bank5`` SS     events and error log         ``el_valid``              971.3
``u_bank6`` SS     events and error log         ``el_valid``              950.0
``u_bank7`` SS     events and error log         ``el_valid``              932.7
``u_bank2`` FF     pick status, result tags     ``rd_data1[4]``           -2.4
                   and result data
``u_bank3`` FF     pick status, result tags     ``pk_pair``               -1.5
                   and result data
``u_bank4`` FF     pick status, result tags     ``rd_data1[5]``           -20.1
                   and result data
``u_bank5`` FF     pick status, result tags     ``rd_data0[15]``          -24.6
                   and result data
=========== ====== ============================ ========================= ===============

Two contexts come within 10 ps of a budget without missing it, both at SS
in the pick status, result tags and result data group: ``u_bank3``, 6.2 ps
above 0 on ``pk_pair``, and ``u_bank5``, 7.0 ps above 0 on ``pk_free[0]``.
No other measured figure or bound lies within 10 ps of a budget. Two cases
are not resolved by the report, because a bound lies over 875 ps: the pick
status, result tags and result data group in ``u_bank5``, ``u_bank6`` and
``u_bank7`` at SS, and the events and error log group in ``u_bank0`` at SS.
Each of them is at most 906.7 ps, and whether it misses or comes within
10 ps of the budget was not measured. The fill and store and the
configuration and reset groups hold in every context at both corners, at
most 704.3 ps and at least 11.2 ps. Every top part at FF is under 875 ps, at
most 590.9 ps.

Every pin keeps positive slack in the top's own timing through the bank's
view, at least 17.6 ps of setup at SS (inputs of ``u_bank7``) and 6.6 ps of
hold at FF (outputs of ``u_bank4``), because the bank side of those paths is
shorter than its 375 ps part in the view and the bank's clock-to-output
covers what the top part lacks. Flat timing through every bank copy does
not agree on the allocation inputs, where it reads -61.6 ps of setup at SS
into ``u_bank7/al_payload0_q[14]`` (section 3). Three bank clock pins are
off their target by -25.8 to +24.1 ps in run R16 (section 4), which the
slacks include and the top parts do not.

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

On the routed top of run R16 ``make budgets`` fails on 12 sides of the
eight banks at SS and 4 at FF (section 5.3), and ``make clock-targets``
fails on four figures, those of the three banks of section 4.
