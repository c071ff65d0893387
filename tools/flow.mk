# ------------------------------------------------------------------------------
# flow.mk  Layout flow on laypnr through OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

FLOW_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME       ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
FLOW_WORK       ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST    ?= $(FLOW_ROOT)/build/synth/thrift_bf.v
FLOW_SDC        ?= $(FLOW_ROOT)/constraints/thrift_bf_flow.sdc
FLOW_VARIANT    ?= base
FLOW_THREADS    ?= 8
FLOW_RESULTS    := $(FLOW_WORK)/results/ihp-sg13g2/thrift_bf/$(FLOW_VARIANT)
FLOW_PLACED     := $(FLOW_WORK)/placed.def

# The level's settings: the shared file, then the level's own, which includes
# it and is the flow's design configuration
FLOW_SETTINGS   ?= flow/config.mk
FLOW_CONFIG     := $(FLOW_ROOT)/$(lastword $(FLOW_SETTINGS))
FLOW_LEVEL_HOOKS ?=

# The netlist comes from gatesyn. It and the SDC are copied in as the
# flow's synthesis results, and -o keeps make from rebuilding them.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(FLOW_SDC) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  -o $(FLOW_RESULTS)/1_2_yosys.v \
  -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-def check-floorplan flow-inputs cts cts-def global-route global-route-def route eco final final-def views

# The flow's own rules rebuild a stage when its input database changes. A
# stage also runs again when one of its hooks changes content: the hooks'
# checksums are kept beside the stage's first database once it is built, and
# a database without them is built again. Dates are not used, because a
# checkout is laid anew while a build folder may be kept.
# Arguments: database, hooks relative to the repository
define drop_stale
	@mkdir -p $(FLOW_RESULTS)
	@cd $(FLOW_ROOT) && sha1sum $(2) > $(FLOW_RESULTS)/$(1).hooks.new
	@if [ -e $(FLOW_RESULTS)/$(1) ] && \
	    ! cmp -s $(FLOW_RESULTS)/$(1).hooks.new $(FLOW_RESULTS)/$(1).hooks; then \
	  echo "the hooks of $(1) changed, so it is built again"; \
	  rm -f $(FLOW_RESULTS)/$(1); \
	fi
endef

# Arguments: database
define keep_hooks
	@mv $(FLOW_RESULTS)/$(1).hooks.new $(FLOW_RESULTS)/$(1).hooks
endef

# The flow reads the SDC through a one-line wrapper, so the constraints count
# among the hooks: an edit to them redoes the layout.
FLOW_FLOORPLAN_HOOKS = $(FLOW_SETTINGS) constraints/*.sdc flow/common.tcl flow/floorplan.tcl flow/notch.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/macros.tcl flow/pdn.tcl flow/pdn_check.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan_stitch.tcl flow/place_repair.tcl $(FLOW_LEVEL_HOOKS)
FLOW_CTS_HOOKS       = flow/cts_repair.tcl
FLOW_ROUTE_HOOKS     = flow/antennas.tcl

# The SDC sources its neighbours from its own folder, so the flow's copy only
# sources it. A new netlist or SDC replaces the copies and drops the database
# built from them, so every stage runs again.
flow-inputs:
	mkdir -p $(FLOW_RESULTS)
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/sdc.new
	cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && \
	  cmp -s $(FLOW_RESULTS)/sdc.new $(FLOW_RESULTS)/1_2_yosys.sdc || \
	  { cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v; \
	    mv $(FLOW_RESULTS)/sdc.new $(FLOW_RESULTS)/1_2_yosys.sdc; \
	    rm -f $(FLOW_RESULTS)/1_synth.odb $(FLOW_RESULTS)/1_synth.sdc; }
	rm -f $(FLOW_RESULTS)/sdc.new

# The floorplan, placement and their hooks are redone together, since the
# whole placement takes a few minutes.
floorplan: flow-inputs
	$(call drop_stale,2_1_floorplan.odb,$(FLOW_FLOORPLAN_HOOKS))
	$(FLOW_MAKE) floorplan
	$(call keep_hooks,2_1_floorplan.odb)

place: flow-inputs
	$(call drop_stale,2_1_floorplan.odb,$(FLOW_FLOORPLAN_HOOKS))
	$(FLOW_MAKE) place
	$(call keep_hooks,2_1_floorplan.odb)

# The database is laypnr's own format, so laypnr writes the DEF.
place-def: place
	rm -f $(FLOW_RESULTS)/3_place.odb.def
	$(FLOW_MAKE) 3_place.odb.def
	cp $(FLOW_RESULTS)/3_place.odb.def $(FLOW_PLACED)

# The SRAM named by the last line "export SRAM = NAME" in the level's
# settings, read when a recipe needs it
FLOW_SRAM = $(or $(lastword $(shell sed -n 's/^export  *SRAM *:\{0,1\}= *\([A-Za-z0-9_]*\) *$$/\1/p' \
  $(addprefix $(FLOW_ROOT)/,$(FLOW_SETTINGS)))),$(error no SRAM in the flow settings $(FLOW_SETTINGS)))

FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(FLOW_SRAM).lef

CHECK_DEF          ?= $(FLOW_PLACED)
CHECK_NETLIST_FILE ?= $(FLOW_RESULTS)/1_2_yosys.v
CHECK_CHAINS_FILE  ?= $(FLOW_RESULTS)/scan_chains.txt

check-floorplan:
	CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(FLOW_LEFS)" \
	CHECK_CONFIG="$(addprefix $(FLOW_ROOT)/,$(FLOW_SETTINGS))" CHECK_NETLIST=$(CHECK_NETLIST_FILE) \
	CHECK_CHAINS=$(CHECK_CHAINS_FILE) \
	openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(FLOW_WORK)/check_floorplan.log; exit $$status

# ------------------------------------------------------------------------------
# Clock tree, routing and finishing
# ------------------------------------------------------------------------------


FLOW_FINAL := $(FLOW_WORK)/results

cts: place
	$(call drop_stale,4_1_cts.odb,$(FLOW_CTS_HOOKS))
	$(FLOW_MAKE) cts
	$(call keep_hooks,4_1_cts.odb)

# The clock tree's database as DEF, for the reports that read it
cts-def: cts
	rm -f $(FLOW_RESULTS)/4_cts.odb.def
	$(FLOW_MAKE) 4_cts.odb.def

# Global routing alone, with its hook, for trials judged before detailed
# routing; route takes its database as it stands
global-route: cts
	$(call drop_stale,5_1_grt.odb,$(FLOW_ROUTE_HOOKS))
	$(FLOW_MAKE) grt
	$(call keep_hooks,5_1_grt.odb)

global-route-def: global-route
	rm -f $(FLOW_RESULTS)/5_1_grt.odb.def
	$(FLOW_MAKE) 5_1_grt.odb.def

route: cts
	$(call drop_stale,5_1_grt.odb,$(FLOW_ROUTE_HOOKS))
	$(FLOW_MAKE) route
	$(call keep_hooks,5_1_grt.odb)

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

# The ECO reads the routed and filled database of the route stage
# (5_3_fillcell.odb), repairs timing on extracted parasitics in a functional
# and a shift pass, routes the changes and writes 5_4_eco.odb, which then
# stands in for 5_route.odb, the input of the finishing stages. It runs again
# when its input database or one of its scripts or constraints changes
# content. laypnr's run target ends in tee, so the logs are read for the
# verdict.
# FLOW_ECO_EXTRA names further inputs of a level, such as its own constraints.
# FLOW_ECO_PASSES=skew func shift balances the routed clock leaves first
# (eco_skew.tcl), and the functional pass then starts from its database.
FLOW_ECO_EXTRA      ?=
FLOW_ECO_PASSES     ?= func shift
FLOW_ECO_FUNC_INPUT  = $(if $(filter skew,$(FLOW_ECO_PASSES)),5_3_skew.odb)
FLOW_ECO_INPUTS = $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_ROOT)/flow/eco.tcl \
  $(FLOW_ROOT)/flow/eco_common.tcl $(FLOW_ROOT)/flow/common.tcl $(FLOW_SDC) \
  $(wildcard $(FLOW_ROOT)/constraints/*.sdc) $(FLOW_ECO_EXTRA) \
  $(if $(filter skew,$(FLOW_ECO_PASSES)),$(FLOW_ROOT)/flow/eco_skew.tcl)
FLOW_ECO_LOGS   = $(FLOW_WORK)/logs/ihp-sg13g2/thrift_bf/$(FLOW_VARIANT)

eco: route
	@sha1sum $(FLOW_ECO_INPUTS) | sed 's|$(FLOW_ROOT)/||' > $(FLOW_RESULTS)/5_4_eco.inputs.new
	@if [ -e $(FLOW_RESULTS)/5_4_eco.odb ] && \
	    cmp -s $(FLOW_RESULTS)/5_4_eco.inputs.new $(FLOW_RESULTS)/5_4_eco.inputs; then \
	  echo "eco: inputs unchanged, 5_4_eco.odb kept"; \
	else \
	  rm -f $(FLOW_RESULTS)/5_4_eco*.odb $(FLOW_RESULTS)/5_3_skew.odb $(FLOW_RESULTS)/5_4_eco.inputs; \
	  for mode in $(FLOW_ECO_PASSES); do \
	    log=$(FLOW_ECO_LOGS)/5_4_eco_$$mode.log; \
	    script=eco.tcl; [ $$mode = skew ] && script=eco_skew.tcl; \
	    ECO_MODE=$$mode ECO_FUNC_INPUT=$(FLOW_ECO_FUNC_INPUT) $(FLOW_MAKE) run \
	      RUN_SCRIPT=$(FLOW_ROOT)/flow/$$script RUN_LOG_NAME_STEM=5_4_eco_$$mode > /dev/null; \
	    if grep -q '^ECO: wrote' $$log && ! grep -q -E '^\[ERROR|^Error' $$log; then \
	      grep '^ECO' $$log | grep -v '^ECO:   .* (sg13g2_'; \
	    else \
	      grep -E '^\[ERROR|^Error|^ECO' $$log; rm -f $(FLOW_RESULTS)/5_4_eco*.odb; \
	      echo "eco: FAIL in the $$mode pass"; exit 1; \
	    fi; \
	  done; \
	  mv $(FLOW_RESULTS)/5_4_eco.inputs.new $(FLOW_RESULTS)/5_4_eco.inputs; \
	fi
	@cmp -s $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb || \
	  cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb
	@rm -f $(FLOW_RESULTS)/5_4_eco.inputs.new

# The GDS is merged by KLayout, which then puts every pin on drawn metal
final: eco
	$(FLOW_MAKE) finish
	cp $(FLOW_RESULTS)/6_final.v $(FLOW_FINAL)/final.v
	klayout -b -r $(FLOW_ROOT)/flow/gds_pins.py -rd input=$(FLOW_RESULTS)/6_final.gds \
	  -rd output=$(FLOW_FINAL)/final.gds > $(FLOW_WORK)/gds_pins.log 2>&1; \
	  status=$$?; cat $(FLOW_WORK)/gds_pins.log; exit $$status

# The final DEF comes from the final database, written by laypnr, with the
# notch's obstructions kept.
final-def: final
	rm -f $(FLOW_RESULTS)/6_final.odb.def
	$(FLOW_MAKE) 6_final.odb.def
	cp $(FLOW_RESULTS)/6_final.odb.def $(FLOW_FINAL)/final.def

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_DIR  ?= $(FLOW_ROOT)/build/views
VIEWS_WORK := $(VIEWS_DIR)/work

# VIEWS_FROM=eco takes the views from the layout of the metal-only ECO, and
# VIEWS_SDC_DIR names the level's constraints
VIEWS_FROM    ?= base
VIEWS_SDC_DIR ?= $(FLOW_ROOT)/constraints
VIEWS_SOURCE  = $(if $(filter eco,$(VIEWS_FROM)),$(ECO_FINAL),$(FLOW_FINAL))
VIEWS_MAKE    = $(if $(filter eco,$(VIEWS_FROM)),$(ECO_FLOW_MAKE),$(FLOW_MAKE))
VIEWS_LAYOUT  = $(if $(filter eco,$(VIEWS_FROM)),eco-layout,final-def)

# Each laypnr session runs in the flow's environment, for its variables. Its
# log goes through tee, so the views themselves are checked afterwards.
VIEWS_RUN = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
  VIEW_SDC=$(VIEWS_WORK)/sdc/$(notdir $(FLOW_SDC)) $(VIEWS_MAKE) run

views: $(VIEWS_LAYOUT)
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/sdc $(VIEWS_WORK)/sdc
	cp $(VIEWS_SOURCE)/final.gds $(VIEWS_DIR)/thrift_bf.gds
	cp $(VIEWS_SOURCE)/final.v $(VIEWS_DIR)/thrift_bf.v
	cp $(VIEWS_SDC_DIR)/*.sdc $(VIEWS_DIR)/sdc/
	for file in $(VIEWS_SDC_DIR)/*.sdc; do \
	  sed '/set_driving_cell/d' $$file > $(VIEWS_WORK)/sdc/$$(basename $$file); \
	done
	VIEW_LEFS="$(FLOW_LEFS)" VIEW_DEF=$(VIEWS_SOURCE)/final.def VIEW_SPEF=$(VIEWS_WORK)/thrift_bf.nominal.spef \
	  RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules \
	  openroad -no_init -exit -threads 8 $(FLOW_ROOT)/flow/views_spef.tcl > $(VIEWS_WORK)/views_spef.log 2>&1 || \
	  { tail -20 $(VIEWS_WORK)/views_spef.log; exit 1; }
	test -s $(VIEWS_WORK)/thrift_bf.nominal.spef
	$(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/views_abstract.tcl RUN_LOG_NAME_STEM=views_abstract
	VIEW_CORNER=slow $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_slow
	VIEW_CORNER=fast $(VIEWS_RUN) RUN_SCRIPT=$(FLOW_ROOT)/flow/views_timing.tcl RUN_LOG_NAME_STEM=views_fast
	for mode in func shift; do \
	  VIEW_MODE=$$mode VIEW_MODE_SDC=$(VIEWS_SDC_DIR)/thrift_bf_$$mode.sdc $(VIEWS_RUN) \
	    RUN_SCRIPT=$(FLOW_ROOT)/flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$$mode; \
	done
	cd $(VIEWS_DIR) && for view in thrift_bf.gds thrift_bf.v thrift_bf.lef thrift_bf_slow.lib \
	  thrift_bf_fast.lib thrift_bf_slow.spef thrift_bf_fast.spef thrift_bf_func.sdc thrift_bf_shift.sdc; do \
	  test -s $$view || { echo "views: $$view is missing"; exit 1; }; \
	done
	ls -l $(VIEWS_DIR) $(VIEWS_DIR)/sdc

# ------------------------------------------------------------------------------
# Metal-only ECO of release 2.1
# ------------------------------------------------------------------------------

# The ECO starts from release 2.0's final database, which the stages above
# rebuild byte for byte, and works in its own build folder as flow variant
# eco. Its steps are sessions of laypnr: the edits on spare cells, the route
# of the changed nets alone, and the flow's own final report and GDS merge. The stage runs again when
# the start or one of its scripts changes content.
ECO_WORK        ?= $(FLOW_ROOT)/build/eco/flow
ECO_RESULTS     := $(ECO_WORK)/results/ihp-sg13g2/thrift_bf/eco
ECO_LOGS        := $(ECO_WORK)/logs/ihp-sg13g2/thrift_bf/eco
ECO_FINAL       := $(ECO_WORK)/results
ECO_LOG         := $(ECO_WORK)/eco.log
ECO_START_MD5   := b01a45b196d7dd155f3531b2550d3845
ECO_SCRIPTS      = $(FLOW_ROOT)/flow/eco_metal.tcl $(FLOW_ROOT)/flow/eco_spares_use.tcl \
  $(FLOW_ROOT)/flow/eco_route.tcl $(FLOW_ROOT)/flow/eco_timing.tcl \
  $(FLOW_ROOT)/flow/eco_common.tcl $(FLOW_ROOT)/flow/common.tcl $(FLOW_ROOT)/scripts/def_changes.py $(FLOW_ROOT)/scripts/gds_layer_changes.py \
  $(FLOW_ROOT)/flow/gds_pins.py $(FLOW_SDC) $(wildcard $(FLOW_ROOT)/constraints/*.sdc)
ECO_FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=eco \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=$(FLOW_THREADS) \
  SDC_FILE=$(FLOW_SDC) \
  ECO_START=$(FLOW_RESULTS)/6_final.odb \
  ECO_START_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
  ECO_CHAINS=$(ECO_RESULTS)/scan_chains.txt

# One laypnr session of the stage; it passes only with its closing line.
# Arguments: script stem, closing line
define eco_session
	$(ECO_FLOW_MAKE) run RUN_SCRIPT=$(FLOW_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1) > /dev/null 2>&1; \
	if grep -q '^$(2)' $(ECO_LOGS)/$(1).log && ! grep -q -E '^\[ERROR|^Error' $(ECO_LOGS)/$(1).log; then \
	  grep '^ECO' $(ECO_LOGS)/$(1).log >> $(ECO_LOG); \
	else \
	  grep -E '^\[ERROR|^Error|^ECO' $(ECO_LOGS)/$(1).log | tail -20; echo "eco-layout: FAIL in $(1)"; exit 1; \
	fi
endef

.PHONY: eco-layout eco-timing

eco-layout: final-def
	@mkdir -p $(dir $(ECO_WORK))
	@test "$$(md5sum < $(FLOW_FINAL)/final.def | cut -c1-32)" = "$(ECO_START_MD5)" || \
	  { echo "eco-layout: FAIL, the start's final DEF is not release 2.0's (md5 $(ECO_START_MD5))"; exit 1; }
	@cat $(FLOW_FINAL)/final.def $(ECO_SCRIPTS) | sha1sum > $(ECO_WORK).inputs.new
	@if [ -s $(ECO_FINAL)/final.def ] && [ -s $(ECO_FINAL)/final.gds ] && \
	    cmp -s $(ECO_WORK).inputs.new $(ECO_WORK).inputs; then \
	  echo "eco-layout: inputs unchanged, $(ECO_FINAL) kept"; \
	else \
	  $(MAKE) --no-print-directory eco-layout-run && mv $(ECO_WORK).inputs.new $(ECO_WORK).inputs; \
	fi
	@rm -f $(ECO_WORK).inputs.new

.PHONY: eco-layout-run
eco-layout-run:
	rm -rf $(ECO_WORK) $(ECO_WORK).inputs
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_WORK)/reports/ihp-sg13g2/thrift_bf/eco
	echo "ECO: start $(FLOW_FINAL)/final.def, md5 $(ECO_START_MD5)" > $(ECO_LOG)
	@$(call eco_session,eco_metal,ECO: wrote eco_edit.odb)
	@$(call eco_session,eco_route,ECO: wrote 6_1_fill.odb)
	cp $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW_MAKE) do-6_report do-gds > $(ECO_LOGS)/finish.log 2>&1 || { tail -20 $(ECO_LOGS)/finish.log; exit 1; }
	$(ECO_FLOW_MAKE) 6_final.odb.def > $(ECO_LOGS)/final_def.log 2>&1 || { tail -20 $(ECO_LOGS)/final_def.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb.def $(ECO_FINAL)/final.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/final.v
	klayout -b -r $(FLOW_ROOT)/flow/gds_pins.py -rd input=$(ECO_RESULTS)/6_final.gds \
	  -rd output=$(ECO_FINAL)/final.gds > $(ECO_WORK)/gds_pins.log 2>&1 || { cat $(ECO_WORK)/gds_pins.log; exit 1; }
	echo "ECO: cells and nets against the start" >> $(ECO_LOG)
	python3 $(FLOW_ROOT)/scripts/def_changes.py --list $(FLOW_FINAL)/final.def $(ECO_FINAL)/final.def \
	  | sed 's/^/ECO:   /' >> $(ECO_LOG)
	$(MAKE) --no-print-directory eco-timing
	echo "ECO: GDS layers against the start" >> $(ECO_LOG)
	klayout -b -r $(FLOW_ROOT)/scripts/gds_layer_changes.py -rd start=$(FLOW_FINAL)/final.gds \
	  -rd result=$(ECO_FINAL)/final.gds -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  > $(ECO_WORK)/gds_layers.log 2>&1; status=$$?; sed 's/^/ECO:   /' $(ECO_WORK)/gds_layers.log >> $(ECO_LOG); \
	  test $$status -eq 0 || { cat $(ECO_WORK)/gds_layers.log; exit 1; }
	grep -E '^ECO: (spares|slack|clock|scan|cluster|[0-9]+ (nets|changed))|^ECO:   [a-z_0-9]+: [0-9]|^ECO:   (cells|nets|pins|layer|base)' $(ECO_LOG)

# Setup and hold of the start and of the result in both modes, at both
# corners, from one extraction each
eco-timing:
	@for db in start:$(FLOW_RESULTS)/6_final.odb result:$(ECO_RESULTS)/6_final.odb; do \
	  for mode in func shift; do \
	    ECO_DB=$${db#*:} ECO_TAG=$${db%%:*} ECO_MODE=$$mode $(ECO_FLOW_MAKE) NUM_CORES=4 run \
	      RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_timing.tcl RUN_LOG_NAME_STEM=eco_timing_$${db%%:*}_$$mode \
	      > /dev/null 2>&1 & \
	  done; \
	done; wait
	@for log in $(ECO_LOGS)/eco_timing_start_func.log $(ECO_LOGS)/eco_timing_result_func.log \
	    $(ECO_LOGS)/eco_timing_start_shift.log $(ECO_LOGS)/eco_timing_result_shift.log; do \
	  if ! grep -q '^ECO: slack' $$log || grep -q -E '^\[ERROR|^Error' $$log; then \
	    grep -E '^\[ERROR|^Error' $$log; echo "eco-timing: FAIL in $$log"; exit 1; \
	  fi; \
	  grep '^ECO: \(slack\|worst\|end\)' $$log >> $(ECO_LOG); \
	done
	@grep '^ECO: slack' $(ECO_LOG)
