include = "signoff/sphene_sch_lp.limits.toml"
design = "$lp_src/design.json"

[vars]
lp_src = "build/lp/src"

# MODES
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
# The class-enable synchronizer u_apb.u_class_en_sync carries the single-issue bit as
# its fifth bit and DRAIN as its sixth. The spare flops carry no crossing.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.class_enable", "u_apb.snapshot_request", "u_apb.u_counters.snapshot_ack"]
reason = "class enables with the single-issue and DRAIN bits, snapshot request and snapshot acknowledge each pass a two-flop synchronizer"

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
reason = "synchronized APB reset, which forces the class enables on and the single-issue and DRAIN bits off ahead of their synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains after the floorplan, the spare flops with the spares, and the RTL ties scan_out low"

# FILES
# The revision is synthesized from the thrice-patched RTL, so its own synthesis is the
# reference. The database to integrate is the routed revision with its spare groups.
[files]
synth = "build/lp/synth/sphene_sch.v"
def = "build/lp/spare/15_spare.def"
gds = "build/lp/spare/sphene_sch.gds"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_pwdata"]
reason = "CLASS_EN holds bits 5:0, and the specification ignores the other write data bits"

# POWER
# The workload run prints the edges of its steady-state window.
[power]
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# PLANTED FAULTS
# Each is planted in a copy of the built layouts and caught by one of the own checks.
# Make is told (-o) not to rebuild the damaged file from its sources.
[[fault]]
name = "macro_gate_enable_tied_low"
build = "python3 tests/faults/tie_macro_gate.py build/lp/spare/15_spare.v"
command = "make -o build/lp/spare/15_spare.v lp-macro-gates"
says = "macro gates: FAIL"
needs = ["build/lp/spare/15_spare.v"]

[[fault]]
name = "spare_flop_on_gated_leaf"
build = "python3 tests/faults/gated_spare_leaf.py build/lp/spare/15_spare.v"
command = "make -o build/lp/spare/15_spare.v spare-leaf SPARE_LEAF_NETLIST=build/lp/spare/15_spare.v"
says = "spare leaf: FAIL"
needs = ["build/lp/spare/15_spare.v"]

[[fault]]
name = "spare_group_moved_away"
build = "python3 tests/faults/move_spare_group.py build/lp/spare/15_spare.def"
command = "make -o build/lp/spare/15_spare.def spare-reach SPARE_REACH_DEF=build/lp/spare/15_spare.def"
says = "spare reach: FAIL"
needs = ["build/lp/spare/15_spare.def"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_chains.py build/lp/spare/15_spare.v"
command = "make -o build/lp/spare/15_spare.v scan-shift SCAN_NETLIST=build/lp/spare/15_spare.v CHECK_DIR=build/lp/checks"
says = "scan shift: FAIL"
needs = ["build/lp/spare/15_spare.v"]

[[fault]]
name = "dropped_credit_reset"
build = "python3 tests/faults/drop_reset.py build/lp/spare/15_spare.v"
command = "make lp-src xprop-netlist XPROP_NETLIST=build/lp/spare/15_spare.v XPROP_NAME=lp 'XPROP_RTL_FILES=$(LP_RTL_FILES)' XPROP_FLAGS=--readies-need-apb-reset"
says = "core control unknown: iss1_valid"
needs = ["build/lp/spare/15_spare.v"]
