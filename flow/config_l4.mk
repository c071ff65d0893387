# ------------------------------------------------------------------------------
# config_l4.mk  Layout flow settings of thrift_bf_l4
# ------------------------------------------------------------------------------

# The four-lane derivative takes every setting of thrift_bf but those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard-cell area of the derivative's first routed design (run l4-rt-1),
# frozen: the outline never grows
export OUTLINE_CELL_AREA     = 486998.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare cells join after the repair of the detailed placement, so they stay
# out of the scan chains and the clock tree and are in place before fill.
export POST_DETAIL_PLACE_TCL = $(FLOW_SETUP)/place_spares.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# With repeaters every 160 um, as in thrift_bf, the trunk to the far leaves
# took 19 stages of single-fanout inverters and 2.2 to 2.4 ns at the slow
# corner (run l4-rt-1). The tree builder places its own trunk repeaters here,
# with the same cluster size and skew bound.
export CTS_ARGS              = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15
