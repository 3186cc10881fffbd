# Equivalence of the layout netlist with the RTL

LAYOUT_DIR ?= build/fill
EQUIV_NETLIST ?= $(LAYOUT_DIR)/eq_slice.v
EQUIV_DIR := build/equiv
EQUIV_REF_DIR := $(EQUIV_DIR)/reference
EQUIV_STAGES := $(SYNTH_DIR)/stages
EQUIV_THREADS = 4
EQUIV_WALL_S = 1200
EQUIV_LAYOUT_WALL_S = 480
EQUIV_RSS_GB = 16

# Slow corner of every flavour, as in synthesis, and the macros last
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach flavor,LVT RVT SLVT,$(foreach file,AO_$(flavor)_SS_nldm_211120.lib.gz \
  INVBUF_$(flavor)_SS_nldm_220122.lib.gz OA_$(flavor)_SS_nldm_211120.lib.gz \
  SIMPLE_$(flavor)_SS_nldm_211120.lib.gz SEQ_$(flavor)_SS_nldm_220123.lib,$(EQUIV_LIB_DIR)/asap7sc7p5t_$(file))) \
  $(EQUIV_LIB_DIR)/fakeregfile_32x46.lib $(EQUIV_LIB_DIR)/fakeregfile_64x64.lib
EQUIV_CLOCKS := $(shell python3 -c 'import json; print(" ".join(c["port"] for c in json.load(open("design.json"))["clocks"]))')

EQUIV_RUN = EQUIV_LIBS="$(EQUIV_LIBS)" EQUIV_CLOCKS="$(EQUIV_CLOCKS)" EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) EQUIV_LAYOUT_WALL_S=$(EQUIV_LAYOUT_WALL_S) EQUIV_RSS_GB=$(EQUIV_RSS_GB) tools/equiv.sh

.PHONY: equiv equiv-selftest

# The final layout stage writes the netlist beside its DEF
$(LAYOUT_DIR)/eq_slice.v: $(LAYOUT_DIR)/eq_slice.def ;

# Reference from the RTL, macros as black boxes and without the scan outputs
$(EQUIV_REF_DIR)/eq_slice_ref.v: design.json $(RTL_FILES) tools/equiv.mk
	mkdir -p $(@D)
	$(SYNTH) ref --top eq_slice $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
	  --blackbox fakeregfile_32x46 --blackbox fakeregfile_64x64 --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(RTL_FILES) 2>&1 | tee $(@D)/reference.log

# Prove the synthesis netlist against it, then the layout netlist against the synthesis netlist
equiv: $(EQUIV_REF_DIR)/eq_slice_ref.v $(EQUIV_NETLIST) $(NETLIST)
	mkdir -p $(EQUIV_DIR)
	$(EQUIV_RUN) $(EQUIV_DIR)/run $(EQUIV_NETLIST) $(EQUIV_REF_DIR) $(EQUIV_STAGES) $(NETLIST) 2>&1 | tee $(EQUIV_DIR)/equiv.log

# The same check with one AND gate made an OR, which must be found different
# Take the gate that steers the west port's packet flag register, right behind its port, because a changed gate
# deep in the datapath can leave the checker without an answer (exit 2) in place of a difference. On R22 a changed
# gate before the output data registers left both layout jobs without one: there the layout netlist lacks 14
# merged registers of the synthesis netlist, and 11 clock gates and copies of them have no partner. The gate is
# changed once in the layout netlist and once in the synthesis netlist, so that each of the two jobs is seen to
# find it.
EQUIV_SWAP = python3 tools/swap_cell.py --master AND2x2_ASAP7_75t_R --new-master OR2x2_ASAP7_75t_R --toward u_ingress.pkt_q

# Run one case of the self-test: name, layout netlist, synthesis netlist, jobs of which one must report the difference
define equiv_selftest_case
	echo "equiv-selftest: case $(1)"
	status=0; $(EQUIV_RUN) $(EQUIV_DIR)/selftest/$(1) $(2) $(EQUIV_REF_DIR) $(EQUIV_STAGES) $(3) \
	  > $(EQUIV_DIR)/selftest/$(1).log 2>&1 || status=$$?; \
	cat $(EQUIV_DIR)/selftest/$(1).log; \
	if [ $$status -ne 1 ]; then echo "equiv-selftest: FAIL case $(1), the changed gate gave exit $$status, not 1"; exit 1; fi
	python3 -c 'import json, os, sys; sys.exit(not any(os.path.isfile(path) and json.load(open(path))["verdict"] == "NOT-EQUIVALENT" for path in sys.argv[1:]))' \
	  $(foreach job,$(4),$(EQUIV_DIR)/selftest/$(1)/$(job)/report.json) \
	  || { echo "equiv-selftest: FAIL case $(1), no report names a difference"; exit 1; }
	echo "equiv-selftest: case $(1) found the changed gate"
endef

equiv-selftest: $(EQUIV_REF_DIR)/eq_slice_ref.v $(EQUIV_NETLIST) $(NETLIST)
	rm -rf $(EQUIV_DIR)/selftest
	mkdir -p $(EQUIV_DIR)/selftest
	$(EQUIV_SWAP) $(EQUIV_NETLIST) -o $(EQUIV_DIR)/selftest/layout_changed.v
	$(EQUIV_SWAP) $(NETLIST) -o $(EQUIV_DIR)/selftest/synthesis_changed.v
	$(call equiv_selftest_case,layout,$(EQUIV_DIR)/selftest/layout_changed.v,$(NETLIST),layout trace)
	$(call equiv_selftest_case,synthesis,$(EQUIV_NETLIST),$(EQUIV_DIR)/selftest/synthesis_changed.v,synthesis)
	echo "equiv-selftest: PASS the changed gate was found in both netlists"
