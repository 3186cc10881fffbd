# Distortion of the core clock on a routed database with cells of the clock
# path swapped, one corner a session
#
# Reads the final database with extracted wires, times clk_a alone (the other
# sources' gates held closed as in func_50g), and prints the falling edge's
# lag behind the rising one at the mux output and over the core register clock
# pins: least, mean, largest, 5th and 95th percentile, and the mean rising
# arrival. Then, for each line of the file VARIANTS ("label instance=master
# ..."), swaps those cells, prints the same and swaps them back. The wires
# stay as extracted, so a swap is judged with the pins' new loads on the old
# wires. A line that names no instance of the database stops the run.

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
read_db $::env(IN_DIR)/eq_slice.odb
create_clock -name clk_a -period 707.31 [get_ports clk_a]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_case_analysis 0 [get_pins {u_clk_mux.g_source*1*.u_owner.u_gate.u_icg/GCLK u_clk_mux.g_source*2*.u_owner.u_gate.u_icg/GCLK}]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set half [expr {707.31 / 2}]

set pins {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match u_clk_mux.* [get_full_name $pin]] && [get_property $pin is_register_clock]} {
    lappend pins $pin
  }
}
if {[llength $pins] == 0} {
  error "clock_whatif: no core register clock pins"
}

proc measure {label} {
  global pins half
  set out [get_pins u_clk_mux.u_clk_out/Y]
  set at_output [expr {[get_property $out arrival_max_fall] - [get_property $out arrival_max_rise] - $half}]
  set values {}
  set sum 0.0
  set arrival 0.0
  foreach pin $pins {
    set rise [get_property $pin arrival_max_rise]
    set value [expr {[get_property $pin arrival_max_fall] - $rise - $half}]
    lappend values $value
    set sum [expr {$sum + $value}]
    set arrival [expr {$arrival + $rise}]
  }
  set values [lsort -real $values]
  set count [llength $values]
  puts [format "clock_whatif: %-32s mux %+6.2f pins %+6.2f / %+6.2f / %+6.2f p5 %+6.2f p95 %+6.2f arrival %.1f" \
    $label $at_output [lindex $values 0] [expr {$sum / $count}] [lindex $values end] \
    [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count * 19 / 20}]] [expr {$arrival / $count}]]
}

set db [ord::get_db]
set block [ord::get_db_block]
puts "clock_whatif: [llength $pins] core register clock pins at the [lindex $corner_names 0] corner;\
 distortion least / mean / largest, ps"
measure as-built
set variants [open $::env(VARIANTS)]
while {[gets $variants line] >= 0} {
  if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} {
    continue
  }
  set saved {}
  foreach swap [lrange $line 1 end] {
    lassign [split $swap =] name master
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} {
      error "clock_whatif: no instance $name or cell $master"
    }
    lappend saved $inst [[$inst getMaster] getName] [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster [$db findMaster $master]
  }
  measure [lindex $line 0]
  foreach {inst master touch} $saved {
    $inst swapMaster [$db findMaster $master]
    $inst setDoNotTouch $touch
  }
}
close $variants
