# ------------------------------------------------------------------------------
# scan_swap.tcl  Replace flip-flops by their scan twins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "Scan: port scan_en drives no net."
}

# The flop is removed and a scan flop of the same name takes its connections.
# SCD stays open until the chains are stitched after the first placement.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [scan_twin [$master getName]]
  if {$twin_name eq ""} {
    if {[string match sg13g2_sdf* [$master getName]]} {
      incr kept
    }
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 902 "Scan: no scan twin $twin_name for [$inst getName]."
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops swapped for scan flops, $kept scan flops already in the netlist"

# Exceptions that name a swapped flop were bound to the removed instance, so
# the constraints are read again to bind them to its scan twin.
if {$swapped > 0} {
  read_sdc $::env(RESULTS_DIR)/1_synth.sdc
}

# ------------------------------------------------------------------------------
# Scan hops between clocks
# ------------------------------------------------------------------------------

scan_hop_bounds
