# ------------------------------------------------------------------------------
# report_clock_tree.tcl  Insertion delay and skew of each clock
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set clock_names {clk reg_clk}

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
    puts "report_clock_tree: FAIL, $failures check(s) failed"
    exit 1
  }
  puts "report_clock_tree: PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The environment names the DEF after the clock tree (CHECK_DEF), the LEFs
# (CHECK_LEFS), the Liberty files of one corner (CHECK_LIBS) and its name
# (CHECK_CORNER), and the functional constraints (CHECK_SDC). A routed DEF is
# extracted with the rules in CHECK_RCX_RULES. A DEF without wires gets
# estimated parasitics from the layer values that CHECK_RC_TCL sets.
set missing {}
foreach variable {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_CORNER CHECK_SDC} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "not set: [join $missing {, }]"
  finish
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) $::env(CHECK_SDC)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "cannot read [join $missing {, }]"
  finish
}
set corner $::env(CHECK_CORNER)

if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  read_sdc $::env(CHECK_SDC)
} message]} {
  report FAIL inputs "reading the design stopped: $message"
  finish
}
set block [ord::get_db_block]
report PASS inputs "[file tail $::env(CHECK_DEF)] at the $corner corner, [llength $::env(CHECK_LIBS)] Liberty files, [file tail $::env(CHECK_SDC)]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

proc setting {name} {
  if {[info exists ::env($name)] && $::env($name) ne "" && [file readable $::env($name)]} {
    return $::env($name)
  }
  return ""
}

if {$routed > 0} {
  set rules [setting CHECK_RCX_RULES]
  if {$rules eq ""} {
    report FAIL parasitics "$routed routed nets, but CHECK_RCX_RULES names no readable file"
    finish
  }
  # The extraction reaches the timer only through a SPEF file. Its
  # capacitance is scaled as the sign-off scales it for the slow (max RC) and
  # fast (min RC) corners.
  set scale [expr {$corner eq "slow" ? 1.12 : ($corner eq "fast" ? 0.88 : 1.0)}]
  close [file tempfile spef clock_tree_$corner.spef]
  if {[catch {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $rules
    write_spef $spef.nominal
    set input [open $spef.nominal]
    set output [open $spef w]
    set scaled 0
    while {[gets $input line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $line -> value unit]} {
        set line "*C_UNIT [expr {$value * $scale}] $unit"
        set scaled 1
      }
      puts $output $line
    }
    close $input
    close $output
    file delete $spef.nominal
    if {!$scaled} {
      error "no *C_UNIT line in the extracted SPEF"
    }
    read_spef $spef
    file delete $spef
  } message]} {
    report FAIL parasitics "extraction stopped: $message"
    finish
  }
  report PASS parasitics "extracted from $routed routed nets with [file tail $rules], capacitance x $scale, read back from SPEF"
} else {
  set layer_values [setting CHECK_RC_TCL]
  if {$layer_values eq ""} {
    report FAIL parasitics "no routed net, and CHECK_RC_TCL names no readable file"
    finish
  }
  if {[catch {
    source $layer_values
    estimate_parasitics -placement
  } message]} {
    report FAIL parasitics "estimation stopped: $message"
    finish
  }
  report PASS parasitics "estimated from placement with [file tail $layer_values], no routed net"
}

# Arrivals are taken without the constraints' on-chip variation, which is a
# margin of the analysis and not a property of the tree.
unset_timing_derate
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Bank output registers
# ------------------------------------------------------------------------------

# Each SRAM output drives the D pin of its output register, at most through
# buffers that repair added. The registers are kept by their timing names,
# which drop the DEF's escapes.
proc timing_name {object} {
  return [string map {\\ {}} [$object getName]]
}

set buffer_masters [dict create]
proc is_buffer {master} {
  global buffer_masters
  set name [$master getName]
  if {![dict exists $buffer_masters $name]} {
    set cell [get_lib_cells -quiet */$name]
    dict set buffer_masters $name [expr {[llength $cell] == 1 && [get_property $cell is_buffer]}]
  }
  return [dict get $buffer_masters $name]
}

# Registers behind each SRAM
set sram_of [dict create]
set sram_names {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram [timing_name $inst]
  lappend sram_names $sram
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set i 0} {$i < [llength $nets]} {incr i} {
    foreach load [[lindex $nets $i] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      set master [$cell getMaster]
      if {[is_buffer $master]} {
        set output [$cell getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && [[$load getMTerm] getSigType] ne "CLOCK"} {
        dict set sram_of [timing_name $cell] $sram
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# The earlier of the two transitions at a clock pin is the one that the
# clock's rising edge launches, also behind an inverting branch.
proc arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  set value [expr {min($rise, $fall)}]
  if {abs($value) > 1.0e3} {
    return ""
  }
  return $value
}

proc spread {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low  [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "insertion min %.3f, mean %.3f, max %.3f ns, skew %.3f ns" \
    $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

foreach clock_name $clock_names {
  set tag "$clock_name $corner"
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    report FAIL "$tag" "no clock $clock_name in the constraints"
    continue
  }

  # A built tree leaves no register or SRAM clock pin on the port's own net.
  set clock_pins [all_registers -clock_pins -clock $clock]
  set sinks [dict create]
  foreach pin $clock_pins {
    dict set sinks [get_full_name $pin] 1
  }
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    report FAIL "$tag tree" "no net on the clock port $port"
    continue
  }
  set direct 0
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $sinks "[timing_name $inst]/[[$iterm getMTerm] getName]"]} {
      incr direct
    } else {
      lappend loads "[timing_name $inst] ([[$inst getMaster] getName])"
    }
  }
  if {[dict size $sinks] == 0} {
    report FAIL "$tag tree" "no register on $clock_name"
    continue
  }
  if {$direct > 0} {
    report FAIL "$tag tree" "port $port drives $direct of [dict size $sinks] register clock pins directly, outside a tree"
    continue
  }
  report PASS "$tag tree" "port $port drives [join $loads {, }]"

  # Arrivals by group
  set registers {}
  set srams {}
  set banks {}
  set bank_registers [dict create]
  set sram_arrival [dict create]
  set unclocked {}
  foreach pin $clock_pins {
    set value [arrival $pin]
    if {$value eq ""} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell in $sram_names} {
      lappend srams $value
      lappend banks $value
      dict set sram_arrival $cell $value
      continue
    }
    lappend registers $value
    if {[dict exists $sram_of $cell]} {
      lappend banks $value
      dict lappend bank_registers [dict get $sram_of $cell] $value
    }
  }
  if {[llength $unclocked] > 0} {
    report FAIL "$tag arrivals" "[llength $unclocked] clock pins without an arrival, such as [lindex $unclocked 0]"
    continue
  }
  if {[llength $registers] == 0} {
    report FAIL "$tag registers" "no register on $clock_name"
    continue
  }
  report PASS "$tag registers" "[llength $registers] pins, [spread $registers]"

  # SRAMs against their own output registers, as the tree balances them
  if {[llength $srams] == 0} {
    report PASS "$tag SRAMs" "no SRAM on $clock_name"
    continue
  }
  report PASS "$tag SRAMs" "[llength $srams] pins, [spread $srams]"

  set alone {}
  set offsets {}
  dict for {sram value} $sram_arrival {
    if {![dict exists $bank_registers $sram]} {
      lappend alone $sram
      continue
    }
    set own [dict get $bank_registers $sram]
    lappend offsets [expr {[tcl::mathfunc::max {*}$own] - $value}] [expr {[tcl::mathfunc::min {*}$own] - $value}]
  }
  if {[llength $alone] > 0} {
    report FAIL "$tag banks" "no output register found on $clock_name behind [join $alone {, }]"
    continue
  }
  report PASS "$tag banks" "[llength $srams] SRAMs and [expr {[llength $banks] - [llength $srams]}] output registers, [spread $banks]"
  report PASS "$tag bank offset" [format "output register minus its SRAM, %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

finish
