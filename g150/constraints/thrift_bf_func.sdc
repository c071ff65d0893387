# ------------------------------------------------------------------------------
# thrift_bf_func.sdc  Functional mode of thrift_bf_g150
# ------------------------------------------------------------------------------

set here [file dirname [file normalize [info script]]]

source $here/thrift_bf_clocks.sdc

# Scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# The resets pass through their synchronizers in functional mode
set_case_analysis 0 [get_ports test_mode]

source $here/thrift_bf_environment.sdc
source $here/thrift_bf_ports.sdc
source $here/thrift_bf_crossings.sdc

# ------------------------------------------------------------------------------
# Scan hops between the clocks
# ------------------------------------------------------------------------------

# A chain passes from one clock to the other. With scan_en low such a hop
# carries no data, but the timer still sees a crossing into the scan data pin,
# so it keeps the bound of one clk period like the other crossings. Each hop
# is found from the stitched chains as a scan data pin that a register of the
# other clock, or a chain input, reaches. The bounds name only those pins and
# their launch points, so that no functional path can fall under them. The
# netlist has scan data pins only after the layout's scan swap.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data] > 0} {
  set clock_of [dict create]
  foreach clock {clk reg_clk} {
    foreach register [all_registers -clock $clock -cells] {
      dict set clock_of [get_full_name $register] $clock
    }
  }

  # Back from each scan data pin through the chain's buffers to the register
  # or chain input that launches it
  set into_reg_clk {}
  set into_clk     {}
  set from_clk     {}
  set from_reg_clk {}
  foreach pin $scan_data {
    # A spare flip-flop has its clock tied off and belongs to no chain
    set capture_cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $clock_of $capture_cell]} {
      continue
    }
    set capture [dict get $clock_of $capture_cell]
    set launch  ""
    set start   ""
    set through $pin
    for {set step 0} {$step < 32 && $start eq ""} {incr step} {
      set net [get_nets -of_objects $through]
      set port [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {[llength $port] > 0} {
        set launch clk
        set start $port
        break
      }
      set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
      set name [get_full_name $driver]
      if {[dict exists $clock_of $name]} {
        set launch [dict get $clock_of $name]
        set start $driver
        break
      }
      set through [get_pins -of_objects $driver -filter "direction == input"]
      if {[llength $through] != 1} {
        break
      }
    }
    if {$start eq "" || $launch eq $capture} {
      continue
    }
    if {$capture eq "reg_clk"} {
      lappend into_reg_clk $pin
      lappend from_clk $start
    } else {
      lappend into_clk $pin
      lappend from_reg_clk $start
    }
  }

  if {[llength $into_reg_clk] > 0} {
    # Scan hop from clk or a chain input into reg_clk, bounded as a crossing
    set_max_delay 6.667 -ignore_clock_latency -from $from_clk -to $into_reg_clk
    # The hop is asynchronous in functional mode, so it has no hold check
    set_false_path -hold -from $from_clk -to $into_reg_clk
  }
  if {[llength $into_clk] > 0} {
    # Scan hop from reg_clk, through the lockup latch, into clk, bounded as a crossing
    set_max_delay 6.667 -ignore_clock_latency -from $from_reg_clk -to $into_clk
    # The hop is asynchronous in functional mode, so it has no hold check
    set_false_path -hold -from $from_reg_clk -to $into_clk
  }
}
