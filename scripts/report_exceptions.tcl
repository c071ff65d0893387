# ------------------------------------------------------------------------------
# report_exceptions.tcl  Endpoints under each timing exception of a mode
# ------------------------------------------------------------------------------

set failures 0

proc fail {message} {
  global failures
  incr failures
  puts "FAIL  $message"
}

foreach variable {CHECK_DEF CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_MODE} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL  inputs: $variable is not set"
    puts "report_exceptions: FAIL"
    exit 1
  }
}
if {[catch {
  foreach library $::env(CHECK_LIBS) {
    read_liberty $library
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  puts "FAIL  inputs: $message"
  puts "report_exceptions: FAIL"
  exit 1
}

# ------------------------------------------------------------------------------
# Exceptions as the constraints set them
# ------------------------------------------------------------------------------

# Each command is recorded with its line in the constraints and then passed
# on unchanged. The timer reads the calling command as a list to find the
# constraint's line, so the call is written without argument expansion.
set exceptions {}
foreach command {set_max_delay set_false_path set_case_analysis} {
  rename $command original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set where ""
    for {set level [info frame]} {$level > 0} {incr level -1} {
      if {![catch {dict get [info frame $level] file} file] && [string match *.sdc $file]} {
        set where "[file tail $file]:[dict get [info frame $level] line]"
        break
      }
    }
    lappend ::exceptions [list COMMAND $where $args]
    eval [linsert $args 0 original_COMMAND]
  }]
}

set ::clock_tree_built 1
if {[catch {
  foreach sdc $::env(CHECK_SDC) {
    source $sdc
  }
  set_propagated_clock [all_clocks]
} message]} {
  puts "FAIL  constraints: $message"
  puts "report_exceptions: FAIL"
  exit 1
}
foreach command {set_max_delay set_false_path set_case_analysis} {
  rename $command {}
  rename original_$command $command
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# The endpoints of a bound are those of its latest paths. A hold false path
# that pairs with a bound of the same objects covers the same endpoints.
proc option {arguments name} {
  set index [lsearch -exact $arguments $name]
  if {$index < 0} {
    return {}
  }
  return [lindex $arguments [expr {$index + 1}]]
}

proc endpoints {arguments} {
  set selection {}
  foreach name {-from -through -to} {
    set objects [option $arguments $name]
    if {[llength $objects] > 0} {
      lappend selection $name $objects
    }
  }
  set ends [dict create]
  foreach path [find_timing_paths -path_delay max {*}$selection -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set ends [get_full_name [get_property $path endpoint]] 1
  }
  return [dict keys $ends]
}

# Short name of a list of objects, by group
proc describe {objects} {
  set groups [dict create]
  foreach object $objects {
    set name [get_full_name $object]
    regsub -all {\[\d+\]} $name {[*]} name
    dict incr groups $name
  }
  set shown {}
  dict for {name count} $groups {
    lappend shown [expr {$count > 1 ? "$count $name" : $name}]
  }
  if {[llength $shown] > 3} {
    set shown [concat [lrange $shown 0 2] [list "[expr {[llength $shown] - 3}] more"]]
  }
  return [join $shown {, }]
}

puts [format "%-16s %-26s %9s  %s" exception "constraint line" endpoints objects]
set total [dict create]
set counted 0
foreach exception $exceptions {
  lassign $exception command where arguments
  if {$command eq "set_case_analysis"} {
    puts [format "%-16s %-26s %9s  %s held at %s" case_analysis $where - \
      [describe [lindex $arguments end]] [lindex $arguments 0]]
    incr counted
    continue
  }
  set kind false_path
  if {$command eq "set_max_delay"} {
    foreach argument $arguments {
      if {[string is double -strict $argument]} {
        set kind "max_delay $argument"
        break
      }
    }
  }
  if {"-hold" in $arguments} {
    append kind " hold"
  }
  set ends [endpoints $arguments]
  if {[llength $ends] == 0} {
    fail "$command at $where covers no endpoint"
  }
  foreach end $ends {
    dict set total $end 1
  }
  set from [option $arguments -from]
  set to   [option $arguments -to]
  puts [format "%-16s %-26s %9d  from %s to %s" $kind $where [llength $ends] \
    [expr {[llength $from] ? [describe $from] : "any"}] [expr {[llength $to] ? [describe $to] : "any"}]]
  incr counted
}

if {$counted == 0} {
  fail "no exception found in $::env(CHECK_SDC)"
}
puts "mode $::env(CHECK_MODE): $counted exceptions, [dict size $total] endpoints under a path exception"
if {$failures > 0} {
  puts "report_exceptions: FAIL"
  exit 1
}
puts "report_exceptions: PASS"
