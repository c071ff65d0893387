# ------------------------------------------------------------------------------
# cts_leaves.tcl  Buffers that bring early clock leaves later
# ------------------------------------------------------------------------------

# The tree builder bounds the skew between registers that share paths, and
# left the clk registers 0.21 ns apart over all (run gr-1), against 0.15 ns
# outside the SRAM branches. Where a leaf's registers come more than
# CLOCK_SKEW_AIM before the latest register, a buffer at their centre goes
# between the leaf and those registers: of the sizes that keep them no later
# than the latest register, the one that brings them latest.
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

set skew_aim $::env(CLOCK_SKEW_AIM)
estimate_parasitics -placement
set leaves [register_arrivals]
set latest 0.0
dict for {net entries} $leaves {
  foreach entry $entries {
    set latest [expr {max($latest, [lindex $entry 1])}]
  }
}
set balanced 0
dict for {net entries} $leaves {
  set pins     [lmap entry $entries {lindex $entry 0}]
  set earliest [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
  if {$earliest >= $latest - $skew_aim} {
    continue
  }
  set best {}
  foreach cell {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {
    set balance [leaf_balance $block $pins $cell clock_balance_$balanced]
    estimate_parasitics -placement
    set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    leaf_unbalance $balance
    if {$high <= $latest && $low > $earliest && ([llength $best] == 0 || $low > [lindex $best 1])} {
      set best [list $cell $low]
    }
  }
  if {[llength $best] == 0} {
    puts [format "Clock skew: %s stays %.3f ns early, no buffer keeps it within the latest register" \
      $net [expr {$latest - $earliest}]]
    continue
  }
  leaf_balance $block $pins [lindex $best 0] clock_balance_$balanced
  puts [format "Clock skew: %s %.3f ns early, %s brings it to %.3f ns early" \
    $net [expr {$latest - $earliest}] [lindex $best 0] [expr {$latest - [lindex $best 1]}]]
  incr balanced
}
estimate_parasitics -placement
set low $latest
set high 0.0
dict for {net entries} [register_arrivals] {
  foreach entry $entries {
    set low  [expr {min($low, [lindex $entry 1])}]
    set high [expr {max($high, [lindex $entry 1])}]
  }
}
puts [format "Clock skew: %d leaf buffers, registers %.3f to %.3f ns, skew %.3f ns by these estimates" \
  $balanced $low $high [expr {$high - $low}]]
