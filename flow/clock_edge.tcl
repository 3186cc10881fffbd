# Flavours of the clock path cells around the mux

# Swap each cell that the list names to its master there. Only cells on a
# source's way to the mux output may be named, and only for a master of the
# same footprint, so the routed wires stay as they are.
proc apply_clock_edge {file} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set patterns {clk_*_gate_buf u_clk_mux.u_clk_nor u_clk_mux.u_clk_out u_clk_mux.g_source*.u_owner.u_clear
    u_clk_mux.g_source*.u_owner.u_gate.u_icg}
  set channel [open $file]
  set swapped 0
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} {
      continue
    }
    if {[llength $line] != 2} {
      error "clock_edge: cannot read '$line'"
    }
    lassign $line name master_name
    set allowed 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }

    # A name read from the DEF keeps its escaped brackets
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    set master [$db findMaster $master_name]
    if {!$allowed || $inst eq "NULL" || $master eq "NULL"} {
      error "clock_edge: cannot apply '$line'"
    }
    set old [$inst getMaster]
    if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
      error "clock_edge: $master_name does not fit in place of [$old getName]"
    }
    if {$old ne $master} {
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $inst swapMaster $master
      $inst setDoNotTouch $touch
      puts "clock_edge: $name [$old getName] -> $master_name"
      incr swapped
    }
  }
  close $channel
  return $swapped
}
