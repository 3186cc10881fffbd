# Timing of one mode on the routed wires

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl
source $flow/eco_report.tcl

# Targets from the make command line override the settings
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}

# Routed design without fill, which carries no signal
read_db $::env(IN_DIR)/eq_slice.odb
remove_fillers
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

print_timing $::env(MODE) $::env(LABEL) [mode_timing $eco_setup_margin $eco_hold_margin] $::env(REPORT)
