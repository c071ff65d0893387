# ------------------------------------------------------------------------------
# check_views_abstract.tcl  Hand-off LEF against the routed design
# ------------------------------------------------------------------------------

set failures 0

proc report {status name detail} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s  %-24s %s" $status $name $detail]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_views_abstract: FAIL, $failures check(s) failed"
    exit 1
  }
  puts "check_views_abstract: PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The environment names the views folder (CHECK_VIEWS), the routed DEF
# (CHECK_DEF), the technology, cell and SRAM LEFs that it was made with
# (CHECK_LEFS) and the work folder (CHECK_WORK) that holds the netlist's port
# list.
set missing {}
foreach variable {CHECK_VIEWS CHECK_DEF CHECK_LEFS CHECK_WORK} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "not set: [join $missing {, }]"
  finish
}
set abstract  $::env(CHECK_VIEWS)/thrift_bf.lef
set port_file $::env(CHECK_WORK)/ports.txt
foreach file [concat $abstract $::env(CHECK_DEF) $::env(CHECK_LEFS) $port_file] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "cannot read [join $missing {, }]"
  finish
}

# The abstract is read after the routed design, so that its library holds
# nothing but the block.
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  read_lef $abstract
} message]} {
  report FAIL inputs "reading the layout stopped: $message"
  finish
}
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster thrift_bf]
if {$master eq "NULL"} {
  report FAIL inputs "[file tail $abstract] holds no macro thrift_bf"
  finish
}
report PASS inputs "[file tail $abstract] and [file tail $::env(CHECK_DEF)]"

proc um {value} {
  return [format %.2f [expr {double($value) / $::dbu}]]
}

proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}

proc box_um {shape} {
  return "([join [lmap value $shape {um $value}] {, }])"
}

# Area of the part of rectangle a inside rectangle b
proc overlap_area {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0
  }
  return [expr {wide($dx) * $dy}]
}

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

set die [box [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set width  [$master getWidth]
set height [$master getHeight]
set detail "SIZE [um $width] BY [um $height], die [box_um $die]"
if {[$master getType] ne "BLOCK"} {
  report FAIL size "class [$master getType], BLOCK expected"
} elseif {$die_x0 != 0 || $die_y0 != 0 || $width != $die_x1 || $height != $die_y1} {
  report FAIL size $detail
} else {
  report PASS size $detail
}

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# In the routed design the notch is a routing obstruction at the upper-right
# corner of the die, on every routing layer.
set notch ""
set notch_layers {}
foreach obstruction [$block getObstructions] {
  set shape [box [$obstruction getBBox]]
  if {[lindex $shape 2] == $die_x1 && [lindex $shape 3] == $die_y1} {
    if {$notch ne "" && $shape ne $notch} {
      report FAIL notch "obstructions of two sizes at the upper-right corner: [box_um $notch] and [box_um $shape]"
      finish
    }
    set notch $shape
    lappend notch_layers [[$obstruction getBBox] getTechLayer]
  }
}
if {$notch eq ""} {
  report FAIL notch "no obstruction at the upper-right corner of the die in [file tail $::env(CHECK_DEF)]"
  finish
}
report PASS notch "[box_um $notch] in the routed design, on [llength $notch_layers] layers"

# The OVERLAP shapes must cover the L exactly: inside the die, clear of the
# notch, not overlapping each other, and of the L's area.
set overlap {}
set others {}
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "OVERLAP"} {
    lappend overlap [box $shape]
  } else {
    lappend others [list [expr {$layer eq "NULL" ? "none" : [$layer getName]}] [box $shape]]
  }
}
set l_area [expr {wide($die_x1 - $die_x0) * ($die_y1 - $die_y0) - [overlap_area $notch $die]}]
set area 0
set faults {}
foreach shape $overlap {
  set area [expr {$area + [overlap_area $shape $shape]}]
  if {[overlap_area $shape $die] != [overlap_area $shape $shape]} {
    lappend faults "[box_um $shape] leaves the die"
  }
  if {[overlap_area $shape $notch] > 0} {
    lappend faults "[box_um $shape] reaches into the notch"
  }
}
for {set i 0} {$i < [llength $overlap]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $overlap]} {incr j} {
    if {[overlap_area [lindex $overlap $i] [lindex $overlap $j]] > 0} {
      lappend faults "[box_um [lindex $overlap $i]] overlaps [box_um [lindex $overlap $j]]"
    }
  }
}
if {[llength $overlap] == 0} {
  report FAIL overlap "no OVERLAP obstruction"
} elseif {[llength $faults] > 0} {
  report FAIL overlap "[llength $faults] faults, such as [lindex $faults 0]"
} elseif {$area != $l_area} {
  report FAIL overlap [format "%d rectangles of %.0f um2, the L has %.0f um2" \
    [llength $overlap] [expr {double($area) / $dbu / $dbu}] [expr {double($l_area) / $dbu / $dbu}]]
} else {
  report PASS overlap [format "%d rectangles cover the L, %.0f um2" \
    [llength $overlap] [expr {double($area) / $dbu / $dbu}]]
}

# The neighbour in the notch and the chip's TopMetal2 must find nothing of the
# block there.
set blocked {}
foreach entry $others {
  lassign $entry layer shape
  if {[overlap_area $shape $notch] > 0 || $layer eq "TopMetal2"} {
    lappend blocked "$layer [box_um $shape]"
  }
}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {[overlap_area [box $shape] $notch] > 0 || $layer eq "TopMetal2"} {
        lappend blocked "[$mterm getName] $layer [box_um [box $shape]]"
      }
    }
  }
}
if {[llength $blocked] > 0} {
  report FAIL keep-out "[llength $blocked] shapes in the notch or on TopMetal2, such as [lindex $blocked 0]"
} else {
  report PASS keep-out "[llength $others] obstructions on other layers, none in the notch or on TopMetal2"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Name, direction and every shape with its layer, in database units
proc shapes {boxes} {
  set list {}
  foreach shape $boxes {
    lappend list "[[$shape getTechLayer] getName] [box $shape]"
  }
  return [lsort $list]
}

set routed [dict create]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  dict set routed [$bterm getName] [list [$bterm getIoType] [shapes $boxes]]
}
set abstract_pins [dict create]
foreach mterm [$master getMTerms] {
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  dict set abstract_pins [$mterm getName] [list [$mterm getIoType] [shapes $boxes]]
}

set faults {}
dict for {name entry} $routed {
  if {![dict exists $abstract_pins $name]} {
    lappend faults "$name missing"
    continue
  }
  lassign $entry direction boxes
  lassign [dict get $abstract_pins $name] lef_direction lef_boxes
  if {$direction ne $lef_direction} {
    lappend faults "$name $lef_direction, $direction in the routed design"
  } elseif {$boxes ne $lef_boxes} {
    set extra [lindex [lmap shape $lef_boxes {expr {$shape in $boxes ? [continue] : $shape}}] 0]
    if {$extra eq ""} {
      lappend faults "$name lacks shapes of the routed design"
    } else {
      lappend faults "$name has [lindex $extra 0] [box_um [lrange $extra 1 end]], not in the routed design"
    }
  }
}
foreach name [dict keys $abstract_pins] {
  if {![dict exists $routed $name]} {
    lappend faults "$name not in the routed design"
  }
}
set shape_count [tcl::mathop::+ {*}[lmap {name entry} $abstract_pins {llength [lindex $entry 1]}]]
if {[llength $faults] > 0} {
  report FAIL pins "[llength $faults] of [dict size $routed] pins differ, such as [lindex $faults 0]"
} else {
  report PASS pins "[dict size $abstract_pins] pins and $shape_count shapes agree in name, direction, layer and position"
}

# Signal pins against the netlist's ports
set netlist_ports [dict create]
set input [open $port_file r]
while {[gets $input line] >= 0} {
  if {[llength $line] != 2} {
    report FAIL netlist "unparsed line in [file tail $port_file]: $line"
    finish
  }
  dict set netlist_ports {*}$line
}
close $input
set faults {}
set signal_count 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_count
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {![dict exists $netlist_ports $name]} {
    lappend faults "$name not in the netlist"
  } elseif {[dict get $netlist_ports $name] ne $direction} {
    lappend faults "$name $direction, [dict get $netlist_ports $name] in the netlist"
  }
  dict unset netlist_ports $name
}
foreach name [dict keys $netlist_ports] {
  lappend faults "$name missing"
}
if {[llength $faults] > 0} {
  report FAIL netlist "[llength $faults] differences from the netlist's ports, such as [lindex $faults 0]"
} else {
  report PASS netlist "$signal_count signal pins match the netlist's ports and directions"
}

finish
