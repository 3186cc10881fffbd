# Parasitics read back onto the routed block

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl

read_db $::env(ODB)
read_spef $::env(SPEF)

# List the drivers left without parasitics, each with the loads of its net
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  error "no annotation summary in: $text"
}
set out [open $::env(DUMP) w]
puts $out "drivers $count"
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne "" && $net ne "NULL"} {
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  puts $out "unannotated $name $loads"
}
close $out
puts "handoff_read_spef: $count drivers without parasitics, listed in $::env(DUMP)"
