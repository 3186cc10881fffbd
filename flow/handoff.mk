# Hand-off views

HANDOFF_DIR := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_SELFTEST := $(HANDOFF_WORK)/selftest
HANDOFF_MODES := func_50g func_25g scan_shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_CORNER_ss := slow
HANDOFF_CORNER_tt := typical
HANDOFF_CORNER_ff := fast
HANDOFF_CLOCK_func_50g := clk_a
HANDOFF_CLOCK_func_25g := clk_b
HANDOFF_CLOCK_scan_shift := scan_clk
HANDOFF_SOURCES := $(LAYOUT_DIR)/eq_slice.odb $(FINAL_DIR)/eq_slice.def $(FINAL_DIR)/eq_slice.gds
HANDOFF_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) ODB=$(HANDOFF_DIR)/eq_slice.odb

HANDOFF_LIBS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eq_slice_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/,eq_slice.gds eq_slice.odb eq_slice.def eq_slice.lef eq_slice.v eq_slice_sim.v) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eq_slice_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/eq_slice_$(mode).sdc) $(HANDOFF_LIBS)
HANDOFF_CHECKS := handoff-check-gds handoff-check-database handoff-check-lef handoff-check-netlist handoff-check-spef \
  handoff-check-sdc handoff-check-liberty

# Every view, then every check
handoff: CHECKS = $(HANDOFF_CHECKS)

handoff:
	$(MAKE) --no-print-directory handoff-views
	passed=0; failed=0; missed=""; \
	for check in $(CHECKS); do \
	  echo "handoff: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$check"; fi; \
	done; \
	echo "handoff: views in $(HANDOFF_DIR), checks $$passed passed, $$failed failed:$$missed"; \
	[ $$failed -eq 0 ]

handoff-views: $(HANDOFF_VIEWS)

# Final database by content, so that the views follow a new one
handoff-source:
	mkdir -p $(HANDOFF_WORK)
	for file in $(HANDOFF_SOURCES); do \
	  test -s $$file || { echo "handoff: FAIL $$file is missing, run make gds first"; exit 1; }; \
	done
	md5sum $(HANDOFF_SOURCES) > $(HANDOFF_WORK)/source.new
	if cmp -s $(HANDOFF_WORK)/source.new $(HANDOFF_WORK)/source.txt; then rm $(HANDOFF_WORK)/source.new; \
	else mv $(HANDOFF_WORK)/source.new $(HANDOFF_WORK)/source.txt; fi

$(HANDOFF_WORK)/source.txt: handoff-source

# Database, DEF and GDS as the flow wrote them
$(HANDOFF_DIR)/eq_slice.odb: $(HANDOFF_WORK)/source.txt
	mkdir -p $(@D)
	rm -f $@
	cp $(LAYOUT_DIR)/eq_slice.odb $@

$(HANDOFF_DIR)/eq_slice.def $(HANDOFF_DIR)/eq_slice.gds: $(HANDOFF_DIR)/eq_slice.%: $(HANDOFF_WORK)/source.txt
	mkdir -p $(@D)
	rm -f $@
	cp $(FINAL_DIR)/eq_slice.$* $@

# Abstract and netlists
$(HANDOFF_DIR)/eq_slice.lef $(HANDOFF_DIR)/eq_slice.v $(HANDOFF_DIR)/eq_slice_sim.v &: $(HANDOFF_DIR)/eq_slice.odb \
  flow/handoff_physical.tcl flow/read_design.tcl flow/settings.tcl
	$(HANDOFF_ENV) OUT_DIR=$(HANDOFF_DIR) $(PNR_RUN) flow/handoff_physical.tcl 2>&1 | tee $(HANDOFF_WORK)/physical.log \
	  | grep handoff_physical

# Parasitics, one corner a session
$(HANDOFF_DIR)/eq_slice_%.spef: $(HANDOFF_DIR)/eq_slice.odb flow/handoff_spef.tcl flow/read_design.tcl
	rm -f $@
	CORNERS=$(HANDOFF_CORNER_$*) SPEF=$@ $(HANDOFF_ENV) $(PNR_RUN) flow/handoff_spef.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/spef_$*.log | grep handoff_spef
	test -s $@

# Constraints of each mode with the budgets resolved, and its slacks under the source file
$(HANDOFF_DIR)/eq_slice_%.sdc $(HANDOFF_WORK)/reference_%.txt: constraints/%.sdc $(HANDOFF_DIR)/eq_slice_ss.spef \
  flow/handoff_sdc.tcl flow/handoff_slacks.tcl flow/read_design.tcl
	rm -f $@
	SDC=$< SPEF=$(HANDOFF_DIR)/eq_slice_ss.spef WRITTEN_SDC=$@ REFERENCE=$(HANDOFF_WORK)/reference_$*.txt \
	  $(HANDOFF_ENV) $(PNR_RUN) flow/handoff_sdc.tcl 2>&1 | tee $(HANDOFF_WORK)/sdc_$*.log | grep handoff_sdc
	test -s $@

# Constraints of the timing models: the mode's own, without port drivers
$(HANDOFF_WORK)/model_%.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -q '^set_driving_cell' $< || { echo "handoff: FAIL no set_driving_cell line to leave out of $<"; exit 1; }
	sed '/^set_driving_cell/d' $< > $@
	! grep -q 'set_driving_cell' $@

# Timing models, one mode and corner a session
define HANDOFF_LIBERTY
$(HANDOFF_DIR)/eq_slice_$(1)_$(2).lib: $(HANDOFF_DIR)/eq_slice_$(2).spef $(HANDOFF_WORK)/model_$(1).sdc \
  flow/handoff_liberty.tcl flow/read_design.tcl
	rm -f $$@
	CORNERS=$(HANDOFF_CORNER_$(2)) MODE=$(1) CORNER=$(2) SPEF=$(HANDOFF_DIR)/eq_slice_$(2).spef \
	  SDC=$(HANDOFF_WORK)/model_$(1).sdc LIB=$$@ $(HANDOFF_ENV) $(PNR_RUN) flow/handoff_liberty.tcl 2>&1 \
	  | tee $(HANDOFF_WORK)/liberty_$(1)_$(2).log | grep handoff_liberty
	test -s $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call HANDOFF_LIBERTY,$(mode),$(corner)))))

# Checks: view, file for what was read back
HANDOFF_DEF := --def $(HANDOFF_DIR)/eq_slice.def

CHECK_GDS = python3 flow/check_views.py gds $(1) --source $(FINAL_DIR)/eq_slice.gds $(HANDOFF_DEF)

CHECK_DATABASE = status=0; \
  cmp -s $(1) $(LAYOUT_DIR)/eq_slice.odb || { echo "handoff: FAIL $(1) differs from the final database"; status=1; }; \
  if $(HANDOFF_ENV) ODB=$(1) DUMP=$(2) $(PNR_RUN) flow/handoff_read_netlist.tcl > $(2).log 2>&1; then \
    python3 flow/check_views.py netlist $(2) $(HANDOFF_DEF) || status=1; \
  else echo "handoff: FAIL $(1) not read back, see $(2).log"; status=1; fi; \
  [ $$status -eq 0 ]

CHECK_LEF = $(HANDOFF_ENV) LEF=$(1) DUMP=$(2) $(PNR_RUN) flow/handoff_read_lef.tcl > $(2).log 2>&1 && \
  python3 flow/check_views.py lef $(2) $(HANDOFF_DEF)

CHECK_NETLIST = $(HANDOFF_ENV) NETLIST=$(1) DUMP=$(2) $(PNR_RUN) flow/handoff_read_netlist.tcl > $(2).log 2>&1 && \
  python3 flow/check_views.py netlist $(2) $(HANDOFF_DEF) $(3)

CHECK_SPEF = CORNERS=$(HANDOFF_CORNER_$(3)) $(HANDOFF_ENV) SPEF=$(1) DUMP=$(2) $(PNR_RUN) flow/handoff_read_spef.tcl \
  > $(2).log 2>&1 && python3 flow/check_views.py spef $(1) $(2) $(HANDOFF_DEF)

CHECK_SDC = $(HANDOFF_ENV) SPEF=$(HANDOFF_DIR)/eq_slice_ss.spef WRITTEN_SDC=$(1) SLACKS=$(2) $(PNR_RUN) \
  flow/handoff_read_sdc.tcl > $(2).log 2>&1 && \
  python3 flow/check_views.py sdc $(1) --reference $(HANDOFF_WORK)/reference_$(3).txt --slacks $(2)

CHECK_LIBERTY = $(HANDOFF_ENV) LIBS=$(1) BENCH=$(HANDOFF_WORK)/bench_$(3).v CONSTRAINTS=$(HANDOFF_WORK)/bench_$(3).sdc \
  SLACKS=$(2) $(PNR_RUN) flow/handoff_read_liberty.tcl > $(2).log 2>&1 && \
  python3 flow/check_views.py liberty --reference $(HANDOFF_WORK)/reference_$(3).txt --slacks $(2) \
    --ports $(HANDOFF_WORK)/bench_$(3).sdc.ports --table $(2:.txt=_table.txt)

CHECK_LIBERTY_VIEWS = python3 flow/check_views.py liberty-views $(1) $(HANDOFF_DEF) \
  $(foreach mode,$(HANDOFF_MODES),--clock $(mode)=$(HANDOFF_CLOCK_$(mode)))

# GDS: the final stream, its top cell on the die with every component
handoff-check-gds: $(HANDOFF_DIR)/eq_slice.gds $(HANDOFF_DIR)/eq_slice.def
	$(call CHECK_GDS,$<)

# Database and DEF: the routed copies, every instance read back
handoff-check-database: $(HANDOFF_DIR)/eq_slice.odb $(HANDOFF_DIR)/eq_slice.def
	cmp -s $(HANDOFF_DIR)/eq_slice.def $(FINAL_DIR)/eq_slice.def || { echo "handoff: FAIL the DEF differs"; exit 1; }
	$(call CHECK_DATABASE,$<,$(HANDOFF_WORK)/database.txt)

# Abstract: size, pins and obstructions against the DEF, read with the kit's technology
handoff-check-lef: $(HANDOFF_DIR)/eq_slice.lef $(HANDOFF_DIR)/eq_slice.def
	$(call CHECK_LEF,$<,$(HANDOFF_WORK)/lef.txt)

# Netlists: linked with the kit's cells, every instance as in the DEF
# The one for simulation must be the routing stage's, which the equivalence check proves.
handoff-check-netlist: $(HANDOFF_DIR)/eq_slice.v $(HANDOFF_DIR)/eq_slice_sim.v $(HANDOFF_DIR)/eq_slice.def
	cmp -s $(HANDOFF_DIR)/eq_slice_sim.v $(LAYOUT_DIR)/eq_slice.v \
	  || { echo "handoff: FAIL the netlist for simulation differs from $(LAYOUT_DIR)/eq_slice.v"; exit 1; }
	$(call CHECK_NETLIST,$(HANDOFF_DIR)/eq_slice.v,$(HANDOFF_WORK)/netlist.txt,)
	$(call CHECK_NETLIST,$(HANDOFF_DIR)/eq_slice_sim.v,$(HANDOFF_WORK)/netlist_sim.txt,--without-physical)

# Parasitics: read onto the database, every driver with loads annotated
handoff-check-spef: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/eq_slice_$(corner).spef) $(HANDOFF_DIR)/eq_slice.def
	$(foreach corner,$(HANDOFF_CORNERS),$(call CHECK_SPEF,$(HANDOFF_DIR)/eq_slice_$(corner).spef,$(HANDOFF_WORK)/spef_$(corner).txt,$(corner)) && ) true

# Constraints: the written file alone gives the slacks of the source file
handoff-check-sdc: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/eq_slice_$(mode).sdc)
	$(foreach mode,$(HANDOFF_MODES),$(call CHECK_SDC,$(HANDOFF_DIR)/eq_slice_$(mode).sdc,$(HANDOFF_WORK)/slacks_$(mode).txt,$(mode)) && ) true

# Timing models: every view read back, and each mode's slow one timed against flat timing
$(HANDOFF_WORK)/bench_%.v $(HANDOFF_WORK)/bench_%.sdc: $(HANDOFF_DIR)/eq_slice_%.sdc $(HANDOFF_WORK)/reference_%.txt \
  $(HANDOFF_DIR)/eq_slice_sim.v flow/check_views.py
	python3 flow/check_views.py model-bench $< --reference $(HANDOFF_WORK)/reference_$*.txt \
	  --netlist $(HANDOFF_DIR)/eq_slice_sim.v --wrapper $(HANDOFF_WORK)/bench_$*.v --constraints $(HANDOFF_WORK)/bench_$*.sdc

HANDOFF_BENCHES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/bench_$(mode).v $(HANDOFF_WORK)/bench_$(mode).sdc)

handoff-check-liberty: $(HANDOFF_LIBS) $(HANDOFF_BENCHES)
	$(HANDOFF_ENV) LIBS="$(HANDOFF_LIBS)" $(PNR_RUN) flow/handoff_read_liberty.tcl > $(HANDOFF_WORK)/liberty_views.log 2>&1 \
	  || { echo "handoff: FAIL the timing models were not all read, see $(HANDOFF_WORK)/liberty_views.log"; exit 1; }
	$(call CHECK_LIBERTY_VIEWS,$(HANDOFF_LIBS))
	status=0; $(foreach mode,$(HANDOFF_MODES),( $(call CHECK_LIBERTY,$(HANDOFF_DIR)/eq_slice_$(mode)_ss.lib,$(HANDOFF_WORK)/liberty_$(mode).txt,$(mode)) ) || status=1; ) \
	[ $$status -eq 0 ]

# Each check on a broken copy of its view, which must fail
HANDOFF_SELFTESTS := $(patsubst handoff-check-%,handoff-selftest-%,$(HANDOFF_CHECKS)) handoff-selftest-liberty-views

.PHONY: handoff-views handoff-source handoff-selftest handoff-port-probe $(HANDOFF_CHECKS) $(HANDOFF_SELFTESTS)

handoff-selftest:
	$(MAKE) --no-print-directory handoff-views
	rm -rf $(HANDOFF_SELFTEST)
	passed=0; failed=0; missed=""; \
	for test in $(HANDOFF_SELFTESTS); do \
	  if $(MAKE) --no-print-directory $$test; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$test"; fi; \
	done; \
	echo "handoff-selftest: $$passed broken views failed their checks, $$failed did not:$$missed"; \
	[ $$failed -eq 0 ]

handoff-selftest-gds: $(HANDOFF_DIR)/eq_slice.gds $(HANDOFF_DIR)/eq_slice.def
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/break_views.py gds $< $(HANDOFF_SELFTEST)/eq_slice.gds
	if ( $(call CHECK_GDS,$(HANDOFF_SELFTEST)/eq_slice.gds) ) > $(HANDOFF_SELFTEST)/gds.log 2>&1; then \
	  echo "$@: FAIL a GDS without one cell passed"; exit 1; fi
	grep "check_views gds: FAIL" $(HANDOFF_SELFTEST)/gds.log
	echo "$@: PASS the GDS without one cell failed the check"

handoff-selftest-database: $(HANDOFF_DIR)/eq_slice.odb $(HANDOFF_DIR)/eq_slice.def
	mkdir -p $(HANDOFF_SELFTEST)
	head -c $$(($$(stat -c %s $<) / 2)) $< > $(HANDOFF_SELFTEST)/eq_slice.odb
	if ( $(call CHECK_DATABASE,$(HANDOFF_SELFTEST)/eq_slice.odb,$(HANDOFF_SELFTEST)/database.txt) ) \
	  > $(HANDOFF_SELFTEST)/database.log 2>&1; then echo "$@: FAIL half a database passed"; exit 1; fi
	grep "handoff: FAIL" $(HANDOFF_SELFTEST)/database.log
	grep -q "not read back" $(HANDOFF_SELFTEST)/database.log
	echo "$@: PASS half a database failed the check"

handoff-selftest-lef: $(HANDOFF_DIR)/eq_slice.lef $(HANDOFF_DIR)/eq_slice.def
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/break_views.py lef $< $(HANDOFF_SELFTEST)/eq_slice.lef --pin w_valid
	if ( $(call CHECK_LEF,$(HANDOFF_SELFTEST)/eq_slice.lef,$(HANDOFF_SELFTEST)/lef.txt) ) \
	  > $(HANDOFF_SELFTEST)/lef.log 2>&1; then echo "$@: FAIL a LEF without w_valid passed"; exit 1; fi
	grep "FAIL pin w_valid" $(HANDOFF_SELFTEST)/lef.log
	echo "$@: PASS the LEF without w_valid failed the check"

handoff-selftest-netlist: $(HANDOFF_DIR)/eq_slice_sim.v $(HANDOFF_DIR)/eq_slice.def
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/break_views.py netlist $< $(HANDOFF_SELFTEST)/eq_slice_sim.v
	if ( $(call CHECK_NETLIST,$(HANDOFF_SELFTEST)/eq_slice_sim.v,$(HANDOFF_SELFTEST)/netlist.txt,--without-physical) ) \
	  > $(HANDOFF_SELFTEST)/netlist.log 2>&1; then echo "$@: FAIL a netlist without one instance passed"; exit 1; fi
	grep "instances missing" $(HANDOFF_SELFTEST)/netlist.log
	echo "$@: PASS the netlist without one instance failed the check"

handoff-selftest-spef: $(HANDOFF_DIR)/eq_slice_ss.spef $(HANDOFF_DIR)/eq_slice.def
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/break_views.py spef $< $(HANDOFF_SELFTEST)/eq_slice_ss.spef
	if ( $(call CHECK_SPEF,$(HANDOFF_SELFTEST)/eq_slice_ss.spef,$(HANDOFF_SELFTEST)/spef.txt,ss) ) \
	  > $(HANDOFF_SELFTEST)/spef.log 2>&1; then echo "$@: FAIL a SPEF without one net passed"; exit 1; fi
	grep "has no parasitics" $(HANDOFF_SELFTEST)/spef.log
	echo "$@: PASS the SPEF without one net failed the check"

handoff-selftest-sdc: $(HANDOFF_DIR)/eq_slice_func_50g.sdc $(HANDOFF_WORK)/reference_func_50g.txt
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/break_views.py sdc $< $(HANDOFF_SELFTEST)/eq_slice_func_50g.sdc --port 'w_data[0]' --shift 10
	if ( $(call CHECK_SDC,$(HANDOFF_SELFTEST)/eq_slice_func_50g.sdc,$(HANDOFF_SELFTEST)/slacks.txt,func_50g) ) \
	  > $(HANDOFF_SELFTEST)/sdc.log 2>&1; then echo "$@: FAIL an input delay 10 ps late passed"; exit 1; fi
	grep -F "FAIL w_data[0] setup" $(HANDOFF_SELFTEST)/sdc.log
	echo "$@: PASS the input delay 10 ps late failed the check"

handoff-selftest-liberty: $(HANDOFF_DIR)/eq_slice_func_50g_ss.lib $(HANDOFF_WORK)/bench_func_50g.v $(HANDOFF_WORK)/bench_func_50g.sdc
	mkdir -p $(HANDOFF_SELFTEST)
	python3 flow/break_views.py liberty $< $(HANDOFF_SELFTEST)/eq_slice_func_50g_ss.lib --factor 1.1
	if ( $(call CHECK_LIBERTY,$(HANDOFF_SELFTEST)/eq_slice_func_50g_ss.lib,$(HANDOFF_SELFTEST)/liberty.txt,func_50g) ) \
	  > $(HANDOFF_SELFTEST)/liberty.log 2>&1; then echo "$@: FAIL a model with its tables scaled passed"; exit 1; fi
	grep -m 3 "in the model" $(HANDOFF_SELFTEST)/liberty.log
	echo "$@: PASS the model with its tables scaled by 1.1 failed the check"

# The slow model of the main mode standing in for the fast one
handoff-selftest-liberty-views: $(HANDOFF_LIBS)
	mkdir -p $(HANDOFF_SELFTEST)
	sed 's/^library (eq_slice_func_50g_ss)/library (eq_slice_func_50g_ff)/' $(HANDOFF_DIR)/eq_slice_func_50g_ss.lib \
	  > $(HANDOFF_SELFTEST)/eq_slice_func_50g_ff.lib
	if ( $(call CHECK_LIBERTY_VIEWS,$(filter-out %_func_50g_ff.lib,$(HANDOFF_LIBS)) \
	  $(HANDOFF_SELFTEST)/eq_slice_func_50g_ff.lib) ) > $(HANDOFF_SELFTEST)/liberty_views.log 2>&1; then \
	  echo "$@: FAIL the slow model as the fast one passed"; exit 1; fi
	grep -m 3 "does not fall" $(HANDOFF_SELFTEST)/liberty_views.log
	echo "$@: PASS the slow model as the fast one failed the check"

# One port's paths flat and through the model's bench, side by side (for a port that the model check names)
PROBE_PORT ?= scan_in[4]
PROBE_MODE ?= func_50g

handoff-port-probe: $(HANDOFF_DIR)/eq_slice_$(PROBE_MODE)_ss.lib $(HANDOFF_DIR)/eq_slice_$(PROBE_MODE).sdc \
  $(HANDOFF_WORK)/bench_$(PROBE_MODE).v $(HANDOFF_WORK)/bench_$(PROBE_MODE).sdc
	VIEW=flat PORT='$(PROBE_PORT)' SPEF=$(HANDOFF_DIR)/eq_slice_ss.spef WRITTEN_SDC=$(HANDOFF_DIR)/eq_slice_$(PROBE_MODE).sdc \
	  $(HANDOFF_ENV) $(PNR_RUN) flow/handoff_port_probe.tcl > $(HANDOFF_WORK)/probe_flat.txt 2>&1
	VIEW=model PORT='$(PROBE_PORT)' LIB=$< BENCH=$(HANDOFF_WORK)/bench_$(PROBE_MODE).v \
	  CONSTRAINTS=$(HANDOFF_WORK)/bench_$(PROBE_MODE).sdc $(HANDOFF_ENV) $(PNR_RUN) flow/handoff_port_probe.tcl \
	  > $(HANDOFF_WORK)/probe_model.txt 2>&1
	for view in flat model; do \
	  grep -q "slack" $(HANDOFF_WORK)/probe_$$view.txt || { echo "handoff-port-probe: FAIL no path in probe_$$view.txt"; exit 1; }; \
	  echo "handoff-port-probe: $$view, $(PROBE_PORT) in $(PROBE_MODE) at SS (port driver, then slacks):"; \
	  grep -F -e '$(PROBE_PORT) (in)' -e 'slack (' $(HANDOFF_WORK)/probe_$$view.txt; \
	done
