# ------------------------------------------------------------------------------
# macros.tcl  Delay-bank SRAMs in two rows with halos
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

lassign [die_size] width height
set sram        [$db findMaster $::sram_master]
set sram_width  [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set places      [bank_places $width $height $sram_width $sram_height]

# ------------------------------------------------------------------------------
# Banks by index
# ------------------------------------------------------------------------------

# The bank index is the number that follows "bank" in the hierarchical
# instance name (gen_bank[3].u_bank.u_sram.u_sram is bank 3).
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::sram_master} {
    continue
  }
  if {![regexp {bank[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    utl::error FLW 921 "Macros: no bank index in [$inst getName]."
  }
  lappend banks [list $index $inst]
}
set banks [lsort -integer -index 0 $banks]
if {[llength $banks] != $::sram_count} {
  utl::error FLW 922 "Macros: [llength $banks] instances of $::sram_master, $::sram_count expected."
}
for {set i 0} {$i < $::sram_count} {incr i} {
  if {[lindex $banks $i 0] != $i} {
    utl::error FLW 923 "Macros: bank indexes are [lmap bank $banks {lindex $bank 0}]."
  }
}

# ------------------------------------------------------------------------------
# Places, halos and blockages
# ------------------------------------------------------------------------------

# The halo is a placement blockage only. As an instance halo it would also
# cut the rows and keep the grid's vias off the rail next to it.
set grid  [[ord::get_db_tech] getManufacturingGrid]
set halo  [expr {round($::sram_halo * $dbu)}]
set core  [$block getCoreArea]
foreach bank $banks place $places {
  lassign $bank index inst
  lassign $place x y orient
  set x [expr {round($x * $dbu / $grid) * $grid}]
  set y [expr {round($y * $dbu / $grid) * $grid}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM

  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
    [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
  puts [format "Macros: bank %d  %-40s at %8.2f %8.2f  %s" $index [$inst getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $orient]
}

# ------------------------------------------------------------------------------
# Bank output registers
# ------------------------------------------------------------------------------

# The SRAM's clock-to-output leaves little of the cycle, so the register that
# each DOUT pin drives stands right in front of its pin, just outside the
# halo. Neighbouring DOUT pins are 11.24 um apart and a register is wider, so
# each pair of pins gets a box two rows deep that spans from midway to the
# pins on either side. The boxes of a bank touch but never overlap, as the
# legalizer needs. The registers are found by connection, as the loads of
# the DOUT nets.
lassign [site_size] site_width row_height
set row    [expr {round($row_height * $dbu)}]
set site   [expr {round($site_width * $dbu)}]
set band   [expr {2 * $row}]
set core_x [$core xMin]
set core_y [$core yMin]

proc to_site {x core_x site} {
  return [expr {$core_x + round(double($x - $core_x) / $site) * $site}]
}

foreach bank $banks {
  lassign $bank index inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set top    [expr {$core_y + ([$box yMin] - $halo - $core_y) / $row * $row}]
    set bottom [expr {$top - $band}]
  } else {
    set bottom [expr {$core_y + ([$box yMax] + $halo - $core_y + $row - 1) / $row * $row}]
    set top    [expr {$bottom + $band}]
  }

  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      set pin_box [$iterm getBBox]
      lappend outputs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
    }
  }
  set outputs [lsort -integer -index 0 $outputs]
  set pitch [expr {([lindex $outputs end 0] - [lindex $outputs 0 0]) / max([llength $outputs] - 1, 1)}]
  set pitch [expr {min($pitch, [lindex $outputs 1 0] - [lindex $outputs 0 0])}]

  set count 0
  for {set i 0} {$i < [llength $outputs]} {incr i 2} {
    set first [lindex $outputs $i 0]
    set last  [lindex $outputs [expr {min($i + 1, [llength $outputs] - 1)}] 0]
    set name  "bank${index}_output_[expr {$i / 2}]"
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region \
      [to_site [expr {$first - $pitch / 2}] $core_x $site] $bottom \
      [to_site [expr {$last + $pitch / 2}] $core_x $site] $top
    set group [odb::dbGroup_create $region $name]
    foreach output [lrange $outputs $i [expr {$i + 1}]] {
      foreach load [[[lindex $output 1] getNet] getITerms] {
        set cell [$load getInst]
        if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" && [[$cell getMaster] isSequential]} {
          $group addInst $cell
          incr count
        }
      }
    }
  }
  puts [format "Macros: bank %d  %d output registers in front of their pins, %.2f to %.2f um" \
    $index $count [expr {double($bottom) / $dbu}] [expr {double($top) / $dbu}]]
}
