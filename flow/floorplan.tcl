# ------------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline of the frozen design
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------------------

# Flops that the flow will swap for scan flops grow by the difference of the
# two masters, so the outline is sized for the scan netlist.
set cell_area   0.0
set scan_growth 0.0
set flop_count  0
set sram        [$db findMaster $::sram_master]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name ne ""} {
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL"} {
      incr flop_count
      set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu - $area}]
    }
  }
}
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set sized_area  $::outline_cell_area

# ------------------------------------------------------------------------------
# Free area of a candidate outline
# ------------------------------------------------------------------------------

proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {$dx * $dy}]
}

# Core of the L less every SRAM with its halo, clipped to that core. The
# halos of neighbouring banks touch but never overlap.
proc free_area {width height sram_width sram_height} {
  lassign [notch_corner $width $height] notch_x notch_y
  set core  [list $::core_margin_x $::core_margin_y \
    [expr {$width - $::core_margin_x}] [expr {$height - $::core_margin_y}]]
  set notch [list [expr {$notch_x - $::core_margin_x}] [expr {$notch_y - $::core_margin_y}] \
    $width $height]
  set area [expr {[overlap_area $core $core] - [overlap_area $core $notch]}]
  foreach place [bank_places $width $height $sram_width $sram_height] {
    lassign $place x y
    set keep [list [expr {$x - $::sram_halo}] [expr {$y - $::sram_halo}] \
      [expr {$x + $sram_width + $::sram_halo}] [expr {$y + $sram_height + $::sram_halo}]]
    set area [expr {$area - [overlap_area $keep $core] + [overlap_area $keep $notch]}]
  }
  return $area
}

# ------------------------------------------------------------------------------
# Smallest outline at the utilization target
# ------------------------------------------------------------------------------

# Heights step by whole rows and widths by whole sites, so the core fills the
# rows exactly. The first height whose free area holds the cells at the target
# utilization is taken.
lassign [site_size] site_width row_height
set rows [expr {int(ceil((2 * $sram_height + 4 * $::sram_halo) / $row_height))}]
while 1 {
  set height [expr {$rows * $row_height + 2 * $::core_margin_y}]
  set sites  [expr {round(($::outline_aspect * $height - 2 * $::core_margin_x) / $site_width)}]
  set width  [expr {$sites * $site_width + 2 * $::core_margin_x}]
  set free   [free_area $width $height $sram_width $sram_height]
  if {$free > 0 && $sized_area / $free <= $::outline_utilization} {
    break
  }
  incr rows
  if {$rows * $row_height > 100000.0} {
    utl::error FLW 903 "Outline: no height up to 10 cm holds the cells."
  }
}

lassign [notch_corner $width $height] notch_x notch_y
set top [top_row_banks $notch_x $sram_width]

puts "Outline: netlist cell area      [format %10.1f $cell_area] um2 (SRAMs excluded)"
puts "Outline: scan growth            [format %10.1f $scan_growth] um2 ($flop_count flops to swap)"
puts "Outline: cell area for sizing   [format %10.1f $sized_area] um2 (OUTLINE_CELL_AREA, from the first routed run)"
puts "Outline: bounding box W x H     [format %.2f $width] x [format %.2f $height] um (W/H [format %.3f [expr {$width / $height}]])"
puts "Outline: notch from             [format %.2f $notch_x], [format %.2f $notch_y] um to the upper-right corner"
puts "Outline: free area              [format %10.1f $free] um2"
puts "Outline: utilization            [format %.2f [expr {100.0 * $sized_area / $free}]] % (target [expr {100 * $::outline_utilization}] %)"
puts "Outline: bank rows              $top on top, [expr {$::sram_count - $top}] on the bottom"

set ::env(DIE_AREA)  [list 0 0 $width $height]
set ::env(CORE_AREA) [list $::core_margin_x $::core_margin_y \
  [expr {$width - $::core_margin_x}] [expr {$height - $::core_margin_y}]]
