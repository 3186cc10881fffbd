# Repair options of the router for the stage on routed wires

# Pad only the ends under the hold target. By default the hold repair also
# keeps slack in hand at ends that meet it: at a 10 ps target on R15 that put
# 2,247 buffers on 16 ends at FF, against 22 with this option.
set eco_hold_options {-hold_missed_only}

# Move no cell that the repair does not change, so that only their own nets
# need new wires
set eco_setup_options {-skip_cell_moves}
