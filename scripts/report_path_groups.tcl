# ------------------------------------------------------------------------------
# report_path_groups.tcl  Worst slack of each path group of the read schedule
# ------------------------------------------------------------------------------

# The environment names the DEF (CHECK_DEF), the LEFs (CHECK_LEFS), the
# Liberty files of one corner (CHECK_LIBS) and its name (CHECK_CORNER), the
# constraints of one mode (CHECK_SDC) and its name (CHECK_MODE), the layer
# values for estimated parasitics (CHECK_RC_TCL) and the stage (CHECK_STAGE):
# at place the clocks are ideal, after the clock tree they are propagated,
# and a routed layout (route) is extracted with the rules of CHECK_RCX_RULES.
# In the functional mode each group of the read schedule is reported, in the
# shift mode the worst paths alone. CHECK_GATE_NS, if set, is the setup slack
# that every functional group but the SRAM read must reach at placement. The
# SRAM read is judged once the clocks are propagated, and must reach 0.

set failures 0

proc report {status name detail} {
  global failures
  if {$status eq "FAIL"} {
    incr failures
  }
  puts [format "%-4s  %-14s %s" $status $name $detail]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "report_path_groups: FAIL, $failures check(s) failed"
    exit 1
  }
  puts "report_path_groups: PASS"
  exit 0
}

set missing {}
foreach variable {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_CORNER CHECK_SDC CHECK_MODE CHECK_RC_TCL CHECK_STAGE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "not set: [join $missing {, }]"
  finish
}
set corner $::env(CHECK_CORNER)
set stage  $::env(CHECK_STAGE)
set mode   $::env(CHECK_MODE)
if {$stage ni {place cts route} || $mode ni {func shift}} {
  report FAIL inputs "CHECK_STAGE $stage or CHECK_MODE $mode is not known"
  finish
}
set gate ""
if {[info exists ::env(CHECK_GATE_NS)] && $::env(CHECK_GATE_NS) ne ""} {
  set gate $::env(CHECK_GATE_NS)
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

if {[catch {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  source $::env(CHECK_RC_TCL)
} message]} {
  report FAIL inputs "reading the design stopped: $message"
  finish
}
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {($routed > 0) != ($stage eq "route")} {
  report FAIL inputs "$routed routed nets at stage $stage: placed and tree stages are estimated, a routed layout is extracted"
  finish
}
report INFO inputs "[file tail $::env(CHECK_DEF)], $stage, $corner corner, mode $mode"

# The port budgets count from the clocks' mean arrival at their registers,
# which the constraints' helper finds only on a built tree.
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  report FAIL inputs "reading $::env(CHECK_SDC) stopped: $message"
  finish
}
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# A routed layout is extracted with the platform's rules, and the timer reads
# the extraction through a SPEF file whose capacitance is scaled as the
# sign-off scales it for the corner.
if {$stage eq "route"} {
  set scale [expr {$corner eq "slow" ? 1.12 : 0.88}]
  close [file tempfile spef path_groups_$corner.spef]
  if {[catch {
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    write_spef $spef.nominal
    set input  [open $spef.nominal]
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
    report FAIL inputs "extraction stopped: $message"
    finish
  }
} else {
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Groups by register name
# ------------------------------------------------------------------------------

# The banks are the design's block instances, all of one SRAM master.
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
set sram_masters [lsort -unique $sram_masters]
if {[llength $sram_masters] != 1} {
  report FAIL inputs "SRAM masters [expr {[llength $sram_masters] ? $sram_masters : "none"}], one expected"
  finish
}
set srams [get_cells -filter "ref_name == [lindex $sram_masters 0]" *]
if {[llength $srams] != 8} {
  report FAIL inputs "[llength $srams] SRAMs of [lindex $sram_masters 0] found, 8 expected"
  finish
}
# The read address pins, and the write data and enables
set sram_outputs [get_pins -of_objects $srams -filter "direction == output"]
set sram_address {}
set sram_write   {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  set name [get_full_name $pin]
  if {[regexp {/A_ADDR} $name]} {
    lappend sram_address $pin
  } elseif {[regexp {/A_(DIN|MEN|WEN|REN)} $name]} {
    lappend sram_write $pin
  }
}

# Each register falls in the first class whose pattern its name matches.
set classes {
  sequencer   {^u_beam_sequencer\.}
  writer      {^u_stave_writer\.}
  bank_output {^g_bank\[\d+\]\.u_delay_bank\.read_data}
  lane_input  {^g_lane\[\d+\]\.u_beam_lane\.sample}
  coefficient {^g_lane\[\d+\]\.u_beam_lane\.g_word}
  lane        {^g_lane\[\d+\]\.u_beam_lane\.}
  adder       {^u_beam_adder\.}
  fifo        {^u_beam_fifo\.}
  crossing    {^u_reg_port\.(u_request_sync\.first_stage|access_|u_ack_sync\.first_stage|reg_rdata)}
}
set members [dict create]
foreach {class pattern} $classes {
  dict set members $class {}
}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  foreach {class pattern} $classes {
    if {[regexp $pattern $name]} {
      dict lappend members $class $register
      break
    }
  }
}
foreach {class pattern} $classes {
  if {[llength [dict get $members $class]] == 0} {
    report FAIL inputs "no register matches the $class class ($pattern)"
    finish
  }
}

# Group name, the SRAM read mark, and the arguments that select its paths
set groups [list \
  sram_read   1 [list -through $sram_outputs] \
  hop_1       0 [list -from [dict get $members sequencer] -to $sram_address] \
  sram_write  0 [list -to $sram_write] \
  hop_2       0 [list -from [dict get $members bank_output] -to [dict get $members lane_input]] \
  lane        0 [list -to [dict get $members lane]] \
  adder       0 [list -to [concat [dict get $members adder] [dict get $members fifo]]] \
  stave_in    0 [list -from [get_ports {stave_tvalid stave_tlast stave_tdata*}]] \
  stave_out   0 [list -to [get_ports stave_tready]] \
  beam_out    0 [list -to [get_ports {beam_tvalid beam_tlast beam_tdata* beam_tuser*}]] \
  beam_in     0 [list -from [get_ports beam_tready]] \
  crossing    0 [list -to [dict get $members crossing]] \
  register_io 0 [list -from [get_ports {reg_req reg_we reg_addr* reg_wdata*}]] \
  coefficient 0 [list -to [dict get $members coefficient]] \
  all         0 {} \
]

# Worst slack and endpoint of the paths that args select, or none. The
# timer returns the worst path of each of its own path groups (a clock,
# recovery and removal), so the least slack among them is taken.
proc worst {delay args} {
  set result {}
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {[llength $result] == 0 || $slack < [lindex $result 0]} {
      set result [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $result
}

proc group_line {status name setup hold} {
  set text ""
  foreach {label result} [list setup $setup hold $hold] {
    if {[llength $result] == 0} {
      append text [format "%s %8s %-44s " $label none ""]
    } else {
      append text [format "%s %+8.3f %-44s " $label [lindex $result 0] [lindex $result 1]]
    }
  }
  report $status $name [string trimright $text]
}

# ------------------------------------------------------------------------------
# Functional groups
# ------------------------------------------------------------------------------

if {$mode eq "shift"} {
  group_line INFO shift_mode [worst max] [worst min]
  finish
}

foreach {name sram_read arguments} $groups {
  set setup [worst max {*}$arguments]
  set hold  [worst min {*}$arguments]
  set status INFO
  if {$gate ne "" && [llength $setup] > 0} {
    if {$sram_read && $stage eq "cts"} {
      set status [expr {[lindex $setup 0] >= 0.0 ? "PASS" : "FAIL"}]
    } elseif {!$sram_read && $name ne "all" && $stage eq "place"} {
      set status [expr {[lindex $setup 0] >= $gate ? "PASS" : "FAIL"}]
    }
  }
  group_line $status $name $setup $hold
  if {$name ne "all" && [llength $setup] > 0} {
    puts "Worst setup path of $name"
    report_checks -path_delay max -group_path_count 1 -format full -fields {fanout} -digits 3 {*}$arguments
  }
}

# SRAM clock pins against their output registers' clock pins
if {$stage ne "place"} {
  foreach sram $srams {
    set name [get_full_name $sram]
    set clock_pin [get_pins $name/A_CLK]
    set arrivals {}
    foreach pin [get_pins $name/A_DOUT*] {
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[get_property $cell is_macro]} {
          continue
        }
        set clock [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $clock] == 1} {
          lappend arrivals [get_property $clock arrival_max_rise]
        }
      }
    }
    set own [get_property $clock_pin arrival_max_rise]
    report INFO advance [format "%-36s A_CLK %6.3f ns, output registers %6.3f to %6.3f ns, ahead by %6.3f ns" \
      $name $own [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
      [expr {[tcl::mathfunc::min {*}$arrivals] - $own}]]
  }
}

finish
