# Scan enable tree slews by threshold voltage

# Every mode holds scan_en at a constant, so the repair never sees the slews
# of its buffer tree, while sign-off's electrical check times them without
# the constant. On R24 one INVx1 of the tree drove 11 inverters at 0.345 ns
# by the router's extraction against the 0.32 ns limit at SS. With the
# constant taken off, each driver of a pin over the aim, the limit less 10%,
# takes its SLVT flavour, which has the same footprint and pins, so the
# routed wires stay. A pin that is still over the aim with an SLVT driver
# fails the step.
set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set limit 320.0
set aim [expr {0.9 * $limit}]

# Pins over the aim, with the worst slew
proc over_aim {aim} {
  set pins {}
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew eq "INF"} {
      continue
    }
    if {$slew > $worst} {
      set worst $slew
    }
    if {$slew > $aim} {
      lappend pins [get_full_name $pin]
    }
  }
  return [list $worst $pins]
}

# Swap the drivers of those pins until none is over the aim
lassign [over_aim $aim] before pins
set swapped 0
set round 0
while {[llength $pins] > 0} {
  incr round
  set drivers {}
  foreach name $pins {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
      set inst_name [get_full_name [get_cells -of_objects $driver]]
      dict set drivers $inst_name 1
    }
  }
  set changed 0
  foreach inst_name [dict keys $drivers] {
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "scan_enable_slew: no instance $inst_name"
    }
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_SL $master] || [regexp {^(DFF|SDF|ICG)} $master] || [$inst isDoNotTouch]} {
      continue
    }
    set fast [$db findMaster [regsub {_ASAP7_75t_[A-Z]+$} $master _ASAP7_75t_SL]]
    if {$fast eq "NULL" || [$fast getWidth] != [[$inst getMaster] getWidth]} {
      error "scan_enable_slew: no SLVT flavour of $master for $inst_name"
    }
    $inst swapMaster $fast
    puts "scan_enable_slew: round $round, $inst_name $master -> [$fast getName]"
    incr swapped
    incr changed
  }
  lassign [over_aim $aim] worst pins
  if {$changed == 0 && [llength $pins] > 0} {
    puts [format "scan_enable_slew: FAIL %d pins over %.1f ps with nothing left to swap, such as %s (worst %.2f ps)" \
      [llength $pins] $aim [lindex $pins 0] $worst]
    exit 1
  }
}
lassign [over_aim $aim] after pins
puts [format "scan_enable_slew: %d cells swapped to SLVT, worst slew %.2f ps before, %.2f ps after (aim %.1f ps, limit %.1f ps)" \
  $swapped $before $after $aim $limit]

# Save the design
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $out/eq_slice.v
puts "scan_enable_slew: wrote $out/eq_slice.def"
