# Constraints of the scan shift mode

# Source clocks
create_clock -name clk_a -period 707.31 [get_ports clk_a]
set_clock_uncertainty -setup 21.2 [get_clocks clk_a]
set_clock_uncertainty -hold 8.0 [get_clocks clk_a]

create_clock -name clk_b -period 1365.33 [get_ports clk_b]
set_clock_uncertainty -setup 41.0 [get_clocks clk_b]
set_clock_uncertainty -hold 8.0 [get_clocks clk_b]

create_clock -name scan_clk -period 5000.0 [get_ports scan_clk]
set_clock_uncertainty -setup 150.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]

# Core clock from scan_clk
# Sources 0, 1 and 2 of the clock mux are clk_a, clk_b and scan_clk. Hold the gated clocks of sources 0 and 1 at 0,
# as their closed gates do once test_mode = 1 has passed the mux's synchronizers. The constant
# sits on the gate outputs because the selects reach the gates only through flip-flops, and synthesis carries no
# constant through the latch of a clock gate.
set_case_analysis 0 [get_pins {u_clk_mux.g_source*0*.u_owner.u_gate.u_icg/GCLK u_clk_mux.g_source*1*.u_owner.u_gate.u_icg/GCLK}]

# Scan enable on
# Shift holds scan_en high, which opens every coarse clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the macros by 10%, since their Liberty is typical only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_32x46 */fakeregfile_64x64}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 3.0 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# West data in
set_input_delay {*}$outside -max 2000.0 [get_ports {w_data[*] w_valid w_pkt}]
set_input_delay {*}$outside -min 0.0 [get_ports {w_data[*] w_valid w_pkt}]

# East data out
set_output_delay {*}$outside -max 2250.0 [get_ports {e_data[*] e_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {e_data[*] e_valid}]

# Scan chains
set_input_delay {*}$outside -max 2000.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2250.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Asynchronous selects and reset
# rate_sel, test_mode and rst_n enter through synchronizers and clear pins at any time. Bound them to one clk_a
# period, so that all three sources of the mux and the core see a change in the same cycle, and drop their hold
# checks, which have no clock to refer to.
set_max_delay -ignore_clock_latency 707.31 -from [get_ports {rate_sel test_mode rst_n}]
set_false_path -hold -from [get_ports {rate_sel test_mode rst_n}]

# Asynchronous clear of the east port
# Time the clear arcs, so that the path from rst_n through the second stage of the core reset synchronizer to
# e_valid and every e_data bit is bounded while the core clock is stopped. One scan_clk period, of which the
# port's output delay takes its share, limits what the next block can sample after rst_n falls.
set sta_preset_clear_arcs_enabled 1
set_max_delay -ignore_clock_latency 5000.0 -from [get_ports rst_n] -to [get_ports {e_valid e_data[*]}]

# Reset into register data pins
# With the clear arcs timed, rst_n also reaches register data pins through the cleared synchronizer stages and
# the synchronous core reset. The core clock is stopped while rst_n is low and restarts only after rst_n has been
# high for several source cycles, so no such path is sampled in the cycle in which it changes.
set_false_path -setup -from [get_ports rst_n] -to [all_registers -data_pins]

# Clock mux hand-over
# Ownership flags pass between the source domains of the mux into two-flop synchronizers. Grants and
# acknowledges clear the peer's two-flop synchronizer as they fall, and release it as they rise. Bound each
# crossing, with the arcs through the cleared stages into the peer's registers, to one clk_a period and drop
# its hold and removal checks, since the two ends have no common clock. A domain's reset clears its flags, so
# its reset synchronizer starts such paths too.
set_max_delay -ignore_clock_latency 707.31 -to [get_pins u_clk_mux.*.meta*/D]
set_false_path -hold -to [get_pins u_clk_mux.*.meta*/D]
foreach {holder peer} {0 1 0 2 1 0 1 2 2 0 2 1} {
  set flags [get_cells "u_clk_mux.g_source*${peer}*.u_owner.req_out* u_clk_mux.g_source*${peer}*.u_owner.ack_out*
    u_clk_mux.g_source*${peer}*.u_owner.u_rst_sync.q*"]
  set domain [get_pins "u_clk_mux.g_source*${holder}*.u_owner.*/D u_clk_mux.g_source*${holder}*.u_owner.*/RESETN"]
  set_max_delay -ignore_clock_latency 707.31 -from $flags -to $domain
  set_false_path -hold -from $flags -to $domain
}

# Reset hold of the mux gates
# A peer's reset synchronizer clears each hold chain at any time, with no common clock, so the clear, and its
# arcs through the cleared stages into the next stage, are bounded like the hand-over. The holds reach the AND ahead of a gate only while that gate's domain is in reset with its
# enable low, so the AND's hold input passes nothing into the clock tree, and its arc is disabled. The clock mux
# check asserts that the gate's enable and output are low whenever the hold changes.
foreach {holder peer} {0 1 0 2 1 0 1 2 2 0 2 1} {
  set peer_reset [get_cells u_clk_mux.g_source*${peer}*.u_owner.u_rst_sync.q*]
  set hold_chains [get_cells u_clk_mux.g_source*${holder}*.u_owner.g_hold*.hold*]
  set_max_delay -ignore_clock_latency 707.31 -from $peer_reset -to $hold_chains
  set_false_path -hold -from $peer_reset -to $hold_chains
}
set_disable_timing -from B -to Y [get_cells u_clk_mux.g_source*.u_owner.u_clear]
