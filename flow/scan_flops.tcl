# Scan flop selection

# Return the flops that take a scan twin, in name order. The clock mux keeps
# its flops, since a scan mux on its select paths would let shift switch the
# core clock. Asynchronous-clear flops, the reset synchronizer's first stage
# among them, have no scan twin in the kit and stay as they are.
proc scan_flops {block} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFFHQNx1_ASAP7_75t_* $master]} {
      continue
    }
    if {[string match u_clk_mux.* [$inst getName]]} {
      continue
    }
    lappend flops [list [$inst getName] $inst]
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $flops] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

# Return the scan twin of a plain flop master
proc scan_twin {db master} {
  regsub {^DFFHQNx1_} [$master getName] SDFHx1_ twin
  return [$db findMaster $twin]
}
