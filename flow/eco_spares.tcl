# ------------------------------------------------------------------------------
# eco_spares.tcl  Spare cells for metal-only fixes
# ------------------------------------------------------------------------------

# Flip-flops, latches and clock gates have a clock pin, macros count as state
proc spare_is_state {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach pin {CLK GATE GATE_N} {
    if {[$master findMTerm $pin] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# The messages start with prefix, which is ECO in the functional ECO.
proc eco_add_spares {{prefix ECO}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]

  # ----------------------------------------------------------------------------
  # Masters
  # ----------------------------------------------------------------------------

  # Spares of one cluster: kind, master, count
  set kinds {
    inv   sg13g2_inv_2      6
    nand  sg13g2_nand2_1    5
    nor   sg13g2_nor2_1     5
    mux   sg13g2_mux2_1     3
    buf   sg13g2_buf_2      3
    flop  sg13g2_sdfrbpq_1  3
  }

  # The kit's fanout limit of 8 holds on tie nets too
  set tie_name     sg13g2_tielo
  set pins_per_tie 8

  set masters [dict create]
  foreach {kind name count} [concat $kinds [list tie $tie_name 0]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 971 "$prefix: spare master $name is not in the loaded libraries."
    }
    dict set masters $kind $master
  }

  # ----------------------------------------------------------------------------
  # Targets
  # ----------------------------------------------------------------------------

  set registers [dict create]
  set lanes [dict create]
  set lane_inputs {}
  set address_pins {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[string match A_ADDR* [[$iterm getMTerm] getName]]} {
          lappend address_pins $iterm
        }
      }
      continue
    }
    if {![spare_is_state $inst] || [[$inst getMaster] findMTerm Q] eq "NULL"} {
      continue
    }
    if {[string match u_reg_port.* $name]} {
      dict lappend registers reg_port $inst
    } elseif {[string match u_beam_sequencer.* $name]} {
      dict lappend registers sequencer $inst
    } elseif {[regexp {^g_lane\\?\[(\d+)\\?\]\.u_beam_lane\.(sample)?} $name -> lane input]} {
      dict lappend registers lane$lane $inst
      dict set lanes $lane 1
      if {$input ne ""} {
        lappend lane_inputs [$inst findITerm D]
      }
    }
  }

  # The crossbar has no registers, and synthesis gives its cells no names of
  # the unit. Its target is the centroid of the cells of both hops, the
  # fan-in of the SRAM address pins and of the lanes' input registers back to
  # the first register. The midpoint between the sequencer and the lanes
  # would miss the data hop, whose cells lie between the bank output
  # registers and the lanes' input registers.
  set crossbar [dict create]
  set seen [dict create]
  set queue {}
  foreach iterm [concat $address_pins $lane_inputs] {
    if {[$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach driver [$net getITerms] {
      set inst [$driver getInst]
      if {![$driver isOutputSignal 0] || [spare_is_state $inst] || [dict exists $crossbar [$inst getId]]} {
        continue
      }
      dict set crossbar [$inst getId] $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal 0] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }

  # One cluster for each lane that the netlist holds
  set clusters {reg_port sequencer crossbar}
  foreach lane [lsort -integer [dict keys $lanes]] {
    lappend clusters lane$lane
  }
  if {[dict size $lanes] == 0} {
    utl::error FLW 973 "$prefix: no lane registers found for the spare clusters."
  }
  set targets [dict create]
  foreach cluster $clusters {
    if {$cluster eq "crossbar"} {
      set cells [dict values $crossbar]
    } elseif {[dict exists $registers $cluster]} {
      set cells [dict get $registers $cluster]
    } else {
      set cells {}
    }
    if {[llength $cells] == 0} {
      utl::error FLW 972 "$prefix: no cells found for the spare cluster $cluster."
    }
    set x 0.0
    set y 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    dict set targets $cluster [list [expr {round($x / [llength $cells])}] [expr {round($y / [llength $cells])}]]
  }

  # ----------------------------------------------------------------------------
  # Spares and ties
  # ----------------------------------------------------------------------------

  # The flops are held in reset with the clock low, so Q stays 0 and the
  # clock tree gains no sink. Each instance and tie net is set dont_touch
  # after it is connected, because odb refuses to connect a dont_touch pin.
  # A metal-only fix must clear dont_touch on the spare and its tie net first.
  set created {}
  foreach cluster $clusters {
    lassign [dict get $targets $cluster] x y
    set spares {}
    foreach {kind name count} $kinds {
      for {set n 0} {$n < $count} {incr n} {
        lappend spares [odb::dbInst_create $block [dict get $masters $kind] spare_${cluster}_${kind}_$n]
      }
    }

    set ties {}
    set pins {}
    foreach spare $spares {
      foreach iterm [$spare getITerms] {
        if {[$iterm isInputSignal 0]} {
          lappend pins $iterm
        }
      }
    }
    for {set first 0} {$first < [llength $pins]} {incr first $pins_per_tie} {
      set n [llength $ties]
      set tie [odb::dbInst_create $block [dict get $masters tie] spare_${cluster}_tie_$n]
      set low [odb::dbNet_create $block spare_${cluster}_low_$n]
      [$tie findITerm L_LO] connect $low
      foreach iterm [lrange $pins $first [expr {$first + $pins_per_tie - 1}]] {
        $iterm connect $low
      }
      $low setDoNotTouch 1
      lappend ties $tie
    }

    foreach inst [concat $spares $ties] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $inst setDoNotTouch 1
      lappend created $inst
    }
    puts [format "%s: spares %s at (%.2f, %.2f) um: %d cells" $prefix $cluster \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {[llength $spares] + [llength $ties]}]]
  }

  puts "$prefix: spares total: [llength $created] cells in [llength $clusters] clusters"
  return $created
}
