# ------------------------------------------------------------------------------
# eco_common.tcl  Extraction and slack reports of the ECO stage
# ------------------------------------------------------------------------------

# Sign-off reads the slow corner with the extraction's capacitance raised by
# about 11% and the fast corner with it lowered by as much. The ECO takes 12%
# each way, a little beyond that, so that its repair errs on the safe side.
set ::eco_capacitance_scale [dict create slow 1.12 fast 0.88]

# Extracts the routed design once and reads a scaled copy of the result for
# each corner. Argument: path and stem of the SPEF files.
proc eco_extract {stem} {
  kit_via_resistance
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $stem.spef
  dict for {corner scale} $::eco_capacitance_scale {
    set input [open $stem.spef]
    set output [open ${stem}_$corner.spef w]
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
    if {!$scaled} {
      utl::error FLW 954 "ECO: $stem.spef has no *C_UNIT line to scale."
    }
  }
  eco_read_extracted $stem
}

proc eco_read_extracted {stem} {
  dict for {corner scale} $::eco_capacitance_scale {
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# Worst slack of one corner, setup (max) or hold (min), in ns
proc eco_worst {corner delay} {
  return [worst_slack -$delay -scene $corner]
}

proc eco_slack_table {title} {
  puts "ECO: $title"
  foreach corner {slow fast} {
    puts [format "ECO:   %-5s corner  setup %+8.4f ns  hold %+8.4f ns" $corner \
      [eco_worst $corner max] [eco_worst $corner min]]
  }
}

# The worst endpoints of one corner, as {pin slack} pairs
proc eco_worst_ends {corner delay count} {
  set ends {}
  foreach path [find_timing_paths -path_delay $delay -scene $corner -group_path_count $count \
                  -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  return [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
}

proc eco_end_slack {pin corner delay} {
  set end [get_pins -quiet $pin]
  if {[llength $end] == 0} {
    set end [get_ports $pin]
  }
  set paths [find_timing_paths -path_delay $delay -scene $corner -to $end \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return nan
  }
  return [get_property [lindex $paths 0] slack]
}
