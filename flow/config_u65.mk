# ------------------------------------------------------------------------------
# config_u65.mk  Layout flow settings of thrift_bf_u65
# ------------------------------------------------------------------------------

# The compact derivative takes every setting of thrift_bf but those below.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Outline sized at 65% of the free area for the standard-cell area of the
# derivative's first routed design (run ut-1, in an outline sized for
# release 2.1's 626,970 um2), frozen: the outline never grows
export OUTLINE_CELL_AREA          = 625463.6
export OUTLINE_UTILIZATION        = 0.65
export OUTLINE_UTILIZATION_BAND   = 1.0
export PLACED_UTILIZATION_CEILING = 66

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The placed cells fill 61.4% of the free area, and the tree and repair add
# about four points. A target density of 0.72 leaves the lane and crossbar
# cluster about 15% above the mean. On the trial's first placement global
# routing had no overflow, the crossbar region read 63.4% on Metal2 (the
# busiest layer), and the 95th percentile of signal pins per um2 in 20 um
# bins was 0.285 against release 2.1's 0.253. No cell padding is set, as no
# GCell ran over capacity.
export PLACE_DENSITY = 0.72

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Built for skew alone. With the data paths in view the tree builder could
# not join an inverter tree to the clk port in this outline (CTS-0900 on the
# trial placement), while the same inverters built for skew alone reached it
# with 78 ps of skew. Release 2.1's repair then times the tree as built.
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15 -no_timing \
                  -buf_list {$(CLOCK_TREE_CELLS)}
