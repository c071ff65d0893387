# ------------------------------------------------------------------------------
# check_views_netlist.tcl  Hand-off netlist links against kit cells
# ------------------------------------------------------------------------------

set failures 0

proc report {status name detail} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s  %-24s %s" $status $name $detail]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_views_netlist: FAIL, $failures check(s) failed"
    exit 1
  }
  puts "check_views_netlist: PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The environment names the views folder (CHECK_VIEWS), the technology, cell
# and SRAM LEFs (CHECK_LEFS), the Liberty files of one corner (CHECK_LIBS) and
# a work folder (CHECK_WORK). The port list written there is the reference of
# the LEF and Liberty sessions.
set missing {}
foreach variable {CHECK_VIEWS CHECK_LEFS CHECK_LIBS CHECK_WORK} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "not set: [join $missing {, }]"
  finish
}
set netlist $::env(CHECK_VIEWS)/thrift_bf.v
foreach file [concat $netlist $::env(CHECK_LEFS) $::env(CHECK_LIBS)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "cannot read [join $missing {, }]"
  finish
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $netlist
  link_design thrift_bf
} message]} {
  report FAIL inputs "linking [file tail $netlist] stopped: $message"
  finish
}
set block [ord::get_db_block]
report PASS inputs "[file tail $netlist] linked as thrift_bf"

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# Linking has found a LEF master for every instance. Each must also have a
# Liberty cell, or the timer would see a black box.
set cell_count 0
set sram_count 0
set foreign {}
set untimed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr sram_count
  } elseif {[string match sg13g2_* $name]} {
    incr cell_count
  } else {
    lappend foreign "[$inst getName] ($name)"
  }
  set lib_cell [get_lib_cells -quiet */$name]
  if {[llength $lib_cell] == 0} {
    lappend untimed "[$inst getName] ($name)"
  }
}
if {[llength $foreign] > 0} {
  report FAIL masters "[llength $foreign] instances of neither kit cells nor SRAMs, such as [lindex $foreign 0]"
} elseif {$sram_count == 0 || $cell_count == 0} {
  report FAIL masters "$cell_count standard cells and $sram_count SRAMs"
} else {
  report PASS masters "$cell_count standard cells and $sram_count SRAMs, every master from the kit's LEFs"
}
if {[llength $untimed] > 0} {
  report FAIL liberty "[llength $untimed] instances without a Liberty cell, such as [lindex $untimed 0]"
} else {
  report PASS liberty "every instance has a Liberty cell"
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [list [$bterm getName] [string tolower [$bterm getIoType]]]
}
if {[llength $ports] == 0} {
  report FAIL ports "the netlist has no ports"
  finish
}
file mkdir $::env(CHECK_WORK)
set port_file $::env(CHECK_WORK)/ports.txt
set output [open $port_file w]
foreach port [lsort -dictionary -index 0 $ports] {
  puts $output [join $port " "]
}
close $output
report PASS ports "[llength $ports] ports written to [file tail $port_file]"

finish
