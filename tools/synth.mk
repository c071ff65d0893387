# ------------------------------------------------------------------------------
# synth.mk  Synthesis, cell count and equivalence targets
# ------------------------------------------------------------------------------

# LANES has one source, the default of the top module's parameter, which the
# simulator also takes. Only the unit count may set another value.
RTL_LANES := $(shell sed -n 's/^ *parameter int LANES *= *\([0-9][0-9]*\).*/\1/p' rtl/thrift_bf.sv)
LANES     ?= $(RTL_LANES)
NETLIST   ?= build/synth/thrift_bf.v
HINTS   ?= build/synth/stages

SYNTH_THREADS := 4
SYNTH_MARGINS ?=
SYNTH_DIR     := build/synth
SYNTH_RTL     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The SRAM macro is the one entry of the design description's macros, as in
# the simulator's runs. Anything else leaves it empty, and the targets stop.
SYNTH_MACRO   := $(shell python3 -c 'import json; (m,) = json.load(open("design.json"))["macros"]; print(m)' 2>/dev/null)
SYNTH_SDC     := $(wildcard constraints/*.sdc)
SYNTH_KIT     := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB   := $(SYNTH_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB      := $(SYNTH_KIT)/sg13g2_sram/lib/$(SYNTH_MACRO)_slow_1p08V_125C.lib

EQ_DIR    := build/equivalence
EQ_BUDGET := 900

.PHONY: synth cellcount equivalence
.DELETE_ON_ERROR:

# ------------------------------------------------------------------------------
# Flat netlist for the layout
# ------------------------------------------------------------------------------

# An SDC line that synthesis could not run is only a warning there (SDC-002),
# so the log is searched for it.
synth: $(SYNTH_DIR)/thrift_bf.v

$(SYNTH_DIR)/thrift_bf.v: tools/synth.tcl tools/cell_count.py design.json $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_MARGINS)
	test -n "$(RTL_LANES)" && test "$(LANES)" = "$(RTL_LANES)" || \
	  { echo "synth: LANES = $(LANES), but the top module's default is '$(RTL_LANES)'"; exit 1; }
	test -n "$(SYNTH_MACRO)" || { echo "synth: design.json must name exactly one SRAM macro"; exit 1; }
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn tools/synth.tcl lanes=$(LANES) sram=$(SYNTH_MACRO) out=$(SYNTH_DIR) threads=$(SYNTH_THREADS) \
	  $(if $(SYNTH_MARGINS),margins=$(SYNTH_MARGINS)) $(SYNTH_RTL) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	! grep -H 'SDC-002' $(SYNTH_DIR)/synth.log
	python3 tools/cell_count.py $@ --top thrift_bf --title "Flat netlist, LANES = $(LANES)" \
	  --top-row "flat" > $(SYNTH_DIR)/cell_count.rpt
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Cell count by unit, with the unit borders kept
# ------------------------------------------------------------------------------

CELLCOUNT_DIR := $(SYNTH_DIR)/units_lanes$(LANES)

cellcount: $(CELLCOUNT_DIR)/cell_count.rpt

$(CELLCOUNT_DIR)/cell_count.rpt: tools/synth.tcl tools/cell_count.py design.json $(SYNTH_RTL) $(SYNTH_SDC) $(SYNTH_MARGINS)
	test -n "$(SYNTH_MACRO)" || { echo "cellcount: design.json must name exactly one SRAM macro"; exit 1; }
	mkdir -p $(CELLCOUNT_DIR)
	rm -rf $(CELLCOUNT_DIR)/stages
	gatesyn tools/synth.tcl lanes=$(LANES) sram=$(SYNTH_MACRO) out=$(CELLCOUNT_DIR) threads=$(SYNTH_THREADS) units=1 \
	  $(if $(SYNTH_MARGINS),margins=$(SYNTH_MARGINS)) $(SYNTH_RTL) \
	  > $(CELLCOUNT_DIR)/synth.log 2>&1 || { tail -20 $(CELLCOUNT_DIR)/synth.log; exit 1; }
	! grep -H 'SDC-002' $(CELLCOUNT_DIR)/synth.log
	python3 tools/cell_count.py $(CELLCOUNT_DIR)/thrift_bf.v --top thrift_bf \
	  --title "Units kept, LANES = $(LANES)" --top-row "reg_port and top level" > $@
	cat $@

# ------------------------------------------------------------------------------
# Equivalence of NETLIST with the RTL
# ------------------------------------------------------------------------------

# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real folder with its inputs one level below. The
# scan outputs are taken off both designs, because the RTL ties them low.
equivalence: $(filter $(SYNTH_DIR)/thrift_bf.v,$(NETLIST))
	test -f $(NETLIST) && test -d $(HINTS)
	test -n "$(SYNTH_MACRO)" || { echo "equivalence: design.json must name exactly one SRAM macro"; exit 1; }
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/inputs
	gatesyn ref --top thrift_bf --lib $(STDCELL_LIB) --lib $(SRAM_LIB) -G LANES=$(LANES) \
	  --remove-port scan_out --threads $(SYNTH_THREADS) \
	  --findings $(EQ_DIR)/inputs/reference.found -o $(EQ_DIR)/inputs/reference.v $(SYNTH_RTL) \
	  > $(EQ_DIR)/reference.log 2>&1 || { cat $(EQ_DIR)/reference.log; exit 1; }
	python3 tools/eqcheck/remove_ports.py $(NETLIST) $(EQ_DIR)/inputs/netlist.v --top thrift_bf --port scan_out
	cp -r $(HINTS) $(EQ_DIR)/inputs/hints
	sed -e 's|@STDCELL_LIB@|$(STDCELL_LIB)|' -e 's|@SRAM_LIB@|$(SRAM_LIB)|' \
	  -e 's|@THREADS@|$(SYNTH_THREADS)|' -e 's|@BUDGET@|$(EQ_BUDGET)|' \
	  tools/eqcheck/thrift_bf.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && start=$$(date +%s) && \
	  { eqcheck --config job.yaml > run.log 2>&1; status=$$?; } ; \
	  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s on $(NETLIST)" | tee result.txt; \
	  grep -h 'Verdict' run.log; exit $$status
