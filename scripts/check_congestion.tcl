# ------------------------------------------------------------------------------
# check_congestion.tcl  Global routing usage in the crossbar region
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# CHECK_USAGE_LIMIT (in percent) can set the usage limit.
set box_margin   20.0
set usage_limit  90.0

if {[info exists ::env(CHECK_USAGE_LIMIT)] && $::env(CHECK_USAGE_LIMIT) ne ""} {
  set usage_limit $::env(CHECK_USAGE_LIMIT)
}

# The flow's global routing stage runs 30 congestion iterations unless the
# flow settings give GLOBAL_ROUTE_ARGS.
set route_arguments {-congestion_iterations 30}

set failures 0

proc report {status name detail} {
  global failures
  if {$status ne "PASS"} {
    incr failures
  }
  puts [format "%-4s  %-12s %s" $status $name $detail]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "check_congestion: FAIL, $failures check(s) failed"
    exit 1
  }
  puts "check_congestion: PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# The environment names the DEF after the clock tree (CHECK_DEF), the
# technology, cell and SRAM LEFs (CHECK_LEFS), the flow settings files
# (CHECK_CONFIG) and the folder for the region table and map (CHECK_OUT).
set missing {}
foreach variable {CHECK_DEF CHECK_LEFS CHECK_CONFIG CHECK_OUT} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    lappend missing $variable
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "not set: [join $missing {, }]"
  finish
}
foreach file [concat $::env(CHECK_DEF) $::env(CHECK_LEFS) $::env(CHECK_CONFIG)] {
  if {![file readable $file]} {
    lappend missing $file
  }
}
if {[llength $missing] > 0} {
  report FAIL inputs "cannot read [join $missing {, }]"
  finish
}
if {![file isdirectory $::env(CHECK_OUT)] || ![file writable $::env(CHECK_OUT)]} {
  report FAIL inputs "cannot write to $::env(CHECK_OUT)"
  finish
}
if {![string is double -strict $usage_limit] || $usage_limit <= 0 || $usage_limit > 100} {
  report FAIL inputs "usage limit '$usage_limit' is not a percentage above 0"
  finish
}

if {[catch {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
} message]} {
  report FAIL inputs "reading the layout stopped: $message"
  finish
}
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
report PASS inputs "[file tail $::env(CHECK_DEF)]: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# $(FLOW_SETUP) in config.mk is the folder that holds it.
# A level's settings file follows the shared one and overrides it.
set settings [dict create]
foreach file $::env(CHECK_CONFIG) {
  set config_folder [file dirname [file normalize $file]]
  set config [open $file]
  while {[gets $config line] >= 0} {
    if {[regexp {^\s*export\s+([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [string map [list {$(FLOW_SETUP)} $config_folder] $value]
    }
  }
  close $config
}

set problems {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL SRAM} {
  if {![dict exists $settings $name]} {
    lappend problems "$name not found"
  } elseif {[string match {*$(*} [dict get $settings $name]]} {
    lappend problems "$name holds a make variable"
  }
}
if {[llength $problems] == 0} {
  set low  [$tech findLayer [dict get $settings MIN_ROUTING_LAYER]]
  set high [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
  if {$low eq "NULL" || $high eq "NULL"} {
    lappend problems "the routing layers are not in the technology LEF"
  } elseif {![file readable [dict get $settings FASTROUTE_TCL]]} {
    lappend problems "cannot read [dict get $settings FASTROUTE_TCL]"
  }
}
if {[llength $problems] > 0} {
  report FAIL settings [join $problems {; }]
  finish
}
if {[dict exists $settings GLOBAL_ROUTE_ARGS]} {
  set route_arguments [dict get $settings GLOBAL_ROUTE_ARGS]
}

set ::env(MIN_ROUTING_LAYER) [$low getName]
set ::env(MAX_ROUTING_LAYER) [$high getName]
if {[catch {source [dict get $settings FASTROUTE_TCL]} message]} {
  report FAIL settings "[file tail [dict get $settings FASTROUTE_TCL]] stopped: $message"
  finish
}
set layers {}
for {set level [$low getRoutingLevel]} {$level <= [$high getRoutingLevel]} {incr level} {
  lappend layers [$tech findRoutingLayer $level]
}
report PASS settings "[$low getName] to [$high getName], [file tail [dict get $settings FASTROUTE_TCL]], global_route $route_arguments"

# ------------------------------------------------------------------------------
# Cell kinds
# ------------------------------------------------------------------------------

# The netlist is flat, so the crossbar is found by its logic. The kit's LEF
# marks no pin as a clock, so registers, latches and clock gates are told by
# their clock or gate pin. Cells without both an input and an output (tie,
# fill, decap, antenna) are neither logic nor state.
set state_pins {CLK GATE GATE_N}
set scan_pins  {SCD SCE}

set kinds [dict create]
proc kind {master} {
  global kinds state_pins
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set state [$master isBlock]
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        incr inputs
        if {[$mterm getName] in $state_pins} {
          set state 1
        }
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        incr outputs
      }
    }
    if {$state} {
      dict set kinds $name state
    } elseif {$inputs > 0 && $outputs > 0} {
      dict set kinds $name logic
    } else {
      dict set kinds $name other
    }
  }
  return [dict get $kinds $name]
}

# A latch is clocked on GATE, a clock gate only on CLK
proc is_clock_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[kind $master] ne "state"} {
    return 0
  }
  if {[$master isBlock]} {
    return [string match *CLK $pin]
  }
  return [expr {$pin in {CLK GATE_N} || ($pin eq "GATE" && [$master findMTerm CLK] eq "NULL")}]
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc outputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal 0] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal 0] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Register names by group, bit indexes and synthesis suffixes dropped
proc groups {names} {
  set found [dict create]
  foreach name $names {
    regsub -all {\[\d+\]} $name {[*]} group
    regsub {\$.*$} $group {} group
    dict incr found $group
  }
  set shown {}
  dict for {group count} $found {
    lappend shown "$count $group"
  }
  if {[llength $shown] == 0} {
    return none
  }
  if {[llength $shown] > 4} {
    set shown [concat [lrange $shown 0 3] [list "[expr {[llength $shown] - 4}] more groups"]]
  }
  return [join $shown {, }]
}

# ------------------------------------------------------------------------------
# Clock nets
# ------------------------------------------------------------------------------

# Nets on a clock pin, and back from them through buffers and inverters to
# the clock ports, so that a placed design without clock net types is
# covered as well
set clock_nets [dict create]
set queue {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend queue $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[is_clock_pin $iterm]} {
      lappend queue $net
      break
    }
  }
}
for {set i 0} {$i < [llength $queue]} {incr i} {
  set net [lindex $queue $i]
  if {[dict exists $clock_nets [$net getId]]} {
    continue
  }
  dict set clock_nets [$net getId] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal 0] && [kind [$inst getMaster]] eq "logic" && [llength [inputs $inst]] == 1} {
      lappend queue {*}[inputs $inst]
    }
  }
}

# ------------------------------------------------------------------------------
# Hop 1, sequencer to SRAM address pins
# ------------------------------------------------------------------------------

set sram_master  [dict get $settings SRAM]
set address_pins A_ADDR*

set srams 0
set sram_boxes {}
set address_nets {}
set bare {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr srams
  set box [$inst getBBox]
  lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[string match $address_pins [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend address_nets [$iterm getNet]
      incr connected
    }
  }
  if {$connected == 0} {
    lappend bare [plain_name $inst]
  }
}
if {$srams == 0} {
  report FAIL "hop 1" "no instance of $sram_master"
  finish
}
if {[llength $bare] > 0} {
  report FAIL "hop 1" "[llength $bare] of $srams SRAMs have no net on $address_pins, such as [lindex $bare 0]"
  finish
}

# Backward from the address pins to the first register or port. The hop's
# nets are those on the way that a register, a port or a hop cell drives,
# which leaves out the tie cells' nets.
set hop1 [dict create]
set hop1_nets [dict create]
set starts {}
set ports {}
set seen [dict create]
set clock_stops 0
set tie_stops 0
set queue $address_nets
for {set i 0} {$i < [llength $queue]} {incr i} {
  set net [lindex $queue $i]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  if {[dict exists $clock_nets [$net getId]]} {
    incr clock_stops
    continue
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend ports [$bterm getName]
      dict set hop1_nets [$net getName] 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal 0]} {
      continue
    }
    set inst [$iterm getInst]
    switch [kind [$inst getMaster]] {
      state {
        lappend starts [plain_name $inst]
        dict set hop1_nets [$net getName] 1
      }
      logic {
        dict set hop1_nets [$net getName] 1
        if {![dict exists $hop1 [$inst getId]]} {
          dict set hop1 [$inst getId] $inst
          lappend queue {*}[inputs $inst]
        }
      }
      default {
        incr tie_stops
      }
    }
  }
}
set starts [lsort -unique $starts]
set ports  [lsort -unique $ports]

set detail [format "%d cells and %d nets from %d address pins of %d SRAMs back to %d registers (%s) and %d ports, left out %d tie cells and %d clock nets" \
  [dict size $hop1] [dict size $hop1_nets] [llength $address_nets] $srams [llength $starts] [groups $starts] [llength $ports] $tie_stops $clock_stops]
if {[dict size $hop1] == 0 || [llength $starts] + [llength $ports] == 0} {
  report FAIL "hop 1" $detail
} else {
  report PASS "hop 1" $detail
}

# ------------------------------------------------------------------------------
# Hop 2, bank output registers to lane input registers
# ------------------------------------------------------------------------------

set bank_register {^g_bank\[(\d+)\]\.u_delay_bank\.read_data\[\d+\]}

set banks [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[kind [$inst getMaster]] eq "state" && [regexp $bank_register [plain_name $inst] -> bank]} {
    dict incr banks $bank
    lappend queue {*}[outputs $inst]
  }
}
set sources 0
dict for {bank count} $banks {
  incr sources $count
}
if {$sources == 0} {
  report FAIL "hop 2" "no bank output register ($bank_register)"
  finish
}
if {[dict size $banks] != $srams} {
  report FAIL "hop 2" "bank output registers in [dict size $banks] banks, but $srams SRAMs"
  finish
}

# Forward to the first register or port. Cells whose fan-out ends only on
# scan pins or ports are dropped afterwards, because hop 2 ends on registers
# and a port behind a bank output register can only be a scan output. The
# hop's nets are those reached forward that also lead back from a lane
# register, so the rotation's select nets are left out.
set reached [dict create]
set forward [dict create]
set ends {}
set ports {}
set live {}
set seen [dict create]
set clock_stops 0
set scan_stops 0
for {set i 0} {$i < [llength $queue]} {incr i} {
  set net [lindex $queue $i]
  if {[dict exists $seen [$net getId]]} {
    continue
  }
  dict set seen [$net getId] 1
  if {[dict exists $clock_nets [$net getId]]} {
    incr clock_stops
    continue
  }
  dict set forward [$net getId] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ports [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal 0]} {
      continue
    }
    set inst [$iterm getInst]
    switch [kind [$inst getMaster]] {
      state {
        if {[[$iterm getMTerm] getName] in $scan_pins} {
          incr scan_stops
        } elseif {[is_clock_pin $iterm]} {
          incr clock_stops
        } else {
          lappend ends [plain_name $inst]
          lappend live $net
        }
      }
      logic {
        if {![dict exists $reached [$inst getId]]} {
          dict set reached [$inst getId] $inst
          lappend queue {*}[outputs $inst]
        }
      }
    }
  }
}
set ends  [lsort -unique $ends]
set ports [lsort -unique $ports]

set hop2 [dict create]
set hop2_nets [dict create]
for {set i 0} {$i < [llength $live]} {incr i} {
  set net [lindex $live $i]
  if {![dict exists $forward [$net getId]]} {
    continue
  }
  dict set hop2_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal 0] && [dict exists $reached [$inst getId]] && ![dict exists $hop2 [$inst getId]]} {
      dict set hop2 [$inst getId] $inst
      lappend live {*}[inputs $inst]
    }
  }
}

set detail [format "%d cells and %d nets from %d bank output registers of %d banks to %d registers (%s), left out %d scan pins, %d cells that feed only scan pins or ports (ports: %s) and %d clock nets" \
  [dict size $hop2] [dict size $hop2_nets] $sources [dict size $banks] [llength $ends] [groups $ends] $scan_stops \
  [expr {[dict size $reached] - [dict size $hop2]}] [groups $ports] $clock_stops]
if {[dict size $hop2] == 0 || [llength $ends] == 0} {
  report FAIL "hop 2" $detail
} else {
  report PASS "hop 2" $detail
}
if {$failures > 0} {
  finish
}

# ------------------------------------------------------------------------------
# Bounding box of the hop cells
# ------------------------------------------------------------------------------

# The box around both hops' cells, grown by the margin, is reported beside the
# region for comparison and is not judged. It covers most of the die, so its
# average hides full channels.
set box ""
set cells 0
set unplaced {}
foreach inst [dict values [dict merge $hop1 $hop2]] {
  if {![$inst isPlaced]} {
    lappend unplaced [plain_name $inst]
    continue
  }
  set bounds [$inst getBBox]
  if {$box eq ""} {
    set box [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
  }
  lassign $box x0 y0 x1 y1
  set box [list [expr {min($x0, [$bounds xMin])}] [expr {min($y0, [$bounds yMin])}] \
    [expr {max($x1, [$bounds xMax])}] [expr {max($y1, [$bounds yMax])}]]
  incr cells
}
if {[llength $unplaced] > 0} {
  report FAIL box "[llength $unplaced] crossbar cells not placed, such as [lindex $unplaced 0]"
  finish
}

set die    [$block getDieArea]
set margin [expr {round($box_margin * $dbu)}]
lassign $box x0 y0 x1 y1
set box [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
  [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
lassign $box box_x0 box_y0 box_x1 box_y1
report PASS box [format "%d cells of both hops, %.1f to %.1f x %.1f to %.1f um with the %.0f um margin" \
  $cells [um $box_x0] [um $box_x1] [um $box_y0] [um $box_y1] $box_margin]

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# The router leaves a net with wires alone, so the wires of a routed DEF are
# dropped in memory first. Every net is then routed afresh, as in the flow's
# global routing stage after the clock tree.
set dropped 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr dropped
  }
}

close [file tempfile segment_file check_congestion.segments]
if {[catch {
  global_route -allow_congestion {*}$route_arguments
  grt::write_segments $segment_file
} message]} {
  file delete $segment_file
  report FAIL routing "global routing stopped: $message"
  finish
}

set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  file delete $segment_file
  report FAIL routing "the router left no GCell grid"
  finish
}
set grid_x [lsort -integer -unique [$grid getGridX]]
set grid_y [lsort -integer -unique [$grid getGridY]]
set columns [llength $grid_x]
set rows    [llength $grid_y]

# GCell centre in um
proc centre {edges index limit} {
  set start [lindex $edges $index]
  set end [expr {$index + 1 < [llength $edges] ? [lindex $edges [expr {$index + 1}]] : $limit}]
  return [um [expr {($start + $end) / 2.0}]]
}

# ------------------------------------------------------------------------------
# Demand and region from the routed segments
# ------------------------------------------------------------------------------

# The GCell grid holds each layer's track capacity and its usage, which is
# the wires' demand plus the tracks that blockages and the layer adjustments
# take. The demand is counted here from the segments, one track for every
# GCell edge that a segment crosses, and booked to the GCell left of or below
# that edge, as the router books it. A wire of a non-default rule (the clock
# trunks) takes as many tracks as its width and spacing span.
set wide [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach layer $layers {
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      continue
    }
    set tracks [expr {int(ceil(double([$layer_rule getWidth] + [$layer_rule getSpacing]) / [$layer getPitch]))}]
    dict set wide [$net getName] [$layer getName] [expr {max($tracks, 1)}]
  }
}
set layer_names {}
foreach layer $layers {
  lappend layer_names [$layer getName]
}

# The region is every GCell that a segment of a hop net runs through or ends
# in, on any layer. A via marks the GCell it stands in. Each GCell keeps the
# hops that cross it as bits, 1 for hop 1 and 2 for hop 2.
proc mark {x y} {
  global crossed hops
  if {[info exists crossed($x,$y)]} {
    set crossed($x,$y) [expr {$crossed($x,$y) | $hops}]
  } else {
    set crossed($x,$y) $hops
  }
}

set hop_nets [dict merge $hop1_nets $hop2_nets]
set found [dict create]
array set crossed {}
array set demand {}
set hops 0
set segments 0
set unparsed 0
set nets 0
set channel [open $segment_file]
while {[gets $channel line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] == 0 || $fields in {( )}} {
    continue
  }
  if {[llength $fields] == 1} {
    set net_name [lindex $fields 0]
    set hops [expr {[dict exists $hop1_nets $net_name] | 2 * [dict exists $hop2_nets $net_name]}]
    if {$hops} {
      dict set found $net_name 1
    }
    incr nets
    continue
  }
  if {[llength $fields] != 6} {
    incr unparsed
    continue
  }
  lassign $fields ax ay a_layer bx by b_layer
  if {![string is integer -strict $ax] || ![string is integer -strict $ay] || ![string is integer -strict $bx] \
      || ![string is integer -strict $by] || $a_layer ni $layer_names || $b_layer ni $layer_names} {
    incr unparsed
    continue
  }
  if {$a_layer ne $b_layer} {
    if {$ax != $bx || $ay != $by} {
      incr unparsed
    } elseif {$hops} {
      mark [$grid getXIdx $ax] [$grid getYIdx $ay]
    }
    continue
  }
  set first_x [$grid getXIdx [expr {min($ax, $bx)}]]
  set last_x  [$grid getXIdx [expr {max($ax, $bx)}]]
  set first_y [$grid getYIdx [expr {min($ay, $by)}]]
  set last_y  [$grid getYIdx [expr {max($ay, $by)}]]
  if {$first_x != $last_x && $first_y != $last_y} {
    incr unparsed
    continue
  }
  set cost 1
  if {[dict exists $wide $net_name $a_layer]} {
    set cost [dict get $wide $net_name $a_layer]
  }
  for {set x $first_x} {$x < $last_x} {incr x} {
    incr demand($a_layer,$x,$first_y) $cost
  }
  for {set y $first_y} {$y < $last_y} {incr y} {
    incr demand($a_layer,$first_x,$y) $cost
  }
  if {$hops} {
    for {set x $first_x} {$x <= $last_x} {incr x} {
      for {set y $first_y} {$y <= $last_y} {incr y} {
        mark $x $y
      }
    }
  }
  incr segments
}
close $channel
file delete $segment_file

# ------------------------------------------------------------------------------
# Usage by GCell and layer
# ------------------------------------------------------------------------------

# GCells that overlap the box with some area
proc span {edges low high limit} {
  set indexes {}
  for {set i 0} {$i < [llength $edges]} {incr i} {
    set start [lindex $edges $i]
    set end [expr {$i + 1 < [llength $edges] ? [lindex $edges [expr {$i + 1}]] : $limit}]
    if {$start < $high && $end > $low} {
      lappend indexes $i
    }
  }
  return $indexes
}
array set box_column {}
array set box_row {}
foreach x [span $grid_x $box_x0 $box_x1 [$die xMax]] {
  set box_column($x) 1
}
foreach y [span $grid_y $box_y0 $box_y1 [$die yMax]] {
  set box_row($y) 1
}

foreach layer $layers name $layer_names {
  set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  foreach total {used free busy counted box_used box_free die_used die_free} {
    set sum($name,$total) 0
  }
  set worst($name) {-1 0 0 0 0}
}

# Overflow is judged on the router's own books, usage against capacity. The
# usage share counts the wires against the tracks that blockages and the
# layer adjustments leave. The last column has no horizontal edge and the
# last row no vertical one, so their tracks are left out. Every GCell goes
# to the map's table with the wires and free tracks of each layer.
set gcell_file [file join $::env(CHECK_OUT) congestion_gcells.txt]
if {[catch {open $gcell_file w} table]} {
  report FAIL routing "cannot write $gcell_file: $table"
  finish
}
puts $table "grid $columns $rows"
puts $table "layers $layer_names"
puts $table "limit $usage_limit"
foreach sram $sram_boxes {
  lassign $sram x0 y0 x1 y1
  puts $table "macro [$grid getXIdx $x0] [$grid getYIdx $y0] [$grid getXIdx [expr {$x1 - 1}]] [$grid getYIdx [expr {$y1 - 1}]]"
}

set inconsistent 0
set overflow_tracks 0
set overflow_edges  0
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    set in_region [info exists crossed($x,$y)]
    set in_box [expr {[info exists box_column($x)] && [info exists box_row($y)]}]
    set row [list $x $y [expr {$in_region ? $crossed($x,$y) : 0}]]
    foreach layer $layers name $layer_names {
      set tracks [expr {int([$grid getCapacity $layer $x $y])}]
      set usage  [expr {int([$grid getUsage $layer $x $y])}]
      set wires  [expr {[info exists demand($name,$x,$y)] ? $demand($name,$x,$y) : 0}]
      if {$usage < $wires} {
        incr inconsistent
      }
      if {$usage > $tracks} {
        incr overflow_tracks [expr {$usage - $tracks}]
        incr overflow_edges
      }
      if {($horizontal($name) && $x == $columns - 1) || (!$horizontal($name) && $y == $rows - 1)} {
        lappend row 0 0
        continue
      }
      set free [expr {$tracks - ($usage - $wires)}]
      lappend row $wires $free
      incr sum($name,die_used) $wires
      incr sum($name,die_free) $free
      if {$in_box} {
        incr sum($name,box_used) $wires
        incr sum($name,box_free) $free
      }
      if {!$in_region} {
        continue
      }
      incr sum($name,used) $wires
      incr sum($name,free) $free
      incr sum($name,counted)
      if {$wires > 0 && $wires > $usage_limit / 100.0 * $free} {
        incr sum($name,busy)
      }
      if {$free > 0} {
        set share [expr {100.0 * $wires / $free}]
        lassign $worst($name) top top_wires
        if {$share > $top || ($share == $top && $wires > $top_wires)} {
          set worst($name) [list $share $wires $x $y $free]
        }
      }
    }
    puts $table $row
  }
}
foreach name $layer_names {
  lassign $worst($name) top top_wires top_x top_y
  if {$top >= 0} {
    puts $table "worst $name $top_x $top_y"
  }
}
close $table

set detail [format "%d nets, %d segments, %d routed nets rerouted, %d x %d GCells of %.1f um" \
  $nets $segments $dropped $columns $rows [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]]
if {$unparsed > 0 || $segments == 0} {
  report FAIL routing "$detail, $unparsed segment lines not understood"
  finish
} elseif {$inconsistent > 0} {
  report FAIL routing "$detail, but $inconsistent GCells hold less usage than their segments"
  finish
}
report PASS routing $detail

array set by_hops {1 0 2 0 3 0}
foreach {cell bits} [array get crossed] {
  incr by_hops($bits)
}
set detail [format "%d GCells (%.1f %% of the die) crossed by the global routes of %d hop nets, %d by hop 1 only, %d by hop 2 only, %d by both" \
  [array size crossed] [expr {100.0 * [array size crossed] / ($columns * $rows)}] [dict size $hop_nets] \
  $by_hops(1) $by_hops(2) $by_hops(3)]
set missing [expr {[dict size $hop_nets] - [dict size $found]}]
if {$missing > 0 || [array size crossed] == 0} {
  report FAIL region "$detail, but $missing hop nets have no route"
  finish
}
report PASS region $detail

if {$overflow_tracks > 0} {
  report FAIL overflow "$overflow_tracks tracks over capacity on $overflow_edges GCells of the die"
} else {
  report PASS overflow "no GCell of the die over capacity on any layer"
}

# ------------------------------------------------------------------------------
# Judgement by layer
# ------------------------------------------------------------------------------

proc share {used free} {
  if {$free <= 0} {
    return [expr {$used > 0 ? 100.0 : 0.0}]
  }
  return [expr {100.0 * $used / $free}]
}

set region_file [file join $::env(CHECK_OUT) congestion_region.txt]
if {[catch {open $region_file w} summary]} {
  report FAIL region "cannot write $region_file: $summary"
  finish
}
puts $summary "Crossbar region congestion of [file tail $::env(CHECK_DEF)]"
puts $summary ""
puts $summary [format "%-8s %s" Region "[array size crossed] GCells crossed by the global routes of [dict size $hop1_nets] hop 1 and [dict size $hop2_nets] hop 2 nets"]
puts $summary [format "%-8s %s" "" "$by_hops(1) crossed by hop 1 only, $by_hops(2) by hop 2 only, $by_hops(3) by both"]
puts $summary [format "%-8s %s" Box [format "%.1f to %.1f x %.1f to %.1f um, the hop cells grown by %.0f um, not judged" \
  [um $box_x0] [um $box_x1] [um $box_y0] [um $box_y1] $box_margin]]
puts $summary [format "%-8s %s" Limit "$usage_limit % per layer in the region, wires against free tracks"]
puts $summary ""
set columns_format "%-8s %8s %8s %8s  %-6s  %-16s %8s %11s %8s %8s"
puts $summary [format $columns_format Layer Wires Free Usage% Status "Worst GCell (um)" Worst% Above Box% Die%]

set busiest ""
set busiest_share -1
foreach name $layer_names {
  set used $sum($name,used)
  set free $sum($name,free)
  set region_share [share $used $free]
  set box_share [share $sum($name,box_used) $sum($name,box_free)]
  set die_share [share $sum($name,die_used) $sum($name,die_free)]
  if {$free <= 0} {
    set status [expr {$used > 0 ? "FAIL" : "PASS"}]
  } else {
    set status [expr {$region_share > $usage_limit ? "FAIL" : "PASS"}]
  }
  if {$region_share > $busiest_share} {
    set busiest $name
    set busiest_share $region_share
  }

  lassign $worst($name) top top_wires top_x top_y top_free
  if {$top < 0} {
    set where none
    set top_text -
    set worst_detail "no GCell with free tracks"
  } else {
    set where [format "%.1f, %.1f" [centre $grid_x $top_x [$die xMax]] [centre $grid_y $top_y [$die yMax]]]
    set top_text [format "%.1f" $top]
    set worst_detail [format "worst GCell %s %% (%d of %d tracks) at %s um, crossed by %s" $top_text $top_wires $top_free $where \
      [dict get {1 {hop 1} 2 {hop 2} 3 {hops 1 and 2}} $crossed($top_x,$top_y)]]
  }

  report $status $name [format "region %d / %d tracks = %.1f %% (limit %s %%), %s, %d of %d GCells above the limit, not judged: box %.1f %%, die %.1f %%" \
    $used $free $region_share $usage_limit $worst_detail $sum($name,busy) $sum($name,counted) $box_share $die_share]
  puts $summary [format $columns_format $name $used $free [format "%.1f" $region_share] $status $where $top_text \
    "$sum($name,busy)/$sum($name,counted)" [format "%.1f" $box_share] [format "%.1f" $die_share]]
}
close $summary

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

set map_file [file join $::env(CHECK_OUT) congestion_map.png]
set map_script [file join [file dirname [file normalize [info script]]] congestion_map.py]
file delete $map_file
if {[catch {exec python3 $map_script $gcell_file $map_file $busiest 2>@1} message]} {
  report FAIL map "[file tail $map_script] stopped: $message"
} elseif {![file exists $map_file]} {
  report FAIL map "[file tail $map_script] wrote no map"
} else {
  report PASS map "$busiest, the busiest layer in the region, in [file tail $map_file]: $message"
}

finish
