# Hold repair in one more mode

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# Keep the clock gates and the mux's output stage as instantiated, in SLVT
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells {u_clk_mux.u_clk_nor u_clk_mux.u_clk_out u_clk_mux.g_source*.u_owner.u_clear}]
set_dont_touch [get_cells ${root_delay_prefix}_*]
set_wire_rc -clock -layer $clock_bottom_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Repair hold at the fast corner and legalize
estimate_parasitics -placement
puts "hold_mode: $::env(SDC) before repair"
report_worst_slack -min -digits 1
report_wns -digits 1
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "hold_mode: $::env(SDC) after repair"
report_worst_slack -min -digits 1
report_wns -digits 1

set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
puts "hold_mode: wrote $out/eq_slice.def"
