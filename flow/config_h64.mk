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

# The first routed run left the registers 0.149 ns apart against the 0.15 ns
# limit. The tree is built to 0.07 ns, and leaves more than CLOCK_SKEW_AIM
# ahead of the latest register then get a buffer (cts_leaves.tcl).
export CTS_ARGS       = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.07 \
                        -buf_list {$(CLOCK_TREE_CELLS)}
export POST_CTS_TCL   = $(FLOW_SETUP)/cts_balance.tcl
export CLOCK_SKEW_AIM = 0.08
