include = "signoff/sphene_sch_900.limits.toml"
design = "build/g900/design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/g900/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/g900/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/g900/capture.sdc"]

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
reason = "scan flops are swapped in and stitched into eight chains after the floorplan, and the RTL ties scan_out low"

# FILES
# The grade is synthesized from the patched RTL, so its own synthesis is the reference.
# The placed DEF can stand for the routed one (-D layout_def=...) to estimate power
# and drop before the grid is sized.
[vars]
layout_def = "build/g900/layout/12_finish.def"

[files]
synth = "build/g900/synth/sphene_sch.v"
def = "$layout_def"
gds = "build/g900/layout/sphene_sch.gds"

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
name = "crowded_matrix_region"
build = "python3 tests/faults/crowd_region.py build/g900/layout/12_finish.def"
command = "make -o build/g900/layout/12_finish.def g900-floorplan-check-routed"
says = "ceiling 55%"
needs = ["build/g900/layout/12_finish.def", "build/g900/layout/1_floorplan.def"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_chains.py build/g900/layout/12_finish.v"
command = "make -o build/g900/layout/12_finish.v scan-shift SCAN_NETLIST=build/g900/layout/12_finish.v CHECK_DIR=build/g900/checks"
says = "scan shift: FAIL"
needs = ["build/g900/layout/12_finish.v"]

[[fault]]
name = "crossed_scan_chains_in_capture"
build = "python3 tests/faults/cross_chains.py build/g900/layout/12_finish.v"
command = "make scan-capture CAPTURE_NETLIST=build/g900/layout/12_finish.v CAPTURE_NAME=g900"
says = "scan capture: FAIL"
needs = ["build/g900/layout/12_finish.v"]

[[fault]]
name = "dropped_credit_reset"
build = "python3 tests/faults/drop_reset.py build/g900/layout/12_finish.v"
command = "make eco2-src xprop-netlist XPROP_NETLIST=build/g900/layout/12_finish.v XPROP_NAME=g900 'XPROP_RTL_FILES=$(ECO2_RTL_FILES)'"
says = "core control unknown: iss1_valid"
needs = ["build/g900/layout/12_finish.v"]
