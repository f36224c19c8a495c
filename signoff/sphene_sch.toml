include = "signoff/sphene_sch.limits.toml"
design = "design.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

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
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan, and the RTL ties scan_out low"

# FILES
[files]
synth = "build/synth/sphene_sch.v"
def = "build/layout/12_finish.def"
gds = "build/layout/sphene_sch.gds"

# PLANTED FAULTS
# Each is planted in a copy of the built layout and caught by one of the own checks.
# Make is told (-o) not to rebuild the damaged file from its sources.
[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_chains.py build/layout/12_finish.v"
command = "make -o build/layout/12_finish.v scan-shift SCAN_NETLIST=build/layout/12_finish.v"
says = "scan shift: FAIL"
needs = ["build/layout/12_finish.v"]

[[fault]]
name = "dropped_channel_blockage"
build = "python3 tests/faults/drop_blockage.py build/layout/9_stitch.def"
command = "make -o build/layout/9_stitch.def floorplan-check"
says = "has no blockage in its middle"
needs = ["build/layout/9_stitch.def", "build/layout/1_floorplan.def"]

[[fault]]
name = "crossed_scan_chains_in_capture"
build = "python3 tests/faults/cross_chains.py build/layout/12_finish.v"
command = "make scan-capture CAPTURE_NETLIST=build/layout/12_finish.v CAPTURE_NAME=base"
says = "scan capture: FAIL"
needs = ["build/layout/12_finish.v"]

[[fault]]
name = "dropped_credit_reset"
build = "python3 tests/faults/drop_reset.py build/layout/12_finish.v"
command = "make xprop-netlist XPROP_NETLIST=build/layout/12_finish.v XPROP_NAME=base"
says = "core control unknown: iss1_valid"
needs = ["build/layout/12_finish.v"]

[[fault]]
name = "core_reset_taken_as_data"
build = "python3 tests/faults/reset_qualifier.py rtl/sphene_sch_apb.sv"
command = "make reset-use"
says = "takes the reset as data"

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
