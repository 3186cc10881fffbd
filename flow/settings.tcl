# Floorplan settings

# Core size
set utilization 0.63
set aspect_ratio 2.0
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
