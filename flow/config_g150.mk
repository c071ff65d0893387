# ------------------------------------------------------------------------------
# config_g150.mk  Layout flow settings of thrift_bf_g150
# ------------------------------------------------------------------------------

# The 150 MHz grade takes every setting of thrift_bf but those below. Its
# outline is that of thrift_bf, from the same frozen cell area.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The pins keep the shapes of release 2.1's final DEF, which the grade's
# sign-off holds them to.
export IO_CONSTRAINTS  = $(FLOW_SETUP)/pins_kept.tcl
export PINS_START_DEF ?= $(REPOSITORY)/build/eco/flow/results/final.def

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placement repair sees the SRAM clock advance as an ideal latency and
# aims past the specification's placement gate of 0.40 ns.
export POST_DETAIL_PLACE_TCL = $(FLOW_SETUP)/place_advance.tcl
export PLACE_SETUP_MARGIN    = 0.45

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM clock pins are clocked ahead of the bank output registers by a
# designed amount at the slow corner, built in the tree before its repair,
# each bank's branch trimmed into a band above it. Leaves that come early
# get a buffer, so that the registers' skew stays within the aim.
export CTS_ARGS           = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.07 \
                            -buf_list {$(CLOCK_TREE_CELLS)}
export POST_CTS_TCL       = $(FLOW_SETUP)/cts_advance.tcl
export SRAM_CLOCK_ADVANCE = 0.72
export SRAM_CLOCK_BAND    = 0.06
export CLOCK_SKEW_AIM     = 0.10
