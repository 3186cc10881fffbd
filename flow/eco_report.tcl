# Timing table of one mode

# Endpoint slacks of a path report in end format, the worst for each endpoint.
# A line that is neither a heading nor an endpoint stops the stage, so that a
# changed report never reads as a clean one.
proc endpoint_slacks {text} {
  set slacks {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "No paths found." || [regexp {^(max_delay|min_delay)/(setup|hold) group } $line]
        || [regexp {^Required +Actual$} $line] || [regexp {^Endpoint +Delay +Delay +Slack$} $line]
        || [regexp {^-+$} $line]} {
      continue
    }
    if {![regexp {^(\S+)(?: \([^)]*\))? +-?[0-9.]+ +-?[0-9.]+ +(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
      error "eco_report: unparsed line: $line"
    }
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}

# Count the rows of a limit report that fail, stopping on any other line
proc limit_violations {text} {
  set count 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string match "*(VIOLATED)" $line]} {
      incr count
    } elseif {$line ne "" && ![regexp {^max (slew|capacitance|fanout)$} $line]
        && ![regexp {^Pin +Limit +\S+ +Slack$} $line] && ![regexp {^-+$} $line]} {
      error "eco_report: unparsed line: $line"
    }
  }
  return $count
}

# Scene options of a corner, none in a session of one corner
proc scene_options {corner} {
  expr {[llength $::corner_names] > 1 ? [list -scenes $corner] : {}}
}

# Worst slack, total negative slack, endpoints under the target and endpoints
# under 0 of one side at one corner
proc side_figures {corner path_delay target} {
  with_output_to_variable worst_text {
    report_checks -path_delay $path_delay {*}[scene_options $corner] -format end -group_path_count 1 \
      -endpoint_path_count 1 -no_line_splits
  }
  set worst_slacks [endpoint_slacks $worst_text]
  if {[dict size $worst_slacks] == 0} {
    error "eco_report: no $path_delay path at corner $corner"
  }
  set worst [tcl::mathfunc::min {*}[dict values $worst_slacks]]

  with_output_to_variable low_text {
    report_checks -path_delay $path_delay {*}[scene_options $corner] -format end -slack_max $target \
      -group_path_count 1000000 -endpoint_path_count 1 -no_line_splits
  }
  set tns 0.0
  set under_target 0
  set failing 0
  dict for {pin slack} [endpoint_slacks $low_text] {
    if {$slack < $target} {
      incr under_target
    }
    if {$slack < 0} {
      incr failing
      set tns [expr {$tns + $slack}]
    }
  }
  return [list $worst $tns $under_target $failing]
}

# One row for each corner: setup and hold figures, then slew, capacitance and
# fanout violations
proc mode_timing {setup_target hold_target} {
  set rows {}
  foreach corner $::corner_names {
    set setup [side_figures $corner max $setup_target]
    set hold [side_figures $corner min $hold_target]
    set limits {}
    foreach check {-max_slew -max_capacitance -max_fanout} {
      with_output_to_variable text {
        report_check_types $check -violators {*}[scene_options $corner]
      }
      lappend limits [limit_violations $text]
    }
    lappend rows [list $corner {*}$setup {*}$hold {*}$limits]
  }
  return $rows
}

# One line on what a table holds under its targets
proc timing_verdict {mode label rows} {
  set counts {0 0 0 0 0 0 0}
  foreach row $rows {
    set counts [lmap count $counts figure [lmap index {3 4 7 8 9 10 11} {lindex $row $index}] {expr {$count + $figure}}]
  }
  lassign $counts setup_under setup_failing hold_under hold_failing slew capacitance fanout
  if {[tcl::mathop::+ {*}$counts] == 0} {
    return "$mode $label: every corner meets the setup and hold targets and every limit"
  }
  return "$mode $label: $setup_under setup ends under the target ($setup_failing under 0),\
    $hold_under hold ends under the target ($hold_failing under 0), $slew slew, $capacitance capacitance\
    and $fanout fanout violations, summed over the corners"
}

# Print a table, and write it to a file when one is named
proc print_timing {mode label rows {file ""}} {
  set lines [list [format "%-10s %-7s %-7s %12s %10s %6s %6s %11s %10s %6s %6s %5s %5s %6s" \
    mode corner when setup_worst setup_tns under fail hold_worst hold_tns under fail slew cap fanout]]
  foreach row $rows {
    lassign $row corner setup_worst setup_tns setup_under setup_failing hold_worst hold_tns hold_under hold_failing \
      slew capacitance fanout
    lappend lines [format "%-10s %-7s %-7s %12.1f %10.1f %6d %6d %11.1f %10.1f %6d %6d %5d %5d %6d" \
      $mode $corner $label $setup_worst $setup_tns $setup_under $setup_failing $hold_worst $hold_tns $hold_under \
      $hold_failing $slew $capacitance $fanout]
  }
  lappend lines [timing_verdict $mode $label $rows]
  foreach line $lines {
    puts "eco: $line"
  }
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel [join $lines "\n"]
    close $channel
  }
}
