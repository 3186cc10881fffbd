# Placed design reports

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
estimate_parasitics -placement

set reports $::env(OUT_DIR)
file mkdir $reports

# Report timing with ideal clocks
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/hold_paths.rpt
report_worst_slack -max -digits 1 > $reports/slack.rpt
report_wns -max -digits 1 >> $reports/slack.rpt
report_tns -max -digits 1 >> $reports/slack.rpt
report_worst_slack -min -digits 1 >> $reports/slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/design_rules.rpt
puts "reports: timing in $reports/paths.rpt and $reports/slack.rpt"

# Report area and utilization
report_design_area > $reports/area.rpt

# Count the flavours
set counts [dict create]
set areas [dict create]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavor
  dict incr counts $flavor
  dict incr areas $flavor [expr {[$master getWidth] * [$master getHeight]}]
}
set total 0
dict for {flavor count} $counts {
  incr total $count
}
set report [open $reports/flavors.rpt w]
dict for {flavor count} $counts {
  puts $report [format "%-3s %7d cells %5.1f%%  %9.1f um2" $flavor $count [expr {100.0 * $count / $total}] \
    [expr {double([dict get $areas $flavor]) / $dbu / $dbu}]]
}
close $report
puts "reports: flavours in $reports/flavors.rpt"

# Estimate congestion by a global route that is not kept. The ideal clock
# nets are left out, since the tree will split them.
tee -file $reports/congestion.rpt -quiet {
  global_route -allow_congestion -verbose -skip_large_fanout_nets 1000 \
    -congestion_report_file $reports/overflow.rpt
}
puts "reports: congestion in $reports/congestion.rpt"

# Gather the figures into one summary, written last
set summary [open $reports/summary.rpt w]
foreach name {slack.rpt area.rpt flavors.rpt} {
  set handle [open $reports/$name]
  puts -nonewline $summary [read $handle]
  close $handle
}
set handle [open $reports/congestion.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {GRT-9011|^Total } $line]} {
    puts $summary $line
  }
}
close $handle
close $summary
set handle [open $reports/summary.rpt]
puts -nonewline [read $handle]
close $handle
