# Layout flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_SDC := constraints/func_50g.sdc
OPENROAD ?= openroad
LAYOUT_ENV = FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR)

FLOORPLAN_DIR := build/floorplan
SCAN_SWAP_DIR := build/scan_swap
PLACE_DIR := build/place

FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/read_design.tcl flow/settings.tcl flow/scan_flops.tcl \
  flow/macros.tcl flow/pins.tcl flow/channels.tcl flow/power_grid.tcl

KIT_LEF := $(PLATFORM_DIR)/lef
CHECK_ARGS := --settings flow/settings.tcl --tech-lef $(KIT_LEF)/asap7_tech_1x_201209.lef \
  $(foreach flavor,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  --lef $(KIT_LEF)/fakeregfile_32x46.lef --lef $(KIT_LEF)/fakeregfile_64x64.lef

.PHONY: floorplan scan_swap place check-floorplan check-floorplan-selftest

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
$(PLACE_DIR)/eq_slice.def: $(SCAN_SWAP_DIR)/eq_slice.def $(LAYOUT_SDC) flow/place.tcl flow/read_design.tcl flow/settings.tcl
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

# Floorplan rules on the placed layout
check-floorplan: $(PLACE_DIR)/eq_slice.def
	python3 flow/check_floorplan.py $< $(CHECK_ARGS)

# The same rules on broken copies of it
check-floorplan-selftest: $(PLACE_DIR)/eq_slice.def
	python3 flow/check_floorplan_selftest.py $< --out $(PLACE_DIR)/selftest $(CHECK_ARGS)
