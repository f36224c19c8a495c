include = "signoff/sphene_sch_metal.limits.toml"
design = "$metal_src/design.json"

[vars]
metal_src = "build/metal/src"

# MODES
# The single-issue database's constraints. The DRAIN bit crosses into clk like the
# class enables, under the same exceptions.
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
# The class-enable synchronizer carries the single-issue bit as its fifth bit. The
# DRAIN bit is held by the spare flop on the APB clock and crosses through the two
# spare flops on clk of the APB-region group.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.class_enable", "u_apb.snapshot_request", "u_apb.u_counters.snapshot_ack"]
reason = "class enables with the single-issue bit, snapshot request and snapshot acknowledge each pass a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spare_g27_dff2"]
reason = "the DRAIN bit passes the two-flop synchronizer spare_g27_dff0 and spare_g27_dff1 into clk"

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
reason = "core reset pin, asserted asynchronously and released through a synchronizer in each domain"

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
reason = "synchronized APB reset, which forces the class enables on and the single-issue and DRAIN bits off ahead of their synchronizers"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into eight chains in the layout, the single-issue flops in the ECO and the spare flops with the spares, and the RTL ties scan_out low; the DRAIN flops are spares"

# FILES
# The resynthesis of the twice-patched RTL stands for the synthesized netlist.
[files]
synth = "build/metal/synth/sphene_sch.v"
def = "build/metal/16_metal.def"
gds = "build/metal/sphene_sch.gds"

# FROZEN
# Metal only: the same cells in the same places, fill included, and the supply mesh
# on M8 and M9 with its vias as it was.
[frozen]
start = "build/spare/15_spare.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# SPARE MAP
# The integration notes include the map of spare groups and the spares that DRAIN uses.
[[rebuilt]]
committed = "doc/spare_map.csv"
built = "build/metal/spare_map.csv"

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
name = "moved_cell"
build = "python3 tests/faults/move_cell.py build/spare/15_spare.def build/metal/16_metal.def"
command = "make -o build/spare/15_spare.def -o build/metal/16_metal.def metal-only"
says = "metal only: FAIL, cells moved"
needs = ["build/spare/15_spare.def", "build/metal/16_metal.def"]

[[fault]]
name = "crossed_scan_chains"
build = "python3 tests/faults/cross_chains.py build/metal/16_metal.v"
command = "make -o build/metal/16_metal.v scan-shift SCAN_NETLIST=build/metal/16_metal.v"
says = "scan shift: FAIL"
needs = ["build/metal/16_metal.v"]

[[fault]]
name = "drain_flop_on_gated_leaf"
build = "python3 tests/faults/gated_spare_leaf.py build/metal/16_metal.v --flop spare_g27_dff1"
command = "make -o build/metal/16_metal.v spare-leaf SPARE_LEAF_NETLIST=build/metal/16_metal.v"
says = "spare leaf: FAIL"
needs = ["build/metal/16_metal.v"]

[[fault]]
name = "dropped_credit_reset"
build = "python3 tests/faults/drop_reset.py build/metal/16_metal.v"
command = "make metal-src xprop-netlist XPROP_NETLIST=build/metal/16_metal.v XPROP_NAME=metal 'XPROP_RTL_FILES=$(METAL_RTL_FILES)' XPROP_FLAGS=--readies-need-apb-reset"
says = "core control unknown: iss1_valid"
needs = ["build/metal/16_metal.v"]
