# Macro channels

# Group the macros into columns by x and orientation
set columns [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [$box xMin] [$box xMax] [$inst getOrient]]
  if {[dict exists $columns $key]} {
    lassign [dict get $columns $key] low high
    dict set columns $key [list [expr {min($low, [$box yMin])}] [expr {max($high, [$box yMax])}]]
  } else {
    dict set columns $key [list [$box yMin] [$box yMax]]
  }
}

# Return the x of the nearest macro face within two channel widths in front
# of a pin edge, or one channel width away
proc channel_end {columns x direction y_low y_high reach} {
  set end [expr {$x + 2 * $direction * $reach}]
  set found 0
  dict for {key span} $columns {
    lassign $key left right
    lassign $span low high
    if {$high <= $y_low || $low >= $y_high} {
      continue
    }
    set face [expr {$direction > 0 ? $left : $right}]
    if {$direction * ($face - $x) > 0 && $direction * ($face - $end) < 0} {
      set end $face
      set found 1
    }
  }
  if {!$found} {
    set end [expr {$x + $direction * $reach}]
  }
  return $end
}

# Keep the global placer out of the channels in front of the pin edges. The
# blockages are soft, so that taps stay legal under them and repair and hold
# buffers may still go there. A channel shared by two facing columns is drawn
# once, from its western side.
set core [$block getCoreArea]
set reach [expr {round($channel_width * $dbu)}]
set drawn 0
dict for {key span} $columns {
  lassign $key left right orient
  lassign $span low high
  if {$orient eq "R0"} {
    set x_high $left
    set x_low [channel_end $columns $left -1 $low $high $reach]
    if {$x_low != $left - $reach} {
      continue
    }
    set x_low [expr {max($x_low, [$core xMin])}]
  } else {
    set x_low $right
    set x_high [expr {min([channel_end $columns $right 1 $low $high $reach], [$core xMax])}]
  }
  create_blockage -region [list [expr {double($x_low) / $dbu}] [expr {double($low) / $dbu}] \
    [expr {double($x_high) / $dbu}] [expr {double($high) / $dbu}]] -soft
  incr drawn
}
puts "channels: $drawn channels kept clear of the global placer"

# Tap every row piece that has none
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [$box xMin]
  }
}
set tap_master [$db findMaster TAPCELL_ASAP7_75t_L]
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set has_tap 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set has_tap 1
        break
      }
    }
  }
  if {!$has_tap} {
    set tap [odb::dbInst_create $block $tap_master channel_tap_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus LOCKED
    incr added
  }
}
puts "channels: added $added taps to untapped row pieces"
