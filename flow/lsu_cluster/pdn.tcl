# ============================================================================
# pdn.tcl: top power grid, rails to M9 and the banks' M6 pins
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------

# Bumps of each rail sit on a 50 um array from the die origin, VDD a quarter
# pitch in and VSS three quarters. Seven M8 and M9 straps of each net to a
# bump pitch, VSS half a strap pitch from VDD, put one strap of the right
# net under every bump row and column, so each feed point has a via array
# straight down to M8. The 2.0 um width is the kit's widest for M8 and M9.
set bump_pitch    50.0
set upper_width   2.0
set upper_pitch   [expr {$bump_pitch / 7}]
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]

set units         [[ord::get_db_block] getDbUnitsPerMicron]
set die           [[ord::get_db_block] getDieArea]
set core          [[ord::get_db_block] getCoreArea]
set m8_offset     [expr {fmod(([$die yMin] - [$core yMin]) / double($units) \
                     + $bump_pitch / 4, $upper_pitch)}]
set m9_offset     [expr {fmod(([$die xMin] - [$core xMin]) / double($units) \
                     + $bump_pitch / 4, $upper_pitch)}]

# Middle of the banks' M6 supply pins, from the west edge of the bank,
# which R0 and MX keep in place
set bank_left     1e9
set bank_right    -1e9
foreach mpin [[[[ord::get_db] findMaster lsu_bank] findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    set bank_left  [expr {min($bank_left, [$box xMin])}]
    set bank_right [expr {max($bank_right, [$box xMax])}]
  }
}
set bank_middle   [expr {($bank_left + $bank_right) / 2.0 / $units}]

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# Rails and M5/M6 straps serve the spine, channels and edge strips, and M7
# straps run over them between the signal tracks. Over the banks the bank
# grid below takes the place of the M7 straps. M5 and M6 keep the banks'
# 5.4 um pitch: at 10.8 um the rails of the channel and north-strip cells
# dropped up to 21 mV in run R13.
#
# The M6 offset keeps every M6 pair inside the core. At 0.513 um the
# 47th VDD strap started at 249.039 um, under the core's top edge at
# 249.210 um, so it ran out of the core, where the M5 straps end; the
# M5-to-M6 vias on it then had three cut rows in 0.194 um of overlap,
# and their M6 enclosure stood 0.027 um out of the strap's lower edge
# (69 markers of M6.AUX.3, 'M6 may not bend', in run R13). Eight M6
# tracks (0.512 um) further in, the first strap of that pair starts
# past the core's edge and is not drawn.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 1.025
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing \
  -pitch $upper_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing \
  -pitch $upper_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 and between M8 and M9 are spread to keep the via
# spacing of the kit's rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bank grid
# ----------------------------------------------------------------------------

# The drop analysis draws a bank's current from the middle of each of its
# M6 pins, so a wide VDD strap runs over that middle and a VSS strap on
# either side, 0.8 um away, the closest that pdngen places them. Pairs of
# narrow straps every 21.6 um feed the pins along their length. Every
# crossing with a pin of the same net gets a via.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells lsu_bank \
  -halo {1.0 1.0 1.0 1.0} -grid_over_boundary
add_pdn_stripe -grid banks -layer M7 -width 0.544 -nets VDD -number_of_straps 1 \
  -pitch 10.0 -offset $bank_middle
add_pdn_stripe -grid banks -layer M7 -width 0.544 -nets VSS -number_of_straps 1 \
  -pitch 10.0 -offset [expr {$bank_middle - 0.8}]
add_pdn_stripe -grid banks -layer M7 -width 0.544 -nets VSS -number_of_straps 1 \
  -pitch 10.0 -offset [expr {$bank_middle + 0.8}]
add_pdn_stripe -grid banks -layer M7 -width 0.288 -spacing 0.096 -pitch 21.6 \
  -offset [expr {fmod($bank_middle + 10.8 - 0.192, 21.6)}]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid banks -layers {M7 M8}
