# FLOORPLAN
# The outline, rows and sites of release 1.2, so that the grade drops into the same
# place. Cells after scan may fill the core to 50% at the start.
set core_rows 401
set core_sites 2807
set utilization_ceiling 0.50

# MATRIX REGION
set matrix_density_limit 0.55

# PLACEMENT
set setup_target_ps -56                 ;# 5% of the 1,111 ps period
set legal_repair 1                      ;# legalization undid 144 ps of repair on the loop at the first placement
