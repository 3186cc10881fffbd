# Floorplan settings

# Core size, fixed at RTL freeze: the frozen netlist's cells, scan twins, taps
# and macros at 63% starting utilization in a 2:1 core. A later netlist keeps
# this outline and only reports the utilization that it gives.
set core_width 309.312
set core_height 153.36
set utilization 0.63
set utilization_margin 0.05

# Die margin of 8 rows, the least common multiple of the row height and the M4 pitch
set core_margin 2.16

# Macro channels and halos
set channel_width 10.0
set halo_x 1.08
set halo_y 0.54

# Share of a channel in percent that cells other than taps may take
set channel_density 30

# Copy B starts at this share of the core width
set copy_b_share 0.48

# Pin edges
set pins_west {w_data* w_valid w_pkt}
set pins_east {e_data* e_valid}
set pins_north {clk_a clk_b scan_clk rate_sel test_mode}
set pins_south {rst_n scan_en scan_in* scan_out*}

# Routing layers
set bottom_layer M2
set top_layer M7

# Spare cells, LVT, in groups placed after global placement (specification,
# section "Spare cells"). Every core register lies within reach of a group:
# 25 um of M2 adds about 2.7 ps of wire delay and 4.6 fF at SS. Tiles with
# control registers get a group a quarter tile.
set spare_group_cells {INVx2_ASAP7_75t_L 4 BUFx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 3 NOR2x1_ASAP7_75t_L 3
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
  XNOR2x1_ASAP7_75t_L 1 XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 2 SDFHx1_ASAP7_75t_L 2}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_ties_per_group 2
set spare_register_distance 35.0
set spare_group_radius 8.0
set spare_tile_pitch 31.0
set spare_tile_minimum 40
set spare_control_minimum 8
set spare_control_units {u_cfg u_egress}
set spare_control_registers {u_lms.valid_pipe* u_lms.step_pipe* u_lms.sub_pipe* u_lms.write_pipe* u_lms.word0_pipe*
  u_lms.column_pipe* u_lms.window_* u_mlse.p_count* u_mlse.p_now* u_mlse.p_pos* u_mlse.first_record*
  u_mlse.load_* u_mlse.dec_valid* u_mlse.mult_odd* u_mlse.pend_neg* u_mlse.keep_* u_mlse.booth_*
  u_mlse.up_last_neg* u_mlse.age_q*}
set spare_mux_clearance 10.0
set spare_edge_clearance 3.0
set spare_group_limit 120

# Scan chains and the scan enable tree
set scan_chains 16
set scan_enable_fanout 24
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_port_buffer BUFx4_ASAP7_75t_L
set scan_repeater_spacing 50.0

# Clock tree: SLVT buffers, wires on M5 to M7. The clock's rising and
# falling edges should reach every register together, at both corners, so
# the tree takes the buffers whose two inner stages are matched (the kit's
# "f" buffers). By the Liberty (make clock-liberty-edges), in a chain at a
# fanout of four, BUFx4f, BUFx6f and BUFx12f pass a falling edge 0.40 to
# 0.70 ps later than a rising one at the slow corner and 0.14 to 0.28 ps
# later at the fast corner, against 2.35 to 2.56 ps and 0.13 to 0.34 ps for
# BUFx4, BUFx8 and BUFx12. The slew aim of 20 ps keeps the tree's edges
# sharp, which shortened the falling edge's mean lag at the registers at the
# fast corner from 5.7 to 4.2 ps (trial layouts R19a and R19b, routed SDF).
set clock_bottom_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_slew 20

# Each source runs from a buffer beside its port over the long wire to a
# buffer beside the AND ahead of its clock gate, so that the gate's clock
# input gets a sharp edge. The AND lets the falling edge through 1.6 ps late
# at SS and 0.6 ps late at FF. An SLVT BUFx12f ahead of the AND, an RVT gate,
# an LVT NOR3 and an INVx6 at the mux output take that back, as what-ifs on
# the routed databases of R23's trial layouts showed: on R23 the falling edge
# of clk_a reaches the mux output 0.10 ps late at SS and 0.40 ps early at FF,
# against 1.55 ps late at SS with R22's BUFx3, SLVT gate and NOR3 and INVx8.
# No flavour of these cells brings the FF figure nearer without moving SS
# further off. With a BUFx12 beside the port and no buffer at the gate, the
# gate alone let it through 3.6 ps late at SS.
set source_port_buffer BUFx6f_ASAP7_75t_SL
set gate_clock_buffer BUFx12f_ASAP7_75t_SL
set mux_gate_cell ICGx2_ASAP7_75t_R
set mux_nor_cell NOR3x2_ASAP7_75t_L
set mux_output_cell INVx6_ASAP7_75t_SL

# The tree's padding buffers, each driving one tree buffer or clock gate,
# become pairs of like inverters: lightly loaded, a padding buffer lets the
# falling edge through 1.2 to 1.5 ps late at SS.
set clock_padding_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set clock_padding_inverter INVx4_ASAP7_75t_SL

# With 40 ps the tree builder kept back its whole margin for routing and
# balanced the tree to 9 ps with 77 padding buffers, for a mean arrival 41 ps
# later than with 50 ps, which left no room for the root delay's string
set clock_max_skew 50

# Hold margin at the fast corner, in ps; sign-off's extracted wires read up to 7 ps worse into the macros
set hold_margin 15

# Targets of the repair on the routed wires, in ps. Its extraction read setup
# up to 6.7 ps worse than sign-off's on R15; on R21 a 15 ps target left the
# path from rst_n through the reset synchronizer's clear to e_data at
# +16.5 ps by sign-off's reading, so the setup target is 20 ps. Sign-off
# read hold up to 3.4 ps worse than its 15 ps target (R21b, w_pkt into the
# ingress register at FF), so the hold target is 18 ps.
set eco_hold_margin 18
set eco_setup_margin 20

# Share of each routing layer's tracks held back in global routing
set routing_adjustment 0.25

# Fill cells of every flavour, decaps first
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Root delay below the clock mux: right above the tree an inverter, a string
# of buffers on the inverted clock and an inverter, then pairs of like
# inverters up to the insertion target. On the inverted clock each buffer
# takes back part of the tree's falling-edge lag: by the Liberty, in a chain
# at the slow corner, 1.65 ps for an LVT BUFx12f and 1.11 ps for an SLVT one.
# An LVT BUFx12 between INVx8 ends takes back more than a BUFx12f between
# INVx6 ends: by the what-if on R22's routed database, 2.7 ps more at the
# register with the largest difference at SS and 0.7 ps at FF, for 9 ps more
# delay. An RVT BUFx12 takes back so much that the rising edge lags at SS, so
# the trim chooses the string's buffers among SLVT and LVT only.
# With every other cell of the string a stretch away, each drives a wire as
# the tree's buffers do.
set root_delay_prefix u_clk_root
set clock_root_net clk_root
set root_delay_pair {INVx6_ASAP7_75t_SL INVx6_ASAP7_75t_SL}
set root_delay_trim_pairs {
  {INVx4_ASAP7_75t_SL INVx4_ASAP7_75t_SL}
  {INVx6_ASAP7_75t_SL INVx6_ASAP7_75t_SL}
  {INVx8_ASAP7_75t_SL INVx8_ASAP7_75t_SL}
  {INVx3_ASAP7_75t_SL INVx3_ASAP7_75t_SL}
  {INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL}
}
set root_delay_pair_estimate 12.8
set root_delay_chain_inverter INVx8_ASAP7_75t_SL
set root_delay_chain {BUFx12_ASAP7_75t_L}
set root_delay_chain_stretch 30.0

# The tree is built on the placement estimate, which read the mean arrival
# 48.9 ps earlier than the sign-off command did on R19, and 56.9 ps earlier
# on R22a, the first layout with the AND ahead of each gate. After routing, the
# trim stage reads the arrival as the sign-off command does and sets the
# threshold voltage of each root delay cell (the string's buffers one by
# one, its end inverters as a pair) for the mean nearest the aim. From LVT,
# an SLVT buffer takes about 3.5 ps off and an RVT one adds about 6.5 ps at
# SS, so the trim reaches either side of the estimate's aim. The sources
# reach the mux output a few ps apart, so the trim aims the mean over the
# three sources at the target.
set root_delay_target 379
set root_delay_estimate_offset 57
set root_delay_trim_aim 380.0
# The nearest of the trim's choices can lie half a step of 3.6 to 6.7 ps
# from the aim, and on R22 it lay 1.0 ps below it
set root_delay_trim_tolerance 1.5
set root_delay_trim_flavours {SL L R}
set root_delay_trim_buffer_flavours {SL L}
set root_delay_trim_sources {clk_a clk_b scan_clk}

# Buffer of each source's clock to the mux's own flip-flops
set mux_clock_buffer BUFx12_ASAP7_75t_SL

# Clock tree targets at the slow corner on the routed layout, in ps: the mean
# arrival at the core registers, midway between early and late, and its band
set clock_insertion_target 380
set clock_insertion_tolerance 10
set clock_skew_limit 60
