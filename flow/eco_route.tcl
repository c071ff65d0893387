# ------------------------------------------------------------------------------
# eco_route.tcl  Routes only the nets that the ECO changed
# ------------------------------------------------------------------------------

# The router moves the wires of neighbouring nets to make way, even under
# dont_touch. For the route every other net with wires is therefore made a
# special net, which the router neither routes nor moves but routes around,
# and a plain net again afterwards.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_edit.odb

set block [ord::get_db_block]

# Wiring faults of the start, such as a loop that its own route left on a
# net that the ECO does not touch, stay as they are. The route may add none.
set channel [open $::env(RESULTS_DIR)/eco_start_faults.txt]
set start_faults [string trim [read $channel]]
close $channel

set changed [dict create]
set channel [open $::env(RESULTS_DIR)/eco_changed_nets.txt]
while {[gets $channel name] >= 0} {
  if {$name ne ""} {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 994 "ECO: changed net $name is not in the edited database."
    }
    dict set changed $name 1
  }
}
close $channel

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  $net setSpecial
  lappend held $net
}
puts "ECO: [llength $held] nets held, [dict size $changed] nets to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ------------------------------------------------------------------------------
# Held nets back to plain nets
# ------------------------------------------------------------------------------

foreach net $held {
  $net clearSpecial
}

# The whole layout is checked once every net is a plain net again
set check_report $::env(REPORTS_DIR)/eco_route_check.rpt
file delete $check_report
detailed_route -check_only -output_drc $check_report
if {![file exists $check_report]} {
  utl::error FLW 996 "ECO: the router's check wrote no report."
}
set violations 0
set channel [open $check_report]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
set open {}
dict for {name flag} $changed {
  set net [$block findNet $name]
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend open $name
  }
}
puts "ECO: $violations routing violations, [llength $open] changed nets without wires"
if {$violations != 0 || [llength $open] > 0} {
  utl::error FLW 995 "ECO: the changed nets did not route clean: $violations violations, open [join $open {, }]"
}

set faults [check_wiring]
puts "ECO: $faults wiring faults after the route"
if {$faults > $start_faults} {
  utl::error FLW 998 "ECO: the route added wiring faults."
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: wrote 6_1_fill.odb"
