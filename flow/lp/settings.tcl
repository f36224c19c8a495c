# FLOORPLAN
# The outline, rows and sites of release 1.2, so that the revision drops into the
# same place. The clock gates add little area, so the start stays at the 46% target.
set core_rows 401
set core_sites 2807

# POWER GRID
# Multi-cut via stacks at the macros, as the 900 MHz grade built them.
set macro_stack_min_width_layers {}
set macro_stack_cut_pitch 0.114

# CLOCK TREE
# A macro clock pin loads 25 fF. The gate in front of it is the strongest one, which
# gives about 70 ps of transition at SS, where the wrapper's ICGx1 gives 268.
set macro_gate_master ICGx8DC_ASAP7_75t_L

# PORT BUFFERS
# Repair after the tree removed six of the APB address inputs' port buffers in a
# trial of the revision, which sign-off's electrical check then failed.
set port_buffers_kept 1

# PLACEMENT AND REPAIR
# The row gates put the matrix flops a level deeper than the cleared bits that feed
# them, and hold repair after the tree buffered those bits' trunks. Legalization then
# undid 41 ps of the setup repair after the tree in the first run. Setup is repaired
# once more on the legal places, with margins for extraction and sign-off.
set legal_repair 1
set place_setup_margin 15
set cts_setup_margin 20
set route_setup_margin 30
