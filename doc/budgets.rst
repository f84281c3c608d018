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
bank's sign-off configuration and functional constraints state them. The
top part is the external delay of the bank's constraints, the largest for
its maximum and the smallest for its minimum.

====================== ====== ========= ========= =========== ======================
Ports                  Dir    Top part  Top part  Bank part   Bank part net of setup
                              max (ps)  min (ps)  (ps)        uncertainty (ps)
====================== ====== ========= ========= =========== ======================
``al_``                in     1,000     0         250         215
``tw_``, ``gr_``,      in     875       0         375         340
``fl_``, ``st_``,
``cf_``, ``rst_n``
``el_``                out    1,000     -30       250         215
``rt_``                out    925       -30       325         290
``pk_``, ``rd_``,      out    875       -30       375         340
``ev_``
``scan_in``,           in,    875       0         375         340
``scan_out``           out
====================== ====== ========= ========= =========== ======================

The period is 1,250 ps in the functional mode. In the shift mode every port
keeps the first split of section 2, 7,000 ps of the 10,000 ps shift cycle
for the top and 0 ps at least.

For an input the top part ends at the bank pin, and for an output it runs
from the pin to the capturing top register, that register's setup included.
A minimum of -30 ps on an output means that the bank's output changes no
earlier than 30 ps after the bank's mean clock arrival, so a top path from
that pin may come up to 30 ps short of the capturing register's hold.

2 Derivation
============

2.1 First split
---------------

The bank side of a port path is one register, a pin buffer and at most the
height of the bank in wire. The bank is 85.320 um high (run R19), so that
wire is under 100 um. The first split gave the bank side 30% of the cycle,
375 ps, of which the setup uncertainty of the specification takes 35 ps,
and the top the other 70%, 875 ps, for its own register, the spine wire and
its logic, with 0 ps at least on both sides. The bank was built to that
split up to run R19.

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
credit logic ahead of 550 um of wire, and they set the top part.

2.2 Split by bus from the placed contexts
-----------------------------------------

The Ambergris-LSU design plan, section 9, derives the bank port budgets from
the worst of the eight placed contexts. The routed top of run R20 gave the
top parts of section 5.3 under the first split: up to 970.1 ps on
``al_``, 971.4 ps on ``el_valid`` and 906.8 ps on ``rt_lane0``, and at FF
down to -20.9 ps on ``rd_data1`` and -1.5 ps on ``pk_pair``, while every
other bus kept at least 67 ps under 875 ps at SS and every input at least
11.5 ps above 0 ps at FF. Each of the three long buses crosses
the die from one end of the spine (section 2.1), where no floorplan of the
frozen outline shortens the wire, and the bank side of each is one
register and a pin buffer, which needs far less than 375 ps. The split is
therefore moved for those buses alone, with about 30 ps of margin over the
R20 figure on each:

=================== ============ ============ ============== ==============
Bus                 R20 top part New top part Margin to R20  Bank side of
                    (ps)         (ps)         (ps)           run R19 (ps)
=================== ============ ============ ============== ==============
``al_`` max, SS     970.1        1,000        29.9           -25.1
``el_`` max, SS     971.4        1,000        28.6           +82.5
``rt_`` max, SS     906.8        925          18.2           +28.1
outputs min, FF     -20.9        -30          9.1            +10.4
=================== ============ ============ ============== ==============

The last column is the bank's worst slack of that bus under the new
constraints, timed on the routed bank of run R19 with its extracted
parasitics, before the bank was rebuilt. Every output of that bank changes
at least 50.4 ps after its mean arrival at FF, so a minimum of -30 ps leaves
it 10.4 ps of hold slack. The allocation inputs of that bank miss the new
split by 25.1 ps, because a hold buffer (HB4xp67) at each of their pins
takes up to 138.8 ps at SS (section 5.4), while the same paths keep up to
49.6 ps of hold slack at FF. The bank is therefore rebuilt with the new
constraints (run R22), so that its hold repair on those pins sees the
smaller setup side.

The rest of the ports keep the first split. The shift mode keeps it too,
since a shift path has 10,000 ps.

3 Hold
======

The minimum delay of every input is 0 ps. The bank closes hold on its
inputs as if the top's data changed right at the mean clock arrival. On its
outputs it promises that they change no earlier than 30 ps after that time.
The top therefore owes no delay of its own on an input, and may come up to
30 ps short of hold on an output. Both promises hold only while both levels
clock their port registers together (section 4).

Note that the bank repairs hold against 0 ps on inputs that the top
launches at least 11.5 ps after its mean arrival at FF in run R20 (section
5.2). The delay cells put on those short input paths cost setup at SS, and
their delay depends on the slew that the top delivers. In the routed bank of
run R13 the input ``al_payload0[14]`` passes a hold buffer (HB4xp67) between
its pin and its input buffer, which takes 77.8 ps at SS from the pin behind
the BUFx4 of the bank's constraints. Behind the 204.6 ps slew that the top of
run R15 delivered to that pin it took 146.3 ps (R16 Top ECO stage on
extracted wires, the bank view, section 4). The bank's view gives each input
one setup and hold value, taken at the BUFx4's slew, so the top's timing
through the view does not see that difference. The worst allocation input
of the routed bank of run R19, ``al_line[23]``, passes a hold buffer that
takes 138.8 ps at SS behind the same BUFx4, and that path limited the
``al_`` top part under the first split (section 5.4).

4 Clock alignment
=================

The top's tree feeds each bank clock pin, and the bank's tree adds its own
insertion behind it. Each bank clock pin is given a latency target equal to
the mean insertion of the top's port registers less the mean insertion of
the bank's port registers (Ambergris-LSU design review, R10). Port registers
are those that capture an input or launch an output through logic alone.
The reset, scan and clock ports are left out, as are clock gate enables that
an input reaches.

The bank's figures are listed below, from the routed bank of run R19 with
the flow's extracted parasitics and propagated clocks (``make
port-clocks-lsu_bank``). They equal those of run R13. Insertion is the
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
which in run R19 is 78.1 ps of setup at SS and 17.5 ps of hold at FF. The
check reads both from the bank's reports and fails if either drops below
15 ps.

Note that the bank abstract written from the placed bank gives its clock pin
a clock tree insertion of 0 ps and, as pin capacitance, the placed bank's
whole clock net of 1,535 fF. A top tree built against that view sees neither
the bank's insertion nor the load of its root buffer.

On the routed top of run R20 and the routed bank of run R19, the top's port
registers have a mean insertion of 552.9 ps at SS and 355.8 ps at FF, so the
targets are 358.5 ps and 240.9 ps. ``make clock-targets`` passes, with every
bank clock pin within 15 ps of its target at both corners and the bank's
worst port slacks covering the tolerance. The largest error is 13.8 ps, at
``u_bank3`` at SS and at ``u_bank4`` at FF.

In run R19 three banks were off their target by more than the tolerance.
The sixth ECO round of run R20 padded the clock pins of ``u_bank2`` and
``u_bank3`` and upsized three feed buffers of ``u_bank6`` (R20 Bank clock
pins at both corners, ECO round 6, section 3). The errors of those three
banks before and after the round are listed below. The errors of the other
five banks moved by at most 0.2 ps.

=========== ======================= ========== ========== ========== ==========
Instance    Change in the sixth     R19 at SS  R19 at FF  R20 at SS  R20 at FF
            ECO round               (ps)       (ps)       (ps)       (ps)
=========== ======================= ========== ========== ========== ==========
``u_bank2`` padding buffer BUFx16f  -6.2       -23.3      +12.2      -11.8
``u_bank3`` padding buffer BUFx24   -9.2       -25.8      +13.8      -11.3
``u_bank6`` three feed buffers      +24.3      +20.9      +3.0       +12.5
            upsized to BUFx16f
=========== ======================= ========== ========== ========== ==========

Note that ``u_bank3`` is 1.2 ps inside the tolerance at SS and ``u_bank4``
1.2 ps inside it at FF, so a later change to the top's clock tree can put
them off target again.

5 Budgets in the placed contexts
================================

5.1 Port groups
---------------

Up to run R21 the bank was built with the first split (section 2.1), which
gives every port group the same budget: a top part of at most 875 ps and at
least 0 ps, and a bank part of 375 ps, 340 ps net of the setup uncertainty.
Sections 5.2 to 5.4 judge run R20 against it. From run R22 the bank is built
with the split by bus of section 1, and ``make budgets`` judges each pin
against the entries of the bank's sign-off configuration that match its name.
The port groups are listed below with the report's names for them.

============================= ====================== =======
Ports                         Port group             Dir
============================= ====================== =======
``al_``, ``tw_``, ``gr_``     allocation, tag result in
                              and grant
``pk_``, ``rt_``, ``rd_``     pick status, result    out
                              tags and result data
``fl_``, ``st_``              fill and store slices  in
``cf_``, ``rst_n``            configuration and      in
                              reset
``ev_``, ``el_``              events and error log   out
``scan_in``, ``scan_out``     scan chains            in, out
============================= ====================== =======

5.2 Routed top, run R20
-----------------------

The figures below come from ``make budgets`` on the routed top of run R20
(``6_final.odb`` of ``lsu_cluster``, flow of commit ``3743a72``, with its
extracted parasitics and propagated clocks), with every bank read through
the views of the routed bank of run R19. Each corner is timed in its own
session, with 5% OCV. The top parts count from the mean clock arrival at
the top's registers, which is 551.3 ps at SS and 351.9 ps at FF in run R20
(552.9 ps and 355.8 ps at the port registers alone). Scan pins are left
out, because scan data moves only in shift mode, and no other bank pin is
left untimed. The report gives the worst top part of each side (inputs and
outputs) of each bank, of each bus over all eight banks and of each bus of
each bank, each with its pin. The worst figures were 976.2 ps at SS and
-21.0 ps at FF in run R19, and they are 970.1 ps and -20.9 ps in run R20.

The worst top part of each port group in each context is listed below in ps,
as the maximum and the minimum over the group's pins, first at SS. The
budget is at most 875 ps and at least 0 ps. Every figure is measured, as the
worst of the group's buses in that bank.

=========== ================== ================== ================== ================== ==================
Instance    ``al_``, ``tw_``,  ``pk_``, ``rt_``,  ``fl_``, ``st_``   ``cf_``, ``rst_n`` ``ev_``, ``el_``
            ``gr_`` (in)       ``rd_`` (out)      (in)               (in)               (out)
=========== ================== ================== ================== ================== ==================
``u_bank0`` 905.9 / 69.1       906.8 / 139.9      636.7 / 31.0       659.1 / 208.1      796.5 / 135.6
``u_bank1`` 913.9 / 70.4       858.4 / 131.2      645.9 / 34.5       666.8 / 209.0      759.8 / 202.8
``u_bank2`` 891.7 / 57.5       675.7 / 22.7       540.7 / 26.2       572.4 / 89.4       640.1 / 124.6
``u_bank3`` 894.8 / 53.0       772.8 / 6.3        471.8 / 21.4       526.1 / 94.0       522.9 / 179.6
``u_bank4`` 899.7 / 87.0       666.1 / 14.4       650.5 / 26.7       348.3 / 140.5      746.9 / 28.5
``u_bank5`` 899.7 / 73.4       638.7 / 7.1        589.6 / 23.2       391.9 / 137.5      971.4 / 80.7
``u_bank6`` 931.5 / 182.4      762.7 / 102.3      701.2 / 20.1       514.2 / 127.8      950.1 / 114.2
``u_bank7`` 970.1 / 177.9      742.3 / 128.3      704.8 / 31.7       516.4 / 128.4      932.7 / 137.5
=========== ================== ================== ================== ================== ==================

The same figures at FF are listed below.

=========== ================== ================== ================== ================== ==================
Instance    ``al_``, ``tw_``,  ``pk_``, ``rt_``,  ``fl_``, ``st_``   ``cf_``, ``rst_n`` ``ev_``, ``el_``
            ``gr_`` (in)       ``rd_`` (out)      (in)               (in)               (out)
=========== ================== ================== ================== ================== ==================
``u_bank0`` 505.2 / 31.1       586.4 / 67.4       321.0 / 21.9       431.4 / 94.4       455.5 / 88.6
``u_bank1`` 502.8 / 23.9       531.0 / 61.8       324.0 / 22.9       438.6 / 95.3       435.5 / 114.9
``u_bank2`` 461.4 / 11.5       433.0 / -2.3       250.8 / 11.8       356.8 / 33.3       366.5 / 68.0
``u_bank3`` 465.2 / 19.1       464.4 / -1.5       244.7 / 14.1       336.7 / 37.6       297.1 / 98.6
``u_bank4`` 482.7 / 30.7       413.9 / -20.0      337.9 / 11.5       206.7 / 74.6       407.2 / 11.1
``u_bank5`` 497.4 / 22.9       382.1 / -20.9      325.0 / 12.7       228.1 / 83.9       591.0 / 27.5
``u_bank6`` 545.2 / 83.6       467.2 / 22.0       401.1 / 11.6       309.7 / 68.1       537.9 / 49.3
``u_bank7`` 572.5 / 88.7       461.5 / 59.7       410.2 / 20.2       311.8 / 74.6       529.5 / 68.2
=========== ================== ================== ================== ================== ==================

The worst top parts of each bus over the eight banks in run R20 are listed
below, with the pins of the maximum at SS and of the minimum at FF.

===== ====== ===== ======= ======= ======= ======= ============================== ==============================
Bus   Side   Pins  SS max  SS min  FF max  FF min  Pin of the SS maximum          Pin of the FF minimum
                   (ps)    (ps)    (ps)    (ps)
===== ====== ===== ======= ======= ======= ======= ============================== ==============================
al    input  800   970.1   57.5    572.5   11.5    ``u_bank7/al_line[11]``        ``u_bank2/al_payload0[24]``
tw    input  80    808.0   101.1   509.2   43.7    ``u_bank6/tw_hit[1]``          ``u_bank1/tw_way1[0]``
gr    input  48    412.0   53.0    266.7   19.1    ``u_bank6/gr_lane1[0]``        ``u_bank3/gr_lane0[1]``
fl    input  600   704.8   20.1    410.2   11.5    ``u_bank7/fl_way[1]``          ``u_bank4/fl_data[40]``
st    input  664   680.3   63.6    363.9   14.1    ``u_bank7/st_valid``           ``u_bank3/st_data[24]``
cf    input  128   666.8   127.8   438.6   68.1    ``u_bank1/cf_inject_bit1[4]``  ``u_bank6/cf_inject_en``
rst   input  8     516.4   89.4    311.8   33.3    ``u_bank7/rst_n``              ``u_bank2/rst_n``
pk    output 40    396.5   6.3     255.6   -1.5    ``u_bank1/pk_late[1]``         ``u_bank3/pk_pair``
rt    output 336   906.8   106.7   586.4   19.2    ``u_bank0/rt_lane0[1]``        ``u_bank4/rt_valid[0]``
rd    output 1,056 657.7   29.5    385.7   -20.9   ``u_bank1/rd_data1[24]``       ``u_bank5/rd_data1[5]``
ev    output 24    796.5   28.5    455.5   11.1    ``u_bank0/ev_uncorrectable``   ``u_bank4/ev_merged``
el    output 168   971.4   102.0   591.0   48.5    ``u_bank5/el_valid``           ``u_bank4/el_valid``
===== ====== ===== ======= ======= ======= ======= ============================== ==============================

5.3 Misses and margins
----------------------

The contexts of run R20 that miss a budget of the first split are listed
below. They are the
same sides as in run R19. The allocation, tag result and grant group
exceeds 875 ps at SS in all eight contexts, each time on an ``al_`` pin.
The events and error log group exceeds it on ``el_valid`` in ``u_bank5``,
``u_bank6`` and ``u_bank7``, and the pick status, result tags and result
data group on ``rt_lane0[1]`` in ``u_bank0``. At FF the pick status, result
tags and result data group falls under 0 ps in ``u_bank2`` to ``u_bank5``.

=========== ====== ============================ ========================= ===============
Instance    Corner Port group                   Pin                       Top part (ps)
=========== ====== ============================ ========================= ===============
``u_bank0`` SS     allocation, tag result and   ``al_payload1[17]``       905.9
                   grant
``u_bank1`` SS     allocation, tag result and   ``al_line[8]``            913.9
                   grant
``u_bank2`` SS     allocation, tag result and   ``al_payload1[22]``       891.7
                   grant
``u_bank3`` SS     allocation, tag result and   ``al_payload0[6]``        894.8
                   grant
``u_bank4`` SS     allocation, tag result and   ``al_payload0[24]``       899.7
                   grant
``u_bank5`` SS     allocation, tag result and   ``al_payload0[19]``       899.7
                   grant
``u_bank6`` SS     allocation, tag result and   ``al_payload1[7]``        931.5
                   grant
``u_bank7`` SS     allocation, tag result and   ``al_line[11]``           970.1
                   grant
``u_bank0`` SS     pick status, result tags     ``rt_lane0[1]``           906.8
                   and result data
``u_bank5`` SS     events and error log         ``el_valid``              971.4
``u_bank6`` SS     events and error log         ``el_valid``              950.1
``u_bank7`` SS     events and error log         ``el_valid``              932.7
``u_bank2`` FF     pick status, result tags     ``rd_data1[4]``           -2.3
                   and result data
``u_bank3`` FF     pick status, result tags     ``pk_pair``               -1.5
                   and result data
``u_bank4`` FF     pick status, result tags     ``rd_data1[5]``           -20.0
                   and result data
``u_bank5`` FF     pick status, result tags     ``rd_data1[5]``           -20.9
                   and result data
=========== ====== ============================ ========================= ===============

Two contexts come within 10 ps of a budget without missing it, both at SS
in the pick status, result tags and result data group: ``u_bank3``, 6.3 ps
above 0 on ``pk_pair``, and ``u_bank5``, 7.1 ps above 0 on ``pk_free[0]``.
The same pin of ``u_bank5`` is at 6.0 ps at FF, where its group misses on
``rd_data1[5]``. No other figure lies within 10 ps of a budget. The fill and
store and the configuration and reset groups hold in every context at both
corners, at most 704.8 ps and at least 11.5 ps. Every top part at FF is
under 875 ps, at most 591.0 ps.

Every pin keeps positive slack in the top's own timing through the bank's
view, at least 79.6 ps of setup at SS (outputs of ``u_bank5``) and 13.4 ps
of hold at FF (outputs of ``u_bank4``), because the bank side of those paths
is shorter than its 375 ps part in the view and the bank's clock-to-output
covers what the top part lacks. The inputs of ``u_bank6`` keep 85.0 ps of
setup in that view. Flat timing through every bank copy reads the
allocation inputs tighter, at +14.5 ps of setup at SS into
``u_bank6/al_valid_q[1]`` in run R20, and its worst hold is +2.9 ps at FF
(Ambergris-LSU bus plan, section 4.4). Every bank clock pin is within
13.8 ps of its target in run R20 (section 4), an error that the slacks
include and the top parts do not.

These misses under the first split led to the split by bus of section 2.2.

5.4 Bank side of the ports
--------------------------

The bank side of the ports was measured by a timing run of the routed
bank of run R19 (``6_final.odb`` of ``lsu_bank``) at SS, with its functional
constraints (875 ps of input and output delay), its extracted parasitics and
propagated clocks. The worst setup slack of each bus is listed below.

=========== ====== ============= =====================
Bus         Dir    Setup slack   Worst pin
                   at SS (ps)
=========== ====== ============= =====================
``al_``     in     98.2          ``al_line[23]``
``cf_``     in     104.5         ``cf_inject_bit1[0]``
``fl_``     in     84.9          ``fl_valid``
``gr_``     in     103.8         ``gr_valid[1]``
``rst_n``   in     105.0         ``rst_n``
``st_``     in     81.9          ``st_valid``
``tw_``     in     91.7          ``tw_hit[1]``
``el_``     out    209.2         ``el_syndrome[1]``
``ev_``     out    200.6         ``ev_merged``
``pk_``     out    177.7         ``pk_pair``
``rd_``     out    148.7         ``rd_data0[7]``
``rt_``     out    79.7          ``rt_rob0[5]``
=========== ====== ============= =====================

The port clock report of the same bank (section 4) gives every bus but
``rst_n`` within 1.7 ps of these figures, the inputs higher and the outputs
lower.

The worst allocation input path is listed below. The input delay counts from
the clock of the register that the constraints take as the bank's mean
arrival, and the pin is driven by the BUFx4 of the constraints.

================================ ==================== ========== ==========
Point                            Cell                 Delay (ps) Time (ps)
================================ ==================== ========== ==========
clock at the reference register                       208.2      208.2
input delay                                           875.0      1,083.2
pin ``al_line[23]``                                   10.7       1,093.9
hold buffer ``hold4622``         HB4xp67_ASAP7_75t_R  138.8      1,232.8
input buffer ``input155``        BUFx2_ASAP7_75t_L    42.6       1,275.3
register ``al_line_q[23]``, D    SDFHx1_ASAP7_75t_L   0.6        1,276.0
next clock edge                                       1,250.0    1,250.0
clock at ``al_line_q[23]``                            179.0      1,429.0
setup uncertainty                                     -35.0      1,394.0
setup time                                            -19.8      1,374.2
================================ ==================== ========== ==========

The data arrives at 1,276.0 ps and is required at 1,374.2 ps, so the slack
is +98.2 ps. The hold buffer is the largest part of the bank side, with
138.8 ps at an output slew of 76.4 ps. In this analysis the capturing
register is clocked at 179.0 ps, 29.2 ps before the reference register at
208.2 ps, which takes another 29.2 ps from the bank part.

At zero slack the present bank can therefore take one ``al_`` top part of
about 973 ps (875 ps plus the 98.2 ps of slack) on all its ``al_`` pins. The
largest ``al_`` top part of run R20 is 970.1 ps, at ``u_bank7/al_line[11]``
(section 5.2), so the worst figure of the top would fit under the worst
figure of the bank by about 3 ps. That is not a split that closes the
group. The two figures belong to different pins (``al_line[11]`` in the
top, ``al_line[23]`` in the bank), so the 3 ps is not the slack of any one
path. A split at 973 ps leaves the bank's worst ``al_`` pin at zero slack,
with no margin for the top's own pin drive, which the bank's figure does not
see (section 3). It also leaves ``tw_hit[1]``, of the same group, about
6.5 ps short on the bank side (91.7 ps less 98.2 ps). The other groups that
miss stay over 875 ps as well, on ``el_valid`` (971.4 ps) and
``rt_lane0[1]`` (906.8 ps) in run R20 (section 5.3). A bank rebuilt to a
smaller part would have to spend less on its hold repair at the pins. Flat
timing, which times each pin's own path through both levels, passes on
those pins (section 5.3).

5.5 Bank side under the split by bus, run R22
---------------------------------------------

The bank was rebuilt with the split by bus of section 1 in run R22 (R22
Bank port budgets by bus and the rebuilt bank). Its hold repair put nothing
on the allocation inputs in the tree and ECO stages, because those paths
now have little setup to give; the ECO round puts a delay cell of the
needed size in front of each endpoint that the repair leaves short, and
holds the port paths to 20 ps. The worst slack of each bus in the routed
bank of run R22, with its extracted parasitics and the new constraints
(``make port-clocks-lsu_bank``), is listed below in ps.

=========== ====== ============= ============ =====================
Bus         Dir    Setup at SS   Hold at FF   Top part max / min
                                              (ps)
=========== ====== ============= ============ =====================
``al_``     in     27.8          16.7         1,000 / 0
``tw_``     in     123.0         18.9         875 / 0
``gr_``     in     128.1         18.6         875 / 0
``fl_``     in     88.0          32.2         875 / 0
``st_``     in     88.9          17.5         875 / 0
``cf_``     in     103.8         30.4         875 / 0
``el_``     out    32.3          31.2         1,000 / -30
``ev_``     out    104.2         43.6         875 / -30
``pk_``     out    145.3         23.4         875 / -30
``rd_``     out    86.7          23.4         875 / -30
``rt_``     out    80.1          23.3         925 / -30
=========== ====== ============= ============ =====================

Every bus keeps at least 15 ps at both corners, the tolerance of the bank
clock pins (section 4). On the routed top of run R20 the top sides meet the
new split on every pin, with 29.9 ps to spare on ``al_``, 28.6 ps on
``el_`` and 18.2 ps on ``rt_`` at SS, and 9.1 ps on ``rd_data1[5]`` of
``u_bank5`` at FF (``make budgets`` with the configuration of commit
``4e8dd7f``). The top of run R20 was built on the bank of run R19, so the
split is closed on both sides only when a top built on the R22 bank meets
it as well.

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
``budgets``                  routed top with the bank abstract,             a top side over its pin's budget
                             ``TOP_CLOCK_ODB``, ``TOP_CLOCK_SPEF`` and      or under its minimum, a bank pin
                             every budget entry of the bank's sign-off      without a timed path, or a
                             configuration (``scripts/budget_table.py``)    budget table it cannot read
``budgets-bad``              the top of ``budgets`` against made-up         either miss passing, no input
                             output budgets of 500 ps and at least 200 ps,  over 600 ps reported, an ``al_``
                             inputs at 600 ps beside ``al_`` at 1,200 ps,   pin or an output failing, or the
                             and a named entry that loosens ``"*"``         loose entry taken
============================ ============================================== ================================

The shift budget is not checked in the top, because the bank abstract is
written with ``scan_en`` at 0 and does not time the scan paths of shift mode.

On the routed top of run R20 ``make budgets`` failed under the first split
on 12 sides of the eight banks at SS and 4 at FF (section 5.3), and passes
under the split by bus (section 5.5). ``make clock-targets`` passes on it
with the bank of run R19 (section 4).
