# Placed timing of one more mode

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
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $reports/paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $reports/hold_paths.rpt
report_worst_slack -max -digits 1 > $reports/slack.rpt
report_wns -max -digits 1 >> $reports/slack.rpt
report_tns -max -digits 1 >> $reports/slack.rpt
report_worst_slack -min -digits 1 >> $reports/slack.rpt
puts "mode timing: [string trim [exec cat $reports/slack.rpt]]"
