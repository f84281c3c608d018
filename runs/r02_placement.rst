.. ===========================================================================
.. r02_placement.rst: both levels through placement
.. ===========================================================================

====================================
R02 Both levels through placement
====================================

1 Runs
======

Both levels were taken from the RTL of commit b3730f3 (``QUEUE_ENTRIES`` 26)
through synthesis, floorplan, power grid, scan and placement with the flow of
this repository on ORFS, six threads. The top level reads the bank through a
LEF and Liberty abstract written from the placed bank at its slow, typical and
fast corners. The abstract has ideal clocks and estimated wires, so every top
figure below is an estimate. The commands were::

   make place check-floorplan check-vt check-floorplan-bad images ci-place NUM_CORES=6

The sequence took 24 minutes, both levels from synthesis on.

2 Results
=========

The figures of each stage are listed below, from ``build/flow/BLOCK/reports``.
Slack is setup at the slow corner with OCV and uncertainty, from estimated
wires after global placement. Cells exclude taps and macros. Utilization
counts cells, taps and macros over the core.

=========== ========= ====== ==== ===== ======== ======== ====== ====== ======
Level       Stage     Cells  Util SLVT  WNS (ps) TNS (ps) Hold   Time   Memory
                             (%)  (%)                     (ps)   (s)    (MB)
=========== ========= ====== ==== ===== ======== ======== ====== ====== ======
lsu_bank    synth     20,006 --   19.9  +135.1   0        --     74     713
lsu_bank    floorplan 20,142 50.5 19.7  +120.2   0        --     66     786
lsu_bank    gplace    20,704 51.0 11.6  -12.0    -12.0    --     162    1,042
lsu_bank    place     20,714 51.0 11.6  +71.9    0        +3.9   63     896
lsu_cluster synth     23,430 --   20.0  +216.5   0        --     77     726
lsu_cluster floorplan 23,467 72.9 20.0  +214.5   0        --     70     825
lsu_cluster gplace    26,388 73.1 12.9  -772.6   -10,789  --     517    1,589
lsu_cluster place     26,647 73.1 12.7  +4.5     0        -3.0   87     1,140
=========== ========= ====== ==== ===== ======== ======== ====== ====== ======

The target of a placed setup slack no worse than -62 ps at SS is met at both
levels. Hold is shown only after placement and is not repaired before the
clock tree. The top's utilization counts the eight banks as macros.

The worst top-level paths are listed below.

===== ====== ====================================== ==========================
Slack Levels Start                                  End
(ps)
===== ====== ====================================== ==========================
+4.5  8      ``g_lane[2].u_lane.skid_load[35]``     ``scan_out[4]``
+28.5 6      ``u_slot_control.dst_history[129]``    ``scan_out[12]``
+50.3 3      ``g_lane[0].u_lane.tg_va[3]``          ``tg0_va[3]``
+52.5 13     ``u_steer.g_bank[7].u_buffer.head``    ``u_bank1/al_payload1[21]``
+66.1 15     ``u_steer.g_bank[7].u_buffer.head``    ``u_bank7/al_payload0[2]``
===== ====== ====================================== ==========================

The scan output paths are the last flop of a chain in its column strip and
the chain's port on the east edge, up to 480 um away, timed in functional mode
against the 625 ps output budget. The allocation paths run from a conflict
buffer through steering to the farthest bank, 1,070 ps of arrival. In the
bank the worst paths (+71.9 ps) run from ``st_valid``, 875 ps into the cycle,
to the enables of the store operand registers.

3 Floorplan
===========

The bank outline follows the plan's rule, from 2,611 um2 of synthesized cells.
The figures are listed below.

=============================== ================
Item                            Value
=============================== ================
Cells times 1.15                3,003 um2
Taps (estimate)                 68 um2
Macros                          3,294 um2
Core at 52%                     136.782 x 89.640 um
Die                             137.862 x 90.180 um
Top outline                     595.458 x 238.680 um (2.49:1)
Channels, spine                 12.0 um, 50.2 um
=============================== ================

The die is shaped so that four columns, three channels of 12 um, a spine of
50 um and margins of 4 um give the top its ratio of 2.5. The core sits one
row and ten sites inside the die. The floorplan check passed at both levels:
utilization 51.0% in the bank, no cell or macro within the 1 um keep-outs,
every pin on its edge, pins of every SRAM facing a channel of at least 6 um,
the north row mirrored, 4 bank chains of 695 and 696 flops and 33 top chains
of 87 to 824 flops, and pins on the allowed layers.

4 Faults met on the way
=======================

With the core on the die edge, pdngen removed the vias of the outer rails
(PDN-0195) and left M1 and M2 rail pieces along the bottom edge unconnected
(PSM-0069 in the CI check), and it made M1 and M2 pins where the rails met the
die edge. The one-row, ten-site inset removed both.

Buffers added by global placement and the SRAM delay cells had no supply
connections until ORFS's final stage, which the CI check reported as about
4,000 unconnected supply pins. The flow now connects supplies after global and
detailed placement, and before it marks the delay cells untouchable.

``insert_buffer`` crashed (signal 11 in ``dbBlock::makeNewInstName``) when it
put the delay cells on the SRAM inputs, so they are inserted by ODB edits.

Yosys-slang passed the bank's generate index ``k`` to the black-boxed bank
as a parameter, which the Liberty cell does not have. The top is synthesized
without the bank RTL and knows the bank by its Liberty view alone.

5 Not run
=========

Clock tree, routing, hold repair and sign-off timing were not run. The bank
views carry ideal clocks, so the top figures hold only until the bank's tree
is built. The spine regions were left to the timing-driven placer: register
centroids put the lanes at x = 131 um, slot control and return at 211 and
317 um, the fill and store stations at 326 um and the AHB slave and registers
at 539 to 584 um, without fences.
