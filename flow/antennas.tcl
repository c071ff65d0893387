# ------------------------------------------------------------------------------
# antennas.tcl  Antenna repair on the global routes
# ------------------------------------------------------------------------------

# A margin of 30% on the ratios leaves room for the detailed routes, which
# differ from the global ones.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
