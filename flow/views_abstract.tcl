# ------------------------------------------------------------------------------
# views_abstract.tcl  Abstract LEF and parasitics of the routed block
# ------------------------------------------------------------------------------

set views $::env(VIEWS_DIR)
set work  $::env(VIEWS_WORK)
set name  $::env(DESIGN_NAME)

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The notch is found from its routing obstructions, which hold every layer.
# They go before the abstract is written, so that no layer of the abstract
# is blocked over the notch for their sake, TopMetal2 among them.
set die [$block getDieArea]
set notch {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
if {$notch eq ""} {
  utl::error FLW 951 "Views: no notch obstruction at the upper-right corner of the die."
}
lassign [lmap value $notch {expr {double($value) / $dbu}}] notch_x notch_y width height
puts [format "Views: notch from %.2f, %.2f um to %.2f, %.2f um" $notch_x $notch_y $width $height]

# ------------------------------------------------------------------------------
# Openings in front of the stave pins
# ------------------------------------------------------------------------------

# The stave pins end one spacing short of the notch's inner edge. The
# blockage in that gap opens in front of each pin, a spacing wider on either
# side, so that the neighbour's wires reach the pins from the notch.
set openings {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        {expr {double($value) / $dbu}}] x0 y0 x1 y1
      if {$y0 >= $notch_y && $x1 < $notch_x && $x1 > $notch_x - 1.0} {
        set spacing [expr {double([$layer getSpacing]) / $dbu}]
        dict lappend openings [$layer getName] \
          [list $x1 [expr {$y0 - $spacing}] $notch_x [expr {$y1 + $spacing}]]
      }
    }
  }
}
puts "Views: [llength [concat {*}[dict values $openings]]] openings in front of pins at the notch"

# ------------------------------------------------------------------------------
# Abstract LEF
# ------------------------------------------------------------------------------

set draft $work/$name.draft.lef
write_abstract_lef -bloat_occupied_layers $draft

# Parts of rectangle a outside rectangle b
proc subtract {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $a]
  }
  set parts {}
  if {$by0 > $ay0} {
    lappend parts [list $ax0 $ay0 $ax1 $by0]
  }
  if {$by1 < $ay1} {
    lappend parts [list $ax0 $by1 $ax1 $ay1]
  }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} {
    lappend parts [list $ax0 $y0 $bx0 $y1]
  }
  if {$bx1 < $ax1} {
    lappend parts [list $bx1 $y0 $ax1 $y1]
  }
  return $parts
}

proc subtract_all {parts holes} {
  foreach hole $holes {
    set left {}
    foreach part $parts {
      lappend left {*}[subtract $part $hole]
    }
    set parts $left
  }
  return $parts
}

# The blockages are cut back to the L and opened in front of the stave pins.
# The L is drawn on the OVERLAP layer, so that a neighbour may stand in the
# notch.
set notch_box [list $notch_x $notch_y $width $height]
set input  [open $draft r]
set output [open $views/$name.lef w]
set in_obstructions 0
set shapes 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
    puts $output $line
    puts $output "    LAYER OVERLAP ;"
    foreach part [subtract [list 0 0 $width $height] $notch_box] {
      puts $output "     RECT  [join [lmap value $part {format %.3f $value}] { }] ;"
    }
    continue
  }
  if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
  }
  if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
    set holes [list $notch_box]
    if {[dict exists $openings $layer_name]} {
      lappend holes {*}[dict get $openings $layer_name]
    }
  }
  if {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    foreach part [subtract_all [list [list $x0 $y0 $x1 $y1]] $holes] {
      puts $output "${indent}RECT  [join [lmap value $part {format %.3f $value}] { }] ;"
      incr shapes
    }
    continue
  }
  puts $output $line
}
close $input
close $output
puts "Views: $views/$name.lef, $shapes blockage rectangles outside the notch"

# ------------------------------------------------------------------------------
# Parasitics at both corners
# ------------------------------------------------------------------------------

# The nominal parasitics come from an extraction of the routed DEF in a
# session of their own (views_spef.tcl), with the extractor and the via
# resistance that the sign-off uses; the router's own extraction reads about
# 4% more capacitance. The kit's extraction rules are nominal only. The slow
# corner takes their capacitance 12% up and the fast corner 12% down, the
# spread of the kit's other rule sets, as sign-off does.
set input [open $work/$name.nominal.spef r]
set text  [read $input]
close $input
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    utl::error FLW 952 "Views: no capacitance unit of 1 PF in the extracted parasitics."
  }
  set output [open $views/${name}_$corner.spef w]
  puts -nonewline $output $scaled
  close $output
  puts "Views: $views/${name}_$corner.spef"
}
