# Abstract and netlists of the routed block

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(ODB)
set out $::env(OUT_DIR)

# Obstruct every used layer over the whole die
write_abstract_lef -bloat_occupied_layers $out/eq_slice.lef
puts "handoff_physical: wrote $out/eq_slice.lef"

# Write the netlist with every cell, then the one for simulation
# The second leaves out the cells that have no function, as the routing stage does.
write_verilog $out/eq_slice.v
write_verilog -remove_cells [concat $fill_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL}] \
  $out/eq_slice_sim.v
puts "handoff_physical: wrote $out/eq_slice.v and $out/eq_slice_sim.v"
