# Constraints of one mode with the port budgets resolved on the routed block

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/handoff_slacks.tcl

read_db $::env(ODB)
read_spef $::env(SPEF)

# Read the source constraints as sign-off does, after the parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Write them out with every value and reference pin resolved
set written $::env(WRITTEN_SDC)
write_sdc -digits 4 $written
puts "handoff_sdc: wrote $written"

# Record the slacks under the source constraints for the check of the written file
set reference $::env(REFERENCE)
write_slacks $reference

# Record the clock arrival at each reference pin, early and late
set text [read [set file [open $written]]]
close $file
set out [open $reference a]
foreach {-> clock pin} [regexp -all -inline {\-clock \[get_clocks \{(\S+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[info exists seen($clock,$pin)]} continue
  set seen($clock,$pin) 1
  with_output_to_variable arrival [list report_arrival -digits 4 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $arrival -> early late]} {
    error "no rising arrival of $clock at $pin in: $arrival"
  }
  puts $out "reference $clock $pin $early $late"
}
close $out
puts "handoff_sdc: slacks and reference arrivals in $reference"
