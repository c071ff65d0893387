# ------------------------------------------------------------------------------
# config.mk  Layout flow settings of thrift_bf
# ------------------------------------------------------------------------------

FLOW_SETUP := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPOSITORY := $(abspath $(FLOW_SETUP)/..)

export DESIGN_NAME     = thrift_bf
export DESIGN_NICKNAME = thrift_bf
export PLATFORM        = ihp-sg13g2

export SDC_FILE       ?= $(REPOSITORY)/constraints/thrift_bf_flow.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# Delay-bank SRAM. The hooks, the flow's make include and the layout checks
# read the macro from this line, and a level's own file may override it.
export SRAM      = RM_IHPSG13_1P_512x16_c2_bm_bist

SRAM_VIEWS       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_VIEWS       = $(PLATFORM_DIR)/lib

export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(SRAM_VIEWS)/gds/$(SRAM).gds

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(CELL_VIEWS)/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(CELL_VIEWS)/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# floorplan.tcl sets the die and core at the level's utilization of the free
# area for the cell area below, so no utilization or area is given to the
# flow.
# The area is the standard-cell area of the level's first routed design
# (run rt-6 for thrift_bf), frozen with the RTL. A level's own settings file
# overrides it.
export OUTLINE_CELL_AREA   = 633982.0

# Outline rule of the level: the utilization of the free area that sizes the
# outline, the floorplan check's band around it in points, and the check's
# ceiling on placed cells in percent of the free area. A level's own file
# may override them.
export OUTLINE_UTILIZATION        = 0.46
export OUTLINE_UTILIZATION_BAND   = 1.0
export PLACED_UTILIZATION_CEILING = 56

export PRE_FLOORPLAN_TCL   = $(FLOW_SETUP)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SETUP)/notch.tcl
export IO_CONSTRAINTS      = $(FLOW_SETUP)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SETUP)/macros.tcl
export PDN_TCL             = $(FLOW_SETUP)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SETUP)/pdn_check.tcl
export MAKE_TRACKS         = $(FLOW_SETUP)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_SETUP)/fastroute.tcl

export MACRO_PLACE_HALO    = 20 20

export MIN_ROUTING_LAYER   = Metal1
export MAX_ROUTING_LAYER   = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Spare cells join after the repair of the detailed placement, so they stay
# out of the scan chains and the clock tree and are in place before fill.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETUP)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SETUP)/place_spares.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The cells' fanout limit of 8 holds on clock nets too, so no cluster of
# leaves is larger. Unbounded, the tree builder spends over a nanosecond of
# skew on timing, which port registers and hold at the fast corner cannot
# afford. The tree builder places its own trunk cells: a repeater every
# 160 um, as in release 1.0, took 21 to 25 levels and 2.3 ns to the latest
# register at the slow corner. The tree is built of inverters, whose internal
# power is a fraction of that of the buffers of the same drive (run pw-c).
# The arguments replace the settings above them, so they are repeated there.
export CTS_CLUSTER_SIZE       = 8
CLOCK_TREE_CELLS              = sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
export CTS_ARGS               = -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew 0.15 \
                                -buf_list {$(CLOCK_TREE_CELLS)}

# The tree's own repair is skipped: the hook reads the constraints again
# against the built tree and repairs there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SETUP)/cts_repair.tcl
export FLOW_CONSTRAINTS       = $(SDC_FILE)

export HOLD_SLACK_MARGIN      = 0.1

# The tree is balanced on placement estimates, and the routed wires move
# single leaves by up to about 50 ps either way. Routed leaves whose
# registers come more than this before the latest register get a buffer
# (eco_skew.tcl), which keeps the register skew inside 0.15 ns.
export ECO_CLOCK_SKEW_AIM     = 0.135

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Diodes go in after global routing, in the hook, with a margin on the ratio
export SKIP_ANTENNA_REPAIR    = 1
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_SETUP)/antennas.tcl

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

# Plain fill cells only, since decap cells next to wires break Metal1 rules
export FILL_CELLS             = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
