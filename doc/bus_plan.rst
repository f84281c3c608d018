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
the east end. The placement of run R02 has no fences yet, and it put the
registers of the fill and store station together near the middle of the
spine (x = 326 um).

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

In the Layers column, spine means M4 to M6 inside the spine. Cycles are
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

Top-level buses route inside the spine on M4 to M6 and cross a bank only on
M7, over it. The banks route M1 to M6 and have their signal pins on M5 at
the spine-facing edge, so no bank carries a feedthrough. A bus that feeds a
bank ends at that bank's pins. The spine cut with the most wires, between
columns 0 and 1, is counted in the Ambergris-LSU design plan, section 6.2.

The buses that cross banks on M7 are listed below. M7 has a 64 nm pitch. The
M7 power straps, two 0.544 um straps every 10.8 um, take about 12% of the
tracks, which leaves about 1,900 tracks over the 137.9 um width of one bank.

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

The issue pins lie above column 0, and the issue bus runs down over
``u_bank0`` to the lanes at the west end of the spine. The writeback and
wakeup pins lie above columns 1 and 2, straight above the return crossbar at
the centre of the spine. The 128 fill data bits of column j come in below
``u_bank(2j+1)``, the south bank of that column. The fill control and the
store pins lie at the middle of the south edge, within 20 um of the channel
between columns 1 and 2. These are track counts only, because the top has not
been routed.

4 Fixed latencies
=================

4.1 Load to use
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

4.2 Wakeup lead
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

5 Verification
==============

The testbench prints the figures ``load_to_use_cycles``,
``wakeup_lead_min_cycles`` and ``wakeup_lead_max_cycles`` in every run.
The script ``scripts/check_bus_plan.py`` reads the bus table of section 2 and
the two tables of section 4, derives the latencies by the rule of section
4.1, and fails unless every measured figure equals them: the load-to-use
latency 10 and both wakeup leads 2. It reads either the logs of the
testbench runs or the report of a sign-off run, whose figures are
``bench_load_to_use_cycles``, ``bench_wakeup_lead_min_cycles`` and
``bench_wakeup_lead_max_cycles``. A row that it cannot parse, a bus that a
step names but section 2 lacks, a step that does not start where the one
above it ends, and a missing figure all fail the check.

``make check-bus-plan`` runs the testbench and the check on its logs.
``make check-bus-plan-bad`` runs the check on a log with a wrong load-to-use
figure and passes only when the check fails on it.
