# Timing repair on the routed wires, one mode

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl
source $flow/eco_report.tcl

# Targets from the make command line override the settings
if {[info exists ::env(ECO_HOLD_MARGIN)] && $::env(ECO_HOLD_MARGIN) ne ""} {
  set eco_hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}
set mode $::env(MODE)
set out $::env(OUT_DIR)
puts "eco: $mode at the corners $corner_names"

# Routed design without fill
read_db $::env(IN_DIR)/eq_slice.odb
set block [ord::get_db_block]
remove_fillers
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    error "eco: fill cell [$inst getName] left after removing the fill"
  }
}

# Constraints of the mode behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_bottom_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# Time the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set before [mode_timing $eco_setup_margin $eco_hold_margin]
print_timing $mode before $before

# Keep the clock mux, the clock gates, the root delay cells and the tree as built
set protected {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match u_clk_mux.* $name] || [string match ICG* $master] || [string match u_clk_root_* $name]
      || [string match clkbuf_* $name] || [string match *_mux_buf $name]} {
    dict set protected $name [list $master {*}[$inst getLocation] [$inst getOrient]]
  }
}
set_dont_touch [get_cells -quiet {u_clk_mux.* u_clk_root_* clkbuf_* *_mux_buf}]
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
    incr clock_nets
  }
}
set untouched [lmap name [dict keys $protected] {expr {[[$block findInst $name] isDoNotTouch] ? [continue] : $name}}]
if {[llength $untouched]} {
  error "eco: no dont_touch on [llength $untouched] kept cells, such as [lindex $untouched 0]"
}
puts "eco: [dict size $protected] cells and $clock_nets clock nets kept"

# Cells, places and net pins before the repair
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets [$net getName] [net_pins $net]
  }
}

# Ends under the targets and broken limits, summed over the corners
set setup_under 0
set hold_under 0
set limits_broken 0
foreach row $before {
  incr setup_under [lindex $row 3]
  incr hold_under [lindex $row 7]
  incr limits_broken [expr {[lindex $row 9] + [lindex $row 10] + [lindex $row 11]}]
}
set targets "setup target $eco_setup_margin ps, hold target $eco_hold_margin ps"

if {$setup_under + $hold_under + $limits_broken == 0} {
  puts "eco: $mode meets every target at every corner; nothing changed"
  set summary "$mode ($targets): nothing under the targets at any corner, nothing changed"
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
  set_dont_use {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

  # A repair hook may add options of the router's own
  set eco_setup_options {}
  set eco_hold_options {}
  if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
    source $::env(ECO_HOOK)
  }

  # Repair limits, setup and hold by sizing and buffers, each only where it
  # fails. Hold buffers keep the setup target: on R19 one put 33 ps into the
  # path that then set the worst setup slack.
  global_route -start_incremental
  if {$limits_broken} {
    repair_design
  }
  if {$setup_under} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
      -skip_last_gasp {*}$eco_setup_options
  }
  if {$hold_under} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$eco_hold_options
  }

  # Find the new, resized and removed cells
  set changed {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
      dict set changed $name 1
    } elseif {[[$inst getMaster] getName] ne [lindex [dict get $cells $name] 0]} {
      incr resized
      dict set changed $name 1
    }
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]

  # Legalize the changed cells with the others held in place
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Cells that moved without a change
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && ![dict exists $changed $name]
        && [lrange [dict get $cells $name] 1 2] ne [$inst getLocation]} {
      incr moved
      dict set changed $name 1
    }
  }

  # Take the wires off every net whose pins changed or moved
  set reroute {}
  foreach name [dict keys $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && (![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] ne [net_pins $net])} {
      dict set reroute [$net getName] 1
    }
  }
  set unwired 0
  foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unwired
    }
  }
  puts "eco: $added cells added, $resized resized, $removed removed, $moved moved without a change;\
    [dict size $reroute] nets to route, $unwired of them unwired"

  # Route the changed nets
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -verbose 1
  set channel [open $out/drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  puts "eco: $violations router violations"

  # Time the new wires
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  print_timing $mode after [mode_timing $eco_setup_margin $eco_hold_margin]
  set summary "$mode ($targets): $added cells added, $resized resized, $removed removed, $moved moved without a change,\
    [dict size $reroute] nets routed again, $violations router violations"
  if {$violations > 0} {
    error "eco: $violations router violations on the changed nets, see $out/drc.rpt"
  }
}

# Optionally resize one tree buffer past its dont_touch, to see the check below fail
if {[info exists ::env(BREAK_TREE)] && $::env(BREAK_TREE)} {
  set victim [$block findInst [lindex [lsearch -all -inline [dict keys $protected] clkbuf_*] 0]]
  $victim setDoNotTouch 0
  $victim swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  puts "eco: resized tree buffer [$victim getName] to BUFx2_ASAP7_75t_R"
}

# Every kept cell must still be there, with its master, place and orientation
set altered {}
dict for {name place} $protected {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    lappend altered $name
  }
}
if {[llength $altered]} {
  puts "eco: FAIL [llength $altered] kept cells changed, such as [lindex $altered 0]"
  exit 1
}
puts "eco: [dict size $protected] kept cells unchanged"

# Save the design and what was done
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
write_verilog -remove_cells [concat $fill_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL}] $out/eq_slice.v
set channel [open $out/changes.txt w]
puts $channel $summary
close $channel
puts "eco: wrote $out/eq_slice.def"
