include = "signoff/sphene_sch_spare.limits.toml"
design = "build/eco2/src/design.json"

# MODES
# The single-issue database's constraints. The spares add no path between registers.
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
# The class-enable synchronizer carries the single-issue bit as its fifth bit.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.class_enable", "u_apb.snapshot_request", "u_apb.u_counters.snapshot_ack"]
reason = "class enables with the single-issue bit, snapshot request and snapshot acknowledge each pass a two-flop synchronizer"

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
reason = "synchronized APB reset, which forces the class enables on and the single-issue bit off ahead of their synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains in the layout, the single-issue flops in the ECO and the spare flops with the spares, and the RTL ties scan_out low"

# FILES
# The resynthesis of the single-issue RTL, as for the single-issue database, stands for
# the synthesized netlist. The spares add no function.
[files]
synth = "build/eco2/synth/sphene_sch.v"
def = "build/spare/15_spare.def"
gds = "build/spare/sphene_sch.gds"

# FROZEN
[frozen]
start = "build/eco2/hold/13_hold.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# SPARES
# Spares, ties and scan enable buffers are added. No start cell moves.
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_moved"
max = 0

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "CLASS_EN holds bits 4:0, and the specification ignores the other write data bits"

# POWER
# The workload run prints the edges of its steady-state window.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# PLANTED FAULTS
# Each is planted in a copy of the built layouts and caught by one of the own checks.
# Make is told (-o) not to rebuild the damaged file from its sources.
[[fault]]
name = "spare_group_moved_away"
build = "python3 tests/faults/move_spare_group.py build/spare/15_spare.def"
command = "make -o build/spare/15_spare.def spare-reach"
says = "spare reach: FAIL"
needs = ["build/spare/15_spare.def"]

[[fault]]
name = "spare_flop_on_gated_leaf"
build = "python3 tests/faults/gated_spare_leaf.py build/spare/15_spare.v"
command = "make -o build/spare/15_spare.v spare-leaf"
says = "spare leaf: FAIL"
needs = ["build/spare/15_spare.v"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_chains.py build/spare/15_spare.v"
command = "make -o build/spare/15_spare.v scan-shift SCAN_NETLIST=build/spare/15_spare.v"
says = "scan shift: FAIL"
needs = ["build/spare/15_spare.v"]

[[fault]]
name = "moved_start_cell"
build = "python3 tests/faults/move_cell.py build/eco2/hold/13_hold.def build/spare/15_spare.def"
command = "make -o build/eco2/hold/13_hold.def -o build/spare/15_spare.def spare-touch"
says = "untouched cells moved: 1,"
needs = ["build/eco2/hold/13_hold.def", "build/spare/15_spare.def"]

[[fault]]
name = "dropped_credit_reset"
build = "python3 tests/faults/drop_reset.py build/spare/15_spare.v"
command = "make eco2-src xprop-netlist XPROP_NETLIST=build/spare/15_spare.v XPROP_NAME=spare 'XPROP_RTL_FILES=$(ECO2_RTL_FILES)'"
says = "core control unknown: iss1_valid"
needs = ["build/spare/15_spare.v"]
