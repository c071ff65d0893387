# ------------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# The ECO runs once for each mode. The functional pass repairs setup and hold
# with the flow's constraints. The shift pass repairs hold with the shift
# mode's constraints, which time the crossings between the clocks with hold,
# as both clock ports then carry one tester clock.
# A level whose routed clock leaves are balanced first (eco_skew.tcl) starts
# the functional pass from that pass's database.
set mode $::env(ECO_MODE)
set start 5_3_fillcell.odb
if {[info exists ::env(ECO_FUNC_INPUT)] && $::env(ECO_FUNC_INPUT) ne ""} {
  set start $::env(ECO_FUNC_INPUT)
}
set passes [dict create \
  func  [list $start 5_4_eco_func.odb] \
  shift [list 5_4_eco_func.odb 5_4_eco.odb]]
if {![dict exists $passes $mode]} {
  utl::error FLW 953 "ECO: no pass for mode $mode."
}
lassign [dict get $passes $mode] input output
puts "ECO: $mode pass, $input to $output"

# The constraints are read from the project, not from the SDC that the flow
# wrote after the clock tree, which carries the tree stage's extra hold
# uncertainty at the SRAM clocks.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input

set block [ord::get_db_block]

# Margins of the flow's own repairs. Hold is aimed 20 ps past the flow's
# margin, because the new cells' nets are only estimates until they are
# routed, and the extraction here still reads a few picoseconds apart from
# the sign-off's.
set setup_margin     0.0
set hold_margin      [expr {$::env(HOLD_SLACK_MARGIN) + 0.02}]
set hold_report_at   $::env(HOLD_SLACK_MARGIN)

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FLOW_CONSTRAINTS)
  scan_hop_bounds
} else {
  read_sdc [file join [file dirname $::env(FLOW_CONSTRAINTS)] thrift_bf_shift.sdc]
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global-route estimates against extraction
# ------------------------------------------------------------------------------

# The flow's last repair works on global-route estimates. The worst hold
# endpoints of both readings are listed with both slacks, so that the record
# shows where the margin goes.
source $::env(PLATFORM_DIR)/setRC.tcl
set before [file join $::env(RESULTS_DIR) eco_${mode}_before]
eco_extract $before
eco_slack_table "extracted, before the repair"
set ends [eco_worst_ends fast min 12]
set ::extracted [dict create]
foreach end $ends {
  dict set ::extracted {*}$end
}

estimate_parasitics -global_routing
eco_slack_table "global-route estimates"
foreach end [eco_worst_ends fast min 12] {
  lappend ends $end
}
set estimated [dict create]
foreach end $ends {
  set pin [lindex $end 0]
  dict set estimated $pin [eco_end_slack $pin fast min]
}

eco_read_extracted $before
foreach pin [dict keys $estimated] {
  if {![dict exists $::extracted $pin]} {
    dict set ::extracted $pin [eco_end_slack $pin fast min]
  }
}
puts "ECO: worst hold endpoints at the fast corner: global-route estimate, extraction, difference"
foreach pin [lsort -command {apply {{a b} {
    expr {[dict get $::extracted $a] < [dict get $::extracted $b] ? -1 : 1}}}} [dict keys $estimated]] {
  set estimate [dict get $estimated $pin]
  set extract  [dict get $::extracted $pin]
  puts [format "ECO:   %-66s %8.4f %8.4f %+8.4f" $pin $estimate $extract [expr {$extract - $estimate}]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# Setup in shift mode has over 2 ns in hand at the 40 ns tester clock
if {$mode eq "func"} {
  repair_timing -setup -setup_margin $setup_margin
}
# Only endpoints under the margin are padded, so that the routed design
# changes no more than the repair needs
repair_timing -hold -hold_margin $hold_margin -hold_missed_only

# Only new and resized cells move: every other cell is locked while the rows
# are legalized, and gets its status back afterwards.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName] \
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Changes
# ------------------------------------------------------------------------------

set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    lappend added "$name ($master)"
  } elseif {[dict get $cells_before $name] ne $master} {
    lappend resized "$name ([dict get $cells_before $name] to $master)"
  }
}
set removed 0
dict for {name master} $cells_before {
  if {[$block findInst $name] eq "NULL" && ![string match FILLER_* $name]} {
    incr removed
  }
}
puts "ECO: [llength $added] cells added, [llength $resized] resized, $removed removed (fillers aside)"
foreach line [concat $added $resized] {
  puts "ECO:   $line"
}

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------

# The incremental global route drops the wires of the nets that the edits
# touched, and the detailed router keeps every other wire.
set unrouted_before 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted_before
  }
}
global_route -end_incremental
puts "ECO: $unrouted_before nets to route after the edits"

set drc_report $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
puts "ECO: $violations routing violations after the detailed route"

set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: $unrouted nets without wires"

# ------------------------------------------------------------------------------
# Fill and result
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract [file join $::env(RESULTS_DIR) eco_${mode}_after]
eco_slack_table "extracted, after the repair"

set hold_after [eco_worst fast min]
set setup_after [eco_worst slow max]
if {$violations > 0 || $unrouted > 0} {
  utl::error FLW 950 "ECO: the routed result has $violations violations and $unrouted unrouted nets."
}
puts "ECO: worst hold endpoints at the fast corner after the repair"
foreach end [eco_worst_ends fast min 5] {
  puts [format "ECO:   %-66s %8.4f" {*}$end]
}
puts "ECO: worst setup endpoints at the slow corner after the repair"
foreach end [eco_worst_ends slow max 5] {
  puts [format "ECO:   %-66s %8.4f" {*}$end]
}
if {$hold_after < $hold_report_at} {
  puts [format "ECO: hold %.4f ns stays below the margin of %.2f ns, at:" $hold_after $hold_report_at]
  foreach end [eco_worst_ends fast min 10] {
    puts [format "ECO:   %-70s %8.4f" {*}$end]
  }
}

write_db $::env(RESULTS_DIR)/$output
puts "ECO: wrote $output"
