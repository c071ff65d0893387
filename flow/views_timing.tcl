# ------------------------------------------------------------------------------
# views_timing.tcl  Liberty view of the routed block at one corner
# ------------------------------------------------------------------------------

# Only the one corner is loaded. With several, the fast view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner $::env(VIEW_CORNER)
set name   $::env(DESIGN_NAME)

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(VIEWS_DIR)/${name}_$corner.spef

# The constraints are the flow's, which leave scan_en and test_mode free, so
# the model holds the scan arcs beside the functional ones. They come from a
# copy without port drivers, since the model would count the driving cell
# into every arc from an input. The port budgets need the built tree.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# The clock source latency belongs to the top, not to the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${name}_$corner $::env(VIEWS_DIR)/${name}_$corner.lib
puts "Views: $::env(VIEWS_DIR)/${name}_$corner.lib"
