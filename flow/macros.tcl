# Macro placement

# Return the macros of one store in index order. The sort compares the
# generate indices in the names as numbers, so bank 10 follows bank 9.
proc store_macros {block store master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $store.* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Place a row of back-to-back pairs from x, pins facing out, and return the
# x where the last pair ends. Each column holds one macro a level. Mirroring
# about the y axis keeps the pins on the M4 tracks, which a flip about the x
# axis would not.
proc place_pairs {columns x levels width} {
  global channel_width
  set site 0.054
  foreach {west east} $columns {
    set x [expr {$site * round($x / $site)}]
    foreach name $west y $levels {
      place_at $name $x $y R0
    }
    foreach name $east y $levels {
      place_at $name [expr {$x + $width}] $y MY
    }
    set x [expr {$x + 2 * $width + $channel_width}]
  }
  return [expr {$x - $channel_width}]
}

# Put a macro's lower left corner at x, y of the core and fix it
proc place_at {name x y orient} {
  global core_margin
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orient
  $inst setLocation [expr {round(($core_margin + $x) * $dbu)}] [expr {round(($core_margin + $y) * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Find the coefficient banks and spectrum lanes
set coef [store_macros $block u_coef_store fakeregfile_32x46]
set spec [store_macros $block u_spec_store fakeregfile_64x64]
if {[llength $coef] != 16 || [llength $spec] != 16} {
  error "macros: found [llength $coef] coefficient and [llength $spec] spectrum macros, expected 16 and 16"
}

# Take the sizes from the LEF
set coef_master [$db findMaster fakeregfile_32x46]
set spec_master [$db findMaster fakeregfile_64x64]
set coef_width [expr {double([$coef_master getWidth]) / $dbu}]
set coef_height [expr {double([$coef_master getHeight]) / $dbu}]
set spec_width [expr {double([$spec_master getWidth]) / $dbu}]
set spec_height [expr {double([$spec_master getHeight]) / $dbu}]
set pairs_width [expr {8 * $coef_width + 3 * $channel_width}]

# Stack each lane of the spectrum store, the upper macro on the first M4 track
# that leaves the wide-metal spacing of 0.072 um between the macros' M4 blockages
set track 0.048
set wide_spacing 0.072
set upper [expr {$track * ceil(($spec_height + $wide_spacing) / $track)}]
set stacks {}
foreach {lower top} $spec {
  lappend stacks [list $lower $top]
}
set spec_end [place_pairs $stacks $channel_width [list 0 $upper] $spec_width]
puts [format "macros: spectrum store from x %.2f to %.2f um, %.2f um high" $channel_width $spec_end [expr {$upper + $spec_height}]]

# Place copy A on the north edge, centred on the clock entry
set copy_a_start [expr {($core_width - $pairs_width) / 2}]
set copy_a_end [place_pairs [lrange $coef 0 7] $copy_a_start [expr {$core_height - $coef_height}] $coef_width]
puts [format "macros: copy A from x %.2f to %.2f um" $copy_a_start $copy_a_end]

# Place copy B on the south edge under the updater, east of the spectrum store
set copy_b_x [expr {max($copy_b_share * $core_width, $spec_end + $channel_width)}]
set copy_b_end [place_pairs [lrange $coef 8 15] $copy_b_x 0 $coef_width]
puts [format "macros: copy B from x %.2f to %.2f um" $copy_b_x $copy_b_end]
# Stop when the stores do not fit
if {$copy_b_end + $channel_width > $core_width} {
  error "macros: copy B ends at $copy_b_end um, too close to the east edge at $core_width um"
}
if {$upper + $spec_height + $channel_width > $core_height - $coef_height} {
  error "macros: the spectrum store reaches copy A"
}
