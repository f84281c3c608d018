# ============================================================================
# clock.tcl: top clock tree settings ahead of the tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, well above the M4 to M6
# layers that the router gives the tree, so the tree is sized for M5.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------------
# Clock gates cloned by region
# ----------------------------------------------------------------------------

# The bank rows cut the top into three regions: the strip south of the
# banks, the spine between the rows and the strip north of them. A clock
# gate whose registers lie in more than one region (the lane skid and
# issue registers sit both at the issue pins in the north strip and in
# the spine) gets a twin in each further region, with the same clock,
# enable and test enable, so that no gated tree has to cross a bank row:
# in run R10 those trees crossed it through the channels and clocked the
# lane 0 skid registers up to 230 ps after the rest.

# The region of a point: south, spine or north
proc clock_region {y rows} {
  lassign $rows s0 s1 n0 n1
  if {$y <= $s0} { return south }
  if {$y < $s1}  { return [expr {$y - $s0 < $s1 - $y ? "south" : "spine"}] }
  if {$y <= $n0} { return spine }
  if {$y < $n1}  { return [expr {$y - $n0 < $n1 - $y ? "spine" : "north"}] }
  return north
}

proc clock_clone_gates {} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set south {}
  set north {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lsu_bank"} continue
    set box [$inst getBBox]
    if {[$box yMin] < $middle} {
      lappend south [$box yMin] [$box yMax]
    } else {
      lappend north [$box yMin] [$box yMax]
    }
  }
  if {![llength $south] || ![llength $north]} {
    utl::error FLW 966 "clock gates: bank rows not found"
  }
  set south [lsort -integer $south]
  set north [lsort -integer $north]
  set rows [list [lindex $south 0] [lindex $south end] [lindex $north 0] [lindex $north end]]

  set clones 0
  set moved  0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    set net  [$gclk getNet]
    if {$net eq "NULL"} continue
    set groups {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [clock_region $y $rows] $iterm
    }
    if {[dict size $groups] < 2} continue

    # The gate stays with its largest group; each other group gets a twin
    # at the middle of its registers.
    set largest {}
    dict for {region iterms} $groups {
      if {$largest eq "" || [llength $iterms] > [llength [dict get $groups $largest]]} {
        set largest $region
      }
    }
    dict for {region iterms} $groups {
      set sx 0
      set sy 0
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
      }
      set x [expr {$sx / [llength $iterms]}]
      set y [expr {$sy / [llength $iterms]}]
      if {$region eq $largest} {
        $inst setLocation $x $y
        continue
      }
      set twin [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$region"]
      $twin setLocation $x $y
      $twin setPlacementStatus PLACED
      foreach pin {CLK ENA SE} {
        set source [[$inst findITerm $pin] getNet]
        if {$source ne "NULL"} {
          [$twin findITerm $pin] connect $source
        }
      }
      set twin_net [odb::dbNet_create $block "[$net getName]_$region"]
      $twin_net setSigType CLOCK
      [$twin findITerm GCLK] connect $twin_net
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $twin_net
      }
      incr clones
      incr moved [llength $iterms]
    }
  }
  utl::info FLW 967 "clock gates: $clones twins by region, $moved registers moved"
}

clock_clone_gates
detailed_placement
global_connect

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------

source $::env(BLOCK_DIR)/bank_clock.tcl
bank_clock_detach
