.. ===========================================================================
.. bus_plan.rst: buses, register stations, layers and fixed latencies
.. ===========================================================================

=========================
Ambergris-LSU bus plan
=========================

1 Design
========

The long wires of the cluster are the buses between the units in the
top-level spine, the eight bank partitions and the pins on the four edges.
Every bus leaves a register and ends in a register, and only the fill and
store buses have a register stage between their pins and the banks. A bank
takes and drives its buses only at its spine-facing pin edge, where every
input is captured in a register and every output is driven from one
(Ambergris-LSU interface specification, section 7). The fixed latencies of
the load path therefore follow from the count of register stations, which
this plan gives for every bus.

The units at the ends of the buses sit in the spine regions of the
Ambergris-LSU design plan, section 6.2: the front end at the west end, slot
control, the return crossbar and the writeback and wakeup registers at the
centre, the fill register slice and the crossbar merge stage of each column
in the spine section of that column, and the AHB slave and the registers at
the east end. Every bus is routed by the top in the spine, in the channels
between the banks and in the strips between the bank rows and the die
edges, so no bus crosses a bank and no bank carries a feedthrough.

2 Buses
=======

Each bus is listed below with its width, its register stations by level and
unit, the layers that carry it, the partitions that it feeds or is fed by,
and the number of cycles from its source register to its destination
register. Bits counts the port bits of the top for a bus with top ports, and
the pins of all eight banks for a bus between the spine and the banks. N is
the lane, 0 to 2.

============= ========= ===== ======================================== ================ ================= ======
Bus           Prefix    Bits  Register stations                        Layers           Partitions        Cycles
============= ========= ===== ======================================== ================ ================= ======
Issue         ``isN_``  294   scheduler to the issue or skid register  M2 to M7         none              1
                              of the lane (top, front end),
                              ``isN_ready`` from the lane's ready
                              register
Tag request   ``tgN_``  147   VA register of the lane (top, front end) M2 to M6         none              1
                              to the tag and DTLB block
Tag response  ``tgN_``  15    tag and DTLB block to the tag register   M2 to M6         none              1
                              of the lane (top, front end)
Allocation    ``al_``   800   VA registers and conflict buffers (top,  M2 to M7         feeds all eight   1
                              front end), through steering, to the
                              ``al_`` input register (bank)
Way           ``tw_``   80    tag register and slot select register    M2 to M6         feeds all eight   1
                              (top, front end) to the ``tw_`` input
                              register (bank)
Grant         ``gr_``   48    grant register (top, slot control) to    M2 to M6         feeds all eight   1
                              the ``gr_`` input register (bank)
Pick status   ``pk_``   40    pick status register (bank, queue) to    M2 to M7         fed by all eight  1
                              the credit register (top, front end) and
                              the late count register (top, slot
                              control)
Result tags   ``rt_``   336   ``rt_`` output register (bank, data      M2 to M7         fed by all eight  1
                              pipeline), through the tag stage, to the
                              wakeup register (top, return crossbar)
                              and the cancel register (top, slot
                              control)
Result data   ``rd_``   1,056 ``rd_`` output register (bank, data      M2 to M7         fed by all eight  1
                              pipeline), through the column merge and
                              the data stage, to the writeback
                              register (top, return crossbar)
Writeback     ``wbN_``  252   writeback register (top, return          M2 to M7         none              1
                              crossbar) to the core
Wakeup        ``wkN_``  54    wakeup register (top, return crossbar)   M2 to M7         none              1
                              and cancel register (top, slot control)
                              to the scheduler
Fill          ``fl_``   524   L2 to the fill register (top, fill and   M2 to M7         feeds all eight   2
                              store station), then to the operation
                              register (bank, write path),
                              ``fl_ready`` from the fill ready
                              register (top, fill and store station)
Store         ``st_``   87    L2 to the store register (top, fill and  M2 to M7         feeds all eight   2
                              store station), then to the operation
                              register (bank, write path),
                              ``st_ready`` from the store ready
                              register (top, fill and store station)
AHB           ``ahb_``  86    AHB-Lite master to the state and address M2 to M6         none              1
                              registers (top, AHB slave, ``hclk``),
                              with the response driven from registers
Configuration ``cf_``   128   configuration registers (top, registers) M2 to M7         feeds all eight   1
                              to the ``cf_`` input register (bank)
Events        ``ev_``   24    event registers (bank, data pipeline) to M2 to M7         fed by all eight  1
                              the counter increment register (top,
                              registers)
ECC log       ``el_``   168   ``el_`` output register (bank, data      M2 to M7         fed by all eight  1
                              pipeline) to the error register (top,
                              registers)
Scan          ``scan_`` 67    ``scan_in`` to the first flop and the    M2 to M7         feeds all eight   1
                              last flop to ``scan_out`` of each chain,
                              both placed by the flow (top or bank),
                              with the bank chains in and out at the
                              bank pin edge
Bank reset    ``rst_n`` 8     bank reset register (top, spine centre)  M2 to M6         feeds all eight   1
                              to the reset input register (bank)
============= ========= ===== ======================================== ================ ================= ======

The Layers column lists every layer that carries at least 1 um of the bus in
the routed top of run R20 (section 4.1). A bus that feeds or is fed by the
banks ends at their pins, and no bus crosses a bank in run R20 (section
4.2). Cycles are ``clk`` cycles, except for the AHB row, which counts
``hclk`` cycles, and the scan row, which counts 10 ns shift cycles. A fill
or store takes one cycle to its register at the top and one more to the
bank. ``fl_ready`` and ``st_ready`` are never high in one cycle, so a fill
and a store are not accepted together and neither waits in its register
(Ambergris-LSU interface specification, section 4.1).

The AHB slave reaches the registers in the ``clk`` domain through a request
and acknowledge handshake. Each side passes a two-flop synchronizer, and the
address, write data and read data are held while they are sampled, so the
handshake has no fixed cycle count. Both ends lie at the east end of the
spine.

3 Routing regions
=================

The top routes signals on M1 to M7 and carries its supply on M8 and M9. The
banks route M1 to M6 and have their signal pins on M5 at the spine-facing
edge, so a bus that feeds a bank ends at that bank's pins and no bank
carries a feedthrough. The top's wire runs in the 55 um spine, in the 11.9
um channels between the banks of a row, in the margins of 4.3 um and 3.9 um
at the west and east ends of the rows, and in the 12 um strips between the
bank rows and the north and south edges of the die. The spine cut with the
most wires, between columns 0 and 1, is counted in the Ambergris-LSU design
plan, section 6.2.

The pins on the north and south edges sit above and below the bank rows, so
the buses that reach them run along the edge strips and down the channels to
the spine. In runs R19 and R20 the issue pins lie at x = 188.112 to
233.168 um, above ``u_bank2``, the wakeup pins at x = 235.984 to 362.960 um, above
``u_bank2`` and ``u_bank4``, and the writeback pins at x = 317.776 to
363.088 um, above the west end of ``u_bank4``. The fill pins span the south
edge from x = 87.120 to 604.624 um, and the store pins lie at x = 298.192 to
318.544 um, around the channel between columns 1 and 2 (x = 306.018 to
317.952 um). The pins are listed in the Ambergris-LSU hand-off notes,
section 3.1.

M7 has a 64 nm pitch, so 2,264 tracks lie over the 144.882 um width of the
bank outline of run R19. The M7 straps that the top grid places over a bank
take 102 of them (4.5%) in run R20, which leaves 2,162 tracks over each
bank for signals. The buses take at most 7 of them (section 4.3).

4 Routed top
============

The figures of this section come from the routed top of run R20
(``6_final.odb`` of ``lsu_cluster``, flow of commit ``3743a72``, built on
the views of the routed bank of run R19). They are generated by ``make
bus-routes`` (``scripts/bus_routes.tcl``), which writes them to
``bus_routes.rst`` in its build folder, to be pasted here after each run of
the top.

The nets of a bus are those at its top ports and at its bank pins, followed
through the repeaters and hold buffers that the flow inserted, back to the
register or logic cell that drives them and forward to those that they
feed. A bit is the set of nets that buffers join to one port or bank pin,
so a net that feeds several banks makes one bit. The Scan row holds the
``scan_en`` tree, which reaches every scan flop of the top, and its longest
bit is that tree.

4.1 Layers
----------

The routed wire of each bus in run R20 is listed below by layer. M1 carries
none of it.

============= ===== ====== ====== ====== ====== ====== ===== =======
Bus           Nets  M2     M3     M4     M5     M6     M7    Total
                    (um)   (um)   (um)   (um)   (um)   (um)  (um)
============= ===== ====== ====== ====== ====== ====== ===== =======
Issue         1,684 3,116  6,198  4,241  2,585  2,310  1,201 19,651
Tag request   495   10,146 1,150  5,221  304    5,401  0     22,221
Tag response  72    44     18     41     4      74     0     181
Allocation    1,259 22,046 10,321 16,174 9,502  5,224  152   63,419
Way           118   2,736  688    465    392    5      0     4,286
Grant         92    2,173  365    1,898  717    1,240  1     6,394
Pick status   73    1,762  401    1,776  378    1,468  41    5,827
Result tags   737   20,576 5,901  18,018 4,350  11,705 171   60,720
Result data   2,775 58,724 19,571 66,601 18,923 42,359 1,440 207,618
Writeback     513   1,915  8,364  4,328  10,298 3,495  3,472 31,871
Wakeup        109   345    180    74     203    56     324   1,182
Fill          3,187 17,729 43,071 13,832 22,496 12,495 6,560 116,183
Store         906   20,481 14,141 16,178 12,007 3,580  2,584 68,972
AHB           180   210    103    279    20     61     1     673
Configuration 151   2,533  1,529  4,363  2,473  2,046  24    12,968
Events        73    2,052  414    1,403  433    1,043  28    5,373
ECC log       248   2,780  1,360  3,370  2,721  1,596  18    11,845
Scan          582   7,918  3,702  5,040  578    3,238  177   20,652
Bank reset    9     285    73     108    193    78     0     737
============= ===== ====== ====== ====== ====== ====== ===== =======

The M7 figures of the tag request (0.3 um), grant (0.8 um) and AHB
(0.6 um) buses round to the values shown and fall under the 1 um of the
Layers column of section 2. The writeback, fill, store and issue buses,
which reach pins on the north and south edges, carry most of the M7 wire
(3,472 um, 6,560 um, 2,584 um and 1,201 um). Of the buses between the
spine and the banks alone, result data uses M7 the most, for 1,440 um.

4.2 Regions and longest bits
----------------------------

The wire of each bus in run R20 is listed below by region, with the longest
bit. The bank outline column counts wire inside a bank's outline.

============= ======= ======== =========== ============= =========== =============================
Bus           Spine   Channels Edge strips Bank outlines Longest bit Pin of the
              (um)    (um)     (um)        (um)          (um)        longest bit
============= ======= ======== =========== ============= =========== =============================
Issue         3,726   3,357    12,529      38            604         ``is0_dst[7]``
Tag request   22,221  0        0           0             409         ``tg2_va[2]``
Tag response  181     0        0           0             31          ``tg1_way[1]``
Allocation    63,408  0        0           11            296         ``u_bank6/al_valid[0]``
Way           4,284   0        0           1             187         ``u_bank6/tw_way1[2]``
Grant         6,370   24       0           1             722         ``u_bank0/gr_lane1[1]``
Pick status   5,827   0        0           0             253         ``u_bank6/pk_pair``
Result tags   60,715  0        0           4             392         ``u_bank1/rt_dst0[4]``
Result data   207,462 141      0           15            401         ``u_bank1/rd_data0[38]``
Writeback     9,460   14,486   7,612       314           308         ``wb1_data[38]``
Wakeup        111     354      631         86            133         ``wk1_valid``
Fill          45,296  41,286   24,770      4,832         786         ``u_bank0/fl_valid``
Store         60,138  7,530    1,135       169           748         ``u_bank0/st_set[2]``
AHB           673     0        0           0             43          ``ahb_wdata[15]``
Configuration 12,967  0        0           2             773         ``u_bank0/cf_inject_bit1[6]``
Events        5,372   0        0           0             442         ``u_bank1/ev_uncorrectable``
ECC log       11,843  0        0           2             361         ``u_bank1/el_valid``
Scan          19,030  623      988         11            7,120       ``scan_en``
Bank reset    737     0        0           0             737         ``u_bank0/rst_n``
============= ======= ======== =========== ============= =========== =============================

The wire inside the bank outlines lies along the bank edges. No top signal
wire of run R20 lies deeper than 0.522 um inside an outline, and the
deepest pieces are on M3 in ``u_bank4``, ``u_bank5`` and ``u_bank7``, as in
run R19. The depth was read from the DEF that the sign-off run of R20
exported from the routed database. The fill bus, which climbs the channels
beside every bank, has the most of it (4,832 um).

The issue bus runs mostly in the north strip (12,529 of 19,651 um), from
its pins above ``u_bank2`` to the lanes at the west end of the spine. The
writeback and wakeup buses run in the north strip and the middle channels
before they reach the return crossbar at the spine centre. The fill bus
runs along the south strip (24,770 um) and up the channels (41,286 um).
The longest bits, of 722 to 786 um, are those that one register drives to
several banks: the fill valid, the configuration, the store set, the bank
reset and the grant. The longest bit with a single pin is the issue bit
``is0_dst[7]`` (604 um).

4.3 M7 over the banks
---------------------

The M7 tracks over each bank that the buses take in run R20 are listed
below, as a count and as a share of the 2,264 M7 tracks over the bank's
144.882 um width. A track counts when an M7 signal wire of the bus lies on
it within the bank's outline. Only the writeback, wakeup and fill buses
take any, at most 7 tracks (0.3%) over one bank, and every other bus takes
none. The supply straps take the tracks on which a minimum-width wire would
come closer than the minimum spacing to an M7 strap of ``VDD`` or ``VSS``.
The row for all signal nets counts every top net.

=============== =========== =========== =========== =========== =========== =========== =========== ===========
Bus             ``u_bank0`` ``u_bank1`` ``u_bank2`` ``u_bank3`` ``u_bank4`` ``u_bank5`` ``u_bank6`` ``u_bank7``
                tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)
=============== =========== =========== =========== =========== =========== =========== =========== ===========
Writeback       0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     1 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)
Wakeup          0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     1 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)
Fill            0 (0.0)     2 (0.1)     0 (0.0)     5 (0.2)     0 (0.0)     0 (0.0)     0 (0.0)     7 (0.3)
All signal nets 0 (0.0)     2 (0.1)     1 (0.0)     5 (0.2)     3 (0.1)     0 (0.0)     0 (0.0)     7 (0.3)
Supply straps   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)
M7 tracks       2,264       2,264       2,264       2,264       2,264       2,264       2,264       2,264
=============== =========== =========== =========== =========== =========== =========== =========== ===========

Every M7 signal wire over a bank lies within 0.450 um of the bank's edge in
run R20 (read from the same DEF), so these tracks are touched only at the
outline. Apart from the straps, the M7 over each bank is free, 2,155 to
2,162 tracks.

4.4 Flat slack
--------------

The worst slack of each bus in flat timing is listed below, from
``scripts/flat_timing.tcl`` on the top of run R20 and the bank of run R19,
each copy of the bank with its own parasitics, 5% OCV and the specification's
uncertainties. The slack of a bus is the worst over the paths that start at
its input ports, end at its output ports or pass one of its bank pins. The
scan bus is timed in shift mode, every other bus in functional mode.

============= ===== ======== ============================================ ======= ============================================
Bus           Mode  Setup at Worst setup                                  Hold at Worst hold
                    SS (ps)  endpoint                                     FF (ps) endpoint
============= ===== ======== ============================================ ======= ============================================
Issue         func  30.6     ``g_lane[2].u_lane.u_issue_gate.u_cell/ENA`` 28.7    ``g_lane[0].u_lane.skid_load[77]$_DFF_P_/D``
Tag request   func  31.7     ``tg2_va[43]``                               86.1    ``tg2_va[6]``
Tag response  func  50.7     ``g_lane[1].u_lane.tag_way[1]$_DFF_P_/D``    20.9    ``g_lane[0].u_lane.tag_miss_q$_DFF_P_/D``
Allocation    func  14.5     ``u_bank6/al_valid_q[1]$_SDFF_PN0_/D``       56.8    ``u_bank2/al_payload0_q[24]$_DFF_P_/D``
Way           func  120.2    ``u_bank6/tw_hit_q[1]$_DFF_P_/D``            70.5    ``u_bank1/tw_way1_q[0]$_DFF_P_/D``
Grant         func  557.8    ``u_bank6/gr_valid_q[0]$_SDFF_PN0_/D``       60.6    ``u_bank3/gr_lane0_q[1]$_DFF_P_/D``
Pick status   func  666.9    ``u_slot_control.available[2]$_SDFF_PN0_/D`` 24.1    ``u_steer.free_q[5]$_SDFF_PN0_/D``
Result tags   func  149.7    ``u_return.wk_dst[6]$_DFF_P_/D``             27.0    ``u_return.wake_select[9]$_SDFF_PN0_/D``
Result data   func  415.5    ``u_return.wb_data[24]$_DFF_P_/D``           2.9     ``u_return.wb_data[179]$_DFF_P_/D``
Writeback     func  149.5    ``wb0_data[40]``                             52.5    ``wb0_dst[5]``
Wakeup        func  319.8    ``wk1_dst[0]``                               53.0    ``wk0_cancel_dst[4]``
Fill          func  61.5     ``u_write_station.u_fill_gate.u_cell/ENA``   9.2     ``u_write_station.fill_data[193]$_DFF_P_/D``
Store         func  242.7    ``u_write_station.u_store_gate.u_cell/ENA``  12.6    ``u_write_station.store_data[36]$_DFF_P_/D``
AHB           func  953.4    ``u_ahb_slave.ahb_resp$_SDFF_PN0_/D``        12.7    ``u_ahb_slave.held_wdata[1]$_DFFE_PP_/D``
Configuration func  305.9    ``u_bank1/cf_inject_bit1_q[4]$_DFF_P_/D``    109.5   ``u_bank6/cf_inject_bit0_q[1]$_DFF_P_/D``
Events        func  266.0    ``u_regs.increment_q[26]$_SDFF_PN0_/D``      27.9    ``u_regs.increment_q[19]$_SDFF_PN0_/D``
ECC log       func  87.6     ``u_regs.error_q[16]$_SDFF_PN0_/D``          60.5    ``u_regs.error_q[22]$_SDFF_PP0_/D``
Scan          shift 6,744.2  ``scan_out[32]``                             23.1    ``u_ahb_slave.held_wdata[0]$_DFFE_PP_/SI``
Bank reset    func  441.1    ``u_bank6/reset$_DFF_P_/D``                  82.7    ``u_bank2/store_full_q$_SDFF_PN0_/D``
============= ===== ======== ============================================ ======= ============================================

Every bus meets setup and hold in the flat timing of run R20, which passes
in both modes at both corners. Its worst figures are +14.5 ps of setup at SS
and +2.9 ps of hold at FF in functional mode, and +476.3 ps and +2.9 ps in
shift mode. The worst setup is on the allocation bus, on the path from
``u_steer.credit_one[5]`` into ``u_bank6/al_valid_q[1]``. On that path the
hold buffer at the bank pin (HB4xp67) takes 269.3 ps behind the 137.7 ps
slew of the top's last buffer, which the view's scalar input constraints do
not see (R16 Top ECO stage on extracted wires, the bank view, section 4). The top's timing through the bank's view leaves at least
85.0 ps of setup at every input of ``u_bank6`` (Ambergris-LSU bank port
budgets, section 5.3). The worst hold is on the result data bus, into
``u_return.wb_data[179]``. The allocation bus also has the longest input top
part of the bank contexts, 970.1 ps, and the ECC log bus the longest output
top part, 971.4 ps (Ambergris-LSU bank port budgets, section 5.2).

5 Fixed latencies
=================

5.1 Load to use
---------------

A load without a bank conflict passes the registers listed below. In this
table and the next, a step on a bus takes the cycles of that bus's row in
section 2, and a step inside a unit takes one cycle, from one register to the
next. Each step starts in the cycle in which the step above it ends.

===== ================== ============ ============================================
Cycle Step               Bus          Register loaded at the end of the cycle
===== ================== ============ ============================================
0     issue              Issue        issue register (top, front end)
1     address generation none         VA register (top, front end)
2     tag request        Tag request  tag and DTLB block
3     tag response       Tag response tag register (top, front end)
4     way                Way          ``tw_`` input register (bank)
5     pick               none         pick register (bank), SRAM addresses in the macros
6     array read         none         correction register (bank)
7     SEC-DED decode     none         ECC result register (bank)
8     alignment          none         ``rd_`` output register (bank)
9     return             Result data  writeback register (top, return crossbar)
10    writeback          Writeback    register of the core
===== ================== ============ ============================================

The load is accepted in cycle 0 and its data is on ``wbN_`` in cycle 10,
which gives a load-to-use latency of 10 cycles. The critical branch runs
through the tag and DTLB block. The way-hit arrives 810 ps into cycle 3 and
is captured at the west edge, and it takes all of cycle 4 to reach the
farthest bank on the way bus. The allocation runs beside it on the
allocation bus in cycle 2, and the bank writes the queue entry at the end of
cycle 3, one cycle before the way arrives, so the allocation sets no cycle of
its own.

5.2 Wakeup lead
---------------

The wakeup branches off at the pick. The pick of cycle 5 also reads the
payload copies, and their destination tags travel to the top on the result
tags bus, as listed below.

===== ================== ============ ============================================
Cycle Step               Bus          Register loaded at the end of the cycle
===== ================== ============ ============================================
5     pick               none         pick register (bank), SRAM addresses in the macros
6     payload read       none         ``rt_`` output register (bank)
7     result tags        Result tags  wakeup register (top, return crossbar)
8     wakeup             Wakeup       register of the scheduler
===== ================== ============ ============================================

The wakeup is on ``wkN_`` in cycle 8 and the data on ``wbN_`` in cycle 10, so
the lead is 2 cycles. A cancel for a load accepted in cycle a leaves the
cancel register on ``wkN_cancel`` in cycle a+8, in the same cycle as the
wakeup of an on-time load. Neither latency can take another register stage,
because both are fixed by the core's schedule.

6 Verification
==============

The testbench prints the figures ``load_to_use_cycles``,
``wakeup_lead_min_cycles`` and ``wakeup_lead_max_cycles`` in every run.
The script ``scripts/check_bus_plan.py`` reads the bus table of section 2 and
the two tables of section 5, derives the latencies by the rule of section
5.1, and fails unless every measured figure equals them: the load-to-use
latency 10 and both wakeup leads 2. It reads either the logs of the
testbench runs or the report of a sign-off run, whose figures are
``bench_load_to_use_cycles``, ``bench_wakeup_lead_min_cycles`` and
``bench_wakeup_lead_max_cycles``. A row that it cannot parse, a bus that a
step names but section 2 lacks, a step that does not start where the one
above it ends, and a missing figure all fail the check.

``make check-bus-plan`` runs the testbench and the check on its logs.
``make check-bus-plan-bad`` runs the check on a log with a wrong load-to-use
figure and passes only when the check fails on it.
