# FLOORPLAN
# The outline, rows and sites of release 1.2, so that the grade drops into the same
# place. Cells after scan may fill the core to 50% at the start.
set core_rows 401
set core_sites 2807
set utilization_ceiling 0.50

# MATRIX REGION
set matrix_density_limit 0.55

# POWER GRID
# The macros' drop lies in their via stacks, whose single cuts from V4 to V7 add up to
# about 41 ohm. The grade's stacks take as many cuts as each crossing of strap and
# stripe holds, at the pitch of the M8 to M9 vias. The M9 straps stay where they are.
set macro_stack_min_width_layers {}
set macro_stack_cut_pitch 0.114

# PLACEMENT
set setup_target_ps -56                 ;# 5% of the 1,111 ps period
set legal_repair 1                      ;# legalization undid 144 ps of repair on the loop at the first placement
set place_setup_margin 15               ;# ps, for what extraction and sign-off move

# POST-TREE REPAIR
set cts_setup_margin 15

# ROUTING
set route_setup_margin 15

# REPAIR PRICE
# The grade's RC script also sets the price of speed in the repairs (tools/g900_rc.tcl).
set rc_script tools/g900_rc.tcl
