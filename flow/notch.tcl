# ------------------------------------------------------------------------------
# notch.tcl  Keep-outs of the notch and scan flop swap
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

lassign [die_size] width height
lassign [notch_corner $width $height] notch_x notch_y

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows beside the notch end one core margin short of its edge.
set row_end [to_dbu [expr {$notch_x - $::core_margin_x}]]
set row_top [to_dbu [expr {$notch_y - $::core_margin_y}]]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_top || [$box xMax] <= $row_end} {
    continue
  }
  set site    [$row getSite]
  set name    [$row getName]
  set origin  [$row getOrigin]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set count   [expr {($row_end - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $count $spacing
  incr cut
}
puts "Notch: $cut rows cut at x = [format %.2f [expr {$notch_x - $::core_margin_x}]] um"

# ------------------------------------------------------------------------------
# Placement and routing blockages
# ------------------------------------------------------------------------------

odb::dbBlockage_create $block $row_end $row_top [to_dbu $width] [to_dbu $height]

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $width] [to_dbu $height]
    lappend layers [$layer getName]
  }
}
puts "Notch: blocked on [join $layers {, }] from [format %.2f $notch_x], [format %.2f $notch_y] um"

source [file join [file dirname [info script]] scan_swap.tcl]
