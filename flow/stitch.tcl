# Scan chain stitching

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Collect the scan flops with their locations
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "stitch: only $flop_count scan flops"
}

# Remove the temporary ties on SI
set ties 0
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    set net [[$inst findITerm L] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr ties
  }
}

# Cut the core into vertical strips of equal flop count, one a chain. Each chain
# runs north through the west half of its strip and back south through the east
# half, so that both of its ends lie near the south edge, where the scan pins are.
set by_x [lsort -integer -index 0 $flops]
set chains {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set first [expr {$c * $flop_count / $scan_chains}]
  set last [expr {($c + 1) * $flop_count / $scan_chains - 1}]
  set strip [lrange $by_x $first $last]
  set half [expr {[llength $strip] / 2}]
  set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  lappend chains [concat $west $east]
}

# Move each chain's spare flops to its end, north to south, so that no
# register's scan input comes from a spare: a spare then reaches only other
# spares and the scan output, and the register pairs of the equivalence
# check stay one to one.
set ordered {}
foreach chain $chains {
  set registers {}
  set spares {}
  foreach entry $chain {
    if {[string match spare_g* [[lindex $entry 2] getName]]} {
      lappend spares $entry
    } else {
      lappend registers $entry
    }
  }
  lappend ordered [concat $registers [lsort -integer -decreasing -index 1 $spares]]
}
set chains $ordered

# Return the net on an output pin, made if the pin has none
proc output_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set dbu [$block getDbUnitsPerMicron]
set port_buffer_master [$db findMaster $scan_port_buffer]

# Repeat a net from one point to another with buffers at most
# scan_repeater_spacing apart, and return the net at the far end. The scan
# ports stand in the south-east corner, up to the die's width from their
# chains, and one unbuffered wire there misses the rate modes' port budgets
# by far enough that timing repair after the tree gives up on every path.
proc repeat_net {block master net from to name} {
  global dbu scan_repeater_spacing
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($length / ($scan_repeater_spacing * $dbu))}]
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {double($i) / ($count + 1)}]
    set buffer [odb::dbInst_create $block $master ${name}_$i]
    $buffer setLocation [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$i]
    [$buffer findITerm Y] connect $net
  }
  return $net
}

# Return the lower left corner of an instance or a port
proc corner {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Link each chain from its scan_in port through SI and QN to its scan_out port.
# SDFHx1 has only QN, so every stage inverts the shifted bit.
set lengths {}
for {set c 0} {$c < $scan_chains} {incr c} {
  set chain [lindex $chains $c]
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set out_port [$block findBTerm "scan_out\[$c\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    error "stitch: no scan port for chain $c"
  }
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$c\]"]
    $in_port connect $in_net
  }
  # Take the port through a buffer of its own beside the pin, kept there, so
  # that the port net stays a few microns long: a timing model of the block
  # gives each input one lumped capacitance, which reads a long RC net's
  # driver too slow and the port's hold too well.
  set buffer [odb::dbInst_create $block $port_buffer_master scan_in_buf_$c]
  set pin_box [$in_port getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set buffered_net [odb::dbNet_create $block "scan_in_$c"]
  [$buffer findITerm Y] connect $buffered_net
  $buffer setDoNotTouch 1
  $in_net setDoNotTouch 1
  set previous [repeat_net $block $port_buffer_master $buffered_net [corner $in_port] [corner [lindex $chain 0 2]] \
    scan_in_repeater_$c]
  set index 0
  foreach entry $chain {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block [$inst findITerm QN] "scan_chain_${c}_$index"]
    incr index
  }

  # Take scan_out off its tie and onto the last flop
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
  # Drive the port through a buffer of its own beside the pin
  set previous [repeat_net $block $port_buffer_master $previous [corner [lindex $chain end 2]] [corner $out_port] \
    scan_out_repeater_$c]
  set buffer [odb::dbInst_create $block $port_buffer_master scan_out_buf_$c]
  set port_net [odb::dbNet_create $block "scan_out_$c"]
  set pin_box [$out_port getBBox]
  $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + $dbu}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $out_port connect $port_net
  lappend lengths [llength $chain]
}
# Record the chains for the scan shift simulation
set record [open $::env(OUT_DIR)/chains.txt w]
for {set c 0} {$c < $scan_chains} {incr c} {
  set chain [lindex $chains $c]
  puts $record "chain $c length [llength $chain] first [[lindex $chain 0 2] getName] last [[lindex $chain end 2] getName]"
}
close $record
puts "stitch: removed $ties SI ties, $flop_count flops in $scan_chains chains of [lindex [lsort -integer $lengths] 0] to [lindex [lsort -integer $lengths] end]"

# Buffer scan_en as a tree: bisect the loads by location into groups of at most
# scan_enable_fanout, drive each group from a buffer at its centre, and repeat on
# the buffers until the port can drive what is left.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
  set box [[$iterm getInst] getBBox]
  lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set buffer_master [$db findMaster $scan_enable_buffer]
set buffer_count 0

proc split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 0}]]
  set ys [lsort -integer [lmap item $items {lindex $item 1}]]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_groups [lrange $sorted $half end] $limit]]
}

set level 0
while {[llength $loads] > $scan_enable_fanout} {
  set next {}
  foreach group [split_groups $loads $scan_enable_fanout] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 0]
      incr sum_y [lindex $item 1]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set buffer [odb::dbInst_create $block $buffer_master scan_en_buf_$buffer_count]
    set net [odb::dbNet_create $block scan_en_net_$buffer_count]
    incr buffer_count
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach item $group {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend next [list $x $y [$buffer findITerm A]]
  }
  foreach item $next {
    [lindex $item 2] connect $enable_net
  }
  set loads $next
  incr level
}
puts "stitch: scan_en tree of $buffer_count buffers in $level levels"
global_connect

# Legalize the buffers and report what moved
detailed_placement
check_placement -verbose

# Save the stitched design
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
puts "stitch: wrote $out/eq_slice.def"
