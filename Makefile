# eq_slice build

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := synth
.DELETE_ON_ERROR:

include tools/tools.mk

CONFIG := signoff/eq_slice.toml
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_DIR := build/synth
NETLIST := $(SYNTH_DIR)/eq_slice.v
PLACED_DEF := build/place/eq_slice.def

.PHONY: synth model-tests bench early ci signoff ci-layout-checks ci-check-floorplan ci-check-floorplan-selftest handoff

# Synthesis
synth: $(NETLIST)

$(NETLIST): design.json $(RTL_FILES) constraints/func_50g.sdc $(SYNTH_SCRIPT) tools/tools.mk
	mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR),constraints/func_50g.sdc,$(RTL_FILES)) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Reference model self-tests
model-tests:
	python3 model/test_model.py
	python3 model/test_slice_model.py

# Testbench, every run, the mutants that it must catch, and coverage
bench:
	mkdir -p build
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage

# Constraints on the placed design, else on the netlist
early:
	mkdir -p build
	if [ -f $(PLACED_DEF) ] && [ $(PLACED_DEF) -nt $(NETLIST) ]; then \
	  signoff run $(CONFIG) --early $(PLACED_DEF); \
	else \
	  signoff run $(CONFIG) --early $(NETLIST); \
	fi

# Layout flow
-include flow/flow.mk
include flow/mux_check.mk
include flow/ir.mk
include flow/handoff.mk
include flow/spares_check.mk

# Equivalence of the layout netlist with the RTL
include tools/equiv.mk

# Macros, supplies, routing and slack of the final layout
# A router violation or a negative slack fails here unless signoff/pending lists it.
FINAL_DEF := build/final/eq_slice.def

ci-layout-checks:
	test -f $(FINAL_DEF) && [ $(FINAL_DEF) -nt $(NETLIST) ]
	signoff run $(CONFIG) --only macros,grid,routing,slack --out build/signoff/layout

# Floorplan rules, without placing again after a failed placement
ci-check-floorplan:
	test -f $(PLACED_DEF) && [ $(PLACED_DEF) -nt $(NETLIST) ]
	$(MAKE) --no-print-directory check-floorplan

# Floorplan rules on broken copies of the placed design, each of which must fail
ci-check-floorplan-selftest:
	test -f $(PLACED_DEF) && [ $(PLACED_DEF) -nt $(NETLIST) ]
	$(MAKE) --no-print-directory check-floorplan-selftest

# The whole sign-off on the final layout, then the project's own checks
OWN_CHECKS := check-floorplan check-floorplan-selftest check-scan check-scan-selftest check-clocks \
  check-clocks-selftest check-mux-enables check-mux-enables-selftest check-mux check-mux-selftest check-mux-netlist \
  check-mux-netlist-selftest check-mux-output-selftest check-eco-selftest check-slvt check-slvt-selftest check-xcheck \
  check-xcheck-netlist check-xcheck-selftest equiv equiv-selftest handoff handoff-selftest clock-stages \
  clock-stages-selftest check-spares check-spares-selftest

# A whole run at three jobs peaked at about 26.6 GB of the machine's 47 GB
# (S16) and took 79 minutes; at two it used up to 30 GB. The own checks run
# after a failed sign-off command too, so that one run shows all that fails.
SIGNOFF_JOBS = 3

signoff: gds
	status=0; signoff run $(CONFIG) -j $(SIGNOFF_JOBS) 2>&1 | tee build/signoff.log || status=1; \
	passed=0; failed=0; missed=""; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	echo "signoff: sign-off command exit $$status; own checks $$passed passed, $$failed failed:$$missed"; \
	[ $$status -eq 0 ] && [ $$failed -eq 0 ]

# Continuous integration
# Run every step, even after a failure, so that one run shows all that fails.
# The mux check on the routed netlist is left out, because it fails the phase
# limit at the mux output and at the core register pins (a listed miss); its
# self-tests run. Every hand-off view is built and checked.
CI_STEPS := model-tests bench synth place early gds ci-layout-checks ci-check-floorplan ci-check-floorplan-selftest \
  check-scan check-scan-selftest check-clocks check-clocks-selftest check-mux-enables check-mux-enables-selftest \
  check-mux check-mux-selftest check-mux-netlist-selftest check-mux-output-selftest check-eco-selftest check-slvt \
  check-slvt-selftest check-xcheck check-xcheck-netlist check-xcheck-selftest equiv handoff handoff-selftest \
  clock-stages clock-stages-selftest check-spares-fixture check-spares check-spares-selftest clock-trim-selftest

ci:
	mkdir -p build
	passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "ci: step $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: step $$step FAILED"; failed=$$((failed + 1)); missed="$$missed $$step"; \
	  fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ci: failed steps:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
