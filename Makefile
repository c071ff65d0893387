# ------------------------------------------------------------------------------
# Makefile  Thrift-BF build, checks and hand-off views
# ------------------------------------------------------------------------------

SHELL := /bin/bash

CONFIG     := signoff/thrift_bf.toml
SIGNOFF    := signoff run $(CONFIG)
SIGNOFF_J  := 8

# Tool-specific recipes
include tools/synth.mk
include tools/flow.mk
include tools/sim.mk

.PHONY: all ci model-test vectors-check function-check early signoff clean equivalence-placed

all: place-def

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

PLACED_NETLIST := build/flow/placed.v

$(PLACED_NETLIST): $(FLOW_PLACED)
	NETLIST_DEF=$(FLOW_PLACED) NETLIST_LEFS="$(FLOW_LEFS)" NETLIST_OUT=$@ \
	  openroad -no_init -exit -threads 4 tests/scan/stitched_netlist.tcl > build/flow/placed_netlist.log 2>&1

# The placed netlist, with its scan chains, against the RTL
equivalence-placed: place-def $(PLACED_NETLIST)
	$(MAKE) --no-print-directory eqcheck NETLIST=$(PLACED_NETLIST)

# ------------------------------------------------------------------------------
# Sign-off runs
# ------------------------------------------------------------------------------

function-check:
	$(SIGNOFF) --only lock,design,bench,mutants -j $(SIGNOFF_J) --out build/signoff/function

early: place-def
	$(SIGNOFF) --early $(FLOW_PLACED) --out build/signoff/early

signoff:
	$(SIGNOFF) -j $(SIGNOFF_J)

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS := model-test vectors-check function-check synth xcheck-rtl xcheck place-def check-floorplan \
            equivalence-placed scan-shift early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); echo "=== $$step passed"; \
	  else \
	    failed=$$((failed + 1)); echo "=== $$step FAILED"; \
	  fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf build/synth build/flow build/eqcheck build/signoff build/vectors
