# Fill

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# Save the final design
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
# Netlist for simulation, without the cells that have no function
write_verilog -remove_cells [concat $fill_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL}] $out/eq_slice.v
puts "fill: wrote $out/eq_slice.def"
