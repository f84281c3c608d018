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

Both levels pass the sign-off command. Run R19 rebuilt both levels from an
empty build folder at commit ``f41d0f5``, with the flow files of commit
``1cd5e6e``. Its bank equals that of run R13 figure for figure, and the
bank's sign-off run of R19 ended SIGNOFF PASS with 29 checks passed at
commit ``a1157ec``, both with and without the command's release bars. The
same bank passed again with the release bars at the tag ``v1.0``. Run R20
takes the top of R19 after its fifth ECO round through a sixth round and
the final stage, on the R19 bank, with the flow files of commit
``3743a72``. The sixth round brings the bank clock pins to their latency
targets at both corners (R20 Bank clock pins at both corners, ECO round 6).
The sign-off run of the R20 top with the release bars ended SIGNOFF PASS
with 30 checks passed at commit ``37574f7``. Flat timing passes on R20. The
design is not signed off, because the project's own check of bank port
budgets fails on R20 (section 9). A figure in these notes names the run
that made it, and the tables are laid out so that a later run replaces rows
and nothing else. R20 left the bank as it was, so the bank's figures are
those of R19. Where a bank figure of run R13 was measured again on R19, the
two are equal, and the text says so. Where a top figure was not measured
again on R20, it keeps the label of its own run.

The hand-off set of section 2 is written by ``make handoff`` from the R19
bank and the R20 top. It holds 22 files, and the target stops without a
manifest unless the set passes its check.

The R20 top carries two faults of the register handshake that the RTL
mends (interface specification, sections 5.2 and 5.3): with ``hclk``
started only after the core reset, some power-up states hang every register
access, and a write cut by ``hresetn`` in its first data-phase cycle can
store the bus value of that cycle. No layout with the mended RTL has signed
off yet, so the set of section 2 still has both. Read from the RTL and not
simulated: the hang cannot happen while ``hclk`` runs for at least four of
its cycles before ``rst_n`` is released, and the cut write cannot happen
while ``hresetn`` is asserted only with no register write in its first
data-phase cycle. The RTL also mends a third fault, of the RTL of commit
``b2d4db4``: a power-up state of the slave could write a register that no
master wrote (section 5.3). The R20 RTL was not checked for it.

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
with that copy's parasitics. Its result for run R20 is in section 6.3.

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
the setup and hold values are scalars taken at its transition. A view
therefore does not follow the slew that its user delivers to an input.

The bank's views are also written from the bank's own constraints, so the
bank's late derate (1.05) is in every arc of every view, the fast one
included. A top timed through them derates the arcs once more, and at FF it
reads the bank's outputs late, by 10.9 ps at ``u_bank4/rd_data0[14]`` on run
R16. These two terms made the gap between sign-off and flat timing on run
R16 (R17 Flat timing's bank-edge terms in the top's ECO, sections 1 and 2).
The fourth to sixth ECO rounds of the top repair with them, and flat timing
passes on run R20 for that reason (section 6.3). The top's views are written
with the bank's views for the bank instances, so their arcs through a bank
pin rest on the same terms.

The views must be used with propagated clocks. Setup, hold and
clock-to-output arcs already count the insertion of the level's tree, so a
setup value can be negative, which means that data may arrive after the
clock edge at the pin because the registers behind the pin are clocked
later. The clock-tree-path values that the timing model writes are not the
clock insertion, and an integrator should take the insertion from section
4.1. The values for ``clk`` are listed below as written, run R13 for the
bank (R19's bank views give the same values) and run R20 for the top.

=========== ======== ========================== ==========================
Level       Corner   min clock tree path,       max clock tree path,
                     rise / fall (ps)           rise / fall (ps)
=========== ======== ========================== ==========================
lsu_bank    SS       155.3 / 172.1              202.5 / 216.6
lsu_bank    TT       116.9 / 124.1              153.8 / 160.7
lsu_bank    FF       94.6 / 97.7                126.0 / 131.7
lsu_cluster SS       325.5 / 361.5              575.2 / 641.0
lsu_cluster FF       217.5 / 229.6              404.6 / 440.5
=========== ======== ========================== ==========================

For ``hclk`` the top's views of run R20 give a minimum clock tree path of
61.2 / 67.9 ps (rise / fall) and a maximum of 77.1 / 83.8 ps at SS, and
37.8 / 39.0 ps and 51.4 / 53.1 ps at FF.

The bank's views (run R13, and R19's the same) have 504 port bits, 295
setup and 295 hold arcs and 207 clock-to-output arcs, as
``handoff_check.py`` counts them. Every output has clock-to-output arcs.
The inputs without arcs are the clock and ``scan_en``, which is held at 0
when the views are written. The top's views of run R20 have 1,530 port
bits, 938 setup and 936 hold arcs and 525 clock-to-output arcs, as R19's
did, and every output has clock-to-output arcs. The top
never reads 64 of its inputs (``ahb_addr[1:0]``, ``ahb_trans[0]``,
``ahb_wdata[31:19]`` and ``isN_base[63:48]``), so a view of the top has no
arcs on them, nor on ``scan_en`` and the two clocks. ``rst_n`` and
``hresetn`` are constrained by a 1,250 ps maximum delay alone, so they get
setup arcs only. The scan inputs are timed at the functional clock, and
shift mode is not modelled by either level's views.

2.3 Layout
----------

The three SRAMs (``fakeram_256x64``, ``fakeregfile_128x64``,
``fakeregfile_32x46``) are abstracts of the kit's flow platform without
layout, and their cells are empty in both GDS files. The real macros must be
merged at integration under those cell names. Their timing and power views
are typical only, so every SRAM figure is an estimate.

The final stage merges the bank's GDS into the top's by cell name. The
standard cells and via cells that both levels use are then held twice in
the top's GDS, each shape drawn twice on itself. The geometry is unchanged,
and ``handoff_check.py`` compares geometry, not shape counts. It counts 194
such cells in the top's GDS of run R20, as of R19, and it finds that none of the 207
cells of ``lsu_bank`` in that GDS differs in geometry from the bank's own
GDS. The sign-off run of R20 found no cell that differs between the top's
GDS and its database.

3 Pins
======

3.1 Top
-------

Every signal pin of the top lies on the die edge. The pins are listed below
by group, edge and layer, as measured on the routed database of run R20
(section 10). Spans are die coordinates along the edge, x for north and
south and y for west and east, from the lower left corner of the die. N is
the lane, 0 to 2.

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
south edge, and the store pins lie at its middle, around the channel
between columns 1 and 2 (x = 306.018 to 317.952 um). West and east pins lie
within the spine (y = 97.320 to 152.400 um).

3.2 Bank
--------

Every signal pin of the bank lies on its north edge, on M5, which faces the
spine in both orientations. The groups are listed below in the bank's own
coordinates, as measured on the routed database of run R13. The routed
database of run R19 gives the same table.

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

The supply pins are listed below (run R20 for the top and run R13 for the
bank, whose R19 database gives the same pins).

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
target is taken. The tree stage of run R15 placed these tree buffers 105.7
to 326.1 um from the pins, the farthest for ``u_bank6`` and ``u_bank7`` at
the east end of the spine. R19's tree stage, which R20 keeps, gives R15's
figures in the run table, but these distances were not measured again on
R19 or R20. Each bank builds its own tree from its clock pin, which sits at
the middle of its pin edge. The top's tree is balanced against the bank's
own insertion, so that bank and top port registers are clocked together
(Ambergris-LSU design plan, section 7).

In the final netlist of run R20 each pin has two to four taps and
repeaters, and one or two padding buffers lie between the buffer beside the
pin and the pin of every bank except ``u_bank4`` and ``u_bank6``. The second
of them in front of ``u_bank5`` and ``u_bank7`` was added by the clock step
of the first ECO round. The second in front of ``u_bank2`` (a BUFx16f) and
``u_bank3`` (a BUFx24) was added by the sixth ECO round, because both pins
were early at FF. ``u_bank6`` was late at both corners, and the sixth round
upsized three of the four repeaters on its feed (``clkbank_u_bank6_hop1``
to ``_hop3``) from BUFx12 to BUFx16f (R20 Bank clock pins at both corners,
ECO round 6, sections 1 and 3).

On run R16 the clock step of the first ECO round, working on the routed
wires of run R15, took 46 padding buffers out of the top's tree, added 342
and gave far registers 5 twin leaf buffers (R16 Top ECO stage on extracted
wires, the bank view, section 3). The final netlist of run R20 holds the
342 padding buffers of that step too. The 428 routed leaves of R16 have an
insertion of 556.6 to 623.6 ps at SS (``make clock-leaves``). That target
was not run on R19 or R20, so the leaf figures were not measured again.
Sign-off of R20 reads a port-register skew of 34.5 ps at SS, 46.1 ps at TT
and 54.0 ps at FF against 62.5 ps, and a worst clock-pin slew of 33.4 ps at
TT against 60 ps.

The insertion from the ``clk`` pin to the port registers is listed below, at
each corner, as the midpoint of the early and late arrival at a register's
clock pin (``make port-clocks-lsu_cluster`` and ``port-clocks-lsu_bank``,
run R20 for the top and run R13 for the bank, equal on R19). A bank's
figures count from its own clock pin. This is the latency that a core tree
must allow for at the cluster's clock pin.

=========== ======== ========= ======= ========= ========= ==========
Level       Corner   Registers Count   Min (ps)  Mean (ps) Max (ps)
=========== ======== ========= ======= ========= ========= ==========
lsu_cluster SS       port      1,598   535.7     552.9     585.8
lsu_cluster SS       all       4,126   523.5     551.3     585.8
lsu_cluster FF       port      1,598   328.6     355.8     405.9
lsu_cluster FF       all       4,126   326.5     351.9     405.9
lsu_bank    SS       port      420     184.9     194.4     220.1
lsu_bank    FF       port      420     106.9     114.9     132.3
=========== ======== ========= ======= ========= ========= ==========

Each bank clock pin has a latency target equal to the top port registers'
mean insertion less the bank port registers' mean insertion, 358.5 ps at SS
and 240.9 ps at FF in run R20, with a tolerance of 15 ps (Ambergris-LSU bank
port budgets, section 4). The arrivals on the routed top of run R20 are
listed below (``make clock-targets``). Every pin is within the tolerance at
both corners, with small margins. ``u_bank3`` is 1.2 ps inside it at SS and
``u_bank4`` 1.2 ps inside it at FF. A padding buffer adds about 1.8 times as
much delay at SS as at FF, so the window in which both corners of
``u_bank2`` and ``u_bank3`` fit is only a few ps wide (R20 Bank clock pins
at both corners, ECO round 6, section 3).

========= ============ ============ ============ ============
Instance  Pin at SS    Error at SS  Pin at FF    Error at FF
          (ps)         (ps)         (ps)         (ps)
========= ============ ============ ============ ============
u_bank0   368.5        +10.0        239.6        -1.3
u_bank1   367.7        +9.2         240.2        -0.7
u_bank2   370.7        +12.2        229.1        -11.8
u_bank3   372.3        +13.8        229.6        -11.3
u_bank4   347.8        -10.7        227.1        -13.8
u_bank5   365.6        +7.1         235.0        -5.9
u_bank6   361.5        +3.0         253.4        +12.5
u_bank7   362.7        +4.2         233.9        -7.0
========= ============ ============ ============ ============

The trees' cells are listed below, counted from each clock port on the
routed databases (run R20 for the top and run R13 for the bank, whose R19
database gives the same counts, section 10). Dummy loads are the tree
builder's balancing cells without an output. Stages counts the nets from the
clock port to the deepest sink.

=========== ====== ================================ ====== ====== ============ ======
Level       Clock  Buffers                          Gates  Dummy  Sinks        Stages
                                                           loads
=========== ====== ================================ ====== ====== ============ ======
lsu_cluster clk    1,761 (1,744 BUFx12, 2 BUFx12f,  32     348    4,126        20
                   13 BUFx16f, 1 BUFx24, 1 BUFx6f)  ICGx1         registers,
                                                                  8 bank pins
lsu_cluster hclk   9 BUFx12                         0      7      90 registers 3
lsu_bank    clk    288 BUFx12                       0      212    2,781        6
                                                                  registers,
                                                                  10 SRAM pins
=========== ====== ================================ ====== ====== ============ ======

Most of the top's buffers, 1,176 in run R20, are padding buffers in front of
early leaves and early bank pins (Ambergris-LSU design plan, section 7). The
routed clock wire by layer is listed below (run R20 for the top and run R13
for the bank, equal on R19).

=========== ====== ========= ========= ========= ========= ========= ======= ==========
Level       Clock  M2 (um)   M3 (um)   M4 (um)   M5 (um)   M6 (um)   M7 (um) Total (um)
=========== ====== ========= ========= ========= ========= ========= ======= ==========
lsu_cluster clk    5,004.7   3,602.1   7,549.5   3,713.0   1,172.8   153.1   21,195.2
lsu_cluster hclk   97.5      44.8      131.7     13.9      2.2       0       290.2
lsu_bank    clk    1,986.9   1,644.6   860.5     892.0     107.7     --      5,491.7
=========== ====== ========= ========= ========= ========= ========= ======= ==========

4.2 Fabric clock
----------------

``hclk`` enters on the east edge at y = 134.480 um and clocks only the
AHB-Lite slave, 90 registers, with an insertion of 82.2 to 94.2 ps at SS
and 46.3 to 57.7 ps at FF (run R20). It is asynchronous to ``clk``. Every
path between the two clocks is a handshake into a two-flop synchronizer or
data held stable across it, bounded to 1,250 ps without hold
(Ambergris-LSU interface specification, section 5.3).

5 Supply
========

Each level has its own grid. The straps of the routed databases are listed
below (run R20 for the top and run R13 for the bank, section 10). The
script's output on the R20 top and the R19 bank agrees with every count,
width and pitch of the table that it prints. The split of the top's M7
straps over the banks (run R16) and of the bank's M5 straps between core
and SRAMs (run R13) was not measured again on R19 or R20. Widths and
pitches are the same for VDD and VSS, which alternate. Both levels also hold
short M3 pieces of 0.034 um at the rail pitch, 0.09 um long on average.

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
the top's run R20 are listed below. The bank's sign-off of run R19 gives the
same drops at the same cells.

=========== ===== ============ ========= ============================== =====
Level       Net   Drop         Limit     Worst at                       Run
=========== ===== ============ ========= ============================== =====
lsu_bank    VDD   0.62%,       1.0%      ``u_payload0.u_macro``         R13
                  4.35 mV
lsu_bank    VSS   0.59%,       1.0%      ``clkbuf_leaf_230_clk``        R13
                  4.13 mV
lsu_cluster VDD   1.93%,       2.0%      ``u_bank2`` supply pin at      R20
                  13.5 mV                (233.6, 196.1) um
lsu_cluster VSS   1.76%,       2.0%      ``u_bank1`` supply pin at      R20
                  12.3 mV                (76.8, 53.3) um
=========== ===== ============ ========= ============================== =====

The top's sign-off of run R20 counts each bank with the power of the
bank's own sign-off run, so its drop is worst at the bank supply pins. The
two levels add up to 2.55% on VDD and 2.35% on VSS against the 3%
(``make ir-split`` on the R19 bank's sign-off report at the tag ``v1.0`` and
the R20 top's).

The power of the sustained workload at TT is 39.62 mW a bank (run R13,
and the same on R19). The top's sign-off reads 333.6 mW for the cluster
(run R20), of which 317.0 mW are the eight banks and 16.6 mW the top's own
cells. The SRAMs are counted at the specification's 2.0, 1.2 and 0.8 mW a
macro. Both figures are estimates, because the SRAM views are typical only
and the activity comes from a simulation without cell delays.

6 Timing at the boundary
========================

6.1 Corners and modes
---------------------

Both levels are timed by the sign-off command in two modes at three
corners, each with 5% OCV on cells and wires, 35 ps of setup and 10 ps of
hold uncertainty. One extraction serves all three corners, because the kit
has one set of RC rules, so each level has one SPEF. The corners and modes
are listed below.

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
same mean, 551.3 ps at SS and 351.9 ps at FF (run R20), or read the resolved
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
lsu_bank, sign-off, func            +46.2          +12.0           R13,
                                                                   R19
lsu_cluster, sign-off, func         +20.1          +9.4            R20
lsu_cluster top ports, func         +20.1 on       +12.7 on        R20
                                    ``is`` inputs  ``ahb`` inputs
Flat, func, through all banks       +14.5          +2.9            R20
Flat, shift                         +476.3         +2.9            R20
=================================== ============== =============== =====

The sign-off rows time the top through the bank's Liberty views. The top's
worst setup path in sign-off runs from the input ``is2_valid`` to the enable
of lane 2's issue clock gate (``g_lane[2].u_lane.u_issue_gate.u_cell/ENA``).
Its worst hold path at FF runs from ``u_slot_control.dst_history[14]`` to
the scan input of ``g_lane[0].u_lane.skid_load[63]``, in both modes. The
final stage's own report, on the flow's extraction, reads +16.1 ps of setup
at SS and +9.4 ps of hold at FF (run R20). The flat rows time the top of
run R20 through every copy of its bank (``make flat-timing``), and every
session passes. The worst flat setup path runs from
``u_steer.credit_one[5]`` into ``u_bank6/al_valid_q[1]``, and the worst
flat hold path, the same in both modes, from
``u_bank4/u_result.rd_data0[51]`` into ``u_return.wb_data[179]``. Flat
timing reads less slack than sign-off at the bank pins because the bank's
views leave out the slew at an input and derate the bank's outputs late at
FF (section 2.2). The fourth to sixth ECO rounds repair with those terms,
so flat timing passes on R20, where run R16 read -61.6 ps of setup and
-4.0 ps of hold (R17 Flat timing's bank-edge terms in the top's ECO,
section 5).

The worst slack of the paths from the inputs and to the outputs of each top
bus at SS is listed below (``make port-clocks-lsu_cluster``, run R20).

===== ====== ===== ============ ============
Bus   Side   Ports Setup (ps)   Hold (ps)
===== ====== ===== ============ ============
is    input  291   20.1         71.9
tg    input  15    40.2         77.3
fl    input  523   51.0         53.9
st    input  86    232.2        34.6
ahb   input  52    953.4        35.1
is    output 3     254.2        246.1
tg    output 147   42.2         173.6
wb    output 252   160.0        84.9
wk    output 54    330.3        89.4
fl    output 1     503.8        159.8
st    output 1     436.9        207.5
ahb   output 34    1,210.4      90.5
===== ====== ===== ============ ============

At FF the worst input setup slack is 224.1 ps and the worst output setup
slack 185.0 ps (both ``tg``), and the worst hold slack is 12.7 ps on the
inputs and 42.4 ps on the outputs (both ``ahb``), all in run R20.

7 Scan
======

Scan uses muxed scan flops in shift mode, with ``scan_en`` high and both
clocks at 10 ns. Each chain holds flops of one clock domain. The top has 33
chains between ``scan_in[k]`` and ``scan_out[k]`` on the east edge. Chain
4b+i passes chain i of ``u_bank<b>``, and chain 32 holds the ``hclk`` flops.
The chains are listed below (``make scan-shift`` on run R20, with the R19
bank, whose chains equal those of run R13). Polarity inverted means that
``scan_out`` shows the complement of the bit shifted in.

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
(run R20).

8 Fixed latencies
=================

The cycle counts seen at the top's ports are listed below. They are
measured in every testbench run and equal the Ambergris-LSU bus plan,
section 5 (bench figures of the sign-off run of top R20).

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

Both levels pass the sign-off command, and the items listed below remain
open, each with its figure, the run that measured it and the reason. The
design is not signed off until the first is closed. It is also listed in
``signoff/pending`` and in R20 Bank clock pins at both corners, ECO round
6, section 4. The bank clock pins, which missed their latency targets on
R19, are within the tolerance at both corners on R20 (section 4.1).

============================ ============================================ ===== ==========================================
Item                         Figure                                       Run   Reason
============================ ============================================ ===== ==========================================
Bank port budgets            top part over 875 ps at SS on ``al_`` in all R20   the present bank leaves one ``al_`` top
                             eight contexts (up to 970.1 ps at                  part of about 973 ps at most, since its
                             ``u_bank7/al_line[11]``), on ``el_valid``          worst ``al_`` input keeps 98.2 ps behind
                             (971.4 ps at ``u_bank5``) and on                   a 138.8 ps hold buffer (bank port
                             ``rt_lane0[1]`` (906.8 ps at ``u_bank0``),         budgets, section 5.4). Every such pin
                             and under 0 ps at FF in four contexts, down        keeps positive slack through the bank's
                             to -20.9 ps at ``u_bank5/rd_data1[5]``             view, and flat timing passes
                             (Ambergris-LSU bank port budgets, section
                             5.3)
Bank views                   the bank's late derate in every arc, the     R16   the views are timing models written from
                             fast view included, and one setup and hold         the bank's constraints, with one value for
                             value for each input, taken at a BUFx4's           each check. Flat timing passes on R20 only
                             slew. At FF the top reads                          because the top's fourth to sixth ECO
                             ``u_bank4/rd_data0[14]`` 10.9 ps late. At          rounds repair with the flat terms
                             the 155 inputs with less than 120 ps of
                             setup slack in the view, flat timing reads
                             16 to 89 ps less (section 2.2)
Uncaught mutants             at the top 28 of 30 caught, one more proved  R20,  read from the RTL and not proved. 25 needs
                             equivalent, and 19 of 20 in control logic    R19   two grants after a missed on-time pick,
                             (survivors 25 and 30 in the queues of              which the pair grant rules out, and 30
                             ``u_bank5`` and ``u_bank1``, 92 in the write       gives the right slot value where the slot
                             station). At the bank 30 of 30 and 19 of 20        is read. 92 takes a store with an all-zero
                             in control logic with the bank bench               mask as valid, which sets no store flag in
                             (survivor 97), and 28 of 30 by the cluster         the bank. 97 changes the error log only
                             bench alone                                        while ``el_valid`` is low, which the
                                                                                interface specification leaves undefined
Cells not to use in the ECO  73 scan flops at drive x2 to x4 (``SDFHx2``  R20   ``flow/lib/eco.tcl`` loads the routed
                             to ``SDFHx4``) in the top's final netlist,         database without that list, so the first
                             which the flow's list of cells not to use          three ECO rounds can pick any cell.
                             bars                                               Sign-off passes with them, and rounds 4
                                                                                to 6 set the list themselves
Lane priority order          design review item P2, checked by the order  --    no testbench traffic was found that
                             rule at the ports, not by a stream that            starves a lane on the RTL before the fix
                             starves a lane
SRAM layout                  empty cells in both GDS files                --    the kit's flow platform has no layout for
                                                                                its SRAM abstracts
Constraints                  source ``/opt/signoff/sdc.tcl``              --    external delays count from the measured
                                                                                mean clock arrival (section 6.2)
============================ ============================================ ===== ==========================================

The top's 6,360 hold buffers (run R20, as on R19) are most of its growth
after placement. The sign-off run of the R20 top passed its levels check
with the bank's sign-off report at the tag ``v1.0``, which judged the R19
bank. Two open items of the flow itself, the router time of the ECO rounds
and a comment in the top's settings that still describes the bank-pin rule
before run R14, change no view and are not listed here.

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
``make final-lsu_cluster``        routed top on the bank's views through its six ECO rounds
                                  (``eco``, ``eco2`` to ``eco6``), with the bank's GDS merged.
                                  ``eco6`` first runs ``make port-clocks-lsu_cluster`` and
                                  ``port-clocks-lsu_bank`` on the fifth round's database and
                                  extraction, into its work folder
                                  (``build/flow/lsu_cluster/eco6/clocks``)
``make handoff``                  the top's LEF and Liberty at SS and FF (``build/handoff_views``),
                                  then the set in ``build/handoff`` with its check and manifest
``make handoff-bad``              the check and the manifest on a damaged copy of the set, which
                                  must fail on each damage
``make signoff``                  both levels and the sign-off command with the project's checks
``make port-clocks-lsu_cluster``, the figures of sections 4 to 7
``port-clocks-lsu_bank``,
``clock-targets``, ``budgets``,
``flat-timing``, ``ir-split``,
``scan-shift``, ``clock-leaves``
``make bus-routes``               the tables of the Ambergris-LSU bus plan, section 4
================================= ==================================================================

The tables of sections 3 to 5 are printed by ``scripts/handoff_pins.py``
and ``scripts/handoff_clock.py``, run by ``openroad -python`` with
``HANDOFF_ODB`` naming a routed database, and ``HANDOFF_CLOCK`` naming the
clock port of ``handoff_clock.py`` (``clk`` by default). They were run on
the top's ``6_final.odb`` of run R20 and on the bank's of run R19, and on
the bank their output repeats every figure of run R13 that they print.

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
``build/flow/lsu_bank/abstract``. The set of run R20 is written in R20's
own build folder, which holds the R19 bank, without copies.
