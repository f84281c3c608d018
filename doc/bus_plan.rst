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
spine means M4 to M6 inside the spine. The routed top of run R12 takes no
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
64 nm pitch, so 2,149 tracks lie over the 137.5 um width of one bank. The M7
power straps, two 0.544 um straps every 10.8 um, take about 12% of them,
which leaves about 1,900.

======================= ============================== ===== ======= ====
Crossing                Partitions crossed             Bits  Free M7 Use
                                                             tracks
======================= ============================== ===== ======= ====
Issue                   u_bank0                        294   1,900   15%
Writeback and wakeup    u_bank2 and u_bank4            306   3,800   8%
Fill data of one column u_bank1, u_bank3, u_bank5 or   128   1,900   7%
                        u_bank7
Fill control and store  inner 20 um of u_bank3 and     98    716     14%
                        u_bank5, middle channel
======================= ============================== ===== ======= ====

The plan put the issue pins above column 0, with the issue bus running down
over ``u_bank0`` to the lanes at the west end of the spine, and the
writeback and wakeup pins above columns 1 and 2, straight above the return
crossbar at the centre of the spine. The 128 fill data bits of column j come
in below ``u_bank(2j+1)``, the south bank of that column. The fill control
and the store pins lie at the middle of the south edge, within 20 um of the
channel between columns 1 and 2. The routed top of run R12 put none of these
buses over a bank, as section 4 shows.

4 Routed top
============

The routed top of run R12 (``6_final.odb`` of ``lsu_cluster``, with the
abstract of the routed bank of run R11) takes no bus across a bank. Every
bus runs in the spine, in the 12 um channels between the banks of a row and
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

The routed wire of each bus is listed below by layer. M1 carries none of
it.

============= ===== ====== ====== ====== ====== ====== ===== =======
Bus           Nets  M2     M3     M4     M5     M6     M7    Total
                    (um)   (um)   (um)   (um)   (um)   (um)  (um)
============= ===== ====== ====== ====== ====== ====== ===== =======
Issue         1,512 2,420  5,638  3,703  1,998  1,556  1,098 16,413
Tag request   482   11,137 1,024  7,522  482    2,194  0     22,359
Tag response  61    31     23     3      2      2      0     61
Allocation    1,059 10,724 7,696  17,137 8,967  12,770 1     57,296
Way           85    365    241    1,344  557    1,338  0     3,845
Grant         51    1,218  185    1,059  677    2,655  15    5,809
Pick status   64    1,749  414    2,135  285    661    4     5,247
Result tags   695   18,733 5,442  22,180 3,815  8,447  6     58,623
Result data   2,191 50,084 16,721 73,510 15,314 34,974 170   190,773
Writeback     513   2,209  6,705  5,664  15,208 5,957  5,706 41,448
Wakeup        110   100    290    199    436    66     30    1,122
Fill          2,586 16,934 38,415 14,759 25,280 11,529 7,776 114,694
Store         530   4,476  6,714  19,116 21,147 16,441 578   68,471
AHB           184   259    97     328    12     39     0     735
Configuration 91    2,412  1,242  2,561  2,562  3,371  6     12,154
Events        64    2,227  497    1,174  244    1,172  2     5,316
ECC log       227   2,795  1,736  3,067  2,891  1,565  0     12,054
Scan          628   8,773  4,048  4,879  248    1,827  2     19,777
Bank reset    4     196    66     149    182    104    0     697
============= ===== ====== ====== ====== ====== ====== ===== =======

The issue, writeback and fill buses, which the plan took over the banks on
M7, use M7 for 1,098 um, 5,706 um and 7,776 um, in the channels, the edge
strips and the spine. The buses between the spine and the banks use M7 for
at most 170 um (result data).

4.2 Regions and longest bits
----------------------------

The wire of each bus is listed below by region, with the longest bit. The
bank outline column counts wire inside a bank's outline. The bank's
obstructions leave a 0.54 um margin free at its west and east edges, and no
top wire lies deeper than 0.52 um inside an outline, so this wire runs along
the bank edges or reaches the pins.

============= ======= ======== =========== ============= =========== =============================
Bus           Spine   Channels Edge strips Bank outlines Longest bit Pin of the
              (um)    (um)     (um)        (um)          (um)        longest bit
============= ======= ======== =========== ============= =========== =============================
Issue         2,346   2,987    11,042      38            293         ``is0_dst[7]``
Tag request   22,359  0        0           0             404         ``tg1_va[2]``
Tag response  61      0        0           0             8           ``tg1_way[1]``
Allocation    57,287  0        0           8             275         ``u_bank7/al_late``
Way           3,844   0        0           1             178         ``u_bank6/tw_hit[1]``
Grant         5,809   0        0           0             675         ``u_bank0/gr_lane1[0]``
Pick status   5,246   0        0           0             242         ``u_bank6/pk_free[1]``
Result tags   58,619  0        0           4             311         ``u_bank1/rt_dst0[0]``
Result data   190,762 0        0           11            382         ``u_bank1/rd_data0[62]``
Writeback     16,177  15,651   9,218       402           332         ``wb0_data[35]``
Wakeup        73      360      510         180           137         ``wk2_cancel``
Fill          41,764  43,907   24,676      4,347         690         ``u_bank0/fl_set[0]``
Store         58,137  7,834    2,027       473           722         ``u_bank0/st_data[25]``
AHB           735     0        0           0             30          ``ahb_wdata[8]``
Configuration 12,152  0        0           1             704         ``u_bank0/cf_inject_bit0[5]``
Events        5,316   0        0           0             434         ``u_bank1/ev_corrected``
ECC log       12,053  0        0           2             364         ``u_bank1/el_valid``
Scan          18,243  635      898         1             7,037       ``scan_en``
Bank reset    697     0        0           0             697         ``u_bank0/rst_n``
============= ======= ======== =========== ============= =========== =============================

In run R12 the issue pins lie at x = 179 to 222 um, above ``u_bank2``
rather than column 0. The issue bus runs mostly in the north strip and
reaches the spine through the channel between columns 0 and 1. The
writeback pins lie at x = 294 to 353 um and the wakeup pins at x = 222 to
336 um, and both buses reach the spine through the channel between columns
1 and 2. The fill bus runs along the south strip and up the three channels
between the columns and the margin at the east end of the rows. The longest
bits, of 675 to 722 um, are those that one register drives to several
banks: the store data, the configuration, the bank reset, the fill set and
the grant. The longest bit with a single pin is an event output of
``u_bank1`` (434 um).

4.3 M7 over the banks
---------------------

The M7 tracks over each bank that the buses take are listed below, as a
count and as a share of the 2,149 M7 tracks over the bank's width. A track
counts when an M7 signal wire of the bus lies on it within the bank's
outline. Only the writeback and fill buses take any, and every other bus
takes none. The supply straps take the tracks on which a minimum-width wire
would come closer than the minimum spacing to an M7 strap of ``VDD`` or
``VSS``. The row for all signal nets counts every top net.

=============== =========== =========== =========== =========== =========== =========== =========== ===========
Bus             ``u_bank0`` ``u_bank1`` ``u_bank2`` ``u_bank3`` ``u_bank4`` ``u_bank5`` ``u_bank6`` ``u_bank7``
                tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)  tracks (%)
=============== =========== =========== =========== =========== =========== =========== =========== ===========
Writeback       0 (0.0)     0 (0.0)     0 (0.0)     0 (0.0)     2 (0.1)     0 (0.0)     0 (0.0)     0 (0.0)
Fill            0 (0.0)     4 (0.2)     0 (0.0)     3 (0.1)     0 (0.0)     1 (0.0)     0 (0.0)     2 (0.1)
All signal nets 0 (0.0)     4 (0.2)     0 (0.0)     3 (0.1)     2 (0.1)     1 (0.0)     0 (0.0)     2 (0.1)
Supply straps   240 (11.2)  240 (11.2)  254 (11.8)  254 (11.8)  260 (12.1)  260 (12.1)  260 (12.1)  260 (12.1)
M7 tracks       2,149       2,149       2,149       2,149       2,149       2,149       2,149       2,149
=============== =========== =========== =========== =========== =========== =========== =========== ===========

Every signal track over a bank lies within 0.52 um of the bank's west or
east edge. Apart from the straps, the M7 over each bank is therefore free,
about 1,890 to 1,910 tracks.

4.4 Flat slack
--------------

The worst slack of each bus in flat timing is listed below, from
``scripts/flat_timing.tcl`` on the R12 top and the R11 bank, each copy of
the bank with its own parasitics, 5% OCV and the specification's
uncertainties. The slack of a bus is the worst over the paths that start at
its input ports, end at its output ports or pass one of its bank pins. The
scan bus is timed in shift mode, every other bus in functional mode.

============= ===== ======== ============================================= ======= ============================================
Bus           Mode  Setup at Worst setup                                   Hold at Worst hold
                    SS (ps)  endpoint                                      FF (ps) endpoint
============= ===== ======== ============================================= ======= ============================================
Issue         func  -13.5    ``g_lane[1].u_lane.issue_load[43]$_DFF_P_/D`` 15.3    ``g_lane[1].u_lane.skid_load[19]$_DFF_P_/D``
Tag request   func  39.9     ``tg0_va[22]``                                84.6    ``tg2_va[6]``
Tag response  func  104.8    ``g_lane[2].u_lane.tag_hit_q$_DFF_P_/D``      24.9    ``g_lane[1].u_lane.tag_hit_q$_DFF_P_/D``
Allocation    func  -39.2    ``u_bank7/al_payload0_q[0]$_DFF_P_/D``        10.3    ``u_bank4/al_payload0_q[24]$_DFF_P_/D``
Way           func  146.0    ``u_bank7/tw_hit_q[0]$_DFF_P_/D``             31.7    ``u_bank4/tw_way0_q[0]$_DFF_P_/D``
Grant         func  543.5    ``u_bank0/gr_valid_q[1]$_SDFF_PN0_/D``        54.2    ``u_bank4/gr_lane0_q[1]$_DFF_P_/D``
Pick status   func  650.9    ``u_steer.free_q[12]$_SDFF_PN0_/D``           13.1    ``u_steer.free_q[5]$_SDFF_PN0_/D``
Result tags   func  295.8    ``u_slot_control.wk_cancel[0]$_SDFF_PN0_/D``  62.7    ``u_return.wake_select[43]$_SDFF_PN0_/D``
Result data   func  441.1    ``u_return.wb_data[9]$_DFF_P_/D``             13.6    ``u_return.wb_data[186]$_DFF_P_/D``
Writeback     func  152.6    ``wb1_data[49]``                              41.0    ``wb2_dst[2]``
Wakeup        func  318.3    ``wk2_dst[5]``                                21.6    ``wk1_cancel_dst[6]``
Fill          func  86.2     ``u_write_station.u_fill_gate.u_cell/ENA``    -15.2   ``u_bank6/op_data_q[1]$_DFFE_PP_/D``
Store         func  265.6    ``u_write_station.u_store_gate.u_cell/ENA``   32.6    ``u_write_station.store_set[4]$_DFF_P_/D``
AHB           func  872.0    ``u_ahb_slave.ahb_rdata[14]$_SDFFE_PP0P_/D``  20.5    ``u_ahb_slave.state[0]$_DFF_P_/D``
Configuration func  255.1    ``u_bank0/cf_inject_en_q$_SDFF_PN0_/D``       13.1    ``u_bank6/cf_inject_bit1_q[6]$_DFF_P_/D``
Events        func  245.3    ``u_regs.increment_q[26]$_SDFF_PN0_/D``       67.5    ``u_regs.increment_q[16]$_SDFF_PN0_/D``
ECC log       func  83.4     ``u_regs.error_q[11]$_SDFF_PN0_/D``           57.1    ``u_regs.error_q[5]$_SDFF_PN0_/D``
Scan          shift 6,812.3  ``scan_out[24]``                              8.9     ``u_ahb_slave.held_wdata[0]$_DFFE_PP_/SI``
Bank reset    func  566.8    ``u_bank1/reset$_DFF_P_/D``                   62.7    ``u_bank3/store_full_q$_SDFF_PN0_/D``
============= ===== ======== ============================================= ======= ============================================

Two buses fail setup at SS, the allocation bus (-39.2 ps, the worst setup
path of the flat timing) and the issue bus (-13.5 ps, into the issue
register of lane 1). The fill bus fails hold at FF (-15.2 ps, the worst
hold path) into ``u_bank6``, the bank whose clock pin is latest against its
target in run R12 (Ambergris-LSU bank port budgets, section 5.2).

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
