# ------------------------------------------------------------------------------
# eco_route.tcl  Routes only the nets that the ECO changed
# ------------------------------------------------------------------------------

# The router moves the wires of neighbouring nets to make way, even under
# dont_touch. In this scratch session every other net is therefore made a
# special net, with its wires as special shapes, which the router keeps as
# they are and routes around. The routes of the changed nets are then
# written out and joined to the edited database by the next step.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/eco_edit.odb

set block [ord::get_db_block]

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
# Held nets as special shapes
# ------------------------------------------------------------------------------

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set boxes {}
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      lappend boxes [list $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set special [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    odb::dbSBox_create $special {*}$box NONE
  }
  incr shapes [llength $boxes]
  lappend held $net
}
puts "ECO: [llength $held] nets held as $shapes special shapes, [dict size $changed] nets to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The held shapes count in the check, so the whole layout is checked here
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

# Only the changed nets' routes are written: the special shapes go first.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $::env(RESULTS_DIR)/eco_routes.def
puts "ECO: wrote eco_routes.def"
