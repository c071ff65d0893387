# ------------------------------------------------------------------------------
# report_clock_tree.tcl  Insertion, skew, limits and make-up of each clock tree
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set clock_names {clk reg_clk}

# The insertion and skew limits hold for clk alone
set limited_clock clk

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
  if {[info exists ::limits]} {
    dict for {variable value} $::limits {
      if {![dict exists $::judged $variable]} {
        report FAIL limits "$variable is set but its figure was not measured"
      }
    }
  }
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

# Limits, each judged only when its variable is set. CHECK_INSERTION_MAX_NS
# and CHECK_SKEW_MAX_NS bound the latest insertion and the skew of the clk
# registers. CHECK_SRAM_EARLY=1 asks every SRAM to be clocked no later than
# its own output registers.
set limits [dict create]
set bad {}
foreach variable {CHECK_INSERTION_MAX_NS CHECK_SKEW_MAX_NS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    continue
  }
  set value $::env($variable)
  if {![string is double -strict $value] || $value < 0} {
    lappend bad "$variable=$value"
    continue
  }
  dict set limits $variable $value
}
if {[info exists ::env(CHECK_SRAM_EARLY)] && $::env(CHECK_SRAM_EARLY) ni {"" 0}} {
  if {$::env(CHECK_SRAM_EARLY) eq "1"} {
    dict set limits CHECK_SRAM_EARLY 0.0
  } else {
    lappend bad "CHECK_SRAM_EARLY=$::env(CHECK_SRAM_EARLY)"
  }
}
if {[llength $bad] > 0} {
  report FAIL limits "not a limit: [join $bad {, }]"
  finish
}
set judged [dict create]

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

set cell_kinds [dict create]
proc cell_kind {master} {
  global cell_kinds
  set name [$master getName]
  if {![dict exists $cell_kinds $name]} {
    set kind other
    set cell [get_lib_cells -quiet */$name]
    if {[llength $cell] == 1} {
      if {[get_property $cell is_buffer]} {
        set kind buffer
      } elseif {[get_property $cell is_inverter]} {
        set kind inverter
      }
    }
    dict set cell_kinds $name $kind
  }
  return [dict get $cell_kinds $name]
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
      if {[cell_kind $master] eq "buffer"} {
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
# Tree walk
# ------------------------------------------------------------------------------

# From the port net through buffers, inverters and every other cell whose
# output the timer sees carrying a clock (the clock gates). Each tree cell
# keeps its driver and level, so that a sink can be traced back to the port.
proc walk_tree {net sinks} {
  set cells [dict create]
  set reached [dict create]
  set nets {}
  set others {}
  set queue [list [list $net "" 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net driver level
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [timing_name $inst]
      set pin "$name/[[$iterm getMTerm] getName]"
      if {[dict exists $sinks $pin]} {
        dict set reached $pin [list $driver $level]
        continue
      }
      if {[dict exists $cells $name]} {
        continue
      }
      set master [$inst getMaster]
      set kind [cell_kind $master]
      set output [$inst getFirstOutput]
      if {$kind eq "other" && $output ne "NULL"} {
        set timing_pin [get_pins -quiet "$name/[[$output getMTerm] getName]"]
        if {[llength $timing_pin] == 1 && [llength [get_property $timing_pin clocks]] > 0} {
          set kind gate
        }
      }
      if {$kind eq "other" || $output eq "NULL" || [$output getNet] eq "NULL"} {
        lappend others $pin
        continue
      }
      dict set cells $name [list $kind [$master getName] $driver [expr {$level + 1}] \
        "$name/[[$output getMTerm] getName]"]
      lappend queue [list [$output getNet] $name [expr {$level + 1}]]
    }
  }
  return [list $cells $reached $nets $others]
}

# Routed nets are measured along their wire paths, vias left out. A net
# without a wire gets the half perimeter of its pins.
proc wire_length {nets} {
  set routed 0
  set estimated 0
  set unrouted 0
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set paths [odb::dbWirePathItr]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      set box [$net getTermBBox]
      set estimated [expr {$estimated + ([$box dx] + [$box dy]) / double($units)}]
      incr unrouted
      continue
    }
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set segment [$shape cget -shape]
        if {![$segment isVia]} {
          set routed [expr {$routed + [$segment getLength] / double($units)}]
        }
      }
    }
  }
  return [list $routed $estimated $unrouted]
}

proc count {items word} {
  return "$items $word[expr {$items == 1 ? "" : "s"}]"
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

# Figures are judged as printed, to the picosecond.
proc limit {tag variable figure value bound} {
  dict set ::judged $variable 1
  set status [expr {round($value * 1000) <= round($bound * 1000) ? "PASS" : "FAIL"}]
  report $status $tag [format "%s %.3f ns, at most %.3f ns (%s)" $figure $value $bound $variable]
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

  # Tree statistics
  lassign [walk_tree [$bterm getNet] $sinks] cells reached nets others
  set kinds [dict create buffer 0 inverter 0 gate 0]
  set gate_masters {}
  dict for {name cell} $cells {
    lassign $cell kind master
    dict incr kinds $kind
    if {$kind eq "gate" && $master ni $gate_masters} {
      lappend gate_masters $master
    }
  }
  set detail "[count [dict get $kinds buffer] buffer], [count [dict get $kinds inverter] inverter]"
  append detail " and [count [dict get $kinds gate] {clock gate}]"
  if {[llength $gate_masters] > 0} {
    append detail " ([join [lsort $gate_masters] {, }])"
  }
  report PASS "$tag tree cells" "$detail between port $port and the sinks"

  set register_levels {}
  set sram_sinks 0
  dict for {pin entry} $reached {
    if {[string range $pin 0 [string last / $pin]-1] in $sram_names} {
      incr sram_sinks
    } else {
      lappend register_levels [lindex $entry 1]
    }
  }
  if {[llength $register_levels] > 0} {
    set range [lsort -unique [list [tcl::mathfunc::min {*}$register_levels] [tcl::mathfunc::max {*}$register_levels]]]
    report PASS "$tag levels" "[join $range { to }] buffers, inverters and gates from the port to a register clock pin"
  }

  set detail "[dict size $reached] clock pins reached from the port:\
    [count [llength $register_levels] register], [count $sram_sinks SRAM]"
  if {[llength $others] > 0} {
    append detail ", [count [llength $others] {other load}] on the tree such as [lindex $others 0]"
  }
  if {[dict size $reached] < [dict size $sinks]} {
    set missed {}
    foreach pin [dict keys $sinks] {
      if {![dict exists $reached $pin]} {
        lappend missed $pin
      }
    }
    report FAIL "$tag sinks" "$detail, [llength $missed] of [dict size $sinks] clock pins not reached, such as [lindex $missed 0]"
  } else {
    report PASS "$tag sinks" $detail
  }

  lassign [wire_length $nets] routed_length estimated_length unrouted
  if {$unrouted == [llength $nets]} {
    report PASS "$tag wire" [format "not routed, half-perimeter estimate %.0f um on %d clock nets" \
      $estimated_length [llength $nets]]
  } elseif {$unrouted > 0} {
    report PASS "$tag wire" [format "%.0f um routed on %d clock nets, %d nets not routed (half-perimeter estimate %.0f um)" \
      $routed_length [expr {[llength $nets] - $unrouted}] $unrouted $estimated_length]
  } else {
    report PASS "$tag wire" [format "%.0f um routed on %d clock nets" $routed_length [llength $nets]]
  }

  # Arrivals by group
  set registers {}
  set srams {}
  set banks {}
  set bank_registers [dict create]
  set sram_arrival [dict create]
  set unclocked {}
  set latest ""
  set earliest ""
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
    if {$latest eq "" || $value > [lindex $latest 1]} {
      set latest [list [get_full_name $pin] $value]
    }
    if {$earliest eq "" || $value < [lindex $earliest 1]} {
      set earliest [list [get_full_name $pin] $value]
    }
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

  # Limits
  if {$clock_name eq $limited_clock} {
    set low  [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    if {[dict exists $limits CHECK_INSERTION_MAX_NS]} {
      limit "$tag insertion limit" CHECK_INSERTION_MAX_NS "latest register" $high \
        [dict get $limits CHECK_INSERTION_MAX_NS]
    }
    if {[dict exists $limits CHECK_SKEW_MAX_NS]} {
      limit "$tag skew limit" CHECK_SKEW_MAX_NS "register skew" [expr {$high - $low}] \
        [dict get $limits CHECK_SKEW_MAX_NS]
    }
  }

  # Latest and earliest registers
  foreach {label entry} [list latest $latest earliest $earliest] {
    lassign $entry pin value
    set master [get_property [get_cells -of_objects [get_pins $pin]] ref_name]
    if {![dict exists $reached $pin]} {
      report PASS "$tag $label" [format "%.3f ns at %s (%s), not traced from the port" $value $pin $master]
      continue
    }
    set stages {}
    set driver [lindex [dict get $reached $pin] 0]
    while {$driver ne ""} {
      set stages [linsert $stages 0 $driver]
      set driver [lindex [dict get $cells $driver] 2]
    }
    set path_kinds [dict create buffer 0 inverter 0 gate 0]
    foreach name $stages {
      dict incr path_kinds [lindex [dict get $cells $name] 0]
    }
    report PASS "$tag $label" [format "%.3f ns at %s (%s), %d levels: %s, %s and %s" $value $pin $master \
      [llength $stages] [count [dict get $path_kinds buffer] buffer] \
      [count [dict get $path_kinds inverter] inverter] [count [dict get $path_kinds gate] gate]]
    if {$label ne "latest"} {
      continue
    }

    # Path from the port, with the arrival at each output
    puts [format "      %5s  %8s  %-22s %s" level arrival cell instance]
    puts [format "      %5d  %8s  %-22s %s" 0 "" port $port]
    foreach name $stages {
      lassign [dict get $cells $name] kind cell_master driver level output
      set at [arrival [get_pins $output]]
      if {$at ne ""} {
        set at [format %.3f $at]
      }
      puts [format "      %5d  %8s  %-22s %s" $level $at $cell_master $name]
    }
    puts [format "      %5s  %8.3f  %-22s %s" "" $value $master $pin]
  }

  # SRAMs against their own output registers, as the tree balances them
  if {[llength $srams] == 0} {
    report PASS "$tag SRAMs" "no SRAM on $clock_name"
    continue
  }
  report PASS "$tag SRAMs" "[llength $srams] pins, [spread $srams]"

  set alone {}
  set offsets {}
  set closest ""
  dict for {sram value} $sram_arrival {
    if {![dict exists $bank_registers $sram]} {
      lappend alone $sram
      continue
    }
    set own [dict get $bank_registers $sram]
    set first [expr {[tcl::mathfunc::min {*}$own] - $value}]
    lappend offsets [expr {[tcl::mathfunc::max {*}$own] - $value}] $first
    if {$closest eq "" || $first < [lindex $closest 1]} {
      set closest [list $sram $first]
    }
  }
  if {[llength $alone] > 0} {
    report FAIL "$tag banks" "no output register found on $clock_name behind [join $alone {, }]"
    continue
  }
  report PASS "$tag banks" "[llength $srams] SRAMs and [expr {[llength $banks] - [llength $srams]}] output registers, [spread $banks]"
  report PASS "$tag bank offset" [format "output register minus its SRAM, %.3f to %.3f ns" \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

  if {[dict exists $limits CHECK_SRAM_EARLY]} {
    dict set judged CHECK_SRAM_EARLY 1
    lassign $closest sram first
    set status [expr {round($first * 1000) >= 0 ? "PASS" : "FAIL"}]
    report $status "$tag SRAM early" [format "bank offset min %.3f ns at %s, at least 0.000 ns (CHECK_SRAM_EARLY)" \
      $first $sram]
  }
}

finish
