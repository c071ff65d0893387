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
# Clock tree
# ------------------------------------------------------------------------------

# The SRAM clock pins are clocked ahead of the bank output registers by a
# designed amount at the slow corner, built in the tree before its repair.
export POST_CTS_TCL       = $(FLOW_SETUP)/cts_advance.tcl
export SRAM_CLOCK_ADVANCE = 0.6
