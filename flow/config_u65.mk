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
#
# The tree takes no sg13g2_inv_16. With it, the builder put 27 of them and
# 164 sg13g2_inv_8 into the trunk, which switched 1.747 mW against release
# 2.1's 1.348 mW, left 0.207 ns of routed skew for 154 leaf buffers to take
# up and the block at 40.690 mW against the 40.31 mW goal (run st-u65b).
# Without it: 1,545 inverters, 13 to 17 levels, 0.145 ns routed before the
# leaf balance and one leaf buffer, 39.749 mW (run st-u65c).
export CTS_ARGS           = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.07 -no_timing \
                            -buf_list {sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8}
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

# The derivative has little power or area to spare, so each leaf takes the
# smallest buffer that brings it within the aim. On a tree with sg13g2_inv_16
# the latest-bringing one at 0.13 ns took 245 buffers, 65 of them
# sg13g2_buf_8 or _16, and 66.10% placed against 66% (run so-stu65).
export ECO_CLOCK_SKEW_PICK = smallest

# Where the clk root stands far from the clk pin, the port drives that wire
# itself, the Liberty model lumps it into the pin, and every clk port arc
# reads optimistic: 11 to 16 ps with the root 507 um away (run rel-u1's
# views check). The skew pass puts a buffer at the pin where the root stands
# farther than this, in um. The tree of run st-u65c has its root 10.4 um
# from the pin and takes none.
export ECO_CLOCK_PORT_REACH = 50
