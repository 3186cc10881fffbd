# Detailed routing

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# Route on the guides of the global route, curing antennas on the way
set out $::env(OUT_DIR)
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -verbose 1

# Save the routed design, without fill, for the ECO stage
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $out/eq_slice.v
puts "detailed_route: wrote $out/eq_slice.def"
