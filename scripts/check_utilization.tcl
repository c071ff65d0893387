# ------------------------------------------------------------------------------
# check_utilization.tcl  Standard-cell utilization of the free area
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# The outline was frozen at 46 % of the free area. The layout is held to 48 %,
# which leaves two points for the post-route ECO and later repairs.
# CHECK_UTILIZATION_LIMIT and CHECK_SIZING_TARGET (in percent) set a level's
# own bound and the utilization that it was sized for.
set sizing_target      46.0
set utilization_limit  48.0
set halo               20.0

if {[info exists ::env(CHECK_UTILIZATION_LIMIT)] && $::env(CHECK_UTILIZATION_LIMIT) ne ""} {
  set utilization_limit $::env(CHECK_UTILIZATION_LIMIT)
}
if {[info exists ::env(CHECK_SIZING_TARGET)] && $::env(CHECK_SIZING_TARGET) ne ""} {
  set sizing_target $::env(CHECK_SIZING_TARGET)
}

set failures 0

proc report {status name detail} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s  %-12s %s" $status $name $detail]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_utilization: FAIL, $failures check(s) failed"
    exit 1
  }
  puts "check_utilization: PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The environment names the DEF (CHECK_DEF) and the technology, cell and SRAM
# LEFs (CHECK_LEFS).
set missing {}
foreach variable {CHECK_DEF CHECK_LEFS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "not set: [join $missing {, }]"
  finish
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "cannot read [join $missing {, }]"
  finish
}
if {![string is double -strict $utilization_limit] || $utilization_limit <= 0} {
  report FAIL inputs "CHECK_UTILIZATION_LIMIT '$utilization_limit' is not a percentage"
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
set dbu   [$block getDbUnitsPerMicron]
report PASS inputs "[file tail $::env(CHECK_DEF)]: [llength [$block getInsts]] instances"

proc square_um {area} {
  return [expr {double($area) / $::dbu / $::dbu}]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

# Area of a box that a set of boxes covers, counting overlaps once. The box is
# cut into horizontal slabs at every edge of the boxes, and the covered length
# of each slab is the union of their spans across it.
proc covered_area {area_box cuts} {
  lassign $area_box ax0 ay0 ax1 ay1
  set clipped {}
  set edges [list $ay0 $ay1]
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    set x0 [expr {max($x0, $ax0)}]
    set y0 [expr {max($y0, $ay0)}]
    set x1 [expr {min($x1, $ax1)}]
    set y1 [expr {min($y1, $ay1)}]
    if {$x1 > $x0 && $y1 > $y0} {
      lappend clipped [list $x0 $y0 $x1 $y1]
      lappend edges $y0 $y1
    }
  }
  set edges [lsort -integer -unique $edges]
  set area 0
  for {set i 0} {$i + 1 < [llength $edges]} {incr i} {
    set bottom [lindex $edges $i]
    set top    [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach cut $clipped {
      lassign $cut x0 y0 x1 y1
      if {$y0 <= $bottom && $y1 >= $top} {
        lappend spans [list $x0 $x1]
      }
    }
    set length 0
    set reach ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$reach eq "" || $x0 > $reach} {
        incr length [expr {$x1 - $x0}]
        set reach $x1
      } elseif {$x1 > $reach} {
        incr length [expr {$x1 - $reach}]
        set reach $x1
      }
    }
    set area [expr {$area + double($length) * ($top - $bottom)}]
  }
  return $area
}

# ------------------------------------------------------------------------------
# Core
# ------------------------------------------------------------------------------

# Core box, spanned by the rows
set rows [$block getRows]
if {[llength $rows] == 0} {
  report FAIL core "the DEF has no rows"
  finish
}
set core ""
foreach row $rows {
  lassign [box [$row getBBox]] x0 y0 x1 y1
  if {$core eq ""} {
    set core [list $x0 $y0 $x1 $y1]
  }
  lassign $core cx0 cy0 cx1 cy1
  set core [list [expr {min($cx0, $x0)}] [expr {min($cy0, $y0)}] [expr {max($cx1, $x1)}] [expr {max($cy1, $y1)}]]
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
report PASS core [format "%.2f x %.2f um from %.2f, %.2f um, %.0f um2" \
  [expr {($core_x1 - $core_x0) / double($dbu)}] [expr {($core_y1 - $core_y0) / double($dbu)}] \
  [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] [square_um $core_area]]

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# Hard placement blockage at the die's upper-right corner
set die [box [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set notch ""
foreach blockage [$block getBlockages] {
  set shape [box [$blockage getBBox]]
  lassign $shape x0 y0 x1 y1
  if {![$blockage isSoft] && $x1 == $die_x1 && $y1 == $die_y1 && $x0 > $die_x0 && $y0 > $die_y0} {
    set notch $shape
  }
}
if {$notch eq ""} {
  report FAIL notch "no hard placement blockage at the upper-right corner of the die"
  finish
}
set notch_area [covered_area $core [list $notch]]
if {$notch_area <= 0} {
  report FAIL notch "the notch blockage misses the core"
  finish
}
lassign $notch x0 y0 x1 y1
report PASS notch [format "%.2f x %.2f um from %.2f, %.2f um, %.0f um2 of the core" \
  [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [square_um $notch_area]]

# ------------------------------------------------------------------------------
# SRAMs and halos
# ------------------------------------------------------------------------------

set halo_dbu [expr {round($halo * $dbu)}]
set keepouts {}
set unplaced {}
set macro_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
    continue
  }
  lassign [box [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] \
    [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
}
if {$macro_count == 0} {
  report FAIL macros "no SRAM in the DEF"
  finish
}
if {[llength $unplaced] > 0} {
  report FAIL macros "[llength $unplaced] SRAMs not placed, such as [lindex $unplaced 0]"
  finish
}

# Halos are clipped to the core, and where one reaches into the notch that
# part is counted once, with the notch.
set taken [covered_area $core [concat $keepouts [list $notch]]]
set keepout_area [expr {$taken - $notch_area}]
report PASS macros [format "%d SRAMs of %.0f um2 with %.0f um halos, %.0f um2 of the core" \
  $macro_count [square_um $macro_area] $halo [square_um $keepout_area]]

set free_area [expr {$core_area - $taken}]
if {$free_area <= 0} {
  report FAIL free "no free area left ([format %.0f [square_um $free_area]] um2)"
  finish
}
report PASS free [format "%.0f um2 = core %.0f - notch %.0f - SRAMs and halos %.0f um2" \
  [square_um $free_area] [square_um $core_area] [square_um $notch_area] [square_um $keepout_area]]

# ------------------------------------------------------------------------------
# Cell area
# ------------------------------------------------------------------------------

# Fill and decap cells are spacers in the kit's LEF. Names are checked too,
# for a library that gives them the plain core class.
set cell_count 0
set cell_area  0.0
set left_out   [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set type [$master getType]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]
      || [regexp -nocase {fill|decap|tap} $name] || ![string match CORE* $type]} {
    dict incr left_out $type
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
}
set skipped {}
dict for {type count} $left_out {
  lappend skipped "$count [string tolower $type]"
}
if {[llength $skipped] == 0} {
  set skipped [list "none"]
}
if {$cell_count == 0} {
  report FAIL cells "no standard cell in the DEF"
  finish
}
report PASS cells [format "%d standard cells, %.0f um2 (left out: %s)" \
  $cell_count [square_um $cell_area] [join $skipped {, }]]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set utilization [expr {100.0 * $cell_area / $free_area}]
set detail [format "%.2f %% = %.0f / %.0f um2 (limit %.1f %%, sized for %.0f %%)" \
  $utilization [square_um $cell_area] [square_um $free_area] $utilization_limit $sizing_target]
if {$utilization > $utilization_limit} {
  report FAIL utilization $detail
} else {
  report PASS utilization $detail
}

finish
