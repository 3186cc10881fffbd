# Spare settings of the fixture

set spare_group_cells {INVx2_ASAP7_75t_L 2 NAND2x1_ASAP7_75t_L 1 NOR2x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2}
set spare_tie_cell TIELOx1_ASAP7_75t_L
set spare_ties_per_group 2
set spare_group_radius 6.0

# The clock mux's register lies 29.1 um from the nearest anchor and must be left out
set spare_register_distance 25.0
