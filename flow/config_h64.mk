# ------------------------------------------------------------------------------
# config_h64.mk  Layout flow settings of thrift_bf_h64
# ------------------------------------------------------------------------------

# The deep-history derivative takes every setting of thrift_bf but those
# below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# 1,024 words of 16 bits, as wide as the 512x16 and with its pins on the
# same edge. The views follow from the name.
export SRAM = RM_IHPSG13_1P_1024x16_c2_bm_bist

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Standard-cell area of the derivative's first routed design (34,145 cells,
# fill left out), frozen: the outline never grows
export OUTLINE_CELL_AREA = 631698.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The tree is built to 0.07 ns. With that tree the SRAM pins came no earlier
# than their output registers, and the repair's move of each pin up the tree
# hung a distant SRAM on a small inverter (0.26 ns on that stage), which left
# the registers 0.245 ns apart routed. Each SRAM gets a branch of its own
# instead, as in the grade, tapped and trimmed to come 0.10 to 0.16 ns ahead
# of its output registers at the slow corner. Leaves more than
# CLOCK_SKEW_AIM ahead of the latest register then get a buffer.
export CTS_ARGS           = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.07 \
                            -buf_list {$(CLOCK_TREE_CELLS)}
export POST_CTS_TCL       = $(FLOW_SETUP)/cts_advance.tcl
export SRAM_CLOCK_ADVANCE = 0.10
export SRAM_CLOCK_BAND    = 0.06
export CLOCK_SKEW_AIM     = 0.08
