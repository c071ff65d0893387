# ------------------------------------------------------------------------------
# eco_timing.tcl  Slack of one ECO database in one mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_common.tcl]

# ECO_DB is the start or the result, ECO_MODE the mode, and ECO_TAG names
# the figures in the log.
set mode $::env(ECO_MODE)
set tag  $::env(ECO_TAG)

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)

set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FLOW_CONSTRAINTS)
  scan_hop_bounds
} else {
  read_sdc [file join [file dirname $::env(FLOW_CONSTRAINTS)] thrift_bf_shift.sdc]
}
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

eco_extract [file join $::env(RESULTS_DIR) eco_${tag}_$mode]
foreach corner {slow fast} {
  puts [format "ECO: slack %-6s %-5s %-4s setup %+8.4f hold %+8.4f" $tag $mode $corner \
    [eco_worst $corner max] [eco_worst $corner min]]
}
foreach corner {slow fast} {
  foreach delay {max min} {
    foreach end [eco_worst_ends $corner $delay 3] {
      puts [format "ECO: worst %-6s %-5s %-4s %-3s %-60s %+8.4f" $tag $mode $corner $delay {*}$end]
    }
  }
}

# Paths through the cells that the ECO uses, when they are in the design
set flop [get_cells -quiet spare_reg_port_flop_0]
set ends [get_pins -quiet [list spare_reg_port_flop_0/D spare_reg_port_flop_0/SCD \
  {u_reg_port.read_data_q[1]$_DFF_P_/D} {u_reg_port.read_data_q[3]$_DFF_P_/D}]]
foreach pin $ends {
  foreach corner {slow fast} {
    foreach delay {max min} {
      set slack [eco_end_slack [get_full_name $pin] $corner $delay]
      if {$slack eq "nan"} {
        continue
      }
      puts [format "ECO: end   %-6s %-5s %-4s %-3s %-60s %+8.4f" $tag $mode $corner $delay [get_full_name $pin] $slack]
    }
  }
}
if {$mode eq "func" && [llength $ends] > 0} {
  report_checks -path_delay max -scene slow -to [get_pins -quiet spare_reg_port_flop_0/D] -format full_clock_expanded -fields {slew cap fanout}
  report_checks -path_delay max -scene slow -to [get_pins -quiet {u_reg_port.read_data_q[3]$_DFF_P_/D}] -format full_clock_expanded -fields {slew cap fanout}
}
