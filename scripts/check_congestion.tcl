# ------------------------------------------------------------------------------
# check_congestion.tcl  Global routing usage in the crossbar region
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

set region_margin  20.0
set usage_limit    90.0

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
# technology, cell and SRAM LEFs (CHECK_LEFS) and the flow's config.mk
# (CHECK_CONFIG).
set missing {}
foreach variable {CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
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
set config_folder [file dirname [file normalize $::env(CHECK_CONFIG)]]
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
while {[gets $config line] >= 0} {
  if {[regexp {^\s*export\s+([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name [string map [list {$(FLOW_SETUP)} $config_folder] $value]
  }
}
close $config

set problems {}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER FASTROUTE_TCL} {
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

set sram_master  RM_IHPSG13_1P_512x16_c2_bm_bist
set address_pins A_ADDR*

set srams 0
set address_nets {}
set bare {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  incr srams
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

# Backward from the address pins to the first register or port
set hop1 [dict create]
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
      }
      logic {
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

set detail [format "%d cells from %d address pins of %d SRAMs back to %d registers (%s) and %d ports, left out %d tie cells and %d clock nets" \
  [dict size $hop1] [llength $address_nets] $srams [llength $starts] [groups $starts] [llength $ports] $tie_stops $clock_stops]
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
# and a port behind a bank output register can only be a scan output.
set reached [dict create]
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
for {set i 0} {$i < [llength $live]} {incr i} {
  foreach iterm [[lindex $live $i] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal 0] && [dict exists $reached [$inst getId]] && ![dict exists $hop2 [$inst getId]]} {
      dict set hop2 [$inst getId] $inst
      lappend live {*}[inputs $inst]
    }
  }
}

set detail [format "%d cells from %d bank output registers of %d banks to %d registers (%s), left out %d scan pins, %d cells that feed only scan pins or ports (ports: %s) and %d clock nets" \
  [dict size $hop2] $sources [dict size $banks] [llength $ends] [groups $ends] $scan_stops \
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
# Crossbar region
# ------------------------------------------------------------------------------

set region ""
set cells 0
set unplaced {}
foreach inst [dict values [dict merge $hop1 $hop2]] {
  if {![$inst isPlaced]} {
    lappend unplaced [plain_name $inst]
    continue
  }
  set box [$inst getBBox]
  if {$region eq ""} {
    set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $region x0 y0 x1 y1
  set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  incr cells
}
if {[llength $unplaced] > 0} {
  report FAIL region "[llength $unplaced] crossbar cells not placed, such as [lindex $unplaced 0]"
  finish
}

set die    [$block getDieArea]
set margin [expr {round($region_margin * $dbu)}]
lassign $region x0 y0 x1 y1
set region [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
  [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
lassign $region region_x0 region_y0 region_x1 region_y1
report PASS region [format "%d cells of both hops, %.1f to %.1f x %.1f to %.1f um with the %.0f um margin" \
  $cells [um $region_x0] [um $region_x1] [um $region_y0] [um $region_y1] $region_margin]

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

# ------------------------------------------------------------------------------
# Demand from the routed segments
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

array set demand {}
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
    incr nets
    continue
  }
  if {[llength $fields] != 6} {
    incr unparsed
    continue
  }
  lassign $fields ax ay a_layer bx by b_layer
  if {$a_layer ne $b_layer} {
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
  incr segments
}
close $channel
file delete $segment_file

# ------------------------------------------------------------------------------
# Usage by layer
# ------------------------------------------------------------------------------

# GCells that overlap the region with some area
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
set region_columns [span $grid_x $region_x0 $region_x1 [$die xMax]]
set region_rows    [span $grid_y $region_y0 $region_y1 [$die yMax]]

# Overflow is judged on the router's own books, usage against capacity. The
# usage share counts the wires against the tracks that blockages and the
# layer adjustments leave. The last column has no horizontal edge and the
# last row no vertical one, so their tracks are left out.
set inconsistent 0
set overflow_tracks 0
set overflow_edges  0
set results {}
foreach layer $layers {
  set name [$layer getName]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set used 0
  set capacity 0
  set busy 0
  set counted 0
  set die_used 0
  set die_capacity 0
  for {set x 0} {$x < $columns} {incr x} {
    set in_columns [expr {$x in $region_columns}]
    for {set y 0} {$y < $rows} {incr y} {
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
      if {($horizontal && $x == $columns - 1) || (!$horizontal && $y == $rows - 1)} {
        continue
      }
      set free [expr {$tracks - ($usage - $wires)}]
      incr die_used $wires
      incr die_capacity $free
      if {$in_columns && $y in $region_rows} {
        incr used $wires
        incr capacity $free
        incr counted
        if {$wires > 0 && $wires > $usage_limit / 100.0 * $free} {
          incr busy
        }
      }
    }
  }
  lappend results [list $name $used $capacity $busy $counted \
    [expr {100.0 * $die_used / max($die_capacity, 1)}]]
}

set detail [format "%d nets, %d segments, %d routed nets rerouted, %d x %d GCells of %.1f um in the region" \
  $nets $segments $dropped [llength $region_columns] [llength $region_rows] \
  [um [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]]]
if {$unparsed > 0 || $segments == 0} {
  report FAIL routing "$detail, $unparsed segment lines not understood"
  finish
} elseif {$inconsistent > 0} {
  report FAIL routing "$detail, but $inconsistent GCells hold less usage than their segments"
  finish
}
report PASS routing $detail

if {$overflow_tracks > 0} {
  report FAIL overflow "$overflow_tracks tracks over capacity on $overflow_edges GCells of the die"
} else {
  report PASS overflow "no GCell of the die over capacity on any layer"
}

foreach result $results {
  lassign $result name used capacity busy counted die_share
  if {$capacity <= 0} {
    set status [expr {$used > 0 ? "FAIL" : "PASS"}]
    report $status $name "used $used tracks, no capacity in the region"
    continue
  }
  set share [expr {100.0 * $used / $capacity}]
  set status [expr {$share > $usage_limit ? "FAIL" : "PASS"}]
  report $status $name [format "used %d / capacity %d tracks = %.1f %% (limit %.0f %%), %d of %d GCells above the limit, whole die %.1f %%" \
    $used $capacity $share $usage_limit $busy $counted $die_share]
}

finish
