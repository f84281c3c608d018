.. ===========================================================================
.. r25_ahb_rebuild.rst: both levels rebuilt with the mended AHB slave
.. ===========================================================================

================================================================
R25 Rebuild of both levels with the mended register handshake
================================================================

Run R25 rebuilds both levels from an empty build folder on a new machine,
with the top's RTL of commit ``b2d4db4``: the register handshake now
finishes from every power-up state, and a write that ``hresetn`` cuts in its
first data-phase cycle has no effect (Interface specification, sections 5.2
and 5.3). The bank's RTL and every flow file are those of run R23. The top
was started from synthesis on the R25 bank at six threads, with its routing
and ECO rounds at ten.

1 Register handshake
====================

Two faults of the ``hclk`` side were found in the top's RTL.

- The request flop has no reset and was lowered only by the synchronized
  acknowledge or by the synchronized core-reset status, which the ``clk``
  side showed only while its reset was applied. With ``hclk`` stopped
  through the core reset and the request powered up high, the status never
  reached the ``hclk`` side, the ``clk`` side never saw the request low, and
  every later register access hung. The ``clk`` side now keeps showing its
  reset state after the reset until it has seen the request low.
- The slave raised the request and captured ``HWDATA`` at the end of the
  write's first data-phase cycle, gated only by the synchronized fabric
  reset, which shows ``hresetn`` two or three edges late. A write whose first
  data-phase cycle saw ``hresetn`` fall stored whatever ``HWDATA`` held at
  that edge. The slave now captures the access at that edge and raises the
  request two edges later, once a reset that began before the capture edge
  has passed the synchronizer. Every core-register access takes two more
  ``hclk`` cycles.

``make ahb-reset`` (tests/ahb_reset/lsu_ahb_reset_tb.sv, Icarus Verilog)
runs 58 cases on the cluster: ``hclk`` started 20 to 59 ``clk`` cycles after
the core reset with ``hresetn`` low for 8 to 11 edges, at each of the 32
power-up values of the request and of the two synchronizers' flops; writes
to CTRL and INJECT cut by ``hresetn`` 0.1, 1.0 and 2.3 ns into their first
data-phase cycle (of 2.5 ns), held four and eight edges, while ``HWDATA``
changes; writes cut in their second data-phase cycle, which must take
effect; and core resets of the minimum length at 17 offsets from 7.5 ns
before to 25 ns after a write, followed by a write and a read from the
fourth ``hclk`` edge after edge H. All 58 pass at ``b2d4db4``. On the RTL
before it, power-up value 1 (the request high, every synchronizer flop low)
hangs, and every cut write leaves CTRL at 0x5 and INJECT at 0x6067D.
``make ahb-reset-bad`` puts both faults back into a copy and fails on both.
The bench (11 of 11 runs), the four-state reset check and the sign-off
command's function checks of the top (lock, design, bench, coverage and
mutants) pass on the new RTL; the mutant check leaves the same three
survivors as before (top #25, #30 and #92).

A probe with the same bench, not part of ``make ahb-reset``, deposited the
power-up state of the slave in state CHECKED with the request low, both
synchronizers low, the fabric reset synchronizer high and a held write of 3
to CTRL, and started ``hclk`` after the core reset: the first ``hclk`` edge
raised the request, the ``clk`` side served it, and CTRL read 0x3 after the
fabric reset. Every flop of the ``hclk`` side is unknown until ``hresetn``
has passed its synchronizer, two edges after ``hclk`` starts, so a request
can rise from power-up before the fabric reset takes hold, in the fault's
order of clocks and resets as before the mend. It is listed as open in the
README; a mend needs a request flop with an asynchronous reset or a
power-up value that the kit's scan flops do not give.

2 Bank
======

The bank repeats runs R22 and R23 in every stage report. The sign-off
command ended SIGNOFF PASS on it with 29 checks: setup +13.0 ps at SS,
hold +9.5 ps at FF, 22,325 cells, 19,662 synthesized cells, 39.6 mW.

3 Top
=====

The top's stage reports are listed below (setup at SS, hold at FF).

============ ======== ======== ======== ======== ========
Stage        Setup    Hold     Cells    Area     Hold
             (ps)     (ps)              (um2)    buffers
============ ======== ======== ======== ======== ========
clock tree   +14.9    -27.2    36,348   5,122    4,285
global route +5.2     -29.6    39,149   5,514    4,285
route        -10.9    -61.8    39,149   5,514    4,285
ECO round 1  -38.0    -70.0    40,003   5,666    4,653
ECO round 2  -395.0   +3.6     40,192   5,685    4,842
============ ======== ======== ======== ======== ========

R23's top, on the same flow and an equal bank, read +33.1 / -13.4 ps after
its tree and +39.7 / +11.1 ps at global route. The worst hold path of R25
at global route and after routing is the one named in the record of R23,
section 2: ``g_lane[0].u_lane.issue_load`` is captured through the leaf
buffer ``clkbuf_leaf_3_clk`` at (202.8, 238.9) um in the north strip, fed by
``clkbuf_1_0__f_clk`` at (221.0, 150.9) um in the spine across the north
bank row. At FF after routing the feed across the row and the leaf
buffer take 125.2 ps (108.9 ps at global route), and the leaf buffer's net
and the lane's issue clock gate another 144.9 ps (138.9 ps), where a
buffer and a gate near their load take about 15 to 25 ps each. After the first
ECO round the worst hold paths are input ports and slot-history registers
of ``u_slot_control`` in the same strip (``is1_dst[0]`` to
``dst_history[56]``, -70.0 ps), and the worst setup paths are inputs into
the same lane's issue register (``is0_base[21]``, -38.0 ps), whose clock
arrives 747.6 ps after the source at SS against 365.9 ps at the earliest
bank clock pin.

The second ECO round repaired hold to +3.6 ps at FF with 189 more hold
buffers, read without wire, on the slot-history registers and their input
ports, and setup fell to -395.0 ps at SS (TNS -3,843 ps), worst from
``dst_history[57]`` to ``dst_history[65]`` and from ``is1_dst`` and
``is2_dst`` into ``dst_history``, all in the north strip. Setup and hold of
the same registers now trade against each other across rounds because
their capture clock is late, so the run was stopped after the second
round as not converging; the third to sixth rounds and the final stage
were not run.

4 Resistance-aware global routing without the tree's non-default rules
======================================================================

A probe took the non-default rules of the clock tree off its 81 nets on
the R25 tree's database and ran the top's global-route stage with
resistance-aware routing (ENABLE_RESISTANCE_AWARE, eight threads, in a
work folder outside the build). The first route took 697 s with no
overflow; the repair of slew and capacitance then stopped after about
37,000 of its 39,009 nets with the fault of run R24, ``[ERROR GRT-0183]
Net net27320: heap underflow during 3D maze routing``. Taking the rules
off does not avoid the fault on this design.

5 Global route without the stage's repair, stock and resistance-aware
=====================================================================

Two more probes ran the global-route stage on the R25 tree's database with
the stage's incremental repair skipped (SKIP_INCREMENTAL_REPAIR, seven
threads each, in work folders outside the build), one with the router's
stock mode and one resistance-aware, with the tree's rules left on. Both
finished, with no overflow. The report of each stage is below (the
endpoint count is the flow's list of violated endpoints; clock latency
is the clock's network latency report at SS).

======================= ============ ===============
Figure                  Stock        Resistance-
                                     aware
======================= ============ ===============
Route time              4 min 50 s   11 min 5 s
Wire length (um)        1,045,627    1,036,775
Setup at SS (ps)        -223.8       -94.2
Setup TNS at SS (ps)    -7,585.8     -1,467.0
Hold at FF (ps)         -91.8        -4.6
Violated endpoints      172          76
Clock latency (ps)      380.6-768.2  349.5-633.9
======================= ============ ===============

In the stock mode the worst hold path is the R25 stage's
(``g_lane[0].u_lane.issue_load[44]``), and the latest clock pin is
``g_lane[0].u_lane.issue_load[71]`` at 768.2 ps. Resistance-aware, that
path is no longer among the worst: the worst hold path is a conflict
buffer entry of ``u_steer`` at -4.6 ps, and the latest clock pin comes at
633.9 ps. The worst setup path in both is
``is1_base[47]`` into ``g_lane[1].u_lane.issue_load[79]``. The fault of
section 4 is in the stage's repair, not in the first route, so a flow
that routes resistance-aware and moves the repair to the routed database
would avoid it; that flow was not built or run.

6 Not done
==========

- The top of R25 was stopped after its second ECO round and has not
  been through its final stage or signed off. Flat timing, scan shift, the clock targets, the
  bank budgets and the IR split were not run on it.
- The north strip's clock feed was not changed.
