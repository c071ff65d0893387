# ------------------------------------------------------------------------------
# check_hold_gate.tcl  Register port hold gate driven by one reset flop
# ------------------------------------------------------------------------------

# The address, data and reg_we registers of the register port must not load
# while reg_rst_n is asserted. Their clock gate's enable is safe in any order
# of arrival of the reset only if it comes from one flip-flop that the reset
# clears, through buffers at most. A gate of several inputs could pulse open
# while the reset reaches them. This check holds the netlist to that
# structure.

set failures 0

proc report {status name detail} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s  %-10s %s" $status $name $detail]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_hold_gate: FAIL, $failures check(s) failed"
    exit 1
  }
  puts "check_hold_gate: PASS"
  exit 0
}

foreach variable {CHECK_NETLIST CHECK_LIBS CHECK_LEFS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    report FAIL inputs "$variable is not set"
    finish
  }
}
if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(CHECK_NETLIST)
  link_design thrift_bf
} message]} {
  report FAIL inputs "reading the netlist stopped: $message"
  finish
}
report PASS inputs "[file tail $::env(CHECK_NETLIST)]: [llength [get_cells *]] cells"

# ------------------------------------------------------------------------------
# Tracing through buffers
# ------------------------------------------------------------------------------

# Buffers and delay cells pass a level unchanged. Inverters do not count,
# because a reset that clears a flop behind an inverter would open the gate.
set buffer_masters {sg13g2_buf_* sg13g2_dlygate*}
set flop_masters   {sg13g2_*df*}

proc master_of {cell} {
  return [get_property $cell ref_name]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Driver of a pin's net, behind any buffers: {cell output_pin} or {} at a port
proc source_of {pin} {
  for {set step 0} {$step < 64} {incr step} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $driver]
    if {![matches [master_of $cell] $::buffer_masters]} {
      return [list $cell $driver]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return {}
}

# ------------------------------------------------------------------------------
# Hold gate
# ------------------------------------------------------------------------------

set gates [get_cells -quiet u_reg_port.u_hold_gate.*]
set gates [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" $gates]
if {[llength $gates] != 1} {
  report FAIL "hold gate" "found [llength $gates] clock gate cells under u_reg_port.u_hold_gate"
  finish
}
set gate [lindex $gates 0]
set enable [get_pins -of_objects $gate -filter "name == GATE"]
lassign [source_of $enable] driver driver_pin
if {$driver eq ""} {
  report FAIL enable "[get_full_name $enable] is not driven by a cell through buffers"
  finish
}
set driver_master [master_of $driver]
if {![matches $driver_master $::flop_masters] || [get_property $driver_pin name] ne "Q"} {
  report FAIL enable "[get_full_name $enable] comes from [get_full_name $driver_pin] ($driver_master), not from a flip-flop's Q"
  finish
}
report PASS enable "[get_full_name $enable] comes from [get_full_name $driver_pin] ($driver_master)"

# ------------------------------------------------------------------------------
# Reset of the enable flop
# ------------------------------------------------------------------------------

# The flop must be cleared by the reset that clears the request register
set requests [get_cells -quiet -filter "ref_name =~ sg13g2_*df*" u_reg_port.request_q*]
if {[llength $requests] != 1} {
  report FAIL reset "found [llength $requests] request registers u_reg_port.request_q*"
  finish
}
set reset_pin [get_pins -quiet -of_objects $driver -filter "name == RESET_B"]
set request_reset [get_pins -quiet -of_objects $requests -filter "name == RESET_B"]
if {[llength $reset_pin] != 1 || [llength $request_reset] != 1} {
  report FAIL reset "the enable flop or the request register has no RESET_B pin"
  finish
}
set reset_source   [lindex [source_of $reset_pin] 1]
set request_source [lindex [source_of $request_reset] 1]
if {$reset_source eq "" || $request_source eq "" || \
    [get_full_name $reset_source] ne [get_full_name $request_source]} {
  report FAIL reset "RESET_B of [get_full_name $driver] and of [get_full_name $requests] have different sources"
} else {
  report PASS reset "RESET_B of [get_full_name $driver] and of the request register both come from [get_full_name $reset_source]"
}

finish
