.. ===========================================================================
.. README.rst: table of flow runs
.. ===========================================================================

==================
Ambergris-LSU runs
==================

Every run that decided something has a record in this folder. The table
below gives the last stage that each run reached and its main figures. Slack
is setup at the slow corner (SS) with 5% OCV and 35 ps uncertainty, on the
wires of the stage named, and hold is at the fast corner (FF). Area is the
standard-cell area without macros and taps. A dash marks a figure that the
stage does not give.

===== =========== ============ ======== ======== ======== ======== ===== ======== ======
Run   Level       Stage        WNS (ps) TNS (ps) Hold     Overflow DRC   Cells    Area
                                                 (ps)                             (um2)
===== =========== ============ ======== ======== ======== ======== ===== ======== ======
R01   lsu_bank    synthesis    --       --       --       --       --    20,006   2,611
R02   lsu_bank    placement    +71.9    0        -6.7     --       --    20,714   2,889
R02   lsu_cluster placement    +4.5     0        -8.4     --       --    26,647   3,783
===== =========== ============ ======== ======== ======== ======== ===== ======== ======

Hold is listed before any hold repair, which comes with the clock tree.

The records are R01 "Bank size against queue depth" and R02 "Both levels
through placement".
