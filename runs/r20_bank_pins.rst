.. ===========================================================================
.. r20_bank_pins.rst: bank clock pins at both corners in a sixth ECO round
.. ===========================================================================

==================================================
R20 Bank clock pins at both corners, ECO round 6
==================================================

Run R20 takes R19's top after its fifth ECO round through a sixth round
(flow/lsu_cluster/eco_bank_pins.tcl, commit ``3743a72``) and the final
stage, on the R19 bank. On R19 ``make clock-targets`` failed on three of
the eight bank clock pins, against a tolerance of 15 ps on the latency
target (top port registers' mean insertion less the bank port registers'
mean).

1 Cause
=======

The first ECO round pads early bank pins at SS alone, and the tree stage
picks each bank's tap on estimates. Two causes were read on R19's routed
database, with the feed of each pin traced from the pin to its tap at SS
and FF by a short timing script outside the flow:

- ``u_bank2`` and ``u_bank3`` were within the tolerance at SS (-6.2 and
  -9.2 ps) but 23.3 and 25.8 ps early at FF. Their feeds, two hops from a
  tree buffer in the spine centre, slow by less from FF to SS than the
  register tree does (pin insertion 217.5 against 352.2 ps, a ratio of
  0.62, where the targets have 240.8 against 358.4 ps, 0.67), so an error
  that the SS step does not see opens at FF.
- ``u_bank6`` was late at both corners (+24.3 and +20.9 ps). It is fed
  from the tree's root over 311 um through four repeaters and its own
  buffer, all BUFx12. The second hop's net took 152 um of wire for a
  78 um span (M3 39.7 um, M4 67.4 um, M7 32.0 um) and 89.0 ps at SS
  (65.8 ps at FF), where the two hops after it took 65 and 52 ps over
  77 um at SS.

The feed's stages are listed below with the late arrival at each output,
from one timing session a corner on R19's final database and extraction.

===================================== ========== ========== ======== ==============
Stage of the ``u_bank6`` feed          Y at SS    Y at FF    Fanout   Placed at (um)
                                       (ps)       (ps)
===================================== ========== ========== ======== ==============
``clkbuf_0_clk`` (tap)                 108.8      72.6       3        236.3, 151.1
``clkbank_u_bank6_hop0``               141.2      89.9       1        237.1, 151.1
``clkbank_u_bank6_hop1``               198.5      128.4      1        314.9, 150.8
``clkbank_u_bank6_hop2``               287.5      194.2      1        392.7, 150.5
``clkbank_u_bank6_hop3``               352.2      239.6      1        470.5, 150.3
``clkbank_u_bank6`` (drives the pin)   404.2      276.0      1        548.3, 149.7
===================================== ========== ========== ======== ==============

2 Fix
=====

The sixth round reads the errors of every bank pin from ``make
clock-targets`` on the fifth round's routed database and its extraction,
made by the round's own rule in its work folder. A pin more than 15 ps
off at either corner is moved towards its target. An early pin gets a
padding buffer beside it, of the size (BUFx12, BUFx16f or BUFx24) that
leaves the smaller worst error of the two corners, while each buffer
brings both nearer. A late pin's feed buffers are upsized one at a time,
each time the one that leaves the smaller worst error. Each change is
timed in the round's session before it is kept: there a pin's late
arrival is that of SS and its early arrival that of FF, and their change,
net of the 5% derate, is taken as the change at that corner. The round
then repairs as rounds 4 and 5 do, with the bank-edge terms of flat
timing. The step aims at 3 ps inside the tolerance.

The upsizing of ``u_bank6`` takes more at SS than at FF (20.5 against
9.6 ps), so it clocks the bank 20 ps earlier at SS, and the allocation
paths into it lost that much setup in the repair's view (7.0 ps with the
flat terms before the step, -14.4 ps after it). The repair took it back
with 16 cells resized, 15 of them to a faster threshold voltage.

The first version of the step kept its variables at the level of
flow/lib/eco.tcl, which sources it, and overwrote the round's snapshot
of every net's pins (``before``); the round then took the wires off all
41,791 nets. It was stopped in detailed routing and the step's variables
made local (commit ``3743a72``). The padding-buffer removal of the step
repeats that of eco_clock.tcl, because the shared file balance.tcl is an
input of the tree stage and a change to it reruns the whole top.

3 Result
========

The round padded ``u_bank2`` (BUFx16f) and ``u_bank3`` (BUFx24) and
upsized three of the ``u_bank6`` feed buffers to BUFx16f. It touched
55 nets and its router left no marker. ``make clock-targets`` on the
final database then passes, every bank clock pin within 15 ps at both
corners:

=========== ============ ============ ============ ============ ============ ============
Instance    R19 at SS    R19 at FF    Expected at  Expected at  R20 at SS    R20 at FF
            (ps)         (ps)         SS (ps)      FF (ps)      (ps)         (ps)
=========== ============ ============ ============ ============ ============ ============
``u_bank2`` -6.2         -23.3        +12.1        -12.4        +12.2        -11.8
``u_bank3`` -9.2         -25.8        +13.3        -12.1        +13.8        -11.3
``u_bank6`` +24.3        +20.9        +3.8         +11.3        +3.0         +12.5
=========== ============ ============ ============ ============ ============ ============

The other five banks moved by at most 0.2 ps. The targets are 358.5 ps
at SS and 240.9 ps at FF (R19: 358.4 and 240.8 ps), and the bank's worst
port slacks still cover the tolerance (78.1 ps of setup at SS, 17.5 ps
of hold at FF). The margins are small: ``u_bank3`` is 1.2 ps inside the
tolerance at SS, because a padding buffer adds about 1.8 times as much
delay at SS as at FF, so the window in which both corners of these two
banks fit is a few ps wide.

The stage figures of the flow's own report are listed below.

========================= ======== ======== ======== ========
Stage                     Setup at Hold at  Cells    Cell area
                          SS (ps)  FF (ps)           (um2)
========================= ======== ======== ======== ========
R19 ECO round 5           +16.1    +9.6     39,483   5,537
R20 ECO round 6           +16.1    +9.4     39,485   5,538
R20 final                 +16.1    +9.4     39,485   5,538
========================= ======== ======== ======== ========

4 Sign-off and the project's checks
===================================

The sign-off command with the release bars ended SIGNOFF PASS on the R20
top with 30 checks at commit ``37574f7`` in 37 minutes on eight threads::

  PASS  slack        30 of 30 items passed
  PASS  clocks       16 of 16 items passed
  SIGNOFF PASS lsu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +20.1 ps at SS and hold +9.4 ps at FF through the bank's views
(R19: +19.8 and +9.6 ps), the port-register skew 34.5 ps at SS, 46.1 ps
at TT and 54.0 ps at FF, the static drop 1.93% on VDD and 1.76% on VSS.
The project's own checks on R20 are listed below.

============================== =========================================== ======
Check                          R20                                         Result
============================== =========================================== ======
``make clock-targets``         every bank clock pin within 15 ps at SS and pass
                               FF (section 3)
``make flat-timing``           func setup +14.5 ps at SS, hold +2.9 ps at  pass
                               FF; shift setup +476.3 ps, hold +2.9 ps
``make scan-shift``            33 chains, 26,459 flops                     pass
``make ir-split``              2.55% on VDD and 2.35% on VSS of 3%         pass
``make budgets``               ``al_`` top part up to 970.1 ps at SS       fail
                               (R19: 976.2 ps), minima down to -20.9 ps
                               at FF (R19: -21.0 ps)
============================== =========================================== ======

Flat setup rose from +11.2 to +14.5 ps although ``u_bank6`` is clocked
earlier, because the round's repair resized 16 cells on the 23 endpoints
that the step had pushed under its margin (the worst
``u_bank6/al_payload0[19]``), 15 of them to a faster threshold voltage. The budgets report shows the
same change: ``u_bank6``'s worst ``al_`` top part fell from 967.8 to
931.5 ps.
