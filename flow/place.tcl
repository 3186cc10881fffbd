# Slice placement

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl

# Keep the clock gates and the mux's output stage as instantiated, in SLVT
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set_dont_touch [get_cells {u_clk_mux.u_clk_nor u_clk_mux.u_clk_out u_clk_mux.g_source*.u_owner.u_clear}]
set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer

# Bar the narrow cells, as synthesis does
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Keep the flops on LVT
set_dont_use {SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Aim the placer ten points above the cells' share of the free rows
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set density [expr {min(0.95, $cell_area / $row_area + 0.10)}]
puts [format "place: cells %.1f um2 on %.1f um2 of rows (%.1f%%), target density %.2f" \
  $cell_area $row_area [expr {100 * $cell_area / $row_area}] $density]

global_placement -timing_driven -density $density

# Put the clock mux's output stage and source gates at the middle of the core
# registers, where the root of the tree belongs, before the spare groups keep
# clear of them. Left to the placer, the stage follows the mux's logic: on
# R22c it stood 66 um from the core's left edge, and the tree came out 88 ps
# longer than with the stage near the middle.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_clk_mux.* [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
  incr count
}
set middle [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in {u_clk_mux.u_clk_nor u_clk_mux.u_clk_out} ||
      [string match u_clk_mux.g_source*.u_owner.u_gate.u_icg $name] ||
      [string match u_clk_mux.g_source*.u_owner.u_clear $name]} {
    $inst setLocation {*}$middle
  }
}
puts [format "place: clock mux output stage at the middle of %d core registers, (%.1f, %.1f) um" $count \
  [expr {double([lindex $middle 0]) / $dbu}] [expr {double([lindex $middle 1]) / $dbu}]]

# Spare cell groups, fixed before legalization
source $flow/spares.tcl

# Buffer the ports, then repair slew, load and fanout, then legalize
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# Report setup before repair
estimate_parasitics -placement
puts "place: before setup repair"
report_wns -digits 1
report_tns -digits 1

# Repair setup by sizing, buffering and pin swaps on the placed wires, then legalize
repair_timing -setup -setup_margin 0 -max_passes 200
detailed_placement
improve_placement
check_placement -verbose

# Connect the supplies of the cells that repair added
global_connect

# Save the placed design
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
puts "place: wrote $out/eq_slice.def"
