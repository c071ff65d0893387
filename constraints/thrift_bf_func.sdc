# ------------------------------------------------------------------------------
# thrift_bf_func.sdc  Functional mode of thrift_bf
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
# so it keeps the bound of one clk period like the other crossings. The netlist
# has scan data pins only after the layout's scan swap.
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data] > 0} {
  set clk_registers     [all_registers -clock clk -cells]
  set reg_clk_registers [all_registers -clock reg_clk -cells]
  set reg_clk_names     {}
  foreach register $reg_clk_registers {
    dict set reg_clk_names [get_full_name $register] 1
  }
  set into_reg_clk {}
  set into_clk     {}
  foreach pin $scan_data {
    if {[dict exists $reg_clk_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend into_reg_clk $pin
    } else {
      lappend into_clk $pin
    }
  }
  set from_clk [concat [get_ports scan_in*] $clk_registers]

  # Scan hop from clk or a chain input into reg_clk, bounded as a crossing
  set_max_delay 8.51 -ignore_clock_latency -from $from_clk -to $into_reg_clk
  # The hop is asynchronous in functional mode, so it has no hold check
  set_false_path -hold -from $from_clk -to $into_reg_clk
  # Scan hop from reg_clk, through the lockup latch, into clk, bounded as a crossing
  set_max_delay 8.51 -ignore_clock_latency -from $reg_clk_registers -to $into_clk
  # The hop is asynchronous in functional mode, so it has no hold check
  set_false_path -hold -from $reg_clk_registers -to $into_clk
}
