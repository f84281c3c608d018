.. ===========================================================================
.. r17_flat_eco.rst: flat timing's bank-edge terms in the top's ECO
.. ===========================================================================

=================================================
R17 Flat timing's bank-edge terms in the top's ECO
=================================================

Run R17 takes R16's routed top (R13 bank) through two more ECO rounds
that repair with the bank-edge terms of flat timing, flow of commit
``1cd5e6e``. Sign-off through the bank's Liberty views read R16 at
+17.6 ps of setup and +6.6 ps of hold, while flat timing with each bank
copy's SPEF (``make flat-timing``) read -61.6 ps and -4.0 ps. The gap
lies at the bank pins, in what the views leave out.

1 Bank outputs, hold
====================

The six hold misses of flat timing are bank outputs into the return
registers. At the worst, ``u_bank4/rd_data0[14]``, the fast view gives a
clock-to-output of 173.3 ps, which the top derates early to 164.6 ps,
while flat timing reads 153.7 ps through the bank's own cells. The view
is written from the bank's SDC, and its late derate (1.05) is in every
arc of every view, the fast one included. The top then derates the arc
early (0.95) once more, so it reads the bank's outputs 10.9 ps late at
FF, and the hold that it repairs to is optimistic by as much.

The fourth and fifth rounds derate the bank instances' arcs early by
0.905 (0.95 / 1.05) in their own session. On R16 that moves the view's
hold at ``u_bank4/rd_data0[14]`` from +6.6 to -1.2 ps, within 2.8 ps
of flat timing, so the repair buffers these paths.

2 Bank inputs, setup
====================

At the 155 bank input pins where the view reads less than 120 ps of
setup slack, flat timing reads 16 to 89 ps less. The difference follows
the slew at the pin, about 21 ps plus 0.205 times the slew, because the
view gives each input one setup value taken at a BUFx4's edge, and the
bank's first cell at most of these pins is a hold buffer (HB4xp67) whose
delay grows steeply with its input slew. The worst pins are the
``al_payload`` inputs of ``u_bank6`` and ``u_bank7``, at 80 to 270 ps of
slew; flat timing's worst endpoint is ``u_bank7/al_payload0_q[14]``,
launched at ``u_steer.g_bank[4].u_buffer.occupied[0]``. At the other six
banks flat timing's worst setup slack is +34 ps or more.

The fourth and fifth rounds give the clock pins of ``u_bank6`` and
``u_bank7`` 105 ps of setup uncertainty (70 ps over the clock's 35 ps),
enough for the largest difference at 270 ps of slew, so that the repair
sizes and buffers these hauls. OpenROAD takes a pin's uncertainty in
place of the clock's, for paths captured at that pin. Two other ways
were read and left. ``set_annotated_check`` is not in this OpenROAD, and
a net repair with a tighter slew limit (``rsz::repair_net_cmd``) chained
weak BUFx2 repeaters and then read the new nets without wire.

3 Cells not to use
==================

flow/lib/eco.tcl loads the routed database without the flow's list of
cells not to use, so the repair of R16's three rounds could pick any cell
of the library. R16's final netlist holds 73 scan flops at drive x2 to
x4 (``SDFH``), which the list bars from synthesis and from every other
repair. Sign-off passes with them, and their views are the kit's, but it
is a departure from the flow's cell set and is listed as a weakness. The
fourth and fifth rounds set the list themselves
(flow/lsu_cluster/eco_flat.tcl). flow/lib/eco.tcl also serves the bank,
so it changes with the next rebuild of both levels.

4 Run R17
=========

The machine running R17 was shut down during the routing of the fifth
round, and R17's databases, reports and logs were lost with it. The
figures of its fourth round below are those that the round printed in
its log, as read during the run. Its repair, with the bank terms, moved
setup from -52.4 to +11.1 ps with 15 cells resized (13 of them to a
faster Vt, 2 to a larger drive) and 9 hold buffers, and its router
routed 61 nets afresh and left no marker. The table compares its own
report on its extraction with R16's last round.

======================================== ============ ==================
Figure                                   R16 round 3  R17 round 4
======================================== ============ ==================
Setup at SS with the bank terms (ps)     -52.4        +4.5
Hold at FF with the bank terms (ps)      -1.2         +4.6
Setup at SS, plain (ps)                  +16.1        +16.1
Hold at FF, plain (ps)                   +6.6         +9.5
Pins over the slew limit                 0            3
======================================== ============ ==================

The three slew pins were at the hold buffer ``hold28925`` (HB4xp67)
driving ``net28924``, which the fifth round's slew step had taken in
(one net) before the shut-down. Neither sign-off nor flat timing ran on
R17.

5 Rebuild, run R18
==================

Run R18 rebuilds both levels from an empty build folder at commit
``1cd5e6e`` on a new machine. The bank's final stage equals R13's
(22,009 cells, +46.2 ps of setup at SS, +12.0 ps of hold at FF), and the
top's chain repeats R15's stages and R16's three rounds before the
fourth and fifth. Its figures are in the run table as each stage ends.
Its rounds 1 to 3 equal R16's, and its fourth round opens with the same
reading of R16's database as R17's did::

  [INFO FLW-0992] eco flat: setup -52.4 ps, hold -1.2 ps with the bank terms

The R16 column of the table above takes its hold with the bank terms
from this line. R18's fourth round ends as R17's did, on the round's
extraction::

  [INFO FLW-0992] eco flat: setup 4.5 ps, hold 4.6 ps with the bank terms

and its own report gives +16.1 ps of setup at SS, +9.5 ps of hold at FF
and +30.8 ps at SS, with 39,481 cells and 6,359 hold buffers, so the
table's R17 column is also R18's.

R18's fifth round gave the three slew pins a strong driver
(``ecoslew_0`` beside ``hold28925``), resized one cell and added one
hold buffer, moving two cells by up to 0.17 um and touching 7 nets. Its
repair read +10.6 ps of setup and +5.3 ps of hold with the bank terms,
and its own report on its extraction +16.1 ps of setup at SS and +9.6 ps
of hold at FF plain, with no pin over the slew limit and no router
marker. The final stage of R18 holds 39,483 cells and 6,360 hold
buffers.

Flat timing of R18 (``make flat-timing``, every bank copy's SPEF) passes
in both modes at both corners, against R16's -61.6 ps and -4.0 ps:

====== ====== ============== ============= ========
Mode   Corner Setup WNS (ps) Hold WNS (ps) Result
====== ====== ============== ============= ========
func   SS     +11.2          +24.2         PASS
func   FF     +174.8         +2.9          PASS
shift  SS     +476.3         +34.6         PASS
shift  FF     +842.8         +2.9          PASS
====== ====== ============== ============= ========

``make clock-targets`` on R18 gives the same four bank pins outside
15 ps as on R16 (``u_bank6`` +24.3 ps at SS and +20.9 ps at FF,
``u_bank2`` -23.3 ps and ``u_bank3`` -25.8 ps at FF).

6 Rebuild, run R19
==================

R18's machine was replaced after its final stage, and its databases went
with it before the top's sign-off run had ended (28 checks passed, DRC
and the last checks unfinished). Run R19 rebuilds both levels from an
empty build folder once more, with the same flow files, at commit
``f41d0f5``. Every stage so far gives R18's figures (run table), the
bank's final stage R13's. The bank took 47 minutes from synthesis to its
final stage with its views, the top 16 minutes to placement, 12 to the
tree, 58 to global routing with its repair, 82 to detailed routing and
54 to the first ECO round, on six threads and on ten for routing and
ECO.

The sign-off command with the release bars ended SIGNOFF PASS on the R19
bank with 29 checks at ``f41d0f5``, and again at ``a1157ec``, which adds
the bank bench as an extra bench, both with and without the release
bars::

  SIGNOFF PASS lsu_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 1464 s
        note: all: 93.3% by the design's own bench alone, which is what binds at a release

The top's final stage of R19 gives R18's figures (+16.1 ps of setup at
SS, +9.6 ps of hold at FF on the flow's extraction, 39,483 cells, 6,360
hold buffers). Its final stage was cut off once with the machine while
writing its report and was run again from the fifth round's database.
The sign-off command with the release bars then ended SIGNOFF PASS on the
R19 top with 30 checks at ``7530d44`` in 33 minutes on nine threads::

  PASS  slack        30 of 30 items passed, 112 s
  PASS  clocks       16 of 16 items passed, 771 s
  PASS  mutants      2 of 2 items passed, 1137 s
  PASS  drc          3 of 3 items passed, 1977 s
  SIGNOFF PASS lsu_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Setup is +19.8 ps at SS and hold +9.6 ps at FF through the bank's views,
the port-register skew 34.4 ps at SS and 54.1 ps at FF, the static drop
1.93% on VDD and 1.76% on VSS. The project's own checks on R19 give R18's
figures:

============================== =========================================== ======
Check                          R19                                         Result
============================== =========================================== ======
``make flat-timing``           func setup +11.2 ps at SS, hold +2.9 ps at  pass
                               FF; shift setup +476.3 ps, hold +2.9 ps
``make scan-shift``            33 chains, 26,459 flops; bank 4 chains,     pass
                               2,781 flops
``make ir-split``              2.55% on VDD and 2.35% on VSS of 3%         pass
``make clock-targets``         ``u_bank6`` +24.3 ps at SS, +20.9 ps at FF; fail
                               ``u_bank2`` -23.3 ps, ``u_bank3`` -25.8 ps
                               at FF
``make budgets``               ``al_`` top part up to 976.2 ps at SS,      fail
                               minima down to -21.0 ps at FF
``make handoff``               22 files, the set's check passes            pass
============================== =========================================== ======
