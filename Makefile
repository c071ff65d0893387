# ------------------------------------------------------------------------------
# Makefile  Thrift-BF build, checks and hand-off views
# ------------------------------------------------------------------------------

SHELL := /bin/bash

# Installed kit and flow
export PDK_ROOT  ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

CONFIG     := signoff/thrift_bf.toml
SIGNOFF    := signoff run $(CONFIG)
SIGNOFF_J  := 8

# Hooks of the level's flow settings beyond the shared ones: the spare cells
FLOW_LEVEL_HOOKS ?= flow/place_spares.tcl flow/eco_spares.tcl

# The routed clock leaves are balanced before the ECO's repair
FLOW_ECO_PASSES ?= skew func shift

# Tool-specific recipes
include tools/synth.mk
include tools/flow.mk
include tools/sim.mk

.PHONY: all ci model-test vectors-check function-check early signoff signoff-2.0 signoff-run scan-shift-final clean \
        equivalence-placed

all: place-def

# Runs each step even after a failure, then prints the count.
# Arguments: name, steps, further make arguments
define run_steps
passed=0; failed=0; \
for step in $(2); do \
  echo "=== $$step"; \
  if $(MAKE) --no-print-directory $(3) $$step; then \
    passed=$$((passed + 1)); echo "=== $$step passed"; \
  else \
    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
  fi; \
done; \
echo "$(1): $$passed passed, $$failed failed"; \
test $$failed -eq 0
endef

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

model-test:
	cd model && python3 -m unittest -q

# The committed vector sets must equal what the model writes now.
vectors-check:
	rm -rf build/vectors && mkdir -p build/vectors
	cp -r tests/cases build/vectors/committed
	python3 model/make_vectors.py
	diff -r build/vectors/committed tests/cases

# ------------------------------------------------------------------------------
# Placed netlist
# ------------------------------------------------------------------------------

PLACED_NETLIST     := $(FLOW_WORK)/placed.v
EQUIVALENCE_SOURCE ?= .

$(PLACED_NETLIST): $(FLOW_PLACED)
	NETLIST_DEF=$(FLOW_PLACED) NETLIST_LEFS="$(FLOW_LEFS)" NETLIST_OUT=$@ \
	  openroad -no_init -exit -threads 4 tests/scan/stitched_netlist.tcl > $(FLOW_WORK)/placed_netlist.log 2>&1

# The placed netlist, with its scan chains, against the RTL of the level,
# which for the derivative lies in its source copy
equivalence-placed: place-def $(PLACED_NETLIST)
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(EQUIVALENCE_SOURCE) equivalence NETLIST=$(abspath $(PLACED_NETLIST))

# ------------------------------------------------------------------------------
# Own layout checks
# ------------------------------------------------------------------------------

CHECK_WORK      ?= build/checks
CHECK_LAYOUT    ?= build/flow/results/final.def
CHECK_PLATFORM  := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_SRAM       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(FLOW_SRAM)
CHECK_OPENROAD  := openroad -no_init -exit -threads 4
CHECK_LIBS_slow  = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(CHECK_SRAM)_slow_1p08V_125C.lib
CHECK_LIBS_fast  = $(CHECK_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(CHECK_SRAM)_fast_1p32V_m55C.lib
CHECK_SHOW       = grep -E '^(PASS|FAIL)  |^[a-z_]+: (PASS|FAIL)' $(1) || tail -n 20 $(1)
UTILIZATION_LIMIT ?= 48
UTILIZATION_SIZING ?= 46
CONGESTION_LIMIT  ?= 90
CHECK_FUNC_SDC    ?= constraints/thrift_bf_func.sdc
CHECK_SDC_DIR     ?= constraints

.PHONY: layout-checks check-congestion check-utilization check-clock-tree exceptions-report picture \
        check-hold-gate check-hold-gate-final

layout-checks: check-congestion check-utilization check-clock-tree exceptions-report

check-congestion:
	@mkdir -p $(CHECK_WORK)
	@TMPDIR=$(abspath $(CHECK_WORK)) CHECK_DEF=$(CHECK_LAYOUT) CHECK_LEFS="$(FLOW_LEFS)" \
	CHECK_CONFIG="$(FLOW_SETTINGS)" CHECK_OUT=$(CHECK_WORK) CHECK_USAGE_LIMIT=$(CONGESTION_LIMIT) \
	$(CHECK_OPENROAD) scripts/check_congestion.tcl > $(CHECK_WORK)/congestion.log 2>&1; \
	status=$$?; $(call CHECK_SHOW,$(CHECK_WORK)/congestion.log); exit $$status

check-utilization:
	@mkdir -p $(CHECK_WORK)
	@CHECK_DEF=$(CHECK_LAYOUT) CHECK_LEFS="$(FLOW_LEFS)" CHECK_UTILIZATION_LIMIT=$(UTILIZATION_LIMIT) \
	CHECK_SIZING_TARGET=$(UTILIZATION_SIZING) \
	$(CHECK_OPENROAD) scripts/check_utilization.tcl > $(CHECK_WORK)/utilization.log 2>&1; \
	status=$$?; $(call CHECK_SHOW,$(CHECK_WORK)/utilization.log); exit $$status

# One corner is loaded in each session. The clk tree's targets are judged at
# the slow corner, and the SRAM clocks ahead of their output registers at
# both.
CLOCK_LIMITS_slow ?= CHECK_INSERTION_MAX_NS=1.8 CHECK_SKEW_MAX_NS=0.15 CHECK_SRAM_EARLY=1
CLOCK_LIMITS_fast ?= CHECK_SRAM_EARLY=1

check-clock-tree: check-clock-tree-slow check-clock-tree-fast

check-clock-tree-%:
	@mkdir -p $(CHECK_WORK)
	@TMPDIR=$(abspath $(CHECK_WORK)) CHECK_DEF=$(CHECK_LAYOUT) CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(CHECK_LIBS_$*)" \
	$(CLOCK_LIMITS_$*) \
	CHECK_CORNER=$* CHECK_SDC=$(CHECK_FUNC_SDC) CHECK_RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules \
	CHECK_RC_TCL=$(CHECK_PLATFORM)/setRC.tcl \
	$(CHECK_OPENROAD) scripts/report_clock_tree.tcl > $(CHECK_WORK)/clock_tree_$*.log 2>&1; \
	status=$$?; $(call CHECK_SHOW,$(CHECK_WORK)/clock_tree_$*.log); exit $$status

# The register port's hold gate enable, from one flop that reg_rst_n clears
HOLD_GATE_NETLIST ?= build/synth/thrift_bf.v

check-hold-gate:
	@mkdir -p $(CHECK_WORK)
	@CHECK_NETLIST=$(HOLD_GATE_NETLIST) CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_LEFS="$(FLOW_LEFS)" \
	$(CHECK_OPENROAD) scripts/check_hold_gate.tcl > $(CHECK_WORK)/hold_gate.log 2>&1; \
	status=$$?; $(call CHECK_SHOW,$(CHECK_WORK)/hold_gate.log); exit $$status

check-hold-gate-final:
	@$(MAKE) --no-print-directory check-hold-gate HOLD_GATE_NETLIST=$(FLOW_FINAL)/final.v

# Endpoints under each timing exception of a mode, one mode in each session
exceptions-report: exceptions-report-func exceptions-report-shift

exceptions-report-%:
	@mkdir -p $(CHECK_WORK)
	@CHECK_DEF=$(CHECK_LAYOUT) CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$(CHECK_LIBS_slow)" CHECK_MODE=$* \
	CHECK_SDC=$(CHECK_SDC_DIR)/thrift_bf_$*.sdc \
	$(CHECK_OPENROAD) scripts/report_exceptions.tcl > $(CHECK_WORK)/exceptions_$*.log 2>&1; \
	status=$$?; sed -n '/^exception /,$$p' $(CHECK_WORK)/exceptions_$*.log | grep -v '^\[' | cut -c1-160; \
	grep -q '^report_exceptions: PASS' $(CHECK_WORK)/exceptions_$*.log || status=1; exit $$status

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

VIEWS_CHECK_WORK := $(CHECK_WORK)/views
VIEWS_CHECK_ENV   = CHECK_VIEWS=$(VIEWS_DIR) CHECK_WORK=$(abspath $(VIEWS_CHECK_WORK)) \
                    CHECK_LEFS="$(FLOW_LEFS)"
VIEWS_SESSIONS   := netlist abstract flat-slow model-slow flat-fast model-fast

# A session passes only with its exit status 0 and its own verdict line.
# Arguments: log
VIEWS_VERDICT = status=$$?; grep -q '^check_views_[a-z]*: PASS' $(1) || status=1; \
  $(call CHECK_SHOW,$(1)); exit $$status

.PHONY: check-views check-views-netlist check-views-abstract

# The netlist's port list is the reference of the LEF and Liberty sessions,
# and each corner's flat arcs that of its Liberty, so the sessions run in
# this order.
check-views:
	@rm -rf $(VIEWS_CHECK_WORK) && mkdir -p $(VIEWS_CHECK_WORK)
	@failed=0; \
	for session in $(VIEWS_SESSIONS); do \
	  echo "--- $$session"; \
	  $(MAKE) --no-print-directory check-views-$$session || failed=$$((failed + 1)); \
	done; \
	if [ $$failed -gt 0 ]; then \
	  echo "check-views: FAIL, $$failed of $(words $(VIEWS_SESSIONS)) sessions failed"; exit 1; \
	fi; \
	echo "check-views: PASS, $(words $(VIEWS_SESSIONS)) sessions"

check-views-netlist:
	@mkdir -p $(VIEWS_CHECK_WORK)
	@$(VIEWS_CHECK_ENV) CHECK_LIBS="$(CHECK_LIBS_slow)" \
	$(CHECK_OPENROAD) scripts/check_views_netlist.tcl > $(VIEWS_CHECK_WORK)/netlist.log 2>&1; \
	$(call VIEWS_VERDICT,$(VIEWS_CHECK_WORK)/netlist.log)

check-views-abstract:
	@mkdir -p $(VIEWS_CHECK_WORK)
	@$(VIEWS_CHECK_ENV) CHECK_DEF=$(CHECK_LAYOUT) \
	$(CHECK_OPENROAD) scripts/check_views_abstract.tcl > $(VIEWS_CHECK_WORK)/abstract.log 2>&1; \
	$(call VIEWS_VERDICT,$(VIEWS_CHECK_WORK)/abstract.log)

# One corner is loaded in each session, the flat design before the model.
check-views-flat-%:
	@mkdir -p $(VIEWS_CHECK_WORK)
	@$(VIEWS_CHECK_ENV) CHECK_SIDE=flat CHECK_CORNER=$* CHECK_LIBS="$(CHECK_LIBS_$*)" CHECK_DEF=$(CHECK_LAYOUT) \
	$(CHECK_OPENROAD) scripts/check_views_timing.tcl > $(VIEWS_CHECK_WORK)/flat_$*.log 2>&1; \
	$(call VIEWS_VERDICT,$(VIEWS_CHECK_WORK)/flat_$*.log)

check-views-model-%:
	@mkdir -p $(VIEWS_CHECK_WORK)
	@$(VIEWS_CHECK_ENV) CHECK_SIDE=model CHECK_CORNER=$* CHECK_LIBS="$(CHECK_LIBS_$*)" \
	$(CHECK_OPENROAD) scripts/check_views_timing.tcl > $(VIEWS_CHECK_WORK)/model_$*.log 2>&1; \
	$(call VIEWS_VERDICT,$(VIEWS_CHECK_WORK)/model_$*.log)

# The abstract and Liberty views against those of an earlier release, which
# are committed as references: release 2.0's views against release 1.1's,
# and release 2.1's against release 2.0's. The LEF's geometry (outline, pins,
# obstructions) must be equal. Its pins' antenna figures come from the wires
# of the layout behind each pin, so they are listed with every changed
# Liberty table. A metal-only ECO that reroutes no port's net must keep them
# too (VIEWS_LEF_EQUAL=1).
VIEWS_REFERENCE ?= signoff/reference/release_1_1

.PHONY: views-compare reference-views

# The committed references are the views of REFERENCE_FROM, a views folder,
# each without its first line, a comment that names the program which wrote
# it. The comparison drops that line from the new views too.
VIEWS_WRITER_LINE := generated-by:
REFERENCE_FILES   := thrift_bf.lef thrift_bf_slow.lib thrift_bf_fast.lib

reference-views:
	test -n "$(REFERENCE_FROM)"
	mkdir -p $(VIEWS_REFERENCE)
	for view in $(REFERENCE_FILES); do \
	  head -1 $(REFERENCE_FROM)/$$view | grep -q '$(VIEWS_WRITER_LINE)' || { echo "$$view: no writer line"; exit 1; }; \
	  tail -n +2 $(REFERENCE_FROM)/$$view > $(VIEWS_REFERENCE)/$$view; \
	done
	cd $(VIEWS_REFERENCE) && md5sum $(REFERENCE_FILES)

views-compare:
	@mkdir -p $(CHECK_WORK)
	@test -s $(VIEWS_REFERENCE)/thrift_bf.lef || { echo "views-compare: FAIL, no reference LEF"; exit 1; }
	@head -1 $(VIEWS_DIR)/thrift_bf.lef | grep -q '$(VIEWS_WRITER_LINE)' || \
	  { echo "views-compare: FAIL, the LEF has no writer line"; exit 1; }
	@tail -n +2 $(VIEWS_DIR)/thrift_bf.lef > $(CHECK_WORK)/lef_new.lef
	@diff $(VIEWS_REFERENCE)/thrift_bf.lef $(CHECK_WORK)/lef_new.lef > $(CHECK_WORK)/lef_diff.txt; \
	status=$$?; if [ $$status -gt 1 ]; then echo "views-compare: FAIL, the LEFs could not be compared"; exit 1; fi; \
	other=$$(grep '^[<>]' $(CHECK_WORK)/lef_diff.txt | grep -v -c '^[<>] *ANTENNA'); \
	antenna=$$(grep -c '^[<>] *ANTENNA' $(CHECK_WORK)/lef_diff.txt); \
	if [ $$other -ne 0 ]; then \
	  grep '^[<>]' $(CHECK_WORK)/lef_diff.txt | grep -v '^[<>] *ANTENNA' | head -20; \
	  echo "views-compare: FAIL, the LEF differs from the reference $(VIEWS_REFERENCE) in $$other geometry lines"; exit 1; \
	fi; \
	if [ -n "$(VIEWS_LEF_EQUAL)" ] && [ $$antenna -ne 0 ]; then \
	  echo "views-compare: FAIL, $$antenna antenna lines differ from the reference $(VIEWS_REFERENCE)"; exit 1; \
	fi; \
	echo "views-compare: LEF geometry equal to the reference $(VIEWS_REFERENCE), $$antenna antenna lines differ (lef_diff.txt)"
	@for corner in slow fast; do \
	  python3 scripts/compare_liberty.py $(VIEWS_REFERENCE)/thrift_bf_$$corner.lib \
	    $(VIEWS_DIR)/thrift_bf_$$corner.lib > $(CHECK_WORK)/liberty_$$corner.txt || \
	    { cat $(CHECK_WORK)/liberty_$$corner.txt; echo "views-compare: FAIL at the $$corner corner"; exit 1; }; \
	  echo "--- $$corner corner"; tail -3 $(CHECK_WORK)/liberty_$$corner.txt; \
	done
	@python3 scripts/liberty_insertion.py $(foreach corner,slow fast,\
	  $(VIEWS_REFERENCE)/thrift_bf_$(corner).lib $(VIEWS_DIR)/thrift_bf_$(corner).lib)

# Power of a sign-off run by cell group and design unit, and the workload's
# frames against the power window in the routed netlist
POWER_RUN ?= build/signoff/thrift_bf

.PHONY: power-report power-units power-window-final

power-report:
	python3 scripts/power_report.py --top 20 $(POWER_RUN)/power/instances.tsv

# Unnamed logic and layout-added cells put to units by their fan-out cone.
# POWER_NETLIST must be the netlist that the power run measured. The DEF
# beside it, if any, gives the wire and reach of the added buffers.
POWER_NETLIST ?= build/flow/results/final.v

power-units:
	python3 scripts/power_units.py --top 6 $(addprefix --def ,$(wildcard $(POWER_NETLIST:.v=.def))) \
	  $(POWER_RUN)/power/instances.tsv $(POWER_NETLIST)

power-window-final:
	$(MAKE) --no-print-directory power-window POWER_WINDOW_NETLIST=$(FLOW_FINAL)/final.v \
	  POWER_WINDOW_RUN=$(SIM_DIR)/power_window_final

# Clock-pin power of the registers that are clocked in the power window while
# they keep their value, by unit, against the figures of run so-20-2. The
# layout swaps each flip-flop for the scan flip-flop of the same drive, so a
# second bound is taken at those cells.
HOLDING_LIBERTY  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
HOLDING_SWAPS    := sg13g2_dfrbpq_1=sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2=sg13g2_sdfrbpq_2
HOLDING_TOTAL_MW := 40.112
HOLDING_TREE_MW  := 3.597

.PHONY: holding-report

holding-report: synth holding-dump
	python3 scripts/holding_registers.py --vcd $(HOLDING_RUN)/holding.vcd --log $(HOLDING_RUN)/sim.log \
	  --netlist $(SYNTH_DIR)/thrift_bf.v --liberty $(HOLDING_LIBERTY) --config $(POWER_WINDOW_CONFIG) \
	  $(addprefix --swap ,$(HOLDING_SWAPS)) --total-mw $(HOLDING_TOTAL_MW) --tree-mw $(HOLDING_TREE_MW) \
	  > $(HOLDING_RUN)/report.txt; status=$$?; cat $(HOLDING_RUN)/report.txt; exit $$status

# The README's picture, from the routed layout
PICTURE_FILE ?= doc/layout.png

# The old picture goes first, so that a failed drawing leaves none.
picture:
	@mkdir -p $(CHECK_WORK)
	rm -f $(PICTURE_FILE)
	PICTURE_DEF=$(CHECK_LAYOUT) PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_OUT=$(PICTURE_FILE) \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(CHECK_WORK)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

function-check:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/function

SIGNOFF_EARLY_OUT ?= build/signoff/early

early: place-def
	$(SIGNOFF) --early $(FLOW_PLACED) --out $(SIGNOFF_EARLY_OUT)

# The whole sign-off of release 2.0, the layout that the checkout builds,
# then the project's own checks. The views come first, because the sign-off
# compares the LEF with the committed reference.
SIGNOFF_STEPS := views signoff-run check-floorplan equivalence-placed scan-shift-final xcheck xcheck-rtl \
                 reset-edge check-hold-gate-final layout-checks check-views views-compare power-window-final \
                 power-report

signoff-2.0: synth place-def final-def
	@$(call run_steps,signoff-2.0,$(SIGNOFF_STEPS),CHECK_DEF=$(FLOW_FINAL)/final.def)

# SIGNOFF_FLAGS=--record renews runs/signoff.csv
signoff-run:
	$(SIGNOFF) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS)

# The chains of the routed design
scan-shift-final:
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(FLOW_FINAL)/final.def

# ------------------------------------------------------------------------------
# Source copies
# ------------------------------------------------------------------------------

# The design description of a copy names the copy's files from the root.
# Files whose content is unchanged keep their dates, so the copy's own build
# folder is only redone where a patch or a source changed.
# Files of an overlay folder replace those of the copy after the patches.
# Arguments: copy folder, patches, design description of the copy, overlay
define source_copy
	rm -rf $(1).staging
	mkdir -p $(1).staging $(1)
	git ls-files -z --cached --others --exclude-standard | xargs -0 cp --parents -t $(1).staging
	for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -d $(1).staging -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	$(if $(4),cp -r $(4)/. $(1).staging/)
	rsync -rlc --delete --exclude=/build $(1).staging/ $(1)/
	rm -rf $(1).staging
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = lambda f: sys.argv[2] + "/" + f; \
	  d["files"] = [p(f) for f in d["files"]]; d["inc"] = [p(f) for f in d["inc"]]; \
	  b = d["bench"]; b["files"] = [p(f) for f in b["files"]]; b["inc"] = [p(f) for f in b["inc"]]; \
	  b["data"] = [p(f) for f in b["data"]]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(1)/design.json $(1) $(3)
endef

# ------------------------------------------------------------------------------
# Four-lane derivative thrift_bf_l4
# ------------------------------------------------------------------------------

# The derivative is the checkout at LANES = 4: the patches of l4/ are applied to a copy of the checkout in build/l4/src, which
# synthesizes and simulates in its own build folder. Its layout runs the
# flow scripts of the checkout with its own settings, flow variant and build
# root. The layout and check targets listed in L4_TARGETS run for the
# derivative as l4-TARGET, after its copy and synthesis are brought up to date.
L4_DIR      := build/l4
L4_SOURCE   := $(L4_DIR)/src
L4_PATCHES  := $(sort $(wildcard l4/*.patch))
L4_DESIGN   := $(L4_DIR)/design.json
L4_CONFIG   := signoff/thrift_bf_l4.toml
L4_FLOW     := $(abspath $(L4_DIR)/flow)
L4_NETLIST  := $(abspath $(L4_SOURCE))/build/synth/thrift_bf.v
L4_VARS      = CONFIG=$(L4_CONFIG) FLOW_WORK=$(L4_FLOW) FLOW_VARIANT=l4 \
               FLOW_SETTINGS="flow/config.mk flow/config_l4.mk" FLOW_ECO_PASSES="func shift" \
               FLOW_NETLIST=$(L4_NETLIST) EQUIVALENCE_SOURCE=$(L4_SOURCE) \
               CHECK_WORK=$(L4_DIR)/checks CHECK_LAYOUT=$(L4_FLOW)/results/final.def \
               HOLD_GATE_NETLIST=$(L4_NETLIST) VIEWS_DIR=$(abspath $(L4_DIR)/views) \
               SIM_DIR=$(L4_DIR)/sim SCAN_CHAINS=$(L4_FLOW)/results/ihp-sg13g2/thrift_bf/l4/scan_chains.txt \
               SCAN_DEF=$(L4_FLOW)/placed.def PICTURE_FILE=doc/l4_layout.png \
               SIGNOFF_EARLY_OUT=build/signoff/early_l4 CLOCK_LIMITS_slow=CHECK_SRAM_EARLY=1
L4_TARGETS  := floorplan place place-def cts route eco final final-def check-floorplan equivalence-placed \
               scan-shift scan-shift-final check-hold-gate check-hold-gate-final layout-checks \
               check-congestion check-utilization check-clock-tree exceptions-report views check-views \
               picture early signoff-run

# The sign-off's floorplan check reads the routed DEF
L4_SIGNOFF_VARS = $(L4_VARS) CHECK_DEF=$(L4_FLOW)/results/final.def
L4_SIGNOFF_STEPS := signoff-run check-floorplan equivalence-placed scan-shift-final l4-sim-checks \
                    check-hold-gate-final layout-checks views check-views

.PHONY: l4-source l4-synth l4-layout l4-sim-checks l4-ci-checks l4-function-check signoff-l4

l4-source:
	$(call source_copy,$(L4_SOURCE),$(L4_PATCHES),$(L4_DESIGN))

# The copy's synthesis reads LANES from its top module
l4-synth: l4-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(L4_SOURCE) synth
	grep -q 'LANES = 4' $(L4_SOURCE)/build/synth/cell_count.rpt

l4-layout: l4-synth
	$(MAKE) --no-print-directory $(L4_VARS) place-def final-def

# Four-state and reset edge checks of the copy's RTL and netlist
l4-sim-checks:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(L4_SOURCE) xcheck xcheck-rtl reset-edge

l4-function-check: l4-source
	signoff run $(L4_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/function_l4

# The sign-off of the derivative and the own checks on its layout
signoff-l4: l4-layout
	@$(call run_steps,signoff-l4,$(L4_SIGNOFF_STEPS),$(L4_SIGNOFF_VARS))

# The copy's four-state, reset edge and equivalence checks before layout,
# and the hold gate's structure in its netlist
l4-ci-checks: l4-synth
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(L4_SOURCE) xcheck-rtl xcheck reset-edge equivalence
	$(MAKE) --no-print-directory $(L4_VARS) check-hold-gate

$(addprefix l4-,$(L4_TARGETS)): l4-%: l4-synth
	$(MAKE) --no-print-directory $(L4_VARS) $*

# Synthesis, simulation and equivalence of the derivative run in its copy
l4-%:
	@echo "make: $@ is not a target of the derivative; use one of: $(addprefix l4-,$(L4_TARGETS))" >&2; exit 2

# ------------------------------------------------------------------------------
# Release 2.1: metal-only ECO of release 2.0
# ------------------------------------------------------------------------------

# The checkout is release 2.0. The patches of eco/ (RTL, tests, bench) are
# applied to a copy in build/eco/src, which synthesizes and simulates in its
# own build folder. The metal-only stage then builds the change from the
# spare cells of release 2.0's routed database.
ECO_DIR      := build/eco
ECO_SOURCE   := $(ECO_DIR)/src
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_CONFIG   := signoff/thrift_bf_eco.toml
ECO_NETLIST  := $(abspath $(ECO_SOURCE))/build/synth/thrift_bf.v

.PHONY: eco-source eco-synth eco-sim-checks eco-function-check eco-ci-checks

eco-source:
	$(call source_copy,$(ECO_SOURCE),$(ECO_PATCHES),$(ECO_DESIGN))

eco-synth: eco-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) synth

# Four-state and reset edge checks of the copy's RTL and netlist
eco-sim-checks: eco-synth
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) xcheck xcheck-rtl reset-edge

eco-function-check: eco-source
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/function_eco

# The copy's model tests and vectors, four-state, reset edge and equivalence checks
# before layout
eco-ci-checks: eco-synth
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) model-test vectors-check xcheck-rtl xcheck reset-edge equivalence

# The whole sign-off of release 2.1: the ECO's views, its own configuration
# and the project's checks on the ECO's layout and netlist. The simulations
# run in the patched copy, with its bench.
ECO_LAYOUT     := build/eco/flow/results
ECO_CHAINS     := $(abspath $(ECO_LAYOUT))/ihp-sg13g2/thrift_bf/eco/scan_chains.txt
ECO_FINAL_V    := $(abspath $(ECO_LAYOUT))/final.v
ECO_CHECK_VARS  = CHECK_WORK=$(ECO_DIR)/checks CHECK_LAYOUT=$(ECO_LAYOUT)/final.def \
                  CHECK_DEF=$(ECO_LAYOUT)/final.def CHECK_CHAINS_FILE=$(ECO_CHAINS) \
                  HOLD_GATE_NETLIST=$(ECO_LAYOUT)/final.v SCAN_DEF=$(ECO_LAYOUT)/final.def \
                  SCAN_CHAINS=$(ECO_CHAINS) SIM_DIR=$(ECO_DIR)/sim VIEWS_FROM=eco \
                  VIEWS_DIR=$(abspath $(ECO_DIR)/views) VIEWS_REFERENCE=signoff/reference/release_2_0 \
                  POWER_RUN=build/signoff/thrift_bf_eco POWER_NETLIST=$(ECO_LAYOUT)/final.v \
                  VIEWS_LEF_EQUAL=1 PICTURE_FILE=doc/layout.png
ECO_SIGNOFF_STEPS := views signoff-run-eco check-floorplan equivalence-eco scan-shift eco-sim-final \
                     check-hold-gate layout-checks check-views views-compare power-window-eco power-report

.PHONY: signoff-run-eco equivalence-eco eco-sim-final eco-power-window power-window-eco eco-picture

signoff: synth place-def final-def eco-synth eco-layout
	@$(call run_steps,signoff,$(ECO_SIGNOFF_STEPS),$(ECO_CHECK_VARS))

signoff-run-eco:
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_J) $(SIGNOFF_FLAGS)

# The routed netlist of the ECO, with its scan chains, against the patched RTL
ECO_NETLIST_FINAL := $(abspath $(ECO_DIR))/flow/final_netlist.v

equivalence-eco:
	NETLIST_DEF=$(ECO_LAYOUT)/final.def NETLIST_LEFS="$(FLOW_LEFS)" NETLIST_OUT=$(ECO_NETLIST_FINAL) \
	  openroad -no_init -exit -threads 4 tests/scan/stitched_netlist.tcl > $(ECO_DIR)/flow/final_netlist.log 2>&1
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) equivalence NETLIST=$(ECO_NETLIST_FINAL)

# Four-state checks of the copy's RTL and of the ECO's routed netlist, and
# the reset edge check of the copy's RTL
eco-sim-final:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) xcheck-rtl reset-edge
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) xcheck XCHECK_NETLIST=$(ECO_FINAL_V)

# The README's picture of release 2.1, with the spares that the ECO used and
# the nets that it routed again marked
eco-picture:
	@mkdir -p $(ECO_DIR)/checks
	@cells=$$(sed -n 's/^ECO:   \(spare_[a-z0-9_]*\) .*/\1/p' $(ECO_DIR)/flow/eco.log | sort -u); \
	nets=$$(cat $(ECO_LAYOUT)/ihp-sg13g2/thrift_bf/eco/eco_changed_nets.txt); \
	PICTURE_DEF=$(ECO_LAYOUT)/final.def PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_OUT=doc/layout.png \
	  PICTURE_MARK="$$cells" PICTURE_NETS="$$nets" klayout -b -r scripts/eco_picture.py \
	  > $(ECO_DIR)/checks/picture.log 2>&1; status=$$?; cat $(ECO_DIR)/checks/picture.log; exit $$status

# STALL set by beam_tready backpressure at the nominal stave rate, on the
# copy's RTL at clk 8.51 ns and 6.667 ns. The bench is a file of its own,
# outside the design's bench.
.PHONY: eco-stall-rate
eco-stall-rate: eco-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) stall-rate STALL_RATE_PERIOD=8.51
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) stall-rate STALL_RATE_PERIOD=6.667

# The workload's frames against the power window in the copy's RTL, and on
# the ECO's routed netlist
eco-power-window: eco-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) power-window \
	  POWER_WINDOW_CONFIG=$(abspath $(ECO_CONFIG))

power-window-eco:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(ECO_SOURCE) power-window \
	  POWER_WINDOW_NETLIST=$(ECO_FINAL_V) POWER_WINDOW_CONFIG=$(abspath $(ECO_CONFIG))

# ------------------------------------------------------------------------------
# Speed grade thrift_bf_g150
# ------------------------------------------------------------------------------

# The grade is release 2.1 at 150 MHz: a copy of the checkout with the
# patches of eco/, over which the files of g150/ are laid (its design
# description at clk 6.667 ns and its constraints). The copy synthesizes and
# simulates in its own build folder, and its layout runs the flow scripts of
# the checkout in the flow variant g150 with its own build root. The layout
# and check targets listed in G150_TARGETS run as g150-TARGET.
G150_DIR      := build/g150
G150_SOURCE   := $(G150_DIR)/src
G150_DESIGN   := $(G150_DIR)/design.json
G150_CONFIG   := signoff/thrift_bf_g150.toml
G150_FLOW     := $(abspath $(G150_DIR)/flow)
G150_NETLIST  := $(abspath $(G150_SOURCE))/build/synth/thrift_bf.v
G150_SDC      := $(abspath $(G150_SOURCE))/constraints
G150_VARS      = CONFIG=$(G150_CONFIG) FLOW_WORK=$(G150_FLOW) FLOW_VARIANT=g150 \
                 FLOW_SETTINGS="flow/config.mk flow/config_g150.mk" \
                 FLOW_LEVEL_HOOKS="flow/place_spares.tcl flow/eco_spares.tcl flow/pins_kept.tcl flow/place_advance.tcl $(wildcard g150/constraints/*.sdc)" \
                 FLOW_CTS_HOOKS="flow/cts_repair.tcl flow/cts_advance.tcl flow/cts_leaves.tcl" \
                 FLOW_ECO_EXTRA="$(wildcard $(G150_SDC)/*.sdc)" FLOW_ECO_PASSES="skew func shift" \
                 FLOW_NETLIST=$(G150_NETLIST) FLOW_SDC=$(G150_SDC)/thrift_bf_flow.sdc \
                 EQUIVALENCE_SOURCE=$(G150_SOURCE) CHECK_WORK=$(G150_DIR)/checks \
                 CHECK_LAYOUT=$(G150_FLOW)/results/final.def CHECK_FUNC_SDC=$(G150_SDC)/thrift_bf_func.sdc \
                 HOLD_GATE_NETLIST=$(G150_NETLIST) SIM_DIR=$(G150_DIR)/sim \
                 SCAN_CHAINS=$(G150_FLOW)/results/ihp-sg13g2/thrift_bf/g150/scan_chains.txt \
                 SCAN_DEF=$(G150_FLOW)/placed.def SIGNOFF_EARLY_OUT=build/signoff/early_g150
G150_TARGETS  := floorplan place place-def cts cts-def route eco final final-def check-floorplan equivalence-placed \
                 scan-shift check-hold-gate check-clock-tree early

.PHONY: g150-source g150-synth g150-function-check g150-bench-check g150-power-window g150-layout \
        g150-timing-groups

# The faults of release 2.1 name files of its copy: the grade plants them in
# its own copy, whose register port is release 2.1's.
G150_FAULTS := $(G150_DIR)/faults

g150-source:
	$(call source_copy,$(G150_SOURCE),$(ECO_PATCHES),$(G150_DESIGN),g150)
	mkdir -p $(G150_FAULTS)
	for patch in eco/faults/*.patch; do \
	  sed 's|build/eco/src/|build/g150/src/|g' $$patch > $(G150_FAULTS)/$$(basename $$patch); \
	done

g150-synth: g150-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) synth SYNTH_MARGINS=tools/synth_g150.tcl
	grep -q -- '-period 6.667' $(G150_SOURCE)/constraints/thrift_bf_clocks.sdc

# The bench of release 2.1 on its RTL at clk 6.667 ns
g150-bench-check: g150-source
	signoff run $(G150_CONFIG) --only lock,design,bench -j $(SIGNOFF_J) --out build/signoff/bench_g150

# The workload's frames at 6.667 ns against the grade's power window
g150-power-window: g150-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) power-window \
	  POWER_WINDOW_PLUSARGS=+period_ns=6.667 POWER_WINDOW_CONFIG=$(abspath $(G150_CONFIG))

g150-function-check: g150-source
	signoff run $(G150_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/function_g150

# Placement and the clock tree with the SRAM clock advance, of the unchanged
# RTL of release 2.1. The pins come from release 2.1's final DEF.
G150_RESULTS := $(G150_FLOW)/results/ihp-sg13g2/thrift_bf/g150

g150-layout: synth final-def eco-synth eco-layout g150-synth
	$(MAKE) --no-print-directory $(G150_VARS) place-def cts-def

# Worst slack by path group at placement (ideal clocks) and after the clock
# tree (propagated clocks), one corner and mode in each session. The gate is
# the specification's for the first routing. G150_GROUP_STAGES=route reads
# the routed layout with extracted parasitics.
G150_GATE_NS := 0.40

G150_GROUP_STAGES ?= place cts

g150-timing-groups:
	@mkdir -p $(G150_DIR)/checks
	@for stage in $(G150_GROUP_STAGES); do \
	  case $$stage in place) def=$(G150_RESULTS)/3_place.odb.def;; cts) def=$(G150_RESULTS)/4_cts.odb.def;; \
	    *) def=$(G150_LAYOUT)/final.def;; esac; \
	  for corner in slow fast; do \
	    libs="$(CHECK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_LIBS_fast)"; \
	    for mode in func shift; do \
	      CHECK_DEF=$$def CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$$libs" CHECK_CORNER=$$corner \
	      CHECK_SDC=$(G150_SDC)/thrift_bf_$$mode.sdc CHECK_MODE=$$mode CHECK_STAGE=$$stage \
	      CHECK_RC_TCL=$(CHECK_PLATFORM)/setRC.tcl CHECK_RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules \
	      CHECK_GATE_NS=$$( [ $$corner = slow ] && echo $(G150_GATE_NS) ) \
	        openroad -no_init -exit -threads 2 scripts/report_path_groups.tcl \
	        > $(G150_DIR)/checks/groups_$${stage}_$${corner}_$$mode.log 2>&1 & \
	    done; \
	  done; \
	done; wait
	@failed=0; for log in $(G150_DIR)/checks/groups_*.log; do \
	  echo "--- $$(basename $$log .log)"; grep -E '^(PASS|FAIL|INFO) ' $$log | grep -v ' inputs '; \
	  grep -q '^report_path_groups: PASS' $$log || { tail -3 $$log; failed=$$((failed + 1)); }; \
	done; test $$failed -eq 0

$(addprefix g150-,$(G150_TARGETS)): g150-%: g150-synth
	$(MAKE) --no-print-directory $(G150_VARS) $*

# The whole sign-off of the grade: its layout, the sign-off command, then the
# project's checks on the routed layout and netlist. The frozen check reads
# release 2.1's final DEF, so releases 2.0 and 2.1 are built first. The
# simulations run in the grade's copy at clk 6.667 ns, with its bench.
G150_LAYOUT     := $(G150_FLOW)/results
G150_FINAL_V    := $(G150_LAYOUT)/final.v
G150_CHECK_VARS  = $(G150_VARS) CHECK_LAYOUT=$(G150_LAYOUT)/final.def CHECK_DEF=$(G150_LAYOUT)/final.def \
                   CHECK_CHAINS_FILE=$(G150_RESULTS)/scan_chains.txt HOLD_GATE_NETLIST=$(G150_FINAL_V) \
                   SCAN_DEF=$(G150_LAYOUT)/final.def CHECK_SDC_DIR=$(G150_SDC) VIEWS_SDC_DIR=$(G150_SDC) \
                   VIEWS_DIR=$(abspath $(G150_DIR)/views) VIEWS_REFERENCE=signoff/reference/release_2_0 \
                   POWER_RUN=build/signoff/thrift_bf_g150 POWER_NETLIST=$(G150_FINAL_V) \
                   PICTURE_FILE=doc/g150_layout.png
G150_SIGNOFF_STEPS := views signoff-run check-floorplan equivalence-placed scan-shift g150-sim-final \
                      check-hold-gate layout-checks check-views views-compare g150-power-window-final power-report \
                      g150-port-coupling

.PHONY: signoff-g150 g150-sim-final g150-power-window-final g150-stall-rate g150-port-coupling

signoff-g150: synth place-def final-def eco-synth eco-layout g150-synth
	$(MAKE) --no-print-directory $(G150_VARS) final-def
	@$(call run_steps,signoff-g150,$(G150_SIGNOFF_STEPS),$(G150_CHECK_VARS))

# The README's picture of the grade, with the lanes and the SRAM clock
# branches marked
.PHONY: g150-picture
g150-picture:
	@mkdir -p $(G150_DIR)/checks
	@nets=$$(grep -oE '^ *- sram_clock_(trunk_[0-9]+|branch_[0-9]+|trim_[0-9]+_[0-9]+_out) ' $(G150_LAYOUT)/final.def | \
	  awk '{print $$2}' | sort -u); \
	PICTURE_DEF=$(G150_LAYOUT)/final.def PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_OUT=doc/g150_layout.png \
	  PICTURE_MARK="g_lane* sram_clock_*" PICTURE_PATTERNS=1 PICTURE_MARK_LABEL="lanes, SRAM branches" \
	  PICTURE_NETS="$$nets" PICTURE_NETS_LABEL="branch nets" klayout -b -r scripts/eco_picture.py \
	  > $(G150_DIR)/checks/picture.log 2>&1; status=$$?; cat $(G150_DIR)/checks/picture.log; exit $$status

# One step of the grade's sign-off on the standing layout, such as
# g150-step-views
g150-step-%:
	$(MAKE) --no-print-directory $(G150_CHECK_VARS) $*

# Four-state checks of the copy's RTL and of the routed netlist, the reset
# edge check and the STALL bench at the nominal stave rate, all at 6.667 ns
g150-sim-final:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) xcheck-rtl reset-edge SIM_PERIOD=6.667
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) xcheck XCHECK_NETLIST=$(G150_FINAL_V) \
	  SIM_PERIOD=6.667
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) stall-rate STALL_RATE_PERIOD=6.667

# Coupling capacitance on the port nets, from the sign-off's extraction at
# the slow corner
g150-port-coupling:
	@mkdir -p $(G150_DIR)/checks
	@python3 scripts/port_coupling.py build/signoff/thrift_bf_g150/parasitics/slow_1p08V_125C.spef \
	  > $(G150_DIR)/checks/port_coupling.txt; status=$$?; \
	  sed -n '/^Largest/,$$p' $(G150_DIR)/checks/port_coupling.txt; exit $$status

g150-power-window-final:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) power-window \
	  POWER_WINDOW_NETLIST=$(G150_FINAL_V) POWER_WINDOW_PLUSARGS=+period_ns=6.667 \
	  POWER_WINDOW_CONFIG=$(abspath $(G150_CONFIG)) POWER_WINDOW_RUN=$(abspath $(G150_DIR))/sim/power_window_final

# The STALL bench on the grade's RTL
g150-stall-rate: g150-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) stall-rate STALL_RATE_PERIOD=6.667

# The grade's netlist against its RTL, and the four-state and reset edge
# checks of its RTL at 6.667 ns
.PHONY: g150-ci-checks
g150-ci-checks: g150-synth
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) equivalence
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(G150_SOURCE) xcheck-rtl xcheck reset-edge SIM_PERIOD=6.667

# ------------------------------------------------------------------------------
# Deep-history derivative thrift_bf_h64
# ------------------------------------------------------------------------------

H64_DIR      := build/h64
H64_SOURCE   := $(H64_DIR)/src
H64_PATCHES  := $(sort $(wildcard h64/*.patch))
H64_DESIGN   := $(H64_DIR)/design.json
H64_CONFIG   := signoff/thrift_bf_h64.toml
H64_SRAM     := RM_IHPSG13_1P_1024x16_c2_bm_bist

# Sources, synthesis and function

# The derivative is release 2.1 with 64 samples of history: a copy of the
# checkout with the patches of eco/ and then those of h64/, which
# synthesizes and simulates in its own build folder. The faults of h64/faults
# name files of that copy.
.PHONY: h64-source h64-synth h64-bench-check h64-function-check h64-ci-checks h64-stall-rate h64-power-window

h64-source:
	$(call source_copy,$(H64_SOURCE),$(ECO_PATCHES) $(H64_PATCHES),$(H64_DESIGN))

# The copy's synthesis takes the SRAM macro from its design description
h64-synth: h64-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) synth
	grep -q '$(H64_SRAM)' $(H64_SOURCE)/build/synth/thrift_bf.v

h64-bench-check: h64-source
	signoff run $(H64_CONFIG) --only lock,design,bench -j $(SIGNOFF_J) --out build/signoff/bench_h64

h64-function-check: h64-source
	signoff run $(H64_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_J) --out build/signoff/function_h64

# The copy's netlist against its RTL, and the four-state and reset edge
# checks of its RTL and netlist
h64-ci-checks: h64-synth
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) equivalence
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) xcheck-rtl xcheck reset-edge

# The STALL bench at the derivative's nominal stave rate, one set per 1,175
# cycles, which it takes from CONFIG.HISTORY
h64-stall-rate: h64-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) stall-rate STALL_RATE_PERIOD=8.51

# The workload's frames against the derivative's power window, on its RTL
h64-power-window: h64-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) power-window \
	  POWER_WINDOW_CONFIG=$(abspath $(H64_CONFIG))

# Layout and checks

# The derivative's layout runs the flow scripts of the checkout in the flow
# variant h64, with its own settings (the 1024x16 SRAM and an outline sized
# for it), the copy's netlist and constraints, and its own build root. The
# layout and check targets listed in H64_TARGETS run as h64-TARGET after the
# copy's synthesis. h64-step-TARGET runs one of them on the standing netlist
# and layout. The checks read the routed layout, or the one that H64_LAYOUT
# names (such as the placed DEF).
H64_FLOW      := $(abspath $(H64_DIR)/flow)
H64_LAYOUT    ?= $(H64_FLOW)/results/final.def
H64_NETLIST   := $(abspath $(H64_SOURCE))/build/synth/thrift_bf.v
H64_SDC       := $(abspath $(H64_SOURCE))/constraints
H64_RESULTS   := $(H64_FLOW)/results/ihp-sg13g2/thrift_bf/h64
H64_CHECKS    := $(H64_FLOW)/checks
H64_SETTINGS  := flow/config.mk flow/config_h64.mk
H64_VARS       = CONFIG=$(H64_CONFIG) FLOW_WORK=$(H64_FLOW) FLOW_VARIANT=h64 FLOW_THREADS=4 \
                 FLOW_SETTINGS="$(H64_SETTINGS)" \
                 FLOW_LEVEL_HOOKS="flow/place_spares.tcl flow/eco_spares.tcl $(wildcard $(H64_SDC)/*.sdc)" \
                 FLOW_CTS_HOOKS="flow/cts_repair.tcl flow/cts_advance.tcl flow/cts_leaves.tcl" \
                 FLOW_ECO_EXTRA="$(wildcard $(H64_SDC)/*.sdc)" FLOW_ECO_PASSES="func shift" \
                 FLOW_NETLIST=$(H64_NETLIST) FLOW_SDC=$(H64_SDC)/thrift_bf_flow.sdc \
                 EQUIVALENCE_SOURCE=$(H64_SOURCE) CHECK_WORK=$(H64_CHECKS) \
                 CHECK_LAYOUT=$(H64_LAYOUT) CHECK_FUNC_SDC=$(H64_SDC)/thrift_bf_func.sdc \
                 CHECK_SDC_DIR=$(H64_SDC) HOLD_GATE_NETLIST=$(H64_NETLIST) SIM_DIR=$(H64_DIR)/sim \
                 SCAN_CHAINS=$(H64_RESULTS)/scan_chains.txt SCAN_DEF=$(H64_FLOW)/placed.def \
                 SIGNOFF_EARLY_OUT=build/signoff/early_h64 PICTURE_FILE=doc/h64_layout.png SIM_MACRO=$(H64_SRAM)
H64_TARGETS   := floorplan place place-def cts cts-def route eco final final-def check-floorplan \
                 equivalence-placed scan-shift check-hold-gate check-congestion check-utilization \
                 check-clock-tree exceptions-report early

.PHONY: h64-timing-groups

$(addprefix h64-,$(H64_TARGETS)): h64-%: h64-synth
	$(MAKE) --no-print-directory $(H64_VARS) $*

# One target on the standing netlist and layout, such as h64-step-place-def
h64-step-%:
	$(MAKE) --no-print-directory $(H64_VARS) $*

# Worst slack by path group, one corner and mode in each session: placed
# (ideal clocks), after the clock tree (propagated clocks) or routed
# (extracted), as H64_GROUP_STAGES lists. At the slow corner every group but
# the SRAM read must keep the gate at placement, and the SRAM read must keep
# 0 after the tree.
H64_GATE_NS      := 0.40
H64_GROUP_STAGES ?= place

# The LEFs and Liberty files follow the derivative's SRAM.
h64-timing-groups: FLOW_SETTINGS = $(H64_SETTINGS)
h64-timing-groups:
	@mkdir -p $(H64_CHECKS)
	@for stage in $(H64_GROUP_STAGES); do \
	  case $$stage in place) def=$(H64_RESULTS)/3_place.odb.def;; cts) def=$(H64_RESULTS)/4_cts.odb.def;; \
	    *) def=$(H64_FLOW)/results/final.def;; esac; \
	  for corner in slow fast; do \
	    libs="$(CHECK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_LIBS_fast)"; \
	    for mode in func shift; do \
	      CHECK_DEF=$$def CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$$libs" CHECK_CORNER=$$corner \
	      CHECK_SDC=$(H64_SDC)/thrift_bf_$$mode.sdc CHECK_MODE=$$mode CHECK_STAGE=$$stage \
	      CHECK_RC_TCL=$(CHECK_PLATFORM)/setRC.tcl CHECK_RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules \
	      CHECK_GATE_NS=$$( [ $$corner = slow ] && echo $(H64_GATE_NS) ) \
	        openroad -no_init -exit -threads 2 scripts/report_path_groups.tcl \
	        > $(H64_CHECKS)/groups_$${stage}_$${corner}_$$mode.log 2>&1 & \
	    done; \
	  done; \
	done; wait
	@failed=0; for stage in $(H64_GROUP_STAGES); do \
	  for log in $(H64_CHECKS)/groups_$${stage}_*.log; do \
	    echo "--- $$(basename $$log .log)"; grep -E '^(PASS|FAIL|INFO) ' $$log | grep -v ' inputs '; \
	    grep -q '^report_path_groups: PASS' $$log || { tail -3 $$log; failed=$$((failed + 1)); }; \
	  done; \
	done; test $$failed -eq 0

# The whole sign-off of the derivative: its layout, the sign-off command, then
# the project's checks on the routed layout and netlist. The simulations run
# in the derivative's copy, with its bench. Its LEF has an outline of its
# own, so no earlier release's views are its reference.
H64_FINAL_V      := $(H64_FLOW)/results/final.v
H64_CHECK_VARS    = $(H64_VARS) CHECK_LAYOUT=$(H64_FLOW)/results/final.def CHECK_DEF=$(H64_FLOW)/results/final.def \
                    CHECK_CHAINS_FILE=$(H64_RESULTS)/scan_chains.txt HOLD_GATE_NETLIST=$(H64_FINAL_V) \
                    SCAN_DEF=$(H64_FLOW)/results/final.def VIEWS_SDC_DIR=$(H64_SDC) \
                    VIEWS_DIR=$(abspath $(H64_DIR)/views) POWER_RUN=build/signoff/thrift_bf_h64 \
                    POWER_NETLIST=$(H64_FINAL_V)
H64_SIGNOFF_STEPS := views signoff-run check-floorplan equivalence-placed scan-shift h64-sim-final \
                     check-hold-gate layout-checks check-views h64-power-window-final power-report \
                     h64-port-coupling

.PHONY: signoff-h64 h64-sim-final h64-power-window-final h64-port-coupling h64-picture

signoff-h64: h64-synth
	$(MAKE) --no-print-directory $(H64_VARS) final-def
	@$(call run_steps,signoff-h64,$(H64_SIGNOFF_STEPS),$(H64_CHECK_VARS))

# One step of the derivative's sign-off on the standing layout, such as
# h64-signoff-step-views
h64-signoff-step-%:
	$(MAKE) --no-print-directory $(H64_CHECK_VARS) $*

# Four-state checks of the copy's RTL and of the routed netlist, the reset
# edge check and the STALL bench at one set per 1,175 cycles
h64-sim-final:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) xcheck-rtl reset-edge
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) xcheck XCHECK_NETLIST=$(H64_FINAL_V)
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) stall-rate STALL_RATE_PERIOD=8.51

h64-power-window-final:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(H64_SOURCE) power-window \
	  POWER_WINDOW_NETLIST=$(H64_FINAL_V) POWER_WINDOW_CONFIG=$(abspath $(H64_CONFIG)) \
	  POWER_WINDOW_RUN=$(abspath $(H64_DIR))/sim/power_window_final

# Coupling capacitance on the port nets, from the sign-off's extraction at
# the slow corner
h64-port-coupling:
	@mkdir -p $(H64_CHECKS)
	@python3 scripts/port_coupling.py build/signoff/thrift_bf_h64/parasitics/slow_1p08V_125C.spef \
	  > $(H64_CHECKS)/port_coupling.txt; status=$$?; \
	  sed -n '/^Largest/,$$p' $(H64_CHECKS)/port_coupling.txt; exit $$status

# The README's picture of the derivative, with the lanes, the bank output
# registers and the SRAM clock branches marked
h64-picture: FLOW_SETTINGS = $(H64_SETTINGS)
h64-picture:
	@mkdir -p $(H64_CHECKS)
	@nets=$$(grep -oE '^ *- sram_clock_(trunk_[0-9]+|branch_[0-9]+|trim_[0-9]+_[0-9]+_out) ' \
	  $(H64_FLOW)/results/final.def | awk '{print $$2}' | sort -u); \
	PICTURE_DEF=$(H64_FLOW)/results/final.def PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_OUT=doc/h64_layout.png \
	  PICTURE_MARK="g_lane* g_bank*read_data*" PICTURE_PATTERNS=1 PICTURE_MARK_LABEL="lanes, bank registers" \
	  PICTURE_NETS="$$nets" PICTURE_NETS_LABEL="SRAM branch nets" \
	  klayout -b -r scripts/eco_picture.py > $(H64_CHECKS)/picture.log 2>&1; status=$$?; \
	  cat $(H64_CHECKS)/picture.log; exit $$status

# ------------------------------------------------------------------------------
# Compact derivative thrift_bf_u65
# ------------------------------------------------------------------------------

U65_DIR      := build/u65
U65_SOURCE   := $(U65_DIR)/src
U65_DESIGN   := $(U65_DIR)/design.json
U65_CONFIG   := signoff/thrift_bf_u65.toml
U65_FAULTS   := $(U65_DIR)/faults

# Sources and synthesis

# The derivative is release 2.1 in a smaller outline: a copy of the checkout
# with the patches of eco/, byte for byte release 2.1's copy, with a design
# description and build folder of its own. Release 2.1's faults are written
# with the copy's paths.
.PHONY: u65-source u65-synth u65-netlist-check

u65-source:
	$(call source_copy,$(U65_SOURCE),$(ECO_PATCHES),$(U65_DESIGN))
	mkdir -p $(U65_FAULTS)
	for patch in eco/faults/*.patch; do \
	  sed 's|build/eco/src/|build/u65/src/|g' $$patch > $(U65_FAULTS)/$$(basename $$patch); \
	done

u65-synth: u65-source
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(U65_SOURCE) synth

# The copy's netlist must be release 2.1's synthesized netlist byte for byte,
# whose md5 is given here so that the check needs no build of release 2.1;
# where that build stands, the two files are compared as well.
ECO_NETLIST_MD5 := 57fee36b49625429de1fa98f35328bbc

u65-netlist-check: u65-synth
	@test "$$(md5sum < $(U65_SOURCE)/build/synth/thrift_bf.v | cut -c1-32)" = "$(ECO_NETLIST_MD5)" || \
	  { echo "u65-netlist-check: FAIL, the netlist is not release 2.1's (md5 $(ECO_NETLIST_MD5))"; exit 1; }
	@if [ -s $(ECO_NETLIST) ]; then cmp $(U65_SOURCE)/build/synth/thrift_bf.v $(ECO_NETLIST) || \
	  { echo "u65-netlist-check: FAIL, the netlist differs from $(ECO_NETLIST)"; exit 1; }; fi
	@echo "u65-netlist-check: PASS, the netlist is release 2.1's (md5 $(ECO_NETLIST_MD5))"

# Layout and checks

# The derivative's layout runs the flow scripts of the checkout in the flow
# variant u65, with its own settings (the outline rule at 65%, its density),
# the copy's netlist and constraints, and its own build root. The layout and
# check targets listed in U65_TARGETS run as u65-TARGET after the copy's
# synthesis, and u65-step-TARGET runs one of them on the standing netlist and
# layout. The checks read the routed layout, or the one that U65_LAYOUT
# names (such as the placed DEF).
U65_FLOW      := $(abspath $(U65_DIR)/flow)
U65_LAYOUT    ?= $(U65_FLOW)/results/final.def
U65_NETLIST   := $(abspath $(U65_SOURCE))/build/synth/thrift_bf.v
U65_SDC       := $(abspath $(U65_SOURCE))/constraints
U65_RESULTS   := $(U65_FLOW)/results/ihp-sg13g2/thrift_bf/u65
U65_CHECKS    := $(U65_FLOW)/checks
U65_SETTINGS  := flow/config.mk flow/config_u65.mk
U65_UTILIZATION_LIMIT := 66.9
U65_VARS       = CONFIG=$(U65_CONFIG) FLOW_WORK=$(U65_FLOW) FLOW_VARIANT=u65 FLOW_THREADS=4 \
                 FLOW_SETTINGS="$(U65_SETTINGS)" \
                 FLOW_LEVEL_HOOKS="flow/place_spares.tcl flow/eco_spares.tcl $(wildcard $(U65_SDC)/*.sdc)" \
                 FLOW_CTS_HOOKS="flow/cts_repair.tcl flow/cts_advance.tcl flow/cts_leaves.tcl" \
                 FLOW_ECO_EXTRA="$(wildcard $(U65_SDC)/*.sdc)" \
                 FLOW_ECO_PASSES="skew func shift" \
                 FLOW_NETLIST=$(U65_NETLIST) FLOW_SDC=$(U65_SDC)/thrift_bf_flow.sdc \
                 EQUIVALENCE_SOURCE=$(U65_SOURCE) CHECK_WORK=$(U65_CHECKS) \
                 CHECK_LAYOUT=$(U65_LAYOUT) CHECK_FUNC_SDC=$(U65_SDC)/thrift_bf_func.sdc \
                 CHECK_SDC_DIR=$(U65_SDC) HOLD_GATE_NETLIST=$(U65_NETLIST) SIM_DIR=$(U65_DIR)/sim \
                 SCAN_CHAINS=$(U65_RESULTS)/scan_chains.txt SCAN_DEF=$(U65_FLOW)/placed.def \
                 UTILIZATION_LIMIT=$(U65_UTILIZATION_LIMIT) UTILIZATION_SIZING=65 SIGNOFF_EARLY_OUT=build/signoff/early_u65 \
                 PICTURE_FILE=doc/u65_layout.png
U65_TARGETS   := floorplan place place-def cts cts-def global-route global-route-def route eco final final-def check-floorplan \
                 equivalence-placed scan-shift check-hold-gate check-congestion check-utilization \
                 check-clock-tree exceptions-report early

.PHONY: u65-timing-groups u65-floorplan-rule-check

$(addprefix u65-,$(U65_TARGETS)): u65-%: u65-synth
	$(MAKE) --no-print-directory $(U65_VARS) $*

# One target on the standing netlist and layout, such as u65-step-place-def
u65-step-%:
	$(MAKE) --no-print-directory $(U65_VARS) $*

# Worst slack by path group, one corner and mode in each session: placed
# (ideal clocks), after the clock tree (propagated clocks) or routed
# (extracted), as U65_GROUP_STAGES lists. At the slow corner every group must
# keep the gate at placement.
U65_GATE_NS      := 0.40
U65_GROUP_STAGES ?= place

u65-timing-groups:
	@mkdir -p $(U65_CHECKS)
	@for stage in $(U65_GROUP_STAGES); do \
	  case $$stage in place) def=$(U65_RESULTS)/3_place.odb.def;; cts) def=$(U65_RESULTS)/4_cts.odb.def;; \
	    *) def=$(U65_FLOW)/results/final.def;; esac; \
	  for corner in slow fast; do \
	    libs="$(CHECK_LIBS_slow)"; [ $$corner = fast ] && libs="$(CHECK_LIBS_fast)"; \
	    for mode in func shift; do \
	      CHECK_DEF=$$def CHECK_LEFS="$(FLOW_LEFS)" CHECK_LIBS="$$libs" CHECK_CORNER=$$corner \
	      CHECK_SDC=$(U65_SDC)/thrift_bf_$$mode.sdc CHECK_MODE=$$mode CHECK_STAGE=$$stage \
	      CHECK_RC_TCL=$(CHECK_PLATFORM)/setRC.tcl CHECK_RCX_RULES=$(CHECK_PLATFORM)/rcx_patterns.rules \
	      CHECK_GATE_NS=$$( [ $$corner = slow ] && echo $(U65_GATE_NS) ) \
	        openroad -no_init -exit -threads 2 scripts/report_path_groups.tcl \
	        > $(U65_CHECKS)/groups_$${stage}_$${corner}_$$mode.log 2>&1 & \
	    done; \
	  done; \
	done; wait
	@failed=0; for stage in $(U65_GROUP_STAGES); do \
	  for log in $(U65_CHECKS)/groups_$${stage}_*.log; do \
	    echo "--- $$(basename $$log .log)"; grep -E '^(PASS|FAIL|INFO) ' $$log | grep -v ' inputs '; \
	    grep -q '^report_path_groups: PASS' $$log || { tail -3 $$log; failed=$$((failed + 1)); }; \
	  done; \
	done; test $$failed -eq 0

# The floorplan check on the derivative's placed outline with release 2.1's
# rule (46%, one point, 56%) must fail: it shows that the check reads the
# level's own rule.
u65-floorplan-rule-check:
	@mkdir -p $(U65_CHECKS)/rule
	@$(MAKE) --no-print-directory $(U65_VARS) FLOW_SETTINGS=flow/config.mk FLOW_WORK=$(U65_CHECKS)/rule \
	  CHECK_DEF=$(U65_FLOW)/placed.def CHECK_NETLIST_FILE=$(U65_RESULTS)/1_2_yosys.v \
	  CHECK_CHAINS_FILE=$(U65_RESULTS)/scan_chains.txt check-floorplan > $(U65_CHECKS)/rule_check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL)  (outline_rule|utilization)' $(U65_CHECKS)/rule_check.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  utilization' $(U65_CHECKS)/rule_check.log; then \
	    echo "u65-floorplan-rule-check: PASS, release 2.1's rule fails the derivative's outline"; \
	  else \
	    echo "u65-floorplan-rule-check: FAIL, release 2.1's rule did not fail the derivative's outline"; exit 1; \
	  fi

# The whole sign-off of the derivative: its layout, the sign-off command, then
# the project's checks on the routed layout and netlist. The frozen check
# reads release 2.1's final DEF, so releases 2.0 and 2.1 are built first. The
# simulations run in the derivative's copy, with release 2.1's bench.
U65_FINAL_V       := $(U65_FLOW)/results/final.v
U65_FINAL_NETLIST := $(U65_FLOW)/final_netlist.v
U65_CHECK_VARS     = $(U65_VARS) CHECK_LAYOUT=$(U65_FLOW)/results/final.def CHECK_DEF=$(U65_FLOW)/results/final.def \
                     CHECK_CHAINS_FILE=$(U65_RESULTS)/scan_chains.txt HOLD_GATE_NETLIST=$(U65_FINAL_V) \
                     SCAN_DEF=$(U65_FLOW)/results/final.def VIEWS_SDC_DIR=$(U65_SDC) \
                     VIEWS_DIR=$(abspath $(U65_DIR)/views) POWER_RUN=build/signoff/thrift_bf_u65 \
                     POWER_NETLIST=$(U65_FINAL_V)
U65_SIGNOFF_STEPS := views signoff-run check-floorplan u65-equivalence-final scan-shift u65-sim-final \
                     check-hold-gate layout-checks check-views u65-views-compare u65-power-window-final \
                     power-report u65-port-coupling

.PHONY: signoff-u65 u65-equivalence-final u65-sim-final u65-power-window-final u65-port-coupling u65-picture \
        u65-ci-checks u65-views-compare

signoff-u65: synth place-def final-def eco-synth eco-layout u65-synth
	$(MAKE) --no-print-directory $(U65_VARS) final-def
	@$(call run_steps,signoff-u65,$(U65_SIGNOFF_STEPS),$(U65_CHECK_VARS))

# One step of the derivative's sign-off on the standing layout, such as
# u65-signoff-step-views
u65-signoff-step-%:
	$(MAKE) --no-print-directory $(U65_CHECK_VARS) $*

# The routed netlist, with its scan chains, against the copy's RTL
u65-equivalence-final:
	NETLIST_DEF=$(U65_FLOW)/results/final.def NETLIST_LEFS="$(FLOW_LEFS)" NETLIST_OUT=$(U65_FINAL_NETLIST) \
	  openroad -no_init -exit -threads 4 tests/scan/stitched_netlist.tcl > $(U65_FLOW)/final_netlist.log 2>&1
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(U65_SOURCE) equivalence NETLIST=$(U65_FINAL_NETLIST)

# Four-state checks of the copy's RTL and of the routed netlist, the reset
# edge check and the STALL bench at the nominal stave rate
u65-sim-final:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(U65_SOURCE) xcheck-rtl reset-edge
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(U65_SOURCE) xcheck XCHECK_NETLIST=$(U65_FINAL_V)
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(U65_SOURCE) stall-rate STALL_RATE_PERIOD=8.51

# The workload's frames against the power window, on the routed netlist
u65-power-window-final:
	env -u MAKEFLAGS $(MAKE) --no-print-directory -C $(U65_SOURCE) power-window \
	  POWER_WINDOW_NETLIST=$(U65_FINAL_V) POWER_WINDOW_CONFIG=$(abspath $(U65_CONFIG)) \
	  POWER_WINDOW_RUN=$(abspath $(U65_DIR))/sim/power_window_final

# Coupling capacitance on the port nets, from the sign-off's extraction at
# the slow corner
# The routed standard-cell area by class (logic, buffers and repair, hold
# cells, spares, clock tree)
.PHONY: u65-cell-area
u65-cell-area:
	python3 scripts/cell_area_classes.py $(U65_FLOW)/results/final.def $(FLOW_LEFS)

u65-port-coupling:
	@mkdir -p $(U65_CHECKS)
	@python3 scripts/port_coupling.py build/signoff/thrift_bf_u65/parasitics/slow_1p08V_125C.spef \
	  > $(U65_CHECKS)/port_coupling.txt; status=$$?; \
	  sed -n '/^Largest/,$$p' $(U65_CHECKS)/port_coupling.txt; exit $$status

# The derivative's Liberty views against release 2.1's, whose views are
# those of the committed reference of release 2.0 (release 2.1 keeps its
# LEF): each port arc's change and the clock insertion of both. The LEF has
# an outline of its own, so only its port list is compared.
U65_VIEWS_REFERENCE := signoff/reference/release_2_0

u65-views-compare:
	@mkdir -p $(U65_CHECKS)
	@sed -n 's/^ *PIN \([^ ]*\) *$$/\1/p' $(U65_VIEWS_REFERENCE)/thrift_bf.lef | sort > $(U65_CHECKS)/lef_pins_reference.txt
	@sed -n 's/^ *PIN \([^ ]*\) *$$/\1/p' $(U65_DIR)/views/thrift_bf.lef | sort > $(U65_CHECKS)/lef_pins.txt
	@test -s $(U65_CHECKS)/lef_pins.txt && diff $(U65_CHECKS)/lef_pins_reference.txt $(U65_CHECKS)/lef_pins.txt || \
	  { echo "u65-views-compare: FAIL, the LEF's pins differ from release 2.1's"; exit 1; }
	@echo "u65-views-compare: LEF pins equal to release 2.1's ($$(wc -l < $(U65_CHECKS)/lef_pins.txt))"
	@for corner in slow fast; do \
	  python3 scripts/compare_liberty.py $(U65_VIEWS_REFERENCE)/thrift_bf_$$corner.lib \
	    $(U65_DIR)/views/thrift_bf_$$corner.lib > $(U65_CHECKS)/liberty_$$corner.txt || \
	    { cat $(U65_CHECKS)/liberty_$$corner.txt; echo "u65-views-compare: FAIL at the $$corner corner"; exit 1; }; \
	  echo "--- $$corner corner"; tail -3 $(U65_CHECKS)/liberty_$$corner.txt; \
	done
	@python3 scripts/liberty_insertion.py $(foreach corner,slow fast,\
	  $(U65_VIEWS_REFERENCE)/thrift_bf_$(corner).lib $(U65_DIR)/views/thrift_bf_$(corner).lib)

# The copy's netlist against release 2.1's, and the hold gate's structure in
# it; the function checks are release 2.1's and run once, in its copy
u65-ci-checks: u65-netlist-check
	$(MAKE) --no-print-directory $(U65_VARS) check-hold-gate

# The README's picture of the derivative, with the lanes and the bank output
# registers marked, and the box of the crossbar's hop cells that the
# congestion check (make u65-signoff-step-check-congestion) wrote
u65-picture: FLOW_SETTINGS = $(U65_SETTINGS)
u65-picture:
	@mkdir -p $(U65_CHECKS)
	@box=$$(sed -n 's/^Box  *\([0-9.]*\) to \([0-9.]*\) x \([0-9.]*\) to \([0-9.]*\) um.*/\1 \3 \2 \4/p' \
	  $(U65_CHECKS)/congestion_region.txt); \
	test -n "$$box" || { echo "u65-picture: FAIL, no crossbar box in $(U65_CHECKS)/congestion_region.txt"; exit 1; }; \
	PICTURE_DEF=$(U65_FLOW)/results/final.def PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_OUT=doc/u65_layout.png \
	  PICTURE_MARK="g_lane* g_bank*read_data*" PICTURE_PATTERNS=1 \
	  PICTURE_MARK_LABEL="lanes, bank registers" PICTURE_NETS=" " \
	  PICTURE_BOX="$$box" PICTURE_BOX_LABEL="crossbar region: hop cells + 20 um" \
	  klayout -b -r scripts/eco_picture.py > $(U65_CHECKS)/picture.log 2>&1; status=$$?; \
	  cat $(U65_CHECKS)/picture.log; exit $$status

# ------------------------------------------------------------------------------
# Earlier releases
# ------------------------------------------------------------------------------

# Each release is rebuilt from its commit in a work tree under
# build/releases, beside a lock folder made of that commit's own copies of
# its locked files, and its final DEF is compared by md5. This needs the
# git history, so CI does not run it. A whole sign-off of a release runs in
# its tree: make signoff for releases 1.0 and 1.1, make signoff-l4 for the
# derivative.
REBUILD := scripts/rebuild_release.sh

.PHONY: releases release-1.0 release-1.1 release-l4

releases:
	@$(call run_steps,releases,release-1.1 release-l4 release-1.0)

release-1.0:
	$(REBUILD) 1.0 b4eb0e7 final-def build/flow/results/final.def 3f25b3d30df74edb8886165bc706e724 synth

release-1.1:
	$(REBUILD) 1.1 93f75bb eco-layout build/eco/flow/results/final.def 536be0214ddf3d6bbd6bfc2bcc8c1708 synth

release-l4:
	$(REBUILD) l4 cc07269 l4-layout build/l4/flow/results/final.def e14100acb4cb0b68f97bf394a97c10e4

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

# Two streams run side by side, with their output kept apart, so that CI
# stays within its time. The second stream builds only the copies of
# release 2.1, the grade and the deep-history derivative, in build folders
# of their own. The compact derivative's function is release 2.1's, so the
# first stream only synthesizes, places and checks its copy.
CI_STEPS_BASE := model-test vectors-check function-check power-window synth check-hold-gate xcheck-rtl xcheck \
                 reset-edge place-def check-floorplan equivalence-placed scan-shift early \
                 l4-function-check l4-synth l4-ci-checks l4-place-def l4-check-floorplan l4-early \
                 u65-ci-checks u65-place-def u65-check-floorplan u65-floorplan-rule-check u65-equivalence-placed \
                 u65-early
CI_STEPS_COPY := eco-function-check eco-ci-checks eco-power-window eco-stall-rate g150-bench-check g150-power-window \
                 g150-stall-rate g150-ci-checks h64-function-check h64-stall-rate h64-power-window h64-ci-checks \
                 h64-place-def h64-check-floorplan h64-early

.PHONY: ci-base ci-copy

ci:
	@mkdir -p build
	@$(MAKE) --no-print-directory -k -j 2 ci-base ci-copy > /dev/null 2>&1; \
	cat build/ci_base.log build/ci_copy.log; \
	grep -h '^ci-[a-z]*: ' build/ci_base.log build/ci_copy.log | \
	  awk '{p += $$2; f += $$4} END {printf "ci: %d passed, %d failed\n", p, f; exit (f > 0 || NR != 2)}'

ci-base:
	@{ $(call run_steps,ci-base,$(CI_STEPS_BASE),-j 1); } > build/ci_base.log 2>&1

ci-copy:
	@{ $(call run_steps,ci-copy,$(CI_STEPS_COPY),-j 1); } > build/ci_copy.log 2>&1

clean:
	rm -rf build/synth build/flow build/equivalence build/signoff build/vectors build/views build/sim build/checks \
	  build/l4
