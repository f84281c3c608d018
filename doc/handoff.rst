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
594.162 x 258.900 um that holds eight placed copies of the hardened bank
partition ``lsu_bank`` (137.538 x 89.910 um each), two rows of four on either
side of a horizontal spine. The north row (``u_bank0``, ``u_bank2``,
``u_bank4``, ``u_bank6``) is mirrored about the x axis, so that every bank's
pin edge faces the spine. The cluster routes signals on M1 to M7 and carries
its supply on M8 and M9. Its function, ports and registers are specified in
the Ambergris-LSU interface specification.

The views are written from the routed databases of run R12 (top) and run
R11 (bank). Neither level is signed off. The sign-off command ends SIGNOFF
OPEN on both, and every miss is listed in section 9. A figure in these notes
names the run that made it, and the tables are laid out so that a later run
replaces rows and nothing else.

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
with that copy's parasitics. Its result for runs R12 and R11 is in
section 6.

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

The views must be used with propagated clocks. A clock-to-output arc is
then the sum of the clock pin's clock-tree-path arc and the output arc, and
only that sum is meaningful. With ideal clocks the insertion is lost and
every clock-to-output time reads about 430 ps early at SS. Setup and hold
arcs already count the insertion. The clock-tree-path values of both
levels' views are listed below as written (runs R11 and R12). At SS the
top's minimum is above its maximum, and no row matches the measured
insertion of section 4, so they must not be read as the clock insertion.

======== ======== ========================== ==========================
Level    Corner   min clock tree path,       max clock tree path,
                  rise / fall (ps)           rise / fall (ps)
======== ======== ========================== ==========================
lsu_bank SS       149.9 / 167.8              191.9 / 207.5
lsu_bank TT       114.0 / 121.8              147.4 / 154.8
lsu_bank FF       93.5 / 96.8                122.5 / 126.5
top clk  SS       495.5 / 555.3              429.9 / 476.6
top clk  FF       224.7 / 235.4              306.4 / 336.6
top hclk SS       57.9 / 64.7                72.8 / 79.2
top hclk FF       35.9 / 36.9                46.9 / 48.2
======== ======== ========================== ==========================

The top's views of run R12 were loaded in ``sta`` through a wrapper that
instantiates ``lsu_cluster`` once, with both clocks propagated and 0 ps
external delays. That session is not kept in the repository. A few of its
arcs are listed below in ps from the clock pin edge. A
negative setup means that data may arrive after the clock edge at the pin,
because the registers behind the pin are clocked later.

============================ ====== ============ ============
Pin                          Clock  SS           FF
============================ ====== ============ ============
Setup ``is1_base[11]``       clk    30.7         -16.4
Setup ``is0_valid``          clk    14.6         20.9
Setup ``tg1_hit``            clk    -353.1       -253.1
Setup ``fl_data[0]``         clk    -369.7       -246.6
Hold ``fl_data[0]``          clk    420.4        275.4
Hold ``st_data[0]``          clk    402.3        257.7
Hold ``is1_base[11]``        clk    287.1        240.6
Max to ``wb0_data[0]``       clk    820.8        512.4
Max to ``wk0_valid``         clk    731.5        444.2
Max to ``tg0_va[20]``        clk    843.7        509.1
Max to ``is0_ready``         clk    849.1        542.4
Max to ``ahb_rdata[3]``      hclk   180.2        100.0
Min to ``wb0_data[0]``       clk    790.9        509.0
Min to ``wk0_valid``         clk    719.6        443.2
============================ ====== ============ ============

The arc counts of the views are listed below.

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
the top's GDS (190 cells in run R12), each shape drawn twice on itself. The
geometry is unchanged, and ``handoff_check.py`` compares geometry, not
shape counts.

3 Pins
======

3.1 Top
-------

Every signal pin of the top lies on the die edge. The pins are listed below
by group, edge and layer, as measured on the routed database of run R12
(``scripts/handoff_pins.py``). Spans are die coordinates along the edge,
x for north and south and y for west and east, from the lower left corner
of the die. N is the lane, 0 to 2.

============ ===== ===== ==== ========================
Group        Edge  Layer Pins Span along the edge (um)
============ ===== ===== ==== ========================
``isN_``     north M7    294  179.408 to 222.288
``wkN_``     north M7    54   222.416 to 335.696
``rst_n``    north M7    1    293.200
``wbN_``     north M7    252  293.456 to 353.104
``clk``      north M7    1    298.064
``tgN_``     west  M6    162  101.968 to 154.064
``fl_``      south M7    524  83.792 to 574.544
``st_``      south M7    87   274.256 to 289.232
``scan_in``  east  M6    33   101.968 to 156.880
``ahb_``     east  M6    86   104.016 to 137.808
``scan_en``  east  M6    1    106.064
``hresetn``  east  M6    1    128.592
``scan_out`` east  M6    33   134.096 to 153.424
``hclk``     east  M6    1    136.144
============ ===== ===== ==== ========================

The pins come to 602 on the north edge, 611 on the south edge, 162 on the
west edge and 155 on the east edge, 1,530 in all. The ``fl_data`` pins of
each column lie under that column's south bank, and the fill control pins
lie with the store pins at the middle of the south edge. West and east pins
lie within the spine (y = 93.96 to 164.16 um).

3.2 Bank
--------

Every signal pin of the bank lies on its north edge, on M5, which faces the
spine in both orientations. The groups are listed below in the bank's own
coordinates, as measured on the routed database of run R11.

============ ===== ===== ==== ========================
Group        Edge  Layer Pins Span along the edge (um)
============ ===== ===== ==== ========================
``al_``      north M5    100  2.268 to 33.756
``pk_``      north M5    5    4.380 to 32.028
``gr_``      north M5    6    12.636 to 32.988
``tw_``      north M5    10   22.620 to 33.948
``rd_``      north M5    132  34.140 to 67.356
``rt_``      north M5    42   40.476 to 64.476
``clk``      north M5    1    69.084
``st_``      north M5    83   80.412 to 120.924
``fl_``      north M5    75   80.604 to 122.076
``cf_``      north M5    16   122.268 to 130.716
``el_``      north M5    21   123.036 to 128.988
``ev_``      north M5    3    129.180 to 129.564
``rst_n``    north M5    1    129.756
``scan_out`` north M5    4    129.948 to 130.524
``scan_en``  north M5    1    131.868
``scan_in``  north M5    4    134.940 to 135.516
============ ===== ===== ==== ========================

The bank has 504 signal pins. The bank is an internal partition of the
cluster, and its pins are reached only by the top's own routing.

3.3 Supply pins
---------------

The supply pins are listed below (runs R12 and R11).

=========== ===== ===== ======= =====================================
Level       Net   Layer Shapes  Form
=========== ===== ===== ======= =====================================
lsu_cluster VDD   M9    24      1.6 um straps at a 25 um pitch
lsu_cluster VSS   M9    24      1.6 um straps at a 25 um pitch
lsu_bank    VDD   M6    17      0.288 um straps at a 5.4 um pitch
lsu_bank    VSS   M6    17      0.288 um straps at a 5.4 um pitch
=========== ===== ===== ======= =====================================

4 Clocks
========

4.1 Core clock
--------------

``clk`` enters at x = 298.064 um on the north edge, over the middle channel,
and runs down the channel to the spine centre. From there one tree feeds the
top's registers, the 32 clock gates of the top and the eight bank clock
pins. Each bank builds its own tree from its clock pin, which sits at the
middle of its pin edge. The top's tree is balanced against the bank's own
insertion, so that bank and top port registers are clocked together
(Ambergris-LSU design plan, section 7).

The insertion from the ``clk`` pin to the port registers is listed below, at
each corner, as the midpoint of the early and late arrival at a register's
clock pin (``make port-clocks-lsu_cluster`` and ``port-clocks-lsu_bank``,
runs R12 and R11). A bank's figures count from its own clock pin. This is
the latency that a core tree must allow for at the cluster's clock pin.

=========== ======== ========= ======= ========= ========= ==========
Level       Corner   Registers Count   Min (ps)  Mean (ps) Max (ps)
=========== ======== ========= ======= ========= ========= ==========
lsu_cluster SS       port      1,598   525.0     573.0     631.3
lsu_cluster SS       all       4,126   522.9     561.3     631.3
lsu_cluster FF       port      1,598   330.5     361.4     405.9
lsu_cluster FF       all       4,126   330.5     352.3     405.9
lsu_bank    SS       port      420     178.2     190.7     205.9
lsu_bank    FF       port      420     105.5     113.8     123.8
=========== ======== ========= ======= ========= ========= ==========

Each bank clock pin has a latency target equal to the top port registers'
mean insertion less the bank port registers' mean insertion, 382.3 ps at SS
and 247.6 ps at FF, with a tolerance of 15 ps (Ambergris-LSU bank port
budgets, section 4). The arrivals on the routed top of run R12 are listed
below (``make clock-targets``). Three banks miss the tolerance (section 9).

========= ============ ============ ============ ============
Instance  Pin at SS    Error at SS  Pin at FF    Error at FF
          (ps)         (ps)         (ps)         (ps)
========= ============ ============ ============ ============
u_bank0   394.6        +12.3        251.4        +3.8
u_bank1   373.5        -8.8         239.4        -8.2
u_bank2   380.7        -1.6         234.1        -13.5
u_bank3   381.3        -1.0         236.1        -11.5
u_bank4   430.9        +48.6        292.8        +45.2
u_bank5   372.6        -9.7         237.9        -9.7
u_bank6   445.6        +63.3        311.2        +63.6
u_bank7   408.6        +26.3        275.2        +27.6
========= ============ ============ ============ ============

The trees' cells and routed wire are listed below, counted from each clock
port on the routed databases (``scripts/handoff_clock.py``, runs R12 and
R11). Dummy loads are the tree builder's balancing cells without an output.

=========== ====== ================================ ====== ====== ============ ======
Level       Clock  Buffers                          Gates  Dummy  Sinks        Stages
                                                           loads
=========== ====== ================================ ====== ====== ============ ======
lsu_cluster clk    1,474 (1,462 BUFx12, 12 BUFx12f  32     343    4,126        20
                   and BUFx16f)                     ICGx1         registers,
                                                                  8 bank pins
lsu_cluster hclk   9 BUFx12                         0      7      90 registers 3
lsu_bank    clk    303 BUFx12                       0      208    2,781        6
                                                                  registers,
                                                                  10 SRAM pins
=========== ====== ================================ ====== ====== ============ ======

Most of the top's buffers pad early leaves to one insertion (Ambergris-LSU
design plan, section 7). The routed clock wire by layer is listed below.

=========== ====== ========= ========= ========= ========= ========= ======= ==========
Level       Clock  M2 (um)   M3 (um)   M4 (um)   M5 (um)   M6 (um)   M7 (um) Total (um)
=========== ====== ========= ========= ========= ========= ========= ======= ==========
lsu_cluster clk    4,387.7   3,477.8   6,517.2   3,034.5   766.2     42.8    18,226.2
lsu_cluster hclk   78.8      46.6      82.4      11.1      44.9      0       263.8
lsu_bank    clk    1,893.5   1,693.9   921.2     783.0     89.6      --      5,381.2
=========== ====== ========= ========= ========= ========= ========= ======= ==========

4.2 Fabric clock
----------------

``hclk`` enters on the east edge at y = 136.144 um and clocks only the
AHB-Lite slave, 90 registers, with an insertion of 78.4 to 89.5 ps at SS
and 44.4 to 53.4 ps at FF (run R12). It is asynchronous to ``clk``. Every
path between the two clocks is a handshake into a two-flop synchronizer or
data held stable across it, bounded to 1,250 ps without hold
(Ambergris-LSU interface specification, section 5.3).

5 Supply
========

Each level has its own grid. The straps of the routed databases are listed
below (``scripts/handoff_pins.py``, runs R12 and R11). Widths and pitches
are the same for VDD and VSS, which alternate.

=========== ===== ============ ============ ==========================================
Level       Layer Width (um)   Pitch (um)   Use
=========== ===== ============ ============ ==========================================
lsu_cluster M1    0.018        0.54         standard-cell rails in the spine and strips
lsu_cluster M2    0.018        0.54         rails, doubled
lsu_cluster M5    0.12         10.8         spine and channels
lsu_cluster M6    0.288        10.8         spine and channels
lsu_cluster M7    0.544        10.8         over the whole die, joined to the banks'
                                            M6 pins
lsu_cluster M8    1.6          25.0         11 straps a net
lsu_cluster M9    1.6          25.0         24 straps a net, the supply pins
lsu_bank    M1    0.018        0.54         rails
lsu_bank    M2    0.018        0.54         rails, doubled
lsu_bank    M5    0.12         5.4          core
lsu_bank    M5    0.12         1.35         over the SRAMs, joined to their M4 pins
lsu_bank    M6    0.288        5.4          17 straps a net, the supply pins
=========== ===== ============ ============ ==========================================

The static drop is analysed by the sign-off command at the typical corner
(0.70 V) with the activity of the testbench's sustained workload. The top is
fed at 60 points a net on M9, a 50 um bump array (``[power]`` table of
``signoff/lsu_cluster.toml``), and the bank at its 17 M6 pin shapes a net.
The 3% limit of the specification is shared as 1.0% for the bank and 2.0%
for the top. The figures are listed below.

=========== ===== ============ ========= ============================== =====
Level       Net   Drop         Limit     Worst at                       Run
=========== ===== ============ ========= ============================== =====
lsu_bank    VDD   0.62%,       1.0%      ``u_payload1.u_macro``         R11
                  4.35 mV
lsu_bank    VSS   0.49%,       1.0%      ``hold5615``                   R11
                  3.45 mV
lsu_cluster VDD   11.1%,       2.0%      ``u_bank3``                    R12
                  77.8 mV
lsu_cluster VSS   11.7%,       2.0%      ``u_bank1``                    R12
                  81.9 mV
=========== ===== ============ ========= ============================== =====

The power of the sustained workload at TT is 39.65 mW a bank (run R11) and
332.4 mW for the cluster (run R12), with the SRAMs at the specification's
2.0, 1.2 and 0.8 mW a macro. Both are estimates, because the SRAM views are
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
same mean, 561.3 ps at SS and 352.3 ps at FF (run R12), or read the resolved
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
lsu_bank, sign-off, func            +12.8          +13.0           R11
lsu_cluster, sign-off, func         -7.7           -4.3            R12
                                    (2 endpoints)  (36 endpoints)
lsu_cluster top ports, func         -7.7 on        -1.0 on ``fl_``  R12
                                    ``is`` inputs  inputs at SS,
                                                   -4.1 at FF
Flat, func, through all banks       -39.2          -15.2           R12,
                                    (16 endpoints) (55 endpoints)  R11
Flat, shift                         +526.9         +5.6            R12,
                                                                   R11
=================================== ============== =============== =====

The worst slack of the paths from the inputs and to the outputs of each
top bus at SS is listed below (``make port-clocks-lsu_cluster``, run R12).

===== ====== ===== ============ ============
Bus   Side   Ports Setup (ps)   Hold (ps)
===== ====== ===== ============ ============
is    input  291   -7.7         56.6
tg    input  15    110.6        52.2
fl    input  523   92.0         -1.0
st    input  86    271.4        39.5
ahb   input  52    872.0        49.7
is    output 3     244.2        219.2
tg    output 147   34.2         188.6
wb    output 252   146.8        85.3
wk    output 54    312.5        66.1
fl    output 1     503.6        159.0
st    output 1     496.7        167.6
ahb   output 34    1,217.7      89.4
===== ====== ===== ============ ============

At FF the worst input setup slack is 240.5 ps and output 185.3 ps, and the
worst hold slack is -4.1 ps on the inputs and 31.2 ps on the outputs.

7 Scan
======

Scan uses muxed scan flops in shift mode, with ``scan_en`` high and both
clocks at 10 ns. Each chain holds flops of one clock domain. The top has 33
chains between ``scan_in[k]`` and ``scan_out[k]`` on the east edge. Chain
4b+i passes chain i of ``u_bank<b>``, and chain 32 holds the ``hclk``
flops. The chains are listed below (``make scan-shift``, runs R12 and R11).
Polarity inverted means that ``scan_out`` shows the complement of the bit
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
(runs R12 and R11).

8 Fixed latencies
=================

The cycle counts seen at the top's ports are listed below. They are
measured in every testbench run and equal the Ambergris-LSU bus plan,
section 4 (runs R11 and R12 sign-off, bench figures).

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

Neither level is signed off. The open items are listed below with their
figure, the run that measured it and the reason. The last three concern
the views alone, and every other item is also listed in ``signoff/pending``
or the README.

============================ ============================================ ===== ==========================================
Item                         Figure                                       Run   Reason
============================ ============================================ ===== ==========================================
Top setup and hold           setup -7.7 ps at SS (2 endpoints,            R12   the ECO stage that was to repair them
                             ``is1_base`` into lane 1); hold -4.3 ps at         stopped with DRT-1231, so the final stage
                             FF (36 endpoints, fill data)                       follows the route stage
Flat timing                  func setup -39.2 ps at SS (16 endpoints),    R12,  as above, with the bank clock pins of
                             hold -15.2 ps at FF (55 endpoints)           R11   section 4 off their targets
Top static drop              11.1% VDD, 11.7% VSS against 2.0%            R12   the banks' supply reaches their M6 pins
                                                                                only through the top's M7 straps, and
                                                                                the grid over the banks must be reworked
Port-register skew           70.0 ps against 62.5 ps at SS, 43 of 1,627   R12   padding delays leaves only, so leaves
                             port registers (lane 2 skid registers)             that come out late on routed wires
                                                                                stay late
Top slew                     71 pins over 320 ps at SS, worst 528 ps at   R12   the flow's repair does not see
                             clock-gate test enables                            ``scan_en``, which its constraints hold
                                                                                constant, and the ECO stage is out of
                                                                                the chain
Bank clock pins              ``u_bank4``, ``u_bank6``, ``u_bank7`` late   R12   as for the skew
                             by 26.3 to 63.6 ps against 15 ps
Bank port budgets            top part up to 1,031.4 ps at SS on ``al_``   R12   longer ``al_`` paths after routing and
                             against 875 ps; down to -18.1 ps at FF on          the late bank clock pins
                             ``rd_data0``
Bank routing                 2 end-of-line keepout markers (LEF58, M4)    R11   left by the router after 64 rounds; the
                             at the pins of ``u_payload1``                      sign-off DRC passes
Size limits                  locked planned cells 40,000 (bank) and       --    the locked limits misstate the
                             24,000 (top) against 20,000 and 12,000             specification
Tree hold buffers            4,156 inserted by the tree stage's hold      R12   repaired on placement estimates of a tree
                             repair                                             padded for global-route wires; how many
                                                                                answer skews that the routed wires lack
                                                                                was not measured
Mutants                      3 or 4 of the 30 drawn stay uncaught at      R11,  most change a bank output that the top
                             each level                                   R12   never reads, a late-pair merge that is
                                                                                allowed but not required, or a mask-0
                                                                                store, which the bank ignores
Lane priority test           an order check at the ports covers it        --    no bench traffic was found that starves a
                                                                                lane on the earlier RTL
Top clock-tree-path arcs     minimum above maximum at SS (section 2.2)    R12   written so by the timing model; the
                                                                                clock-to-output sums are consistent
SRAM layout                  empty cells in both GDS files                --    the kit's flow platform has no layout
                                                                                for its SRAM abstracts
Constraints                  source ``/opt/signoff/sdc.tcl``              --    external delays count from the measured
                                                                                mean clock arrival (section 6.2)
============================ ============================================ ===== ==========================================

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
``make port-clocks-lsu_cluster``, the figures of sections 4 and 6
``clock-targets``, ``budgets``,
``flat-timing``, ``scan-shift``
================================= ==================================================================

The tables of sections 3 to 5 are printed by ``scripts/handoff_pins.py``
and ``scripts/handoff_clock.py``, run by ``openroad -python`` with
``HANDOFF_ODB`` naming a routed database.
