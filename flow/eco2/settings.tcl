# FLOORPLAN
# The outline, rows and sites of release 1.2, so that the database drops into the
# same place at the 46% starting utilization.
set core_rows 401
set core_sites 2807

# POWER GRID
# Multi-cut via stacks at the macros, as the 900 MHz grade and the power revision
# built them.
set macro_stack_min_width_layers {}
set macro_stack_cut_pitch 0.114

# PORT BUFFERS
# Kept through repair after the tree, as in the power revision, whose trial lost six
# of the APB address inputs' port buffers to it.
set port_buffers_kept 1

# PLACEMENT AND REPAIR
# The repair of the power revision, which closed at the final figures in its run:
# setup repaired once more on the legal places, with margins for extraction and
# sign-off.
set legal_repair 1
set place_setup_margin 15
set cts_setup_margin 20
set route_setup_margin 30

# HOLD
# The first layout with these settings kept +2.4 ps of hold at FF in the flow's
# extraction, and sign-off's read -1.2 ps on one scan-in pin. Hold is repaired with
# 8 ps in hand instead of 5; sign-off then read -1.4 ps on the same pin, where the
# routed layout's own extraction read +0.8 ps. The hold stage on the routed database
# (eco/hold_eco.tcl) puts a delay cell at each end under 4 ps.
set hold_margin 8
