# ------------------------------------------------------------------------------
# pins.tcl  Pins by interface on the edges of the L
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

lassign [die_size] width height
lassign [notch_corner $width $height] notch_x notch_y
set sram        [$db findMaster $::sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set places      [bank_places $width $height $sram_width $sram_height]

# Pins sit on tracks: Metal2 columns every 0.48 um along the bottom edge and
# Metal3 rows every 0.42 um along the vertical edges.
set column_pitch 0.48
set row_pitch    0.42
set pin_length   1.0
set pin_width    0.2
set pin_spacing  2.4
set edge_spacing 0.24

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spreads the ports evenly over the span from low to high on one edge,
# centred and at most pin_spacing apart.
proc pin_positions {count low high pitch spacing} {
  set step [expr {min($spacing, ($high - $low) / max($count, 1))}]
  set step [expr {max($pitch, floor($step / $pitch) * $pitch)}]
  set first [expr {($low + $high - ($count - 1) * $step) / 2.0}]
  set first [expr {ceil($first / $pitch) * $pitch}]
  if {$first < $low || $first + ($count - 1) * $step > $high} {
    utl::error FLW 911 "Pins: $count pins do not fit between $low and $high um."
  }
  set positions {}
  for {set i 0} {$i < $count} {incr i} {
    lappend positions [expr {$first + $i * $step}]
  }
  return $positions
}

# ------------------------------------------------------------------------------
# Beam stream, left edge
# ------------------------------------------------------------------------------

# Between the bottom core edge and the halo of bank 0, on the top row.
set top_row_bottom [expr {[lindex $places 0 1] - $::sram_halo}]
set ports {}
foreach pattern {beam_tready beam_tvalid beam_tlast beam_tuser* beam_tdata*} {
  lappend ports {*}[port_bits $pattern]
}
set ys [pin_positions [llength $ports] [expr {$::core_margin_y + $::sram_halo}] \
  $top_row_bottom $row_pitch $pin_spacing]
foreach port $ports y $ys {
  place_pin -pin_name $port -layer Metal3 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width]
}
puts [format "Pins: %d beam pins on the left edge from %.2f to %.2f um" [llength $ports] [lindex $ys 0] [lindex $ys end]]

# ------------------------------------------------------------------------------
# Stave stream, inner vertical edge of the notch
# ------------------------------------------------------------------------------

# The edge lies inside the bounding box. The pins end one Metal3 spacing
# short of it, clear of the notch's routing blockage. Where the top bank row
# reaches the notch, the pins stay below its halo.
set stave_high [expr {$height - $::core_margin_y}]
foreach place $places {
  lassign $place x y orient
  if {$orient eq "R0" && $x + $sram_width + $::sram_halo > $notch_x - $::core_margin_x} {
    set stave_high [expr {min($stave_high, $y - $::sram_halo)}]
  }
}
set ports {}
foreach pattern {stave_tready stave_tvalid stave_tlast stave_tdata*} {
  lappend ports {*}[port_bits $pattern]
}
set ys [pin_positions [llength $ports] [expr {$notch_y + $::sram_halo}] $stave_high \
  $row_pitch $pin_spacing]
foreach port $ports y $ys {
  place_pin -pin_name $port -layer Metal3 \
    -location [list [expr {$notch_x - $edge_spacing - $pin_length / 2}] $y] \
    -pin_size [list $pin_length $pin_width]
}
puts [format "Pins: %d stave pins on the notch edge at x = %.2f um from %.2f to %.2f um" [llength $ports] $notch_x [lindex $ys 0] [lindex $ys end]]

# ------------------------------------------------------------------------------
# Register port, clocks, resets and scan, bottom edge
# ------------------------------------------------------------------------------

# Left of the halo of the leftmost bank on the bottom row. The register port
# comes first from the left, the compute clock and its reset last, nearest
# the core.
set bottom_left $width
foreach place $places {
  lassign $place x y orient
  if {$orient eq "MX"} {
    set bottom_left [expr {min($bottom_left, $x - $::sram_halo)}]
  }
}
set ports {}
foreach pattern {reg_rdata* reg_ack reg_wdata* reg_addr* reg_we reg_req reg_clk reg_rst_n
                 scan_in* scan_out* scan_en test_mode rst_n clk} {
  lappend ports {*}[port_bits $pattern]
}
set xs [pin_positions [llength $ports] [expr {$::core_margin_x + $::sram_halo}] $bottom_left \
  $column_pitch $pin_spacing]
foreach port $ports x $xs {
  place_pin -pin_name $port -layer Metal2 -location [list $x [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
}
puts [format "Pins: %d pins on the bottom edge from %.2f to %.2f um" [llength $ports] [lindex $xs 0] [lindex $xs end]]

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  utl::error FLW 912 "Pins: ports without a place: [join $unplaced {, }]"
}
