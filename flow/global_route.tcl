# Global routing

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_bottom_layer

# Route signals on M2 to M7 and clocks on M5 to M7
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer
set_global_routing_layer_adjustment $bottom_layer-$top_layer $routing_adjustment

set out $::env(OUT_DIR)
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt

# Timing on the global routes
estimate_parasitics -global_routing
puts "global_route: timing on the global routes"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Save the routed guides with the design
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
puts "global_route: wrote $out/eq_slice.def"
