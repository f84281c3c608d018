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
the east end.

2 Buses
=======

Each bus is listed below with its width, its register stations by level and
unit, its layers, the partitions that it crosses or feeds, and the number of
cycles from its source register to its destination register. Bits counts the
port bits of the top for a bus with top ports, and the pins of all eight
banks for a bus between the spine and the banks. N is the lane, 0 to 2.

============= ========= ===== ======================================== ================ ================= ======
Bus           Prefix    Bits  Register stations                        Layers           Partitions        Cycles
============= ========= ===== ======================================== ================ ================= ======
Issue         ``isN_``  294   scheduler to the issue or skid register  M7 over u_bank0, crosses u_bank0   1
                              of the lane (top, front end),            then spine
                              ``isN_ready`` from the lane's ready
                              register
Tag request   ``tgN_``  147   VA register of the lane (top, front end) spine            none              1
                              to the tag and DTLB block
Tag response  ``tgN_``  15    tag and DTLB block to the tag register   spine            none              1
                              of the lane (top, front end)
Allocation    ``al_``   800   VA registers and conflict buffers (top,  spine            feeds all eight   1
                              front end), through steering, to the
                              ``al_`` input register (bank)
Way           ``tw_``   80    tag register and slot select register    spine            feeds all eight   1
                              (top, front end) to the ``tw_`` input
                              register (bank)
Grant         ``gr_``   48    grant register (top, slot control) to    spine            feeds all eight   1
                              the ``gr_`` input register (bank)
Pick status   ``pk_``   40    pick status register (bank, queue) to    spine            fed by all eight  1
                              the credit register (top, front end) and
                              the late count register (top, slot
                              control)
Result tags   ``rt_``   336   ``rt_`` output register (bank, data      spine            fed by all eight  1
                              pipeline), through the tag stage, to the
                              wakeup register (top, return crossbar)
                              and the cancel register (top, slot
                              control)
Result data   ``rd_``   1,056 ``rd_`` output register (bank, data      spine            fed by all eight  1
                              pipeline), through the column merge and
                              the data stage, to the writeback
                              register (top, return crossbar)
Writeback     ``wbN_``  252   writeback register (top, return          spine, then M7   crosses u_bank2   1
                              crossbar) to the core                    over u_bank2 and and u_bank4
                                                                       u_bank4
Wakeup        ``wkN_``  54    wakeup register (top, return crossbar)   spine, then M7   crosses u_bank2   1
                              and cancel register (top, slot control)  over u_bank2 and and u_bank4
                              to the scheduler                         u_bank4
Fill          ``fl_``   524   L2 to the fill register (top, fill and   M7 over the      crosses u_bank1,  2
                              store station), then to the operation    south banks,     u_bank3, u_bank5,
                              register (bank, write path),             then spine       u_bank7, feeds
                              ``fl_ready`` from the fill ready                          all eight
                              register (top, fill and store station)
Store         ``st_``   87    L2 to the store register (top, fill and  M7 at the middle crosses u_bank3   2
                              store station), then to the operation    of the south     and u_bank5,
                              register (bank, write path),             edge, then spine feeds all eight
                              ``st_ready`` from the store ready
                              register (top, fill and store station)
AHB           ``ahb_``  86    AHB-Lite master to the state and address spine            none              1
                              registers (top, AHB slave, ``hclk``),
                              with the response driven from registers
Configuration ``cf_``   128   configuration registers (top, registers) spine            feeds all eight   1
                              to the ``cf_`` input register (bank)
Events        ``ev_``   24    event registers (bank, data pipeline) to spine            fed by all eight  1
                              the counter increment register (top,
                              registers)
ECC log       ``el_``   168   ``el_`` output register (bank, data      spine            fed by all eight  1
                              pipeline) to the error register (top,
                              registers)
Scan          ``scan_`` 67    ``scan_in`` to the first flop and the    spine            feeds all eight   1
                              last flop to ``scan_out`` of each chain,
                              both placed by the flow (top or bank),
                              with the bank chains in and out at the
                              bank pin edge
Bank reset    ``rst_n`` 8     bank reset register (top, spine centre)  spine            feeds all eight   1
                              to the reset input register (bank)
============= ========= ===== ======================================== ================ ================= ======

The Layers and Partitions columns give the plan. In the Layers column,
spine means M4 to M6 inside the spine. The routed top of run R14 takes no
bus across a bank and uses M2 to M7 in the spine, in the channels between
the banks and in the strips at the die edges (section 4). Cycles are
``clk`` cycles, except for the AHB row, which counts ``hclk`` cycles, and the
scan row, which counts 10 ns shift cycles. A fill or store takes one cycle
to its register at the top and one more to the bank. ``fl_ready`` and
``st_ready`` are never high in one cycle, so a fill and a store are not
accepted together and neither waits in its register (Ambergris-LSU
interface specification, section 4.1).

The AHB slave reaches the registers in the ``clk`` domain through a request
and acknowledge handshake. Each side passes a two-flop synchronizer, and the
address, write data and read data are held while they are sampled, so the
handshake has no fixed cycle count. Both ends lie at the east end of the
spine.

3 Layers and partitions
=======================

The plan routes the top-level buses inside the spine on M4 to M6 and lets
them cross a bank only on M7, over it. The banks route M1 to M6 and have
their signal pins on M5 at the spine-facing edge, so no bank carries a
feedthrough. A bus that feeds a bank ends at that bank's pins. The spine cut with the most wires, between
columns 0 and 1, is counted in the Ambergris-LSU design plan, section 6.2.

The buses that were planned to cross banks on M7 are listed below. M7 has a
64 nm pitch, so 2,264 tracks lie over the 144.882 um width of the bank
outline of run R13. The M7 straps that the top grid of run R14 places over a
bank take 102 of them (4.5%), which leaves 2,162. The free tracks of the
fill control and store crossing were counted on the routed top of run R14.

======================= ============================== ===== ======= ====
Crossing                Partitions crossed             Bits  Free M7 Use
                                                             tracks
======================= ============================== ===== ======= ====
Issue                   u_bank0                        294   2,162   14%
Writeback and wakeup    u_bank2 and u_bank4            306   4,324   7%
Fill data of one column u_bank1, u_bank3, u_bank5 or   128   2,162   6%
                        u_bank7
Fill control and store  inner 20 um of u_bank3 and     98    768     13%
                        u_bank5, middle channel
======================= ============================== ===== ======= ====

The plan put the issue pins above column 0, with the issue bus running down
over ``u_bank0`` to the lanes at the west end of the spine, and the
writeback and wakeup pins above columns 1 and 2, straight above the return
crossbar at the centre of the spine. The 128 fill data bits of column j come
in below ``u_bank(2j+1)``, the south bank of that column. The fill control
and the store pins lie at the middle of the south edge, within 20 um of the
channel between columns 1 and 2. The routed top of run R14 puts none of these
buses over a bank, as section 4 shows.

4 Routed top
============

The routed top of run R14 (``6_final.odb`` of ``lsu_cluster``, built on the
views of the routed bank of run R13) takes no bus across a bank. Every bus
runs in the spine, in the 11.9 um channels between the banks of a row and
at the west and east ends of the rows, or in the 12 um strips between the
bank rows and the north and south edges of the die. The tables of this
section are generated by ``make bus-routes`` (``scripts/bus_routes.tcl``),
which writes them to ``bus_routes.rst`` in its build folder, to be pasted
here after each run of the top.

The nets of a bus are those at its top ports and at its bank pins, followed
through the repeaters and hold buffers that the flow inserted, back to the
register or logic cell that drives them and forward to those that they
feed. A bit is the set of nets that buffers join to one port or bank pin,
so a net that feeds several banks makes one bit. The Scan row holds the
``scan_en`` tree, which reaches every scan flop of the top, and its longest
bit is that tree.

4.1 Layers
----------

The routed wire of each bus in run R14 is listed below by layer. M1 carries
none of it.

============= ===== ====== ====== ====== ====== ====== ===== =======
Bus           Nets  M2     M3     M4     M5     M6     M7    Total
                    (um)   (um)   (um)   (um)   (um)   (um)  (um)
============= ===== ====== ====== ====== ====== ====== ===== =======
Issue         1,178 1,902  3,376  3,075  2,671  2,290  1,112 14,427
Tag request   495   10,290 1,166  5,397  351    5,081  4     22,288
Tag response  61    42     14     42     4      74     0     176
Allocation    1,262 21,856 10,383 15,289 9,284  6,309  286   63,408
Way           118   2,745  764    461    312    0      0     4,282
Grant         92    2,166  381    2,176  709    970    1     6,402
Pick status   73    1,772  352    1,740  390    1,496  56    5,807
Result tags   733   20,806 5,993  18,710 4,465  10,793 112   60,879
Result data   2,698 61,037 19,368 65,956 18,765 39,885 699   205,710
Writeback     515   2,060  8,006  4,200  10,717 3,446  3,608 32,036
Wakeup        110   318    152    112    269    43     282   1,175
Fill          2,277 13,347 42,969 16,857 25,236 12,801 4,913 116,123
Store         900   19,844 11,690 16,176 13,156 4,169  3,812 68,846
AHB           180   208    100    280    20     62     1     671
Configuration 149   2,342  1,438  4,574  2,518  2,022  7     12,901
Events        74    2,109  507    1,387  466    1,000  23    5,492
ECC log       248   3,018  1,466  3,516  2,638  1,212  11    11,862
Scan          582   7,750  3,926  5,363  387    3,066  8     20,500
Bank reset    9     201    85     204    185    65     0     740
============= ===== ====== ====== ====== ====== ====== ===== =======

The issue, writeback and fill buses, which the plan took over the banks on
M7, use M7 for 1,112 um, 3,608 um and 4,913 um in run R14, in the channels,
the edge strips and the spine, and the store bus for 3,812 um. The buses
between the spine and the banks use M7 for at most 699 um (result data).

4.2 Regions and longest bits
----------------------------

The wire of each bus in run R14 is listed below by region, with the longest
bit. The bank outline column counts wire inside a bank's outline. No top
signal wire of run R14 lies deeper than 0.562 um inside an outline, and the
deepest pieces run along the west and east edges of ``u_bank2``,
``u_bank4``, ``u_bank5`` and ``u_bank7``, so this wire runs along the bank
edges or reaches the pins.

============= ======= ======== =========== ============= =========== =============================
Bus           Spine   Channels Edge strips Bank outlines Longest bit Pin of the
              (um)    (um)     (um)        (um)          (um)        longest bit
============= ======= ======== =========== ============= =========== =============================
Issue         3,277   3,076    7,818       256           634         ``is0_dst[7]``
Tag request   22,288  0        0           0             446         ``tg1_va[0]``
Tag response  176     0        0           0             30          ``tg1_way[1]``
Allocation    63,397  0        0           11            312         ``u_bank6/al_late``
Way           4,280   0        0           1             187         ``u_bank6/tw_hit[1]``
Grant         6,401   0        0           1             718         ``u_bank0/gr_lane1[0]``
Pick status   5,806   0        0           0             266         ``u_bank6/pk_free[1]``
Result tags   60,874  0        0           4             393         ``u_bank0/rt_dst0[3]``
Result data   205,530 162      0           18            422         ``u_bank1/rd_data0[28]``
Writeback     9,677   14,382   7,569       409           303         ``wb0_data[34]``
Wakeup        109     352      629         86            131         ``wk1_valid``
Fill          46,426  38,861   24,798      6,037         763         ``u_bank0/fl_valid``
Store         60,027  7,244    1,135       440           742         ``u_bank0/st_data[1]``
AHB           671     0        0           0             43          ``ahb_wdata[15]``
Configuration 12,899  0        0           2             770         ``u_bank0/cf_inject_bit1[6]``
Events        5,492   0        0           0             481         ``u_bank0/ev_uncorrectable``
ECC log       11,860  0        0           2             373         ``u_bank0/el_valid``
Scan          18,891  631      976         1             7,064       ``scan_en``
Bank reset    740     0        0           0             740         ``u_bank0/rst_n``
============= ======= ======== =========== ============= =========== =============================

In run R14 the issue pins lie at x = 188 to 233 um, above ``u_bank2``
rather than column 0, and the issue bus runs mostly in the north strip
(7,818 of 14,427 um). The wakeup pins lie at x = 236 to 363 um, above
``u_bank2`` and ``u_bank4``, and the writeback pins at x = 318 to 363 um,
above the west end of ``u_bank4``. Both buses run in the north strip and
the channels before they reach the spine. The fill bus runs along the south
strip (24,798 um) and up the channels (38,861 um). The longest bits, of 718 to
770 um, are those that one register drives to several banks: the
configuration, the fill valid, the store data, the bank reset and the grant.
The longest bit with a single pin is the issue bit ``is0_dst[7]``
(634 um).

4.3 M7 over the banks
---------------------

The M7 tracks over each bank that the buses take in run R14 are listed
below, as a count and as a share of the 2,264 M7 tracks over the bank's
144.882 um width. A track counts when an M7 signal wire of the bus lies on
it within the bank's outline. Only the issue, writeback, wakeup, fill and
store buses take any, at most 4 tracks (0.2%) over one bank, and every
other bus takes none. The supply straps take the tracks on which a minimum-width wire
would come closer than the minimum spacing to an M7 strap of ``VDD`` or
``VSS``. The row for all signal nets counts every top net.

=============== =========== =========== =========== =========== =========== =========== =========== ===========
Bus             ``u_bank0`` ``u_bank1`` ``u_bank2`` ``u_bank3`` ``u_bank4`` ``u_bank5`` ``u_bank6`` ``u_bank7``
                tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)
=============== =========== =========== =========== =========== =========== =========== =========== ===========
Issue           0 (0.0)     0 (0.0)     1 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)
Writeback       0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     3 (0.1)     0 (0.0)     0 (0.0)     0 (0.0)
Wakeup          0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     1 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)
Fill            0 (0.0)     2 (0.1)     0 (0.0)     4 (0.2)     0 (0.0)     1 (0.0)     0 (0.0)     4 (0.2)
Store           0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     1 (0.0)     0 (0.0)     0 (0.0)
All signal nets 0 (0.0)     2 (0.1)     2 (0.1)     4 (0.2)     5 (0.2)     2 (0.1)     0 (0.0)     4 (0.2)
Supply straps   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)   102 (4.5)
M7 tracks       2,264       2,264       2,264       2,264       2,264       2,264       2,264       2,264
=============== =========== =========== =========== =========== =========== =========== =========== ===========

Every M7 signal wire over a bank lies within 0.562 um of the bank's
edge. Apart from the straps, which take 102 tracks (4.5%) over every
bank in run R14, the M7 over each bank is therefore free, 2,157 to 2,162
tracks.

4.4 Flat slack
--------------

The worst slack of each bus in flat timing is listed below, from
``scripts/flat_timing.tcl`` on the top of run R14 and the bank of run R13,
each copy of the bank with its own parasitics, 5% OCV and the
specification's uncertainties. The slack of a bus is the worst over the
paths that start at its input ports, end at its output ports or pass one of
its bank pins. The scan bus is timed in shift mode, every other bus in
functional mode.

============= ===== ======== ================================================== ======= ============================================
Bus           Mode  Setup at Worst setup                                        Hold at Worst hold
                    SS (ps)  endpoint                                           FF (ps) endpoint
============= ===== ======== ================================================== ======= ============================================
Issue         func  -88.8    ``g_lane[0].u_lane.u_issue_gate.u_cell_north/ENA`` -9.7    ``u_slot_control.dst_history[2]$_DFF_P_/D``
Tag request   func  58.4     ``tg0_va[17]``                                     81.4    ``tg2_va[7]``
Tag response  func  74.0     ``g_lane[2].u_lane.tag_way[1]$_DFF_P_/D``          25.7    ``g_lane[1].u_lane.tag_way[1]$_DFF_P_/D``
Allocation    func  -41.4    ``u_bank6/al_payload0_q[12]$_DFF_P_/D``            21.0    ``u_bank0/al_payload0_q[23]$_DFF_P_/D``
Way           func  129.9    ``u_bank6/tw_hit_q[1]$_DFF_P_/D``                  47.7    ``u_bank5/tw_way0_q[2]$_DFF_P_/D``
Grant         func  532.3    ``u_bank6/gr_valid_q[0]$_SDFF_PN0_/D``             66.8    ``u_bank3/gr_lane0_q[1]$_DFF_P_/D``
Pick status   func  667.8    ``u_slot_control.available[12]$_SDFF_PN0_/D``      2.6     ``u_steer.free_q[7]$_SDFF_PN0_/D``
Result tags   func  141.7    ``u_return.wake_rob[9]$_DFF_P_/D``                 24.4    ``u_return.wake_select[41]$_SDFF_PN0_/D``
Result data   func  389.9    ``u_return.wb_data[13]$_DFF_P_/D``                 -0.8    ``u_return.wb_data[118]$_DFF_P_/D``
Writeback     func  114.0    ``wb2_data[34]``                                   47.9    ``wb0_rob[4]``
Wakeup        func  345.4    ``wk0_dst[6]``                                     50.6    ``wk2_cancel_dst[4]``
Fill          func  82.5     ``u_write_station.u_fill_gate.u_cell/ENA``         19.0    ``u_write_station.fill_data[16]$_DFF_P_/D``
Store         func  265.7    ``u_write_station.u_store_gate.u_cell/ENA``        24.7    ``u_write_station.store_data[37]$_DFF_P_/D``
AHB           func  951.8    ``u_ahb_slave.ahb_resp$_SDFF_PN0_/D``              12.5    ``u_ahb_slave.held_wdata[1]$_DFFE_PP_/D``
Configuration func  334.6    ``u_bank1/cf_inject_bit1_q[1]$_DFF_P_/D``          111.4   ``u_bank7/cf_inject_bit0_q[1]$_DFF_P_/D``
Events        func  206.9    ``u_regs.increment_q[26]$_SDFF_PN0_/D``            55.2    ``u_regs.increment_q[19]$_SDFF_PN0_/D``
ECC log       func  90.4     ``u_regs.error_q[3]$_SDFF_PN0_/D``                 59.7    ``u_regs.error_q[8]$_SDFF_PN0_/D``
Scan          shift 6,746.1  ``scan_out[32]``                                   24.1    ``u_ahb_slave.held_wdata[0]$_DFFE_PP_/SI``
Bank reset    func  439.3    ``u_bank6/reset$_DFF_P_/D``                        95.8    ``u_bank2/store_full_q$_SDFF_PN0_/D``
============= ===== ======== ================================================== ======= ============================================

Two buses fail setup at SS in run R14. The issue bus (-88.8 ps into the
enable of the north issue clock gate of lane 0) holds the worst setup path
of the flat timing, and the allocation bus misses by 41.4 ps into
``u_bank6``, whose ``al_`` inputs have the longest top part of the eight
contexts (Ambergris-LSU bank port budgets, section 5.2). Two buses fail
hold at FF. The issue bus misses by 9.7 ps into
``u_slot_control.dst_history[2]`` and the result data bus by 0.8 ps into
``u_return.wb_data[118]``. Of the 27 hold misses of the flat timing at FF,
the worst (-23.7 ps) runs between two ``dst_history`` registers of slot
control and belongs to no bus.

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
