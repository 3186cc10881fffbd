# Clock tree and timing repair

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Keep the clock gates and the mux's output stage as instantiated. The units'
# coarse gates may be copied by the tree builder, so that each copy sits near
# its registers: that takes about 50 ps off the insertion delay.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells {u_clk_mux.u_clk_nor u_clk_mux.u_clk_out u_clk_mux.g_source*.u_owner.u_clear}]
set_dont_touch [get_nets -of_objects [get_pins u_clk_mux.u_clk_nor/Y]]
unset_dont_touch [get_cells {u_cg_*}]
set_dont_use {ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R}

# Place the three source gates beside the mux output stage, which placement
# put at the middle of the core registers. Each source then runs
# from its port buffer to its gate over the same distance, and the three source
# paths match.
set block [ord::get_db_block]
set mux_stage [$block findInst u_clk_mux.u_clk_nor]
foreach inst [$block getInsts] {
  if {[string match "u_clk_mux.g_source*.u_owner.u_gate.u_icg" [$inst getName]] ||
      [string match "u_clk_mux.g_source*.u_owner.u_clear" [$inst getName]]} {
    $inst setLocation {*}[$mux_stage getLocation]
  }
}
detailed_placement

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer $clock_bottom_layer
set_routing_layers -signal $bottom_layer-$top_layer -clock $clock_bottom_layer-$top_layer

# Bar the narrow cells, and keep flops on LVT, as placement does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Build the tree in SLVT buffers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -clone_clock_gates

# Take the clock mux's flip-flops off the core tree. They are clocked by their
# source ahead of the mux and must not be balanced with the core registers, so
# each source's flip-flops get one buffer of their own on the source port's net,
# and the tree branches that led to them are removed.
set db [ord::get_db]
set block [ord::get_db_block]

# Keep the spare flops from repair from here on. They stay free until the
# tree is built, since the tree builder stops on a dont_touch sink.
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare flops on the tree, kept as built"

set buffer_master [$db findMaster $mux_clock_buffer]

proc source_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set moved 0
foreach port {clk_a clk_b scan_clk} {
  set port_net [[$block findBTerm $port] getNet]
  set pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match u_clk_mux.* [$inst getName]] || ![regexp {^(DFF|SDF)} $master]} {
      continue
    }
    set pin [$inst findITerm CLK]
    if {[source_port [$pin getNet]] eq $port} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "cts: no mux flip-flops on $port"
  }
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr sum_x [$box xMin]
    incr sum_y [$box yMin]
  }
  set buffer [odb::dbInst_create $block $buffer_master ${port}_mux_buf]
  set net [odb::dbNet_create $block ${port}_mux]
  $net setSigType CLOCK
  $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  incr moved [llength $pins]
}

# Leave each source one buffer ahead of its clock gate, and place it beside
# the port. The tree builder may have given a source that also clocked many
# mux flip-flops a deeper tree, and a buffer far from its port leaves the
# outside driver a long wire. Each source then runs from its port buffer to
# its gate over the same distance, and the three source paths match. The
# buffer to the mux flip-flops stays among them, since beside the port its
# wire to the flip-flops gave their clock pins 69 ps of slew at TT, and it
# hangs on the port buffer, so that no long wire loads the port itself.
set core_top [[$block getCoreArea] yMax]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
# Swap a kept cell of the mux to another master, no larger than the old one
proc swap_kept {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set old [$inst getMaster]
  if {$master eq "NULL" || [$master getWidth] > [$old getWidth] || [$master getHeight] != [$old getHeight]} {
    error "cts: $master_name cannot take the place of [$inst getName]"
  }
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster $master
  $inst setDoNotTouch $touch
}

# Set the cells of the mux's output stage
swap_kept [$block findInst u_clk_mux.u_clk_nor] $mux_nor_cell
swap_kept [$block findInst u_clk_mux.u_clk_out] $mux_output_cell

foreach {source port} {0 clk_a 1 clk_b 2 scan_clk} {
  # The source enters its gate through the AND that holds the gate's clock
  # low in reset, so the buffers end at that AND
  set gate NULL
  foreach inst [$block getInsts] {
    if {[string match "u_clk_mux.g_source*$source*.u_owner.u_clear" [$inst getName]]} {
      set gate $inst
    }
  }
  if {$gate eq "NULL"} {
    error "cts: no reset hold AND ahead of the clock gate of source $source"
  }

  # Set the clock gate's cell
  set icg NULL
  foreach inst [$block getInsts] {
    if {[string match "u_clk_mux.g_source*$source*.u_owner.u_gate.u_icg" [$inst getName]]} {
      set icg $inst
    }
  }
  if {$icg eq "NULL"} {
    error "cts: no clock gate of source $source"
  }
  swap_kept $icg $mux_gate_cell
  set gate_pin [$gate findITerm A]
  set net [$gate_pin getNet]
  set buffers {}
  while {[llength [$net getBTerms]] == 0} {
    set inst [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "cts: [$inst getName] drives the clock gate of source $source"
    }
    lappend buffers $inst
    set net [[$inst findITerm A] getNet]
  }
  if {[llength $buffers] == 0} {
    error "cts: source $source reaches its clock gate through no buffer"
  }
  set port_buffer [lindex $buffers end]
  if {[llength $buffers] > 1} {
    $gate setDoNotTouch 0
    $gate_pin disconnect
    $gate_pin connect [[$port_buffer findITerm Y] getNet]
    $gate setDoNotTouch 1
  }
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  $port_buffer setLocation $x [expr {$core_top - 2 * $row_height}]
  $port_buffer swapMaster [$db findMaster $source_port_buffer]
  # A buffer beside the gate, driven over the long wire by the port buffer
  set gate_buffer [odb::dbInst_create $block [$db findMaster $gate_clock_buffer] ${port}_gate_buf]
  set gate_net [odb::dbNet_create $block ${port}_gate]
  $gate_net setSigType CLOCK
  $gate_buffer setLocation {*}[$gate getLocation]
  $gate_buffer setPlacementStatus PLACED
  $gate setDoNotTouch 0
  $gate_pin disconnect
  [$gate_buffer findITerm A] connect [[$port_buffer findITerm Y] getNet]
  [$gate_buffer findITerm Y] connect $gate_net
  $gate_pin connect $gate_net
  $gate setDoNotTouch 1
  set mux_buffer_input [[$block findInst ${port}_mux_buf] findITerm A]
  $mux_buffer_input disconnect
  $mux_buffer_input connect [[$port_buffer findITerm Y] getNet]
  puts "cts: source $source reaches its clock gate through [$port_buffer getName] beside $port, [llength $buffers] buffers before"
}

# Remove tree buffers left without loads
set removed 0
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_g* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr removed
      set again 1
    }
  }
}
puts "cts: $moved mux flip-flops moved to their source buffers, $removed unused tree buffers removed"
set_dont_touch [get_cells {*_gate_buf}]

# Make each padding buffer of the tree, one that drives a single tree buffer
# or clock gate, an inverter pair. The tree balances its branches with such
# buffers, and lightly loaded, each passes a falling edge about 1.4 ps later
# than a rising one at the slow corner; in a pair of like inverters with like
# loads the two edges' differences cancel.
set padded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match clkbuf_* [$inst getName]] || [lsearch -exact $clock_padding_buffers $master] < 0} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength [$output getBTerms]] != 0 ||
      ![regexp {^(BUF|ICG)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set name [$inst getName]
  set location [$inst getLocation]
  odb::dbInst_destroy $inst
  set first [odb::dbInst_create $block [$db findMaster $clock_padding_inverter] ${name}_inv_a]
  set second [odb::dbInst_create $block [$db findMaster $clock_padding_inverter] ${name}_inv_b]
  set middle [odb::dbNet_create $block ${name}_inv]
  $middle setSigType CLOCK
  foreach cell [list $first $second] {
    $cell setLocation {*}$location
    $cell setPlacementStatus PLACED
  }
  [$first findITerm A] connect $input
  [$first findITerm Y] connect $middle
  [$second findITerm A] connect $middle
  [$second findITerm Y] connect $output
  incr padded
}
puts "cts: $padded padding buffers of the tree made inverter pairs of $clock_padding_inverter"
detailed_placement
puts "cts: tree built"

# Time the tree: the port budgets follow the mean clock arrival from now on
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Mean arrival of the rising edge at the core registers, midway between early and late
proc mean_core_arrival {} {
  estimate_parasitics -placement
  set sum 0.0
  set count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock] || [string match u_clk_mux.* [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Insert a string of cells right behind the mux output, each driving the
# next, the last taking over the mux output's loads
proc add_root_cells {names masters} {
  global clock_root_net
  set block [ord::get_db_block]
  set mux_out [$block findInst u_clk_mux.u_clk_out]
  set mux_net [[$mux_out findITerm Y] getNet]
  set location [$mux_out getLocation]
  set loads [lmap iterm [$mux_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set insts {}
  set net $mux_net
  foreach name $names master $masters {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${clock_root_net}_[string map [list ${::root_delay_prefix}_ ""] $name]]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
    lappend insts $inst
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return $insts
}

# Add one inverter pair of the root delay right behind the mux output
proc add_root_pair {index masters} {
  global root_delay_prefix
  return [add_root_cells [list ${root_delay_prefix}_${index}_a ${root_delay_prefix}_${index}_b] $masters]
}

# Build the root delay below the mux: the inverted string first, then pairs
# of like inverters until the mean arrival is within half a pair of the
# target, and the last pair chosen for the closest mean. The placement
# estimate reads the tree earlier than the routed wires do, so the target is
# lowered by the offset measured between them.
set target [expr {$root_delay_target - $root_delay_estimate_offset}]
set mean [mean_core_arrival]
puts [format "cts: mean core arrival %.1f ps without root delay, estimate target %.1f ps" $mean $target]

# Right above the tree, an inverter, a string of buffers on the inverted
# clock and an inverter. On the inverted clock a buffer passes the port's
# falling edge as a rising one, so its own rise and fall difference counts
# against the tree buffers', at every corner alike.
set names [list ${root_delay_prefix}_chain_in]
for {set index 1} {$index <= [llength $root_delay_chain]} {incr index} {
  lappend names ${root_delay_prefix}_chain_$index
}
lappend names ${root_delay_prefix}_chain_out
set masters [list $root_delay_chain_inverter {*}$root_delay_chain $root_delay_chain_inverter]
set chain [add_root_cells $names $masters]

# Place every other cell of the string a stretch east of the mux output, so
# that each buffer of the string drives a wire, as the tree's buffers do, and
# its edges come as slow as theirs
set step [expr {round($root_delay_chain_stretch * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set index 0
foreach inst $chain {
  if {$index % 2} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
  }
  incr index
}
set previous $mean
set mean [mean_core_arrival]
puts [format "cts: inverted string of %s adds %.1f ps, mean core arrival %.1f ps" [join $masters " "] \
  [expr {$mean - $previous}] $mean]
# Then inverter pairs, while the mean lies more than half a pair under the
# target
set pairs {}
set pair_delay $root_delay_pair_estimate
while {$target - $mean >= $pair_delay / 2} {
  lappend pairs [add_root_pair [expr {[llength $pairs] + 1}] $root_delay_pair]
  set previous $mean
  set mean [mean_core_arrival]
  set pair_delay [expr {$mean - $previous}]
  puts [format "cts: pair %d of %s adds %.1f ps, mean core arrival %.1f ps" [llength $pairs] \
    [join $root_delay_pair " and "] $pair_delay $mean]
  if {$pair_delay <= 0 || [llength $pairs] >= 40} {
    error "cts: the root delay does not reach the target"
  }
}

# Choose the last pair for the closest mean
if {[llength $pairs] == 0} {
  set root_delay_trim_pairs {}
  set best_masters {}
}
set best_error 1e30
foreach masters $root_delay_trim_pairs {
  foreach inst [lindex $pairs end] master $masters {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  set mean [mean_core_arrival]
  puts [format "cts: last pair of %s gives a mean core arrival of %.1f ps" [join $masters " and "] $mean]
  if {abs($mean - $target) < $best_error} {
    set best_error [expr {abs($mean - $target)}]
    set best_masters $masters
  }
}
foreach inst [lindex $pairs end] master $best_masters {
  $inst swapMaster [[ord::get_db] findMaster $master]
}
set mean [mean_core_arrival]
puts [format "cts: root delay of %d inverter pairs, the last of %s: mean core arrival %.1f ps, %+.1f ps from the target" \
  [llength $pairs] [join $best_masters " and "] $mean [expr {$mean - $target}]]
set_dont_touch [get_cells ${root_delay_prefix}_*]
set_dont_touch [get_nets ${clock_root_net}_*]
detailed_placement

report_clock_skew -digits 1
report_clock_latency -digits 1
puts "cts: before repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Repair setup, then hold at the fast corner, then legalize. A repair hook may
# set the repair's prices first.
if {[info exists ::env(REPAIR_HOOK)] && $::env(REPAIR_HOOK) ne ""} {
  source $::env(REPAIR_HOOK)
}
repair_timing -setup -setup_margin 0 -max_passes 100
repair_timing -hold -hold_margin $hold_margin
repair_design
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts "cts: after repair"
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Save the design with its tree
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
puts "cts: wrote $out/eq_slice.def"
