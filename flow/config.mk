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

SRAM_VIEWS       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM             = RM_IHPSG13_1P_512x16_c2_bm_bist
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

# The outline comes from the netlist's cell area (floorplan.tcl sets the die
# and core), so no utilization or area is given here.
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

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SETUP)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_SETUP)/place_repair.tcl

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------

export HOLD_SLACK_MARGIN = 0.1
export FILL_CELLS        = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
