# Spare cells

# Groups of spare cells for fixes in metal only. Each group's cells sit FIXED
# side by side around an anchor, their inputs on the group's tie cells and
# their outputs open. The spare flops join the core clock and scan enable now
# and the scan chains at stitching, so a flop taken into use later needs no
# new clock cell and leaves the chains whole.

set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]
set spare_core [$spare_block getCoreArea]

# Core registers by unit, and the control registers among them
proc spare_unit {name} {
  set parts [split $name .]
  return [expr {[llength $parts] > 1 ? [lindex $parts 0] : "top"}]
}

proc spare_is_control {name} {
  global spare_control_units spare_control_registers
  if {[spare_unit $name] in $spare_control_units} {
    return 1
  }
  foreach pattern $spare_control_registers {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set registers {}
foreach inst [$spare_block getInsts] {
  set name [$inst getName]
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]] || [string match u_clk_mux.* $name]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [spare_unit $name] [spare_is_control $name]]
}
puts "spares: [llength $registers] core registers, [llength [lsearch -all -index 3 $registers 1]] of them control"

# Areas kept free of spares: macros with their halos, the channel
# blockages, the clock mux's gates and output stage, and the core's edge
set keepouts {}
set halo_dx [expr {round($halo_x * $spare_dbu)}]
set halo_dy [expr {round($halo_y * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_dx}] [expr {[$box yMin] - $halo_dy}] \
      [expr {[$box xMax] + $halo_dx}] [expr {[$box yMax] + $halo_dy}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set mux_reach [expr {round($spare_mux_clearance * $spare_dbu)}]
foreach inst [$spare_block getInsts] {
  set name [$inst getName]
  if {[string match u_clk_mux.* $name] && [regexp {^(ICG|AND|NOR|INV|BUF)} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $mux_reach}] [expr {[$box yMin] - $mux_reach}] \
      [expr {[$box xMax] + $mux_reach}] [expr {[$box yMax] + $mux_reach}]]
  }
}
set edge [expr {round($spare_edge_clearance * $spare_dbu)}]
set allowed [list [expr {[$spare_core xMin] + $edge}] [expr {[$spare_core yMin] + $edge}] \
  [expr {[$spare_core xMax] - $edge}] [expr {[$spare_core yMax] - $edge}]]

# A group's footprint: half its cells' width on each of two rows
set group_width 0
foreach {master_name count} $spare_group_cells {
  incr group_width [expr {$count * [[[ord::get_db] findMaster $master_name] getWidth]}]
}
incr group_width [expr {$spare_ties_per_group * [[[ord::get_db] findMaster $spare_tie_cell] getWidth]}]
set half_width [expr {$group_width / 4 + round(1.0 * $spare_dbu)}]
set half_height [expr {round(1.0 * $spare_dbu)}]

proc spare_free {x y} {
  global keepouts allowed half_width half_height
  lassign $allowed ax0 ay0 ax1 ay1
  if {$x - $half_width < $ax0 || $x + $half_width > $ax1 || $y - $half_height < $ay0 || $y + $half_height > $ay1} {
    return 0
  }
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    if {$x + $half_width > $x0 && $x - $half_width < $x1 && $y + $half_height > $y0 && $y - $half_height < $y1} {
      return 0
    }
  }
  return 1
}

# Move a point to the nearest free one, searching rings a micron apart
proc spare_snap {x y} {
  global spare_dbu
  if {[spare_free $x $y]} {
    return [list $x $y]
  }
  for {set ring 1} {$ring <= 40} {incr ring} {
    set best {}
    set step [expr {round($ring * $spare_dbu)}]
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list [expr {$i * $spare_dbu}] $step [expr {$i * $spare_dbu}] -$step \
        $step [expr {$i * $spare_dbu}] -$step [expr {$i * $spare_dbu}]] {
        set cx [expr {$x + $dx}]
        set cy [expr {$y + $dy}]
        if {[spare_free $cx $cy]} {
          set distance [expr {hypot($dx, $dy)}]
          if {$best eq "" || $distance < [lindex $best 2]} {
            set best [list $cx $cy $distance]
          }
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  error "spares: no free place within 40 um of [expr {$x / $spare_dbu}] [expr {$y / $spare_dbu}]"
}

# Anchors: one a tile at its registers' centroid, and in tiles that hold
# control registers one a quarter tile at the control registers' centroid
set pitch [expr {round($spare_tile_pitch * $spare_dbu)}]
set columns [expr {int(ceil(double([$spare_core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$spare_core dy]) / $pitch))}]
set tile_width [expr {double([$spare_core dx]) / $columns}]
set tile_height [expr {double([$spare_core dy]) / $rows}]
set bins [dict create]
foreach register $registers {
  lassign $register x y unit control
  set column [expr {min($columns - 1, int(($x - [$spare_core xMin]) / $tile_width))}]
  set row [expr {min($rows - 1, int(($y - [$spare_core yMin]) / $tile_height))}]
  set quarter [expr {(($x - [$spare_core xMin]) / $tile_width - $column >= 0.5) + 2 * (($y - [$spare_core yMin]) / $tile_height - $row >= 0.5)}]
  dict lappend bins [list $column $row] [list $x $y $control $quarter $unit]
}

proc spare_centroid {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  return [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
}

# The unit that most of some registers belong to
proc spare_majority {units} {
  set counts [dict create]
  foreach unit $units {
    dict incr counts $unit
  }
  set best top
  set most -1
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set most [dict get $counts $unit]
      set best $unit
    }
  }
  return $best
}

set anchors {}
set control_anchors 0
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {![dict exists $bins [list $column $row]]} {
      continue
    }
    set points [dict get $bins [list $column $row]]
    set control [lsearch -all -inline -index 2 $points 1]
    if {[llength $control] >= $spare_control_minimum} {
      for {set quarter 0} {$quarter < 4} {incr quarter} {
        set part [lsearch -all -inline -index 3 $control $quarter]
        if {[llength $part] > 0} {
          lappend anchors [list {*}[spare_snap {*}[spare_centroid $part]] [spare_majority [lsearch -all -inline -index 4 -subindices $part *]]]
          incr control_anchors
        }
      }
    } elseif {[llength $points] >= $spare_tile_minimum} {
      lappend anchors [list {*}[spare_snap {*}[spare_centroid $points]] [spare_majority [lsearch -all -inline -index 4 -subindices $points *]]]
    }
  }
}
puts "spares: [llength $anchors] anchors from $columns by $rows tiles, $control_anchors of them over control registers"

# Each added group's unit: the unit with the most registers within reach
set reach [expr {$spare_register_distance * $spare_dbu}]
proc spare_group_unit {x y} {
  global registers reach
  set counts [dict create]
  foreach register $registers {
    lassign $register rx ry unit
    if {hypot($rx - $x, $ry - $y) <= $reach} {
      dict incr counts $unit
    }
  }
  set best top
  set most -1
  foreach unit [lsort [dict keys $counts]] {
    if {[dict get $counts $unit] > $most} {
      set most [dict get $counts $unit]
      set best $unit
    }
  }
  return $best
}

# Add anchors at the register farthest from any, until every register is
# within reach
while {1} {
  set worst 0.0
  foreach register $registers {
    lassign $register x y
    set nearest 1e30
    foreach anchor $anchors {
      set distance [expr {hypot($x - [lindex $anchor 0], $y - [lindex $anchor 1])}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
  if {$worst <= $reach} {
    break
  }
  if {[llength $anchors] >= $spare_group_limit} {
    error "spares: $spare_group_limit groups leave a register [expr {$worst / $spare_dbu}] um from the nearest"
  }
  set anchor [spare_snap {*}$worst_point]
  set gain [expr {hypot([lindex $anchor 0] - [lindex $worst_point 0], [lindex $anchor 1] - [lindex $worst_point 1])}]
  if {$gain >= $worst} {
    error [format "spares: a register at %.1f %.1f is %.1f um from the nearest group and no free place is nearer" \
      [expr {[lindex $worst_point 0] / double($spare_dbu)}] [expr {[lindex $worst_point 1] / double($spare_dbu)}] \
      [expr {$worst / $spare_dbu}]]
  }
  lappend anchors [list {*}$anchor [spare_group_unit {*}$anchor]]
  puts [format "spares: anchor added at %.1f %.1f for a register %.1f um from the nearest" \
    [expr {[lindex $anchor 0] / double($spare_dbu)}] [expr {[lindex $anchor 1] / double($spare_dbu)}] \
    [expr {$worst / $spare_dbu}]]
}
puts [format "spares: %d groups, every core register within %.1f um of one" [llength $anchors] [expr {$worst / $spare_dbu}]]

# Rows by their lower edge
set row_list {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend row_list [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_list [lsort -integer -index 0 $row_list]
set row_height [expr {[lindex $row_list 1 0] - [lindex $row_list 0 0]}]

# Fixed cells already in the rows (taps), and the spares placed so far
set taken {}
foreach inst [$spare_block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Return the first free x at or right of x in a row for a cell of a width
proc spare_slot {row_y x width row_x0 row_x1 site} {
  global taken spare_dbu
  set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
  while {$x + $width <= $row_x1} {
    set clash 0
    if {[dict exists $taken $row_y]} {
      foreach span [dict get $taken $row_y] {
        lassign $span x0 x1
        if {$x < $x1 && $x + $width > $x0} {
          set clash 1
          set x [expr {$row_x0 + (($x1 - $row_x0 + $site - 1) / $site) * $site}]
          break
        }
      }
    }
    if {!$clash} {
      return $x
    }
  }
  error "spares: no free slot in the row at [expr {$row_y / double($spare_dbu)}]"
}

# Core clock and scan enable, for the spare flops
set clock_net [[[$spare_block findInst u_clk_mux.u_clk_out] findITerm Y] getNet]
set scan_enable [[$spare_block findBTerm scan_en] getNet]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no core clock or scan enable net"
}

# Build and place each group
set cell_list {}
foreach {master_name count} $spare_group_cells {
  for {set i 0} {$i < $count} {incr i} {
    lappend cell_list $master_name
  }
}
set plan [open $::env(OUT_DIR)/spares.txt w]
puts $plan "# Spare cell plan, written by the spare stage of placement: groups, spares and ties"
set spare_count 0
set group 0
foreach anchor $anchors {
  lassign $anchor ax ay unit
  set prefix [format "spare_g%03d" $group]
  puts $plan [format "group %d %s %.3f %.3f" $group $unit [expr {$ax / double($spare_dbu)}] [expr {$ay / double($spare_dbu)}]]

  # The two rows nearest the anchor, each the row piece that holds it
  set low_y [expr {$ay - $row_height}]
  set group_rows {}
  foreach row $row_list {
    lassign $row row_y row_x0 row_x1
    if {$row_y >= $low_y && $row_x0 <= $ax - $half_width && $row_x1 >= $ax + $half_width && [llength $group_rows] < 2} {
      lappend group_rows $row
    }
  }
  if {[llength $group_rows] < 2} {
    error "spares: no two rows for group $group at [expr {$ax / double($spare_dbu)}] [expr {$ay / double($spare_dbu)}]"
  }

  # Ties first, then the spares, filling the lower row and then the upper
  set names {}
  set masters {}
  for {set i 0} {$i < $spare_ties_per_group} {incr i} {
    lappend names ${prefix}_tie$i
    lappend masters $spare_tie_cell
  }
  set i 0
  foreach master_name $cell_list {
    lappend names [format "%s_c%02d" $prefix $i]
    lappend masters $master_name
    incr i
  }
  set used_width 0
  set instances {}
  foreach name $names master_name $masters {
    set master [[ord::get_db] findMaster $master_name]
    set row_index [expr {$used_width < $group_width / 2 ? 0 : 1}]
    lassign [lindex $group_rows $row_index] row_y row_x0 row_x1 orient site
    if {![info exists cursor($group,$row_index)]} {
      set cursor($group,$row_index) [expr {$ax - $group_width / 4}]
    }
    set x [spare_slot $row_y $cursor($group,$row_index) [$master getWidth] $row_x0 $row_x1 $site]
    set inst [odb::dbInst_create $spare_block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    dict lappend taken $row_y [list $x [expr {$x + [$master getWidth]}]]
    set cursor($group,$row_index) [expr {$x + [$master getWidth]}]
    incr used_width [$master getWidth]
    lappend instances $inst
  }

  # Tie nets, inputs shared out in turn
  set ties {}
  for {set i 0} {$i < $spare_ties_per_group} {incr i} {
    set tie [lindex $instances $i]
    set net [odb::dbNet_create $spare_block ${prefix}_low$i]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend ties $net
  }
  set turn 0
  foreach inst [lrange $instances $spare_ties_per_group end] {
    set master_name [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master_name] && $pin in {CLK SE SI}} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "SE"} {
          $iterm connect $scan_enable
        }
        continue
      }
      $iterm connect [lindex $ties [expr {$turn % $spare_ties_per_group}]]
      incr turn
    }
    if {![string match SDF* $master_name]} {
      $inst setDoNotTouch 1
    }
    incr spare_count
  }
  foreach inst [lrange $instances 0 [expr {$spare_ties_per_group - 1}]] {
    $inst setDoNotTouch 1
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
  foreach inst $instances {
    set location [$inst getLocation]
    puts $plan [format "%s %s %s %d %d %d %s" [expr {[string match *_tie* [$inst getName]] ? "tie" : "spare"}] \
      [$inst getName] [[$inst getMaster] getName] $group {*}$location [$inst getOrient]]
  }
  incr group
}
close $plan
puts "spares: $spare_count spare cells in $group groups, plan in $::env(OUT_DIR)/spares.txt"
