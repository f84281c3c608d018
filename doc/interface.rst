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
hresetn         in    1      fabric reset, active low, asynchronous to
                             ``hclk``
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
bits in a cycle that follows no request are ignored. Hits for one line name
one way until a fill replaces that line, and responses that give one line two
different ways are not allowed.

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

A load allocated in its bank in cycle c straight from its lane's VA register
is on time and owns writeback slot c+8 on its own lane. A load accepted in
cycle a reaches steering in cycle a+2 unless its lane stalled. A load that
waits in a conflict buffer is late, and so is an on-time entry that is not
picked in cycle c+3, which gives up its slot. A lane in which no load is
allocated in cycle c leaves slot c+8 free. The top grants free slots to
banks that hold late entries (section 3.5). No two results ever share a
slot.

3.3 Wakeup and cancel
---------------------

Every result with status data or uncorrectable is preceded by ``wkN_valid``
with its ``dst`` on the same lane exactly two cycles before ``wbN_valid``. A
replay result has no wakeup.

A load accepted on lane N in cycle a gets ``wkN_cancel`` with its ``dst`` in
cycle a+8 unless its result with status data or uncorrectable is on
``wbN_`` in cycle a+10. A load delayed by a stall of its lane therefore gets
a cancel even when it is on time for its slot c+8. A cancel and a wakeup of
another load can be in the same cycle on one lane. A cancelled load later
returns exactly one result, with a wakeup two cycles ahead unless it is a
replay. A core reset is the only exception to these rules (section 5.1).

3.4 Steering conflicts and stalls
---------------------------------

Each bank takes at most one allocation a cycle. Two lanes that load the same
8-byte word (equal VA[47:3]) in one cycle are allocated together as a pair,
which counts as one allocation and uses two queue entries. The lower lane's
payload goes to copy 0 and the upper lane's to copy 1.

When more loads want a bank than it can take, the first lane in priority
order wins, together with the lane that forms a pair with it. The lanes are
kept in one priority order for all banks, lanes 0, 1, 2 in the first cycle
after a core reset. At the end of every cycle the lanes whose loads left
the VA register (allocated or buffered) move behind the other lanes, and
each group keeps its own order. A lane that stalls or has no load therefore
never loses priority, and a stalled lane precedes every lane that has moved
a load since it stalled. When three lanes load the same word, the winner
and the next of them in priority order form the pair, and the third load
loses.

A load that loses its bank's allocation, or finds the bank without a free
entry, goes with its tag result into that bank's two-entry conflict buffer
at the top, and later reaches the bank as a late load. The two loads of a
pair that loses are buffered as two single loads. The lane keeps moving.

A load that can be neither allocated nor buffered in its cycle stalls its
lane, whatever the bank's credit. The stalled load stays in the VA register
and repeats its lookup on ``tgN_`` in every cycle. Behind it the lane holds
at most two loads, in its issue register and a one-load skid register, and
``isN_ready`` is low in every cycle that follows one in which the skid
register is left holding a load. ``isN_ready`` is high in every other cycle
outside reset, except the held cycle t of a throttle (section 3.5). The load
uses the response to the lookup of the cycle in which it leaves the VA
register.

A conflict buffer entry is allocated in its bank in a cycle in which no lane
allocates that bank, once its tag result is known and the bank has a free
entry. The older buffer entry goes first. When the buffer is full, its older
entry takes the bank's allocation before any lane. So does the older entry
of a buffer that is not full, from the cycle after it has been the older
entry with its tag result known for CTRL.LATE_LIMIT cycles, or for one cycle
with LATE_LIMIT at 0. A buffered load therefore reaches its bank while other
lanes load that bank in every cycle. For a load buffered in cycle c, whose
tag result is known from cycle c+3, that is cycle c+3+LATE_LIMIT (c+4 with
LATE_LIMIT at 0) if it is the only entry and the bank has a free entry.

3.5 Late loads and grants
-------------------------

A late entry can be picked only with a grant. In cycle d-7 the top grants
slot d on a lane that had no allocation in cycle d-8 to a bank that reported
late entries and had no on-time allocation in cycle d-8. A bank that reports
a same-line pair can receive two grants in one cycle. The grant reaches the
bank on ``gr_`` in cycle d-6 and is used by the pick of cycle d-5. When
several banks hold late entries, the order in which they receive free slots
is not specified.

When a bank has reported late entries for CTRL.LATE_LIMIT cycles without a
grant, the top throttles: it holds one lane's ``isN_ready`` low for one
cycle t and, in cycle t+2, sends every load for that bank to its conflict
buffer (or stalls it) instead of allocating it. In cycle t+2 the held lane's
VA register also waits, as in a stall, whatever the bank of its load, so
that a load held back in its issue or skid register cannot reach steering
in t+2. The VA register keeps its contents, or stays empty, at the end of
t+2, and the loads behind it move one cycle later. The held lane therefore
allocates nothing in t+2, and slot t+10 on it is free. The bank has no
on-time pick in the pick cycle of that slot, and the grant is made. Which
lane is held is not specified. Buffered loads do not count toward the
throttle, because they are bounded by the rule of
section 3.4. With LATE_LIMIT at 0 the throttle is off, and a late entry in
the bank queue can then wait without bound while every lane allocates in
every cycle.

3.6 Merged reads
----------------

Each entry records which payload copies hold its payload: both for a single
allocation, copy 0 for the lower lane of a pair and copy 1 for the upper one.
The pick chooses the oldest ready entry and, where the cycle allows a second
result, a ready entry to the same line whose payload lies in the other copy.
Two entries of one bank to the same line load the same 8-byte word, so one
data read serves both. A second result is allowed with an on-time pair, or
with two grants.

The two loads of an on-time pair are picked together in their pick cycle
whatever their tag results, so a pair with a hit and a miss (for example
after a malformed response) returns data and a replay in its two slots.

With two grants, the bank picks the oldest late entry and the partner that
it reported on ``pk_pair``, when both are still ready. The ``pk_pair`` row
of section 7.1 defines that partner. Otherwise the bank returns one result
and the second grant is left unused. Merging a late pair is therefore
allowed but not required.

3.7 Tag misses and replays
--------------------------

A miss frees the entry's data read. The entry becomes a replay entry, which
needs no SRAM and is never blocked. An on-time replay entry returns status
replay on its own slot c+8, with a cancel in cycle a+8. A late replay entry
returns on a granted slot without a wakeup. An entry that a fill turns into
a replay entry (section 4.2) returns in the same way.

3.8 Rules settled with the protocol models
------------------------------------------

The protocol models needed the rules below, which the sections above leave
open.

- A stalled load that its lane later allocates in cycle c' is on time in
  that cycle: it owns slot c'+8, and its tag result comes on ``tw_``. It
  still gets its cancel in cycle a+8.
- A pair needs two free entries. With one, its two loads are arbitrated as
  single loads.
- A grant whose pick is blocked by a write is not retried. The entry stays
  late and is reported again on ``pk_late``.
- A fill to the set of an entry whose tag result is in the bank's ``tw_``
  register in the fill's write cycle replays that entry, whatever its way.
  This replay is not needed but is allowed.
- Of the allocations in the bank's allocation register in a fill's write
  cycle, only late ones are compared with the fill. An on-time allocation
  there has its tag response in cycle f+2 or later, which reflects the fill.

4 Memory writes
===============

4.1 Fills and stores
--------------------

Fills and stores are written in the order of acceptance, and a bank makes at
most one write a cycle. ``fl_ready`` and ``st_ready`` are never high in the
same cycle, so a fill and a store are never accepted together and the
sender always sees which of them goes first. When neither port is held,
``fl_ready`` is high, except in the cycle after one in which a store was
offered and refused while no fill was refused. A fill and a store offered
from the same cycle are therefore accepted fill first, and the store,
written after the fill, goes into the filled line when it has the fill's
set and way. A sender that means the line being replaced offers the store
first and the fill only after the store is accepted. A fill writes its set
and way in all eight banks in one cycle. The cycles of each operation,
counted from its acceptance in cycle t, are listed below.

=========================== ============== ============= ====================
Operation                   On bank ports  Read          Write (W)
=========================== ============== ============= ====================
Fill                        t+1            none          t+2
Full store (mask 0xFF)      t+1            none          t+2
Partial store               t+1            R = t+2       R+3
Store with mask 0           t+1            none          none
=========================== ============== ============= ====================

A partial store reads the word and its check byte in cycle R, corrects the
word, merges its bytes and writes word and check byte in cycle R+3. A store
with mask 0 is accepted and counted, and reads and writes nothing.

After a store is accepted in cycle t, ``fl_ready`` and ``st_ready`` are low
at least from cycle t+1 to cycle W-2, and one of them is high again by cycle
W+1 unless a reset holds both low. For a store with mask 0, W is taken as
t+2. When a fill and a store both wait behind a store, the fill goes first.
Every fill or store accepted after a store is therefore written after it.
Fills can be accepted in consecutive cycles.

A write in cycle W is seen by every load picked after cycle W. No load is
picked in a cycle in which its data SRAM, or the check row of its set, is
written. No load of the bank is picked in the read cycle R of a partial
store, and no load of that store's word from R to R+3. Replay entries need
no SRAM and are not held by these rules. Because a load picked
in cycle p has its result on ``wbN_`` in cycle p+5, a load of a word written
in cycle W returns the old contents when its result is on ``wbN_`` in cycle
W+4 or earlier, and the new contents otherwise. A store carries its set and
way, and the block does not check them against the tags.

4.2 Fills and tag responses
---------------------------

The tag and DTLB block updates its tags for a fill accepted in cycle f so that
every response from cycle f+2 on reflects the fill, and no response before
it does. The fill, to set s and way w, is written in cycle W = f+2. The
outcome for a load to set s depends on the cycle r of the response that the
load uses, as listed below.

=============== ===================== =========================================
Response cycle  Tag result            Outcome
=============== ===================== =========================================
f+2 or later    any                   not replayed by this fill
f or f+1        hit in way w          replayed
f or f+1        hit in another way    replayed or returns its data, and
                                      either outcome is allowed
f-1 or earlier  hit in way w          returns the old line's data if its
                                      result is on ``wbN_`` in cycle W+4 or
                                      earlier, and is replayed otherwise
f-1 or earlier  hit in another way    not replayed
=============== ===================== =========================================

A miss is a replay in any case. The rule holds wherever the load waits: in
the bank queue, in the bank's allocation register or in the conflict
buffer. A replayed load returns as section 3.7 states.

4.3 Error correction
--------------------

Each 64-bit word is protected by an 8-bit Hsiao SEC-DED code, stored in the
check SRAM row of its set at the byte of its way. A single-bit error is
corrected in the loaded data and logged, and the load returns status data. A
double-bit error returns status uncorrectable and is logged. Errors are never
written back by loads.

A partial store that reads a single-bit error corrects it in the merged word,
which is written with fresh check bits. A partial store that reads a
double-bit error writes the merged word with check bits 0 and 1 inverted, so
later reads still report it as uncorrectable. Both cases are logged with
ECC_STATUS.STORE set and counted like the errors found by loads.

Errors are found, counted and logged once per data read. A merged read that
finds an error counts and logs it once, and both of its results carry the
status.

5 Resets
========

Both resets pass a two-flop synchronizer and are applied synchronously. The
timing below is counted from four edges. Edge E is the third rising edge of
``clk`` at which ``rst_n`` is low, and edge H the third rising edge of
``clk`` at which it is high again. Edges F and G are the same edges of
``hclk`` for ``hresetn``.

``rst_n`` must stay low for at least eight rising edges of ``clk``, and
``hresetn`` for at least four rising edges of ``hclk``. Both are low from
power-up, and from the end of a scan test, until those edges have come. The
data and check arrays keep their contents through either reset.

5.1 Core reset
--------------

The ``clk`` domain takes its reset state at edge E and runs again from edge
H. From the cycle after edge E to the cycle that ends at edge H,
``isN_ready``, ``fl_ready``, ``st_ready``, ``wbN_valid``, ``wkN_valid``,
``wkN_cancel`` and ``tgN_valid`` are low, and every register of section 6
except ID holds its reset value.

Every load in flight is dropped without wakeup, cancel or writeback. Results
on ``wbN_`` up to the cycle that ends at edge E are valid. A load whose
result is not on ``wbN_`` by then gets none, so a wakeup or cancel in one of
the last two cycles before edge E can be left without a result. A fill or
store whose write cycle ends at or before edge E is written. One accepted
earlier but written later is written or dropped, and a fill is then written
in every bank or in none.

A core reset alone leaves the ``hclk`` domain running, and the ID register
answers throughout. Every other word access, to a mapped address or not,
needs the ``clk`` domain, with the outcomes listed below by the time at
which its address phase is accepted.

- From the fourth rising edge of ``hclk`` after edge E until edge H, the
  access gets an ERROR response and has no effect.
- Any access accepted before edge H leaves no effect after the reset,
  whatever its response.
- An access accepted after edge H gets either an ERROR response with no
  effect or an OKAY response with its effect.
- From the fourth rising edge of ``hclk`` after edge H, every access
  completes normally.

A read that gets OKAY returns the register's value in some cycle of the
access.

5.2 Fabric reset
----------------

The ``hclk`` domain takes its reset state at edge F and runs again from edge
G. Load traffic, fills, stores and every register of section 6 are not
affected. From the cycle after edge F to the cycle that ends at edge G,
``ahb_readyout`` is high, ``ahb_resp`` is OKAY and no transfer is accepted.
The master drives IDLE while ``hresetn`` is low, as AHB-Lite requires. The
first address phase accepted is in the cycle that follows edge G.

An access in progress when ``hresetn`` falls loses its response. A write
whose request has been raised takes effect in the ``clk`` domain exactly
once, because ``hresetn`` clears neither a raised request nor the held
address and data. The address and write data are captured at the end of the
write's first data-phase cycle, or later if the previous access's handshake
has not yet finished, which takes at most eight ``hclk`` cycles after that
access's response. The request is raised two ``hclk`` edges after the
capture, unless the first flop of the ``hresetn`` synchronizer sampled
``hresetn`` low at the capture edge. A write whose first data-phase cycle
ended before ``hresetn`` fell and whose address phase came at least eight
``hclk`` cycles after the previous response therefore takes effect, and one
whose first data-phase cycle sees ``hresetn`` fall earlier than that flop's
setup time before the edge that ends it has no effect. Any other write cut
off by the reset takes effect at most once, with the ``HWDATA`` sampled at
its capture edge. A read has no effect.

5.3 Register handshake
----------------------

The handshake between the domains uses a request and an acknowledge, each
through a two-flop synchronizer, with the address and write data held while
the request is high and the read data held while the acknowledge is high.
The ``clk`` side acts on a request that it sees high and raises the
acknowledge. The ``hclk`` side completes the access when it sees the
acknowledge high, and lowers the request. The ``clk`` side then lowers the
acknowledge.

After any reset, each side starts a new access only when it has seen the
other side's signal low. The ``hclk`` side raises a new request only after
seeing the acknowledge low, and the ``clk`` side acts on a request only
after seeing it low while it sees ``hresetn`` high, through a two-flop
synchronizer of its own. A request kept through ``hresetn`` is not bound by
that rule. It is lowered as soon as the acknowledge is seen high, during or
after the fabric reset, so the handshake always finishes. An access accepted
after the fabric reset waits, with ``ahb_readyout`` low, until that
handshake has finished.

A core reset lowers the acknowledge and clears the ``clk`` side. The
``hclk`` side sees the core reset through a synchronizer, answers a waiting
access with ERROR and lowers its request. After edge H, a request that the
``clk`` side sees high before it has seen one low in that way has no effect,
and is always lowered. While the ``clk`` side sees ``hresetn`` high, it
keeps showing the core reset until it sees the request low. While it sees
``hresetn`` low, it acknowledges the request instead, and the ``hclk`` side
waits for that handshake to finish as for a kept request. A request left
high by power-up, scan or a core reset that the ``hclk`` side did not see,
with ``hclk`` stopped, and one raised by the power-up or scan state of the
``hclk`` side in the first ``hclk`` cycles of its reset, therefore write no
register.

5.4 First transfers after a reset
---------------------------------

The first cycle in which each port accepts a transfer after a reset of one
domain alone is listed below. After a reset of both domains, each row takes
the later of its two entries.

=============== =================================== =========================
Port            After a core reset                  After a fabric reset
=============== =================================== =========================
``isN_``        cycle after edge H                  not affected
``fl_``         cycle after edge H, unless a store  not affected
                alone was offered in the cycle that
                ends at edge H
``st_``         cycle after edge H if a store alone not affected
                was offered in the cycle that ends
                at edge H, else the cycle after a
                store is first refused
``tgN_``        responses are used only for         not affected
                requests, the first two cycles
                after the first accepted load
``wbN_``,       first result ten cycles after the   not affected
``wkN_``        first accepted load
``ahb_``, ID    not affected                        cycle after edge G
``ahb_``, other normal from the fourth rising edge  cycle after edge G, with
addresses       of ``hclk`` after edge H, ERROR or  wait states while a kept
                OKAY before it (section 5.1)        request finishes
=============== =================================== =========================

6 Registers
===========

Registers are 32 bits wide at word addresses, and HADDR[1:0] are ignored.
Only word accesses (HSIZE 2) are allowed, and any other size gets an ERROR
response. An ERROR response takes two cycles, as AHB-Lite requires. NONSEQ
and SEQ transfers are handled alike, and IDLE and BUSY transfers get an OKAY
response with no wait state. Unmapped addresses read as zero and ignore
writes. Every register except ID is in the ``clk`` domain, and every word
access to another address, mapped or not, passes the handshake of section
5.3. Its number of wait states is not fixed.

The register types are listed below.

==== ==========================================================================
Type Access
==== ==========================================================================
RO   read only, writes are ignored
RW   read and write
W1C  read, and writing 1 to a bit clears it
RC   counter, reads return the count and a write of any value clears it
==== ==========================================================================

Bits outside a register's fields read as zero and ignore writes.

The registers are listed below.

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
0x030       CNT_MERGED     RC   merged reads, each one data read that
                                serves two results with status data or
                                uncorrectable
0x034       CNT_CORRECTED  RC   single-bit errors corrected, loads and stores
0x038       CNT_UNCORRECT  RC   double-bit errors found, loads and stores
0x03C       CNT_STALLS     RC   lane cycles with ``isN_ready`` low outside
                                reset
0x040       CNT_FILLS      RC   fills accepted
0x044       CNT_STORES     RC   stores accepted
=========== ============== ==== ==============================================

ECC_STATUS, ECC_ADDR and every counter reset to zero. RC counters wrap at
2^32 and count every event of a cycle, so a counter can advance by up to
three in one cycle for lane events and up to eight for bank events. An event
that the ports show in cycle e is in the count after a write that clears its
counter at the end of cycle w when w is e-4 or earlier, and is not when w is
e+6 or later. For w from e-3 to e+5 either outcome is allowed. Cycle e is the
acceptance for a load, fill or store and for the errors found by a partial
store's read, the cycle in which the results are on ``wbN_`` for a merged
read and for the errors found by a load, and the cycle of the output itself
for a result, replay, cancel or stall. A write takes effect in the ``clk``
domain before its OKAY response, and its order against the load, fill and
store traffic of the same cycles is not specified.

While INJECT.ENABLE is set, every fill or store written in bank INJECT.BANK
stores its 72-bit codeword (data bits 0 to 63, check bits 64 to 71) with bit
BIT0 inverted, and also bit BIT1 when DOUBLE is set. A bit number above 71
inverts nothing, and BIT1 equal to BIT0 inverts that bit once.

ECC_STATUS and ECC_ADDR hold the first error found. Logging an error sets
VALID and writes UNCORRECTABLE, STORE and ECC_ADDR for it. Errors found in
one cycle are those of the loads picked in one cycle and of the partial
stores whose read cycle R is that same cycle. Of several banks that find
errors in one cycle, the lowest bank is logged. An error that is not logged
sets OVERFLOW, whether it comes while VALID is set or from another bank in
the cycle of the logged one. An error found in the cycle in which a write
clears VALID is logged, and VALID stays set.

7 Bank partition ports
======================

Every port of ``lsu_bank`` lies on its spine-facing edge. Every input is
captured in a register inside the bank, and every output is driven from a
register, except ``clk``, ``scan_en`` and ``scan_in``. The bank reset
``rst_n`` is synchronous and comes from a register at the top. Like the
other inputs it is captured in a register, so the bank takes its reset state
at the second rising edge of ``clk`` at which its ``rst_n`` is low. Because
``rst_n`` itself clears the input valid registers, the bank takes a transfer
on its ports from the first cycle in which ``rst_n`` is high. In reset every
output holds its reset value, with every valid bit low. The banks therefore
enter and leave reset two cycles after the top logic, which the top ports do
not show. The ports are listed below.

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
pk_free                 out 2     number of entries picked, and so freed,
                                  in the previous cycle (0 to 2)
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
ev_merged               out 1     a merged read (CNT_MERGED, section 6) in
                                  this cycle, the cycle after its pick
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
``ev_corrected``            pick + 3 for a load, and R + 3 for a partial store
                            whose read is in cycle R
``ev_uncorrectable``        as ``ev_corrected``
``el_``                     as ``ev_corrected``
``pk_late``                 counts the late entries of the previous cycle's
                            queue, those picked in it included, so a late load
                            counts from c+3, and an on-time load that misses
                            its pick from c+5, up to the cycle after its pick
``pk_pair`` in cycle x      high when the oldest late entry of cycle x-2 is
                            still a late entry in x-1, and another late entry
                            of x-1 loads the same line, holds its payload in
                            copy 1 if the oldest one holds its payload in
                            copy 0 (otherwise in copy 0), and is a replay
                            entry exactly when the oldest one is; a fill
                            written in x-1 counts as having made an entry a
                            replay entry. That other entry is the partner of
                            the oldest one
=========================== ===================================================

The top drives ``rd_`` from the result of each lane onto ``wbN_`` in the next
cycle, and ``rt_`` onto ``wkN_`` in the next cycle.

8 Requests that meet
====================

The outcome of every case in which requests meet on one address or resource
is listed below, with the section that gives its rule. Where the outcome is
not fixed, the table says which outcomes are allowed.

=============================== =============================================== =======
Requests                        Outcome                                         Section
=============================== =============================================== =======
Two or three lanes, different   one load, or one pair, is allocated by the      3.4
words of one bank, one cycle    lane priority order, and the others are
                                buffered as late loads or stall their lanes
Stalled lane and lanes that     the stalled lane goes first, as the priority    3.4
moved a load, one bank          order puts it ahead of every lane that moved a
                                load since it stalled
Two lanes, one word, one cycle  allocated as a pair, both on time, one merged   3.4,
                                read when their tag results are equal           3.6
Three lanes, one word, one      the winner and the next lane in priority order  3.4
cycle                           form the pair, the third load is buffered
Pair with different tag         picked together in their pick cycle with one    3.6
results                         data read, and return data for the hit and a
                                replay for the miss
Lane load and conflict buffer   the buffer allocates only in a cycle with no    3.4
entry for one bank              lane allocation, except that the older entry
                                of a full buffer, or one that has waited
                                LATE_LIMIT cycles with its tag result known,
                                goes first
Late entries of several banks,  order of grants not specified, and the          3.5
one free slot                   throttle bounds the wait while LATE_LIMIT is
                                not 0
Throttle and loads held in the  the held lane's VA register waits in t+2, so    3.5
held lane's issue or skid       its slot t+10 is free for the grant
register
Cancel and wakeup, one lane,    both are driven, in separate fields             3.3
one cycle
Load and a write to its data    the load is not picked in the write cycle and   4.1
SRAM or check row, one cycle    is picked later
Load and a full or partial      old contents if the result is on ``wbN_`` by    4.1
store to its word               cycle W+4, new contents otherwise
Load and a partial store's      no load of the bank is picked in cycle R, and   4.1
read, one bank                  none of the word from R to R+3
Load and a fill to its set      by the response cycle of the load, as in the    4.2
                                table of section 4.2, in the queue, the
                                allocation register or the conflict buffer
Fill and tag response           responses from cycle f+2 on reflect the fill    4.2
Fill and store, one cycle       never accepted together, ``fl_ready`` and       4.1
                                ``st_ready`` are never both high; offered
                                together, the fill is accepted first
Fill and store to one set and   written in the order of acceptance              4.1
way, different cycles
Two fills to one set and way    written in the order of acceptance, each        4.1,
                                replaying loads as section 4.2 states           4.2
Errors in several banks, one    the lowest bank is logged, OVERFLOW is set      6
cycle
Error and a write clearing      the error is logged and VALID stays set         6
ECC_STATUS.VALID
Counter event and a write       the event may be counted or not when the write  6
clearing the counter            takes effect within the window of cycles that
                                section 6 gives
Register write and load, fill   the write takes effect before its OKAY          6
or store traffic                response, in an order against the traffic that
                                is not specified
Load, fill or store traffic     loads in flight dropped, writes done or         5.1
and a core reset                dropped as section 5.1 states
Load, fill or store traffic     not affected                                    5.2
and a fabric reset
AHB access and a core reset     ERROR or OKAY by the time of its address        5.1
                                phase, and no effect survives from an address
                                phase before edge H
AHB access and a fabric reset   response lost, and a raised write request       5.2
                                still takes effect once
AHB access and a request kept   the access waits until the kept handshake       5.3
through a fabric reset          finishes
=============================== =============================================== =======
