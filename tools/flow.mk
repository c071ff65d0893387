# ------------------------------------------------------------------------------
# flow.mk  Layout flow on laypnr through OpenROAD-flow-scripts
# ------------------------------------------------------------------------------

FLOW_ROOT       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME       ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
FLOW_WORK       ?= $(FLOW_ROOT)/build/flow
FLOW_NETLIST    ?= $(FLOW_ROOT)/build/synth/thrift_bf.v
FLOW_SDC        ?= $(FLOW_ROOT)/constraints/thrift_bf_flow.sdc
FLOW_RESULTS    := $(FLOW_WORK)/results/ihp-sg13g2/thrift_bf/base
FLOW_PLACED     := $(FLOW_WORK)/placed.def

# The netlist comes from gatesyn. It and the SDC are copied in as the
# flow's synthesis results, and -o keeps make from rebuilding them.
FLOW_MAKE = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) \
  FLOW_VARIANT=base \
  OPENROAD_EXE=/usr/local/bin/laypnr \
  NUM_CORES=8 \
  SDC_FILE=$(FLOW_SDC) \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) \
  -o $(FLOW_RESULTS)/1_2_yosys.v \
  -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place place-def check-floorplan flow-inputs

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

floorplan: flow-inputs
	$(FLOW_MAKE) floorplan

place: flow-inputs
	$(FLOW_MAKE) place

# The database is laypnr's own format, so laypnr writes the DEF.
place-def: place
	rm -f $(FLOW_RESULTS)/3_place.odb.def
	$(FLOW_MAKE) 3_place.odb.def
	cp $(FLOW_RESULTS)/3_place.odb.def $(FLOW_PLACED)

FLOW_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

CHECK_DEF ?= $(FLOW_PLACED)

check-floorplan:
	CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(FLOW_LEFS)" \
	CHECK_CONFIG=$(FLOW_ROOT)/flow/config.mk CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	openroad -no_init -exit -threads 8 $(FLOW_ROOT)/scripts/check_floorplan.tcl \
	  > $(FLOW_WORK)/check_floorplan.log 2>&1; \
	  status=$$?; cat $(FLOW_WORK)/check_floorplan.log; exit $$status
