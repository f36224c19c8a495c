include = "signoff/sphene_sch_eco2.limits.toml"
design = "build/eco2/src/design.json"

# MODES
# The final-figure constraints of the ECO database, unchanged by the single-issue bit.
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
reason = "scan flops are swapped in and stitched into eight chains after the floorplan, and the RTL ties scan_out low"

# FILES
# The database is synthesized from the patched RTL, laid out afresh and given two
# delay cells by the hold stage, so its own synthesis is the reference.
[files]
synth = "build/eco2/synth/sphene_sch.v"
def = "build/eco2/hold/13_hold.def"
gds = "build/eco2/hold/sphene_sch.gds"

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
name = "flop_beside_its_sibling"
build = "python3 tests/faults/restitch_flop.py build/eco2/hold/13_hold.def --flop 'u_apb.u_class_en_sync.first_stage\\[4\\]$_SDFF_PP0_' --ahead-of 'u_apb.class_enable\\[4\\]$_SDFFE_PP0P_'"
command = "make -o build/eco2/hold/13_hold.def eco2-floorplan-check"
says = "are not balanced"
needs = ["build/eco2/hold/13_hold.def", "build/layout/1_floorplan.def"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_chains.py build/eco2/hold/13_hold.v"
command = "make -o build/eco2/hold/13_hold.v scan-shift SCAN_NETLIST=build/eco2/hold/13_hold.v"
says = "scan shift: FAIL"
needs = ["build/eco2/hold/13_hold.v"]

[[fault]]
name = "crossed_scan_chains_in_capture"
build = "python3 tests/faults/cross_chains.py build/eco2/hold/13_hold.v"
command = "make scan-capture CAPTURE_NETLIST=build/eco2/hold/13_hold.v CAPTURE_NAME=eco2"
says = "scan capture: FAIL"
needs = ["build/eco2/hold/13_hold.v"]

[[fault]]
name = "dropped_credit_reset"
build = "python3 tests/faults/drop_reset.py build/eco2/hold/13_hold.v"
command = "make eco2-src xprop-netlist XPROP_NETLIST=build/eco2/hold/13_hold.v XPROP_NAME=eco2 'XPROP_RTL_FILES=$(ECO2_RTL_FILES)'"
says = "core control unknown: iss1_valid"
needs = ["build/eco2/hold/13_hold.v"]
