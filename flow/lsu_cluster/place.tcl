# ============================================================================
# place.tcl: top scan chains after global placement, strips opened again
# ============================================================================

source $::env(BLOCK_DIR)/strips_remove.tcl
source $::env(FLOW_LIB)/scan.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Core chains 0 to 31
# ----------------------------------------------------------------------------

# Chain 4b+i enters the top flop nearest its scan_in port, then bank b at
# scan_in[i], leaves it at scan_out[i], runs through one of 32 strips of top
# flops, west to east, and ends on the free flop nearest its scan_out port.
# The flops at the ends keep the port paths short, which are timed in
# functional mode too: run straight from the port, the path to the west
# banks missed setup by 86 ps.
proc nearest_flop {flops port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance {}
  foreach flop $flops {
    lassign [scan_center $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Walks back from a net that lost its last load, removing each buffer that
# drove it alone, and returns the first net that still has a load or a port.
proc scan_drop_repeaters {net} {
  while {![llength [$net getBTerms]]} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
  return $net
}

set free [scan_flops clk]
set ends {}
for {set chain 0} {$chain < 32} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set flop [nearest_flop $free $port]
    dict set ends $port $flop
    set free [lsearch -all -inline -not -exact $free $flop]
  }
}
set strips [scan_strips $free 32]

for {set chain 0} {$chain < 32} {incr chain} {
  set bank  [$block findInst u_bank[expr {$chain / 4}]]
  set entry [dict get $ends "scan_in\[$chain\]"]
  set last  [dict get $ends "scan_out\[$chain\]"]

  # Port to the entry flop, and the entry flop to the bank. The bank pin's
  # net comes from the port through the flow's port buffer and the
  # repeaters that timing-driven placement put towards the bank, which go.
  set bank_in [$bank findITerm "scan_in\[[expr {$chain % 4}]\]"]
  set source  [$bank_in getNet]
  if {$source eq "NULL"} {
    utl::error FLW 954 "top scan: [$bank getName] scan_in[expr {$chain % 4}] has no net"
  }
  $bank_in disconnect
  set source [scan_drop_repeaters $source]
  set si [$entry findITerm SI]
  if {[$si isConnected]} { $si disconnect }
  $si connect $source
  set qn [$entry findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block "scan_[$entry getName]"]
  }
  $bank_in connect [$qn getNet]

  # Bank to the strip and the last flop
  set exit [$bank findITerm "scan_out\[[expr {$chain % 4}]\]"]
  set net  [$exit getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_bank_$chain"]
    $exit connect $net
  }
  lassign [$exit getAvgXY] found x y
  set order [concat [scan_snake [lindex $strips $chain] 10.0 $y] [list $last]]
  scan_chain $order $net "scan_out\[$chain\]"
  scan_report $chain [concat [list $entry] $order]
}

# ----------------------------------------------------------------------------
# Fabric chain 32
# ----------------------------------------------------------------------------

set flops [scan_flops hclk]
set pin [[$block findBTerm "scan_in\[32\]"] getBBox]
set order [scan_snake $flops 10.0 [expr {([$pin yMin] + [$pin yMax]) / 2}]]
scan_chain $order [scan_net_of_port "scan_in\[32\]"] "scan_out\[32\]"
scan_report 32 $order

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# The chains start and end on the east edge, far from most of their flops,
# so each port buffer is moved from its flop to its port, and the long wire
# lies behind the buffer, where repair can divide it.
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set box [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match scan_buffer_* [$inst getName]]} continue
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

# New cells on the supplies
global_connect
