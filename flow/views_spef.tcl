# ------------------------------------------------------------------------------
# views_spef.tcl  Nominal parasitics of the routed DEF for hand-off
# ------------------------------------------------------------------------------

# The DEF is read against the technology LEF, so the vias take the kit's
# resistance, and the extraction is the one that the sign-off runs.
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(VIEW_SPEF)
puts "Views: $::env(VIEW_SPEF)"
