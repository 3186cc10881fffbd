# Timing model of the routed block in one mode at one corner

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl

read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the mode's constraints without port drivers
# A driver on a clock port would count into every arc of the model.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write the block as one cell
set library eq_slice_$::env(MODE)_$::env(CORNER)
write_timing_model -library_name $library -cell_name eq_slice $::env(LIB)
puts "handoff_liberty: wrote $library to $::env(LIB)"
