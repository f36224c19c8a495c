include = "signoff/sphene_sch_eco.limits.toml"
design = "design.json"

# MODES
# The base constraints with the final hold uncertainty and transition, written by
# make from eco/final_figures.patch.
[[mode]]
name = "func"
sdc = ["build/eco/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/eco/constraints/capture.sdc"]

# MACROS
# The kit ships a typical view only, and a model whose ports differ from the LEF.
[[macro]]
name = "fakeregfile_32x46"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_32x46.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_32x46.lib" }
model = ["tb/models/fakeregfile_32x46.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.class_enable", "u_apb.snapshot_request", "u_apb.u_counters.snapshot_ack"]
reason = "class enables, snapshot request and snapshot acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot_index"]
to = ["u_apb.u_counters.snapshot_value"]
reason = "the counter index is held with the snapshot request, and the synchronized request loads the snapshot"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_counters.snapshot_value"]
to = ["u_apb.read_data_reg"]
reason = "the snapshot is held until the synchronized acknowledge lets the APB side take it"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_reset_sync.release_stage", "u_apb.u_core_reset_sync.release_stage"]
reason = "core reset pin, asserted asynchronously and released through a synchronizer in each domain. The APB side's synchronizer output asserts asynchronously to pclk, so the counter reads take it only through the two-flop synchronizer u_apb.u_core_reset_qual; the search finds no crossing there (one clock), and make reset-use checks that no register takes a reset synchronizer's output as data"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb.u_apb_reset_sync.release_stage"]
reason = "APB reset pin, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_apb.u_apb_reset_sync.release_stage[1]"]
reason = "synchronized APB reset, which forces the class enables on ahead of their synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan of the base, and the RTL ties scan_out low; the base netlist that equiv compares against has them"

# FILES
# The ECO netlist is compared with the routed base netlist.
[files]
synth = "build/layout/12_finish.v"
def = "build/eco/13_eco.def"
gds = "build/eco/sphene_sch.gds"

# FROZEN
[frozen]
start = "build/layout/12_finish.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# Drivers that the ECO upsized and legalization then moved, by at most 2 um, since the
# larger cell no longer fit on its old site.
except = [
  "load_slew22122", "load_slew22123", "load_slew22124", "load_slew22132", "load_slew22137",
  "load_slew22138", "load_slew22141", "rebuffer10", "rebuffer121", "rebuffer13",
  "rebuffer148", "rebuffer156", "rebuffer164", "rebuffer17417", "rebuffer17418",
  "rebuffer180", "rebuffer214", "rebuffer247", "rebuffer293", "rebuffer309", "rebuffer315",
  "rebuffer32", "rebuffer37", "rebuffer48", "rebuffer61", "rebuffer69", "rebuffer71",
  "rebuffer8565", "rebuffer8568", "rebuffer9",
]
reason = "the 30 upsized drivers that legalization moved next to their old sites; every other start cell stays where it was"

# TARGETS OF THE ECO
# At most 3% of the base's 53,997 instances (53,985 cells and 12 macros) added, removed,
# resized or moved.
[[goal]]
figure = "cells_touched"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 1619

# PLANTED FAULTS
# Each is planted in a copy of the built layouts and caught by one of the own checks.
# Make is told (-o) not to rebuild the damaged file from its sources.
[[fault]]
name = "moved_untouched_cell"
build = "python3 tests/faults/move_cell.py build/layout/12_finish.def build/eco/13_eco.def"
command = "make -o build/layout/12_finish.def -o build/eco/13_eco.def eco-touch"
says = "untouched cells moved: 1,"
needs = ["build/layout/12_finish.def", "build/eco/13_eco.def"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_chains.py build/eco/13_eco.v"
command = "make -o build/eco/13_eco.v scan-shift SCAN_NETLIST=build/eco/13_eco.v"
says = "scan shift: FAIL"
needs = ["build/eco/13_eco.v"]

[[fault]]
name = "crossed_scan_chains_in_capture"
build = "python3 tests/faults/cross_chains.py build/eco/13_eco.v"
command = "make scan-capture CAPTURE_NETLIST=build/eco/13_eco.v CAPTURE_NAME=eco"
says = "scan capture: FAIL"
needs = ["build/eco/13_eco.v"]

[[fault]]
name = "dropped_credit_reset"
build = "python3 tests/faults/drop_reset.py build/eco/13_eco.v"
command = "make xprop-netlist XPROP_NETLIST=build/eco/13_eco.v XPROP_NAME=eco"
says = "core control unknown: iss1_valid"
needs = ["build/eco/13_eco.v"]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "CLASS_EN holds bits 3:0, and the specification ignores the other write data bits"

# POWER
# The workload run prints the edges of its steady-state window.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
