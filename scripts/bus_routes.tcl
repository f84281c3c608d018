# ============================================================================
# bus_routes.tcl: routed wire, M7 use and flat slack by bus
# ============================================================================

set step $::env(BUS_STEP)
set out  $::env(BUS_DIR)
set bank_master lsu_bank

proc bus_fail {text} {
  puts "BUS FAIL $text"
  exit 1
}

# Bus, top port names, bank pin names, flat timing mode. Names are matched
# without the bit index.
set buses {
  {Issue          {is[0-2]_.*}              {}              func}
  {"Tag request"  {tg[0-2]_(valid|va)}      {}              func}
  {"Tag response" {tg[0-2]_(hit|miss|way)}  {}              func}
  {Allocation     {}                        {al_.*}         func}
  {Way            {}                        {tw_.*}         func}
  {Grant          {}                        {gr_.*}         func}
  {"Pick status"  {}                        {pk_.*}         func}
  {"Result tags"  {}                        {rt_.*}         func}
  {"Result data"  {}                        {rd_.*}         func}
  {Writeback      {wb[0-2]_.*}              {}              func}
  {Wakeup         {wk[0-2]_.*}              {}              func}
  {Fill           {fl_.*}                   {fl_.*}         func}
  {Store          {st_.*}                   {st_.*}         func}
  {AHB            {ahb_.*}                  {}              func}
  {Configuration  {}                        {cf_.*}         func}
  {Events         {}                        {ev_.*}         func}
  {"ECC log"      {}                        {el_.*}         func}
  {Scan           {scan_.*}                 {scan_.*}       shift}
  {"Bank reset"   {}                        {rst_n}         func}
}

proc matches {pattern name} {
  expr {$pattern ne "" && [regexp "^($pattern)(\\\[\[0-9\]+\\\])?\$" $name]}
}

proc thousands {value {digits 0}} {
  set text [format %.${digits}f $value]
  while {[regsub {^(-?[0-9]+)([0-9]{3})} $text {\1,\2} text]} {}
  return $text
}

# ----------------------------------------------------------------------------
# Routed wire (openroad)
# ----------------------------------------------------------------------------

proc routes {} {
  global buses out bank_master

  if {![info exists ::env(BUS_ODB)] || ![file isfile $::env(BUS_ODB)]} {
    bus_fail "no database [expr {[info exists ::env(BUS_ODB)] ? $::env(BUS_ODB) : {(BUS_ODB unset)}}]"
  }
  read_db $::env(BUS_ODB)
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]

  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
      lappend banks [list [$inst getName] $inst]
    }
  }
  set banks [lsort -dictionary -index 0 $banks]
  if {![llength $banks]} { bus_fail "no $bank_master instance in $::env(BUS_ODB)" }

  # Bands across the die: edge strips, bank rows and the spine between them
  set rows [lsort -unique -integer -index 0 [lmap entry $banks {
    set box [[lindex $entry 1] getBBox]
    list [$box yMin] [$box yMax]
  }]]
  set bands [list [list -inf [lindex $rows 0 0] strip]]
  foreach row $rows next [lrange $rows 1 end] {
    lappend bands [list {*}$row row]
    if {$next ne ""} {
      lappend bands [list [lindex $row 1] [lindex $next 0] spine]
    }
  }
  lappend bands [list [lindex $rows end 1] inf strip]

  set routing {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
      lappend routing [$layer getName]
    }
  }

  # M7 tracks over each bank
  set m7 [$tech findLayer M7]
  set track_width [$m7 getWidth]
  set track_space [$m7 getSpacing]
  set tracks [[$block findTrackGrid $m7] getGridX]
  foreach entry $banks {
    lassign $entry name inst
    set box [$inst getBBox]
    set outline($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set over($name) [lmap x $tracks {
      if {$x < [$box xMin] || $x > [$box xMax]} continue
      set x
    }]
  }

  # Supply straps: a track is taken where a minimum-width wire on it would
  # come closer to a strap than the minimum spacing.
  set reach [expr {$track_width / 2 + $track_space}]
  foreach entry $banks { set strap_tracks([lindex $entry 0]) {} }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        foreach entry $banks {
          set name [lindex $entry 0]
          lassign $outline($name) xlo ylo xhi yhi
          if {[$box yMax] <= $ylo || [$box yMin] >= $yhi} continue
          if {[$box xMax] + $reach < $xlo || [$box xMin] - $reach > $xhi} continue
          foreach x $over($name) {
            if {$x + $reach > [$box xMin] && $x - $reach < [$box xMax]} {
              lappend strap_tracks($name) $x
            }
          }
        }
      }
    }
  }

  # Length of a segment in each region: over a bank, in a channel between
  # banks of a row, in the spine or in an edge strip
  proc regions {xlo ylo xhi yhi} {
    upvar bands bands banks banks outline outline
    set found {}
    if {$yhi - $ylo > $xhi - $xlo} {
      set half [expr {($xhi - $xlo) / 2}]
      set x [expr {$xlo + $half}]
      set low [expr {$ylo + $half}]
      set high [expr {$yhi - $half}]
      foreach band $bands {
        lassign $band bottom top kind
        set length [expr {min($high, $top) - max($low, $bottom)}]
        if {$length <= 0} continue
        if {$kind eq "row"} {
          set kind channel
          foreach entry $banks {
            lassign $outline([lindex $entry 0]) bxlo bylo bxhi byhi
            if {$x >= $bxlo && $x <= $bxhi && $bylo == $bottom} { set kind banks }
          }
        }
        dict incr found $kind [expr {int($length)}]
      }
    } else {
      set half [expr {($yhi - $ylo) / 2}]
      set y [expr {$ylo + $half}]
      set low [expr {$xlo + $half}]
      set high [expr {$xhi - $half}]
      foreach band $bands {
        lassign $band bottom top kind
        if {$y < $bottom || $y >= $top} continue
        set length [expr {$high - $low}]
        if {$kind eq "row"} {
          set covered 0
          foreach entry $banks {
            lassign $outline([lindex $entry 0]) bxlo bylo bxhi byhi
            if {$bylo != $bottom} continue
            incr covered [expr {max(0, min($high, $bxhi) - max($low, $bxlo))}]
          }
          dict incr found banks $covered
          dict incr found channel [expr {$length - $covered}]
        } else {
          dict incr found $kind $length
        }
      }
    }
    return $found
  }

  # Wire shapes of one net: length per layer and region, and the M7 tracks
  # over each bank
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  proc net_wire {net} {
    upvar itr itr path path shape shape banks banks outline outline bands bands
    set lengths {}
    set m7 {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      return [list $lengths $m7]
    }
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $shape]} {
        set segment [$shape cget -shape]
        if {[$segment isVia]} continue
        set layer [[$segment getTechLayer] getName]
        dict incr lengths $layer [$segment getLength]
        set xlo [$segment xMin]
        set xhi [$segment xMax]
        set ylo [$segment yMin]
        set yhi [$segment yMax]
        dict for {kind length} [regions $xlo $ylo $xhi $yhi] {
          dict incr lengths $kind $length
        }
        if {$layer ne "M7"} continue
        if {$yhi - $ylo <= $xhi - $xlo} continue
        set x [expr {($xlo + $xhi) / 2}]
        foreach entry $banks {
          set name [lindex $entry 0]
          lassign $outline($name) bxlo bylo bxhi byhi
          if {$x >= $bxlo && $x <= $bxhi && $yhi > $bylo && $ylo < $byhi} {
            dict lappend m7 $name $x
          }
        }
      }
    }
    list $lengths $m7
  }

  # Every top signal net over the banks
  foreach entry $banks { set signal_tracks([lindex $entry 0]) {} }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [net_wire $net]
    set net_cache([$net getId]) $wire
    dict for {name xs} [lindex $wire 1] {
      lappend signal_tracks($name) {*}$xs
    }
  }

  # Nets of each bus: those at its ports and bank pins, followed through
  # repeaters and hold buffers to the registers and logic at either end.
  set buffer_pattern {^(BUFx|HB[0-9])}
  set route_rows {}
  set track_rows {}
  foreach bus $buses {
    lassign $bus name ports pins
    set seeds {}
    foreach bterm [$block getBTerms] {
      if {[matches $ports [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        lappend seeds [list [$bterm getName] [$bterm getNet]]
      }
    }
    foreach entry $banks {
      lassign $entry bank inst
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[matches $pins $pin] && [$iterm getNet] ne "NULL"} {
          lappend seeds [list $bank/$pin [$iterm getNet]]
        }
      }
    }
    if {![llength $seeds]} { bus_fail "bus $name has no nets" }

    # One bit: the nets joined by buffers to one seed
    array unset bit_of
    set bits {}
    foreach seed $seeds {
      lassign $seed pin start
      if {[info exists bit_of([$start getId])]} continue
      set bit [llength $bits]
      set bit_of([$start getId]) $bit
      set members [list $start]
      set queue [list $start]
      while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![regexp $buffer_pattern [[$inst getMaster] getName]]} continue
          foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
            if {[info exists bit_of([$next getId])]} continue
            set bit_of([$next getId]) $bit
            lappend members $next
            lappend queue $next
          }
        }
      }
      lappend bits [list $pin $members]
    }

    set lengths {}
    set m7 {}
    set longest 0
    set longest_pin ""
    set net_count 0
    foreach bit $bits {
      lassign $bit pin members
      set bit_length 0
      foreach net $members {
        incr net_count
        lassign $net_cache([$net getId]) net_lengths net_m7
        dict for {key length} $net_lengths {
          dict incr lengths $key $length
          if {$key in $routing} { incr bit_length $length }
        }
        dict for {bank xs} $net_m7 {
          dict lappend m7 $bank {*}$xs
        }
      }
      if {$bit_length > $longest} {
        set longest $bit_length
        set longest_pin $pin
      }
    }

    set row [list $name [llength $seeds] $net_count [llength $bits]]
    set total 0
    foreach layer $routing {
      set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0}]
      incr total $length
      lappend row [format %.1f [expr {double($length) / $micron}]]
    }
    lappend row [format %.1f [expr {double($total) / $micron}]]
    foreach kind {spine channel strip banks} {
      set length [expr {[dict exists $lengths $kind] ? [dict get $lengths $kind] : 0}]
      lappend row [format %.1f [expr {double($length) / $micron}]]
    }
    lappend row [format %.1f [expr {double($longest) / $micron}]] $longest_pin
    lappend route_rows $row

    set row [list $name]
    foreach entry $banks {
      set bank [lindex $entry 0]
      set used [expr {[dict exists $m7 $bank] ? [llength [lsort -unique [dict get $m7 $bank]]] : 0}]
      lappend row $used
    }
    lappend track_rows $row
    puts "BUS $name: [llength $seeds] pins, $net_count nets, [llength $bits] bits,\
          [format %.1f [expr {double($total) / $micron}]] um"
  }

  foreach {label source} {"All signal nets" signal_tracks "Supply straps" strap_tracks} {
    set row [list $label]
    foreach entry $banks {
      lappend row [llength [lsort -unique [set ${source}([lindex $entry 0])]]]
    }
    lappend track_rows $row
  }
  set row [list "M7 tracks"]
  foreach entry $banks {
    lappend row [llength $over([lindex $entry 0])]
  }
  lappend track_rows $row

  # Tables
  set handle [open $out/bus_routes.tsv w]
  puts $handle [join [concat {bus pins nets bits} [lmap layer $routing {string cat $layer _um}] \
    {total_um spine_um channel_um strip_um banks_um longest_bit_um longest_bit}] "\t"]
  foreach row $route_rows { puts $handle [join $row "\t"] }
  close $handle

  set handle [open $out/bus_tracks.tsv w]
  puts $handle [join [concat bus [lmap entry $banks {lindex $entry 0}]] "\t"]
  foreach row $track_rows { puts $handle [join $row "\t"] }
  close $handle
  puts "BUS wrote $out/bus_routes.tsv and $out/bus_tracks.tsv from $::env(BUS_ODB)"
}

# ----------------------------------------------------------------------------
# Flat slack (sta)
# ----------------------------------------------------------------------------

# Worst slack and endpoint of the paths that one set of options selects
proc worst_path {side options} {
  set ends [find_timing_paths {*}$options -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  set endpoint ""
  foreach end $ends {
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set endpoint [get_full_name [get_property $end endpoint]]
    }
  }
  list $worst $endpoint
}

proc slack {} {
  global buses out

  # flat_timing.tcl ends in exit, which is turned into a return here so that
  # the buses can be timed in the same session. Its failures still exit.
  rename exit flat_exit
  proc exit {{status 0}} {
    if {$status != 0} { flat_exit $status }
    return -code return
  }
  uplevel #0 [list source [file join [file dirname [info script]] flat_timing.tcl]]
  rename exit {}
  rename flat_exit exit

  set session $::env(FLAT_MODE)_$::env(FLAT_CORNER)
  set copies [lsort -dictionary [lmap instance [get_cells *] {
    if {[get_property $instance ref_name] ne $::env(FLAT_BLOCK)} continue
    get_full_name $instance
  }]]

  set handle [open $out/bus_slack.$session.tsv w]
  puts $handle [join {bus mode inputs outputs bank_pins setup_ps setup_endpoint hold_ps hold_endpoint} "\t"]
  foreach bus $buses {
    lassign $bus name ports pins mode
    set inputs [lmap port [all_inputs] {
      if {![matches $ports [get_full_name $port]]} continue
      set port
    }]
    set outputs [lmap port [all_outputs] {
      if {![matches $ports [get_full_name $port]]} continue
      set port
    }]
    set bank_pins {}
    foreach copy $copies {
      foreach pin [get_pins $copy/*] {
        set port [string range [get_full_name $pin] [string length $copy/] end]
        if {[matches $pins $port]} { lappend bank_pins $pin }
      }
    }
    if {![llength $inputs] && ![llength $outputs] && ![llength $bank_pins]} {
      bus_fail "bus $name has no port or bank pin in the flat netlist"
    }

    set row [list $name $mode [llength $inputs] [llength $outputs] [llength $bank_pins]]
    foreach side {max min} {
      set worst ""
      set endpoint ""
      foreach {option objects} [list -from $inputs -to $outputs -through $bank_pins] {
        if {![llength $objects]} continue
        lassign [worst_path $side [list $option $objects]] slack pin
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
          set worst $slack
          set endpoint $pin
        }
      }
      lappend row [expr {$worst eq "" ? "" : [format %.1f $worst]}] $endpoint
    }
    puts $handle [join $row "\t"]
    puts "BUS $session $name: [lrange $row 5 end]"
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Document tables
# ----------------------------------------------------------------------------

proc read_tsv {path} {
  if {![file isfile $path]} { bus_fail "missing table $path" }
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set header [split [lindex $lines 0] "\t"]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set record {}
    foreach key $header value [split $line "\t"] { dict set record $key $value }
    lappend rows $record
  }
  return $rows
}

# A simple reStructuredText table, each cell a list of lines
proc rst_table {header rows} {
  set columns [llength $header]
  set widths [lrepeat $columns 1]
  foreach row [concat [list $header] $rows] {
    for {set c 0} {$c < $columns} {incr c} {
      foreach line [lindex $row $c] {
        lset widths $c [expr {max([lindex $widths $c], [string length $line])}]
      }
    }
  }
  set rule [join [lmap width $widths {string repeat = $width}] " "]
  set text [list $rule]
  foreach row [concat [list $header] [list RULE] $rows] {
    if {$row eq "RULE"} {
      lappend text $rule
      continue
    }
    set height [tcl::mathfunc::max {*}[lmap cell $row {llength $cell}]]
    for {set k 0} {$k < $height} {incr k} {
      set line [lmap cell $row width $widths {format %-*s $width [lindex $cell $k]}]
      lappend text [string trimright [join $line " "]]
    }
  }
  lappend text $rule
  join $text "\n"
}

proc table {} {
  global out

  # Wire by layer and by region
  set routes [read_tsv $out/bus_routes.tsv]
  set header {Bus Nets {M2 (um)} {M3 (um)} {M4 (um)} {M5 (um)} {M6 (um)} {M7 (um)} {Total (um)}}
  set rows {}
  foreach route $routes {
    set row [list [list [dict get $route bus]] [list [thousands [dict get $route nets]]]]
    foreach key {M2 M3 M4 M5 M6 M7 total} {
      lappend row [list [thousands [dict get $route ${key}_um]]]
    }
    lappend rows $row
  }
  set text [rst_table $header $rows]

  set header {Bus {Spine (um)} {Channels (um)} {{Edge strips} (um)} {{Bank outlines} (um)}
              {{Longest bit} (um)} {{Pin of the} {longest bit}}}
  set rows {}
  foreach route $routes {
    set row [list [list [dict get $route bus]]]
    foreach key {spine channel strip banks} {
      lappend row [list [thousands [dict get $route ${key}_um]]]
    }
    lappend row [list [thousands [dict get $route longest_bit_um]]] \
      [list "``[dict get $route longest_bit]``"]
    lappend rows $row
  }
  append text "\n\n" [rst_table $header $rows]

  # M7 tracks over each bank, as a count and a share
  set tracks [read_tsv $out/bus_tracks.tsv]
  set banks [lrange [dict keys [lindex $tracks 0]] 1 end]
  set totals [lsearch -inline -index 1 $tracks "M7 tracks"]
  set header [concat Bus [lmap bank $banks {list "``$bank``" {tracks (%)}}]]
  set rows {}
  foreach record $tracks {
    set name [dict get $record bus]
    set used [lmap bank $banks {dict get $record $bank}]
    if {[tcl::mathfunc::max {*}$used] == 0} continue
    set row [list [list $name]]
    foreach bank $banks count $used {
      if {$name eq "M7 tracks"} {
        lappend row [list [thousands $count]]
      } else {
        lappend row [list [format "%s (%.1f)" [thousands $count] [expr {100.0 * $count / [dict get $totals $bank]}]]]
      }
    }
    lappend rows $row
  }
  append text "\n\n" [rst_table $header $rows]

  # Flat slack, each bus in its own mode
  set sessions {}
  foreach path [lsort [glob -nocomplain $out/bus_slack.*.tsv]] {
    regexp {bus_slack\.(.*)\.tsv$} $path -> session
    dict set sessions $session [read_tsv $path]
  }
  set header {Bus Mode {{Setup at} {SS (ps)}} {{Worst setup} endpoint} {{Hold at} {FF (ps)}}
              {{Worst hold} endpoint}}
  set rows {}
  foreach route $routes {
    set name [dict get $route bus]
    set row [list [list $name]]
    set mode ""
    foreach {corner key} {SS setup FF hold} {
      set found ""
      foreach session [dict keys $sessions] {
        if {![string match *_$corner $session]} continue
        set record [lsearch -inline -index 1 [dict get $sessions $session] $name]
        if {$record ne "" && [dict get $record mode] eq [lindex [split $session _] 0]} {
          set found $record
        }
      }
      if {$found eq ""} { bus_fail "no flat slack of $name at $corner in $out" }
      set mode [dict get $found mode]
      set value [dict get $found ${key}_ps]
      lappend row [list [expr {$value eq "" ? "--" : [thousands $value 1]}]]
      set endpoint [dict get $found ${key}_endpoint]
      lappend row [list [expr {$endpoint eq "" ? "--" : "``$endpoint``"}]]
    }
    lappend rows [linsert $row 1 [list $mode]]
  }
  append text "\n\n" [rst_table $header $rows]

  set handle [open $out/bus_routes.rst w]
  puts $handle $text
  close $handle
  puts $text
}

switch $step {
  routes  { routes }
  slack   { slack }
  table   { table }
  default { bus_fail "unknown BUS_STEP $step" }
}
