# Clock insertion delay and skew at the core registers

set flow $::env(FLOW_DIR)
source $flow/read_design.tcl
source $flow/settings.tcl

read_db $::env(IN_DIR)/eq_slice.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set clock_name $::env(CLOCK)
set corner [lindex $corner_names 0]

# Optionally slow the first buffer of the core tree, to see the high side fail.
# The repair on the routed wires leaves the tree's cells dont_touch, which is
# lifted on the cells changed here.
set block [ord::get_db_block]
if {[info exists ::env(BREAK_TREE)] && $::env(BREAK_TREE)} {
  set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set net [[[$block findInst u_clk_mux.u_clk_out] findITerm Y] getNet]
  while {![info exists root]} {
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match ${root_delay_prefix}_* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set root $inst
      }
    }
    if {![info exists root] && $next eq ""} {
      error "check_clocks: no tree buffer behind the mux"
    }
    set net $next
  }
  $root setDoNotTouch 0
  $root swapMaster $weak
  puts "check_clocks: slowed tree buffer [$root getName] to BUFx2_ASAP7_75t_R"
}

# Optionally take the first buffer of the root delay's inverted string out of
# the tree, to see the low side fail
if {[info exists ::env(SHORT_TREE)] && $::env(SHORT_TREE)} {
  set cut [$block findInst ${root_delay_prefix}_chain_1]
  if {$cut eq "NULL"} {
    error "check_clocks: no root delay buffer to take out"
  }
  set input_net [[$cut findITerm A] getNet]
  set output_net [[$cut findITerm Y] getNet]
  $input_net setDoNotTouch 0
  $output_net setDoNotTouch 0
  foreach iterm [$output_net getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  puts "check_clocks: took root delay buffer [$cut getName] out of the tree"
}

# Parasitics of the routed wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Arrival of the clock's rising edge at every core register clock pin. The mean
# is taken midway between the early and late arrival, as the port budgets take
# it. Earliest, latest and skew are read from the late arrivals. The mux's own
# flip-flops are clocked ahead of the mux and do not count.
set latest -1e30
set earliest 1e30
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  set name [get_full_name $pin]
  if {[string match u_clk_mux.* $name]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq "" || [string match *INF $late] || [string match *INF $early]} {
    puts "check_clocks: FAIL no arrival of $clock_name at $name"
    exit 1
  }
  if {$late > $latest} {
    set latest $late
    set latest_pin $name
  }
  if {$late < $earliest} {
    set earliest $late
    set earliest_pin $name
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  puts "check_clocks: FAIL no core register clocked by $clock_name"
  exit 1
}

set mean [expr {$sum / $count}]
set skew [expr {$latest - $earliest}]
puts [format "check_clocks: %s at %d core registers, %s corner: mean %.1f ps, earliest %.1f ps (%s), latest %.1f ps (%s), skew %.1f ps" \
  $clock_name $count $corner $mean $earliest $earliest_pin $latest $latest_pin $skew]

# Judge the band and the skew at the slow corner only
if {$corner ne "slow"} {
  puts "check_clocks: $clock_name at the $corner corner for information"
  exit 0
}
set low [expr {$clock_insertion_target - $clock_insertion_tolerance}]
set high [expr {$clock_insertion_target + $clock_insertion_tolerance}]
set failed 0
if {$mean < $low || $mean > $high} {
  puts [format "check_clocks: FAIL mean insertion %.1f ps outside %.1f to %.1f" $mean $low $high]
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
