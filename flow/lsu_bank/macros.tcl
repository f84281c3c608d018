# ============================================================================
# macros.tcl: bank macro row along the edge away from the spine
# ============================================================================

source $::env(FLOW_LIB)/plan.tcl

# Every macro has its pins on its west edge when unrotated. Neighbours are
# paired so that their pin edges face one pin-access channel, and the check
# RAM faces its own channel at the east end:
#   payload0 MY | payload1 R0 || data0 MY | data1 R0 || data2 MY | data3 R0 | check R0
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set payload [macros_of fakeregfile_32x46]
set data    [macros_of fakeram_256x64]
set check   [macros_of fakeregfile_128x64]
if {[llength $payload] != 2 || [llength $data] != 4 || [llength $check] != 1} {
  utl::error FLW 901 "bank macros: expected 2 payload, 4 data and 1 check RAM, found\
    [llength $payload], [llength $data] and [llength $check]"
}

# Row sequence: instance, orientation, space after it
set sequence [list \
  [lindex $payload 0] MY $::plan(pair_channel) \
  [lindex $payload 1] R0 $::plan(pair_gap) \
  [lindex $data 0]    MY $::plan(pair_channel) \
  [lindex $data 1]    R0 $::plan(pair_gap) \
  [lindex $data 2]    MY $::plan(pair_channel) \
  [lindex $data 3]    R0 $::plan(end_channel) \
  [lindex $check 0]   R0 0.0]

# ----------------------------------------------------------------------------
# Row extent
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row_width 0.0
foreach {name orient space} $sequence {
  set master [[$block findInst $name] getMaster]
  set row_width [expr {$row_width + [ord::dbu_to_microns [$master getWidth]] + $space}]
}
set core_left  [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_low   [ord::dbu_to_microns [$core yMin]]
set core_high  [ord::dbu_to_microns [$core yMax]]

# The row is centred, and sits on the bank edge opposite the spine.
set x [plan_snap [expr {($core_left + $core_right - $row_width) / 2.0}] $::plan(site_width)]
if {$::env(SPINE_EDGE) eq "top"} {
  set y $core_low
} else {
  set y $core_high
}

# ----------------------------------------------------------------------------
# Pins on the M4 tracks
# ----------------------------------------------------------------------------

# Every SRAM pin is a 24 nm square on M4. With the row on the core edge
# (y = 0.270 um) each pin sat between two M4 tracks, and the detailed router
# could not reach the pins that face the narrow channels (DRT-0255). Each
# macro is therefore moved away from the core edge onto the next position at
# which its pins lie on the track grid.
set tracks [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
set ::track_origin [ord::dbu_to_microns [lindex $tracks 0]]
set ::track_pitch  [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]

# Centre of the first signal pin above the master's origin
proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    return [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  utl::error FLW 902 "bank macros: [$master getName] has no signal pin"
}

# The nearest y at or beyond row_y, away from the core edge, that puts the
# pins on a track
proc on_track {row_y offset away} {
  set steps [expr {($row_y + $offset - $::track_origin) / $::track_pitch}]
  set steps [expr {$away > 0 ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$::track_origin + $steps * $::track_pitch - $offset}]
}

# The pins are 24 nm wide at the macro edge, and with the macros on the
# site grid no M5 track crossed them. In run R11 the router then reached
# the pins of u_payload1 on M4 alone and left end-of-line keepout markers
# between neighbouring pins. Each macro is therefore also moved east, by
# less than one M5 pitch, until an M5 track runs over the middle of its pins.
set columns [lsort -integer -unique [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]]
set ::column_origin [lindex $columns 0]
set ::column_pitch  [expr {[lindex $columns 1] - [lindex $columns 0]}]

proc first_pin_centre {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

foreach {name orient space} $sequence {
  set inst   [$block findInst $name]
  set width  [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$::env(SPINE_EDGE) eq "top"} {
    set row_y [on_track $y [pin_offset [$inst getMaster]] 1]
  } else {
    set row_y [on_track [expr {$y - $height}] [pin_offset [$inst getMaster]] -1]
  }
  place_macro -macro_name $name -location [list $x $row_y] -orientation $orient -exact

  set centre [first_pin_centre $inst]
  set shift  [expr {($::column_pitch - ($centre - $::column_origin) % $::column_pitch) % $::column_pitch}]
  set x      [expr {$x + [ord::dbu_to_microns $shift]}]
  $inst setPlacementStatus PLACED
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $row_y]
  $inst setPlacementStatus FIRM
  set x [plan_snap [expr {$x + $width + $space}] $::plan(site_width)]
}
