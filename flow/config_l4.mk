# ------------------------------------------------------------------------------
# config_l4.mk  Layout flow settings of thrift_bf_l4
# ------------------------------------------------------------------------------

# The four-lane derivative takes every setting of thrift_bf but those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard-cell area of the derivative's first routed design
export OUTLINE_CELL_AREA     = 472000.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare cells join after the repair of the detailed placement, so they stay
# out of the scan chains and the clock tree and are in place before fill.
export POST_DETAIL_PLACE_TCL = $(FLOW_SETUP)/place_spares.tcl
