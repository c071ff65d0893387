# ------------------------------------------------------------------------------
# eco_join.tcl  Reads the joined ECO layout and checks its wiring
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/eco_spliced.def

# Rules and connectivity of the whole layout
set check_report $::env(REPORTS_DIR)/eco_join_check.rpt
file delete $check_report
detailed_route -check_only -output_drc $check_report
if {![file exists $check_report]} {
  utl::error FLW 997 "ECO: the router's check wrote no report."
}
set violations 0
set channel [open $check_report]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
set faults [check_wiring]
puts "ECO: joined layout: $violations routing violations, $faults wiring faults"
if {$violations != 0 || $faults != 0} {
  utl::error FLW 998 "ECO: the joined layout is not clean."
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: wrote 6_1_fill.odb"
