# Spare cell check

SPARES_PLAN := $(PLACE_DIR)/spares.txt
SPARES_SETTINGS := flow/settings.tcl
SPARES_DIR := $(CHECKS_DIR)/spares
SPARES_LEFS := $(foreach flavor,L R SL,--lef $(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  --lef $(KIT_LEF)/fakeregfile_32x46.lef --lef $(KIT_LEF)/fakeregfile_64x64.lef
SPARES_SCRIPTS := flow/check_spares.py flow/check_spares_selftest.py flow/check_floorplan.py
SPARES_FIXTURE := tests/spares/eq_fixture.def --plan tests/spares/spares.txt --settings tests/spares/settings.tcl

.PHONY: check-spares check-spares-selftest check-spares-fixture

# Spare groups of the final layout against their plan and the settings
check-spares: $(FINAL_DIR)/eq_slice.gds $(SPARES_SCRIPTS)
	mkdir -p $(SPARES_DIR)
	python3 flow/check_spares.py $(FINAL_DIR)/eq_slice.def --plan $(SPARES_PLAN) --settings $(SPARES_SETTINGS) \
	  $(SPARES_LEFS) --report $(SPARES_DIR)/spares.rpt

# Three broken copies of the final layout, each of which must fail for its own reason
check-spares-selftest: $(FINAL_DIR)/eq_slice.gds $(SPARES_SCRIPTS)
	python3 flow/check_spares_selftest.py $(FINAL_DIR)/eq_slice.def --plan $(SPARES_PLAN) \
	  --settings $(SPARES_SETTINGS) $(SPARES_LEFS) --out $(SPARES_DIR)/selftest

# The small layout of tests/spares, which must pass, and eleven broken copies of it
check-spares-fixture: $(SPARES_SCRIPTS) tests/spares/eq_fixture.def tests/spares/spares.txt tests/spares/settings.tcl
	mkdir -p $(SPARES_DIR)/fixture
	python3 flow/check_spares.py $(SPARES_FIXTURE) $(SPARES_LEFS) --report $(SPARES_DIR)/fixture/spares.rpt
	python3 flow/check_spares_selftest.py $(SPARES_FIXTURE) $(SPARES_LEFS) --more --out $(SPARES_DIR)/fixture
