# Reset clear bound by threshold voltage

# The bound from rst_n through the reset synchronizer's clear and the egress
# registers' clear to e_valid and e_data runs through the core reset's
# buffers, the egress output buffers and the hold buffers at the east port.
# The repair does not shorten such a path through two clear arcs, and on R23
# it left it 22 ps short. Every cell on a path of the bound under the setup
# target that is neither a flip-flop, which stay on LVT, nor already SLVT
# takes its SLVT flavour, which has the same footprint and pins, so the
# routed wires stay.
set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc bound_paths {limit} {
  return [find_timing_paths -from [get_ports rst_n] -to [get_ports {e_valid e_data[*]}] -path_delay max \
    -group_path_count 1000 -endpoint_path_count 1 -slack_max $limit]
}
proc bound_slack {} {
  set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports {e_valid e_data[*]}] -path_delay max]
  if {[llength $paths] == 0} {
    error "reset_bound: no path from rst_n to the east port"
  }
  return [get_property [lindex $paths 0] slack]
}

# Swap the cells of the paths under the target
set before [bound_slack]
set swapped 0
foreach path [bound_paths $eco_setup_margin] {
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master] || [string match *_ASAP7_75t_SL $master]} {
      continue
    }
    set fast [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]]
    if {$fast eq "NULL" || [$fast getWidth] != [[$inst getMaster] getWidth]} {
      error "reset_bound: no SLVT flavour of $master for [$inst getName]"
    }
    $inst swapMaster $fast
    incr swapped
  }
}
set after [bound_slack]
puts [format "reset_bound: %d cells swapped to SLVT, slack of the bound %.2f ps before, %.2f ps after (target %.1f ps)" \
  $swapped $before $after $eco_setup_margin]
if {$after < 0} {
  puts "reset_bound: FAIL the bound is still missed"
  exit 1
}

# Save the design
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $out/eq_slice.v
puts "reset_bound: wrote $out/eq_slice.def"
