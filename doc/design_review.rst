.. ===========================================================================
.. design_review.rst: faults found in the plan and their cover
.. ===========================================================================

============================
Ambergris-LSU design review
============================

The plan was reviewed before design work by working concrete cases through
it. Every fault found is listed below with its failing case, its severity,
the fix now in the Ambergris-LSU design plan and interface specification, and
the testbench run (``+test=NAME``) or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A partial store's read and a load from another data SRAM of the same
       bank fall in one cycle. They share the check SRAM's one read port and
       row decoder, so one of them is checked against another set's check
       byte.
     - high
     - A partial store's read cycle makes every load of its bank picked for
       that cycle late.
     - ``writes``, Murphi bank model
   * - R2
     - The throttle frees a slot, but the starved bank has an on-time load
       steered in the same cycle, so its grant is refused every time and its
       late load never returns.
     - high
     - Two cycles after the throttle holds a lane, loads for the starved bank
       go to its conflict buffer, so it has no on-time pick in the freed
       slot's pick cycle.
     - ``throttle``, Murphi slot model
   * - R3
     - A fill to the set and way of a partial store is written between the
       store's read and write, and the store then writes old-line bytes over
       the new line with valid check bits.
     - high
     - Fills and stores are written in the order of acceptance, and nothing
       accepted after a store is written before it.
     - ``writes``
   * - R4
     - A partial store reads a double-bit error and re-encodes the merged
       word, so later loads get wrong bits with status data and nothing is
       logged.
     - medium
     - The merged word is written with check bits 0 and 1 inverted, and the
       error is logged.
     - ``ecc``
   * - R5
     - A fill to set s and way w is written while a load to s has its hit in
       way w on the way bus. Its entry has no way yet, the snoop misses it,
       and it returns the new line's word as data.
     - high
     - A fill replays loads of its set whose way is w or not yet known, and
       the tag block's responses reflect a fill from two cycles after its
       acceptance.
     - ``snoop``, Murphi bank model
   * - R6
     - Two lanes hit one bank in cycle 2. The loser waits in its VA register,
       so the following loads on that lane reach their banks a cycle late,
       with load-to-use 11 and a cancel.
     - high
     - Losers go with their tag result to a two-entry conflict buffer of the
       bank, and the lane keeps moving.
     - ``conflicts`` (``FIGURE load_to_use_cycles``)
   * - R7
     - The same-line matrix row written at allocation holds only older
       entries, so an on-time pick never has a ready partner and no merged
       read takes place.
     - medium
     - The matrix is symmetric, and two lanes loading one word in one cycle
       are allocated as a pair and picked together on time.
     - ``conflicts`` (CNT_MERGED)
   * - R8
     - The kit's behavioural models OR each write into the old word, and the
       register file models have wrong ports, so a refill of a used way reads
       back wrong data and fails ECC.
     - medium
     - The project's own models of all three macros write plainly and apply
       bit masks.
     - ``writes`` (refill of a used way), sign-off macro pin check
   * - R9
     - A fabric reset after a write request reached the ``clk`` side still
       lets the write happen although the plan called it abandoned, and a
       core reset lets a write take effect that the AHB side answers with
       ERROR.
     - medium
     - A raised request completes whatever ``hresetn`` does. An access
       waiting at a core reset gets ERROR, and its effect is cleared by that
       reset.
     - ``reset_core``, ``reset_fabric``
   * - R10
     - The top tree treats the bank clock pins as ordinary sinks, so bank
       registers are clocked 75 to 100 ps after top registers at FF and about
       1,500 top-to-bank bits need hold buffers.
     - medium
     - Each bank clock pin gets a latency target equal to the top registers'
       insertion delay less the bank's own. The bank's own insertion comes
       from its Liberty view (194 ps at SS in run R13), and each bank pin
       hangs on the register tree at a buffer early enough for its target,
       padded to it.
     - ``make clock-targets`` (within 15 ps at SS and FF): passes on the
       routed top of run R20, whose sixth ECO round brings the bank pins
       to their targets at both corners (largest errors ``u_bank3``
       +13.8 ps at SS and ``u_bank4`` -13.8 ps at FF; R19: ``u_bank6``
       24.3 ps late at SS, ``u_bank2`` and ``u_bank3`` 23.3 and 25.8 ps
       early at FF; R14: five banks off, up to 47 ps late);
       ``make flat-timing`` on R20 passes (func setup +14.5 ps at SS, hold
       +2.9 ps at FF; R16: -61.6 ps and -4.0 ps)
   * - R11
     - A bank of 137 x 92 um puts only the synthesized cells at 52%. With
       taps, scan, tree and hold cells the placed bank reaches about 56%.
     - medium
     - The outline is 1.15 times the synthesized cell area plus taps and
       macros, over 52% (first estimate 142 x 96 um).
     - own utilization script on the routed bank
   * - R12
     - SRAM inputs need 50 ps of hold at FF, because the views are typical
       only, and data driven straight from registers misses it by 12 to
       19 ps on about 350 pins a bank.
     - low
     - One delay stage is budgeted on every SRAM input driven straight from
       a register.
     - hold at FF in sign-off timing of ``lsu_bank``
   * - R13
     - The 405 ps and 590 ps port budgets leave out 5% OCV.
     - low
     - The budgets are restated net of OCV as 370 ps and 545 ps.
     - sign-off timing of ``lsu_cluster``
   * - S1
     - A load waits in a conflict buffer, with its hit stored, while a fill
       replaces that line. The snoop looks only at the bank queue and the way
       bus, so the load is allocated later as a hit and returns the new
       line's data with status data.
     - high
     - The fill also replays matching conflict buffer entries and late
       allocations in the bank's allocation register.
     - ``snoop``, Murphi bank model
   * - S2
     - A store and a fill F1 are accepted together, and a fill F2 to the
       store's set and way a cycle later. Both fills win the write port
       first, and the store then writes its bytes into F2's line.
     - high
     - Fills and stores are written strictly in the order of acceptance, a
       fill first when both are accepted in one cycle.
     - ``writes``, Murphi bank model
   * - S3
     - A buffered load misses in the tag block while the free slot of its
       lane has been granted to another bank's late load. Returning the
       replay in that slot loses one of the two results.
     - high
     - Only an on-time entry returns on its own slot. A late replay returns
       on a granted slot without a wakeup.
     - ``tagmiss``, Murphi slot model
   * - S4
     - A bank has credit but a full conflict buffer, and two more loads for
       it arrive in one cycle. They can be neither allocated nor buffered and
       are lost. A throttle diversion into a full buffer loses loads the same
       way.
     - high
     - A lane stalls whenever its load can be neither allocated nor
       buffered, whatever the credit, and the throttle diverts under the
       same rule.
     - ``throttle``, Murphi slot model
   * - S5
     - A fabric reset comes after a write request was raised. The ``clk``
       side acknowledges during the reset, and afterwards the ``hclk`` side
       waits to see the acknowledge low, which needs the request low first.
       Every later register access hangs.
     - medium
     - A high acknowledge always lowers a request kept through the fabric
       reset, and the seen-low rule applies only to new accesses.
     - ``reset_fabric``
   * - S6
     - A load is picked in the cycle in which a fill writes another way of
       its set. Both use one check SRAM row, whose read data is undefined
       while it is written, so the load can see a false error or a
       miscorrection.
     - high
     - A write to a set's check row blocks the picks of that set's loads in
       that cycle. The check SRAM model inverts the read data of a row read
       and written together, so a simulation shows the hazard.
     - ``writes``, Murphi bank model

The protocol models found four more faults, listed below. Each model fails
on its case with the stated rule taken out, and passes with it. The rules
are in the RTL and the interface specification, and each is covered by a
testbench check that fails on the RTL without it.

.. list-table::
   :header-rows: 1
   :widths: 5 43 8 30 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A load enters its bank's conflict buffer while another lane loads the
       same bank in every cycle and the bank keeps credit. The buffer never
       fills and no late entry is reported, so the buffered load can wait
       as long as the stream lasts.
     - medium
     - A buffer head that has waited CTRL.LATE_LIMIT cycles with its tag
       result known (one cycle with LATE_LIMIT at 0) takes its bank's
       allocation before any lane. The flag is registered per bank, and
       buffered loads no longer count toward the throttle.
     - ``throttle`` phases ``P1 buffer head, throttle off`` (deadline 30
       cycles) and ``P1 buffer head waits its limit``, Murphi slot model,
       ``deep_queue``
   * - P2
     - One priority pointer for all banks moves one lane a cycle and aliases
       with a lane that issues every second cycle, so a stalled lane can
       lose every freed entry for ever.
     - medium
     - The lanes keep one priority order, held in three registers. Lanes
       whose loads leave the VA register move behind the others, so a
       stalled lane precedes every lane that moved a load since it stalled.
       This replaces the model's pointer for each bank, which would put a
       bank multiplexer in front of the steering decision.
     - ``conflicts`` phase ``P2 three lanes on one bank`` with the order
       check of the testbench, Murphi slot model, ``idle_lanes``. No
       testbench traffic was found that starves a lane on the old RTL, so
       the bench checks the order rule rather than the starvation.
   * - P3
     - The throttle holds a lane whose stalled load had already lowered
       ready, and loads accepted earlier reach steering on time in t+2, so
       no slot is freed.
     - medium
     - The held lane's VA register also waits in t+2, as in a stall, and
       its steering request is registered low for that cycle.
     - ``throttle`` phase ``P3 throttle among stalls`` with the hold check
       of the testbench, Murphi slot model, ``deep_queue``
   * - P4
     - A fill and a full store that hit the line being replaced are
       accepted in one cycle. The fill is written first, and the store then
       writes old-line bytes into the new line with valid check bits.
     - high
     - ``fl_ready`` and ``st_ready`` come from two registers and are never
       high in one cycle. ``fl_ready`` is the default, and ``st_ready``
       follows a refused store, so a fill and a store offered together go
       fill first in two cycles and the sender sees the order.
     - port check in every testbench run, ``writes`` phase ``P4 fill and
       store together``, Murphi bank model, ``two_writes``
