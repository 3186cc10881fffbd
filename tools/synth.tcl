# Synthesis of eq_slice
set out_dir $env(SYNTH_OUT)
set sdc_file $env(SYNTH_SDC)
set rtl_files $argv
file mkdir $out_dir
puts "synth: [llength $rtl_files] source files, constraints $sdc_file, output $out_dir"

set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, cells first and macros last
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz]
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_32x46.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

# Bar small cells to ease congestion
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# Keep flops to LVT DFFHQNx1, which has a scan twin
set_dont_use {DFFHQNx2_* DFFHQNx3_* DFFHQx4_* DFFLQ* DHLx* DLLx* SDF* ICG* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Read the design
read_rtl -top eq_slice $rtl_files

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the main mode
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock path cells as instantiated
set clock_cells [get_cells -hierarchical -filter "ref_name =~ ICG* || ref_name =~ NOR3x2_ASAP7_75t_SL || ref_name =~ INVx8_ASAP7_75t_SL"]
lappend clock_cells {*}[get_cells -hierarchical -filter "ref_name =~ AND2x2_ASAP7_75t_SL" *u_clear]
puts "synth: [llength $clock_cells] clock path cells kept"
set_dont_touch $clock_cells

# Build, and keep the inner stages as hints for the equivalence check
synthesize -stages $out_dir/stages
report_results

# Write the netlist and reports
write_netlist $out_dir/eq_slice.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt

# Name the unit of each named cell
set unit [dict create]
set open {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> prefix]} {
    dict set unit $name $prefix
  } elseif {[regexp {^_[0-9]+_$} $name]} {
    lappend open $cell
  } else {
    dict set unit $name top
  }
}

# Give each made-up gate the unit that most of its loads have
# Synthesis names the gates that it builds by number alone, so work back from the named registers and macros. A gate
# that reaches only ports takes the unit of its drivers.
proc neighbours {cell direction} {
  set names {}
  set other [expr {$direction eq "output" ? "input" : "output"}]
  foreach pin [get_pins -of_objects $cell -filter "direction == $direction"] {
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach far [get_pins -quiet -of_objects $net -filter "direction == $other"] {
        lappend names [get_full_name [get_cells -of_objects $far]]
      }
    }
  }
  return $names
}

proc vote {names} {
  upvar unit unit
  set votes [dict create]
  foreach name $names {
    if {[dict exists $unit $name]} { dict incr votes [dict get $unit $name] }
  }
  if {![dict size $votes]} { return "" }
  return [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
}

foreach direction {output input} {
  set links [dict create]
  foreach cell $open { dict set links [get_full_name $cell] [neighbours $cell $direction] }
  set changed 1
  while {$changed} {
    set changed 0
    set still {}
    foreach cell $open {
      set name [get_full_name $cell]
      set choice [vote [dict get $links $name]]
      if {$choice eq ""} {
        lappend still $cell
      } else {
        dict set unit $name $choice
        set changed 1
      }
    }
    set open $still
  }
}
foreach cell $open { dict set unit [get_full_name $cell] top }

# Count cells, area and threshold flavours by unit
set count [dict create]
set area [dict create]
set flavour [dict create]
foreach cell [get_cells *] {
  set owner [dict get $unit [get_full_name $cell]]
  dict incr count $owner
  if {![dict exists $area $owner]} { dict set area $owner 0.0 }
  dict set area $owner [expr {[dict get $area $owner] + [get_property $cell area]}]
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { dict incr flavour $vt }
}

set report [open $out_dir/units.txt w]
puts $report [format "%-16s %8s %10s" unit cells area_um2]
set total 0
foreach owner [lsort [dict keys $count]] {
  puts $report [format "%-16s %8d %10.1f" $owner [dict get $count $owner] [dict get $area $owner]]
  incr total [dict get $count $owner]
}
puts $report [format "%-16s %8d" total $total]
foreach vt {L R SL} {
  if {![dict exists $flavour $vt]} { dict set flavour $vt 0 }
  set share [expr {100.0 * [dict get $flavour $vt] / $total}]
  puts $report [format "flavour %-8s %8d %9.1f%%" $vt [dict get $flavour $vt] $share]
}
close $report
puts "synth: cells by unit in $out_dir/units.txt"
