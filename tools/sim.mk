# ------------------------------------------------------------------------------
# sim.mk  Four-state, scan, reset edge and power window runs
# ------------------------------------------------------------------------------

SHELL := /bin/bash
export PDK_ROOT ?= /opt/pdk

SIM_DIR     ?= build/sim
SIM_THREADS := 2
SIM_TIMEOUT := 600
SIM_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELLS   := $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# The SRAM model is that of the one entry of the design description's
# macros. Without it the model's path names no file, and the runs stop.
SIM_MACRO   := $(shell python3 -c 'import json; (m,) = json.load(open("design.json"))["macros"]; print(m)' 2>/dev/null)
SIM_SRAM    := $(SIM_KIT)/sg13g2_sram/verilog/$(SIM_MACRO).v \
               $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_VERDICT := scripts/sim_verdict.sh

# The SRAM model needs FUNCTIONAL. The RTL files carry no time unit, and
# the netlists run with their cells' specify blocks off, from an unknown start.
POPPY = timeout $(SIM_TIMEOUT) poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) \
  --timescale 1ns/1ps -D FUNCTIONAL --seed 1

.PHONY: xcheck xcheck-rtl scan-shift

# ------------------------------------------------------------------------------
# Four-state reset check
# ------------------------------------------------------------------------------

# SIM_PERIOD is the clk period in ns of the four-state and reset edge
# checks (+period_ns). At another period than 8.51 ns each check runs in a
# folder of its own, so two periods can run side by side.
SIM_PERIOD     ?= 8.51
SIM_PERIOD_RUN :=
SIM_PERIOD_TAG :=
ifneq ($(SIM_PERIOD),8.51)
SIM_PERIOD_RUN := _$(SIM_PERIOD)ns
SIM_PERIOD_TAG := , clk $(SIM_PERIOD) ns
endif

XCHECK_NETLIST ?= build/synth/thrift_bf.v
XCHECK_BENCH   := tests/xcheck/xcheck_tb.sv
XCHECK_CHECKS  := reset clear register frame unknown

# Arguments: run folder, design files, extra simulator options, design name
define xcheck_run
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' $(2) $(SIM_CELLS) $(SIM_SRAM) $(XCHECK_BENCH) > $(1)/files.f
	start=$$(date +%s); \
	$(POPPY) $(3) -f $(1)/files.f --top xcheck_tb +period_ns=$(SIM_PERIOD) > $(1)/sim.log 2>&1; status=$$?; \
	echo "simulator exit status $$status after $$(( $$(date +%s) - start )) s"; \
	$(SIM_VERDICT) "$@ ($(4)$(SIM_PERIOD_TAG))" $(1)/sim.log $$status "XCHECK PASS" xcheck $(XCHECK_CHECKS)
endef

xcheck: $(XCHECK_NETLIST) $(SIM_CELLS) $(SIM_SRAM) $(XCHECK_BENCH) $(SIM_VERDICT)
	$(call xcheck_run,$(SIM_DIR)/xcheck$(SIM_PERIOD_RUN),$(XCHECK_NETLIST),-nospecify,$(XCHECK_NETLIST))

xcheck-rtl: design.json $(SIM_RTL) $(SIM_CELLS) $(SIM_SRAM) $(XCHECK_BENCH) $(SIM_VERDICT)
	test -n "$(SIM_RTL)"
	$(call xcheck_run,$(SIM_DIR)/xcheck_rtl$(SIM_PERIOD_RUN),$(SIM_RTL),,RTL)

# ------------------------------------------------------------------------------
# Scan shift check
# ------------------------------------------------------------------------------

# The stitched netlist is written afresh from the layout's DEF on every run,
# unless SCAN_NETLIST names one. The chain order must come from the same
# layout run.
FLOW_HOME      ?= /opt/orfs/flow
SCAN_DEF       ?= build/flow/placed.def
SCAN_CHAINS    ?= build/flow/results/ihp-sg13g2/thrift_bf/base/scan_chains.txt
SCAN_NETLIST   ?=
SCAN_RUN       := $(SIM_DIR)/scan
SCAN_USED      := $(or $(SCAN_NETLIST),$(SCAN_RUN)/thrift_bf_stitched.v)
SCAN_BENCH     := tests/scan/scan_shift_tb.sv
SCAN_GENERATOR := tests/scan/chain_lengths.tcl
SCAN_CHAIN_IDS := 0 1 2 3
SCAN_LEFS      := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                  $(SIM_KIT)/sg13g2_sram/lef/$(SIM_MACRO).lef
SCAN_INPUTS    := $(or $(SCAN_NETLIST),$(SCAN_DEF) $(SCAN_LEFS) tests/scan/stitched_netlist.tcl)

scan-shift: $(SCAN_INPUTS) $(SCAN_CHAINS) $(SIM_CELLS) $(SIM_SRAM) $(SCAN_BENCH) $(SCAN_GENERATOR) $(SIM_VERDICT)
	rm -rf $(SCAN_RUN)
	mkdir -p $(SCAN_RUN)
ifeq ($(SCAN_NETLIST),)
	NETLIST_DEF=$(SCAN_DEF) NETLIST_LEFS="$(SCAN_LEFS)" NETLIST_OUT=$(SCAN_USED) \
	  openroad -no_init -exit -threads $(SIM_THREADS) tests/scan/stitched_netlist.tcl \
	  > $(SCAN_RUN)/stitched_netlist.log 2>&1 || { tail -20 $(SCAN_RUN)/stitched_netlist.log; exit 1; }
	test -s $(SCAN_USED)
endif
	tclsh $(SCAN_GENERATOR) $(SCAN_CHAINS) $(words $(SCAN_CHAIN_IDS)) $(SCAN_RUN)/scan_chains.svh
	printf '%s\n' $(SCAN_USED) $(SIM_CELLS) $(SIM_SRAM) $(SCAN_BENCH) > $(SCAN_RUN)/files.f
	start=$$(date +%s); \
	$(POPPY) -nospecify +incdir+$(SCAN_RUN) -f $(SCAN_RUN)/files.f --top scan_shift_tb \
	  > $(SCAN_RUN)/sim.log 2>&1; status=$$?; \
	echo "simulator exit status $$status after $$(( $$(date +%s) - start )) s"; \
	$(SIM_VERDICT) "$@ ($(SCAN_USED))" $(SCAN_RUN)/sim.log $$status "SCAN SHIFT PASS" \
	  "scan chain" $(SCAN_CHAIN_IDS)

# ------------------------------------------------------------------------------
# Reset edge check
# ------------------------------------------------------------------------------

# RESET_EDGE_RTL replaces the design's file list, for example with an older
# RTL, and RESET_EDGE_RUN the run folder. The clk period is SIM_PERIOD.
RESET_EDGE_RTL    ?= $(SIM_RTL)
RESET_EDGE_RUN    ?= $(SIM_DIR)/reset_edge$(SIM_PERIOD_RUN)
RESET_EDGE_BENCH  := tests/reset_edge/reset_edge_checks.sv tests/reset_edge/reset_edge_tb.sv
RESET_EDGE_CHECKS := P1 P2 P3 P4 P5 P6 P7
RESET_EDGE_NAME   := $(if $(filter-out $(SIM_RTL),$(RESET_EDGE_RTL)),RESET_EDGE_RTL,RTL)

.PHONY: reset-edge

reset-edge: design.json $(RESET_EDGE_RTL) $(SIM_CELLS) $(SIM_SRAM) $(RESET_EDGE_BENCH) $(SIM_VERDICT)
	test -n "$(RESET_EDGE_RTL)"
	rm -rf $(RESET_EDGE_RUN)
	mkdir -p $(RESET_EDGE_RUN)
	printf '%s\n' $(RESET_EDGE_RTL) $(SIM_CELLS) $(SIM_SRAM) $(RESET_EDGE_BENCH) > $(RESET_EDGE_RUN)/files.f
	start=$$(date +%s); \
	$(POPPY) -f $(RESET_EDGE_RUN)/files.f --top reset_edge_tb +period_ns=$(SIM_PERIOD) \
	  > $(RESET_EDGE_RUN)/sim.log 2>&1; status=$$?; \
	echo "simulator exit status $$status after $$(( $$(date +%s) - start )) s"; \
	$(SIM_VERDICT) "$@ ($(RESET_EDGE_NAME)$(SIM_PERIOD_TAG))" $(RESET_EDGE_RUN)/sim.log $$status \
	  "RESET EDGE PASS" "reset edge" $(RESET_EDGE_CHECKS)

# ------------------------------------------------------------------------------
# Power window
# ------------------------------------------------------------------------------

# POWER_WINDOW_NETLIST runs a netlist in place of the RTL, with its cells'
# specify blocks off, and POWER_WINDOW_CONFIG names the sign-off
# configuration whose [power] window is checked. POWER_WINDOW_PLUSARGS adds
# the bench's own settings, such as its clk period.
POWER_WINDOW_NETLIST ?=
POWER_WINDOW_PLUSARGS ?=
POWER_WINDOW_CONFIG  ?= signoff/thrift_bf.toml
POWER_WINDOW_RUN     ?= $(SIM_DIR)/power_window
POWER_WINDOW_BENCH   := tb/thrift_bf_tb.sv tests/power_window/power_window_monitor.sv
POWER_WINDOW_DESIGN  := $(or $(POWER_WINDOW_NETLIST),$(SIM_RTL))
POWER_WINDOW_CHECK   := scripts/check_power_window.py

.PHONY: power-window

power-window: design.json $(POWER_WINDOW_DESIGN) $(SIM_CELLS) $(SIM_SRAM) $(POWER_WINDOW_BENCH) \
              $(POWER_WINDOW_CONFIG) $(POWER_WINDOW_CHECK)
	test -n "$(POWER_WINDOW_DESIGN)"
	rm -rf $(POWER_WINDOW_RUN)
	mkdir -p $(POWER_WINDOW_RUN)
	printf '%s\n' $(POWER_WINDOW_DESIGN) $(SIM_CELLS) $(SIM_SRAM) $(POWER_WINDOW_BENCH) > $(POWER_WINDOW_RUN)/files.f
	start=$$(date +%s); \
	$(POPPY) $(if $(POWER_WINDOW_NETLIST),-nospecify) -f $(POWER_WINDOW_RUN)/files.f --top thrift_bf_tb \
	  +test=workload $(POWER_WINDOW_PLUSARGS) > $(POWER_WINDOW_RUN)/sim.log 2>&1; status=$$?; \
	echo "simulator exit status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -5 $(POWER_WINDOW_RUN)/sim.log; echo "$@ FAIL"; exit 1; fi
	python3 $(POWER_WINDOW_CHECK) $(POWER_WINDOW_RUN)/sim.log $(POWER_WINDOW_CONFIG)

# ------------------------------------------------------------------------------
# Holding registers
# ------------------------------------------------------------------------------

# The workload on the RTL with the window monitor and a value dump of the
# design from the opening of POWER_WINDOW_CONFIG's window to the end
HOLDING_RUN   ?= $(SIM_DIR)/holding
HOLDING_BENCH := tb/thrift_bf_tb.sv tests/power_window/power_window_monitor.sv \
                 tests/power_window/holding_dump.sv

.PHONY: holding-dump

holding-dump: design.json $(SIM_RTL) $(SIM_CELLS) $(SIM_SRAM) $(HOLDING_BENCH) $(POWER_WINDOW_CONFIG)
	test -n "$(SIM_RTL)"
	rm -rf $(HOLDING_RUN)
	mkdir -p $(HOLDING_RUN)
	printf '%s\n' $(SIM_RTL) $(SIM_CELLS) $(SIM_SRAM) $(HOLDING_BENCH) > $(HOLDING_RUN)/files.f
	from_ns=$$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"]["from_ns"])' \
	  $(POWER_WINDOW_CONFIG)) || exit 1; \
	start=$$(date +%s); \
	$(POPPY) -f $(HOLDING_RUN)/files.f --top thrift_bf_tb +test=workload \
	  +holding_vcd=$(HOLDING_RUN)/holding.vcd +holding_from_ns=$$from_ns > $(HOLDING_RUN)/sim.log 2>&1; status=$$?; \
	echo "simulator exit status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then tail -5 $(HOLDING_RUN)/sim.log; echo "$@ FAIL"; exit 1; fi

# ------------------------------------------------------------------------------
# STALL at the nominal stave rate
# ------------------------------------------------------------------------------

# STALL_RATE_PERIOD is the clk period in ns. Each period runs in a folder of
# its own, so two periods can run side by side.
STALL_RATE_PERIOD ?= 8.51
STALL_RATE_RUN    ?= $(SIM_DIR)/stall_rate/$(STALL_RATE_PERIOD)ns
STALL_RATE_BENCH  := tests/stall_rate/stall_rate_tb.sv
STALL_RATE_CHECKS := a_status a_held b_frames b_status b_held c_overrun c_held c_before c_after \
                     d_keep d_clear d_status d_held beats beams values frames

.PHONY: stall-rate

stall-rate: design.json $(SIM_RTL) $(SIM_CELLS) $(SIM_SRAM) $(STALL_RATE_BENCH) $(SIM_VERDICT)
	test -n "$(SIM_RTL)"
	rm -rf $(STALL_RATE_RUN)
	mkdir -p $(STALL_RATE_RUN)
	printf '%s\n' $(SIM_RTL) $(SIM_CELLS) $(SIM_SRAM) $(STALL_RATE_BENCH) > $(STALL_RATE_RUN)/files.f
	start=$$(date +%s); \
	$(POPPY) -f $(STALL_RATE_RUN)/files.f --top stall_rate_tb +period_ns=$(STALL_RATE_PERIOD) \
	  > $(STALL_RATE_RUN)/sim.log 2>&1; status=$$?; \
	echo "simulator exit status $$status after $$(( $$(date +%s) - start )) s"; \
	$(SIM_VERDICT) "$@ (RTL, clk $(STALL_RATE_PERIOD) ns)" $(STALL_RATE_RUN)/sim.log $$status \
	  "STALL RATE PASS" "stall rate" $(STALL_RATE_CHECKS)
