# Instances and ports of a netlist or database read back

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl

# Link the netlist, or load the database
if {[info exists ::env(NETLIST)]} {
  read_verilog $::env(NETLIST)
  link_design eq_slice
  set source $::env(NETLIST)
} else {
  read_db $::env(ODB)
  set source $::env(ODB)
}
set block [ord::get_db_block]

# Write the top, its signal ports and every instance with its cell
set out [open $::env(DUMP) w]
puts $out "top [$block getName]"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $out "port [$bterm getName] [$bterm getIoType]"
}
foreach inst [$block getInsts] {
  puts $out "instance [$inst getName] [[$inst getMaster] getName]"
}
close $out
puts "handoff_read_netlist: [llength [$block getInsts]] instances of $source in $::env(DUMP)"
