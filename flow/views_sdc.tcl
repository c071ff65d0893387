# ------------------------------------------------------------------------------
# views_sdc.tcl  Self-contained constraints of one mode for hand-off
# ------------------------------------------------------------------------------

# The project's constraints source a helper that finds the mean clock arrival
# at the registers. The timer writes them out again once that is resolved
# against the routed tree, so that the chip's tools can read them alone.
# The constraints set variables of their own, so the names come from the
# environment
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_slow.spef

set ::clock_tree_built 1
read_sdc $::env(VIEW_MODE_SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc
puts "Views: $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_MODE).sdc"
