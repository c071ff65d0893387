# ------------------------------------------------------------------------------
# place_spares.tcl  Placement repair, then spare cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] place_repair.tcl]
source [file join [file dirname [info script]] eco_spares.tcl]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Each cluster is dropped on its target and the legalizer spreads it into the
# free sites around. The spares are dont_touch, so the later repairs leave
# them alone.
set spares [eco_add_spares Spares]
detailed_placement
check_placement

set block [ord::get_db_block]
set area  0.0
set dbu   [$block getDbUnitsPerMicron]
foreach inst $spares {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Spares: %d cells, %.1f um2, among %d instances" [llength $spares] $area \
  [llength [$block getInsts]]]
