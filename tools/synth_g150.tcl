# ------------------------------------------------------------------------------
# synth_g150.tcl  Synthesis margins of the 150 MHz grade
# ------------------------------------------------------------------------------

# The lane registers lost 0.4 to 0.6 ns from synthesis to the placed scan
# design at 6.667 ns (runs gp-1 and gp-3), against the 0.40 ns that the
# specification's placement gate keeps. Paths into them are built for that.
# With the unit borders kept, the cells lie below the lane instances.
set lane_cells [get_cells -quiet g_lane*.u_beam_lane.*]
if {[llength $lane_cells] == 0} {
  set lane_cells [get_cells g_lane*.u_beam_lane/*]
}
set_path_margin 0.45 -to $lane_cells
