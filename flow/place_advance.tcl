# ------------------------------------------------------------------------------
# place_advance.tcl  Placement repair against the SRAM clock advance
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

# Placement times ideal clocks, where the SRAM clock pins are not yet ahead
# of their output registers. For the repair alone, the designed advance is
# the SRAM pins' ideal latency, so that the repair neither spends itself on
# the SRAM read, which the tree meets, nor leaves the writes into the SRAMs
# short of the advance. The repair aims at PLACE_SETUP_MARGIN, the
# specification's placement gate with some room. Neither setting outlives
# the stage.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $::sram_master" *] \
  -filter "name == A_CLK"]
set_clock_latency [expr {-$::env(SRAM_CLOCK_ADVANCE)}] $sram_clock_pins
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)

source [file join [file dirname [info script]] place_spares.tcl]

unset ::env(SETUP_SLACK_MARGIN)
unset_clock_latency $sram_clock_pins
