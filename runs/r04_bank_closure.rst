.. ===========================================================================
.. r04_bank_closure.rst: bank timing closure and first sign-off runs
.. ===========================================================================

==========================================
R04 to R06 Bank closure and sign-off
==========================================

1 Runs
======

Run R03 left the routed bank 77.5 ps short of setup at SS once the wires
were extracted. Three runs followed, each from the stage that its change
touched, all on six threads with ``make final-lsu_bank``:

===== ================== =====================================================
Run   Restarted from     Change
===== ================== =====================================================
R04   clock tree         80 ps of setup margin in the repair after the tree
                         and at global route; stopped in detailed routing
R05   floorplan          scan enable buffered, scan port buffers, 20% slew and
                         capacitance margin; stopped in detailed routing
R06   synthesis          bank RTL without merged or constant registers, denser
                         M5 straps over the SRAMs, ECO stage after routing
===== ================== =====================================================

R04 and R05 were stopped once the first sign-off run of the R03 bank (section
3) had shown faults that needed an earlier stage, so that the cores went to
the run that carried every fix.

2 Setup after extraction
========================

In R03 the repair after the tree and at global route stopped at zero slack,
and extraction then took 60 to 80 ps from the pick loop into the SRAM address
pins. R06 gives that repair 80 ps of margin, and the repair reached it at
global route. The table lists the flow's own figures at each stage of R06;
hold repair keeps 15 ps of margin at both corners.

============ ======== ======= ========= ========= ========= =========
Stage        Cells    Util    Setup SS  Setup FF  Hold SS   Hold FF
                      (%)     (ps)      (ps)      (ps)      (ps)
============ ======== ======= ========= ========= ========= =========
place        20,346   51.0    +62.2     +181.9    +9.6      -2.5
clock tree   22,081   52.8    +79.0     +179.3    +15.4     -1.4
global route 22,190   52.8    +79.7     +189.7    +40.3     +15.0
route        22,190   52.8    +20.7     +189.6    +37.1     +12.7
final        22,190   52.8    +20.7     +189.6    +37.1     +12.7
============ ======== ======= ========= ========= ========= =========

Global routing ended without overflow (M2 44.5%, M3 40.2%, M4 37.0%, M5
18.0%, M6 29.2% of the tracks), and detailed routing ended with no marker
after 37.6 minutes. Extraction took 59 ps from the worst setup path, inside
the margin. The ECO stage found no setup below 10 ps, no hold below 10 ps
and no slew or capacitance miss, so it changed nothing.

3 Faults found by sign-off
==========================

The first full ``signoff run`` of the R03 bank found the following, besides
the setup miss. Each fix went into R06.

* electrical: 2,841 pins over the 320 ps slew limit, 2,781 of them the SE
  pins of the scan flops at 68.8 ns. The flow's constraints held scan_en at 0,
  so no stage buffered its net. The flow now leaves the enable free, and
  repair builds its tree. The other 60 pins were up to 12% over the limit
  once extracted, and placement and global routing now repair slew and
  capacitance with 20% to spare.
* electrical: ``scan_out[3]`` met logic with no buffer, because chains are
  stitched after the flow buffers the ports. Each chain end now gets its own
  buffer.
* rtl: 139 registers whose next state the check could not pair with the RTL.
  Synthesis had merged the correction stage's valid, replay and store bits
  with result-tag and write-stage registers of the same inputs, and made the
  copy and slot bits of entry 0 constant. The RTL now has no such duplicate
  or constant register, and every register bit keeps its name (2,781 of
  2,781).
* ir: 2.53% on VDD and 2.41% on VSS against the bank's 1.0%, all of it at
  the payload macros (17.7 mV at ``u_payload1``), which one M5 strap pair
  crossed. The straps over the SRAMs are now at a quarter of the core pitch.

The sign-off run of R06 then found the router's patches missing: the first
ECO round extracted the database in its own session and wrote it back, and
extraction drops the patches. That gave 6,703 M2 minimum-area markers, 9,613
V1 enclosure markers in the kit's deck and five M2 shapes missing from the
GDS. The ECO stage now reads the route stage's extraction, and the final
stage was run again (R06b).

4 Sign-off of the final bank
============================

The full ``signoff run signoff/lsu_bank.toml`` of the final bank (R06 with
the repeated final stage, flow of commit ``b19364f``) passes every check but
one: the clock-pin slew at TT (section 5). Its main figures are listed
below, from its report.

=============================== ===================================
Figure                          Value
=============================== ===================================
Setup slack, func, SS / TT / FF +20.7 / +153.1 / +189.6 ps
Hold slack, func, SS / TT / FF  +37.1 / +21.5 / +12.7 ps
Setup slack, shift, SS          +2,706.7 ps
Port skew                       25.5 ps
Clock latency (SS), skew        189.1 ps, 38.9 ps
Clock-pin slew at TT            62.8 ps (limit 60)
Static IR drop                  0.62% (4.35 mV), limit 1.0%
Power (func, workload)          39.6 mW, 33.3 mW of it in the macros
Die, core                       137.538 x 89.910 um, 12,195 um2 core
Utilization                     52.8%
Cells placed, synthesized       22,190, 19,662
Wire length, vias               246,603 um, 313,134
DRC, routing markers            0 (18,148 markers in rules that stock
                                blocks break too, not judged), 0
Coverage, mutants               100% lines and branches; 26 of 30,
                                19 of 20
=============================== ===================================

5 Open
======

The SRAM clock pins of a payload macro (``rclk`` and ``wclk``, 50 fF) share a
leaf with eleven registers, whose clock slew at TT reaches 62.8 ps against
the specification's 60 ps on four register pins. The attach rule of the tree
script passes over leaves that already feed another SRAM but not over a
leaf's own load; that rule is to change in the next bank run.
