# ------------------------------------------------------------------------------
# pins_kept.tcl  Pin shapes taken from an earlier release's DEF
# ------------------------------------------------------------------------------

# A layout that must keep the pins of an earlier release places every signal
# pin on the layer, at the place and with the size that the release's final
# DEF gives, so that no rule of the pin script can move them. The supply pins
# come from the power grid as before. The sign-off's frozen check compares
# the pins of the final layout with the same DEF.
if {![info exists ::env(PINS_START_DEF)] || ![file readable $::env(PINS_START_DEF)]} {
  utl::error FLW 960 "Pins: PINS_START_DEF does not name a readable DEF."
}
set start_def $::env(PINS_START_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Pin shapes of the start
# ------------------------------------------------------------------------------

set channel [open $start_def]
set text    [read $channel]
close $channel

if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> start_dbu]} {
  utl::error FLW 961 "Pins: $start_def has no UNITS line."
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
  utl::error FLW 962 "Pins: $start_def has no PINS section."
}

# One entry per pin: name, layer, rectangle about the placed point, point
set shapes [dict create]
foreach entry [split $pins_text ";"] {
  if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} {
    continue
  }
  if {[regexp {\+ SPECIAL} $entry]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set layers [regexp -all {\+ LAYER} $entry]
  if {$layers != 1 || ![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry \
      -> layer x1 y1 x2 y2]} {
    utl::error FLW 963 "Pins: $name in $start_def has $layers shapes, one expected."
  }
  if {![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient] || $orient ne "N"} {
    utl::error FLW 964 "Pins: $name in $start_def is not placed in orientation N."
  }
  dict set shapes $name [list $layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]]
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set placed 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $shapes $name]} {
    utl::error FLW 965 "Pins: port $name has no pin in $start_def."
  }
  lassign [dict get $shapes $name] layer x1 y1 x2 y2
  set scale [expr {1.0 / $start_dbu}]
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x1 + $x2) / 2.0 * $scale}] [expr {($y1 + $y2) / 2.0 * $scale}]] \
    -pin_size [list [expr {($x2 - $x1) * $scale}] [expr {($y2 - $y1) * $scale}]]
  incr placed
}
if {$placed != [dict size $shapes]} {
  utl::error FLW 966 "Pins: $placed ports placed, but $start_def has [dict size $shapes] signal pins."
}

puts "Pins: $placed signal pins placed as in $start_def"
