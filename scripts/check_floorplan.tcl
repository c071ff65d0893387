# ------------------------------------------------------------------------------
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The notch corner is snapped to whole sites across x and whole rows across
# y. The outline grows by whole rows, and one row adds about 0.6 % of free
# area, so the utilization that sized it lies within a band of the level's
# sizing utilization. The outline is sized from the routed design's frozen
# cell area, and the placed cells stay below a ceiling. The sizing
# utilization (OUTLINE_UTILIZATION), the band (OUTLINE_UTILIZATION_BAND) and
# the ceiling (PLACED_UTILIZATION_CEILING) are settings of the level, read
# below; the values here apply where the settings give none.
set aspect_target        1.6
set aspect_tolerance     0.005
set notch_width_share    0.40
set notch_height_share   0.45
set notch_x_tolerance    1.0
set notch_y_tolerance    4.0
set utilization_target   46.0
set utilization_band     1.0
set placed_utilization   56.0

set sram_count           8
set halo                 20.0
set register_reach       30.0
set pin_edge_tolerance   0.5

set chain_count          4
set chain_spread         1

set top_signal_layer     Metal5
set metal5_share_limit   0.30

set failures 0

proc report {status name detail} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s  %-18s %s" $status $name $detail]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_floorplan: $failures check(s) failed"
    exit 1
  }
  puts "check_floorplan: all checks passed"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The environment names the placed DEF (CHECK_DEF), the technology, cell and
# SRAM LEFs (CHECK_LEFS), the flow settings files (CHECK_CONFIG), the netlist
# that the flow read (CHECK_NETLIST) and the chain order that the stitch step
# wrote (CHECK_CHAINS). Every check prints one line, and any failure or
# unreadable input ends with exit status 1.
set missing {}
foreach variable {CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_NETLIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "not set: [join $missing {, }]"
  finish
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_CONFIG) $::env(CHECK_NETLIST)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "cannot read [join $missing {, }]"
  finish
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  report FAIL inputs "reading the layout stopped: $message"
  finish
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
report PASS inputs "[file tail $::env(CHECK_DEF)]: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0
  }
  return [expr {double($dx) * $dy}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# A level's settings file follows the shared one and overrides it.
set settings [dict create]
foreach file $::env(CHECK_CONFIG) {
  set config [open $file]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $config
}

set levels [dict create]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set levels [$layer getName] [$layer getRoutingLevel]
  }
}
set top_level [dict get $levels $top_signal_layer]

set problems {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $name]} {
    lappend problems "$name not found"
  } elseif {![dict exists $levels [dict get $settings $name]]} {
    lappend problems "$name names no routing layer"
  }
}
if {[llength $problems] == 0} {
  set low  [dict get $settings MIN_ROUTING_LAYER]
  set high [dict get $settings MAX_ROUTING_LAYER]
  if {[dict get $levels $high] > $top_level} {
    lappend problems "signals routed up to $high, above $top_signal_layer"
  }
}

# The banks are instances of the level's SRAM, which must be a block of the
# LEFs.
set sram_master ""
set sram "NULL"
if {![dict exists $settings SRAM]} {
  lappend problems "SRAM not found"
} else {
  set sram_master [dict get $settings SRAM]
  set sram [[ord::get_db] findMaster $sram_master]
  if {$sram eq "NULL" || ![$sram isBlock]} {
    lappend problems "SRAM $sram_master is no block in the LEFs"
  }
}
if {[llength $problems] > 0} {
  report FAIL settings [join $problems {; }]
} else {
  report PASS settings "signal routing $low to $high, banks of $sram_master"
}

# Outline rule of the level
set rule_problems {}
foreach {name variable scale} {OUTLINE_UTILIZATION utilization_target 100.0 \
    OUTLINE_UTILIZATION_BAND utilization_band 1.0 PLACED_UTILIZATION_CEILING placed_utilization 1.0} {
  if {![dict exists $settings $name]} {
    continue
  }
  set value [dict get $settings $name]
  if {![string is double -strict $value] || $value <= 0.0} {
    lappend rule_problems "$name is not a positive number ($value)"
    continue
  }
  set $variable [expr {$scale * $value}]
}
if {[llength $rule_problems] > 0} {
  report FAIL outline_rule [join $rule_problems {; }]
} else {
  report PASS outline_rule [format "sized at %.1f %% +- %.1f, placed at most %.1f %%" \
    $utilization_target $utilization_band $placed_utilization]
}

if {$sram eq "NULL"} {
  finish
}

# ------------------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------------------

set die    [box [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set width  [um [expr {$die_x1 - $die_x0}]]
set height [um [expr {$die_y1 - $die_y0}]]
set aspect [expr {$width / $height}]
if {$die_x0 != 0 || $die_y0 != 0 || abs($aspect - $aspect_target) > $aspect_tolerance} {
  report FAIL outline [format "W x H = %.2f x %.2f um, W/H %.4f against %.1f" $width $height $aspect $aspect_target]
} else {
  report PASS outline [format "W x H = %.2f x %.2f um, W/H %.4f" $width $height $aspect]
}

# The notch is the obstruction at the upper-right corner of the die, the same
# on every routing layer.
set notch ""
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  set layer [$shape getTechLayer]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$shape xMax] == $die_x1 && [$shape yMax] == $die_y1} {
    if {$notch eq ""} {
      set notch [box $shape]
    }
    if {[box $shape] eq $notch} {
      lappend notch_layers [$layer getName]
    }
  }
}
set unblocked {}
foreach layer [dict keys $levels] {
  if {$layer ni $notch_layers} {
    lappend unblocked $layer
  }
}
if {$notch eq ""} {
  report FAIL notch "no routing obstruction at the upper-right corner of the die"
  finish
}
lassign $notch notch_x0 notch_y0
set notch_x [um $notch_x0]
set notch_y [um $notch_y0]
set notch_detail [format "from %.2f, %.2f um: %.3f W x %.3f H" $notch_x $notch_y \
  [expr {($width - $notch_x) / $width}] [expr {($height - $notch_y) / $height}]]
if {[llength $unblocked] > 0} {
  report FAIL notch "$notch_detail, not blocked on [join $unblocked {, }]"
} elseif {abs($notch_x - (1.0 - $notch_width_share) * $width) > $notch_x_tolerance
          || abs($notch_y - (1.0 - $notch_height_share) * $height) > $notch_y_tolerance} {
  report FAIL notch "$notch_detail against $notch_width_share W x $notch_height_share H"
} else {
  report PASS notch "$notch_detail, blocked on every routing layer"
}

# ------------------------------------------------------------------------------
# Notch keep-out
# ------------------------------------------------------------------------------

set intruders {}
foreach inst [$block getInsts] {
  if {[overlap [box [$inst getBBox]] $notch] > 0} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlap [box [$row getBBox]] $notch] > 0} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[overlap [box $shape] $notch] > 0} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlap [box $shape] $notch] > 0} {
        lappend intruders "grid [$net getName]"
        break
      }
    }
  }
}
set notch_blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [overlap [box [$blockage getBBox]] $notch] >= [overlap $notch $notch]} {
    set notch_blocked 1
  }
}

# Signal wires, read from the DEF's NETS section: a wire that enters the notch
# has a point in it, since the notch reaches the die's edges.
set wire_points 0
set wire_layers {}
set in_nets 0
set def [open $::env(CHECK_DEF)]
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {(?:ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
    lappend wire_layers $layer
    set x ""
    set y ""
    foreach {- px py} [regexp -all -inline {\(\s*(\S+)\s+(\S+)[^)]*\)} $rest] {
      if {$px ne "*"} {
        set x $px
      }
      if {$py ne "*"} {
        set y $py
      }
      incr wire_points
      if {$x > $notch_x0 && $y > $notch_y0} {
        lappend intruders "wire at $x $y"
      }
    }
  }
}
close $def

set intruders [lsort -unique $intruders]
if {[llength $intruders] > 0} {
  report FAIL keep-out "[llength $intruders] objects in the notch, such as [lrange $intruders 0 2]"
} elseif {!$notch_blocked} {
  report FAIL keep-out "no hard placement blockage covers the notch"
} else {
  report PASS keep-out "no cell, row, pin, grid or wire in the notch ($wire_points wire points read)"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set rows_box ""
foreach row [$block getRows] {
  lassign [box [$row getBBox]] x0 y0 x1 y1
  if {$rows_box eq ""} {
    set rows_box [list $x0 $y0 $x1 $y1]
  }
  lassign $rows_box rx0 ry0 rx1 ry1
  set rows_box [list [expr {min($rx0, $x0)}] [expr {min($ry0, $y0)}] \
    [expr {max($rx1, $x1)}] [expr {max($ry1, $y1)}]]
}
lassign $rows_box core_x0 core_y0 core_x1 core_y1

set sram_width  [um [$sram getWidth]]
set sram_height [um [$sram getHeight]]

# Side of the macro that holds its signal pins, in the master's own frame
set pin_y 0.0
set pin_count 0
foreach mterm [$sram getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set pin_y [expr {$pin_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
      incr pin_count
    }
  }
}
set pins_low [expr {$pin_count > 0 && $pin_y / $pin_count < [$sram getHeight] / 2.0}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      set index -1
    }
    lappend banks [list $index $inst]
  }
}
set banks [lsort -integer -index 0 $banks]

set margin_x [um [expr {$core_x0 - $die_x0}]]
set top_count 3
if {$notch_x - 2 * $margin_x >= 4 * $sram_width + 6 * $halo} {
  set top_count 4
}

set grid [$tech getManufacturingGrid]
set problems {}
if {[llength $banks] != $sram_count} {
  lappend problems "[llength $banks] banks, $sram_count expected"
}
set previous_x ""
for {set i 0} {$i < [llength $banks]} {incr i} {
  lassign [lindex $banks $i] index inst
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set orient [$inst getOrient]
  set name "bank $index"
  if {$index != $i} {
    lappend problems "bank indexes are not 0 to [expr {$sram_count - 1}]"
    break
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
    lappend problems "$name is not placed"
  }
  lassign [$inst getOrigin] ox oy
  if {$ox % $grid || $oy % $grid || $x0 % $grid || $y0 % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    lappend problems "$name leaves the core"
  }
  if {$i == $top_count} {
    set previous_x ""
  }
  if {$previous_x ne "" && $x0 <= $previous_x} {
    lappend problems "$name is not right of the bank before it"
  }
  set previous_x $x0

  # Pins on the master's bottom edge face down in R0 and up in MX.
  set faces_down [expr {$pins_low == ($orient in {R0 MY})}]
  if {$i < $top_count} {
    if {$y1 != $core_y1 || $orient ne "R0" || !$faces_down} {
      lappend problems "$name is not on the top edge in R0 with its pins down"
    }
  } else {
    if {$y0 != $core_y0 || $orient ne "MX" || $faces_down} {
      lappend problems "$name is not on the bottom edge in MX with its pins up"
    }
  }
  foreach other $banks {
    set other_inst [lindex $other 1]
    if {$other_inst ne $inst && [overlap [box [$inst getBBox]] [box [$other_inst getBBox]]] > 0} {
      lappend problems "$name overlaps bank [lindex $other 0]"
    }
  }
}
if {[llength $problems] > 0} {
  report FAIL macros [join [lsort -unique $problems] {; }]
} else {
  report PASS macros "$top_count banks on top in R0, [expr {$sram_count - $top_count}] on the bottom in MX, pins facing the core, on the grid"
}

# ------------------------------------------------------------------------------
# Bank output registers
# ------------------------------------------------------------------------------

# The register behind each DOUT pin, found as the flop whose D the pin drives,
# directly or through one buffer.
set problems {}
set farthest 0.0
set found 0
foreach bank $banks {
  lassign $bank index inst
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match A_DOUT* $pin] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [box [$iterm getBBox]]
    set loads [[$iterm getNet] getITerms]
    set register ""
    for {set i 0} {$i < [llength $loads]} {incr i} {
      set load [lindex $loads $i]
      set cell [$load getInst]
      set master [[$cell getMaster] getName]
      if {![$load isInputSignal]} {
        continue
      }
      if {[regexp {^sg13g2_buf} $master]} {
        lappend loads {*}[[[$cell getFirstOutput] getNet] getITerms]
      } elseif {[regexp {^sg13g2_s?df} $master] && [[$load getMTerm] getName] eq "D"} {
        set register $cell
      }
    }
    if {$register eq ""} {
      lappend problems "no register behind bank $index $pin"
      continue
    }
    lassign $pin_box px0 py0 px1 py1
    lassign [box [$register getBBox]] rx0 ry0 rx1 ry1
    set distance [um [expr {hypot(($rx0 + $rx1 - $px0 - $px1) / 2.0, ($ry0 + $ry1 - $py0 - $py1) / 2.0)}]]
    set farthest [expr {max($farthest, $distance)}]
    incr found
    if {$distance > $register_reach} {
      lappend problems [format "bank %d %s register %.1f um away" $index $pin $distance]
    }
  }
}
if {[llength $problems] > 0} {
  report FAIL bank-registers "[llength $problems] faults, such as [lrange $problems 0 2]"
} else {
  report PASS bank-registers [format "%d output registers, the farthest %.1f um from its DOUT pin (limit %.0f um)" \
    $found $farthest $register_reach]
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
set problems {}
set halo_boxes {}
foreach bank $banks {
  lassign $bank index inst
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set keep [list [expr {max($x0 - $halo_dbu, $core_x0)}] [expr {max($y0 - $halo_dbu, $core_y0)}] \
    [expr {min($x1 + $halo_dbu, $core_x1)}] [expr {min($y1 + $halo_dbu, $core_y1)}]]
  lappend halo_boxes $keep
  set covered 0
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [overlap [box [$blockage getBBox]] $keep] >= [overlap $keep $keep]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "no hard blockage covers the halo of bank $index"
  }
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} {
      continue
    }
    if {[overlap [box [$other getBBox]] $keep] > 0} {
      lappend problems "[$other getName] in the halo of bank $index"
    }
  }
}
if {[llength $problems] > 0} {
  report FAIL halos "[llength $problems] faults, such as [lrange $problems 0 2]"
} else {
  report PASS halos "$halo um hard placement blockage around each bank, no cell inside"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Free area: the rows less the parts under the banks' halo blockages, which
# hold the banks themselves.
set free 0.0
foreach row [$block getRows] {
  set row_box [box [$row getBBox]]
  set free [expr {$free + [overlap $row_box $row_box]}]
  foreach keep $halo_boxes {
    set free [expr {$free - [overlap $row_box $keep]}]
  }
}
set free [expr {$free / $dbu / $dbu}]

proc master_area {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Netlist area with each flop counted as its scan twin, as the outline was
# sized before scan insertion and repair.
set netlist_area 0.0
set netlist_cells 0
set unknown {}
set netlist [open $::env(CHECK_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*(sg13g2_\w+)\s+\S} $line -> cell]} {
    continue
  }
  regsub {^sg13g2_df} $cell {sg13g2_sdf} cell
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    lappend unknown $cell
    continue
  }
  set netlist_area [expr {$netlist_area + [master_area $master]}]
  incr netlist_cells
}
close $netlist

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  set placed_area [expr {$placed_area + [master_area $master]}]
}

# Frozen cell area that sized the outline, a setting of the level
set frozen_area 0.0
if {[dict exists $settings OUTLINE_CELL_AREA]} {
  regexp {^([0-9.]+)$} [dict get $settings OUTLINE_CELL_AREA] -> frozen_area
}

set sized  [expr {100.0 * $frozen_area / $free}]
set placed [expr {100.0 * $placed_area / $free}]
set detail [format "free area %.0f um2; frozen cell area %.0f um2 = %.2f %%; netlist with scan flops %.0f um2 (%d cells); placed %.0f um2 = %.2f %%" \
  $free $frozen_area $sized $netlist_area $netlist_cells $placed_area $placed]
if {[llength $unknown] > 0 || $netlist_cells == 0} {
  report FAIL utilization "netlist cells not in the LEFs: [lrange [lsort -unique $unknown] 0 4]"
} elseif {$frozen_area <= 0.0} {
  report FAIL utilization "no frozen cell area (OUTLINE_CELL_AREA) in the flow settings"
} elseif {abs($sized - $utilization_target) > $utilization_band} {
  report FAIL utilization "$detail, target $utilization_target +- $utilization_band %"
} elseif {$placed > $placed_utilization} {
  report FAIL utilization "$detail, placed above $placed_utilization %"
} else {
  report PASS utilization "$detail"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set bottom_limit $core_x1
foreach bank $banks {
  lassign [box [[lindex $bank 1] getBBox]] x0 y0
  if {$y0 == $core_y0} {
    set bottom_limit [expr {min($bottom_limit, $x0)}]
  }
}

set tolerance [expr {round($pin_edge_tolerance * $dbu)}]
set counts [dict create left 0 notch 0 bottom 0 supply 0]
set problems {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend problems "$name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin $bpins {
      foreach shape [$bpin getBoxes] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} {
          lappend problems "$name has a pin on [[$shape getTechLayer] getName]"
        }
      }
    }
    dict incr counts supply
    continue
  }
  if {[regexp {^beam_} $name]} {
    set side left
  } elseif {[regexp {^stave_} $name]} {
    set side notch
  } elseif {[regexp {^(reg_|scan_)} $name] || $name in {clk rst_n test_mode}} {
    set side bottom
  } else {
    lappend problems "$name belongs to no interface"
    continue
  }
  foreach bpin $bpins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      lassign [box $shape] x0 y0 x1 y1
      if {$layer ni {Metal2 Metal3}} {
        lappend problems "$name on $layer"
      }
      switch $side {
        left {
          set good [expr {$x0 <= $die_x0 + $tolerance && $y1 < $core_y1}]
        }
        notch {
          set good [expr {abs($x1 - $notch_x0) <= $tolerance && $y0 >= $notch_y0 && $y1 <= $die_y1}]
        }
        bottom {
          set good [expr {$y0 <= $die_y0 + $tolerance && $x1 <= $bottom_limit}]
        }
      }
      if {!$good} {
        lappend problems "$name is off its $side edge"
      }
    }
  }
  dict incr counts $side
}
if {[llength $problems] > 0} {
  report FAIL pins "[llength $problems] faults, such as [lrange $problems 0 2]"
} else {
  report PASS pins [format "beam %d on the left edge, stave %d on the notch edge, %d on the bottom left of the banks, %d supply on TopMetal1" \
    [dict get $counts left] [dict get $counts notch] [dict get $counts bottom] [dict get $counts supply]]
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set problems {}
foreach layer [lsort -unique $wire_layers] {
  if {![dict exists $levels $layer] || [dict get $levels $layer] > $top_level} {
    lappend problems "signal wire on $layer"
  }
}
set metal5_over {}
set strap_length [expr {round(10.0 * $dbu)}]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {$layer eq "TopMetal2"} {
        lappend problems "[$net getName] on TopMetal2"
      }
      # Short Metal5 pieces belong to the via stacks from the rails up.
      if {$layer eq "Metal5" && max([$shape getDX], [$shape getDY]) >= $strap_length} {
        set over 0
        foreach bank $banks {
          if {[overlap [box $shape] [box [[lindex $bank 1] getBBox]]] > 0} {
            set over 1
            dict lappend metal5_over [lindex $bank 0] [box $shape]
          }
        }
        if {!$over} {
          lappend problems "[$net getName] Metal5 strap off the banks"
        }
      }
    }
  }
}

# Each Metal5 strap takes its width and one wide-metal spacing on each side
# from the signal tracks over a bank.
set spacing [expr {round(0.24 * $dbu)}]
set worst_share 0.0
foreach bank $banks {
  lassign $bank index inst
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  set taken 0
  if {[dict exists $metal5_over $index]} {
    foreach strap [lsort -unique [dict get $metal5_over $index]] {
      lassign $strap sx0 sy0 sx1 sy1
      set taken [expr {$taken + min($sy1 + $spacing, $y1) - max($sy0 - $spacing, $y0)}]
    }
  } else {
    lappend problems "bank $index has no Metal5 straps"
  }
  set worst_share [expr {max($worst_share, double($taken) / ($y1 - $y0))}]
}
if {$worst_share > $metal5_share_limit} {
  lappend problems [format "Metal5 straps take %.0f %% of a bank's tracks" [expr {100 * $worst_share}]]
}
if {[llength $problems] > 0} {
  report FAIL layers "[llength [lsort -unique $problems]] faults, such as [lrange [lsort -unique $problems] 0 2]"
} else {
  report PASS layers [format "signal wires on %s, nothing on TopMetal2, Metal5 straps over the banks take %.0f %% of their tracks" \
    [expr {[llength $wire_layers] ? [join [lsort -unique $wire_layers] {, }] : "no layer yet"}] [expr {100 * $worst_share}]]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Loads of a net, followed through buffers, inverters and lockup latches. Each
# load carries the number of inversions on its way.
proc scan_loads {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inversions
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst $inversions]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list lockup $inst $inversions]
        lappend nets [list [[$inst findITerm Q] getNet] $inversions]
      } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
        lappend nets [list [[$inst getFirstOutput] getNet] $inversions]
      } elseif {[regexp {^sg13g2_inv} $master]} {
        lappend nets [list [[$inst getFirstOutput] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set candidate [[$driver getInst] findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# A spare scan flop has its clock tied off and belongs to no chain
set scan_flops 0
set stitched 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_driver [expr {$clock_net eq "NULL" ? "NULL" : [$clock_net getFirstOutput]}]
    if {$clock_driver ne "NULL" && [string match *tie* [[[$clock_driver getInst] getMaster] getName]]} {
      incr spare_flops
      continue
    }
    incr scan_flops
    if {[[$inst findITerm SCD] getNet] ne "NULL"} {
      incr stitched
    }
  }
}

set problems {}
set traced {}
set lengths {}
if {$scan_flops == 0 || $stitched == 0} {
  report FAIL chains "no stitched scan flops ($scan_flops scan flops)"
} else {
  set members [dict create]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      lappend problems "no port scan_in\[$chain\]"
      continue
    }
    set net [$port getNet]
    set order {}
    set clock ""
    set lockups 0
    set last ""
    set ended ""
    for {set step 0} {$step <= $scan_flops} {incr step} {
      set loads [scan_loads $net]
      set next [lsearch -all -inline -index 0 $loads flop]
      set outs [lsearch -all -inline -index 0 $loads port]
      set latches [lsearch -all -inline -index 0 $loads lockup]
      if {[llength $next] + [llength $outs] != 1} {
        lappend problems "chain $chain forks or stops after [llength $order] flops"
        break
      }
      if {[lindex [concat $next $outs] 0 2] % 2} {
        lappend problems "chain $chain inverts after [llength $order] flops"
      }
      if {[llength $outs] == 1} {
        set ended [lindex $outs 0 1]
        break
      }
      set inst [lindex $next 0 1]
      set flop_clock [clock_port [$inst findITerm CLK]]
      if {$clock ne "" && $flop_clock ne $clock && [llength $latches] == 0} {
        lappend problems "chain $chain changes from $clock to $flop_clock without a lockup latch"
      }
      incr lockups [llength $latches]
      set clock $flop_clock
      if {[dict exists $members [$inst getName]]} {
        lappend problems "[$inst getName] is in two chains"
        break
      }
      dict set members [$inst getName] $chain
      lappend order [$inst getName]
      set last $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {$ended ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at '$ended', not scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend traced $order
    lappend lengths [llength $order]
  }
  if {[dict size $members] != $scan_flops} {
    lappend problems "[expr {$scan_flops - [dict size $members]}] scan flops in no chain"
  }
  if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > $chain_spread} {
    lappend problems "chain lengths $lengths differ by more than $chain_spread"
  }

  # The order written for the scan simulation must match the layout.
  if {![info exists ::env(CHECK_CHAINS)] || ![file readable $::env(CHECK_CHAINS)]} {
    lappend problems "no chain order file"
  } else {
    set listed {}
    set file [open $::env(CHECK_CHAINS)]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {![regexp {^(\d+)\s+(\d+|-)\s+(\S+)\s+(\S+)$} $line -> chain position name clock]} {
        lappend problems "unparsed line in the chain order file: $line"
        break
      }
      if {$position ne "-"} {
        dict lappend listed $chain $name
      }
    }
    close $file
    for {set chain 0} {$chain < [llength $traced]} {incr chain} {
      if {![dict exists $listed $chain] || [dict get $listed $chain] ne [lindex $traced $chain]} {
        lappend problems "chain $chain in the order file differs from the layout"
      }
    }
  }

  if {[llength $problems] > 0} {
    report FAIL chains "[llength $problems] faults, such as [lrange $problems 0 2]"
  } else {
    report PASS chains "$chain_count chains of [join $lengths {, }] flops, scan_in\[i\] to scan_out\[i\], order file agrees, $spare_flops spare flops with their clock tied off"
  }
}

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# A level whose placement adds spares must hold a cluster for the register
# port, the sequencer, the crossbar and each lane of the netlist, all of one
# size. Spares found in any other layout are held to the same rule.
set spare_clusters [dict create]
set lanes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_([a-z_]+?[0-9]*)_[a-z]+_[0-9]+$} $name -> cluster]} {
    dict incr spare_clusters $cluster
  } elseif {[regexp {^g_lane\\?\[([0-9]+)\\?\]\.} $name -> lane] && $lane ni $lanes} {
    lappend lanes $lane
  }
}
set spares_expected [expr {[dict exists $settings POST_DETAIL_PLACE_TCL] && \
  [string match *place_spares.tcl* [dict get $settings POST_DETAIL_PLACE_TCL]]}]
set wanted {reg_port sequencer crossbar}
foreach lane [lsort -integer $lanes] {
  lappend wanted lane$lane
}
set sizes [lsort -unique [dict values $spare_clusters]]
set spare_total [tcl::mathop::+ 0 {*}[dict values $spare_clusters]]
if {[dict size $spare_clusters] == 0 && !$spares_expected} {
  report PASS spares "none placed, and the level's placement adds none"
} elseif {[llength $lanes] == 0} {
  report FAIL spares "no lane cells (g_lane\[N\]) in the layout to hold the clusters to"
} elseif {[lsort [dict keys $spare_clusters]] ne [lsort $wanted]} {
  set found [expr {[dict size $spare_clusters] > 0 ? [lsort [dict keys $spare_clusters]] : "none"}]
  report FAIL spares "clusters $found, expected [lsort $wanted]"
} elseif {[llength $sizes] != 1} {
  report FAIL spares "cluster sizes differ: $sizes"
} else {
  report PASS spares "$spare_total cells in [dict size $spare_clusters] clusters of $sizes, [llength $lanes] lanes"
}

finish
