# Clock mux check

MUX_CHECK_DIR := $(CHECKS_DIR)/mux
MUX_SDF_DIR := $(MUX_CHECK_DIR)
MUX_BENCH := tests/mux/run.sh tests/mux/tb_mux_check.sv tests/mux/tb_mux_source.sv tests/mux/tb_mux_clear_check.sv \
  tools/mux_sim.sh
MUX_RTL := rtl/eq_clk_mux.sv rtl/eq_clk_owner.sv rtl/eq_clk_gate.sv rtl/eq_sync.sv $(wildcard tb/cells/*.sv) \
  tests/mux/mux_rtl_dut.sv tests/mux/tb_mux_rtl_hooks.sv
MUX_CUT := tests/mux/cut_netlist.py tests/mux/cut_sdf.py tests/mux/summary.py
MUX_SEEDS := 1 2 3
MUX_LEFS := $(foreach flavor,L R SL,$(KIT_LEF)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)

.PHONY: check-mux check-mux-selftest check-mux-netlist check-mux-netlist-selftest check-mux-output-selftest \
  clock-stages clock-stages-selftest clock-liberty-edges clock-whatif

# Select changes at random phase among the three sources, on the RTL
check-mux: $(MUX_BENCH) $(MUX_RTL)
	tests/mux/run.sh $(MUX_CHECK_DIR)/rtl rtl

# The same with a clock gate that has lost its latch, and with a hold that a
# peer's release clears only at the holder's next edge, which must both fail
check-mux-selftest: $(MUX_BENCH) $(MUX_RTL)
	if tests/mux/run.sh $(MUX_CHECK_DIR)/rtl_selftest rtl-broken; then \
	  echo "check-mux-selftest: FAIL a clock gate without its latch passed"; exit 1; fi
	grep -q "^MUX FAIL" $(MUX_CHECK_DIR)/rtl_selftest/mux_rtl-broken_seed1.log
	grep -q "partial core pulses" $(MUX_CHECK_DIR)/rtl_selftest/mux_rtl-broken_seed1.log
	echo "check-mux-selftest: PASS the clock gate without its latch failed the check"
	if tests/mux/run.sh $(MUX_CHECK_DIR)/rtl_selftest rtl-late-hold; then \
	  echo "check-mux-selftest: FAIL a late hold release passed"; exit 1; fi
	grep -q "^MUX FAIL" $(MUX_CHECK_DIR)/rtl_selftest/mux_rtl-late-hold_seed1.log
	grep -q ": [1-9][0-9]* changes of a gate clock input with the enable high or the gate open" \
	  $(MUX_CHECK_DIR)/rtl_selftest/mux_rtl-late-hold_seed1.log
	echo "check-mux-selftest: PASS the late hold release failed the watch on the gate clock inputs"

# Delays of the routed layout with extracted wires, one corner a run
$(MUX_CHECK_DIR)/eq_slice_%.sdf: $(LAYOUT_DIR)/eq_slice.def flow/write_sdf.tcl flow/read_design.tcl
	mkdir -p $(@D)
	rm -f $@
	CORNERS=$* SDF=$@ $(LAYOUT_ENV) IN_DIR=$(LAYOUT_DIR) $(PNR_RUN) flow/write_sdf.tcl 2>&1 | tee $(@D)/write_sdf_$*.log | grep write_sdf
	test -s $@

# The same stimulus and monitor on the routed mux and tree: folder, kind, corner, seed
MUX_NETLIST_RUN = tests/mux/run.sh --seed $(4) $(MUX_CHECK_DIR)/$(1) $(2) $(3) $(LAYOUT_DIR)/eq_slice.v \
  $(MUX_SDF_DIR)/eq_slice_$(3).sdf $(CHECKS_DIR)/cell_models.v $(MUX_LEFS)

# Every seed at both corners, then the shortest phases of all runs
check-mux-netlist: $(MUX_SDF_DIR)/eq_slice_slow.sdf $(MUX_SDF_DIR)/eq_slice_fast.sdf $(CHECKS_DIR)/cell_models.v \
  $(MUX_BENCH) $(MUX_CUT)
	failed=0; runs=(); \
	for corner in slow fast; do \
	  for seed in $(MUX_SEEDS); do \
	    folder=netlist_$${corner}_seed$$seed; \
	    $(call MUX_NETLIST_RUN,$$folder,netlist,$$corner,$$seed) || failed=1; \
	    runs+=(--run $$corner $$seed $(MUX_CHECK_DIR)/$$folder/mux_netlist_$${corner}_seed$$seed.log); \
	  done; \
	done; \
	python3 tests/mux/summary.py "$${runs[@]}" || failed=1; \
	[ $$failed -eq 0 ]

# The clk_b gate's enable made 30 ns late, which must fail
check-mux-netlist-selftest: $(MUX_SDF_DIR)/eq_slice_slow.sdf $(CHECKS_DIR)/cell_models.v $(MUX_BENCH) $(MUX_CUT)
	if $(call MUX_NETLIST_RUN,netlist_selftest,netlist-broken,slow,1); then \
	  echo "check-mux-netlist-selftest: FAIL a late gate enable passed"; exit 1; fi
	grep -q "^MUX FAIL" $(MUX_CHECK_DIR)/netlist_selftest/mux_netlist-broken_slow_seed1.log
	grep -q "partial core pulses" $(MUX_CHECK_DIR)/netlist_selftest/mux_netlist-broken_slow_seed1.log
	echo "check-mux-netlist-selftest: PASS the late gate enable failed the check"

# A register on an inverted root branch below the routed NOR3 and inverter
# output, which must be left out, and two broken copies of the cut, which must
# be refused. The OR3 output of an older layout is rewritten into both first.
check-mux-output-selftest: $(MUX_SDF_DIR)/eq_slice_slow.sdf $(CHECKS_DIR)/cell_models.v $(MUX_BENCH) $(MUX_CUT) \
  tests/mux/nor_output.py tests/mux/output_selftest.sh
	tests/mux/output_selftest.sh $(MUX_CHECK_DIR)/output_selftest $(LAYOUT_DIR)/eq_slice.v \
	  $(MUX_SDF_DIR)/eq_slice_slow.sdf $(CHECKS_DIR)/cell_models.v $(MUX_LEFS)

# Rise and fall delay of each stage of the clock paths, from the SDF at both
# corners, with the distortion at the mux output and the register pins. A
# report, not a check: it fails only where it can't read a path.
clock-stages: $(MUX_SDF_DIR)/eq_slice_slow.sdf $(MUX_SDF_DIR)/eq_slice_fast.sdf flow/clock_stages.py
	for corner in slow fast; do \
	  python3 flow/clock_stages.py $(MUX_SDF_DIR)/eq_slice_$$corner.sdf --corner $$corner \
	    > $(CHECKS_DIR)/clock_stages_$$corner.rpt || exit 1; \
	  tail -6 $(CHECKS_DIR)/clock_stages_$$corner.rpt; \
	done

# The report on a copy of the slow SDF with the output inverter's falling
# delay 5 ps longer, which must move the distortion at the mux output by 5 ps,
# and with a register's clock wire taken out, which must stop the report
clock-stages-selftest: $(MUX_SDF_DIR)/eq_slice_slow.sdf flow/clock_stages.py flow/clock_stages_selftest.py
	python3 flow/clock_stages_selftest.py $(MUX_SDF_DIR)/eq_slice_slow.sdf $(CHECKS_DIR)/clock_stages_selftest

# The kit's SLVT buffers in chains, from the Liberty at SS and FF
LIBERTY_EDGES_LIBS := SS=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  FF=$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz

clock-liberty-edges: flow/liberty_edges.py
	mkdir -p $(CHECKS_DIR)
	python3 flow/liberty_edges.py $(LIBERTY_EDGES_LIBS) > $(CHECKS_DIR)/liberty_edges.rpt
	grep -E "BUFx(4|8|12|4f|6f|12f)_ASAP7_75t_SL +4 " $(CHECKS_DIR)/liberty_edges.rpt

# Cells of the clock path swapped on the routed database, at one corner
# (CORNERS), from a file of variants (VARIANTS); see flow/clock_whatif.tcl
clock-whatif: $(LAYOUT_DIR)/eq_slice.def flow/clock_whatif.tcl
	test -n "$(VARIANTS)"
	CORNERS=$(or $(CORNERS),slow) VARIANTS=$(VARIANTS) $(LAYOUT_ENV) IN_DIR=$(LAYOUT_DIR) $(PNR_RUN) \
	  flow/clock_whatif.tcl 2>&1 | tee $(CHECKS_DIR)/clock_whatif.log | grep clock_whatif
