# Scan flop swap

set flow $::env(FLOW_DIR)
source $flow/scan_flops.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the scan enable net
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Swap each flop for its scan twin. SI takes a low tie of its own, which the
# placer puts beside the flop; a shared tie would only be split by repair.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set swapped 0
set flops [scan_flops $block]
foreach inst $flops {
  set tie [odb::dbInst_create $block $tie_master scan_tie_$swapped]
  set tie_net [odb::dbNet_create $block scan_tie_$swapped]
  [$tie findITerm L] connect $tie_net
  set name [$inst getName]
  set twin [scan_twin $db [$inst getMaster]]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  if {$output ne "NULL"} {
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $tie_net
  incr swapped
}
global_connect

# Count the flops left as they are
set kept [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![string match SDFHx1_* $master]} {
    dict incr kept $master
  }
}
puts "scan_swap: swapped $swapped flops, each with a tie on SI"
dict for {master count} $kept {
  puts "scan_swap: kept $count $master"
}

# Save the swapped design
set out $::env(OUT_DIR)
write_db $out/eq_slice.odb
write_def $out/eq_slice.def
puts "scan_swap: wrote $out/eq_slice.def"
