# Setup and hold of the clock mux's gate enables against their own source clocks

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb

# The three sources with the mode constraints' periods and uncertainties, and no
# case analysis, so that every gate of the mux is timed. PERIOD_SCALE shortens
# the periods, to see the check fail.
set scale [expr {[info exists ::env(PERIOD_SCALE)] ? $::env(PERIOD_SCALE) : 1.0}]
create_clock -name clk_a -period [expr {707.31 * $scale}] [get_ports clk_a]
create_clock -name clk_b -period [expr {1365.33 * $scale}] [get_ports clk_b]
create_clock -name scan_clk -period [expr {5000.0 * $scale}] [get_ports scan_clk]
set_clock_uncertainty -setup 21.2 [get_clocks clk_a]
set_clock_uncertainty -setup 41.0 [get_clocks clk_b]
set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [all_clocks]
set_clock_groups -asynchronous -group clk_a -group clk_b -group scan_clk
set_propagated_clock [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

# Parasitics of the routed wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Each source's gate: the enable must meet setup and hold at the gate
set failed 0
foreach source {0 1 2} clock {clk_a clk_b scan_clk} {
  set pins [get_pins "u_clk_mux.g_source\\\[$source\\\].u_owner.u_gate.u_icg/ENA"]
  if {[llength $pins] != 1} {
    puts "check_mux_enables: FAIL no gate enable pin for source $source"
    exit 1
  }
  set setup [get_property $pins slack_max]
  set hold [get_property $pins slack_min]
  foreach kind {setup hold} slack [list $setup $hold] {
    if {$slack eq "" || $slack eq "INF" || $slack eq "-INF"} {
      puts "check_mux_enables: FAIL $kind of the source $source enable is not timed"
      set failed 1
    } elseif {$slack < 0} {
      puts [format "check_mux_enables: FAIL %s slack %.1f ps at the source %d enable (%s)" $kind $slack $source $clock]
      set failed 1
    } else {
      puts [format "check_mux_enables: %s slack %.1f ps at the source %d enable (%s)" $kind $slack $source $clock]
    }
  }
  report_checks -to $pins -path_delay min_max -format full_clock_expanded -digits 1
}
if {$failed} {
  exit 1
}
puts "check_mux_enables: PASS at the $::env(CORNERS) corner"
