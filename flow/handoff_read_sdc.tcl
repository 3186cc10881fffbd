# Slacks of the routed block under a written constraint file

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/handoff_slacks.tcl

read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the written file alone, with none of the sign-off helpers defined
foreach helper {at_mean_arrival mean_clock_arrival} {
  if {[info commands $helper] ne ""} { error "$helper is defined before the constraints are read" }
}
read_sdc $::env(WRITTEN_SDC)

write_slacks $::env(SLACKS)
puts "handoff_read_sdc: slacks in $::env(SLACKS)"
