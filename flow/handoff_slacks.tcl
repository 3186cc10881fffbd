# Worst slacks and port slacks

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 4]
  if {![regexp {worst slack \S+ (\S+)} $text -> slack]} {
    error "no worst $side slack in: $text"
  }
  return $slack
}

# Write the worst setup and hold slack and both slacks of every port
proc write_slacks {file} {
  set out [open $file w]
  puts $out "worst setup [worst_slack max]"
  puts $out "worst hold [worst_slack min]"
  foreach port [concat [all_inputs] [all_outputs]] {
    set slacks [lmap side {slack_max slack_min} { get_property $port $side }]
    puts $out "port [get_full_name $port] [join $slacks]"
  }
  close $out
}
