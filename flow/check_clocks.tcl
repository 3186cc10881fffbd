# Clock insertion delay and skew at the core registers

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock_name $::env(CLOCK)

# Optionally slow the first buffer of the core tree, behind the mux's OR, to
# see the check fail
if {[info exists ::env(BREAK_TREE)] && $::env(BREAK_TREE)} {
  set block [ord::get_db_block]
  set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set core_net [[[$block findInst u_clk_mux.u_clk_or] findITerm Y] getNet]
  foreach iterm [$core_net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set root [$iterm getInst]
    }
  }
  if {![info exists root]} {
    error "check_clocks: no tree buffer behind the mux"
  }
  $root swapMaster $weak
  puts "check_clocks: slowed tree buffer [$root getName] to BUFx2_ASAP7_75t_R"
}

# Parasitics of the routed wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Arrival of the clock's rising edge at every core register clock pin, late
# derate at both ends, from the source port. The mux's own flip-flops are clocked
# ahead of the mux and do not count.
set latest -1e30
set earliest 1e30
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set name [get_full_name $pin]
  if {[string match u_clk_mux.* $name]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "check_clocks: FAIL no arrival of $clock_name at $name"
    exit 1
  }
  if {$arrival > $latest} {
    set latest $arrival
    set latest_pin $name
  }
  if {$arrival < $earliest} {
    set earliest $arrival
    set earliest_pin $name
  }
  incr count
}
if {$count == 0} {
  puts "check_clocks: FAIL no core register clocked by $clock_name"
  exit 1
}

set skew [expr {$latest - $earliest}]
puts [format "check_clocks: %s at %d core registers: insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
  $clock_name $count $latest $latest_pin $earliest $earliest_pin $skew]
set failed 0
if {$latest > $clock_insertion_limit} {
  puts [format "check_clocks: FAIL insertion %.1f ps over %.1f" $latest $clock_insertion_limit]
  set failed 1
}
if {$skew > $clock_skew_limit} {
  puts [format "check_clocks: FAIL skew %.1f ps over %.1f" $skew $clock_skew_limit]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "check_clocks: PASS $clock_name"
