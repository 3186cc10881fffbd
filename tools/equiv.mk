# Equivalence of the layout netlist with the RTL

ROUTE_DIR ?= build/route
EQUIV_NETLIST ?= $(ROUTE_DIR)/eq_slice.v
EQUIV_DIR := build/equiv
EQUIV_REF_DIR := $(EQUIV_DIR)/reference
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_THREADS = 4
EQUIV_WALL_S = 1800
EQUIV_RSS_GB = 16

# Slow corner of every flavour, as in synthesis, and the macros last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach flavor,LVT RVT SLVT,$(foreach file,AO_$(flavor)_SS_nldm_211120.lib.gz \
  INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavor)_SS_nldm_211120.lib.gz SEQ_$(flavor)_SS_nldm_220123.lib,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(file))) \
  $(EQUIV_LIB_DIR)/fakeregfile_32x46.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

EQUIV_RUN = EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_RSS_GB=$(EQUIV_RSS_GB) tools/equiv.sh

.PHONY: equiv equiv-selftest

# Detailed routing writes the netlist beside its DEF
$(ROUTE_DIR)/eq_slice.v: $(ROUTE_DIR)/eq_slice.def ;

# Reference from the RTL, macros as black boxes and without the scan outputs
$(EQUIV_REF_DIR)/eq_slice_ref.v: design.json $(RTL_FILES) tools/equiv.mk
	mkdir -p $(@D)
	$(SYNTH) ref --top eq_slice $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --blackbox fakeregfile_32x46 --blackbox fakeregfile_64x64 --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(@D)/reference.log

# Prove the netlist against it, with the synthesis stages as hints
equiv: $(EQUIV_REF_DIR)/eq_slice_ref.v $(EQUIV_NETLIST) $(NETLIST)
	mkdir -p $(EQUIV_DIR)
	$(EQUIV_RUN) $(EQUIV_DIR)/run $(EQUIV_NETLIST) $(EQUIV_REF_DIR) $(EQUIV_STAGES) 2>&1 | tee $(EQUIV_DIR)/equiv.log

# The same check on a copy with one AND gate made an OR, which must be found different
# Take the gate that steers the output data registers, because a changed gate deep in the datapath can leave the
# checker without an answer (exit 2) in place of a difference.
equiv-selftest: $(EQUIV_REF_DIR)/eq_slice_ref.v $(EQUIV_NETLIST) $(NETLIST)
	mkdir -p $(EQUIV_DIR)/selftest
	python3 tools/swap_cell.py $(EQUIV_NETLIST) --master AND2x2_ASAP7_75t_R --new-master OR2x2_ASAP7_75t_R \
	  --toward u_egress.data_q -o $(EQUIV_DIR)/selftest/eq_slice.v
	status=0; $(EQUIV_RUN) $(EQUIV_DIR)/selftest/run $(EQUIV_DIR)/selftest/eq_slice.v $(EQUIV_REF_DIR) $(EQUIV_STAGES) \
	  > $(EQUIV_DIR)/selftest/equiv.log 2>&1 || status=$$?; \
	cat $(EQUIV_DIR)/selftest/equiv.log; \
	if [ $$status -ne 1 ]; then echo "equiv-selftest: FAIL the changed gate gave exit $$status, not 1"; exit 1; fi
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "NOT-EQUIVALENT")' \
	  $(EQUIV_DIR)/selftest/run/report.json || { echo "equiv-selftest: FAIL the report names no difference"; exit 1; }
	echo "equiv-selftest: PASS the changed gate was found"
