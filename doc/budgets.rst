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
height of the bank in wire. The bank is 85.320 um high (run R19), so that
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
launches at least 11.2 ps after its mean arrival at FF in run R19 (section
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
takes 138.8 ps at SS behind the same BUFx4, and that path limits the
``al_`` top part (section 5.4).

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

On the routed top and the routed bank of run R19, the top's port registers
have a mean insertion of 552.8 ps at SS and 355.7 ps at FF, so the targets
are 358.4 ps and 240.8 ps. ``make clock-targets`` finds three banks
off their target by more than the tolerance, as listed below, and fails on
them. The other five banks are within 13.7 ps at both corners. The bank's
worst port slacks cover the tolerance.

=========== ============== ==============
Instance    Error at SS    Error at FF
            (ps)           (ps)
=========== ============== ==============
``u_bank2`` -6.2           -23.3
``u_bank3`` -9.2           -25.8
``u_bank6`` +24.3          +20.9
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

5.2 Routed top, run R19
-----------------------

The figures below come from ``make budgets`` on the routed top of run R19
(``6_final.odb`` of ``lsu_cluster``, flow of commit ``1cd5e6e``, run at
commit ``f41d0f5``, with its extracted parasitics and propagated clocks),
with every bank read through the views of the routed bank of run R19. Each
corner is timed in its own session, with 5% OCV. The top parts count from
the mean clock arrival at the top's registers, which is 551.4 ps at SS and
351.9 ps at FF in run R19 (552.8 ps and 355.7 ps at the port registers
alone). Scan pins are left out, because scan data moves only in shift mode,
and no other bank pin is left untimed. The report gives the worst top part
of each side (inputs and outputs) of each bank, of each bus over all eight
banks and of each bus of each bank, each with its pin. The worst figures
recorded for run R18, 976.2 ps at SS and -21.0 ps at FF, are the same.

The worst top part of each port group in each context is listed below in ps,
as the maximum and the minimum over the group's pins, first at SS. The
budget is at most 875 ps and at least 0 ps. Every figure is measured, as the
worst of the group's buses in that bank.

=========== ================== ================== ================== ================== ==================
Instance    ``al_``, ``tw_``,  ``pk_``, ``rt_``,  ``fl_``, ``st_``   ``cf_``, ``rst_n`` ``ev_``, ``el_``
            ``gr_`` (in)       ``rd_`` (out)      (in)               (in)               (out)
=========== ================== ================== ================== ================== ==================
``u_bank0`` 905.8 / 69.1       906.7 / 139.8      636.7 / 30.4       659.2 / 208.2      796.4 / 135.2
``u_bank1`` 913.5 / 70.8       858.2 / 131.1      645.9 / 33.9       666.9 / 209.1      759.8 / 202.7
``u_bank2`` 904.3 / 57.4       675.6 / 22.8       540.7 / 25.6       572.4 / 89.6       640.1 / 124.5
``u_bank3`` 899.0 / 53.1       772.6 / 6.2        471.7 / 20.9       526.2 / 94.1       522.8 / 179.5
``u_bank4`` 919.2 / 87.8       666.0 / 14.3       650.4 / 26.7       348.4 / 140.6      746.8 / 28.4
``u_bank5`` 918.7 / 73.2       638.6 / 7.0        589.1 / 23.1       392.1 / 137.6      971.3 / 80.6
``u_bank6`` 967.8 / 182.8      762.6 / 102.2      700.6 / 20.0       514.3 / 127.9      950.0 / 114.1
``u_bank7`` 976.2 / 177.9      742.2 / 128.2      704.2 / 31.6       516.5 / 128.5      932.6 / 137.4
=========== ================== ================== ================== ================== ==================

The same figures at FF are listed below.

=========== ================== ================== ================== ================== ==================
Instance    ``al_``, ``tw_``,  ``pk_``, ``rt_``,  ``fl_``, ``st_``   ``cf_``, ``rst_n`` ``ev_``, ``el_``
            ``gr_`` (in)       ``rd_`` (out)      (in)               (in)               (out)
=========== ================== ================== ================== ================== ==================
``u_bank0`` 508.4 / 31.1       586.4 / 71.4       320.4 / 21.4       431.4 / 94.5       455.5 / 90.2
``u_bank1`` 506.0 / 24.2       531.0 / 61.8       323.4 / 22.4       438.6 / 95.4       435.5 / 114.8
``u_bank2`` 472.2 / 11.4       433.0 / -2.4       250.8 / 11.2       356.8 / 33.4       366.5 / 67.9
``u_bank3`` 468.0 / 19.2       464.3 / -1.5       244.1 / 13.9       336.8 / 37.7       297.1 / 98.5
``u_bank4`` 490.3 / 30.6       413.8 / -20.1      337.3 / 11.5       206.7 / 74.6       407.1 / 11.1
``u_bank5`` 504.8 / 22.8       382.0 / -21.0      324.4 / 12.7       228.2 / 83.9       590.9 / 27.5
``u_bank6`` 552.6 / 84.0       467.2 / 34.8       400.5 / 11.6       309.8 / 68.1       537.8 / 49.3
``u_bank7`` 579.9 / 88.7       461.5 / 59.7       409.6 / 20.2       311.9 / 74.7       529.4 / 68.1
=========== ================== ================== ================== ================== ==================

The worst top parts of each bus over the eight banks in run R19 are listed
below, with the pins of the maximum at SS and of the minimum at FF.

===== ====== ===== ======= ======= ======= ======= ============================== ==============================
Bus   Side   Pins  SS max  SS min  FF max  FF min  Pin of the SS maximum          Pin of the FF minimum
                   (ps)    (ps)    (ps)    (ps)
===== ====== ===== ======= ======= ======= ======= ============================== ==============================
al    input  800   976.2   57.4    579.9   11.4    ``u_bank7/al_line[11]``        ``u_bank2/al_payload0[24]``
tw    input  80    808.1   101.2   509.3   43.7    ``u_bank6/tw_hit[1]``          ``u_bank1/tw_way1[0]``
gr    input  48    412.1   53.1    266.7   19.2    ``u_bank6/gr_lane1[0]``        ``u_bank3/gr_lane0[1]``
fl    input  600   704.2   20.0    409.6   11.2    ``u_bank7/fl_way[1]``          ``u_bank2/fl_data[42]``
st    input  664   680.3   63.6    363.9   14.1    ``u_bank7/st_valid``           ``u_bank3/st_data[24]``
cf    input  128   666.9   127.9   438.6   68.1    ``u_bank1/cf_inject_bit1[4]``  ``u_bank6/cf_inject_en``
rst   input  8     516.5   89.6    311.9   33.4    ``u_bank7/rst_n``              ``u_bank2/rst_n``
pk    output 40    396.4   6.2     255.6   -1.5    ``u_bank1/pk_late[1]``         ``u_bank3/pk_pair``
rt    output 336   906.7   106.6   586.4   19.1    ``u_bank0/rt_lane0[1]``        ``u_bank4/rt_valid[0]``
rd    output 1,056 657.8   29.3    385.6   -21.0   ``u_bank1/rd_data1[24]``       ``u_bank5/rd_data1[5]``
ev    output 24    796.4   28.4    455.5   11.1    ``u_bank0/ev_uncorrectable``   ``u_bank4/ev_merged``
el    output 168   971.3   102.0   590.9   48.5    ``u_bank5/el_valid``           ``u_bank4/el_valid``
===== ====== ===== ======= ======= ======= ======= ============================== ==============================

5.3 Misses and margins
----------------------

The contexts of run R19 that miss a budget are listed below. The allocation,
tag result and grant group exceeds 875 ps at SS in all eight contexts, each
time on an ``al_`` pin. The events and error log group exceeds it on
``el_valid`` in ``u_bank5``, ``u_bank6`` and ``u_bank7``, and the pick
status, result tags and result data group on ``rt_lane0[1]`` in
``u_bank0``. At FF the pick status, result tags and result data group falls
under 0 ps in ``u_bank2`` to ``u_bank5``.

=========== ====== ============================ ========================= ===============
Instance    Corner Port group                   Pin                       Top part (ps)
=========== ====== ============================ ========================= ===============
``u_bank0`` SS     allocation, tag result and   ``al_payload1[17]``       905.8
                   grant
``u_bank1`` SS     allocation, tag result and   ``al_line[8]``            913.5
                   grant
``u_bank2`` SS     allocation, tag result and   ``al_payload1[22]``       904.3
                   grant
``u_bank3`` SS     allocation, tag result and   ``al_payload0[6]``        899.0
                   grant
``u_bank4`` SS     allocation, tag result and   ``al_payload0[24]``       919.2
                   grant
``u_bank5`` SS     allocation, tag result and   ``al_payload0[19]``       918.7
                   grant
``u_bank6`` SS     allocation, tag result and   ``al_payload0[13]``       967.8
                   grant
``u_bank7`` SS     allocation, tag result and   ``al_line[11]``           976.2
                   grant
``u_bank0`` SS     pick status, result tags     ``rt_lane0[1]``           906.7
                   and result data
``u_bank5`` SS     events and error log         ``el_valid``              971.3
``u_bank6`` SS     events and error log         ``el_valid``              950.0
``u_bank7`` SS     events and error log         ``el_valid``              932.6
``u_bank2`` FF     pick status, result tags     ``rd_data1[4]``           -2.4
                   and result data
``u_bank3`` FF     pick status, result tags     ``pk_pair``               -1.5
                   and result data
``u_bank4`` FF     pick status, result tags     ``rd_data1[5]``           -20.1
                   and result data
``u_bank5`` FF     pick status, result tags     ``rd_data1[5]``           -21.0
                   and result data
=========== ====== ============================ ========================= ===============

Two contexts come within 10 ps of a budget without missing it, both at SS
in the pick status, result tags and result data group: ``u_bank3``, 6.2 ps
above 0 on ``pk_pair``, and ``u_bank5``, 7.0 ps above 0 on ``pk_free[0]``.
The same pin of ``u_bank5`` is at 5.9 ps at FF, where its group misses on
``rd_data1[5]``. No other figure lies within 10 ps of a budget. The fill and
store and the configuration and reset groups hold in every context at both
corners, at most 704.2 ps and at least 11.2 ps. Every top part at FF is
under 875 ps, at most 590.9 ps.

Every pin keeps positive slack in the top's own timing through the bank's
view, at least 77.0 ps of setup at SS (inputs of ``u_bank6``) and 13.3 ps of
hold at FF (outputs of ``u_bank4``), because the bank side of those paths is
shorter than its 375 ps part in the view and the bank's clock-to-output
covers what the top part lacks. Flat timing through every bank copy reads
the allocation inputs tighter, at +11.2 ps of setup at SS into
``u_bank6/al_valid_q[1]`` in run R19 (Ambergris-LSU bus plan, section 4.4).
Three bank clock pins are off their target by -25.8 to +24.3 ps in run R19
(section 4), which the slacks include and the top parts do not.

The misses are listed in ``signoff/pending`` (``bank_budgets``).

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
about 973 ps (875 ps plus the 98.2 ps of slack) on all its ``al_`` pins. That
is below the 976.2 ps measured at ``u_bank7/al_line[11]`` in run R19
(section 5.2), so a split of the cycle by group does not close the
allocation bus on the present bank. A bank rebuilt to a smaller part would
have to spend less on its hold repair at the pins. Flat timing, which times
each pin's own path through both levels, passes on those pins (section 5.3).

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

On the routed top of run R19 ``make budgets`` fails on 12 sides of the
eight banks at SS and 4 at FF (section 5.3), and ``make clock-targets``
fails on four figures, those of the three banks of section 4.
