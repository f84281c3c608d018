.. ===========================================================================
.. r13_closure.rst: outline at 2.5:1, bank pin access, top run R13
.. ===========================================================================

==========================================
R13 Outline at 2.5:1 and closure of R13
==========================================

1 Bank outline and pin access
=============================

The top of run R12 measured 594.162 x 258.900 um, a ratio of 2.30 against
the specification's rectangle of about 2.5:1. The bank outline had been
derived from a plan with a 50 um spine and 4.05 um edge strips, while the
top had gone to a 55.08 um spine and 12 um strips (design plan, section
6.2). The shared plan figures now hold the top's spine and strips, so the
bank's floorplan script derives a wider and lower bank of the same area.
The R12 congestion map shows the spine's horizontal layers at 24 to 29%
with no overflow, so a longer spine was affordable and a lower one was not.
``make check-floorplan`` now fails outside 2.45 to 2.55 and above the
die-area goal of the locked limits. On the R12 placement it fails as it
should:

.. code-block:: text

   PASS die area: 153,829 um2 (goal at most 157,000 um2)
   FAIL outline: 594.162 x 258.900 um, ratio 2.295 (from 2.45 to 2.55)

In run R11 the router left two end-of-line keepout markers (a LEF58 rule on
M4) between the pins of ``payload_word1[24]`` to ``[26]`` at ``u_payload1``.
The SRAM pins are 24 nm squares at the macro's edge, every second M4 track.
The macro row was on the placement-site grid, which put the pin centres of
``u_payload1`` at x = 22.206 um, between the M5 tracks at 22.188 and
22.236 um, so no M5 track crossed any of its pins and the router could only
reach them on M4 from the channel, where neighbouring wire ends met. The
macro row script now also moves each macro east, by less than one M5
pitch, until an M5 track runs over the middle of its pins (all 1,060
pins of the seven macros on both the M4 and the M5 grid).

Bank run R13 (commit ``1f35760``) then routed without a marker, and the
sign-off command ended **SIGNOFF PASS** with 28 checks passed, figures in
runs/signoff.csv.

================================ =============== ===============
Figure                           R11             R13
================================ =============== ===============
Die (um)                         137.538 x       144.882 x
                                 89.910          85.320
Die area (um2)                   12,366          12,361
Utilization                      52.9%           52.7%
Router markers                   2               0
Setup at SS, sign-off (ps)       +12.8           +46.2
Hold at FF, sign-off (ps)        +13.0           +12.0
Static drop, sign-off            0.62%           0.62%
Power, sign-off (mW)             39.65           39.62
Verdict                          SIGNOFF OPEN    SIGNOFF PASS
================================ =============== ===============

The sign-off command's release bars (``signoff run --release``) pass on the
R13 bank too: SIGNOFF PASS with 29 checks.

The ECO stage of R13 found nothing to repair (0 cells resized, 0 nets
touched). The stage was rerun once with the committed ECO script, and the
bank's LEF and Liberty views came out with the same content, so the top's
synthesis, whose signature reads them, did not rerun.

2 Registers in the spine, a trial that was undone
=================================================

At R12 the registers at the issue, writeback and wakeup pins sat in the
strip north of the banks (618 registers), and the tree reached them last
(port-register skew 70 ps against 62.5 ps). A trial on a placed bank view
moved every register and clock gate outside the spine into it after global
placement, 852 of them by up to 116 um, before legalization. The logic
around them stayed where global placement had put it, so both the pin side
and the logic side of those registers now crossed the north bank row.
A global route of that placement (10 rounds) ended with 101,652 overflows,
74,661 of them vertical on M3 and 22,172 on M5, mostly over ``u_bank2``
in the north row, where the bank leaves no M3 or M5 track. The move was taken
out before run R13. Moving the registers before global placement, so that
their logic follows them, was not tried.

The same trial gave the first figures of the bank clock pins on the
register tree (section 3): with a target taken from the registers' mean
arrival, no tree buffer within 100 um of four bank pins was early enough,
and they were hung on buffers up to 276 um away. The target now counts from
the percentile to which the balance passes pad the leaves.

3 Top run R13
=============

The top was rebuilt on the R13 bank with the outline of section 1, the
grid of runs/r13_top_grid.rst and three changes of the flow (commit
``aa0de78``):

- The bank clock pins leave the tree builder's macro tree. After the tree
  each hangs, through a buffer beside the pin, on the latest ungated
  register-tree buffer within 100 um that is 40 ps ahead of its latency
  target. The first R13 tree stage hung three pins on the root buffer of
  the fill clock gate's subtree, which would have stopped those banks'
  clocks with the fill enable; it was stopped, and a candidate must now
  reach the clock port through buffers alone.
- The constant on ``scan_en`` moves from the port to the cells' SE pins
  after the tree, so that the repair sees the scan enable nets.
- Nets longer than 120 um are cut at placement (1,862 more buffers than
  R12 at placement).

The tree stage found an ungated buffer within 100 um of its target for
five bank pins; the other three, at ``u_bank0``, ``u_bank6`` and
``u_bank7``, hang on buffers 121 to 254 um away, since the buffers near
the east and west ends of the spine are all later than the target.

===================================== ============ ============
Figure                                R12          R13
===================================== ============ ============
Top outline (um)                      594.162 x    623.538 x
                                      258.900      249.720
Cells after placement                 28,047       29,323
Setup at SS after placement (ps)      +2.3         +14.9
Leaf insertions, trial global route   599 to 699   558 to 807
(ps, SS)
Hold buffers after the tree stage     4,156        4,157
Cells after global route              36,125       40,818
Hold buffers after global route       5,116        8,259
Slew repairs at global route          --           1,316 buffers
                                                   on 762 nets
Global-route overflow                 0            0
Setup at SS after global route (ps)   -2.3         -40.5
Hold at FF after global route (ps)    +13.2        +3.9
Router markers                        0            0
Setup at SS, extracted, flow (ps)     -29.2        -65.6
Hold at FF, extracted, flow (ps)      -4.3         -5.8
===================================== ============ ============

Global routing ended without overflow (M2 31%, M4 27%, M6 23% used). The
repair at global route took 92 minutes: 19 for the slew repair and most of
the rest for hold, whose worst endpoint (``u_slot_control.dst_history[117]``
on its scan input, clocked at 690 ps against a mean near 600 ps) stood at
-40.7 ps for about 500 rounds. The worst setup paths are the issue inputs
``is0_base`` and ``is1_base`` into the lane issue registers, whose hold
buffers, put in against the late clocks of those registers, cost setup.
Detailed routing on ten threads took 80 minutes and ended without a
marker. After extraction every one of the 40 setup misses at SS is such an
issue input (worst ``is0_base[26]``, -65.6 ps), and hold at FF is -5.8 ps.

4 Sign-off and own checks of the R13 top
=========================================

The whole sign-off command ran on the R13 top with the R13 bank (figures
in runs/signoff.csv). The results against the R12 top are listed below.

===================================== ================ ================
Check                                 R12              R13
===================================== ================ ================
Static drop, VDD / VSS                11.1% / 11.7%    0.70% / 0.52%
Setup at SS                           -7.7 ps (2)      -90.6 ps (60)
Hold at FF                            -4.3 ps (36)     -4.8 ps (10)
Port-register skew at SS              70.0 ps          74.4 ps
Pins over the slew limit at SS        71, worst 528 ps 81, worst 427 ps
Outline ratio                         2.295            2.497
Bank level                            OPEN (R11)       not judged (see
                                                       below)
DRC                                   pass             69 markers of
                                                       M6.AUX.3
Verdict                               OPEN, 24 passed  FAIL, 23 passed
===================================== ================ ================

The verdict of R13 is SIGNOFF FAIL. The ir check failed only because
signoff/pending still held the R12 drop, which now passes; the row is
gone. DRC found 69 markers of M6.AUX.3 (M6 may not bend) near the north
edge at y = 249.04 um, from x = 211 um, on the 315 windows that the deck
drew, which stock blocks do not have. They come in pairs 0.104 um apart
every 5.4 um along x, the pitch of the R13 grid's M5 straps, at the north
ends of those straps, which points at the M5-to-M6 vias on the topmost M6
strap (R12's grid, at 10.8 um, had none); this was not traced further in
this session. The bank level failed because the bank's GDS had been written
again by a rerun of its ECO and final stages (same layout, new date
records) after the bank's own sign-off run, so no bank run had judged that
file. A bank run on that file then ended SIGNOFF PASS again with 28 checks,
and a run of the top's levels check alone (``--only levels``, so no
verdict) passed it; the row left signoff/pending. The whole top run was not
repeated in this session.

The grid of runs/r13_top_grid.rst brings the top's drop under its 2.0% on
both rails, and the bank's 0.62% on top of it gives 1.32% of the 3% in all.
Sign-off's worst pins are M1 rail pins of cells in the spine (a filler cell
on VDD). The project's own analysis of the R13 global-route database, with
the cell powers of R12, read 1.92% on VDD and 1.77% on VSS, worst at the
bank pins; why the two differ by that much was not traced, and sign-off's
figure is the one that counts.

The own checks on the routed R13 top are listed below.

====================================== ===================================
Check                                  R13
====================================== ===================================
``make check-floorplan`` (top)         pass, 2.497:1, 155,710 um2
``make scan-shift``                    pass, 33 chains, 26,459 flops
``make flat-timing``                   func: setup -87.5 ps at SS (97),
                                       hold -4.8 ps at FF (10); shift pass
``make clock-targets``                 u_bank4 +21.8 ps, u_bank6 +50.5 ps
                                       at SS (R12: three banks, up to
                                       +63.3 ps); the other six within
                                       15 ps; bank port hold 17.5 ps
``make budgets``                       ``al_`` top part up to 1,075.8 ps
                                       at SS; minima down to -16.2 ps at FF
====================================== ===================================

R13 moved the top's open items rather than closing them. The drop and the
bank level are closed, and the bank clock pins are nearer their targets,
but setup at SS is worse, because the hold repair at global route put
8,259 hold buffers into a tree whose leaves still spread from 558 to
807 ps, and the issue inputs, timed against the mean clock arrival, pay
for the hold buffers that the late issue registers needed. A tree that
balances on routed wires, rather than padding, is the next work, and with
it the top's ECO stage, whose router must be confined to the touched nets.
