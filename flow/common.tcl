# ------------------------------------------------------------------------------
# common.tcl  Outline, bank and scan rules shared by the hooks
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set ::outline_aspect       1.6

# Utilization of the free area at which the outline is sized, a setting of
# the level (0.46 for thrift_bf)
if {![info exists ::env(OUTLINE_UTILIZATION)] || ![string is double -strict $::env(OUTLINE_UTILIZATION)] \
    || $::env(OUTLINE_UTILIZATION) <= 0.0 || $::env(OUTLINE_UTILIZATION) >= 1.0} {
  utl::error FLW 906 "OUTLINE_UTILIZATION is not set to a fraction in the flow settings."
}
set ::outline_utilization  $::env(OUTLINE_UTILIZATION)

# The outline is sized from the standard-cell area of the level's first
# routed design, a setting of the level, not from the netlist, so that it
# never grows with a later netlist.
if {![info exists ::env(OUTLINE_CELL_AREA)] || ![string is double -strict $::env(OUTLINE_CELL_AREA)]} {
  utl::error FLW 904 "OUTLINE_CELL_AREA is not set to a number in the flow settings."
}
set ::outline_cell_area    $::env(OUTLINE_CELL_AREA)
set ::notch_width_share    0.40
set ::notch_height_share   0.45

# The margins are whole numbers of sites (x) and rows (y), and also of the
# 0.48 um and 0.42 um track pitches, so rows and tracks share one grid.
set ::core_margin_x        10.08
set ::core_margin_y        7.56

# The level's flow settings name the delay-bank SRAM.
if {![info exists ::env(SRAM)] || $::env(SRAM) eq ""} {
  utl::error FLW 905 "SRAM is not set to a macro in the flow settings."
}
set ::sram_master          $::env(SRAM)
set ::sram_halo            20.0
set ::sram_count           8

proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      return [list [expr {double([$site getWidth]) / $dbu}] \
                   [expr {double([$site getHeight]) / $dbu}]]
    }
  }
  utl::error FLW 900 "No site $::env(PLACE_SITE) in the libraries."
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Notch corner {x y} for a bounding box of width x height microns. The notch
# spans from this corner to the upper-right corner of the box.
proc notch_corner {width height} {
  lassign [site_size] site_width row_height
  set x [expr {2 * $::core_margin_x \
    + [snap [expr {(1.0 - $::notch_width_share) * $width - 2 * $::core_margin_x}] $site_width]}]
  set y [expr {2 * $::core_margin_y \
    + [snap [expr {(1.0 - $::notch_height_share) * $height - 2 * $::core_margin_y}] $row_height]}]
  return [list $x $y]
}

proc die_size {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  return [list [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Bank rows
# ------------------------------------------------------------------------------

# Four banks fit on the top row of the left arm only if the arm holds four
# macros, three channels of two halos and both core margins.
proc top_row_banks {notch_x sram_width} {
  set needed [expr {4 * $sram_width + 6 * $::sram_halo + 2 * $::core_margin_x}]
  if {$notch_x >= $needed} {
    return 4
  }
  return 3
}

# Lower-left corner and orientation of each bank, by bank index. The top row
# stands flush with the left and top core edges in R0, so the pins on the
# macro's bottom edge face the core. The bottom row stands flush with the
# right and bottom core edges in MX, so its pins face up.
proc bank_places {width height sram_width sram_height} {
  lassign [notch_corner $width $height] notch_x notch_y
  set top [top_row_banks $notch_x $sram_width]
  set step [expr {$sram_width + 2 * $::sram_halo}]
  set places {}
  for {set bank 0} {$bank < $::sram_count} {incr bank} {
    if {$bank < $top} {
      set x [expr {$::core_margin_x + $bank * $step}]
      set y [expr {$height - $::core_margin_y - $sram_height}]
      lappend places [list $x $y R0]
    } else {
      set x [expr {$width - $::core_margin_x - $sram_width \
        - ($::sram_count - 1 - $bank) * $step}]
      lappend places [list $x $::core_margin_y MX]
    }
  }
  return $places
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# Every flip-flop of the kit has a scan twin of the same drive, named with an
# s before df (sg13g2_dfrbp_1 and sg13g2_sdfrbp_1).
proc scan_twin {master_name} {
  if {[regsub {^sg13g2_df} $master_name {sg13g2_sdf} twin]} {
    return $twin
  }
  return ""
}

set ::scan_chain_count     4
set ::scan_lockup_master   sg13g2_dllrq_1
set ::scan_tie_high_master sg13g2_tiehi

# A chain changes clock once, through a lockup latch, and a chain port may sit
# on another clock than its first flop. The layout times these hops with the
# functional clocks, which are asynchronous, so each is held to one period of
# its capture clock like the other crossings. Their hold check stays: in scan
# shift both clock ports carry one tester clock in phase, and the check
# between the functional clocks' in-phase edges is that same check, which the
# hold repairs then mend.
proc scan_hop_bounds {} {
  set scan_data [get_pins -quiet */SCD]
  if {[llength $scan_data] == 0} {
    return
  }
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {$launch eq $capture} {
        continue
      }
      set period [get_property $capture period]
      set_max_delay $period -ignore_clock_latency \
        -from $launch -through $scan_data -to $capture
    }
  }
}

# The flow's layer values give the vias a tenth of the kit's resistance, and
# the database keeps them, so an extraction from the database reads every
# via too fast. This sets the cut layers back to the resistance of the
# technology LEF, which the sign-off's extraction uses.
proc kit_via_resistance {} {
  set channel [open $::env(TECH_LEF)]
  set layer ""
  set cut 0
  set count 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL"} {
        $tech_layer setResistance $ohms
        incr count
      }
    } elseif {[regexp {^\s*END\s+(\S+)\s*$} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  close $channel
  if {$count == 0} {
    utl::error FLW 955 "No cut layer resistance in $::env(TECH_LEF)."
  }
  return $count
}
