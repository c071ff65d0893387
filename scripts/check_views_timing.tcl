# ------------------------------------------------------------------------------
# check_views_timing.tcl  Liberty view against the flat routed timing
# ------------------------------------------------------------------------------

set failures 0

proc report {status name detail} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s  %-28s %s" $status $name $detail]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_views_timing: FAIL, $failures check(s) failed"
    exit 1
  }
  puts "check_views_timing: PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Largest difference of a model arc from the flat design's, in ns. Both
# sides are timed with the same drivers, loads and derates, so what is left
# is the model's lumped port load and its table interpolation, which come to
# a few picoseconds at either corner. A model that is more pessimistic than
# the flat design only costs the chip some margin, so that side is allowed
# more: a larger setup or hold requirement, a later latest output or an
# earlier earliest output.
set tolerance            0.010
set pessimism_tolerance  0.025

# Direction in which a difference (model minus flat) is pessimistic
set pessimistic_sign [dict create setup 1 hold 1 output_max 1 output_min -1]

# Port arcs compared, with the clock of each interface
set probes {
  stave_tdata* clk     input
  reg_addr*    reg_clk input
  beam_tdata*  clk     output
  reg_ack      reg_clk output
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The environment names the side (CHECK_SIDE): "flat" times the routed DEF
# (CHECK_DEF) with the LEFs it was made with (CHECK_LEFS), the kit's Liberty
# files of the corner (CHECK_LIBS) and the corner's SPEF from the views, and
# writes its arcs to the work folder (CHECK_WORK). "model" reads the views'
# LEF and Liberty of the corner, checks the Liberty against the netlist's
# port list, times the model in a wrapper and compares its arcs with the flat
# side's, which must have run first.
set missing {}
foreach variable {CHECK_SIDE CHECK_CORNER CHECK_VIEWS CHECK_WORK CHECK_LEFS CHECK_LIBS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "not set: [join $missing {, }]"
  finish
}
set side   $::env(CHECK_SIDE)
set corner $::env(CHECK_CORNER)
set views  $::env(CHECK_VIEWS)
set work   $::env(CHECK_WORK)
set constraints [list $views/sdc/thrift_bf_clocks.sdc $views/sdc/thrift_bf_environment.sdc]
set flat_arcs   $work/arcs_flat_$corner.txt
set model_arcs  $work/arcs_model_$corner.txt

if {$side eq "flat"} {
  if {![info exists ::env(CHECK_DEF)] || $::env(CHECK_DEF) eq ""} {
    report FAIL inputs "not set: CHECK_DEF"
    finish
  }
  set files [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_LIBS) \
    $views/thrift_bf_$corner.spef $constraints]
} elseif {$side eq "model"} {
  set files [concat $::env(CHECK_LEFS) $::env(CHECK_LIBS) $views/thrift_bf.lef \
    $views/thrift_bf_$corner.lib $work/ports.txt $flat_arcs $constraints]
} else {
  report FAIL inputs "CHECK_SIDE is '$side', flat or model expected"
  finish
}
foreach file $files {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "cannot read [join $missing {, }]"
  finish
}

# ------------------------------------------------------------------------------
# Flat design
# ------------------------------------------------------------------------------

if {$side eq "flat"} {
  if {[catch {
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    read_spef $views/thrift_bf_$corner.spef
  } message]} {
    report FAIL inputs "reading the routed design stopped: $message"
    finish
  }
  report PASS inputs "[file tail $::env(CHECK_DEF)] with thrift_bf_$corner.spef, [llength $::env(CHECK_LIBS)] Liberty files"
}

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

if {$side eq "model"} {
  if {[catch {
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_lef $views/thrift_bf.lef
    foreach lib $::env(CHECK_LIBS) {
      read_liberty $lib
    }
    read_liberty $views/thrift_bf_$corner.lib
  } message]} {
    report FAIL inputs "reading the views stopped: $message"
    finish
  }
  set cell [get_lib_cells -quiet thrift_bf_$corner/thrift_bf]
  if {[llength $cell] != 1} {
    report FAIL inputs "thrift_bf_$corner.lib holds no cell thrift_bf in a library thrift_bf_$corner"
    finish
  }
  report PASS inputs "thrift_bf_$corner.lib and thrift_bf.lef"

  # Ports and directions, bit by bit
  set expected [dict create]
  set input [open $work/ports.txt r]
  while {[gets $input line] >= 0} {
    if {[llength $line] != 2} {
      report FAIL inputs "unparsed line in ports.txt: $line"
      finish
    }
    dict set expected {*}$line
  }
  close $input
  set faults {}
  set clocks {}
  set bits 0
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} {
      continue
    }
    incr bits
    set name [get_property $pin name]
    set direction [get_property $pin direction]
    if {[get_property $pin is_clock]} {
      lappend clocks $name
    }
    if {![dict exists $expected $name]} {
      lappend faults "$name not in the netlist"
    } elseif {[dict get $expected $name] ne $direction} {
      lappend faults "$name $direction, [dict get $expected $name] in the netlist"
    }
    dict unset expected $name
  }
  foreach name [dict keys $expected] {
    lappend faults "$name missing"
  }
  if {[llength $faults] > 0} {
    report FAIL ports "[llength $faults] differences from the netlist's ports, such as [lindex $faults 0]"
  } else {
    report PASS ports "$bits pins match the netlist's ports and directions"
  }
  if {[lsort $clocks] ne {clk reg_clk}} {
    report FAIL clocks "clock pins: [expr {[llength $clocks] ? [join $clocks {, }] : {none}}], clk and reg_clk expected"
  } else {
    report PASS clocks "clk and reg_clk are the clock pins"
  }

  # A wrapper with the block as its only instance, from the LEF's pins
  set buses [dict create]
  set directions [dict create]
  set master [[ord::get_db] findMaster thrift_bf]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set base $name
    set bit ""
    regexp {^(\w+)\[(\d+)\]$} $name -> base bit
    dict lappend buses $base {*}$bit
    dict set directions $base [string tolower [$mterm getIoType]]
  }
  set declarations {}
  set connections {}
  dict for {base bit_list} $buses {
    set range ""
    if {[llength $bit_list] > 0} {
      set range "\[[tcl::mathfunc::max {*}$bit_list]:[tcl::mathfunc::min {*}$bit_list]\] "
    }
    lappend declarations "  [dict get $directions $base] $range$base;"
    lappend connections "    .$base\($base\)"
  }
  set wrapper $work/wrapper_$corner.v
  set output [open $wrapper w]
  puts $output "module thrift_bf_wrapper ([join [dict keys $buses] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  thrift_bf u_block (\n[join $connections ,\n]\n  );"
  puts $output "endmodule"
  close $output
  if {[catch {
    read_verilog $wrapper
    link_design thrift_bf_wrapper
  } message]} {
    report FAIL wrapper "linking the model stopped: $message"
    finish
  }
  report PASS wrapper "[dict size $buses] ports of the model in [file tail $wrapper]"
}

# ------------------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------------------

# The hand-off's clocks, drivers, loads and derates, without uncertainty, and
# every probed port at zero delay from its clock. An arc is then read off
# the worst path: setup is the period less the slack, hold the negative
# slack, and clock to output the arrival at the port.
if {[catch {
  foreach file $constraints {
    source $file
  }
  set_clock_uncertainty 0 [all_clocks]
  set_propagated_clock [all_clocks]

  # The crossings between clk and reg_clk are not timed here, and their lack
  # of a common period is not a fault.
  suppress_message STA 1010
  foreach {pattern clock direction} $probes {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      error "no port matches $pattern"
    }
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
    }
  }
} message]} {
  report FAIL constraints "reading the constraints stopped: $message"
  finish
}

# Every loaded net but the tie cells' must carry the SPEF's parasitics
if {$side eq "flat"} {
  report_checks -path_delay max -group_path_count 1 > /dev/null
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set unconnected 0
  foreach line [split $annotation \n] {
    set line [string trim $line]
    if {[regexp {^\S+/\S+$} $line] && ![regexp {/L_(HI|LO)$} $line]} {
      # An output with no net or no load, such as a spare cell's or a gate
      # that a metal-only ECO left unused, has nothing to annotate
      set nets [get_nets -quiet -of_objects [get_pins -quiet $line]]
      if {[llength $nets] == 0 || $nets eq "NULL" ||
          [llength [get_pins -quiet -of_objects $nets -filter "direction == input"]] == 0} {
        incr unconnected
        continue
      }
      lappend unannotated $line
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    report FAIL parasitics "no annotation report"
    finish
  } elseif {[llength $unannotated] > 0} {
    report FAIL parasitics "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
  } else {
    report PASS parasitics "every driver annotated but [expr {$count - $unconnected}] tie cell outputs and $unconnected outputs without a net or load"
  }
}

proc worst_slack {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

set arcs {}
set unconstrained {}
foreach {pattern clock direction} $probes {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set ends [list -from $port -to [get_clocks $clock]]
    } else {
      set ends [list -from [get_clocks $clock] -to $port]
    }
    set late  [worst_slack {*}$ends -path_delay max]
    set early [worst_slack {*}$ends -path_delay min]
    if {$late eq "" || $early eq ""} {
      lappend unconstrained $name
    } elseif {$direction eq "input"} {
      lappend arcs [list $name setup [expr {$period - $late}]] [list $name hold [expr {-$early}]]
    } else {
      lappend arcs [list $name output_max [expr {$period - $late}]] [list $name output_min $early]
    }
  }
}
if {[llength $unconstrained] > 0} {
  report FAIL arcs "[llength $unconstrained] probed ports have no path, such as [lindex $unconstrained 0]"
  finish
}
set output [open [expr {$side eq "flat" ? $flat_arcs : $model_arcs}] w]
foreach arc $arcs {
  puts $output [format "%s %s %.5f" {*}$arc]
}
close $output
report PASS arcs "[llength $arcs] arcs of [llength [lsort -unique [lmap arc $arcs {lindex $arc 0}]]] ports at the $corner corner"

if {$side eq "flat"} {
  finish
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

set flat [dict create]
set input [open $flat_arcs r]
while {[gets $input line] >= 0} {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    report FAIL compare "unparsed line in [file tail $flat_arcs]: $line"
    finish
  }
  dict set flat [lrange $line 0 1] [lindex $line 2]
}
close $input

# Difference as a share of its limit, by the side that it falls on
proc arc_share {kind difference} {
  if {[dict get $::pessimistic_sign $kind] * $difference >= 0} {
    return [expr {abs($difference) / $::pessimism_tolerance}]
  }
  return [expr {abs($difference) / $::tolerance}]
}

# One line for each interface and kind of arc, with the largest difference
set groups [dict create]
foreach arc $arcs {
  lassign $arc name kind value
  regsub {\[\d+\]$} $name {} base
  dict lappend groups "$base $kind" [list $name $value]
}
foreach key [dict keys $flat] {
  lassign $key name kind
  regsub {\[\d+\]$} $name {} base
  if {![dict exists $groups "$base $kind"]} {
    dict set groups "$base $kind" {}
  }
}
dict for {group members} $groups {
  set worst ""
  set missing {}
  set values {}
  foreach member $members {
    lassign $member name value
    lappend values $value
    set key [list $name [lindex $group 1]]
    if {![dict exists $flat $key]} {
      lappend missing "$name (flat)"
      continue
    }
    set difference [expr {$value - [dict get $flat $key]}]
    set share [arc_share [lindex $group 1] $difference]
    if {$worst eq "" || $share > [lindex $worst 4]} {
      set worst [list $name $difference [dict get $flat $key] $value $share]
    }
  }
  set label "$corner [lindex $group 1] [lindex $group 0]"
  foreach key [dict keys $flat] {
    lassign $key name kind
    if {$kind eq [lindex $group 1] && [regsub {\[\d+\]$} $name {}] eq [lindex $group 0]
        && [lsearch -exact -index 0 $members $name] < 0} {
      lappend missing "$name (model)"
    }
  }
  if {[llength $missing] > 0} {
    report FAIL $label "[llength $missing] arcs timed on one side only, such as [lindex $missing 0]"
    continue
  }
  lassign $worst name difference flat_value model_value share
  set bits [expr {[llength $members] == 1 ? "1 bit" : "[llength $members] bits"}]
  set side [expr {[dict get $pessimistic_sign [lindex $group 1]] * $difference >= 0 ? "pessimistic" : "optimistic"}]
  set limit [expr {$side eq "pessimistic" ? $pessimism_tolerance : $tolerance}]
  set detail [format "%s, model %.3f to %.3f ns, worst %s model %.4f flat %.4f, %+.1f ps %s (limit %.0f ps)" \
    $bits [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    $name $model_value $flat_value [expr {1000 * $difference}] $side [expr {1000 * $limit}]]
  if {$share > 1.0} {
    report FAIL $label $detail
  } else {
    report PASS $label $detail
  }
}

finish
