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
at least 33.8 ps after its mean arrival at FF (section 5). The delay cells
put on those short input paths cost setup at SS. In run R03 the worst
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

The bank's figures are listed below, from the routed bank of run R03 with
the flow's extracted parasitics and propagated clocks. Insertion is the
midpoint of the early and late arrival at a register's clock pin, counted
from the bank clock pin.

================= ======= ======== ======== ======== ======== ======== ======== ======== ========
Registers         Count   SS min   SS mean  SS max   SS       FF min   FF mean  FF max   FF
                                                     spread                              spread
================= ======= ======== ======== ======== ======== ======== ======== ======== ========
Input port        217     182.2    190.8    220.7    38.5     107.8    113.6    130.9    23.1
Output port       203     182.3    190.8    196.3    14.0     108.5    114.1    117.8    9.3
All port          420     182.2    190.8    220.7    38.5     107.8    113.8    130.9    23.1
All               2,781   176.9    189.6    220.7    43.8     104.0    113.1    130.9    26.8
================= ======= ======== ======== ======== ======== ======== ======== ======== ========

The latency target of the bank clock pins is therefore the top port
registers' mean insertion less 190.8 ps at SS and less 113.8 ps at FF.

A bank whose port registers are clocked D later than the top's moves every
path across the boundary by D, toward hold on the inputs and setup on the
outputs, and a bank clocked early does the opposite. Both levels repair hold
to 15 ps beyond the specification's 10 ps hold uncertainty, so D may take up
to that 15 ps and leave the uncertainty whole. The tolerance is therefore
15 ps at each corner. It holds while the bank's worst port slack covers it,
which in run R11 is 77.5 ps of setup at SS and 14.0 ps of hold at FF. The
check reads both from the bank's reports and fails if either drops below
15 ps.

Note that the bank abstract written from the placed bank gives its clock pin
a clock tree insertion of 0 ps and, as pin capacitance, the placed bank's
whole clock net of 1,535 fF. A top tree built against that view sees neither
the bank's insertion nor the load of its root buffer.

On the routed top of run R12 with the routed bank of run R11, ``make
clock-targets`` finds ``u_bank4``, ``u_bank6`` and ``u_bank7`` late by 48.6,
63.3 and 26.3 ps at SS and by 45.2, 63.6 and 27.6 ps at FF. The other five
banks are within 13.5 ps. The check also fails on the bank's worst port hold
slack at FF, 14.0 ps against the 15 ps tolerance.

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

5.2 Routed top, run R12
-----------------------

The figures below come from ``make budgets`` on the routed top of run R12
(``6_final.odb`` of ``lsu_cluster`` with its extracted parasitics and
propagated clocks), with every bank read through the views of the routed
bank of run R11. Each corner is timed in its own session, SS for the top
maximum and FF for the top minimum, with 5% OCV. The top sides count from
the top port registers' mean clock arrival, which is 561.3 ps at SS and
352.3 ps at FF. Slacks are the top's at the bank pins, so they hold the
bank's own timing from its views. Scan pins are left out, because scan data
moves only in shift mode. The report gives the worst figure of each side of
each bank, and the worst of each bus over the eight banks.

The figures at SS are listed below in ps, each the worst over the pins of
one side of one bank.

=========== ========= ========= ========= ========= ========= ========= ========= =========
Instance    Top max   Top max   Top min   Top min   Setup     Setup     Hold      Hold
            in        out       in        out       slack in  slack out slack in  slack out
=========== ========= ========= ========= ========= ========= ========= ========= =========
``u_bank0`` 975.0     799.1     53.7      103.5     89.7      237.5     160.6     197.3
``u_bank1`` 967.2     790.2     45.4      128.9     74.4      251.0     173.8     209.1
``u_bank2`` 899.6     649.4     55.1      -1.7      82.6      422.8     172.7     72.7
``u_bank3`` 862.0     565.5     55.1      9.4       114.8     461.1     148.2     92.6
``u_bank4`` 954.5     735.6     43.5      3.3       68.8      237.5     117.0     113.0
``u_bank5`` 887.1     949.4     41.5      4.3       81.6      109.1     171.5     71.2
``u_bank6`` 993.1     913.5     24.8      74.4      106.3     73.1      86.9      208.4
``u_bank7`` 1,031.4   911.2     30.8      101.7     53.2      116.0     135.0     210.1
=========== ========= ========= ========= ========= ========= ========= ========= =========

The figures at FF are listed below in ps in the same way.

=========== ========= ========= ========= ========= ========= ========= ========= =========
Instance    Top max   Top max   Top min   Top min   Setup     Setup     Hold      Hold
            in        out       in        out       slack in  slack out slack in  slack out
=========== ========= ========= ========= ========= ========= ========= ========= =========
``u_bank0`` 542.6     457.4     27.8      66.1      582.4     661.4     64.9      105.3
``u_bank1`` 548.7     462.2     24.3      85.7      570.2     664.3     77.8      117.9
``u_bank2`` 501.5     372.9     19.3      1.2       604.9     771.4     78.0      24.3
``u_bank3`` 467.1     309.9     23.9      -2.7      633.1     810.2     66.8      31.1
``u_bank4`` 511.8     403.1     18.8      -18.1     642.1     660.6     15.4      53.5
``u_bank5`` 492.3     591.6     14.2      -6.9      607.3     540.5     60.9      25.4
``u_bank6`` 593.2     527.9     9.3       21.5      602.5     529.5     -4.3      116.2
``u_bank7`` 590.8     530.7     17.3      51.6      574.6     564.4     45.2      113.2
=========== ========= ========= ========= ========= ========= ========= ========= =========

At SS the inputs exceed the 875 ps top part in seven of the eight contexts,
all on the ``al_`` bus, up to 1,031.4 ps at ``u_bank7/al_payload0[21]``.
Only ``u_bank3`` holds, 13.0 ps inside. The outputs exceed it on
``el_valid`` of ``u_bank5`` to ``u_bank7``, up to 949.4 ps. Every one of
those pins still has positive setup slack, at least 53.2 ps, because the
bank side of those paths is shorter than its 375 ps part. The minimum of
0 ps is missed at SS on ``pk_free[0]`` of ``u_bank2`` (-1.7 ps) and at FF on
the outputs of ``u_bank3`` (``pk_pair``, -2.7 ps), ``u_bank4``
(``rd_data0[55]``, -18.1 ps) and ``u_bank5`` (``rd_data0[5]``, -6.9 ps).
The hold slack of every output pin stays positive, at least 24.3 ps at FF,
because the bank's clock-to-output covers what the top part lacks. The
bank clock pins of ``u_bank4``, ``u_bank6`` and ``u_bank7`` are 26 to 64 ps
late against their target in run R12 (section 4), which the slacks include
and the top parts do not.

The contexts that come within 10 ps of a budget without missing it are
listed below.

=========== ====== ====== ============================ ===================
Instance    Corner Side   Pin                          Top part (ps)
=========== ====== ====== ============================ ===================
``u_bank2`` FF     output ``pk_free[0]``               1.2 above 0
``u_bank3`` SS     output ``pk_pair``                  9.4 above 0
``u_bank4`` SS     output ``rd_data0[55]``             3.3 above 0
``u_bank5`` SS     output ``pk_free[1]``               4.3 above 0
``u_bank6`` FF     input  ``fl_data[38]``              9.3 above 0
=========== ====== ====== ============================ ===================

The hold slack of the ``u_bank6`` inputs at FF is negative (-4.3 ps on
``fl_``) although their top part of 9.3 ps holds, because that bank is
clocked 63.6 ps late, which moves its inputs toward hold by as much.

The worst top parts of each bus over the eight banks are listed below, the
maximum at SS and the minimum at FF, with their pins.

===== ====== ===== ========= ========================== ========= ==========================
Bus   Side   Pins  Top max   Pin of the maximum         Top min   Pin of the minimum
                   SS (ps)                              FF (ps)
===== ====== ===== ========= ========================== ========= ==========================
al    input  800   1,031.4   u_bank7/al_payload0[21]    14.2      u_bank5/al_payload0[23]
cf    input  128   628.2     u_bank1/cf_inject_bit1[0]  46.8      u_bank6/cf_inject_bit1[6]
fl    input  600   576.9     u_bank6/fl_set[4]          9.3       u_bank6/fl_data[38]
gr    input  48    371.0     u_bank6/gr_lane1[0]        28.4      u_bank3/gr_lane0[0]
rst   input  8     394.9     u_bank7/rst_n              35.7      u_bank3/rst_n
st    input  664   610.8     u_bank7/st_valid           19.3      u_bank2/st_data[15]
tw    input  80    790.0     u_bank7/tw_hit[0]          27.8      u_bank0/tw_valid[0]
el    output 168   949.4     u_bank5/el_valid           45.4      u_bank4/el_valid
ev    output 24    799.1     u_bank0/ev_uncorrectable   21.5      u_bank6/ev_uncorrectable
pk    output 40    384.3     u_bank1/pk_late[1]         -2.7      u_bank3/pk_pair
rd    output 1056  612.4     u_bank1/rd_data0[48]       -18.1     u_bank4/rd_data0[55]
rt    output 336   704.0     u_bank1/rt_lane1[1]        12.8      u_bank4/rt_rob1[7]
===== ====== ===== ========= ========================== ========= ==========================

By port group, the allocation, tag result and grant group misses its setup
part on ``al_`` in seven contexts, the pick status, result tags and result
data group misses its hold part on ``pk_`` and ``rd_`` in three, the events
and error log group misses its setup part on ``el_valid`` in three, and the
fill and store and the configuration and reset groups hold in every
context, ``fl_`` by 9.3 ps at FF. The report does not split a side of one
bank by port group, so a group's figure in a context is known only where it
is the worst of its side. The misses are listed in ``signoff/pending``
(``bank_budgets``).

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
