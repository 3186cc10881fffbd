# Root delay trim, applied

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Swap the clock path cells around the mux to their chosen flavours
source $flow/clock_edge.tcl
puts "clock_trim: [apply_clock_edge $flow/clock_edge.txt] clock path cells around the mux swapped"

# Swap each listed cell to its chosen flavour, which keeps footprint and pins
set channel [open $::env(OUT_DIR)/trim.txt]
set swapped 0
set listed 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL" || ![string match ${root_delay_prefix}_* $name]} {
    error "clock_trim: cannot apply '$line'"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "clock_trim: $master_name does not fit in place of [$old getName]"
  }
  incr listed
  if {$old ne $master} {
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch 1
    incr swapped
    puts "clock_trim: $name [$old getName] -> $master_name"
  }
}
close $channel
if {$listed == 0} {
  error "clock_trim: no cells listed"
}
puts "clock_trim: $swapped of $listed root delay cells swapped"

# Save the trimmed design
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_SL} $out/eq_slice.v
puts "clock_trim: wrote $out/eq_slice.def"
