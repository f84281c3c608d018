.. ===========================================================================
.. handoff.rst: views, boundary and open items for core integration
.. ===========================================================================

==============================
Ambergris-LSU hand-off notes
==============================

1 Design
========

``lsu_cluster`` is the load address-generation and L1 data-access cluster of
one core, in ASAP7 at 800 MHz (1,250 ps at SS). It is one hard macro of
623.538 x 249.720 um that holds eight placed copies of the hardened bank
partition ``lsu_bank`` (144.882 x 85.320 um each), two rows of four on either
side of a horizontal spine. The north row (``u_bank0``, ``u_bank2``,
``u_bank4``, ``u_bank6``) is mirrored about the x axis, so that every bank's
pin edge faces the spine. The cluster routes signals on M1 to M7 and carries
its supply on M8 and M9. Its function, ports and registers are specified in
the Ambergris-LSU interface specification.

The views are written from the routed databases of run R14 (top) and run
R13 (bank). The bank is signed off (SIGNOFF PASS, run R13). The top is not:
its sign-off run, on the top of run R14, ended SIGNOFF FAIL with 25 checks
passed, and every miss is listed in section 9. A figure in these notes
names the run that made it, and the tables are laid out so that a later
run replaces rows and nothing else.

2 Views
=======

2.1 Hand-off set
----------------

``make handoff`` writes the set into ``build/handoff`` (section 10). The
files of each level are listed below. Views that the sign-off command does
not read are marked unjudged. They are written by the final stage or by the
view scripts from the database that the sign-off command judges.

===================================== ============================================== ==============
File                                  Contents and how it is made                    Sign-off
===================================== ============================================== ==============
``lsu_bank/lsu_bank.gds``             routed bank from the final stage, SRAM cells   judged (DRC,
                                      without layout (section 2.3)                   LVS)
``lsu_bank/lsu_bank.lef``             abstract of the routed bank,                   read as the
                                      ``write_abstract_lef -bloat_occupied_layers``  bank's view by
                                                                                     the top's run
``lsu_bank/lsu_bank_slow.lib``,       timing models at SS, TT and FF,                read as the
``_typical.lib``, ``_fast.lib``       ``write_timing_model``, one corner a session,  bank's view by
                                      from the routed bank and its SPEF with         the top's run
                                      propagated clocks (``flow/lib/abstract.tcl``)
``lsu_bank/lsu_bank.v``               final netlist (``6_final.v``)                  unjudged
``lsu_bank/lsu_bank.spef``            extracted parasitics (``6_final.spef``)        unjudged
``lsu_bank/lsu_bank.func.sdc``,       constraints of the functional and scan shift   judged
``lsu_bank.shift.sdc``                modes
``lsu_bank/lsu_bank.final.sdc``       functional constraints as the final stage      unjudged
                                      resolved them on the routed bank
``lsu_cluster/lsu_cluster.gds``       routed top from the final stage with the       judged (DRC,
                                      bank's GDS merged into all eight instances     LVS)
``lsu_cluster/lsu_cluster.lef``       abstract of the routed top, as for the bank    unjudged
``lsu_cluster/lsu_cluster_slow.lib``, timing models at SS and FF, as for the bank,   unjudged
``_fast.lib``                         with the bank's views for the bank instances
                                      (``scripts/handoff_views.tcl``)
``lsu_cluster/lsu_cluster.v``         final netlist, banks as instances of           unjudged
                                      ``lsu_bank``
``lsu_cluster/lsu_cluster.spef``      extracted parasitics of the top alone          unjudged
``lsu_cluster/lsu_cluster.func.sdc``, constraints of the two modes                   judged
``lsu_cluster.shift.sdc``
``lsu_cluster/lsu_cluster.final.sdc`` functional constraints as resolved by the      unjudged
                                      final stage
``doc/bus_plan.rst``,                 bus plan, bank port budgets and these notes    --
``doc/budgets.rst``,
``doc/handoff.rst``
``MANIFEST.tsv``                      size, SHA-256, commit and source of every file --
===================================== ============================================== ==============

The netlists and SPEF files of both levels are read by the project's flat
timing (``make flat-timing``), which times the top through every bank copy
with that copy's parasitics. Its result for run R14 (top) and run R13
(bank) is in section 6.

Before the manifest is written, ``scripts/handoff_check.py`` checks the
set. The port bits of each LEF and Liberty view must equal the ports of the
level's netlist, with the same directions. Each Liberty view must hold setup,
hold and clock-to-output arcs. The top's GDS must have one top cell, eight
instances of ``lsu_bank``, and a ``lsu_bank`` cell whose geometry equals
the bank's own GDS, cell by cell. The manifest records the commit of the
checkout (``git rev-parse HEAD``) on every row and marks it ``-dirty`` when
the working tree holds changes that are not committed.

2.2 Timing views
----------------

Both levels' Liberty views are written with propagated clocks, 0 ps of
source latency, and the 5% OCV derate and SRAM derates of the functional
constraints. The clock ports carry no driving cell when the views are
written, because the model would add the driver's delay to every arc. The
top's functional constraints drive every input, so ``handoff_views.tcl``
reads a copy in which the driving cell command names
``[all_inputs -no_clocks]``, and it stops if that command is not found
exactly once. The data inputs keep the BUFx4 driver of the constraints, and
the setup and hold values are scalars taken at its transition.

The views must be used with propagated clocks. Setup, hold and
clock-to-output arcs already count the insertion of the level's tree. In
the session below, with propagated clocks, OpenSTA adds no clock network
delay at the top's clock pin, and ``wb0_data[0]`` leaves 762.5 ps after the
clock edge at SS (run R14), all of it on the output arc. The
clock-tree-path values of both levels' views are listed below as written
(run R14 for the top, run R13 for the bank). Whether another tool adds them
to the output arcs was not checked. The top's minimums for ``clk`` lie 99
to 188 ps under the measured insertion of section 4, and its maximum fall
at SS is 649.5 ps against a rise of 383.1 ps, so they must not be read as
the clock insertion.

======== ======== ========================== ==========================
Level    Corner   min clock tree path,       max clock tree path,
                  rise / fall (ps)           rise / fall (ps)
======== ======== ========================== ==========================
lsu_bank SS       155.3 / 172.1              202.5 / 216.6
lsu_bank TT       116.9 / 124.1              153.8 / 160.7
lsu_bank FF       94.6 / 97.7                126.0 / 131.7
top clk  SS       324.6 / 351.8              383.1 / 649.5
top clk  FF       207.5 / 217.2              407.7 / 444.4
top hclk SS       61.0 / 67.8                77.2 / 83.8
top hclk FF       37.7 / 38.9                51.4 / 53.1
======== ======== ========================== ==========================

The top's views of run R14 were loaded in ``sta`` through a wrapper that
instantiates ``lsu_cluster`` once, with both clocks propagated, 0 ps
external delays and 5 fF on the outputs, to which each output adds its
own pin capacitance (16.6 fF on ``wb0_data[0]``). That session is not kept
in the repository. A few of its arcs are listed below in ps from the clock pin
edge. A negative setup means that data may arrive after the clock edge at
the pin, because the registers behind the pin are clocked later.

============================ ====== ============ ============
Pin                          Clock  SS           FF
============================ ====== ============ ============
Setup ``is1_base[11]``       clk    -271.9       -183.3
Setup ``is0_valid``          clk    144.6        133.5
Setup ``tg1_hit``            clk    -271.3       -222.3
Setup ``fl_data[0]``         clk    -284.5       -173.2
Hold ``fl_data[0]``          clk    326.5        208.6
Hold ``st_data[0]``          clk    366.9        240.7
Hold ``is1_base[11]``        clk    374.8        273.5
Max to ``wb0_data[0]``       clk    762.5        502.7
Max to ``wk0_valid``         clk    758.1        463.4
Max to ``tg0_va[20]``        clk    841.5        506.0
Max to ``is0_ready``         clk    848.5        554.9
Max to ``ahb_rdata[3]``      hclk   195.1        110.0
Min to ``wb0_data[0]``       clk    757.8        501.5
Min to ``wk0_valid``         clk    757.2        461.0
============================ ====== ============ ============

The arc counts of the views are listed below (run R14 for the top and run
R13 for the bank, as ``handoff_check.py`` counts them).

============== ========= ======= ======= ================
View           Port bits Setup   Hold    Clock-to-output
============== ========= ======= ======= ================
lsu_bank, each 504       295     295     207
lsu_cluster,   1,530     938     936     525
each
============== ========= ======= ======= ================

Every output has clock-to-output arcs. The inputs without arcs are the
clocks, ``scan_en``, which is held at 0 when the views are written, and on
the top the 64 inputs that the cluster never reads (HADDR[1:0], HTRANS[0],
HWDATA[31:19] and bits 63:48 of each issue base). ``rst_n`` and ``hresetn``
have setup arcs only, from their 1,250 ps maximum delay. The scan inputs are
timed at the functional clock, and shift mode is not modelled by either
level's views.

2.3 Layout
----------

The three SRAMs (``fakeram_256x64``, ``fakeregfile_128x64``,
``fakeregfile_32x46``) are abstracts of the kit's flow platform without
layout, and their cells are empty in both GDS files. The real macros must be
merged at integration under those cell names. Their timing and power views
are typical only, so every SRAM figure is an estimate.

The final stage merges the bank's GDS into the top's by cell name. The
standard cells and via cells that both levels use are then held twice in
the top's GDS (194 cells in run R14), each shape drawn twice on itself. The
geometry is unchanged, and ``handoff_check.py`` compares geometry, not
shape counts.

3 Pins
======

3.1 Top
-------

Every signal pin of the top lies on the die edge. The pins are listed below
by group, edge and layer, as measured on the routed database of run R14
(``scripts/handoff_pins.py``). Spans are die coordinates along the edge,
x for north and south and y for west and east, from the lower left corner
of the die. N is the lane, 0 to 2.

============ ===== ===== ==== ========================
Group        Edge  Layer Pins Span along the edge (um)
============ ===== ===== ==== ========================
``isN_``     north M7    294  188.112 to 233.168
``wkN_``     north M7    54   235.984 to 362.960
``rst_n``    north M7    1    307.792
``clk``      north M7    1    312.656
``wbN_``     north M7    252  317.776 to 363.088
``tgN_``     west  M6    162  106.192 to 149.968
``fl_``      south M7    524  87.120 to 604.624
``st_``      south M7    87   298.192 to 318.544
``scan_in``  east  M6    33   97.360 to 152.272
``ahb_``     east  M6    86   100.176 to 139.216
``scan_en``  east  M6    1    102.224
``hresetn``  east  M6    1    127.952
``scan_out`` east  M6    33   128.336 to 150.224
``hclk``     east  M6    1    134.480
============ ===== ===== ==== ========================

The pins come to 602 on the north edge, 611 on the south edge, 162 on the
west edge and 155 on the east edge, 1,530 in all. The fill pins span the
south edge, and the store pins lie at its middle, over the channel between
columns 1 and 2 (x = 306.0 to 318.0 um). West and east pins lie within the
spine (y = 97.32 to 152.40 um).

3.2 Bank
--------

Every signal pin of the bank lies on its north edge, on M5, which faces the
spine in both orientations. The groups are listed below in the bank's own
coordinates, as measured on the routed database of run R13.

============ ===== ===== ==== ========================
Group        Edge  Layer Pins Span along the edge (um)
============ ===== ===== ==== ========================
``pk_``      north M5    5    3.420 to 33.948
``al_``      north M5    100  5.148 to 35.676
``gr_``      north M5    6    16.092 to 34.908
``tw_``      north M5    10   24.540 to 35.868
``rd_``      north M5    132  36.060 to 69.276
``rt_``      north M5    42   46.236 to 66.396
``clk``      north M5    1    72.924
``st_``      north M5    83   84.636 to 128.796
``fl_``      north M5    75   84.828 to 128.412
``cf_``      north M5    16   128.988 to 137.244
``el_``      north M5    21   129.372 to 138.012
``ev_``      north M5    3    135.708 to 136.092
``rst_n``    north M5    1    136.284
``scan_out`` north M5    4    136.476 to 137.052
``scan_en``  north M5    1    138.780
``scan_in``  north M5    4    142.236 to 142.812
============ ===== ===== ==== ========================

The bank has 504 signal pins. The bank is an internal partition of the
cluster, and its pins are reached only by the top's own routing.

3.3 Supply pins
---------------

The supply pins are listed below (run R14 for the top and run R13 for the
bank).

=========== ===== ===== ======= =====================================
Level       Net   Layer Shapes  Form
=========== ===== ===== ======= =====================================
lsu_cluster VDD   M9    87      2.0 um straps at a 7.143 um pitch
lsu_cluster VSS   M9    86      2.0 um straps at a 7.143 um pitch
lsu_bank    VDD   M6    16      0.288 um straps at a 5.4 um pitch
lsu_bank    VSS   M6    16      0.288 um straps at a 5.4 um pitch
=========== ===== ===== ======= =====================================

4 Clocks
========

4.1 Core clock
--------------

``clk`` enters at x = 312.656 um on the north edge, over the middle channel,
and runs down the channel to the spine centre. From there one tree feeds the
top's registers and the 32 clock gates of the top. Each bank clock pin is
fed through a buffer beside the pin from a tap beside an ungated buffer of
that tree, with repeaters at most 100 um apart on the way. The tree buffer
must be at least 40 ps ahead of the pin's latency target, and of those the
one whose estimated arrival at the pin comes latest without passing the
target is taken. In run R14 these tree buffers lie 105.7 to 326.1 um from
the pins, with two to four taps and repeaters a pin, the farthest for
``u_bank6`` and ``u_bank7`` at the east end of the spine. Each bank
builds its own tree from its clock pin, which sits at the middle of its pin
edge. The top's tree is balanced against the bank's own insertion, so that
bank and top port registers are clocked together (Ambergris-LSU design plan,
section 7).

The insertion from the ``clk`` pin to the port registers is listed below, at
each corner, as the midpoint of the early and late arrival at a register's
clock pin (``make port-clocks-lsu_cluster`` and ``port-clocks-lsu_bank``,
run R14 for the top and run R13 for the bank). A bank's figures count from its own clock pin. This
is the latency that a core tree must allow for at the cluster's clock pin.

=========== ======== ========= ======= ========= ========= ==========
Level       Corner   Registers Count   Min (ps)  Mean (ps) Max (ps)
=========== ======== ========= ======= ========= ========= ==========
lsu_cluster SS       port      1,598   523.9     547.2     597.6
lsu_cluster SS       all       4,126   513.0     543.7     597.6
lsu_cluster FF       port      1,598   316.2     351.6     405.5
lsu_cluster FF       all       4,126   315.9     346.8     409.6
lsu_bank    SS       port      420     184.9     194.4     220.1
lsu_bank    FF       port      420     106.9     114.9     132.3
=========== ======== ========= ======= ========= ========= ==========

Each bank clock pin has a latency target equal to the top port registers'
mean insertion less the bank port registers' mean insertion, 352.8 ps at SS
and 236.7 ps at FF, with a tolerance of 15 ps (Ambergris-LSU bank port
budgets, section 4). The arrivals on the routed top of run R14 are listed
below (``make clock-targets``). Five banks miss the tolerance (section 9).

========= ============ ============ ============ ============
Instance  Pin at SS    Error at SS  Pin at FF    Error at FF
          (ps)         (ps)         (ps)         (ps)
========= ============ ============ ============ ============
u_bank0   399.8        +47.0        261.2        +24.5
u_bank1   362.8        +10.0        235.4        -1.3
u_bank2   353.0        +0.2         217.2        -19.5
u_bank3   356.9        +4.1         219.6        -17.1
u_bank4   366.5        +13.7        237.2        +0.5
u_bank5   377.9        +25.1        245.8        +9.1
u_bank6   346.3        -6.5         231.9        -4.8
u_bank7   369.2        +16.4        243.6        +6.9
========= ============ ============ ============ ============

The trees' cells and routed wire are listed below, counted from each clock
port on the routed databases (``scripts/handoff_clock.py``, run R14 for the
top and run R13 for the bank). Dummy loads are the tree builder's balancing cells without an
output.

=========== ====== ================================ ====== ====== ============ ======
Level       Clock  Buffers                          Gates  Dummy  Sinks        Stages
                                                           loads
=========== ====== ================================ ====== ====== ============ ======
lsu_cluster clk    1,589 (1,577 BUFx12, 12 BUFx12f, 32     348    4,126        19
                   BUFx16f and BUFx6f)              ICGx1         registers,
                                                                  8 bank pins
lsu_cluster hclk   9 BUFx12                         0      7      90 registers 3
lsu_bank    clk    288 BUFx12                       0      212    2,781        6
                                                                  registers,
                                                                  10 SRAM pins
=========== ====== ================================ ====== ====== ============ ======

Most of the top's buffers pad early leaves to one insertion (Ambergris-LSU
design plan, section 7). The routed clock wire by layer is listed below
(run R14 for the top and run R13 for the bank).

=========== ====== ========= ========= ========= ========= ========= ======= ==========
Level       Clock  M2 (um)   M3 (um)   M4 (um)   M5 (um)   M6 (um)   M7 (um) Total (um)
=========== ====== ========= ========= ========= ========= ========= ======= ==========
lsu_cluster clk    4,936.7   3,397.4   7,774.2   4,415.9   1,556.7   173.7   22,254.7
lsu_cluster hclk   97.8      44.3      131.1     13.9      2.2       0       289.4
lsu_bank    clk    1,986.9   1,644.6   860.5     892.0     107.7     --      5,491.7
=========== ====== ========= ========= ========= ========= ========= ======= ==========

4.2 Fabric clock
----------------

``hclk`` enters on the east edge at y = 134.480 um and clocks only the
AHB-Lite slave, 90 registers, with an insertion of 82.1 to 94.3 ps at SS
and 46.3 to 57.7 ps at FF (run R14). It is asynchronous to ``clk``. Every
path between the two clocks is a handshake into a two-flop synchronizer or
data held stable across it, bounded to 1,250 ps without hold
(Ambergris-LSU interface specification, section 5.3).

5 Supply
========

Each level has its own grid. The straps of the routed databases are listed
below (``scripts/handoff_pins.py``, run R14 for the top and run R13 for the
bank). Widths and
pitches are the same for VDD and VSS, which alternate. Both levels also
hold short M3 pieces of 0.034 um at the rail pitch, 0.09 um long on average.

=========== ===== ============ ============ ==========================================
Level       Layer Width (um)   Pitch (um)   Use
=========== ===== ============ ============ ==========================================
lsu_cluster M1    0.018        0.54         standard-cell rails in the spine, channels
                                            and strips
lsu_cluster M2    0.018        0.54         rails, doubled
lsu_cluster M5    0.12         5.4          spine, channels and strips
lsu_cluster M6    0.288        5.4          spine, channels and strips
lsu_cluster M7    0.544        10.8         spine, channels and strips
lsu_cluster M7    0.544        --           over each bank, VDD over the middle of its
                                            M6 pins and VSS 0.8 um to each side
lsu_cluster M7    0.288        21.6         over each bank, pairs at 10.8 um and more
                                            from the middle, joined to the M6 pins
lsu_cluster M8    2.0          7.143        35 VDD and 34 VSS straps
lsu_cluster M9    2.0          7.143        87 VDD and 86 VSS straps, the supply pins
lsu_bank    M1    0.018        0.54         rails
lsu_bank    M2    0.018        0.54         rails, doubled
lsu_bank    M5    0.12         5.4          core
lsu_bank    M5    0.12         1.35         over the SRAMs, joined to their M4 pins
lsu_bank    M6    0.288        5.4          16 straps a net, the supply pins
=========== ===== ============ ============ ==========================================

The static drop is analysed by the sign-off command at the typical corner
(0.70 V) with the activity of the testbench's sustained workload. The top is
fed on M9 at the points of a 50 um bump array, 65 for VDD and 60 for VSS
(``[power]`` table of ``signoff/lsu_cluster.toml``), and the bank at its 16
M6 pin shapes a net. The 3% limit of the specification is shared as 1.0%
for the bank and 2.0% for the top. The figures of the bank's run R13 and
the top's run R14 are listed below.

=========== ===== ============ ========= ============================== =====
Level       Net   Drop         Limit     Worst at                       Run
=========== ===== ============ ========= ============================== =====
lsu_bank    VDD   0.62%,       1.0%      ``u_payload0.u_macro``         R13
                  4.35 mV
lsu_bank    VSS   0.59%,       1.0%      ``clkbuf_leaf_230_clk``        R13
                  4.13 mV
lsu_cluster VDD   1.93%,       2.0%      ``u_bank2`` supply pin at      R14
                  13.5 mV                (233.6, 196.1) um
lsu_cluster VSS   1.76%,       2.0%      ``u_bank1`` supply pin at      R14
                  12.3 mV                (76.8, 53.3) um
=========== ===== ============ ========= ============================== =====

The top's sign-off of run R14 counts each bank with the power of the
bank's own sign-off run, so its drop is worst at the bank supply pins. The
two levels add up to 2.55% on VDD and 2.35% on VSS against the 3%
(``make ir-split``, top R14 and bank R13; on R13, whose top sign-off
counted no bank power, it read 1.32% and 1.11%).

The power of the sustained workload at TT is 39.62 mW a bank (run R13).
The top's sign-off reads 331.1 mW for the cluster (run R14), of which
317.0 mW are the eight banks and 14.1 mW the top's own cells. The SRAMs are counted at the specification's 2.0, 1.2 and
0.8 mW a macro. Both figures are estimates, because the SRAM views are
typical only and the activity comes from a simulation without cell delays.

6 Timing at the boundary
========================

6.1 Corners and modes
---------------------

Both levels are signed off in two modes at three corners, each with 5% OCV
on cells and wires, 35 ps of setup and 10 ps of hold uncertainty. One
extraction serves all three corners, because the kit has one set of RC
rules, so each level has one SPEF. The corners and modes are listed below.

====== ===================== ========================== =========================
Corner Library conditions    Functional mode            Scan shift mode
====== ===================== ========================== =========================
SS     0.63 V, 100 C         setup, hold, 1,250 ps      setup, hold, 10 ns on both
                             ``clk``, 2,500 ps ``hclk`` clocks
TT     0.70 V, 25 C          setup, hold, clock slew,   setup, hold
                             power, static drop
FF     0.77 V, 0 C           setup, hold                setup, hold
====== ===================== ========================== =========================

6.2 Port budgets
----------------

The top's port constraints are listed below. Every external delay counts
from the mean clock arrival at the top's registers, which the constraints
find on the layout as they are read (``at_mean_arrival``, a procedure that
the constraints source from the sign-off command's installation). An
integrator who times the cluster without that procedure must reference the
same mean, 543.7 ps at SS and 346.8 ps at FF (run R14), or read the resolved
``lsu_cluster.final.sdc``. Every minimum delay is 0 ps.

============================================ ===== ======== ============ ============
Ports                                        Dir   Clock    Func max     Shift max
                                                            (ps)         (ps)
============================================ ===== ======== ============ ============
``isN_valid``, ``_base``, ``_imm``,          in    clk      560          3,000
``_dst``, ``_rob``, ``_op``
``isN_ready``                                out   clk      625          3,000
``wbN_``, ``wkN_``                           out   clk      625          3,000
``tgN_valid``, ``tgN_va``                    out   clk      810          3,000
``tgN_hit``, ``_miss``, ``_way``             in    clk      810          3,000
``fl_`` and ``st_`` data and control         in    clk      500          3,000
``fl_ready``, ``st_ready``                   out   clk      500          3,000
``scan_in[31:0]``, ``scan_out[31:0]``        both  clk      625          3,000
``ahb_`` inputs and outputs                  both  hclk     1,100        3,000
``scan_in[32]``, ``scan_out[32]``            both  hclk     625          3,000
``rst_n``, ``hresetn``                       in    --       1,250 max    1,250 max
                                                            delay        delay
============================================ ===== ======== ============ ============

Inputs are driven by a BUFx4 and every output drives 5 fF. The budgets
inside each bank are given in the Ambergris-LSU bank port budgets, which
are part of this set.

6.3 Results
-----------

The worst slacks of the sign-off command and of the project's flat timing
are listed below.

=================================== ============== =============== =====
Figure                              Setup at SS    Hold at FF      Run
                                    (ps)           (ps)
=================================== ============== =============== =====
lsu_bank, sign-off, func            +46.2          +12.0           R13
lsu_cluster, sign-off, func         -91.3          -23.7           R14
                                    (4 endpoints)  (21 endpoints)
lsu_cluster top ports, func         -91.3 on       -6.8 on         R14
                                    ``is`` inputs  ``is`` inputs
Flat, func, through all banks       -88.8          -23.7           R14,
                                    (14 endpoints) (27 endpoints)  R13
Flat, shift                         +506.9         -23.7           R14,
                                                   (13 endpoints)  R13
=================================== ============== =============== =====

The top's sign-off row is that of the sign-off run on the top of run R14.
The flat rows time the top of run R14
through every copy of the bank of run R13 (``make flat-timing``). The
worst flat setup path runs from ``is0_valid`` to the enable of the north
issue clock gate of lane 0 (``g_lane[0].u_lane.u_issue_gate.u_cell_north``),
whose clock pin sees a slew of 249.9 ps at SS. The worst flat hold path is
the same in both modes, from ``u_slot_control.dst_history[112]`` to
``dst_history[120]``. The capturing register's clock arrives through
``clkbuf_leaf_4_clk_regs`` 91.3 ps after the launching register's at FF,
late arrival against early. In run R13 the
hold misses of both the sign-off run and the flat timing were scan inputs
of the lane skid registers, timed in functional mode. The worst slack of the paths from the inputs and to the
outputs of each top bus at SS is listed below (``make
port-clocks-lsu_cluster``, run R14).

===== ====== ===== ============ ============
Bus   Side   Ports Setup (ps)   Hold (ps)
===== ====== ===== ============ ============
is    input  291   -91.3        37.0
tg    input  15    71.5         83.9
fl    input  523   80.0         39.0
st    input  86    263.2        41.5
ahb   input  52    951.8        34.8
is    output 3     240.4        255.6
tg    output 147   60.9         179.3
wb    output 252   116.5        77.6
wk    output 54    347.9        79.2
fl    output 1     479.0        181.5
st    output 1     421.7        222.9
ahb   output 34    1,209.6      90.9
===== ====== ===== ============ ============

At FF the worst input setup slack is 125.8 ps and output 204.1 ps, and the
worst hold slack is -6.8 ps on the inputs (``is``) and 42.6 ps on the
outputs (``ahb``), all in run R14.

7 Scan
======

Scan uses muxed scan flops in shift mode, with ``scan_en`` high and both
clocks at 10 ns. Each chain holds flops of one clock domain. The top has 33
chains between ``scan_in[k]`` and ``scan_out[k]`` on the east edge. Chain
4b+i passes chain i of ``u_bank<b>``, and chain 32 holds the ``hclk``
flops. The chains are listed below (``make scan-shift``, run R14 for the
top and run R13 for the bank). Polarity inverted means that ``scan_out`` shows the complement of the bit
shifted in.

============ ============== ================ ============ ============= ==========
Chains       Clock          Flops a chain    Top flops    Bank chain    Polarity
============ ============== ================ ============ ============= ==========
0 to 31      clk            823 to 825       128 or 129   one, 695 or   true on 20,
                                                          696 flops     inverted
                                                                        on 12
32           hclk           87               87           none          inverted
============ ============== ================ ============ ============= ==========

The chains hold 26,459 flops in all, 22,248 of them in the banks. Chains
0, 3, 7, 8, 11, 15, 16, 19, 23, 24, 27 and 31 are inverted, as are chains 0
to 2 of the bank alone (each bank chain, 0 to 3, holds 695, 695, 695 and
696 flops). A shift simulation through every chain of both levels passes
(run R14 for the top and run R13 for the bank).

8 Fixed latencies
=================

The cycle counts seen at the top's ports are listed below. They are
measured in every testbench run and equal the Ambergris-LSU bus plan,
section 5 (sign-off of run R13, top and bank, bench figures).

=================================== =========================================
Path                                Cycles
=================================== =========================================
Load to use                         10, from acceptance on ``isN_`` to data on
                                    ``wbN_``, without a bank conflict
Wakeup lead                         exactly 2, ``wkN_valid`` ahead of
                                    ``wbN_valid``
Tag request to response             1, ``tgN_hit``, ``_miss`` and ``_way``
                                    answer the ``tgN_va`` of the cycle before
Cancel                              ``wkN_cancel`` 8 cycles after the
                                    cancelled load was accepted
Fill or store to its bank           2 (top register, then the bank's)
Core reset to the banks             banks follow the top logic 2 cycles later
Throughput                          3 loads a cycle on a bank-spread stream
=================================== =========================================

9 Open items
============

The top is not signed off. The open items are listed below with their
figure, the run that measured it and the reason. The last three concern
the views alone, and every other item is also listed in ``signoff/pending``
or in the run records of runs R13 and R14.

============================ ============================================ ===== ==========================================
Item                         Figure                                       Run   Reason
============================ ============================================ ===== ==========================================
Top setup and hold           setup -91.3 ps at SS (4 endpoints, worst     R14   the tree stage fed late clock gates and
                             ``is0_valid`` into the enable of the lane          leaves from taps on earlier buffers; a
                             0 north issue gate); hold -23.7 ps at FF           gate fed earlier checks its enable
                             (21 endpoints, two north register leaves           earlier, and the taps' wires did not
                             91 ps apart)                                       land as estimated (run R15 takes the
                                                                                taps out)
Flat timing                  func setup -88.8 ps at SS (14 endpoints),    R14,  not traced beyond the worst paths of
                             hold -23.7 ps at FF (27 endpoints), shift    R13   section 6.3
                             hold -23.7 ps at FF (13 endpoints)
Clock-pin slew               74.4 ps against 60 ps at TT on 4 of 4,216    R14   not traced; the port-register skew
                             clock pins (``u_write_station.fill_set[1]``)       passes, 53.9 ps at SS against 62.5 ps
Top slew                     209 pins over the 320 ps limit at SS, worst  R14   the nets from the ports to input buffers
                             649 ps at ``input669/A``, the input buffer         up to 100 um away were marked to be left
                             of ``is0_op[2]``                                   alone before the slew repair (run R15
                                                                                marks only nets of at most 40 um)
Bank clock pins              ``u_bank0`` +47.0 ps at SS and +24.5 ps at   R14   not traced; the tree stage expected
                             FF, ``u_bank5`` +25.1 ps and ``u_bank7``           346.6 to 356.7 ps at the pins against a
                             +16.4 ps at SS, ``u_bank2`` -19.5 ps and           goal of 357.2 ps at SS, and the routed
                             ``u_bank3`` -17.1 ps at FF, against the            pins read 346.3 to 399.8 ps
                             15 ps tolerance
Bank port budgets            top part up to 1,046.4 ps at SS on ``al_``   R14   not traced beyond the report; every such
                             against 875 ps, also over it on ``el_``;           pin keeps positive slack in the top
                             down to -26.1 ps at FF on ``rd_data0[54]``
                             of ``u_bank4`` (Ambergris-LSU bank port
                             budgets, section 5.2)
Hold buffers of the top      5,190 after global route, 4,108 of them      R14   most of the top's growth after placement
                             from the tree stage
Own drop analysis            1.92% VDD and 1.77% VSS on the R13           R13   the sign-off figures of section 5 are
                             global-route database (sign-off of R14,            the ones that count
                             with the banks' power: 1.93% and 1.76%)
Top clock-tree-path arcs     ``clk`` minimum 99 to 188 ps under the       R14   written so by the timing model; not
                             measured insertion, maximum fall 649.5 ps          traced further
                             against 383.1 ps rise at SS (section 2.2)
SRAM layout                  empty cells in both GDS files                --    the kit's flow platform has no layout
                                                                                for its SRAM abstracts
Constraints                  source ``/opt/signoff/sdc.tcl``              --    external delays count from the measured
                                                                                mean clock arrival (section 6.2)
============================ ============================================ ===== ==========================================

The sign-off run of the R14 top passed its levels check with the bank's
GDS of run R13.

10 Rebuilding the views
=======================

Every view is rebuilt from the repository by the make targets listed
below. Each target builds what it depends on first, so ``make handoff`` on a
clean checkout runs both levels through the flow.

================================= ==================================================================
Target                            What it makes
================================= ==================================================================
``make final-lsu_bank``           routed bank, its GDS, netlist, SPEF and resolved constraints
                                  (``build/flow/lsu_bank/results/asap7/lsu_bank/base``)
``make abstract-lsu_bank``        bank LEF and Liberty at SS, TT and FF
                                  (``build/flow/lsu_bank/abstract``)
``make final-lsu_cluster``        routed top on the bank's views, with the bank's GDS merged
``make handoff``                  the top's LEF and Liberty at SS and FF (``build/handoff_views``),
                                  then the set in ``build/handoff`` with its check and manifest
``make handoff-bad``              the check and the manifest on a damaged copy of the set, which
                                  must fail on each damage
``make signoff``                  both levels and the sign-off command with the project's checks
``make port-clocks-lsu_cluster``, the figures of sections 4 to 7
``port-clocks-lsu_bank``,
``clock-targets``, ``budgets``,
``flat-timing``, ``ir-split``,
``scan-shift``
================================= ==================================================================

The tables of sections 3 to 5 are printed by ``scripts/handoff_pins.py``
and ``scripts/handoff_clock.py``, run by ``openroad -python`` with
``HANDOFF_ODB`` naming a routed database.

The views and figures of a finished run can be written again from a copy of
its flow folders without rerunning a stage. ``FLOW_BUILD`` then names the
folder that holds the copies of ``lsu_bank`` and ``lsu_cluster``, and
``WORK_HOME`` that folder's copy of the level that the scripts run in,
because each level's ``config.mk`` sets it to ``build/flow`` by default.
Make must be told not to remake the stages, with ``-o`` for both levels'
``final.done``. The flat timing and the bus routes take their netlists,
parasitics and database from ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``,
``FLAT_BANK_NETLIST``, ``FLAT_BANK_SPEF`` and ``BUS_ODB``. The top's
``config.mk`` always reads the bank's views from
``build/flow/lsu_bank/abstract``. The set that accompanies these notes was
written so from the databases of run R14 (top) and run R13 (bank).
