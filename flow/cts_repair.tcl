# ------------------------------------------------------------------------------
# cts_repair.tcl  Constraints and timing repair on the clock tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# A tree for every clock
# ------------------------------------------------------------------------------

# The tree builder can leave a clock with few registers on its port's net. A
# sink found there gets one buffer between the port and all of its loads.
foreach port {clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_inv_* [$master getName]]} {
      lappend sinks [[$iterm getInst] getName]
    }
  }
  if {[llength $sinks] > 0} {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 \
      -buffer_name ${port}_root -net_name ${port}_root
    puts "Clock tree: $port drove [join $sinks {, }] directly, buffered at its port"
  }
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival of each clock at its
# registers, which the helper sourced by the constraints finds only once this
# flag is set.
set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]

# Hold into the SRAMs' address and data pins reads about 70 ps worse after
# extraction than on the estimates. Their clock pins take 0.12 ns of hold
# uncertainty in place of 0.05, so that the repair leaves that room there
# alone.
set sram_clocks [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] \
  -filter "name == A_CLK"]
set_clock_uncertainty -hold 0.12 $sram_clocks

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# SRAM clocks ahead of their output registers
# ------------------------------------------------------------------------------

# Late clock arrival at a pin, in ns
proc late_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 941 "Clock tree: no rising arrival at [get_full_name $pin]."
  }
  return $late
}

# Each bank output register captures A_DOUT near the end of the cycle, so its
# clock must come no earlier than its SRAM's. The tree balances the SRAM pins
# with the registers, and after routing a pin was seen up to 43 ps late. An
# SRAM whose A_CLK comes less than the corner's margin ahead of its earliest
# output register is moved up the tree to the nearest net of the same
# polarity, which is one buffer or two inverters earlier. A tree cell left
# without loads goes.
set sram_early_margin {slow 0.06 fast 0.03}

proc register_arrivals {sram scene} {
  set arrivals {}
  foreach pin [get_pins [get_full_name $sram]/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set register [get_cells -of_objects $load]
      if {[get_property $register is_macro]} {
        continue
      }
      lappend arrivals [late_arrival [get_pins [get_full_name $register]/CLK] $scene]
    }
  }
  return $arrivals
}

# Input net of the tree cell that drives net, and whether that cell inverts
proc tree_parent {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return {}
    }
    set input [$inst findITerm A]
    return [list [$input getNet] [string match sg13g2_inv_* $master]]
  }
  return {}
}

# Loads of a net other than its drivers
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

foreach sram [get_cells -filter "ref_name == $::sram_master" *] {
  set name      [get_full_name $sram]
  set clock_pin [get_pins $name/A_CLK]
  set early     1
  set offsets   {}
  foreach {scene margin} $sram_early_margin {
    set arrivals [register_arrivals $sram $scene]
    if {[llength $arrivals] == 0} {
      utl::error FLW 942 "Clock tree: no output register found behind $name."
    }
    set offset [expr {[tcl::mathfunc::min {*}$arrivals] - [late_arrival $clock_pin $scene]}]
    lappend offsets [format "%s %.3f" $scene $offset]
    if {$offset < $margin} {
      set early 0
    }
  }
  if {$early} {
    continue
  }

  set iterm  [[$block findInst $name] findITerm A_CLK]
  set net    [$iterm getNet]
  set target {}
  set parity 0
  while {$target eq ""} {
    set parent [tree_parent $net]
    if {$parent eq ""} {
      break
    }
    lassign $parent net inverted
    set parity [expr {$parity ^ $inverted}]
    if {$parity == 0} {
      set target $net
    }
  }
  if {$target eq ""} {
    puts "Clock tree: $name ahead of its registers by [join $offsets {, }] ns, no earlier net of its polarity"
    continue
  }
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $target

  # Tree cells left without loads
  set net $old_net
  set removed {}
  while {[llength [net_loads $net]] == 0 && [$net getName] ne [$target getName]} {
    set driver {}
    foreach driver_iterm [$net getITerms] {
      set driver [$driver_iterm getInst]
    }
    if {$driver eq "" || [tree_parent $net] eq ""} {
      break
    }
    set next [[$driver findITerm A] getNet]
    lappend removed [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  estimate_parasitics -placement
  puts [format "Clock tree: %s ahead of its registers by %s ns, moved to %s at %.3f ns slow, %d tree cells removed" \
    $name [join $offsets {, }] [$target getName] [late_arrival $clock_pin slow] [llength $removed]]
}

# ------------------------------------------------------------------------------
# Register clock in step with the compute clock
# ------------------------------------------------------------------------------

# Mean arrival at the clock pins of a clock's flip-flops. Clock gates and
# SRAMs are left out.
proc mean_latency {clock scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || ![string match sg13g2_*df* [get_property $cell ref_name]]} {
      continue
    }
    set sum [expr {$sum + [late_arrival $pin $scene]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# In scan shift both clock ports carry the one tester clock in phase, and the
# register port's crossings are then timed with hold. Their launch on the
# small reg_clk tree would come over a nanosecond ahead of the deep clk tree,
# so reg_clk is delayed at its root by a chain of buffers until the two trees
# meet at the fast corner, where hold binds. No repair pads these crossings,
# since the functional constraints take their hold checks off. The crossings
# have no logic in either direction, so the trees should meet after
# extraction, which reads the long clk tree about 60 ps faster than these
# estimates do. The chain stops that much short.
set extraction_gain 0.06
set compute_latency [expr {[mean_latency clk fast] - $extraction_gain}]
set register_latency [mean_latency reg_clk fast]
set stage 0.0
set stages 0
set port_net [[$block findBTerm reg_clk] getNet]
while {$register_latency + $stage / 2 < $compute_latency && $stages < 40} {
  insert_buffer -net [$port_net getName] -buffer_cell sg13g2_buf_2 \
    -buffer_name reg_clk_delay -net_name reg_clk_delay
  estimate_parasitics -placement
  set latency [mean_latency reg_clk fast]
  set stage [expr {$latency - $register_latency}]
  set register_latency $latency
  incr stages
}
foreach scene {slow fast} {
  puts [format "Clock tree: %s corner, mean latency of clk %.3f ns, reg_clk %.3f ns (%d delay buffers)" \
    $scene [mean_latency clk $scene] [mean_latency reg_clk $scene] $stages]
}

# ------------------------------------------------------------------------------
# Repair and legalize
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_tns -max -digits 3 > $report
report_tns -min -digits 3 >> $report
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "Clock tree: worst $delay slack at the $corner corner"
    report_checks -path_delay $delay -scene $corner -format slack_only -digits 3
    report_checks -path_delay $delay -scene $corner -format slack_only -digits 3 >> $report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 3 >> $report
report_checks -path_delay max -scene slow -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report
report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 >> $report

# ------------------------------------------------------------------------------
# Bank read path
# ------------------------------------------------------------------------------

# The SRAM's clock against those of its output registers, which capture
# DOUT near the end of the cycle
set report $::env(REPORTS_DIR)/4_cts_banks.rpt
set file [open $report w]
foreach scene {slow fast} {
  foreach sram [get_cells -filter "ref_name == $::sram_master" *] {
    set name [get_full_name $sram]
    set registers {}
    foreach pin [get_pins $name/A_DOUT*] {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set register [get_full_name [get_cells -of_objects $load]]
        lappend registers [late_arrival [get_pins $register/CLK] $scene]
      }
    }
    puts $file [format "%-5s %-40s A_CLK %6.3f, output registers %6.3f to %6.3f ns" $scene $name \
      [late_arrival [get_pins $name/A_CLK] $scene] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  }
}
close $file
report_checks -path_delay max -scene slow -through [get_pins */A_DOUT*] -group_path_count 8 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 3 >> $report
