# Layout flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_SDC := constraints/func_50g.sdc
OPENROAD ?= openroad
LAYOUT_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) REPAIR_HOOK=$(REPAIR_HOOK)

FLOORPLAN_DIR := build/floorplan
SCAN_SWAP_DIR := build/scan_swap
PLACE_DIR := build/place
STITCH_DIR := build/stitch
CTS_DIR := build/cts
HOLD_SCAN_DIR := build/hold_scan
HOLD_25G_DIR := build/hold_25g
GRT_DIR := build/grt
ROUTE_DIR := build/route
FINAL_DIR := build/final
TWO_CORNERS = CORNERS="slow fast"

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/read_design.tcl flow/settings.tcl flow/scan_flops.tcl \
  flow/macros.tcl flow/pins.tcl flow/channels.tcl flow/power_grid.tcl

KIT_LEF := $(PLATFORM_DIR)/lef
CHECK_ARGS := --settings flow/settings.tcl --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  --lef $(KIT_LEF)/fakeregfile_32x46.lef --lef $(KIT_LEF)/fakeregfile_64x64.lef

.PHONY: floorplan scan_swap place stitch cts global_route route clock_trim gds check-scan check-scan-selftest check-clocks check-clocks-selftest \
  check-mux-enables check-mux-enables-selftest check-slvt check-slvt-selftest \
  check-xcheck check-xcheck-netlist check-xcheck-selftest check-floorplan check-floorplan-selftest

floorplan: $(FLOORPLAN_DIR)/eq_slice.def
scan_swap: $(SCAN_SWAP_DIR)/eq_slice.def
place: $(PLACE_DIR)/eq_slice.def $(PLACE_DIR)/reports/summary.rpt $(PLACE_DIR)/reports_func_25g/slack.rpt \
  $(PLACE_DIR)/eq_slice.png

# Floorplan, macros, pins, taps and power grid
$(FLOORPLAN_DIR)/eq_slice.def: $(NETLIST) $(FLOORPLAN_SCRIPTS)
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) NETLIST=$(NETLIST) OUT_DIR=$(@D) $(PNR_RUN) flow/floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

# Scan flops
$(SCAN_SWAP_DIR)/eq_slice.def: $(FLOORPLAN_DIR)/eq_slice.def flow/scan_swap.tcl flow/scan_flops.tcl
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) IN_DIR=$(FLOORPLAN_DIR) OUT_DIR=$(@D) $(PNR_RUN) flow/scan_swap.tcl 2>&1 | tee $(@D)/scan_swap.log

# Placement
$(PLACE_DIR)/eq_slice.def: $(SCAN_SWAP_DIR)/eq_slice.def $(LAYOUT_SDC) flow/place.tcl flow/spares.tcl flow/read_design.tcl flow/settings.tcl
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) IN_DIR=$(SCAN_SWAP_DIR) OUT_DIR=$(@D) SDC=$(LAYOUT_SDC) $(PNR_RUN) flow/place.tcl 2>&1 | tee $(@D)/place.log

# Placed timing, area, flavours and congestion
$(PLACE_DIR)/reports/summary.rpt: $(PLACE_DIR)/eq_slice.def flow/reports.tcl flow/read_design.tcl
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) IN_DIR=$(PLACE_DIR) OUT_DIR=$(@D) SDC=$(LAYOUT_SDC) $(PNR_RUN) flow/reports.tcl 2>&1 | tee $(PLACE_DIR)/reports.log

# Placed timing of the 25G mode
$(PLACE_DIR)/reports_func_25g/slack.rpt: $(PLACE_DIR)/eq_slice.def constraints/func_25g.sdc flow/mode_timing.tcl flow/read_design.tcl
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) IN_DIR=$(PLACE_DIR) OUT_DIR=$(@D) SDC=constraints/func_25g.sdc $(PNR_RUN) flow/mode_timing.tcl 2>&1 | tee $(@D)/mode_timing.log
	test -s $@

# Picture of the placed layout
$(PLACE_DIR)/eq_slice.png: $(PLACE_DIR)/eq_slice.def flow/picture.tcl flow/read_design.tcl
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) DEF=$< PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(PLACE_DIR)/picture.log
	test -s $@

# Scan chains by location and the scan enable tree
stitch: $(STITCH_DIR)/eq_slice.def

$(STITCH_DIR)/eq_slice.def: $(PLACE_DIR)/eq_slice.def flow/stitch.tcl flow/read_design.tcl flow/settings.tcl
	mkdir -p $(@D)
	rm -f $@
	$(LAYOUT_ENV) IN_DIR=$(PLACE_DIR) OUT_DIR=$(@D) $(PNR_RUN) flow/stitch.tcl 2>&1 | tee $(@D)/stitch.log

# Clock tree, setup and hold repair in the main mode
cts: $(CTS_DIR)/eq_slice.def

$(CTS_DIR)/eq_slice.def: $(STITCH_DIR)/eq_slice.def $(LAYOUT_SDC) flow/cts.tcl flow/read_design.tcl flow/settings.tcl $(REPAIR_HOOK)
	mkdir -p $(@D)
	rm -f $@
	$(TWO_CORNERS) $(LAYOUT_ENV) IN_DIR=$(STITCH_DIR) OUT_DIR=$(@D) SDC=$(LAYOUT_SDC) $(PNR_RUN) flow/cts.tcl 2>&1 | tee $(@D)/cts.log

# Hold repair in scan shift, then in the 25G mode
$(HOLD_SCAN_DIR)/eq_slice.def: $(CTS_DIR)/eq_slice.def constraints/scan_shift.sdc flow/hold_mode.tcl
	mkdir -p $(@D)
	rm -f $@
	$(TWO_CORNERS) $(LAYOUT_ENV) IN_DIR=$(CTS_DIR) OUT_DIR=$(@D) SDC=constraints/scan_shift.sdc $(PNR_RUN) flow/hold_mode.tcl 2>&1 | tee $(@D)/hold.log

$(HOLD_25G_DIR)/eq_slice.def: $(HOLD_SCAN_DIR)/eq_slice.def constraints/func_25g.sdc flow/hold_mode.tcl
	mkdir -p $(@D)
	rm -f $@
	$(TWO_CORNERS) $(LAYOUT_ENV) IN_DIR=$(HOLD_SCAN_DIR) OUT_DIR=$(@D) SDC=constraints/func_25g.sdc $(PNR_RUN) flow/hold_mode.tcl 2>&1 | tee $(@D)/hold.log

# Global routing
global_route: $(GRT_DIR)/eq_slice.def

$(GRT_DIR)/eq_slice.def: $(HOLD_25G_DIR)/eq_slice.def flow/global_route.tcl
	mkdir -p $(@D)
	rm -f $@
	$(TWO_CORNERS) $(LAYOUT_ENV) IN_DIR=$(HOLD_25G_DIR) OUT_DIR=$(@D) SDC=$(LAYOUT_SDC) $(PNR_RUN) flow/global_route.tcl 2>&1 | tee $(@D)/global_route.log

# Detailed routing and fill
route: $(ROUTE_DIR)/eq_slice.def

$(ROUTE_DIR)/eq_slice.def: $(GRT_DIR)/eq_slice.def flow/detailed_route.tcl
	mkdir -p $(@D)
	rm -f $@
	$(TWO_CORNERS) $(LAYOUT_ENV) IN_DIR=$(GRT_DIR) OUT_DIR=$(@D) SDC=$(LAYOUT_SDC) $(PNR_RUN) flow/detailed_route.tcl 2>&1 | tee $(@D)/route.log

# Root delay trim on the routed database: measured as sign-off reads the
# clock arrival, then applied
TRIM_DIR := build/clock_trim
TRIM_MEASURE = $(OPENROAD) -threads $(PNR_THREADS) -no_init -no_splash -exit flow/clock_trim_measure.tcl
clock_trim: $(TRIM_DIR)/eq_slice.def

$(TRIM_DIR)/eq_slice.def: $(ROUTE_DIR)/eq_slice.def constraints/func_50g.sdc constraints/func_25g.sdc \
  constraints/scan_shift.sdc flow/clock_trim_measure.tcl flow/clock_trim.tcl flow/clock_edge.tcl flow/clock_edge.txt \
  flow/read_design.tcl flow/settings.tcl
	mkdir -p $(@D)
	rm -f $@ $(@D)/trim.txt $(@D)/source_*.txt
	$(LAYOUT_ENV) READ_ONLY=1 IN_DIR=$(ROUTE_DIR) OUT_DIR=$(@D) SDC=constraints/scan_shift.sdc CLOCK=scan_clk \
	  $(TRIM_MEASURE) 2>&1 | tee $(@D)/measure_scan_clk.log
	$(LAYOUT_ENV) READ_ONLY=1 SPEF_IN=$(@D)/trim.spef IN_DIR=$(ROUTE_DIR) OUT_DIR=$(@D) SDC=constraints/func_25g.sdc \
	  CLOCK=clk_b $(TRIM_MEASURE) 2>&1 | tee $(@D)/measure_clk_b.log
	$(LAYOUT_ENV) SPEF_IN=$(@D)/trim.spef IN_DIR=$(ROUTE_DIR) OUT_DIR=$(@D) SDC=constraints/func_50g.sdc CLOCK=clk_a \
	  $(TRIM_MEASURE) 2>&1 | tee $(@D)/measure.log
	rm -f $(@D)/trim.spef
	$(LAYOUT_ENV) IN_DIR=$(ROUTE_DIR) OUT_DIR=$(@D) $(PNR_RUN) flow/clock_trim.tcl 2>&1 | tee $(@D)/trim.log

# The trim on the routed layout aimed 40 ps over the target, beyond its
# reach, which must fail
.PHONY: clock-trim-selftest
clock-trim-selftest: $(TRIM_DIR)/eq_slice.def
	mkdir -p $(CHECKS_DIR)/trim_selftest
	cp $(TRIM_DIR)/source_*.txt $(CHECKS_DIR)/trim_selftest/
	if $(LAYOUT_ENV) TRIM_AIM=420 IN_DIR=$(ROUTE_DIR) OUT_DIR=$(CHECKS_DIR)/trim_selftest SDC=constraints/func_50g.sdc \
	  CLOCK=clk_a $(TRIM_MEASURE) > $(CHECKS_DIR)/trim_selftest/measure.log 2>&1; then \
	  echo "clock-trim-selftest: FAIL an aim out of reach passed"; exit 1; fi
	grep "^clock_trim:" $(CHECKS_DIR)/trim_selftest/measure.log
	grep -q "^clock_trim: FAIL" $(CHECKS_DIR)/trim_selftest/measure.log
	rm -f $(CHECKS_DIR)/trim_selftest/trim.spef
	echo "clock-trim-selftest: PASS the aim out of reach failed the trim"

# Mean clock arrival of the final layout in each mode, read as the trim reads it
.PHONY: clock-reading
clock-reading: $(FINAL_DIR)/eq_slice.gds flow/clock_trim_measure.tcl
	mkdir -p $(CHECKS_DIR)/clock_reading
	rm -f $(CHECKS_DIR)/clock_reading/trim.spef
	for entry in $(CLOCK_MODES); do \
	  mode=$${entry%%:*}; clock=$${entry##*:}; spef=""; \
	  if [ -s $(CHECKS_DIR)/clock_reading/trim.spef ]; then spef=$(CHECKS_DIR)/clock_reading/trim.spef; fi; \
	  $(LAYOUT_ENV) READ_ONLY=1 SPEF_IN=$$spef IN_DIR=$(FINAL_DIR) OUT_DIR=$(CHECKS_DIR)/clock_reading \
	    SDC=constraints/$$mode.sdc CLOCK=$$clock $(TRIM_MEASURE) > $(CHECKS_DIR)/clock_reading/$$mode.log 2>&1 || exit 1; \
	  grep "^clock_reading:" $(CHECKS_DIR)/clock_reading/$$mode.log || exit 1; \
	done
	rm -f $(CHECKS_DIR)/clock_reading/trim.spef

# Repair on the routed wires in every mode and corner, and fill
include flow/eco.mk

# The final database, which the layout checks read
LAYOUT_DIR := $(FILL_DIR)

# GDS of the final design with the kit's cell layouts
gds: $(FINAL_DIR)/eq_slice.gds $(FINAL_DIR)/eq_slice.png

$(FINAL_DIR)/eq_slice.gds: $(FILL_DIR)/eq_slice.def flow/gds.py
	mkdir -p $(@D)
	rm -f $@
	cp $(FILL_DIR)/eq_slice.def $(FINAL_DIR)/eq_slice.def
	python3 flow/gds.py $(FINAL_DIR)/eq_slice.def --top eq_slice --out $@ \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
	  $(foreach flavor,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	  --lef $(KIT_LEF)/fakeregfile_32x46.lef --lef $(KIT_LEF)/fakeregfile_64x64.lef \
	  --empty fakeregfile_32x46 --empty fakeregfile_64x64 2>&1 | tee $(FINAL_DIR)/gds.log
	test -s $@

# Picture of the routed layout
$(FINAL_DIR)/eq_slice.png: $(FILL_DIR)/eq_slice.def flow/picture.tcl flow/read_design.tcl
	mkdir -p $(@D)
	rm -f $@
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) DEF=$< PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	test -s $@

# Cell models for netlist simulation, from the slow corner's Liberty of every flavour
CHECKS_DIR := build/checks
MODEL_LIBS := $(foreach flavor,LVT RVT SLVT,$(foreach file,AO_$(flavor)_SS_nldm_211120.lib.gz \
  INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavor)_SS_nldm_211120.lib.gz SEQ_$(flavor)_SS_nldm_220123.lib,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(file)))

$(CHECKS_DIR)/cell_models.v: tools/tools.mk
	mkdir -p $(@D)
	$(call cell_models,$@,$(MODEL_LIBS))

# Scan shift through every chain of the routed netlist
check-scan: $(LAYOUT_DIR)/eq_slice.def $(CHECKS_DIR)/cell_models.v tests/scan/run.sh tests/scan/tb_scan_shift.sv
	tests/scan/run.sh $(CHECKS_DIR)/scan $(LAYOUT_DIR)/eq_slice.v $(STITCH_DIR)/chains.txt $(CHECKS_DIR)/cell_models.v

# The same with chain 0 claimed one flop longer than stitched, which must fail
check-scan-selftest: $(LAYOUT_DIR)/eq_slice.def $(CHECKS_DIR)/cell_models.v tests/scan/run.sh tests/scan/tb_scan_shift.sv
	mkdir -p $(CHECKS_DIR)/scan_selftest
	awk '$$2 == 0 { $$4 = $$4 + 1 } { print }' $(STITCH_DIR)/chains.txt > $(CHECKS_DIR)/scan_selftest/chains.txt
	if tests/scan/run.sh $(CHECKS_DIR)/scan_selftest $(LAYOUT_DIR)/eq_slice.v $(CHECKS_DIR)/scan_selftest/chains.txt \
	  $(CHECKS_DIR)/cell_models.v; then echo "check-scan-selftest: FAIL a wrong chain length passed"; exit 1; fi
	echo "check-scan-selftest: PASS the wrong chain length failed the check"

# Clock insertion delay and skew at the slow corner in each mode, and at the fast corner for information
CLOCK_CHECK = $(LAYOUT_ENV) IN_DIR=$(LAYOUT_DIR) $(PNR_RUN) flow/check_clocks.tcl
CLOCK_MODES := func_50g:clk_a func_25g:clk_b scan_shift:scan_clk

check-clocks: $(LAYOUT_DIR)/eq_slice.def flow/check_clocks.tcl
	mkdir -p $(CHECKS_DIR)
	failed=0; \
	for entry in $(CLOCK_MODES); do \
	  mode=$${entry%%:*}; clock=$${entry##*:}; \
	  CORNERS=fast SDC=constraints/$$mode.sdc CLOCK=$$clock $(CLOCK_CHECK) > $(CHECKS_DIR)/clocks_$${mode}_fast.log 2>&1 || failed=1; \
	  grep check_clocks $(CHECKS_DIR)/clocks_$${mode}_fast.log || failed=1; \
	  CORNERS=slow SDC=constraints/$$mode.sdc CLOCK=$$clock $(CLOCK_CHECK) > $(CHECKS_DIR)/clocks_$$mode.log 2>&1 || failed=1; \
	  grep check_clocks $(CHECKS_DIR)/clocks_$$mode.log || failed=1; \
	done; \
	[ $$failed -eq 0 ]

# The same with the first tree buffer slowed, and with one buffer of the root delay taken out, each of which must fail
check-clocks-selftest: $(LAYOUT_DIR)/eq_slice.def flow/check_clocks.tcl
	mkdir -p $(CHECKS_DIR)
	if BREAK_TREE=1 SDC=constraints/func_50g.sdc CLOCK=clk_a $(CLOCK_CHECK) > $(CHECKS_DIR)/clocks_selftest_slow_buffer.log 2>&1; then \
	  echo "check-clocks-selftest: FAIL a slowed tree buffer passed"; exit 1; fi
	grep "check_clocks" $(CHECKS_DIR)/clocks_selftest_slow_buffer.log
	grep -q "check_clocks: FAIL" $(CHECKS_DIR)/clocks_selftest_slow_buffer.log
	if SHORT_TREE=1 SDC=constraints/func_50g.sdc CLOCK=clk_a $(CLOCK_CHECK) > $(CHECKS_DIR)/clocks_selftest_short_tree.log 2>&1; then \
	  echo "check-clocks-selftest: FAIL a tree without one root delay buffer passed"; exit 1; fi
	grep "check_clocks" $(CHECKS_DIR)/clocks_selftest_short_tree.log
	grep -q "check_clocks: FAIL mean insertion" $(CHECKS_DIR)/clocks_selftest_short_tree.log
	echo "check-clocks-selftest: PASS the slowed tree buffer and the short tree failed the check"

# Setup and hold of the clock mux's gate enables at both corners
MUX_CHECK = $(LAYOUT_ENV) IN_DIR=$(LAYOUT_DIR) $(PNR_RUN) flow/check_mux_enables.tcl

check-mux-enables: $(LAYOUT_DIR)/eq_slice.def flow/check_mux_enables.tcl
	mkdir -p $(CHECKS_DIR)
	CORNERS=slow $(MUX_CHECK) 2>&1 | tee $(CHECKS_DIR)/mux_enables_slow.log | grep check_mux_enables
	CORNERS=fast $(MUX_CHECK) 2>&1 | tee $(CHECKS_DIR)/mux_enables_fast.log | grep check_mux_enables

# The same with the source periods cut to a tenth, which must fail
check-mux-enables-selftest: $(LAYOUT_DIR)/eq_slice.def flow/check_mux_enables.tcl
	mkdir -p $(CHECKS_DIR)
	if PERIOD_SCALE=0.1 CORNERS=slow $(MUX_CHECK) > $(CHECKS_DIR)/mux_enables_selftest.log 2>&1; then \
	  echo "check-mux-enables-selftest: FAIL periods cut to a tenth passed"; exit 1; fi
	grep -q "check_mux_enables: FAIL" $(CHECKS_DIR)/mux_enables_selftest.log
	echo "check-mux-enables-selftest: PASS periods cut to a tenth failed the check"

# Four-state reset: e_valid known after reset, in the RTL and in the routed netlist
check-xcheck: tests/xcheck/run.sh tests/xcheck/tb_reset_x.sv
	tests/xcheck/run.sh $(CHECKS_DIR)/xcheck rtl

check-xcheck-netlist: $(LAYOUT_DIR)/eq_slice.def $(CHECKS_DIR)/cell_models.v tests/xcheck/run.sh tests/xcheck/tb_reset_x.sv
	tests/xcheck/run.sh $(CHECKS_DIR)/xcheck netlist $(LAYOUT_DIR)/eq_slice.v $(CHECKS_DIR)/cell_models.v

# The RTL with an undriven east valid, which must fail
check-xcheck-selftest: tests/xcheck/run.sh tests/xcheck/tb_reset_x.sv
	if tests/xcheck/run.sh $(CHECKS_DIR)/xcheck_selftest broken; then \
	  echo "check-xcheck-selftest: FAIL an undriven e_valid passed"; exit 1; fi
	echo "check-xcheck-selftest: PASS the undriven e_valid failed the check"

# SLVT share of the final layout's instances
check-slvt: $(FINAL_DIR)/eq_slice.gds flow/check_slvt.py
	python3 flow/check_slvt.py $(FINAL_DIR)/eq_slice.def

# The same on a copy with every LVT cell made SLVT, which must fail
check-slvt-selftest: $(FINAL_DIR)/eq_slice.gds flow/check_slvt.py
	mkdir -p $(CHECKS_DIR)
	sed 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(FINAL_DIR)/eq_slice.def > $(CHECKS_DIR)/slvt_selftest.def
	if python3 flow/check_slvt.py $(CHECKS_DIR)/slvt_selftest.def; then \
	  echo "check-slvt-selftest: FAIL an all-SLVT copy passed"; exit 1; fi
	rm -f $(CHECKS_DIR)/slvt_selftest.def
	echo "check-slvt-selftest: PASS the all-SLVT copy failed the check"

# Floorplan rules on the placed layout
check-floorplan: $(PLACE_DIR)/eq_slice.def
	python3 flow/check_floorplan.py $< $(CHECK_ARGS)

# The same rules on broken copies of it
check-floorplan-selftest: $(PLACE_DIR)/eq_slice.def
	python3 flow/check_floorplan_selftest.py $< --out $(PLACE_DIR)/selftest $(CHECK_ARGS)
