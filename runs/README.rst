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
R03   lsu_bank    clock tree   +3.3     0        +15.0    --       --    22,337   3,089
R03   lsu_bank    global route +1.7     0        +15.0    0        --    22,424   3,096
R03   lsu_bank    final        -77.5    -1,638   +9.6     0        0     22,424   3,096
R06   lsu_bank    global route +79.7    0        +15.0    0        --    22,190   3,078
R06   lsu_bank    final        +20.7    0        +12.7    0        0     22,190   3,078
R10   lsu_cluster clock tree   -61.2    -237     +11.5    --       --    33,143   4,637
R10b  lsu_cluster global route -336.1   -6,813   -199.4   0        --    33,143   4,637
R10b  lsu_cluster route        -439.4   -10,332  -197.0   0        0     33,143   4,637
R10b  lsu_cluster final        -439.4   -10,332  -197.0   0        0     33,143   4,637
R11   lsu_bank    global route +80.8    0        +15.0    0        --    22,205   3,081
R11   lsu_bank    final        +12.8    0        +13.0    0        2     22,205   3,081
R12   lsu_cluster clock tree   +51.4    0        +14.8    --       --    34,054   4,831
R12   lsu_cluster global route -2.3     -4       +13.2    0        --    36,125   5,160
R12   lsu_cluster route        -29.2    -100     -4.3     0        0     36,125   5,160
R13   lsu_bank    global route +80.4    0        +15.0    0        --    22,009   3,060
R13   lsu_bank    final        +46.2    0        +12.0    0        0     22,009   3,060
R13   lsu_cluster clock tree   +47.3    0        +4.2     --       --    35,345   4,976
R13   lsu_cluster global route -40.5    -229     +3.9     0        --    40,818   5,562
R13   lsu_cluster route        -65.6    -967     -5.8     0        0     40,818   5,562
R13   lsu_cluster final        -90.6    -2,235   -4.8     0        0     40,818   5,562
R14   lsu_cluster clock tree   -11.1    -11      -4.5     --       --    35,353   4,984
R14   lsu_cluster global route -60.6    -82      +13.1    0        --    37,409   5,280
R14   lsu_cluster route        -73.0    -148     -23.7    0        0     37,409   5,280
R15   lsu_cluster clock tree   +23.8    0        +0.9     --       --    35,223   4,953
R15   lsu_cluster global route +6.6     0        +3.5     0        --    38,993   5,447
R15   lsu_cluster route        -1.4     -1       -6.9     0        0     38,993   5,447
R16   lsu_cluster ECO round 1  +16.1    0        -16.1    --       0     39,388   5,526
R16   lsu_cluster ECO round 2  +16.1    0        +6.6     --       0     39,469   5,535
R16   lsu_cluster ECO round 3  +16.1    0        +6.6     --       0     39,472   5,536
R16   lsu_cluster final        +17.6    0        +6.6     --       0     39,472   5,536
R18   lsu_bank    final        +46.2    0        +12.0    0        0     22,009   3,060
R18   lsu_cluster clock tree   +23.8    0        +0.9     --       --    35,223   4,953
R18   lsu_cluster global route +6.6     0        +3.5     0        --    38,993   5,447
R18   lsu_cluster route        -1.4     -1       -6.9     0        0     38,993   5,447
R18   lsu_cluster ECO round 1  +16.1    0        -16.1    --       0     39,388   5,526
R18   lsu_cluster ECO round 2  +16.1    0        +6.6     --       0     39,469   5,535
R18   lsu_cluster ECO round 3  +16.1    0        +6.6     --       0     39,472   5,536
R18   lsu_cluster ECO round 4  +16.1    0        +9.5     --       0     39,481   5,537
R18   lsu_cluster ECO round 5  +16.1    0        +9.6     --       0     39,483   5,537
R18   lsu_cluster final        +16.1    0        +9.6     --       0     39,483   5,537
R19   lsu_bank    final        +46.2    0        +12.0    0        0     22,009   3,060
R19   lsu_cluster clock tree   +23.8    0        +0.9     --       --    35,223   4,953
R19   lsu_cluster global route +6.6     0        +3.5     0        --    38,993   5,447
R19   lsu_cluster route        -1.4     -1       -6.9     0        0     38,993   5,447
R19   lsu_cluster ECO round 1  +16.1    0        -16.1    --       0     39,388   5,526
R19   lsu_cluster ECO round 2  +16.1    0        +6.6     --       0     39,469   5,535
R19   lsu_cluster ECO round 3  +16.1    0        +6.6     --       0     39,472   5,536
R19   lsu_cluster ECO round 4  +16.1    0        +9.5     --       0     39,481   5,537
R19   lsu_cluster ECO round 5  +16.1    0        +9.6     --       0     39,483   5,537
R19   lsu_cluster final        +16.1    0        +9.6     --       0     39,483   5,537
R20   lsu_cluster ECO round 6  +16.1    0        +9.4     --       0     39,485   5,538
R20   lsu_cluster final        +16.1    0        +9.4     --       0     39,485   5,538
R22   lsu_bank    clock tree   +81.4    0        -23.8    --       --    21,671   3,023
R22   lsu_bank    global route -32.8    -319     -10.9    0        --    22,107   3,065
R22   lsu_bank    route        -52.8    -507     -10.4    0        0     22,107   3,065
R22   lsu_bank    final        +13.0    0        +9.5     0        0     22,325   3,080
R23   lsu_bank    final        +13.0    0        +9.5     0        0     22,325   3,080
R23   lsu_cluster clock tree   +33.1    0        -13.4    --       --    35,928   5,024
R23   lsu_cluster global route +39.7    0        +11.1    0        --    38,479   5,414
R24   lsu_cluster clock tree   +32.7    0        +0.8     --       --    35,791   4,992
R25   lsu_bank    final        +13.0    0        +9.5     0        0     22,325   3,080
R25   lsu_cluster clock tree   +14.9    0        -27.2    --       --    36,348   5,122
R25   lsu_cluster global route +5.2     0        -29.6    0        --    39,149   5,514
R25   lsu_cluster route        -10.9    -18.9    -61.8    0        0     39,149   5,514
R25   lsu_cluster ECO round 1  -38.0    -121     -70.0    --       0     40,003   5,666
R25   lsu_cluster ECO round 2  -395.0   -3,843   +3.6     --       0     40,192   5,685
R26   lsu_cluster global route -94.2    -1,467   -4.6     0        --    36,348   5,122
R26   lsu_cluster route        -319.4   -16,693  -63.6    0        0     36,348   5,122
R26   lsu_cluster ECO round 1  -168.5   -962     -0.6     --       0     37,232   5,241
R27   lsu_cluster clock tree   +19.4    0        -0.2     --       --    35,566   4,974
R27   lsu_cluster global route -231.6   -3,303   -17.9    0        --    35,566   4,974
R27   lsu_cluster route        -445.9   -30,091  -23.3    0        1     35,566   4,974
R28   lsu_cluster global route -224.9   -3,239   -21.2    0        --    35,566   4,974
R30   lsu_cluster global route -224.9   -3,239   -21.2    0        --    35,566   4,974
R30   lsu_cluster route        -424.3   -29,772  -28.1    0        0     35,566   4,974
R30   lsu_cluster ECO round 1  -151.2   -1,056   -11.2    --       0     36,417   5,140
R30   lsu_cluster ECO round 2  -102.7   -652     +2.6     --       0     36,484   5,183
R31   lsu_cluster ECO round 1  -135.4   -433     -3.9     --       0     36,407   5,141
R32   lsu_bank    final        +13.0    0        +9.5     0        0     22,325   3,080
R32   lsu_cluster placement    -26.7    -457     -7.2     --       --    29,754   4,206
R32   lsu_cluster clock tree   +28.3    0        -11.9    --       --    34,906   4,864
R32   lsu_cluster global route -181.4   -22,149  -32.9    0        --    34,906   4,864
R32   lsu_cluster route        -463.5   -87,005  -62.6    0        0     34,906   4,864
R32   lsu_cluster ECO round 1  -103.2   -103     -18.8    --       0     35,406   4,953
R32   lsu_cluster ECO round 2  -1.0     -1       -7.2     --       0     35,799   5,062
R33   lsu_bank    final        +13.0    0        +9.5     0        0     22,325   3,080
R33   lsu_cluster route        -463.5   -87,005  -62.6    0        0     34,906   4,864
R33   lsu_cluster ECO round 2  -1.0     -1       -7.2     --       0     35,799   5,062
R33   lsu_cluster ECO round 4  +22.6    0        +5.9     --       0     35,818   5,070
R33   lsu_cluster ECO round 6  +24.2    0        -6.7     --       0     35,821   5,071
R33   lsu_cluster final        +24.2    0        -6.7     --       0     35,821   5,071
R34   lsu_bank    final        +13.0    0        +9.5     0        0     22,325   3,080
R34   lsu_cluster route        -463.5   -87,005  -62.6    0        0     34,906   4,864
R34   lsu_cluster ECO round 1  -6.3     -6       -26.6    --       0     35,406   4,953
R35   lsu_bank    final        +13.0    0        +9.5     0        0     22,325   3,080
R35   lsu_cluster ECO round 2  -12.4    -12      -16.5    --       0     35,994   5,003
R35   lsu_cluster ECO round 4  +7.6     0        -9.8     --       0     36,051   5,010
===== =========== ============ ======== ======== ======== ======== ===== ======== ======

Hold is listed before any hold repair at placement, which comes with the
clock tree. The R03 final row is timed with parasitics extracted by the
flow; the R06 and R11 final rows equal the sign-off command's figures.
R10b has no repair at global route. R11's DRC column counts the router's
markers, which the sign-off DRC does not flag.

The records are R01 "Bank size against queue depth", R02 "Both levels
through placement", R03 "Bank clock tree and routing", R04 to R06 "Bank
closure and sign-off", R07 to R10 "Top clock tree and routing", R11 and
R12 "Bank clock leaves and the top tree", R13 "Top power grid from its
current" and "Outline at 2.5:1 and closure of R13", and R14 "Top grid edge
and clock on routed wires" (runs R14 and R15), R16 "Top ECO stage on
extracted wires, the bank view", and R17 "Flat timing's bank-edge terms
in the top's ECO" (runs R17 to R19) and R20 "Bank clock pins at both
corners, ECO round 6", R22 "Bank port budgets by bus and the rebuilt
bank", R23 "Rebuild of both levels and the top's hold repair at global
route", R25 "Rebuild of both levels with the mended register
handshake", R26 "Top routed resistance-aware, with its repair on the
routed wires", R27 to R31 "Top rebuilt with the power-up mend, ECO
rounds routed afresh", and R32 "Both levels rebuilt, with the top's
global placement kept in the spine". R17's databases and logs were lost
with its machine, so it has no row; its record gives the figures that it
printed. R18 rebuilds both levels from an empty build folder, and each of
its rows equals the R13 bank's or the R15 and R16 top's (rounds 1 to 3 included).
R18 was lost with its machine after its final stage. R19 rebuilds both
levels from an empty build folder again (same flow files), and each of
its rows equals R18's, the final row included; the sign-off command reads
R19's top at +19.8 ps of setup and +9.6 ps of hold. The R13 final rows of both levels and
the R16 final row equal the sign-off command's figures; R16 starts from
R15's routed database. R20 starts from R19's fifth ECO round and takes
R19's bank; the sign-off command reads its top at +20.1 ps of setup and
+9.4 ps of hold. R21 rebuilds release 1.1 from a clean checkout of its
tag in an empty build folder of its own; its bank stages equal R19's
(the final netlist and views byte for byte), and its top stages R19's and
R20's (every stage report through the sixth ECO round and the final stage,
but for run time and memory, and the final netlist, DEF and SDC byte for
byte), so they have no rows of their own. The sign-off command with the
release bars ended SIGNOFF PASS on R21's bank (28 checks) and on R21's
top (29 checks); the lock comparison is not applicable outside the
project's folder. R22 rebuilds both levels from a
clean checkout with the bank port budgets split by bus, in a build folder
of its own (record "R22 Bank port budgets by bus and the rebuilt bank");
its bank rows are those of the flow of commit ``5bbebf7``, whose ECO round
puts delay cells before the allocation registers and the bank outputs.
R23 rebuilds both levels from an empty build folder on a new machine
(record "R23 Rebuild of both levels and the top's hold repair at global
route"). Its bank stages through routing equal R22's, so only its final
row is listed; its ECO round sets the list of barred cells but leaves the
scan flops free for sizing. Its top repairs hold at global route with
delay cells in front of the endpoints. R24 takes the R23 bank and
rebuilds the top from the tree stage with resistance-aware global routing;
its global-route stage stopped twice with a router fault (GRT-0183), and
the top was then rebuilt from its tree stage with R23's flow (same record,
section 4); that rebuild was in detailed routing when its machine was
replaced. R25 rebuilds both levels from an empty build folder on another
new machine with the top's mended register handshake (record "R25 Rebuild
of both levels with the mended register handshake"); its bank stages equal
R22's and R23's, and its top was stopped after its second ECO round as
not converging. R26 takes the R25 bank and the R25 top's tree and
routes the top resistance-aware, with no repair at global route and the
repair in the ECO rounds on the routed wires (record "R26 Top routed
resistance-aware, with its repair on the routed wires"). R27 rebuilds the
top from synthesis with the RTL of commit ``8aed886`` on the R25 bank; its
first ECO round kept the route stage's one marker and wrote nothing. R28 to
R30 rerun R27's top from its tree with the banks' edge strips closed to the
routers in three ways; R28 and R29 were stopped, and R30 blocks them for
the global router alone and was stopped after its second ECO round. R31
reruns R30's ECO rounds from the first with the timing repair on
global-route estimates (record "R27 to R31 Top rebuilt with the power-up
mend, ECO rounds routed afresh"). R32 rebuilds both levels from an empty
build folder on another new machine; its bank equals R25's in every row
figure, and its top's global placement keeps the logic in the spine (record
"R32 Both levels rebuilt, with the top's global placement kept in the
spine"). R33 rebuilds both levels from an empty build folder on another
new machine (record "R33 Both levels rebuilt on the current RTL, four top
ECO rounds"); its bank and its top through the second ECO round equal
R32's in every row figure, so of those only its final bank row, route row
and second-round row are listed, with its fourth and sixth rounds and
final stage, the first run of the chain of four rounds. R34 rebuilds both
levels once more (record "R34 Both levels rebuilt, the top's bank-row
crossings guided over M7"); its bank and its top through the route stage
equal R33's, and its ECO rounds guide the nets across a bank row over the
bank on M7. R35 (record "R35 Both levels rebuilt with the current flow")
rebuilds both levels with the flow of commit ``ffefbb1``; its bank and its
top through the first ECO round equal R34's, and its second ECO round
equals R34's probe of that round.
runs/signoff.csv holds the figures of the last recorded sign-off run of each
level; since run R32 scripts/signoff_figures.py writes a level's rows from
the report of a sign-off run that passed (the bank's rows: R32, commit
``c852636``, R33, commit ``ad63f51``, and R34, commit ``44f231e``, with the
same figures).

The release runs are listed below: the sign-off command with the release
bars on a checkout at each release tag, and the test command of CI in a
clean clone of it.

======= =========== ========================= ========================== ===============
Release Commit      ``lsu_bank``              ``lsu_cluster``            CI
======= =========== ========================= ========================== ===============
1.0     ``bb3b290`` SIGNOFF PASS, 29 checks,  SIGNOFF PASS, 30 checks,   12 of 12 steps,
                    R19 bank                  R19 top (+19.8 / +9.6 ps)  23 minutes
1.1     ``f1988c4`` SIGNOFF PASS, 29 checks,  SIGNOFF PASS, 30 checks,   12 of 12 steps,
                    R19 bank                  R20 top (+20.1 / +9.4 ps)  17 minutes
======= =========== ========================= ========================== ===============
