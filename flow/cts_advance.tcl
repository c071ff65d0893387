# ------------------------------------------------------------------------------
# cts_advance.tcl  SRAM clock branches ahead of the bank registers
# ------------------------------------------------------------------------------

# The SRAM read takes most of a 6.667 ns cycle, so each SRAM's clock pin is
# taken off its leaf and given a branch of its own from higher up the tree,
# tapped at the nearest net of the leaf's polarity whose arrival leaves the
# SRAM at least SRAM_CLOCK_ADVANCE ahead of its output registers at the slow
# corner. The branch has a buffer beside the tap, so that the tap net keeps
# its load, and one beside the SRAM, so that the clock pin gets a sharp edge:
# a slow edge there lengthens the SRAM's access time. A tap steps the
# advance by a buffer or two inverters of the tree, so a branch that comes
# out more than SRAM_CLOCK_BAND past the advance gets small buffers between
# its two buffers, towards the band's centre: the worst read sits at the bank with the least advance and
# the worst write into the SRAMs at the bank with the most. The tree's repair and
# reports then follow in cts_repair.tcl, which reads the advance as built.
source [file join [file dirname [info script]] common.tcl]

set block   [ord::get_db_block]
set advance $::env(SRAM_CLOCK_ADVANCE)
set band    $::env(SRAM_CLOCK_BAND)
set branch_cell sg13g2_buf_8
set trim_cells  {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}
set tap_cells   {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set advances    {}

# ------------------------------------------------------------------------------
# Arrivals on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
  if {![regexp {\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    utl::error FLW 970 "SRAM clocks: no rising arrival at [get_full_name $pin]."
  }
  return $late
}

# Earliest clock of the registers that capture an SRAM's outputs
proc output_register_arrival {sram} {
  set arrivals {}
  foreach pin [get_pins [get_full_name $sram]/A_DOUT*] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      set register [get_cells -of_objects $load]
      if {[get_property $register is_macro]} {
        continue
      }
      lappend arrivals [slow_arrival [get_pins [get_full_name $register]/CLK]]
    }
  }
  if {[llength $arrivals] == 0} {
    utl::error FLW 971 "SRAM clocks: no output register found behind [get_full_name $sram]."
  }
  return [tcl::mathfunc::min {*}$arrivals]
}

# Tree cell that drives a net and its input net, or nothing above the tree
proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return {}
    }
    return [list $inst [[$inst findITerm A] getNet] [string match sg13g2_inv_* $master]]
  }
  return {}
}

# Nets above a leaf with the leaf's polarity, nearest first, up to the clock
# port's own net
proc same_polarity_nets {net} {
  set found {}
  set parity 0
  while {1} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      break
    }
    lassign $driver inst net inverted
    set parity [expr {$parity ^ $inverted}]
    if {$parity == 0 && ([tree_driver $net] ne "" || [llength [$net getBTerms]] > 0)} {
      lappend found $net
    }
  }
  return $found
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A trim buffer placed beside the pin buffer, ahead of its input, and its
# removal
proc branch_trim {block pin_buffer cell name} {
  set trim  [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set input [$pin_buffer findITerm A]
  set trunk [$input getNet]
  set net   [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  $input disconnect
  [$trim findITerm A] connect $trunk
  [$trim findITerm X] connect $net
  $input connect $net
  lassign [$pin_buffer getLocation] x y
  $trim setLocation [expr {$x + [[$pin_buffer getMaster] getWidth]}] $y
  $trim setPlacementStatus PLACED
  return $trim
}

proc branch_untrim {block pin_buffer trim} {
  set input [$pin_buffer findITerm A]
  set net   [$input getNet]
  set trunk [[$trim findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $trim
  odb::dbNet_destroy $net
  $input connect $trunk
}

# ------------------------------------------------------------------------------
# One branch per SRAM
# ------------------------------------------------------------------------------

set master [[ord::get_db] findMaster $branch_cell]
set index 0
foreach sram [get_cells -filter "ref_name == $::sram_master" *] {
  set name      [get_full_name $sram]
  set clock_pin [get_pins $name/A_CLK]
  set iterm     [[$block findInst $name] findITerm A_CLK]
  set leaf      [$iterm getNet]
  set registers [output_register_arrival $sram]
  set before    [expr {$registers - [slow_arrival $clock_pin]}]
  set taps      [same_polarity_nets $leaf]

  # Tap buffer beside the driver of its tap net, pin buffer beside the SRAM
  set buffer [odb::dbInst_create $block $master sram_clock_tap_$index]
  set trunk  [odb::dbNet_create $block sram_clock_trunk_$index]
  $trunk setSigType CLOCK
  [$buffer findITerm X] connect $trunk
  set pin_buffer [odb::dbInst_create $block $master sram_clock_pin_$index]
  [$pin_buffer findITerm A] connect $trunk
  set branch [odb::dbNet_create $block sram_clock_branch_$index]
  $branch setSigType CLOCK
  [$pin_buffer findITerm X] connect $branch
  $iterm disconnect
  $iterm connect $branch
  set pin_box [$iterm getBBox]
  $pin_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] < [[[$block findInst $name] getBBox] yMin] + 1000 ? \
    [$pin_box yMin] - 2 * [$master getHeight] : [$pin_box yMax] + [$master getHeight]}]
  $pin_buffer setPlacementStatus PLACED

  # A net that already drives the kit's fanout limit of 8 takes no tap, so
  # the branch stops one level lower. With a 0.72 ns advance every SRAM of
  # the grade reached the clk port's net, which then drove 9 pins.
  set chosen ""
  foreach tap $taps {
    if {[llength [net_loads $tap]] >= 8} {
      puts [format "SRAM clocks: %s passes over %s, which drives %d pins" $name [$tap getName] \
        [llength [net_loads $tap]]]
      continue
    }
    set tap_driver [lindex [tree_driver $tap] 0]
    if {$tap_driver ne ""} {
      lassign [$tap_driver getLocation] x y
    } else {
      set port_box [[lindex [$tap getBTerms] 0] getBBox]
      set x [$port_box xMin]
      set y [expr {[$port_box yMax] + [$master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $tap
    estimate_parasitics -placement
    set ahead [expr {[output_register_arrival $sram] - [slow_arrival $clock_pin]}]
    set chosen $tap
    if {$ahead >= $advance} {
      break
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 972 "SRAM clocks: $name has no tree net of its polarity above its leaf."
  }

  # Tree cells left without loads by the move
  set net $leaf
  set removed 0
  while {[llength [net_loads $net]] == 0} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      break
    }
    set next [lindex $driver 1]
    odb::dbInst_destroy [lindex $driver 0]
    odb::dbNet_destroy $net
    incr removed
    set net $next
  }
  estimate_parasitics -placement
  set ahead [expr {[output_register_arrival $sram] - [slow_arrival $clock_pin]}]

  # Trim towards the band's centre: buffers between the two branch buffers,
  # each time the one that brings the branch nearest the centre, as long as
  # one brings it nearer
  set trims {}
  set centre [expr {$advance + $band / 2.0}]
  while {$ahead > $advance + $band} {
    set best [list "" $ahead]
    foreach cell $trim_cells {
      set trim [branch_trim $block $pin_buffer $cell sram_clock_trim_${index}_[llength $trims]]
      estimate_parasitics -placement
      set trial [expr {[output_register_arrival $sram] - [slow_arrival $clock_pin]}]
      branch_untrim $block $pin_buffer $trim
      if {abs($trial - $centre) < abs([lindex $best 1] - $centre)} {
        set best [list $cell $trial]
      }
    }

    # A smaller tap buffer slows the edge on the trunk, a finer step
    set tap_master [[$buffer getMaster] getName]
    foreach cell [lrange $tap_cells [expr {[lsearch $tap_cells $tap_master] + 1}] end] {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      estimate_parasitics -placement
      set trial [expr {[output_register_arrival $sram] - [slow_arrival $clock_pin]}]
      $buffer swapMaster [[ord::get_db] findMaster $tap_master]
      if {abs($trial - $centre) < abs([lindex $best 1] - $centre)} {
        set best [list tap_$cell $trial]
      }
    }
    if {[lindex $best 0] eq ""} {
      break
    }
    if {[string match tap_* [lindex $best 0]]} {
      $buffer swapMaster [[ord::get_db] findMaster [string range [lindex $best 0] 4 end]]
    } else {
      branch_trim $block $pin_buffer [lindex $best 0] sram_clock_trim_${index}_[llength $trims]
    }
    lappend trims [lindex $best 0]
    estimate_parasitics -placement
    set ahead [expr {[output_register_arrival $sram] - [slow_arrival $clock_pin]}]
  }
  lappend advances $ahead
  puts [format "SRAM clocks: %s ahead of its output registers by %.3f ns before, %.3f ns after, from %s, %d tree cells removed, trimmed by %s" \
    $name $before $ahead [$chosen getName] $removed [expr {[llength $trims] ? [join $trims {, }] : "nothing"}]]
  if {$ahead < $advance} {
    puts [format "SRAM clocks: %s reaches only %.3f ns of the %.3f ns advance" $name $ahead $advance]
  }
  incr index
}
puts [format "SRAM clocks: advance %.3f to %.3f ns at the slow corner, band %.3f ns" \
  [tcl::mathfunc::min {*}$advances] [tcl::mathfunc::max {*}$advances] $band]

# ------------------------------------------------------------------------------
# Register skew
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_leaves.tcl]

detailed_placement

# ------------------------------------------------------------------------------
# Repair and reports of the tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_repair.tcl]
