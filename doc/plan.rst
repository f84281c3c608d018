.. ===========================================================================
.. plan.rst: design plan, floorplan, clocking and budgets
.. ===========================================================================

==========================
Ambergris-LSU design plan
==========================

1 Design
========

Ambergris-LSU is the load address-generation and L1 data-access cluster of
one out-of-order core, built in ASAP7 for 800 MHz at the SS corner. It takes
up to three loads a cycle from the scheduler, forms their 48-bit virtual
addresses, sends each address to the neighbouring tag and DTLB block, and
queues the load in one of eight bank partitions chosen by address bits 5:3.
Each bank picks loads from its queue, reads its 8 KB slice of the 64 KB,
8-way data array, checks SEC-DED and aligns the data. A return crossbar at
the top places up to two results per bank onto three writeback ports, and a
wakeup leaves exactly two cycles ahead of each result. Line fills and stores
from the L2 side write the array, and an AHB-Lite slave on the fabric clock
gives access to configuration, counters and the ECC log.

The cluster is one top level, ``lsu_cluster``, holding eight hardened copies
of one bank partition, ``lsu_bank``. The ports, their cycle timing and the
registers are specified in the Ambergris-LSU interface specification. This
plan gives the architecture, floorplan, clocking and budgets behind it.

2 Names
=======

The names below are used by the sign-off limits and must be kept.

=========================== ===================================================
Item                        Name
=========================== ===================================================
Top module and level        ``lsu_cluster``
Bank module and level       ``lsu_bank``, instances ``u_bank0`` to ``u_bank7``
                            (bank number = VA[5:3])
Core clock and reset        ``clk`` (1.25 ns), ``rst_n`` (active low)
Fabric clock and reset      ``hclk`` (2.5 ns, asynchronous to ``clk``),
                            ``hresetn`` (active low)
Modes                       ``func`` and ``shift`` (both clocks 10 ns,
                            ``scan_en`` = 1)
Queue depth                 ``QUEUE_ENTRIES`` of ``lsu_bank``, 24 planned,
                            16 to 32 allowed
Top port prefixes           ``isN_``, ``wbN_``, ``wkN_``, ``tgN_`` (lane N = 0
                            to 2), ``fl_``, ``st_``, ``ahb_``, ``scan_``
Bank port prefixes          ``al_`` allocation, ``tw_`` tag result, ``gr_``
                            grant, ``pk_`` pick status, ``rt_`` result tags,
                            ``rd_`` result data, ``fl_`` fill, ``st_`` store,
                            ``cf_`` configuration, ``ev_`` events, ``el_`` ECC
                            log, ``scan_``
=========================== ===================================================

3 Pipeline
==========

3.1 Stages
----------

A load is accepted in cycle 0 and, when it meets no bank conflict, its data
is on a writeback port in cycle 10. Cycle k ends at clock edge k+1. The
stages are listed below.

===== ============ ========== =================================================
Cycle Unit         Level      Work
===== ============ ========== =================================================
0     issue port   top        ``valid`` and ``ready`` high, load captured in
                              the issue register
1     AGU          top        base + sign-extended immediate (48 bits), bank
                              = VA[5:3]
2     steering     top        VA register drives ``tgN_va``, one allocation
                              per bank by lane priority order and bank
                              credit, pair detection, ``al_`` bus to the banks
3     allocate     bank       free entry found, line address VA[47:6] and the
                              age and same-line matrices updated in flops,
                              payload written to both 32x46 copies
3     tag lookup   neighbour  response captured at the west edge at the end of
                              the cycle (810 ps input delay)
4     way bus      top        hit, way and miss travel to the bank on ``tw_``
5     pick         bank       oldest ready entry and a same-line partner
                              picked, SRAM addresses presented
6     read         bank       one data SRAM, the check row and both payload
                              copies read
7     ECC          bank       syndrome, single-bit correction and double-bit
                              detection, ``rt_`` tags travel to the top
8     align        bank       byte select and extension of both results
8     wakeup       top        wakeup or cancel on ``wkN_``
9     return       top        distributed AND-OR crossbar onto three lanes
10    writeback    top        data on ``wbN_``
===== ============ ========== =================================================

3.2 Slot rule
-------------

A load allocated in its bank in cycle c directly from its lane owns
writeback slot c+8 on its own lane. With no stall c = 2 and the data is in
cycle 10. Each lane allocates at most one load a cycle, so the slots of a
lane never collide. An entry that is not picked in cycle c+3 gives up its
slot and becomes late.

A slot d is free when its lane made no allocation in cycle d-8. In cycle d-7
the top grants a free slot to a bank that holds late entries and has no
on-time pick in cycle d-5. A late entry can be picked only in a cycle for
which its bank holds a grant, so the oldest-ready rule never displaces an
on-time load. A merged pair of late entries needs two grants in one cycle,
and the top gives a bank a second grant only when it reports such a pair.

3.3 Wakeup and cancel
---------------------

Every data or uncorrectable result is preceded by a wakeup with its
destination tag on the same lane exactly two cycles earlier. A load accepted
in cycle a whose data is not on its lane in cycle a+10 gets a cancel in
cycle a+8 and later exactly one result. A cancel and another load's wakeup
can fall in the same cycle on one lane, so ``wkN_`` has separate fields for
them. A replay result has no wakeup. It uses the load's own slot only while
the load still owns it, and otherwise waits for a granted slot.

3.4 Steering conflicts
----------------------

Each bank takes one allocation a cycle. Two lanes that load the same 8-byte
word in one cycle are allocated together as a pair: two entries, the lower
lane's payload in copy 0 and the other's in copy 1, picked together in cycle
5 into both lanes' own slots. When more lanes want a bank, the first lane in
the lane priority order wins, together with a lane that pairs with it. The
order is common to all banks and held in three registers, each of which says
which of two lanes goes first. At the end of each cycle the lanes whose
loads left the VA register move behind the others, so a stalled lane
precedes every lane that has moved a load since it stalled.

Any other load that loses its bank's allocation, or finds the bank without
credit, goes with its tag result into a two-entry conflict buffer of that
bank at the top. The lane keeps moving, so later loads on it keep their
slots. A lane stalls (its load stays in the VA register) only when the load
can be neither allocated nor buffered in that cycle, or in cycle t+2 of a
throttle that holds the lane (section 3.8).

The older buffer entry is allocated as a late entry once its tag result is
known and the bank has credit, normally in a cycle in which no lane
allocates the bank. It takes the allocation before any lane when the buffer
is full, or when it has waited ``CTRL.LATE_LIMIT`` cycles with its tag
result known. A wait counter and a registered flag per bank mark that case,
to keep the counter compare out of the steering path. A buffered load
therefore reaches its bank even while other lanes load that bank in every
cycle. The exact cycle is given in the Ambergris-LSU interface
specification, section 3.4.

3.5 Merged reads
----------------

Two entries of one bank to the same line load the same 8-byte word, because
the bank is chosen by VA[5:3]. The same-line matrix is symmetric: an
allocation sets its bit in the row of every matching entry and their bits in
its own row. Each entry records which payload copies hold its payload. The
pick takes the oldest ready entry and, where a second result is allowed, the
oldest ready entry in its row whose payload lies in the other copy. One data
read then serves both. Precomputing the matrix at allocation keeps the pick
loop inside one cycle.

3.6 Bank conflicts
------------------

An entry is not picked, and becomes late if it was on time, in a cycle in
which any of the following holds:

- A fill or store writes its data SRAM, which has a single port.
- A fill or store writes the check SRAM row of its set. A two-port register
  file leaves the read data of a row undefined while that row is written.
- A partial store reads its bank's check SRAM, which has one read port.
- A partial store's read-modify-write of the entry's word is in progress.

3.7 Fills and stores
--------------------

Fills and stores are written in the order of acceptance. ``fl_ready`` and
``st_ready`` come from two registers and are never high in one cycle.
``fl_ready`` is the default, and ``st_ready`` follows a refused store. A
fill and a store offered together are therefore accepted fill first in two
cycles, and the sender sees the order (Ambergris-LSU interface
specification, section 4.1). A fill writes one way of one set in all eight
banks in one cycle, two cycles after it is accepted. A partial store reads
its word and check byte, corrects the word, merges its bytes and writes word
and check byte three cycles after the read. A fill or store accepted after a
store is written after it, so a fill cannot overtake a store to the same set
and way.

A fill replays every load to its set whose way equals the fill's way or is
not yet known, wherever the load waits: in the bank queue, in the bank's
allocation register, or in a conflict buffer. The tag block's responses
reflect a fill from two cycles after its acceptance. The exact window is
given in the Ambergris-LSU interface specification, section 4.2.

If a partial store reads a double-bit error, it writes the merged word with
check bits 0 and 1 inverted, so later reads still report it as
uncorrectable, and the error is logged.

3.8 Throttle
------------

When a bank has reported late entries in its queue for ``CTRL.LATE_LIMIT``
cycles without a grant, the top holds one lane's ``isN_ready`` low for one
cycle t. In cycle t+2 it sends that cycle's loads for the bank to the
conflict buffer, or stalls them, instead of allocating them. The held lane's
VA register also waits in t+2, as in a stall, because a load held back in
its issue or skid register would otherwise reach steering then and take the
slot. The held lane then allocates nothing in t+2 and leaves slot t+10 free.
The bank has no on-time pick in cycle t+5, the pick cycle of that slot, and
the grant can be made. Loads in a conflict buffer do not count toward the
throttle, because the buffer rule of section 3.4 bounds their wait. The
exact rule is given in the Ambergris-LSU interface specification, section
3.5.

4 Units
=======

The units and their contents are listed below. The cell counts are estimates
in ASAP7 cells after synthesis. They will be replaced by the counts of the
first synthesis, which also sets ``QUEUE_ENTRIES`` within 16 to 32.

===================== ===== ============================================= ========
Unit                  Level Contents                                      Cells
                                                                          (est.)
===================== ===== ============================================= ========
Front end             top   issue registers and skid buffers, three       3,500
                            48-bit AGUs, VA and tag registers, steering,
                            pair detection, bank credits, conflict
                            buffers and their fill snoop
Slot and wakeup       top   lane allocation history, grants, throttle,    1,500
control                     cancel and wakeup registers, destination tag
                            history
Return crossbar       top   tag stage and data stage of the 16-source,    4,000
                            3-lane crossbar, writeback registers
Fill and store        top   fill register per column, store register,     1,500
stations                    write ordering, fill and store ready
                            registers
AHB and registers     top   AHB-Lite slave on ``hclk``, handshake          1,500
                            crossing, configuration, counters, ECC log,
                            error injection
Access queue          bank  line addresses, age and same-line matrices,   9,000
                            ready and late state, pair allocation, pick
                            loop, payload SRAM control
Data pipeline         bank  SRAM control, SEC-DED decode and encode,      8,000
                            store merge, two aligners, result registers
Write path and events bank  fill and store write scheduling, fill snoop,  3,000
                            event and log outputs
===================== ===== ============================================= ========

The estimates give about 20,000 cells a bank and 12,000 at the top. The pick
loop is the hardest unit and is written first.

The first synthesis of the full RTL gave 18,440 cells a bank at 24 entries,
so ``QUEUE_ENTRIES`` is set to 26, which gives 20,006 standard cells and the
seven macros (run R01). The top gave 23,430 cells without the banks, almost
twice the estimate. Most of it lies in the eight conflict buffers (about 590
cells each), the return crossbar (about 3,000) and the registers (about
2,100). The planned top size is corrected to that figure.

5 Memories
==========

Each bank holds seven macros, 56 in total. All are kit macros used in place,
with the sizes of the kit's LEF views listed below.

================== ===== ============ ======== ================================
Macro              Count Size (um)    Area     Use and address
                                      (um2)
================== ===== ============ ======== ================================
fakeram_256x64     4     16.72 x 42.0 702.24   data; SRAM k holds ways 2k and
                                               2k+1 at {set[6:0], way[0]}
fakeregfile_128x64 1     8.36 x 33.6  280.90   check bits; row = set, byte =
                                               way, written with a bit mask
fakeregfile_32x46  2     6.08 x 16.8  102.14   load payload, one copy per
                                               picked load; row = entry
================== ===== ============ ======== ================================

The macros of one bank cover 4 x 702.24 + 280.90 + 2 x 102.14 = 3,294 um2.
The data SRAM is single-ported, and the two register files have one read
and one write port each. All signal pins lie on the macro's west edge on
M4.

The kit's behavioural model of ``fakeram_256x64`` ORs each write into the
old word, and its register file models have the wrong ports. The project
therefore simulates all three macros with models of its own that write
plainly, apply the bit masks and match the LEF pins. The 128x64 model
returns the stored word inverted when one row is read and written at the
same edge, so that a simulation shows that hazard. The timing views are
typical only (218 ps read, 50 ps setup and hold), so the figures below that
rests on them is an estimate.

6 Floorplan
===========

6.1 Bank partition
------------------

The bank outline is sized as 1.15 times the synthesized cell area, which
allows for scan, clock tree, hold and repair cells, plus taps and macros, at
52% utilization of the core. The first estimate takes 20,000 cells at a mean
of 0.16 um2 (a flop is 0.29 um2 and a two-input gate 0.06 to 0.09 um2). The
derivation is shown below.

=========================================== ===========
Item                                        Area (um2)
=========================================== ===========
Synthesized cells, 20,000 x 0.16            3,200
Scan, tree, hold and repair cells, 15%      480
Taps and end caps, about 2,800 x 0.029      80
Macros                                      3,294
Total                                       7,054
Core at 52% utilization                     13,566
Outline chosen, 142 x 96 um                 13,632
=========================================== ===========

The chosen outline gives 51.7% utilization. These figures were replaced
by those of synthesis and are fixed at RTL freeze (section 6.4). From the
synthesis of the frozen RTL at 26 entries (2,580 um2 of cells) the rule gives
a core of 12,163 um2. The floorplan script shapes the bank die so that the
top comes out at the specification's 2.5:1 with the spine and edge strips of
section 6.2, which gives 144.882 x 85.320 um (run R13).

The seven macros stand in one row along the long edge away from the spine,
and take 87.4 um of the 142 um width. They are placed as three facing pairs
(data SRAMs 0 and 1, data SRAMs 2 and 3, the two payload copies) and the
check macro, with one macro of each pair mirrored so that its pins face its
partner's. The remaining 54.6 um gives four pin-access channels of about
13.6 um, halos included. One channel holds 283 M5 and 377 M3 tracks, enough
for the 278 signal pins of a pair of data SRAMs and the delay cells on their
inputs. The queue and data pipeline lie between the macro row and the pin
edge, in a region 52 um high. The standard cells fill about 36% of the area
outside the macros (3,760 of 10,338 um2), which leaves room for the port
wiring and the pick loop.

All 504 signal pins of the bank lie on its spine-facing long edge, on M3 and
M5. Even on M5 alone they would take 17% of the 2,958 tracks on that edge.
In the bank's own coordinates the pin edge is the north edge and the macro
row lies along the south edge. The bank routes M1 to M6 and carries no
feedthrough.

6.2 Top level
-------------

The top holds two rows of four banks on either side of a horizontal spine.
Column j holds ``u_bank(2j)`` in the north row, mirrored about the x axis,
and ``u_bank(2j+1)`` in the south row, so that each bank's pin edge faces
the spine. The outline follows from the bank: four banks, three channels of
at most 12 um and margins of 4 um make the width, and two banks, the spine
and strips of 12 um along the north and south edges make the height.

The spine is 55.08 um high and the strips 12 um. With strips of 4 um,
global routing of the placed top kept 139 to 297 overflows next to the
north and south pins after 30 rounds, with a 50 um spine and with a 70 um
one alike, and hardly any in the spine, so the height went into the strips.
At the bank outline of the first pass (137.538 x 89.910 um) that gave
594.162 x 258.900 um, a ratio of 2.30 (run R12). The congestion map of R12
shows global-route usage of 27% on M2, 29% on M4 and 24% on M6 with no
overflow, so the spine's horizontal tracks had room for a longer spine but
not for a lower one. The ratio is therefore reached by the bank: the same
bank area in a wider and lower outline (144.882 x 85.320 um) lengthens the
bank's pin edge and the spine by 5%, and gives a top of 623.538 x
249.720 um, a ratio of 2.497 and 155,709 um2 (run R13), within the die-area
goal of 157,000 um2. ``make check-floorplan`` fails outside 2.45 to 2.55.

Each bank stands a whole number of M5 pitches and placement sites from the
die origin (a step of 0.432 um), because the router found no access to bank
pins off the top's M5 track grid. The bank origins are listed below (lower
left corner of the placed outline), with channels of 11.934 um.

========= ================== ===========
Instance  Origin (um)        Orientation
========= ================== ===========
u_bank0   (4.320, 152.400)   MX
u_bank1   (4.320, 12.000)    R0
u_bank2   (161.136, 152.400) MX
u_bank3   (161.136, 12.000)  R0
u_bank4   (317.952, 152.400) MX
u_bank5   (317.952, 12.000)  R0
u_bank6   (474.768, 152.400) MX
u_bank7   (474.768, 12.000)  R0
========= ================== ===========

The channels hold no logic. The middle one, between columns 1 and 2,
carries the clock trunk. The spine is divided as follows.

============== =================================================================
Spine region   Contents
============== =================================================================
West end       front end, next to the ``tgN_`` pins
Centre         slot control, return arbitration, wakeup and writeback
               registers, core reset synchronizer and bank reset registers
Each column    fill station and the crossbar merge stage of that column
East end       AHB slave, registers, fabric reset synchronizer, scan ports
============== =================================================================

The spine height is set by its horizontal wiring. The cut between columns 0
and 1 is the busiest, with the buses listed below.

=========================================================== =======
Bus across the cut                                          Bits
=========================================================== =======
``al_`` and ``tw_`` from the front end to six banks         660
``gr_`` and ``pk_`` of column 0 to the slot control          22
``rt_`` of column 0 to the tag stage                        84
Merged return data of column 0 (3 lanes x 66)               198
``st_`` to column 0                                         84
Fill control, ``cf_``, ``ev_``, ``el_``, reset and scan      111
Total                                                       1,159
=========================================================== =======

A 55.08 um spine has 1,147 M4 tracks and 860 M6 tracks. Less the M6 power
straps at a 5.4 um pitch, about 1,880 horizontal tracks remain, so the
buses take 61% of them, and the top's local wiring uses M2 and the rest.

The longest top-level buses run from the front end to the farthest bank's
pin edge, about 580 um, and from the farthest column's results to the
writeback registers, about 250 um. Each has one full cycle (section 10).

6.3 Pins and layers
-------------------

The top's pins are placed by edge as listed below. North and south pins lie
on M7, mostly over the banks. West and east pins lie within the spine's 50 um on M4
and M6, because the banks use M1 to M6 elsewhere on those edges.

======== ====================================== ==============================
Edge     Ports                                  Placement
======== ====================================== ==============================
North    ``isN_``                               over column 0, down over
                                                ``u_bank0`` on M7
North    ``wbN_``, ``wkN_``                     over columns 1 and 2, from
                                                the spine centre over
                                                ``u_bank2`` and ``u_bank4``
North    ``clk``, ``rst_n``                     middle of the edge
West     ``tgN_``                               spine west end
South    ``fl_``                                128 data bits over each
                                                column's south bank, control
                                                at the middle
South    ``st_``                                middle of the edge
East     ``ahb_``, ``hclk``, ``hresetn``,       spine east end
         ``scan_``
======== ====================================== ==============================

The layer use of each level is listed below.

============= ========================= =======================================
Level         Signals                   Power
============= ========================= =======================================
lsu_bank      M1 to M6                  M1 and M2 rails, M5 and M6 straps,
                                        supply pins on M6
lsu_cluster   M1 to M7                  M7 straps between signal tracks, M8 and
                                        M9 straps
============= ========================= =======================================

6.4 Outlines at RTL freeze
--------------------------

The RTL is frozen with the outlines listed below. The first pass of both
levels to GDS (runs R06 and R08) measured them; the bank's aspect was then
changed, at the same area, to give the top its 2.5:1 (run R13). After the
freeze an RTL change needs a reason from a report, a review or a failing
test, named in its commit.

=========== ================= ============ ============ ===========
Level       Die (um)          Die (um2)    Core (um2)   Utilization
=========== ================= ============ ============ ===========
lsu_bank    144.882 x 85.320  12,361       12,192       52.7%
lsu_cluster 623.538 x 249.720 155,709      see 6.2      ratio 2.497
=========== ================= ============ ============ ===========

The bank's utilization counts its cells after routing, taps and macros
over its core, against the plan's 52%.

7 Clocks
========

``clk`` enters at the middle of the north edge and runs down the middle
channel to the spine centre. From there the top tree feeds the eight bank
clock pins, which sit at the middle of each bank's pin edge, and the top
registers. Each bank builds its own tree from its clock pin, with the SRAM
clock pins on the register tree rather than on a separate macro tree.

If the top treated the bank clock pins as ordinary sinks, bank registers
would be clocked one bank insertion delay after the top registers, and the
many top-to-bank paths would need hold buffers. Each bank clock pin is
therefore given a latency target equal to the insertion delay of the top
registers less the bank's own insertion delay, read from the bank's
abstract. Bank and top registers are then clocked together, and flat timing
across both levels checks the result.

Most top registers sit behind one of 27 clock gates, and the tree builder
balances the gated subtrees, the free registers and the bank pins only by
its own delay model: in run R10 the top registers' clock arrivals spread
from 414 to 766 ps at SS after global routing. The top tree is therefore
built in seven steps (``flow/lsu_cluster/clock.tcl``, ``bank_clock.tcl``,
``clock_repair.tcl``, ``balance.tcl`` and the ECO stage's clock steps):

1. Before the tree, a clock gate whose registers lie both north of the
   north bank row and in the spine (the lane skid and issue registers at
   the issue pins) gets a twin gate in each further region, with the same
   clock, enable and test enable, so that no gated tree crosses a bank row.
   The bank clock pins are taken off the clock net.
2. The tree builder builds the register tree, with its own buffers on
   every branch longer than 60 um.
3. Each bank clock pin is driven, through a buffer of its own beside the
   pin, from the latest ungated tree buffer within 100 um that is 40 ps
   ahead of the pin's latency target, counted from the 90th percentile of
   the register arrivals. Top and bank clock paths then share the tree down
   to that buffer. In run R12 the tree builder had put the bank pins on a
   macro tree that split from the register tree at the port, and the 5%
   derate took about 55 ps of every top-to-bank path at SS.
4. A leaf whose registers lie more than 30 um from its buffer has them
   moved to a twin buffer among them, and every leaf that is early against
   the 90th percentile of the leaf insertions (a bank clock pin counted with
   its bank's own insertion from the bank view) gets buffers of about
   27 ps each in front of its driver.
5. A trial global route in the same session measures the leaves on its
   wires, which cross the bank rows on M7 or go round them, and the early
   leaves are padded again, to the 80th percentile of those insertions.
6. The first ECO round pads the early leaves once more on the wires
   extracted after detailed routing, to the 85th percentile, and takes
   padding out of leaves that came out late
   (``flow/lsu_cluster/eco_clock.tcl``).
7. The sixth ECO round brings each bank clock pin that is more than 15 ps
   off its latency target at SS or FF back to it on the extracted wires,
   with a padding buffer beside an early pin or larger feed buffers for a
   late one, each change timed at both corners before it is kept
   (``flow/lsu_cluster/eco_bank_pins.tcl``). The earlier steps balance at
   SS alone, and a bank feed slows by less from FF to SS than the register
   tree does.

Padding only delays a leaf, so a leaf that comes out late on the routed
wires stays late, and only a bank pin's feed can be made faster; the
north-strip registers, reached round or
over the bank rows, are the latest. Moving those registers into the spine
after global placement left their logic behind and overflowed global
routing over the north banks (runs/r13_closure.rst, section 2).

``hclk`` enters on the east edge and clocks only the AHB-Lite slave.
Configuration, counters and the ECC log are in the ``clk`` domain. The
slave reaches them through a request and acknowledge handshake, each signal
passing a two-flop synchronizer, with the address and write data held
stable while the request is high and the read data held while the
acknowledge is high. All crossing paths and both reset inputs carry a
maximum delay of 1.25 ns, the specification's bound. Clock gates,
synchronizers and SRAMs are instantiated through wrapper modules.

8 Resets and scan
=================

Both resets pass a two-flop synchronizer and are applied synchronously,
because ASAP7 scan flops have no reset pin. The banks receive a registered
copy of the synchronized core reset from the top. A core reset drops all
loads in flight and holds the load, fill and store ports not ready. A fabric
reset leaves load traffic running, and a register write whose request has
been raised still takes effect. The data and check arrays keep their
contents through either reset. The exact behaviour, including the first
cycle in which each port accepts a transfer, is given in the Ambergris-LSU
interface specification, section 5.

Scan uses muxed scan flops, and each chain holds flops of one clock domain.
Each bank has four chains, declared as ports in its RTL. The top stitches
them with its own registers into 33 chains that reach the east edge: chain
4b+i carries chain i of ``u_bank<b>`` and chain 32 carries the ``hclk``
flops. A bank holds about 3,600 flops (24 entries of about 100 bits and
about 1,200 port and pipeline registers), so a chain holds about 900 bank
flops plus its share of the top's, under the limit of about 1,500 flops a
chain. Chains are shifted at 100 MHz.

9 Power
=======

Each level has its own grid. Banks have M1 and M2 rails and M5 and M6 straps
at a 5.4 um pitch, with supply pins on M6 and the macros' M4 supply pins
joined to the M5 straps. The top is fed from a bump array at a 50 um pitch
for each rail, VSS offset by half a pitch, modelled as 1.6 um points on M9.
Its grid is sized from the current it carries: each bank draws about
57 mA a rail, and the eight banks are 317 of the 332 mW. The layers are
listed below (``flow/lsu_cluster/pdn.tcl``).

========= ========================== ========= =========
Layer     Where                      Width     Pitch of
                                     (um)      a net (um)
========= ========================== ========= =========
M9        whole die, vertical        2.0       7.143
M8        whole die, horizontal      2.0       7.143
M7        over each bank, on the     0.544     one VDD,
          middle of its M6 pins                two VSS
M7        over each bank             0.288     21.6
M7        spine, channels, strips    0.544     10.8
M5, M6    spine, channels, strips    0.12,     5.4
                                     0.288
M1, M2    rails                      0.018     0.54
========= ========================== ========= =========

Seven M8 and M9 straps of a net to a bump pitch put a strap crossing of
the right net under every bump. Every crossing of an M7 strap with a bank
pin of its net carries a via. Over a bank the grid takes 114 of the 2,149
M7 tracks (5.3%). The top grid of run R12, with 1.6 um M8 and M9 straps at
25 um and M7 straps at 10.8 um, dropped 11.1% on VDD, over half of it in
M9 (runs/r13_top_grid.rst).

The static drop limit of 3% per rail is shared between the levels, because
the bank's drop adds to that of the top grid feeding its pins. The shares
are listed below at the 0.70 V of the typical corner, at which power is
analysed.

=========== ===== =========
Level       Share Drop
=========== ===== =========
lsu_bank    1.0%  7.0 mV
lsu_cluster 2.0%  14.0 mV
Total       3.0%  21.0 mV
=========== ===== =========

Macro power is taken as 2.0 mW for each 256x64, 1.2 mW for each 128x64 and
0.8 mW for each 32x46 macro, which gives 4 x 2.0 + 1.2 + 2 x 0.8 = 10.8 mW a
bank and 86.4 mW for the 56 macros. Logic power comes from the sustained
workload run of the testbench on the final netlist.

10 Budgets
==========

10.1 Setup
----------

At SS a cycle gives 1,250 ps less 35 ps of setup uncertainty, 1,215 ps.
With 5% OCV on cells and wires, a register-to-register path may take
1,215 / 1.05 = 1,157 ps of cell and wire delay, less 10% of any part of the
clock path that launch and capture do not share.

10.2 Ports
----------

Port budgets count from the mean clock arrival at the port registers. The
derates then still apply to the data path and to the clock insertion of the
port register, taken as 300 ps at the top (15 ps at 5%). A budget is
therefore (period - external delay - 35 ps - 15 ps) / 1.05, rounded down to
5 ps. The budgets of the top ports are listed below.

=============================== ========= ========== ============ ===========
Ports                           Period    External   Left in      Budget net
                                (ps)      (ps)       cycle (ps)   of OCV (ps)
=============================== ========= ========== ============ ===========
``isN_`` inputs                 1,250     560        655          605
``isN_ready``, ``wbN_``,        1,250     625        590          545
``wkN_``
``tgN_valid``, ``tgN_va``       1,250     810        405          370
``tgN_`` responses              1,250     810        405          370
``fl_``, ``st_``                1,250     500        715          665
``ahb_``                        2,500     1,100      1,365        1,285
=============================== ========= ========== ============ ===========

The 370 ps budgets cover the VA register to ``tgN_va`` and the ``tgN_``
response to the tag register, both at the west end. The 545 ps budget covers
the writeback register to ``wbN_``, about 120 um from the spine centre to the
north pins.

Bank ports are registered inside the bank on both sides, so each bank bus
has a full cycle between a top register and a bank register. The bank's
port budgets are derived from the worst of the eight placed contexts and
checked by flat timing across both levels.

10.3 Internal paths
-------------------

The one-cycle internal paths with a plan of their own are listed below.

=============================================== ===============================
Path                                            Plan
=============================================== ===============================
Tag register to the farthest ``tw_`` register   one cycle, about 550 um
Steering to the farthest ``al_`` register       one cycle, arbitration and
                                                about 550 um
Pick loop                                       one cycle, flop to flop and to
                                                the SRAM address pins
SRAM read to read register                      one cycle after the access
Bank result register to writeback register      one cycle, about 250 um and a
                                                16-input AND-OR
=============================================== ===============================

The SRAM figures below rest on the typical-only views and are estimates. A
read takes 218 ps, derated by 10% for a typical-only view to 240 ps. That
leaves (1,215 - 240) / 1.05 = 929 ps for the way select and the wire into
the read register. The pick loop ends at the SRAM address pins, whose 50 ps
setup, derated to 55 ps, leaves (1,215 - 55) / 1.05 = 1,105 ps from the
entry flops.

Every SRAM input needs 50 ps of hold at every corner, because the views are
typical only. With 10 ps of hold uncertainty, data must arrive 60 ps after
the clock edge, or 65 ps if the 10% derate is applied to the check as well.
An RVT scan flop at FF gives 43 ps from clock to output, 41 ps with the 5%
early derate, and is 19 ps short. One delay stage is therefore budgeted on
every SRAM input driven straight from a register. An ``HB2xp67`` cell adds
31 ps at FF (30 ps derated) and leaves a margin of 6 to 11 ps. The flow must
take the delay cells off the platform's list of cells not to use.

10.4 Fixed latencies
--------------------

The load-to-use latency without a bank conflict is 10 cycles, counted from
the acceptance cycle to the cycle in which the data is on ``wbN_``. The
registers that a load passes are listed below, each loaded at the end of
its cycle.

===== ======================================================================
Cycle Register loaded at the end of the cycle
===== ======================================================================
0     issue register
1     VA register
2     bank ``al_`` input register
3     queue entry; tag register at the west edge
4     bank ``tw_`` input register
5     SRAM address (the macros capture it)
6     read data, check byte and payload registers; ``rt_`` output register
7     ECC result register; top wakeup register
8     bank ``rd_`` output register
9     top writeback register
===== ======================================================================

The wakeup register is loaded at the end of cycle 7 and drives ``wkN_`` in
cycle 8. The writeback register drives ``wbN_`` in cycle 10, so the wakeup
lead is exactly 2 cycles. Neither latency can be pipelined further, because
both are part of the core's schedule.

11 Verification
===============

The specification and a reference model come before the RTL. Two Murphi
models check the slot, grant, cancel and wakeup rules and the bank queue
with its fill and store holds before their RTL is written. The self-checking
top-level testbench is written from the specification and prints the
figures listed below.

============================== ================================================
Figure                         Meaning
============================== ================================================
``loads_per_cycle``            writebacks over 2,000 cycles of a bank-spread
                               stream on all lanes, at least 3.0
``load_to_use_cycles``         largest latency of loads without a cancel, at
                               most 10
``wakeup_lead_min_cycles``     least wakeup lead over all results, exactly 2
``wakeup_lead_max_cycles``     largest wakeup lead over all results, exactly
                               2
============================== ================================================

The project's own scripts check partition utilization, channel widths,
the SLVT share (at most 28% of cells), skew and insertion at port registers,
flat timing across both levels, the scan shift simulation, the four-state
reset simulation and the measured latencies against the bus plan.
