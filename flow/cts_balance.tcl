# ------------------------------------------------------------------------------
# cts_balance.tcl  Register skew balance on the built clock tree
# ------------------------------------------------------------------------------

# For a level without SRAM clock branches: the early leaves get their
# buffers on the built tree, then the tree's repair and reports follow.
source [file join [file dirname [info script]] common.tcl]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Arrivals on the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FLOW_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Register skew
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_leaves.tcl]

detailed_placement

# ------------------------------------------------------------------------------
# Repair and reports of the tree
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] cts_repair.tcl]
