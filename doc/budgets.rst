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
which in run R03 is 28.0 ps of setup at SS and 17.4 ps of hold at FF. The
check reads both from the bank's reports and fails if either drops below
15 ps.

Note that the bank abstract written from the placed bank gives its clock pin
a clock tree insertion of 0 ps and, as pin capacitance, the placed bank's
whole clock net of 1,535 fF. A top tree built against that view sees neither
the bank's insertion nor the load of its root buffer.

The placed top of run R02 has ideal clocks, so its registers and bank clock
pins all read 0 ps. Every bank is then 190.8 ps late at SS and 113.8 ps late
at FF, and the check fails, as it must until the top has its tree.

5 Budgets in the placed contexts
================================

The figures below were measured on the placed top of run R02 (``3_place.odb``
of ``lsu_cluster``, wires estimated from placement, ideal clocks), with every
bank read through the abstract written from the placed bank. The abstract has
ideal clocks and estimated wires, so every figure is an estimate. Top sides
count from the top registers' mean clock arrival, which is 0 ps here. Setup
and hold slacks are the top's at the bank pins. Scan pins are left out,
because scan data moves only in shift mode.

The figures at SS (slow corner, 5% OCV, 35 ps setup uncertainty) are listed
below in ps.

=========== ========= ========= ========= ========= ========== =========== ========== ===========
Instance    Setup in  Setup out Hold in   Hold out  Top in max Top out max Top in min Top out min
=========== ========= ========= ========= ========= ========== =========== ========== ===========
``u_bank0`` 85.8      330.9     112.0     249.3     1,056.8    735.8       66.8       130.9
``u_bank1`` 52.5      310.5     110.5     258.4     1,073.8    755.3       65.7       148.1
``u_bank2`` 73.5      426.0     104.6     128.7     1,052.2    647.0       67.6       29.3
``u_bank3`` 153.6     532.7     111.4     125.2     968.2      524.1       65.7       27.2
``u_bank4`` 121.2     449.2     112.4     156.5     994.4      623.3       68.0       47.1
``u_bank5`` 145.1     216.8     110.6     136.2     980.3      852.7       65.8       33.6
``u_bank6`` 65.8      209.1     111.4     262.5     1,056.0    840.3       67.0       140.4
``u_bank7`` 66.1      228.6     110.2     254.1     1,049.9    861.9       65.5       137.4
=========== ========= ========= ========= ========= ========== =========== ========== ===========

The figures at FF (fast corner, 5% OCV, 10 ps hold uncertainty) are listed
below in ps.

=========== ========= ========= ========= ========= ========== =========== ========== ===========
Instance    Setup in  Setup out Hold in   Hold out  Top in max Top out max Top in min Top out min
=========== ========= ========= ========= ========= ========== =========== ========== ===========
``u_bank0`` 591.8     710.3     48.7      139.6     579.7      432.8       34.3       83.6
``u_bank1`` 579.8     700.2     48.0      141.1     579.9      442.6       33.8       89.7
``u_bank2`` 593.9     783.4     48.6      58.6      566.4      362.2       34.8       12.4
``u_bank3`` 632.4     860.0     48.4      56.9      526.3      275.2       33.8       11.1
``u_bank4`` 586.1     818.3     48.8      75.3      573.0      326.8       34.9       25.2
``u_bank5`` 617.2     633.0     48.0      63.4      545.8      510.1       33.9       15.4
``u_bank6`` 557.3     671.3     48.3      145.5     602.5      467.0       34.5       91.4
``u_bank7`` 564.3     677.9     47.9      143.6     595.6      473.7       33.8       89.5
=========== ========= ========= ========= ========= ========== =========== ========== ===========

At SS the allocation inputs miss the 875 ps budget in all eight contexts, by
93 to 199 ps. The worst pin is ``u_bank1/al_payload1[20]`` at 1,073.8 ps, at
the end of the steering path from a conflict buffer that run R02 reports at
1,070 ps. Every other bus holds, the closest being ``el_valid`` of
``u_bank7`` at 861.9 ps. At FF every pin holds, with at least 33.8 ps on the
inputs and 11.1 ps on the outputs above the 0 ps minimum.

The worst top side of each bus over the eight instances is listed below
beside the bank's own worst slack on that bus, from the routed bank of run
R03. The bank slack is what the bank side could give up before it misses.

========= ====== ============ ============ ============ ============
Bus       Side   Top side max Bank setup   Top side min Bank hold
                 at SS (ps)   slack at SS  at FF (ps)   slack at FF
                              (ps)                      (ps)
========= ====== ============ ============ ============ ============
``al_``   input  1,073.8      92.1         50.1         17.8
``tw_``   input  839.8        123.1        59.8         24.1
``cf_``   input  746.6        101.0        65.5         22.7
``st_``   input  725.7        28.0         52.7         20.7
``fl_``   input  508.5        72.2         33.8         35.4
``rst_n`` input  451.3        --           66.5         --
``gr_``   input  410.5        118.8        59.0         17.4
``el_``   output 861.9        200.7        56.1         40.9
``ev_``   output 755.3        203.0        75.4         42.6
``rt_``   output 669.3        169.8        37.5         42.9
``rd_``   output 452.6        182.8        27.5         41.1
``pk_``   output 330.1        206.1        11.1         43.9
========= ====== ============ ============ ============ ============

The bank keeps 92.1 ps on ``al_`` at SS, less than half of the 199 ps by
which the top exceeds its part, and its worst ``al_`` path carries the
147.1 ps delay cell of section 3. The bank's ``rst_n`` is a reset input and
is not among its port paths.

The routed top of run R12 (``6_final.odb`` with its extraction, views of
the routed bank of run R11) gives the figures below for each bus over all
eight instances, the top maximum at SS and the top minimum at FF
(``make budgets``). The top part exceeds the 875 ps budget on the ``al_``
inputs of every bank and on ``el_valid`` of ``u_bank5`` to ``u_bank7``, up
to 1,031.4 ps at ``u_bank7/al_payload0[21]``; the bank's own setup slack on
that pin is 53.2 ps. The minimum is missed at FF on ``rd_data0`` and
``pk_pair`` outputs of ``u_bank3`` to ``u_bank5`` (down to -18.1 ps) and at
SS on ``pk_free[0]`` of ``u_bank2`` (-1.7 ps). Three banks are clocked 26 to
64 ps after the top's port registers on these wires (``make
clock-targets``), which moves their budgets by as much.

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

With the top's tree of run R10 (``4_cts.odb``, placement estimates) the
largest top part had been 583.7 ps and the lowest minimum -42.3 ps. The
routed top's ``al_`` paths are longer than those estimates, and the misses
are listed in ``signoff/pending`` (``bank_budgets``).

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
