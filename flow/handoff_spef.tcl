# Parasitics of the routed block at one corner

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl

read_db $::env(ODB)

# Extract with the kit's rules, which serve every corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
puts "handoff_spef: wrote $::env(SPEF) at the $::env(CORNERS) corner"
