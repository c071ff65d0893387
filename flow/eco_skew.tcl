# ------------------------------------------------------------------------------
# eco_skew.tcl  Clock leaf balance on the routed database
# ------------------------------------------------------------------------------

# The tree's own balance works on placement estimates, and the routed wires
# move single leaves by up to about 50 ps either way, so the registers'
# spread grows from the estimate to the routed layout. This pass reads the
# routed and extracted arrivals of the clk registers at the slow corner and
# puts a buffer between each leaf and its registers where they come more
# than ECO_CLOCK_SKEW_AIM before the latest register. The buffer's delay is
# judged as the change that it makes to the estimated arrivals, added to the
# extracted ones: of the sizes that keep the leaf no later than the latest
# register, the one that brings it latest. Only the new cells move, and only
# the nets that they touch are routed again.
#
# The pass also puts a buffer at the clk pin where the tree's root stands
# farther than ECO_CLOCK_PORT_REACH from it. A tree built for skew alone
# has its root at its centre, about 500 um from the pin in the compact
# derivative, and the port then drives that wire itself: the chip's driver
# carries it, and the block's Liberty model can only lump it into the pin,
# so the model's clk insertion comes out later than the routed design's and
# every clk port arc optimistic (11 to 16 ps). The buffer stands above the
# whole tree, so it delays every sink alike and leaves the skew as it was.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

set input  5_3_fillcell.odb
set output 5_3_skew.odb
set aim    $::env(ECO_CLOCK_SKEW_AIM)

# A level short of power takes the smallest buffer that brings a leaf within
# the aim, and the latest-bringing one only where none does
set pick latest
if {[info exists ::env(ECO_CLOCK_SKEW_PICK)] && $::env(ECO_CLOCK_SKEW_PICK) ne ""} {
  set pick $::env(ECO_CLOCK_SKEW_PICK)
}
if {$pick ni {latest smallest}} {
  utl::error FLW 959 "ECO: ECO_CLOCK_SKEW_PICK is $pick, not latest or smallest."
}
puts "ECO: skew pass, $input to $output, aim $aim ns, $pick buffer"

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$input
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
scan_hop_bounds
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Leaf buffers, as the tree stage places them (cts_leaves.tcl)
# ------------------------------------------------------------------------------

proc register_arrivals {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::sram_master} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] \
      [list $pin [get_property $pin arrival_max_rise]]
  }
  return $leaves
}

proc leaf_balance {block pins cell name} {
  set iterms {}
  set x 0
  set y 0
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lappend iterms $iterm
    lassign [[$iterm getInst] getLocation] px py
    incr x $px
    incr y $py
  }
  set leaf   [[lindex $iterms 0] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net    [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  return [list $buffer $leaf $iterms]
}

proc leaf_unbalance {balance} {
  lassign $balance buffer leaf iterms
  set net [[$buffer findITerm X] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

# ------------------------------------------------------------------------------
# Clock port buffer
# ------------------------------------------------------------------------------

# The port's loads move onto a new net behind a buffer at the pin. The port
# net's old wire goes, and both nets are routed again with the port net's
# rule. Returns the buffer's name, or an empty string where every load is
# within the reach.
proc clock_port_buffer {block port reach_um} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 957 "ECO: no net on the clock port $port."
  }
  set net    [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    utl::error FLW 958 "ECO: the clock port $port drives no pin."
  }
  set units  [$block getDbUnitsPerMicron]
  set pin    [$bterm getBBox]
  set px     [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set py     [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set reach  0
  set names  {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set lx [expr {([$box xMin] + [$box xMax]) / 2}]
    set ly [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach [expr {max($reach, abs($lx - $px) + abs($ly - $py))}]
    lappend names [[$iterm getInst] getName]
  }
  set reach [expr {$reach / double($units)}]
  if {$reach <= $reach_um} {
    puts [format "ECO: clock port %s reaches %s within %.1f um, no buffer" $port [join $names {, }] $reach]
    return ""
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set name   ${port}_root_port
  set buffer [odb::dbInst_create $block $master $name]
  set inner  [odb::dbNet_create $block ${name}_out]
  $inner setSigType CLOCK
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $inner setNonDefaultRule $rule
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  set core [$block getCoreArea]
  set x [expr {$px - [$master getWidth] / 2}]
  set y [expr {$py - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "ECO: clock port %s was %.1f um from %s; %s placed at the pin" \
    $port $reach [join $names {, }] $name]
  return $name
}

# ------------------------------------------------------------------------------
# Extracted arrivals
# ------------------------------------------------------------------------------

proc leaf_spread {leaves} {
  set low  1e9
  set high -1e9
  dict for {net entries} $leaves {
    foreach entry $entries {
      set low  [expr {min($low, [lindex $entry 1])}]
      set high [expr {max($high, [lindex $entry 1])}]
    }
  }
  return [list $low $high]
}

eco_extract [file join $::env(RESULTS_DIR) eco_skew_before]
set extracted [register_arrivals]
lassign [leaf_spread $extracted] low latest
puts [format "ECO: extracted, registers %.4f to %.4f ns, skew %.4f ns" $low $latest [expr {$latest - $low}]]
eco_slack_table "extracted, before the balance"

# ------------------------------------------------------------------------------
# Balance
# ------------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

if {[info exists ::env(ECO_CLOCK_PORT_REACH)] && $::env(ECO_CLOCK_PORT_REACH) ne ""} {
  clock_port_buffer $block clk $::env(ECO_CLOCK_PORT_REACH)
  global_connect
}

estimate_parasitics -placement
set estimated [register_arrivals]

set balanced 0
dict for {net entries} $extracted {
  set pins     [lmap entry $entries {lindex $entry 0}]
  set arrivals [lmap entry $entries {lindex $entry 1}]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set last     [tcl::mathfunc::max {*}$arrivals]
  if {$earliest >= $latest - $aim} {
    continue
  }
  set before [lmap entry [dict get $estimated $net] {lindex $entry 1}]
  set best {}
  set within {}
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
    set balance [leaf_balance $block $pins $cell eco_clock_balance_$balanced]
    estimate_parasitics -placement
    set after [lmap pin $pins {get_property $pin arrival_max_rise}]
    leaf_unbalance $balance
    set shift [expr {([tcl::mathfunc::min {*}$after] - [tcl::mathfunc::min {*}$before] \
      + [tcl::mathfunc::max {*}$after] - [tcl::mathfunc::max {*}$before]) / 2.0}]
    set new_low  [expr {$earliest + $shift}]
    set new_high [expr {$last + $shift}]
    if {$new_high > $latest} {
      continue
    }
    if {[llength $best] == 0 || $new_low > [lindex $best 1]} {
      set best [list $cell $new_low $shift]
    }
    if {[llength $within] == 0 && $new_low >= $latest - $aim} {
      set within [list $cell $new_low $shift]
    }
  }
  if {$pick eq "smallest" && [llength $within] > 0} {
    set best $within
  }
  if {[llength $best] == 0} {
    puts [format "ECO:   %s stays %.4f ns early, no buffer keeps it within the latest register" \
      $net [expr {$latest - $earliest}]]
    continue
  }
  leaf_balance $block $pins [lindex $best 0] eco_clock_balance_$balanced
  puts [format "ECO:   %s %.4f ns early, %s adds %.4f ns, %.4f ns early after" \
    $net [expr {$latest - $earliest}] [lindex $best 0] [lindex $best 2] [expr {$latest - [lindex $best 1]}]]
  incr balanced
}
puts "ECO: $balanced leaf buffers added"

# Only the new cells move
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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
# Routing of the changed nets
# ------------------------------------------------------------------------------

global_route -end_incremental
set drc_report $::env(REPORTS_DIR)/5_3_skew_drc.rpt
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
set unrouted 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL" && ![$net isSpecial] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "ECO: $violations routing violations, $unrouted nets without wires"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

eco_extract [file join $::env(RESULTS_DIR) eco_skew_after]
lassign [leaf_spread [register_arrivals]] low high
puts [format "ECO: extracted, registers %.4f to %.4f ns, skew %.4f ns" $low $high [expr {$high - $low}]]
eco_slack_table "extracted, after the balance"
if {$violations > 0 || $unrouted > 0} {
  utl::error FLW 956 "ECO: the balanced result has $violations violations and $unrouted unrouted nets."
}

write_db $::env(RESULTS_DIR)/$output
puts "ECO: wrote $output"
