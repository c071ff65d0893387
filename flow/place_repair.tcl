# ------------------------------------------------------------------------------
# place_repair.tcl  Setup repair after detailed placement
# ------------------------------------------------------------------------------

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
