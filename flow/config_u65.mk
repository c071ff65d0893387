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

# Built for skew alone, to 0.07 ns. With the data paths in view the tree
# builder could not join an inverter tree to the clk port in this outline
# (CTS-0900 on the trial placement), while the same inverters built for skew
# alone reached it. Release 2.1's repair then moved the SRAM pins of banks
# 5 to 7 onto one mid-level net, whose extra load left the registers below
# it late: 0.276 ns of register skew routed (run ur-1). Each SRAM gets a
# branch of its own instead, as in the deep-history derivative, tapped and
# trimmed to come 0.10 to 0.16 ns ahead of its output registers at the slow
# corner, and leaves more than CLOCK_SKEW_AIM ahead of the latest register
# get a buffer.
export CTS_ARGS           = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.07 -no_timing \
                            -buf_list {$(CLOCK_TREE_CELLS)}
export POST_CTS_TCL       = $(FLOW_SETUP)/cts_advance.tcl
export SRAM_CLOCK_ADVANCE = 0.10
export SRAM_CLOCK_BAND    = 0.06
export CLOCK_SKEW_AIM     = 0.08

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# The routed clock leaves are balanced before the ECO's repair (eco_skew.tcl):
# leaves whose registers come more than this before the latest register get
# a buffer.
export ECO_CLOCK_SKEW_AIM = 0.14

# The derivative has little power or area to spare. At an aim of 0.13 ns
# with the latest-bringing buffer, 245 leaves took a buffer, 65 of them
# sg13g2_buf_8 or _16 (run so-stu65: 40.773 mW, 66.10% placed against 66%).
# Each leaf takes the smallest buffer that brings it within the aim, and
# the aim is 0.14 ns: 154 buffers, 65.87% placed, 0.141 ns of skew.
export ECO_CLOCK_SKEW_PICK = smallest

# The clk root stands about 500 um from the clk pin in this outline, and the
# port then drove that wire itself: the Liberty model lumped it into the pin
# and read every clk port arc 11 to 16 ps optimistic against the routed
# design (run rel-u1's views check). The skew pass puts a buffer at the pin
# where the root stands farther than this, in um.
export ECO_CLOCK_PORT_REACH = 50
