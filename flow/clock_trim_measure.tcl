# Root delay trim, measured as sign-off reads it

# The sign-off command reads the mean clock arrival from its own extraction
# of the DEF, with the kit's via resistances. The router's extraction reads
# it about 5 ps earlier on the same layout, so the trim measures here in the
# same way and picks the threshold voltage of each root delay cell for the
# arrival nearest the aim. Every flavour of a cell has the same footprint and
# pins, so the chosen swaps need no new placement or wiring.
set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_def $::env(IN_DIR)/eq_slice.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Take the chosen flavours of the clock path cells around the mux first
source $flow/clock_edge.tcl
apply_clock_edge $flow/clock_edge.txt

# Cut resistances from the kit's RC table, in ohms
set channel [open $platform/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohms]} {
    [$tech findLayer $name] setResistance [expr {$kohms * 1e3}]
    incr cuts
  }
}
close $channel
if {$cuts < 6} {
  error "clock_trim: the RC table gives $cuts via resistances"
}

# Extract, or take an earlier session's extraction, then time the mode
# through the written parasitics
set spef $::env(OUT_DIR)/trim.spef
if {[info exists ::env(SPEF_IN)] && $::env(SPEF_IN) ne ""} {
  set spef $::env(SPEF_IN)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

proc reading {} {
  return [mean_clock_arrival $::env(CLOCK)]
}

# Arrival at the mux output, midway between early and late. Below it every
# source shares the root delay and the tree, so the sources' means differ by
# their arrivals here.
proc mux_arrival {} {
  set pin [get_pins u_clk_mux.u_clk_out/Y]
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

# Read only, for another source's mode or the final layout. In scan_shift
# the clock gates' test enables are held at 1, and this timer then passes no
# edge through them, so its mean there covers only the ungated registers;
# the mux output's arrival serves the trim instead.
if {[info exists ::env(READ_ONLY)] && $::env(READ_ONLY)} {
  set mean [reading]
  set mux [mux_arrival]
  puts [format "clock_reading: %s mean arrival %.2f ps over the timed registers, %.2f ps at the mux output" \
    $::env(CLOCK) $mean $mux]
  set record [open $::env(OUT_DIR)/source_$::env(CLOCK).txt w]
  puts $record "$::env(CLOCK) $mean $mux"
  close $record
  exit 0
}

# The cells to trim: each buffer of the inverted string alone, and the
# inverters at its ends as a pair
set units {}
for {set index 1} {[set inst [$block findInst ${root_delay_prefix}_chain_$index]] ne "NULL"} {incr index} {
  lappend units [list $inst]
}
set ends [list [$block findInst ${root_delay_prefix}_chain_in] [$block findInst ${root_delay_prefix}_chain_out]]
if {"NULL" in $ends || [llength $units] == 0} {
  error "clock_trim: no root delay string"
}
lappend units $ends

proc flavour {master_name suffix} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master_name _ASAP7_75t_$suffix]
}

proc set_unit {unit suffix} {
  set db [ord::get_db]
  foreach inst $unit {
    set master [$db findMaster [flavour [[$inst getMaster] getName] $suffix]]
    if {$master eq "NULL"} {
      error "clock_trim: no $suffix flavour of [[$inst getMaster] getName]"
    }
    $inst swapMaster $master
  }
}

# The other sources' offsets from this one, from their sessions' mux output
# arrivals, and the mean offset over every source
set base [reading]
set own_mux [mux_arrival]
set offset_sum 0.0
set sources 1
foreach clock $root_delay_trim_sources {
  if {$clock eq $::env(CLOCK)} {
    continue
  }
  set channel [open $::env(OUT_DIR)/source_$clock.txt]
  lassign [read $channel] name mean mux
  close $channel
  if {$name ne $clock || ![string is double -strict $mux]} {
    error "clock_trim: no mux output arrival of $clock"
  }
  set offset($clock) [expr {$mux - $own_mux}]
  set offset_sum [expr {$offset_sum + $offset($clock)}]
  incr sources
  puts [format "clock_trim: %s reaches the mux output %+.2f ps after %s" $clock $offset($clock) $::env(CLOCK)]
}
set mean_offset [expr {$offset_sum / $sources}]
if {[info exists ::env(TRIM_AIM)] && $::env(TRIM_AIM) ne ""} {
  set root_delay_trim_aim $::env(TRIM_AIM)
}
set aim [expr {$root_delay_trim_aim - $mean_offset}]
puts [format "clock_trim: %s mean arrival %.2f ps as built, aim %.2f ps for a mean of %.2f ps over the sources" \
  $::env(CLOCK) $base $aim $root_delay_trim_aim]

# Each unit's effect in each flavour, alone
set effects {}
foreach unit $units {
  set built [regsub {^.*_ASAP7_75t_} [[[lindex $unit 0] getMaster] getName] ""]
  set options {}
  set flavours $root_delay_trim_flavours
  if {[llength $unit] == 1} {
    set flavours $root_delay_trim_buffer_flavours
  }
  foreach suffix $flavours {
    if {$suffix eq $built} {
      lappend options [list $suffix 0.0]
      continue
    }
    set_unit $unit $suffix
    set delta [expr {[reading] - $base}]
    lappend options [list $suffix $delta]
    set_unit $unit $built
    puts [format "clock_trim: %s in %s moves the mean by %+.2f ps" [join [lmap inst $unit {$inst getName}] " and "] \
      $suffix $delta]
  }
  lappend effects [list $unit $built $options]
}

# Every combination, predicted as the sum of the single effects: the one
# nearest the aim, with the fewest changes among equals
set combos {{{} 0.0 0}}
foreach entry $effects {
  lassign $entry unit built options
  set next {}
  foreach combo $combos {
    lassign $combo choice sum changes
    foreach option $options {
      lassign $option suffix delta
      lappend next [list [concat $choice [list $suffix]] [expr {$sum + $delta}] \
        [expr {$changes + ($suffix ne $built)}]]
    }
  }
  set combos $next
}
set best {}
foreach combo $combos {
  lassign $combo choice sum changes
  set error [expr {abs($base + $sum - $aim)}]
  if {$best eq "" || $error < [lindex $best 3] - 0.05 || (abs($error - [lindex $best 3]) <= 0.05 && $changes < [lindex $best 2])} {
    set best [list $choice $sum $changes $error]
  }
}
lassign $best choice sum changes

# Apply the choice and read it again
set record [open $::env(OUT_DIR)/trim.txt w]
puts $record "# Root delay trim: instance and master, chosen by flow/clock_trim_measure.tcl"
foreach entry $effects suffix $choice {
  lassign $entry unit built
  set_unit $unit $suffix
  foreach inst $unit {
    puts $record "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $record
set final [reading]
puts [format "clock_trim: chose %s (%d changes), predicted %.2f ps, read %.2f ps, %+.2f ps from the aim" \
  [join $choice " "] $changes [expr {$base + $sum}] $final [expr {$final - $aim}]]
foreach clock [array names offset] {
  puts [format "clock_trim: %s expected at %.2f ps" $clock [expr {$final + $offset($clock)}]]
}
if {abs($final - $aim) > $root_delay_trim_tolerance} {
  puts [format "clock_trim: FAIL the mean is %.2f ps from the aim, over %.2f ps" [expr {$final - $aim}] \
    $root_delay_trim_tolerance]
  exit 1
}
puts "clock_trim: PASS"
