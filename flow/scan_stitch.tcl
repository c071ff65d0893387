# ------------------------------------------------------------------------------
# scan_stitch.tcl  Four scan chains stitched by location
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# First placement
# ------------------------------------------------------------------------------

# With every pin fixed the flow skips its placement without pins, so the
# cells get a first, wire-length-only placement here to order the chains by.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed < [llength [$block getInsts]] / 2} {
  global_placement -density $::env(PLACE_DENSITY) -skip_routability
}

# ------------------------------------------------------------------------------
# Scan flops and their clocks
# ------------------------------------------------------------------------------

# Follows the clock pin back through buffers, inverters and clock gates to
# the clock port.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set iterm ""
    foreach pin {CLK A} {
      set candidate [[$driver getInst] findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

set scan_enable [[$block findBTerm scan_en] getNet]
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_port [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 931 "Scan: no clock port found for [$inst getName]."
  }
  set sce [$inst findITerm SCE]
  if {[$sce getNet] ne $scan_enable} {
    $sce disconnect
    $sce connect $scan_enable
  }
  lappend flops [list $inst $clock]
}
set clocks [lsort -unique [lmap flop $flops {lindex $flop 1}]]

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Each clock's flops are walked in horizontal bands of 40 um, left to right
# and right to left in turn, from the bottom up. The register clock comes
# first, so each chain changes clock at most once, from reg_clk to clk.
set band [expr {40.0 * $dbu}]
proc walk_key {inst band} {
  lassign [$inst getLocation] x y
  set row [expr {int($y / $band)}]
  if {$row % 2} {
    set x [expr {-$x}]
  }
  return [list $row $x]
}

set clocks [concat [lsearch -all -inline -not -exact $clocks clk] [lsearch -all -inline -exact $clocks clk]]
set order {}
foreach clock $clocks {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst flop_clock
    if {$flop_clock eq $clock} {
      lassign [walk_key $inst $band] row x
      lappend keyed [list $row $x $inst $clock]
    }
  }
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lrange $entry 2 3]
  }
}

# ------------------------------------------------------------------------------
# Balanced chains
# ------------------------------------------------------------------------------

# A chain never ends on the first stage of a synchronizer (named first_stage
# in the synchronizer wrappers): such a flop at the end of a chain changes
# places with the flop before it.
set total [llength $order]
set chains {}
set start 0
for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
  set end [expr {($chain + 1) * $total / $::scan_chain_count}]
  set members [lrange $order $start [expr {$end - 1}]]
  set last [llength $members]
  incr last -1
  if {[string match *first_stage* [[lindex $members $last 0] getName]]} {
    set members [lreplace $members [expr {$last - 1}] $last \
      [lindex $members $last] [lindex $members [expr {$last - 1}]]]
  }
  lappend chains $members
  set start $end
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set lockup_master [$db findMaster $::scan_lockup_master]
set tie_master    [$db findMaster $::scan_tie_high_master]
set lockups 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "# Scan chains of [$block getName], generated by the flow's stitch step"
puts $report "# chain position instance clock (lockup latches are listed with position -)"

for {set chain 0} {$chain < $::scan_chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $net
  }
  set previous_clock ""
  set previous_inst ""
  set position 0
  foreach member $members {
    lassign $member inst clock

    # Lockup latch, transparent while the launching clock is low
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set name "scan_lockup_$chain"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
      set high  [odb::dbNet_create $block "${name}_reset_b"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm D] connect $net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set net [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $net
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous_inst getLocation]
        $cell setPlacementStatus PLACED
      }
      puts $report "$chain - $name $previous_clock"
      incr lockups
    }

    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $net
    puts $report "$chain $position [$inst getName] $clock"
    set net [output_net $inst Q]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # The RTL ties scan_out low until the chain is stitched. The tie goes, and
  # the last flop drives the port.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set driver [$old getFirstOutput]
    if {[$old getBTermCount] == 0 && [$old getITermCount] <= 1} {
      if {$driver ne "NULL" && [string match *tielo* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $net
  puts "Scan: chain $chain, [llength $members] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
close $report

puts "Scan: $total flops in $::scan_chain_count chains, $lockups lockup latches, clocks [join $clocks {, }]"
puts "Scan: order written to $::env(RESULTS_DIR)/scan_chains.txt"
