# Slice floorplan

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl
source $flow/scan_flops.tcl

read_verilog $::env(NETLIST)
link_design eq_slice

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the area of a master in um2
proc area_um2 {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Sum cell and macro areas
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $master]}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + [area_um2 $master]}]
  }
}

# Add the scan twins
set swap_area 0.0
set flops [scan_flops $block]
foreach inst $flops {
  set master [$inst getMaster]
  set swap_area [expr {$swap_area + [area_um2 [scan_twin $db $master]] - [area_um2 $master]}]
}
puts [format "floorplan: %d cells, %.1f um2; %d flops to swap, +%.1f um2; %d macros, %.1f um2" \
  [expr {[llength [$block getInsts]] - $macro_count}] $cell_area [llength $flops] $swap_area $macro_count $macro_area]

# Estimate the taps in the fixed core
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set tap_area_each [area_um2 $tap_master]
set row_height 0.27
set tap_distance 14
set rows [expr {int($core_height / $row_height)}]
set taps_per_row [expr {ceil($core_width / (2 * $tap_distance)) + 2}]
set tap_area [expr {$rows * $taps_per_row * $tap_area_each}]

# Report the starting utilization of the fixed outline
set needed [expr {$cell_area + $swap_area + $tap_area + $macro_area}]
puts [format "floorplan: taps about %.1f um2; core %.3f x %.3f um, fixed at RTL freeze: %.1f%% starting utilization (plan %.0f%%)" \
  $tap_area $core_width $core_height [expr {100 * $needed / ($core_width * $core_height)}] [expr {100 * $utilization}]]

# Draw the die, rows and tracks
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

source $flow/macros.tcl
source $flow/pins.tcl

# Cut rows and place taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y
source $flow/channels.tcl

source $flow/power_grid.tcl

# Save the floorplan
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
puts "floorplan: wrote $out/eq_slice.def"
