# ------------------------------------------------------------------------------
# eco_spares_use.tcl  Spare cells and net edits of a metal-only ECO
# ------------------------------------------------------------------------------

# Spare cells are named spare_CLUSTER_KIND_N by the spare step of the flow.
# Every edit is recorded, so that the stage can report the spares used, the
# nets whose pins changed and the start cells that lost their only load.
set ::eco_kinds         {inv nand nor mux buf flop tie}
set ::eco_spares        [dict create]
set ::eco_centres       [dict create]
set ::eco_used          {}
set ::eco_changed       [dict create]
set ::eco_created       {}
set ::eco_start_pins    {}
set ::eco_unloaded      {}

proc eco_um {value} {
  return [expr {double($value) / $::eco_dbu}]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Distance from a point to the nearest pin of a net
proc eco_net_distance {net point} {
  set best ""
  foreach iterm [$net getITerms] {
    set distance [eco_distance $point [eco_centre [$iterm getInst]]]
    if {$best eq "" || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

proc eco_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

proc eco_spares_survey {block} {
  set found [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_([a-z]+)_([0-9]+)$} [$inst getName] -> cluster kind index]} {
      continue
    }
    if {[lsearch -exact $::eco_kinds $kind] < 0} {
      utl::error FLW 982 "ECO: spare [$inst getName] is of no known kind."
    }
    dict lappend found $cluster [list $kind $index $inst]
  }
  if {[dict size $found] == 0} {
    utl::error FLW 983 "ECO: the start database holds no spare cells."
  }
  set total 0
  dict for {cluster cells} $found {
    set x 0
    set y 0
    foreach cell [lsort -integer -index 1 $cells] {
      lassign $cell kind index inst
      dict lappend ::eco_spares $cluster,$kind $inst
      lassign [eco_centre $inst] cell_x cell_y
      set x [expr {$x + $cell_x}]
      set y [expr {$y + $cell_y}]
    }
    set count [llength $cells]
    incr total $count
    dict set ::eco_centres $cluster [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  puts "ECO: $total spare cells in [dict size $found] clusters"
  eco_spares_covered $block
}

# Spares with a signal pin under another net's Metal2 wire. The route of
# the change may not move that wire, and a pin under it can have no way in,
# so such spares are passed over.
set ::eco_covered [dict create]

proc eco_spares_covered {block} {
  set bucket 20000
  set pins [dict create]
  dict for {key cells} $::eco_spares {
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] ne "SIGNAL"} {
          continue
        }
        set box [$iterm getBBox]
        set entry [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
          for {set y [expr {[$box yMin] / $bucket}]} {$y <= [$box yMax] / $bucket} {incr y} {
            dict lappend pins $x,$y $entry
          }
        }
      }
    }
  }
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [string match spare_*_low_* [$net getName]]} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "Metal2"} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set x [expr {$x1 / $bucket}]} {$x <= $x2 / $bucket} {incr x} {
        for {set y [expr {$y1 / $bucket}]} {$y <= $y2 / $bucket} {incr y} {
          if {![dict exists $pins $x,$y]} {
            continue
          }
          foreach entry [dict get $pins $x,$y] {
            lassign $entry inst px1 py1 px2 py2
            if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
              dict set ::eco_covered [$inst getName] [$net getName]
            }
          }
        }
      }
    }
  }
  puts "ECO: [dict size $::eco_covered] spares have a pin under another net's Metal2 wire"
}

# The next free spare of a kind in a cluster, in the order of its index
proc eco_spare {kind cluster} {
  if {![dict exists $::eco_spares $cluster,$kind]} {
    utl::error FLW 984 "ECO: no spare $kind in cluster $cluster."
  }
  foreach inst [dict get $::eco_spares $cluster,$kind] {
    if {[dict exists $::eco_covered [$inst getName]]} {
      puts "ECO: [$inst getName] passed over, a pin lies under [dict get $::eco_covered [$inst getName]]"
      continue
    }
    if {[lsearch -exact $::eco_used $inst] < 0} {
      lappend ::eco_used $inst
      $inst setDoNotTouch 0
      return $inst
    }
  }
  utl::error FLW 985 "ECO: every spare $kind of cluster $cluster is in use."
}

# The cluster whose centre lies nearest to a group of nets, counting the way
# on to a second cluster, where the result goes
proc eco_nearest_cluster {nets destination} {
  set best ""
  set target [dict get $::eco_centres $destination]
  puts "ECO: distance from each cluster to the nets [join [lmap net $nets {$net getName}] {, }] and on to $destination (um)"
  dict for {cluster centre} $::eco_centres {
    set total [eco_distance $centre $target]
    set parts {}
    foreach net $nets {
      set distance [eco_net_distance $net $centre]
      lappend parts [format %.0f [eco_um $distance]]
      set total [expr {$total + $distance}]
    }
    puts [format "ECO:   %-10s at (%7.1f, %7.1f)  nets %-18s  on %6.0f  total %6.0f" $cluster \
      [eco_um [lindex $centre 0]] [eco_um [lindex $centre 1]] [join $parts /] \
      [eco_um [eco_distance $centre $target]] [eco_um $total]]
    if {$best eq "" || $total < $best_total} {
      set best $cluster
      set best_total $total
    }
  }
  puts "ECO: cluster $best is nearest"
  return $best
}

# ------------------------------------------------------------------------------
# Net edits
# ------------------------------------------------------------------------------

proc eco_expect {net name} {
  if {[$net getName] ne $name} {
    utl::error FLW 986 "ECO: expected net $name, found [$net getName]: this is not the start database."
  }
}

proc eco_mark {net} {
  dict set ::eco_changed [$net getName] $net
  $net setDoNotTouch 0
}

proc eco_new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    utl::error FLW 987 "ECO: net $name exists already."
  }
  set net [odb::dbNet_create $block $name]
  lappend ::eco_created $net
  eco_mark $net
  return $net
}

# A pin leaves its net, which is then changed too, and joins another.
# A start net that loses its last load is listed.
proc eco_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 988 "ECO: [$inst getName] has no pin $pin."
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} {
      return
    }
    eco_mark $old
    $iterm disconnect
    if {[eco_loads $old] == 0 && [lsearch -exact $::eco_created $old] < 0} {
      lappend ::eco_unloaded $old
    }
  }
  eco_mark $net
  $iterm connect $net
}

proc eco_find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 989 "ECO: no instance $name in the start database."
  }
  return $inst
}

proc eco_connect_existing {name pin net} {
  set inst [eco_find_inst $name]
  set old [[$inst findITerm $pin] getNet]
  lappend ::eco_start_pins [list [$inst getName] $pin [$old getName] [$net getName]]
  eco_connect $inst $pin $net
}

# ------------------------------------------------------------------------------
# Clock and scan
# ------------------------------------------------------------------------------

# The nets of a clock's tree that reach the root through inverters and
# buffers alone, with the number of inversions on the way
proc eco_clock_nets {clock} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock] getNet]
  set levels [dict create]
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {[dict exists $levels [$net getName]]} {
      continue
    }
    dict set levels [$net getName] [list $net $inversions]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *_inv_* $master]} {
        set next [expr {1 - $inversions}]
      } elseif {[string match *_buf_* $master]} {
        set next $inversions
      } else {
        continue
      }
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next]
        }
      }
    }
  }
  return $levels
}

# The flop joins the nearest leaf net of the clock that is ungated, of the
# root's polarity and has room under the fanout limit: a leaf drives
# register clock pins, and at most max_sinks of them before the edit.
proc eco_clock {flop clock max_sinks} {
  set point [eco_centre $flop]
  set best ""
  dict for {name item} [eco_clock_nets $clock] {
    lassign $item net inversions
    set sinks 0
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      incr sinks
      if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm Q] ne "NULL"} {
        incr registers
      }
    }
    if {$inversions % 2 != 0 || $registers == 0 || $registers != $sinks || $sinks > $max_sinks} {
      continue
    }
    set distance [eco_net_distance $net $point]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_sinks $sinks
    }
  }
  if {$best eq ""} {
    utl::error FLW 990 "ECO: no leaf net of $clock with room for [$flop getName]."
  }
  puts [format "ECO: clock of %s from %s, %d sinks before, nearest pin %.1f um away" [$flop getName] \
    [$best getName] $best_sinks [eco_um $best_distance]]
  eco_connect $flop CLK $best
  return $best
}

# The scan enable net of the following flop, else of the previous one, if
# it has fewer than eight loads
proc eco_enable_beside {previous following} {
  foreach name [list $following $previous] {
    set enable [[[eco_find_inst $name] findITerm SCE] getNet]
    if {[eco_loads $enable] < 8} {
      return $enable
    }
  }
  return ""
}

# The flop joins the chain between the neighbours on the same clock that
# add the least wire and have a scan enable net with room. The chain order
# of the start is read from its file, and the new order is written.
proc eco_scan_insert {flop chains_in chains_out} {
  # Lines are kept as text, since the names hold escaped brackets
  set channel [open $chains_in]
  set header {}
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string index $line 0] eq "#"} {
      lappend header $line
    } elseif {[regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> chain position name clock]} {
      lappend rows [list $chain $position $name $clock]
    } elseif {[string trim $line] ne ""} {
      utl::error FLW 993 "ECO: unreadable line in $chains_in: $line"
    }
  }
  close $channel

  set point [eco_centre $flop]
  set best ""
  for {set i 0} {$i < [llength $rows] - 1} {incr i} {
    lassign [lindex $rows $i] chain position name clock
    lassign [lindex $rows [expr {$i + 1}]] next_chain next_position next_name next_clock
    if {$chain ne $next_chain || $position eq "-" || $next_position eq "-" || $clock ne "clk" || $next_clock ne "clk"} {
      continue
    }
    if {[eco_enable_beside $name $next_name] eq ""} {
      continue
    }
    set previous [eco_centre [eco_find_inst $name]]
    set following [eco_centre [eco_find_inst $next_name]]
    set added [expr {[eco_distance $previous $point] + [eco_distance $point $following] \
                       - [eco_distance $previous $following]}]
    if {$best eq "" || $added < $best_added} {
      set best $i
      set best_added $added
    }
  }
  if {$best eq ""} {
    utl::error FLW 991 "ECO: no place in a chain for [$flop getName]."
  }

  lassign [lindex $rows $best] chain position name clock
  set next_name [lindex [lindex $rows [expr {$best + 1}]] 2]
  set next [eco_find_inst $next_name]
  set link [[$next findITerm SCD] getNet]
  set enable [eco_enable_beside $name $next_name]
  eco_connect $flop SCD $link
  eco_connect $flop SCE $enable
  eco_connect $next SCD [[$flop findITerm Q] getNet]
  puts [format "ECO: scan chain %s: %s joins between %s and %s, %.1f um more wire, enable from %s" $chain \
    [$flop getName] $name $next_name [eco_um $best_added] [$enable getName]]

  # Positions after the new flop move up by one
  set output [open $chains_out w]
  foreach line $header {
    puts $output $line
  }
  set inserted 0
  set count 0
  foreach row $rows {
    lassign $row row_chain row_position row_name row_clock
    if {$row_chain eq $chain && $row_position ne "-"} {
      set row_position [expr {$row_position + $inserted}]
    }
    puts $output "$row_chain $row_position $row_name $row_clock"
    incr count
    if {$count == $best + 1} {
      puts $output "$chain [expr {$row_position + 1}] [$flop getName] clk"
      set inserted 1
    }
  }
  close $output
}

# ------------------------------------------------------------------------------
# Report and routing
# ------------------------------------------------------------------------------

proc eco_report_edits {} {
  set by_cluster [dict create]
  foreach inst $::eco_used {
    regexp {^spare_(.+)_([a-z]+)_[0-9]+$} [$inst getName] -> cluster kind
    dict lappend by_cluster $cluster $kind
  }
  puts "ECO: spares used by cluster"
  dict for {cluster kinds} $by_cluster {
    set counts {}
    foreach kind $::eco_kinds {
      set count [llength [lsearch -all -exact $kinds $kind]]
      if {$count > 0} {
        lappend counts "$count $kind"
      }
    }
    puts "ECO:   $cluster: [join $counts {, }]"
  }
  foreach inst $::eco_used {
    lassign [eco_centre $inst] x y
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
      }
    }
    puts [format "ECO:   %-26s %-16s (%7.1f, %7.1f)  %s" [$inst getName] [[$inst getMaster] getName] \
      [eco_um $x] [eco_um $y] [join $pins " "]]
  }
  puts "ECO: start cell pins moved to other nets"
  foreach item $::eco_start_pins {
    lassign $item inst pin old new
    puts "ECO:   $inst/$pin from $old to $new"
  }
  puts "ECO: start nets left without a load"
  foreach net $::eco_unloaded {
    puts "ECO:   [$net getName], driven by [join [lmap iterm [$net getITerms] {[$iterm getInst] getName}] {, }]"
  }
  puts "ECO: [llength $::eco_created] nets created, [dict size $::eco_changed] nets with changed pins"
}

# The nets whose pins changed lose their wires and are listed for the route
proc eco_write_edit {} {
  set channel [open $::env(RESULTS_DIR)/eco_changed_nets.txt w]
  dict for {name net} $::eco_changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $channel $name
  }
  close $channel
  write_db $::env(RESULTS_DIR)/eco_edit.odb
  puts "ECO: wrote eco_edit.odb, [dict size $::eco_changed] nets to route"
}
