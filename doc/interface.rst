.. ===========================================================================
.. interface.rst: ports, timing and registers of the load cluster
.. ===========================================================================

=====================================
Ambergris-LSU interface specification
=====================================

1 Conventions
=============

All signals are active high unless the name ends in ``_n`` or is ``hresetn``.
Cycle numbers count rising edges of ``clk``. A load is accepted in cycle 0
when ``isN_valid`` and ``isN_ready`` are both high at the end of that cycle.
Cycle k ends at clock edge k+1, and a register written "at the end of cycle
k" shows its new value in cycle k+1. Lanes are numbered 0 to 2 and banks 0 to
7. A bank is selected by virtual address bits 5:3, so each bank holds one
8-byte word of every 64-byte line. A set is selected by address bits 12:6.

The load status codes used on ``wbN_status`` and the bank result ports are
listed below.

===== ============= ==========================================================
Code  Name          Meaning
===== ============= ==========================================================
0     data          ``data`` holds the loaded value
1     replay        the load must be issued again; ``data`` is zero
2     uncorrectable a double-bit error was found in the word; ``data`` is the
                    word as read, aligned
3     (unused)      never driven
===== ============= ==========================================================

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

=============== ===== ====== =================================================
Port            Dir   Width  Description
=============== ===== ====== =================================================
clk             in    1      core clock, 1.25 ns
rst_n           in    1      core reset, active low, asynchronous to ``clk``
hclk            in    1      fabric clock, 2.5 ns, asynchronous to ``clk``
hresetn         in    1      fabric reset, active low
scan_en         in    1      scan shift enable
scan_in         in    33     scan chain inputs; chains 0 to 31 on ``clk``,
                             chain 32 on ``hclk``
scan_out        out   33     scan chain outputs
=============== ===== ====== =================================================

2.2 Issue lanes (north edge)
----------------------------

Each lane N (0 to 2) has the following ports.

=============== ===== ====== =================================================
Port            Dir   Width  Description
=============== ===== ====== =================================================
isN_valid       in    1      a load is offered
isN_ready       out   1      the lane accepts a load in this cycle; driven
                             from a register
isN_base        in    64     base register value; bits 63:48 are not used
isN_imm         in    12     signed immediate
isN_dst         in    8      destination register tag
isN_rob         in    9      reorder buffer tag
isN_op          in    3      bits 1:0 size (0 byte, 1 half, 2 word, 3 double),
                             bit 2 sign extension
=============== ===== ====== =================================================

The virtual address is VA[47:0] = base[47:0] + sign-extended imm, modulo
2^48. A load of 2^size bytes reads the bytes starting at VA[2:0] with the low
``size`` bits of VA[2:0] cleared, so an unaligned load returns the naturally
aligned item that holds its first byte. The scheduler issues only aligned
loads, and the bench checks the rule above.

2.3 Writeback and wakeup (north edge)
-------------------------------------

Each lane N has the following outputs, all driven from registers.

=============== ===== ====== =================================================
Port            Dir   Width  Description
=============== ===== ====== =================================================
wbN_valid       out   1      a load result is on the lane
wbN_data        out   64     aligned and extended data
wbN_dst         out   8      destination tag of the result
wbN_rob         out   9      reorder buffer tag of the result
wbN_status      out   2      status code (section 1)
wkN_valid       out   1      wakeup: a result with tag ``wkN_dst`` is on
                             ``wbN_`` exactly two cycles later
wkN_dst         out   8      destination tag of the wakeup
wkN_cancel      out   1      cancel: the load accepted on this lane eight
                             cycles earlier has no data in cycle 10
wkN_cancel_dst  out   8      destination tag of the cancelled load
=============== ===== ====== =================================================

2.4 Tag and DTLB interface (west edge)
--------------------------------------

Each lane N has the following ports. The response in cycle t+1 answers the
request of cycle t.

=============== ===== ====== =================================================
Port            Dir   Width  Description
=============== ===== ====== =================================================
tgN_valid       out   1      lookup request; driven from the VA register
tgN_va          out   48     virtual address of the request
tgN_hit         in    1      response: hit
tgN_miss        in    1      response: tag or DTLB miss
tgN_way         in    3      response: way of the hit
=============== ===== ====== =================================================

A response with ``hit`` high and ``miss`` low is a hit in ``way``. Every other
response to a request (both high, or both low) is taken as a miss. Response
bits in a cycle that follows no request are ignored.

2.5 Fill and store (south edge)
-------------------------------

The fill and store ports are listed below.

=============== ===== ====== =================================================
Port            Dir   Width  Description
=============== ===== ====== =================================================
fl_valid        in    1      a line fill is offered
fl_ready        out   1      driven from a register
fl_set          in    7      set of the line
fl_way          in    3      way that the line replaces
fl_data         in    512    line data; bits 64b+63:64b go to bank b
st_valid        in    1      a store is offered
st_ready        out   1      driven from a register
st_bank         in    3      bank (address bits 5:3)
st_set          in    7      set
st_way          in    3      way
st_mask         in    8      byte enables; 0xFF is a full store
st_data         in    64     store data, byte k in bits 8k+7:8k
=============== ===== ====== =================================================

2.6 AHB-Lite slave (east edge, ``hclk``)
----------------------------------------

The AHB-Lite ports follow the AMBA 3 AHB-Lite protocol with HSEL and HREADY
inputs.

=============== ===== ====== =================================================
Port            Dir   Width  Description
=============== ===== ====== =================================================
ahb_sel         in    1      HSEL
ahb_addr        in    12     HADDR[11:0]
ahb_trans       in    2      HTRANS
ahb_write       in    1      HWRITE
ahb_size        in    3      HSIZE
ahb_wdata       in    32     HWDATA
ahb_ready       in    1      HREADY
ahb_readyout    out   1      HREADYOUT
ahb_rdata       out   32     HRDATA
ahb_resp        out   1      HRESP (0 OKAY, 1 ERROR)
=============== ===== ====== =================================================

3 Load pipeline
===============

3.1 Normal operation
--------------------

The stages of a load that meets no conflict are listed below.

===== ========================================================================
Cycle Work
===== ========================================================================
0     accepted into the issue register of its lane
1     address generation into the VA register
2     ``tgN_valid`` and ``tgN_va`` driven; steering allocates the load in its
      bank over the ``al_`` bus
3     the bank writes the queue entry; the tag response is on ``tgN_``
4     the tag result travels to the bank on the ``tw_`` bus
5     pick; SRAM addresses are presented
6     data, check and payload SRAMs read
7     SEC-DED decode; result tags on the ``rt_`` bus
8     align; wakeup on ``wkN_``
9     result data on the ``rd_`` bus through the return crossbar
10    result on ``wbN_``
===== ========================================================================

The load-to-use latency without a bank conflict is 10 cycles. With every
lane loading a different bank in every cycle and every lookup a hit, the
cluster returns three results a cycle.

3.2 Slots
---------

A load allocated in its bank in cycle c ("on time") owns writeback slot c+8
on its own lane. With no stall c = 2. A lane in which no load is allocated
in cycle c leaves slot c+8 free. The top grants free slots to banks that
hold late loads (section 3.5). No two results ever share a slot.

3.3 Wakeup and cancel
---------------------

Every result with status data or uncorrectable is preceded by ``wkN_valid``
with its ``dst`` on the same lane exactly two cycles before ``wbN_valid``. A
replay result has no wakeup.

A load accepted on lane N in cycle a gets ``wkN_cancel`` with its ``dst`` in
cycle a+8 unless its result with status data or uncorrectable is on
``wbN_`` in cycle a+10. A cancel and a wakeup of another load can be in the
same cycle on one lane. A cancelled load later returns exactly one result,
with a wakeup two cycles ahead unless it is a replay.

3.4 Steering conflicts and stalls
---------------------------------

Each bank takes at most one allocation a cycle. Two lanes that load the same
8-byte word (equal VA[47:3]) in one cycle are allocated together as a pair,
which counts as one allocation and uses two queue entries. When more loads
want a bank than it can take, the lowest lane at or after a rotating
priority pointer wins, and the pointer moves on by one lane each cycle.

A load that loses its bank's allocation, or finds the bank without a free
entry, goes with its tag result into that bank's two-entry conflict buffer at
the top, and later reaches the bank as a late load. The lane keeps moving.
A load that can be neither allocated nor buffered in its cycle stalls its
lane. The stall holds the load in the VA register, repeats its lookup, and
lowers ``isN_ready`` from the next cycle. A load that waited in the conflict
buffer or in a stalled stage is late.

A conflict buffer entry is allocated in its bank in a cycle in which no lane
allocates that bank, once its tag result is known and the bank has a free
entry. The older buffer entry goes first. When the buffer is full, its older
entry takes the bank's allocation before any lane.

3.5 Late loads and grants
-------------------------

A late entry can be picked only with a grant. In cycle d-7 the top grants
slot d on a lane that had no allocation in cycle d-8 to a bank that reported
late entries and had no on-time allocation in cycle d-8. A bank that reports
a same-line pair can receive two grants in one cycle. The grant reaches the
bank on ``gr_`` in cycle d-6 and is used by the pick of cycle d-5.

When a bank has reported late entries for CTRL.LATE_LIMIT cycles without a
grant, the top throttles: it holds one lane's ``isN_ready`` low for one
cycle t and, in cycle t+2, sends every load for that bank to its conflict
buffer (or stalls it) instead of allocating it. The bank then has no on-time
pick in the pick cycle of the freed slot t+10, and the grant is made.

3.6 Merged reads
----------------

Each entry records which payload copies hold its payload: both for a single
allocation, copy 0 for the lower lane of a pair and copy 1 for the upper one.
The pick chooses the oldest ready entry and, where the cycle allows a second
result, the oldest ready entry to the same line whose payload lies in the
other copy. Two entries of one bank to the same line load the same 8-byte
word, so one data read serves both. A second result is allowed with an
on-time pair, or with two grants.

3.7 Tag misses and replays
--------------------------

A miss frees the entry's data read. The entry becomes a replay entry, which
needs no SRAM and is never blocked. An on-time miss returns status replay on
its own slot in cycle 10, with a cancel in cycle 8. A late replay entry
returns on a granted slot without a wakeup.

4 Memory writes
===============

4.1 Fills and stores
--------------------

Fills and stores are written in the order of acceptance, one operation at a
time. A fill and a store accepted in the same cycle are written fill first.
``fl_ready`` is low in every cycle in which a store is waiting or its
read-modify-write is in progress, so a fill accepted in cycle f is always
written in every bank in cycle f+2. A full store is written in its bank two
cycles after it leaves the store register. A partial store (mask not 0xFF)
reads the word and its check byte in cycle R, corrects it, merges its bytes
and writes word and check byte in cycle R+3. A store with mask 0 writes
nothing. The next fill or store is accepted only after the write.

A write in cycle W is seen by every load whose data read is in a later cycle.
Loads to the word of a partial store are held from R to R+3, and loads of the
bank are not picked in cycle R. A load is not picked in a cycle in which its
data SRAM, or the check row of its set, is written.

4.2 Fills and tag responses
---------------------------

The tag and DTLB block updates its tags for a fill accepted in cycle f so that
every response from cycle f+2 on reflects the fill, and no response before
it does. A fill to set s and way w, written in cycle f+2, replays every load
to set s whose way is w or not yet known in its entry, in the bank queue, in
the bank's allocation register and in the conflict buffer. A load with a
response of cycle f+2 or later is not replayed by it.

4.3 Error correction
--------------------

Each 64-bit word is protected by an 8-bit Hsiao SEC-DED code, stored in the
check SRAM row of its set at the byte of its way. A single-bit error is
corrected in the loaded data and logged, and the load returns status data. A
double-bit error returns status uncorrectable and is logged. A partial store
that reads a double-bit error writes the merged word with check bits 0 and 1
inverted, so later reads still report it as uncorrectable, and logs it.
Errors are never written back by loads.

5 Resets
========

Both resets are synchronised by two flops and applied synchronously.

While ``rst_n`` is low, ``isN_ready``, ``fl_ready`` and ``st_ready`` are low,
queued loads are dropped without wakeup, cancel or writeback, and AHB accesses
to registers get an ERROR response. ``isN_ready``, ``fl_ready`` and
``st_ready`` are first high in the cycle that follows the third rising edge of
``clk`` at which ``rst_n`` is high.

While ``hresetn`` is low, load traffic continues. A register write whose
request has reached the ``clk`` side still takes effect. ``ahb_readyout`` is
high and ``ahb_resp`` is OKAY, and no transfer is accepted. The first address
phase accepted is in the cycle that follows the third rising edge of ``hclk``
at which ``hresetn`` is high.

The handshake between the domains uses a request and an acknowledge, each
through a two-flop synchroniser, and held address, data and read data. A
request raised before ``hresetn`` stays raised until the acknowledge is seen,
during or after the reset, so the handshake always completes. After any
reset, each side starts a new access only when it has seen the other side's
signal low. An access that is waiting when ``rst_n`` is asserted gets an
ERROR response, and whatever it changed is cleared by that reset.

6 Registers
===========

Registers are 32 bits wide at word addresses. Only word accesses (HSIZE 2)
are allowed; any other size gets an ERROR response. Unmapped addresses read
as zero and ignore writes. Every register except ID is in the ``clk`` domain.

=========== ============== ==== ==============================================
Address     Name           Type Fields
=========== ============== ==== ==============================================
0x000       ID             RO   0x4C53_0100
0x004       CTRL           RW   [4:0] LATE_LIMIT, reset 16; 0 turns the
                                throttle off
0x008       INJECT         RW   [0] ENABLE, [3:1] BANK, [10:4] BIT0,
                                [17:11] BIT1, [18] DOUBLE; reset 0
0x00C       ECC_STATUS     W1C  [0] VALID, [1] UNCORRECTABLE, [2] STORE,
                                [3] OVERFLOW
0x010       ECC_ADDR       RO   [2:0] BANK, [9:3] SET, [12:10] WAY,
                                [20:13] SYNDROME
0x020       CNT_LOADS      RC   loads accepted
0x024       CNT_RESULTS    RC   results with status data or uncorrectable
0x028       CNT_REPLAYS    RC   results with status replay
0x02C       CNT_CANCELS    RC   cancels
0x030       CNT_MERGED     RC   merged reads
0x034       CNT_CORRECTED  RC   single-bit errors corrected
0x038       CNT_UNCORRECT  RC   double-bit errors found, loads and stores
0x03C       CNT_STALLS     RC   lane cycles with ``isN_ready`` low outside
                                reset
0x040       CNT_FILLS      RC   fills accepted
0x044       CNT_STORES     RC   stores accepted
=========== ============== ==== ==============================================

RC counters wrap at 2^32 and are cleared by any write. While INJECT.ENABLE
is set, every fill or store written in bank INJECT.BANK stores its 72-bit
codeword (data bits 0 to 63, check bits 64 to 71) with bit BIT0 inverted,
and also bit BIT1 when DOUBLE is set. ECC_STATUS and ECC_ADDR hold the first
error found; a later error while VALID is set sets OVERFLOW. Of several banks
that find errors in one cycle, the lowest bank is logged.

7 Bank partition ports
======================

Every port of ``lsu_bank`` lies on its spine-facing edge. Every input is
captured in a register inside the bank, and every output is driven from a
register, except ``clk``, ``scan_en`` and ``scan_in``. The bank reset
``rst_n`` is synchronous and comes from a register at the top.

======================= === ===== ============================================
Port                    Dir Width Description
======================= === ===== ============================================
clk                     in  1     core clock
rst_n                   in  1     synchronous reset, active low
al_valid                in  2     allocation of one load (bit 0) or a pair
                                  (both bits)
al_late                 in  1     the allocation comes from the conflict
                                  buffer
al_line                 in  42    VA[47:6] of the allocation
al_payload0             in  25    payload of slot 0 (layout below)
al_payload1             in  25    payload of slot 1
al_tag_valid            in  1     a late allocation carries its tag result
al_tag_hit              in  1     tag result: hit (else miss or replay)
al_tag_way              in  3     tag result: way
tw_valid                in  2     tag result for slot 0 and 1 of the
                                  on-time allocation two cycles earlier
tw_hit                  in  2     hit (else miss)
tw_way0                 in  3     way of slot 0
tw_way1                 in  3     way of slot 1
gr_valid                in  2     grants for the pick of the next cycle
gr_lane0                in  2     lane of the first grant
gr_lane1                in  2     lane of the second grant
pk_free                 out 2     entries freed in the previous cycle
pk_late                 out 2     late entries with a known tag result,
                                  saturating at 3
pk_pair                 out 1     two such late entries can be merged
rt_valid                out 2     result tags, results 0 and 1
rt_lane0, rt_lane1      out 2     lane of each result
rt_dst0, rt_dst1        out 8     destination tag of each result
rt_rob0, rt_rob1        out 9     reorder buffer tag of each result
rt_replay               out 2     the result is a replay
rd_data0, rd_data1      out 64    result data, two cycles after ``rt_``
rd_status0, rd_status1  out 2     result status, two cycles after ``rt_``
fl_valid                in  1     fill write in this bank
fl_set                  in  7     set
fl_way                  in  3     way
fl_data                 in  64    this bank's word of the line
st_valid                in  1     store in this bank
st_set                  in  7     set
st_way                  in  3     way
st_mask                 in  8     byte enables
st_data                 in  64    data
cf_inject_en            in  1     inject errors into writes of this bank
cf_inject_bit0          in  7     first codeword bit
cf_inject_bit1          in  7     second codeword bit
cf_inject_double        in  1     invert the second bit too
ev_merged               out 1     a merged read in the previous cycle
ev_corrected            out 1     a single-bit error corrected
ev_uncorrectable        out 1     a double-bit error found
el_valid                out 1     an error was found (log entry)
el_set                  out 7     set of the error
el_way                  out 3     way of the error
el_syndrome             out 8     syndrome
el_uncorrectable        out 1     the error was a double-bit error
el_store                out 1     found by a partial store's read
scan_en                 in  1     scan shift enable
scan_in                 in  4     scan chain inputs
scan_out                out 4     scan chain outputs
======================= === ===== ============================================

The 25-bit payload holds, from bit 0: ``dst`` (8), ``rob`` (9), ``op`` (3),
VA[2:0] (3) and the lane (2). The bank writes it into bits 24:0 of its
payload SRAM words and holds bits 45:25 at zero.

7.1 Bank timing
---------------

The bank timing relative to a load steered in cycle c is listed below. All
times are cycles in which the signal is on the bank port.

=========================== ===================================================
Signal                      Cycle
=========================== ===================================================
``al_`` for the load        c
entry written               end of c+1
``tw_`` for the load        c+2 (on-time loads only)
pick                        c+3 on time, or the cycle after ``gr_``
``rt_`` for the load        pick + 2
``rd_`` for the load        pick + 4
``fl_`` or ``st_`` write    the bank writes a fill or full store in the cycle
                            after it is on the port, and a partial store
                            three cycles after its read, which is in the
                            cycle after it is on the port
=========================== ===================================================

The top drives ``rd_`` from the result of each lane onto ``wbN_`` in the next
cycle, and ``rt_`` onto ``wkN_`` in the next cycle.
