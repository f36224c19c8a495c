# FLOORPLAN
# The outline, rows and sites of the release, which the specification fixes at RTL
# freeze (16,977 um2). The synthesis with the core-reset synchronizer is larger, and
# at the 46% starting utilization the floorplan stage grew the die to 17,144 um2,
# past the goal.
set core_rows 401
set core_sites 2807

# PORT BUFFERS
# Repair after the tree took the port buffer off scan_in[6] in that layout, which
# sign-off's electrical check failed. The base keeps them, as the other 800 MHz
# layouts do.
set port_buffers_kept 1
