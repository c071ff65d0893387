# ------------------------------------------------------------------------------
# place_repair.tcl  Setup repair after detailed placement
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port buffers at their pins
# ------------------------------------------------------------------------------

# The placer puts a port's buffer beside its loads, which for the stave inputs
# and the scan ports lie several hundred microns from the pin. The port then
# drives that wire itself, which the chip's driver must carry and the block's
# timing model can only lump into the pin. Each buffer that is a port's only
# cell is moved to its pin and legalized there, so that the wire lies behind
# it.
set block [ord::get_db_block]
set core  [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [$inst getMaster]
  if {![string match sg13g2_buf_* [$master getName]] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "Placement: $moved port buffers moved to their pins"
detailed_placement

# ------------------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Supply of every cell
# ------------------------------------------------------------------------------

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Reports at the slow corner
# ------------------------------------------------------------------------------

# The worst slack and the TNS are taken over both corners. Setup binds at the
# slow one, whose paths follow.
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay max -corner slow -group_path_count 100 -endpoint_path_count 1 \
  -sort_by_slack -format end >> $report
puts "Placed timing in $report:"
report_worst_slack -max -digits 3
report_tns -max -digits 3
