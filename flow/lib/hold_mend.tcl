# ============================================================================
# hold_mend.tcl: delay cells in front of endpoints short of hold
# ============================================================================

# Each endpoint under its hold margin takes the smallest cell of
# HOLD_DELAY_CELLS that covers the margin, or a larger one if that does not,
# as long as its setup keeps the setup margin, and at most two cells. The
# cell sits on the endpoint's own pin, so no other sink of the net slows
# down. Paths from an input port or to an output port keep a margin of
# their own.

# HB1xp67 to HB4xp67, least delay first
proc hold_mend_order {a b} {
  regexp {^HB(\d+)} $a -> x
  regexp {^HB(\d+)} $b -> y
  expr {$x - $y}
}

set ::hold_mend_serial 0

proc hold_mend {prefix hold_margin port_margin setup_margin} {
  set cells [lsort -command hold_mend_order $::env(HOLD_DELAY_CELLS)]
  set block [ord::get_db_block]
  set mended 0
  set left 0
  # Paths are read before the netlist changes, since an edit leaves them
  # stale.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
                  -slack_max [expr {max($hold_margin, $port_margin)}]] {
    set end [get_full_name [get_property $path endpoint]]
    set start [get_full_name [get_property $path startpoint]]
    set end_port [expr {[string first / $end] < 0}]
    set start_port [expr {[string first / $start] < 0}]
    set margin [expr {$end_port || $start_port ? $port_margin : $hold_margin}]
    if {[get_property $path slack] < $margin} {
      lappend ends [list $end $end_port $margin]
    }
  }
  foreach entry $ends {
    lassign $entry name end_port margin
    if {$end_port} {
      set pin [get_ports $name]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 946 "hold mend: no port $name"
      }
      set box [$bterm getBBox]
      set x [$box xMin]
      set y [$box yMin]
    } else {
      set pin [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        utl::error FLW 946 "hold mend: no instance for the endpoint $name"
      }
      lassign [[$iterm getInst] getLocation] x y
    }
    for {set count 0} {$count < 2} {incr count} {
      set hold [get_property $pin slack_min]
      if {$hold >= $margin} break
      set tag ${prefix}_[incr ::hold_mend_serial]
      set kept ""
      set buffer ""
      foreach cell $cells {
        # The instance and net names get a number appended.
        if {$buffer eq ""} {
          set buffer [insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $tag \
            -net_name ${tag}_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
          if {$buffer eq ""} {
            utl::error FLW 945 "hold mend: no delay cell inserted before $name"
          }
        } else {
          replace_cell $buffer $cell
        }
        set setup [get_property $pin slack_max]
        if {$setup < $setup_margin} break
        set kept $cell
        if {[get_property $pin slack_min] >= $margin} break
      }
      if {$kept eq ""} {
        # Even the smallest cell takes the setup margin: it is taken out.
        remove_buffers $buffer
        break
      }
      replace_cell $buffer $kept
      incr mended
      utl::info FLW 947 [format "hold mend: %s before %s, hold %.1f ps, setup %.1f ps" \
        $kept $name [get_property $pin slack_min] [get_property $pin slack_max]]
    }
    if {[get_property $pin slack_min] < $margin} {
      incr left
    }
  }
  list $mended $left
}
