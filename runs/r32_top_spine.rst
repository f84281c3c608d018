.. ===========================================================================
.. r32_top_spine.rst: both levels rebuilt, the top's placement kept in the spine
.. ===========================================================================

==========================================================================
R32 Both levels rebuilt, with the top's global placement kept in the spine
==========================================================================

Run R32 rebuilds both levels from an empty build folder on a new machine,
where the databases of runs R25 to R31 were not available. The RTL is
that of commit ``8aed886`` (the power-up mend of the register handshake).
The bank's flow is R25's; the top's is R31's with one change (commit
``c852636``): global placement sees the strips and channels closed
(section 2).

1 Bank
======

The bank, rebuilt from synthesis on six threads (about 55 minutes to its
views), repeats R25's final stage report in every figure but run time and
memory: 22,325 cells, 3,079.6 um2 of cell area, 52.9% utilization,
+13.0 ps of setup at SS and +9.5 ps of hold at FF, no marker.

The sign-off command ended SIGNOFF PASS on it (``signoff run
signoff/lsu_bank.toml -j 4``, commit ``c852636``), with 29 checks passed
and frozen, antenna, rebuilt, levels and faults not applicable (the
release bars were not asked for). Its figures: setup +13.0 ps, hold
+9.5 ps, 12,566 timed endpoints, 243,090 um of wire, 39.6 mW.

2 The top's placement kept in the spine
=======================================

The design plan puts the top logic in the spine; the north and south
strips and the channels between the bank columns serve the port wires.
Left free, global placement pulled the lanes' issue and skid registers,
about 190 registers of the slot control and 136 of the return path into
the north strip, towards their ports, together with about 1,400 gates
(a probe on views of the placed bank, described below). The lanes' address
adders and the match logic of ``u_steer`` that reads them then lay on
both sides of the north bank row, and after R31's first ECO round the
worst match path crossed the row three times (R27 to R31 record,
section 5).

Commit ``c852636`` puts a hard placement blockage over every row outside
the spine while the two global placements run: from the core's south
edge to the top of the south bank row and from the bottom of the north
bank row to the core's north edge, over the whole width
(flow/lsu_cluster/strips.tcl, PRE_GLOBAL_PLACE_SKIP_IO_TCL). The
blockages are taken out at the start of the post-placement hook
(flow/lsu_cluster/strips_remove.tcl, from place.tcl), so that the later
stages may put buffers in the strips. The removal stops the flow unless
it finds exactly the two blockages; run on the floorplan database, which
has none, it stopped with FLW-0973 as it should.

The probe placed the top twice from one synthesis and floorplan, on
views of the placed bank (four threads, in a work folder outside the
build), with and without the blockages. It counted the cells in the
fan-in cones of the twelve match registers of ``u_steer`` (back to the
first register or clock gate) by the band that they lie in:

====================================== =========== ===========
Figure                                 Free        Blocked
====================================== =========== ===========
Cone cells in the spine                1,918       2,475
Cone cells in the north strip          672         0
Cone edges across a bank row           275         0
Setup at SS after placement (ps)       -11.6       +8.7
====================================== =========== ===========

The same count on R32's own placement (routed bank's views) finds 2,493
cone cells, all in the spine, and no edge across a bank row. After
legalization 80 registers (72 of the slot control, 8 of the return path)
and about 300 gates lie in the channels and strips, where global
placement's last overflow left them.

.. figure:: ../doc/images/lsu_cluster_r32_place.png

   The R32 top after placement (flow/lib/image.tcl on 3_place.odb): the
   logic in the spine, most of it between x = 150 and 350 um, the strips
   and channels nearly empty.

Taking the probe further was not useful: its tree stage stopped with
RSZ-0060 after 8,214 hold buffers, since views of the placed bank have
ideal clocks and the hold figures at the bank pins are not those of the
routed bank.

3 Top stages
============

======================= ======== ========= ======== ======== ======== ======= =======
Stage                   Setup    Setup TNS Hold     Cells    Area     Markers Run
                        (ps)     (ps)      (ps)              (um2)            time
======================= ======== ========= ======== ======== ======== ======= =======
placement               -26.7    -457      -7.2     29,754   4,206    --      --
clock tree              +28.3    0         -11.9    34,906   4,864    --      15 min
global route            -181.4   -22,149   -32.9    34,906   4,864    --      19 min
route                   -463.5   -87,005   -62.6    34,906   4,864    0       81 min
ECO round 1             -103.2   -103      -18.8    35,406   4,953    0       74 min
ECO round 2             -1.0     -1        -7.2     35,799   5,062    0       79 min
======================= ======== ========= ======== ======== ======== ======= =======

Setup is at SS and hold at FF, from the stage reports (flow/lib/report.tcl).
Against R27's tree (+19.4 / -0.2 ps, 35,566 cells, 4,974 um2, 4,360 hold
buffers) the R32 tree stage put 3,763 hold buffers.

The global route had no overflow. Its worst setup paths are all input
paths of the issue ports (``is0_`` and ``is1_`` into the lanes' issue
registers, -181.4 ps down): a delay cell of the tree stage's hold repair
sits at the port and drives the wire across the north bank row (an
HB4xp67 into 44.4 fF, 1,039 ps of slew, 496 ps), since the port buffer
now lies near its register in the spine. The worst register-to-register
paths end at the allocation pins of ``u_bank7`` and ``u_bank1``
(-33.7 ps); no path inside the top's logic misses at this stage (a probe
on the stage's database with its global-route estimates, two threads).

A probe on the stage's database (two threads, outside the build) moved
each delay cell whose nearest load lay more than 30 um away to the centre
of its loads, legalized the moved cells with every other cell locked,
and routed their nets again with the incremental global router: 667
cells moved, from up to 98.1 um away, and on the global-route estimates
setup at SS went from -181.4 to -33.7 ps (TNS from -22,149 to -505 ps),
with the allocation paths into ``u_bank7`` and ``u_bank1`` now worst;
hold at FF stayed at -32.9 ps, at one slot-history register. From commit
``4f1a087`` every ECO round of the top makes this move first
(flow/lsu_cluster/eco_delay_move.tcl, ECO_DELAY_MOVE_DISTANCE of 30 um).
R32's make was stopped once its route stage had ended and started again,
so that its ECO rounds read the flow of that commit.

The route stage (ten threads) went from 21,488 violations after its first
iteration to 4,997, 4,060, 231, 12, 7, 7 and none after its eighth, in
81 minutes against R30's 57: the spine between x = 150 and 350 um is
denser now. Extracted, it reads -463.5 ps of setup at SS (TNS
-87,005 ps), all on the same input paths of ``is0_`` and ``is1_``, and
-62.6 ps of hold at FF, from ``dst_history[153]`` to ``dst_history[161]``
of the slot control: those registers are among the 31 that legalization
left in the north strip, and their leaf is fed from the spine across the
north bank row through a BUFx16f at the strip (125.6 ps), as in the open
item on the north strip's clock feed.

ECO round 1 (fourteen threads) first moved the 667 delay cells, as in the
probe, from up to 98.1 um away. Its clock step padded early leaves to a
target of 550.6 ps at SS (366 padding buffers added, one taken out, six
changes bounded by setup, five leaves split). On placement estimates its
slew repair found 724 violations (587 cells resized, 27 buffers on 723
nets). Its hook's global route then read -56.7 ps of setup at SS and
-61.8 ps of hold at FF, and the timing repair resized 42 cells for 17
setup endpoints (to +10.1 ps) and put in 19 delay cells for 103 hold
endpoints (+10.0 ps). It touched 2,331 nets and routed every net afresh:
22,603 violations after the first iteration, then 5,408, 4,222, 236, 5, 1,
1 and none after the eighth.

Routed and extracted, the round reads -103.2 ps of setup at SS on one
endpoint (TNS -103.2 ps; R31's first round: -135.4 ps and -433 ps, R30's:
-151.2 ps and -1,056 ps) and -18.8 ps of hold at FF. Every other setup
endpoint has at least +7.6 ps; the allocation paths into ``u_bank7`` and
``u_bank1`` follow at +7.6 to +20 ps. The one miss is the wakeup output
``wk1_dst[3]`` from ``u_return.wk_dst[11]``, through two delay cells of
the hold repair on an output path, the second an HB4xp67 into 15.5 fF
with 363 ps of slew (276 ps). The hold misses are the slot-control
registers of the north strip (``is2_dst[1]`` into ``dst_history[113]``,
-18.8 ps; ``dst_history[152]``, -11.7 ps), whose leaves come at 645 to
654 ps at SS against a target of 550.6 ps, and two fill registers (-6.0
and -1.9 ps).

.. figure:: ../doc/images/lsu_cluster_r32_eco1.png

   The R32 top after its first ECO round (flow/lib/image.tcl on the
   round's 5_route.odb, supply nets hidden): the logic and its wiring in
   the spine, the north-south wires in the channels between the bank
   columns, and the port wires in the strips.

ECO round 2 moved six delay cells (from up to 62.3 um away) and copied
no clock-gate enable logic. Its slew step gave strong drivers to the 400
nets with pins over the limit (206 drivers resized, 194 buffers added),
and its slew repair on placement estimates then found 53 violations. Its
hook's global route read +7.6 ps of setup at SS and -72.1 ps of hold at
FF before the timing repair, which resized one cell for three setup
endpoints (+10.5 ps) and mended 217 hold endpoints (+8.8 ps). It touched
1,049 nets and routed every net afresh: 28,059 violations after the first
iteration, 5,615, 4,092, 217, 34 and then one or a few until none after
the 52nd iteration.

Routed and extracted it reads -1.0 ps of setup at SS on one endpoint,
the enable of a clock gate in ``u_steer``'s conflict buffer of bank 4
(from the head register of bank 5's, 28 levels), and -7.2 ps of hold at
FF on one fill input (``fl_data[270]`` into ``fill_data[270]``); every
other endpoint has at least +8.5 ps of hold and +10.1 ps of setup, and
``wk1_dst[3]`` now reads +16.2 ps. The third round started at once on
this database and was running when this record was written.
