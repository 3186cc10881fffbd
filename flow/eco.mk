# Timing repair on the routed wires, and fill

ECO_DIR := build/eco
FILL_DIR := build/fill
THREE_CORNERS = CORNERS="slow typical fast"

# Targets of the repair in ps, empty for those of flow/settings.tcl
ECO_HOLD_MARGIN ?=
ECO_SETUP_MARGIN ?=
ECO_ENV = $(THREE_CORNERS) $(LAYOUT_ENV) ECO_HOOK=$(ECO_HOOK) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN)
ECO_SCRIPTS := flow/eco.tcl flow/eco_report.tcl flow/read_design.tcl flow/settings.tcl $(ECO_HOOK)
ECO_TIMING_SCRIPTS := flow/eco_timing.tcl flow/eco_report.tcl flow/read_design.tcl flow/settings.tcl
ECO_MODES := func_50g scan_shift func_25g

.PHONY: eco fill check-eco-selftest check-eco-corners

eco: $(ECO_DIR)/eq_slice.def
fill: $(FILL_DIR)/eq_slice.def

# Repair in the main mode, then in scan shift and the 25G mode, each session on the database of the one before
$(ECO_DIR)/func_50g/eq_slice.def: $(TRIM_DIR)/eq_slice.def constraints/func_50g.sdc $(ECO_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	$(ECO_ENV) IN_DIR=$(TRIM_DIR) OUT_DIR=$(@D) MODE=func_50g SDC=constraints/func_50g.sdc \
	  $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_DIR)/scan_shift/eq_slice.def: $(ECO_DIR)/func_50g/eq_slice.def constraints/scan_shift.sdc $(ECO_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	$(ECO_ENV) IN_DIR=$(ECO_DIR)/func_50g OUT_DIR=$(@D) MODE=scan_shift SDC=constraints/scan_shift.sdc \
	  $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

$(ECO_DIR)/func_25g/eq_slice.def: $(ECO_DIR)/scan_shift/eq_slice.def constraints/func_25g.sdc $(ECO_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	$(ECO_ENV) IN_DIR=$(ECO_DIR)/scan_shift OUT_DIR=$(@D) MODE=func_25g SDC=constraints/func_25g.sdc \
	  $(PNR_RUN) flow/eco.tcl 2>&1 | tee $(@D)/eco.log

# The reset clear bound on the repaired design, by threshold voltage
$(ECO_DIR)/reset_bound/eq_slice.def: $(ECO_DIR)/func_25g/eq_slice.def constraints/func_50g.sdc flow/reset_bound.tcl \
  flow/read_design.tcl flow/settings.tcl
	mkdir -p $(@D)
	rm -f $@
	CORNERS=slow $(LAYOUT_ENV) IN_DIR=$(ECO_DIR)/func_25g OUT_DIR=$(@D) SDC=constraints/func_50g.sdc \
	  $(PNR_RUN) flow/reset_bound.tcl 2>&1 | tee $(@D)/reset_bound.log | grep '^reset_bound:'
	test -s $@

# The scan enable tree's slews without its constant, by threshold voltage
$(ECO_DIR)/scan_slew/eq_slice.def: $(ECO_DIR)/reset_bound/eq_slice.def constraints/func_50g.sdc flow/scan_enable_slew.tcl \
  flow/read_design.tcl flow/settings.tcl
	mkdir -p $(@D)
	rm -f $@
	CORNERS=slow $(LAYOUT_ENV) IN_DIR=$(ECO_DIR)/reset_bound OUT_DIR=$(@D) SDC=constraints/func_50g.sdc \
	  $(PNR_RUN) flow/scan_enable_slew.tcl 2>&1 | tee $(@D)/scan_enable_slew.log | grep '^scan_enable_slew:'
	test -s $@

# Timing of each mode before the repair and after the last session
ECO_TIMING = $(ECO_ENV) MODE=$* SDC=constraints/$*.sdc REPORT=$@ $(PNR_RUN) flow/eco_timing.tcl

$(ECO_DIR)/timing/before_%.rpt: $(TRIM_DIR)/eq_slice.def constraints/%.sdc $(ECO_TIMING_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	IN_DIR=$(TRIM_DIR) LABEL=before $(ECO_TIMING) 2>&1 | tee $(@D)/before_$*.log | grep '^eco:'
	test -s $@

$(ECO_DIR)/timing/after_%.rpt: $(ECO_DIR)/scan_slew/eq_slice.def constraints/%.sdc $(ECO_TIMING_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	IN_DIR=$(ECO_DIR)/scan_slew LABEL=after $(ECO_TIMING) 2>&1 | tee $(@D)/after_$*.log | grep '^eco:'
	test -s $@

# The repaired design and the report of the stage
$(ECO_DIR)/eq_slice.def: $(ECO_DIR)/scan_slew/eq_slice.def $(foreach mode,$(ECO_MODES),$(ECO_DIR)/timing/before_$(mode).rpt \
  $(ECO_DIR)/timing/after_$(mode).rpt)
	rm -f $@
	cp $(ECO_DIR)/scan_slew/eq_slice.odb $(ECO_DIR)/scan_slew/eq_slice.v $(ECO_DIR)/
	{ echo "Timing repair on the routed wires"; echo; \
	  head -n 1 $(ECO_DIR)/timing/before_func_50g.rpt; \
	  for mode in $(ECO_MODES); do tail -n +2 $(ECO_DIR)/timing/before_$$mode.rpt; done; echo; \
	  for mode in $(ECO_MODES); do cat $(ECO_DIR)/$$mode/changes.txt; done; \
	  grep '^reset_bound: [0-9]' $(ECO_DIR)/reset_bound/reset_bound.log; \
	  grep '^scan_enable_slew: [0-9]' $(ECO_DIR)/scan_slew/scan_enable_slew.log; echo; \
	  head -n 1 $(ECO_DIR)/timing/after_func_50g.rpt; \
	  for mode in $(ECO_MODES); do tail -n +2 $(ECO_DIR)/timing/after_$$mode.rpt; done; } > $(ECO_DIR)/eco.rpt
	cat $(ECO_DIR)/eco.rpt
	cp $(ECO_DIR)/scan_slew/eq_slice.def $@

# Fill after the repair
$(FILL_DIR)/eq_slice.def: $(ECO_DIR)/eq_slice.def flow/fill.tcl flow/read_design.tcl flow/settings.tcl
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) IN_DIR=$(ECO_DIR) OUT_DIR=$(@D) $(PNR_RUN) flow/fill.tcl 2>&1 | tee $(@D)/fill.log

# The main mode's session with one tree buffer resized after the repair, which must fail
check-eco-selftest: $(TRIM_DIR)/eq_slice.def $(ECO_SCRIPTS)
	mkdir -p $(ECO_DIR)/selftest
	if BREAK_TREE=1 $(ECO_ENV) IN_DIR=$(TRIM_DIR) OUT_DIR=$(ECO_DIR)/selftest MODE=func_50g \
	  SDC=constraints/func_50g.sdc $(PNR_RUN) flow/eco.tcl > $(ECO_DIR)/selftest/eco.log 2>&1; then \
	  echo "check-eco-selftest: FAIL a resized tree buffer passed"; exit 1; fi
	grep "eco: FAIL" $(ECO_DIR)/selftest/eco.log
	echo "check-eco-selftest: PASS the resized tree buffer failed the stage"

# Each corner in a session of its own, against the three-corner tables of the routed design
ECO_CORNER_TOLERANCE = 2.0

check-eco-corners: $(foreach mode,$(ECO_MODES),$(ECO_DIR)/timing/before_$(mode).rpt) $(ECO_TIMING_SCRIPTS)
	mkdir -p $(ECO_DIR)/corners
	for mode in $(ECO_MODES); do \
	  for corner in slow typical fast; do \
	    $(ECO_ENV) CORNERS=$$corner IN_DIR=$(TRIM_DIR) MODE=$$mode LABEL=alone SDC=constraints/$$mode.sdc \
	      REPORT=$(ECO_DIR)/corners/$${mode}_$$corner.rpt $(PNR_RUN) flow/eco_timing.tcl \
	      > $(ECO_DIR)/corners/$${mode}_$$corner.log 2>&1 || exit 1; \
	  done; \
	done
	awk -v tolerance=$(ECO_CORNER_TOLERANCE) ' \
	  $$3 == "before" { joint[$$1 " " $$2] = $$4 " " $$8 } \
	  $$3 == "alone" { alone[$$1 " " $$2] = $$4 " " $$8 } \
	  END { \
	    failed = 0; compared = 0; \
	    for (key in joint) { \
	      if (!(key in alone)) { print "check-eco-corners: FAIL no single-corner figures for " key; failed = 1; continue } \
	      split(joint[key], three); split(alone[key], one); \
	      setup = three[1] - one[1]; hold = three[2] - one[2]; \
	      printf "check-eco-corners: %s setup %s and %s ps, hold %s and %s ps\n", key, three[1], one[1], three[2], one[2]; \
	      if (setup > tolerance || -setup > tolerance || hold > tolerance || -hold > tolerance) failed = 1; \
	      compared++; \
	    } \
	    if (compared != 9) { print "check-eco-corners: FAIL " compared " of 9 mode and corner pairs compared"; failed = 1 } \
	    if (failed) { print "check-eco-corners: FAIL a difference over " tolerance " ps"; exit 1 } \
	    print "check-eco-corners: PASS every worst slack within " tolerance " ps of its corner alone" \
	  }' $(foreach mode,$(ECO_MODES),$(ECO_DIR)/timing/before_$(mode).rpt) $(ECO_DIR)/corners/*.rpt
