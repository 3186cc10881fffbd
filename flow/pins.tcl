# Pin placement

# Return the port names that match a list of patterns
proc port_names {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Give each edge its ports
set core_top [expr {$core_margin + $core_height}]
set core_right [expr {$core_margin + $core_width}]
set west_low [expr {$core_margin + $upper + $spec_height + $channel_width}]
set east_low [expr {$core_margin + $core_height / 2}]
set clock_low [expr {$core_margin + $copy_a_start + 4 * $coef_width + $channel_width}]
set clock_high [expr {$core_margin + $copy_a_start + 4 * $coef_width + 2 * $channel_width}]
set south_low [expr {$core_margin + $copy_b_end + $channel_width}]
set_io_pin_constraint -region left:$west_low-$core_top -pin_names [port_names $block $pins_west]
set_io_pin_constraint -region right:$east_low-$core_top -pin_names [port_names $block $pins_east]
set_io_pin_constraint -region top:$clock_low-$clock_high -pin_names [port_names $block $pins_north]
set_io_pin_constraint -region bottom:$south_low-$core_right -pin_names [port_names $block $pins_south]
place_pins -hor_layers M4 -ver_layers M5
