CHECK_DIR := $(BUILD)/checks
CHECK_THREADS := 4
CHECK_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_32x46.lef
MACRO_MODEL := tb/models/fakeregfile_32x46.v
VERILATOR ?= verilator

# Limits of the specification
SLVT_SHARE_LIMIT := 0.28
HOLD_SHARE_LIMIT := 0.08
ECO_TOUCH_LIMIT := 0.03

.PHONY: scan-shift scan-capture xprop vt-share hold-share eco-touch own-checks

# SCAN SHIFT
# Shifts a pattern through every chain of the stitched netlist in Verilator with the
# kit's cell models. make scan-shift SCAN_NETLIST=FILE takes another netlist.
SCAN_NETLIST ?= $(PLACED_NETLIST)

$(CHECK_DIR)/scan_shift.sha: FORCE $(SCAN_NETLIST)
	$(call stamp,$@,$(SCAN_NETLIST) checks/scan_shift.py checks/scan_shift_tb.sv $(MACRO_MODEL),$(SCAN_NETLIST) $(VERILATOR))

$(CHECK_DIR)/scan_shift.txt: $(CHECK_DIR)/scan_shift.sha
	env FLOW_HOME=$(FLOW_HOME) python3 checks/scan_shift.py --netlist $(SCAN_NETLIST) --build $(CHECK_DIR)/scan \
		--macro-model $(MACRO_MODEL) --verilator $(VERILATOR) --jobs $(CHECK_THREADS) > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

scan-shift: $(CHECK_DIR)/scan_shift.txt

# SCAN CAPTURE
# Loads seeded random states through the chains of a netlist, pulses one capture
# clock, unloads, and compares every unloaded bit with a second copy of the netlist
# whose flops were loaded directly. make scan-capture CAPTURE_NETLIST=FILE
# CAPTURE_NAME=base|eco; both default to the routed base.
CAPTURE_NETLIST ?= $(ROUTED_NETLIST)
CAPTURE_NAME ?= base
CAPTURE_SEED ?= 1
CAPTURE_PATTERNS ?= 64
CAPTURE_DIR := $(CHECK_DIR)/capture-$(CAPTURE_NAME)
CAPTURE_FILES := checks/scan_capture.py checks/scan_shift.py checks/scan_capture_tb.sv $(MACRO_MODEL)

# The netlist is hashed but is no prerequisite, so that the check never starts a
# layout stage.
$(CAPTURE_DIR)/inputs.sha: FORCE
	@test -f $(CAPTURE_NETLIST) || { echo "scan capture: cannot run: $(CAPTURE_NETLIST) not found"; exit 2; }
	$(call stamp,$@,$(CAPTURE_NETLIST) $(CAPTURE_FILES),$(CAPTURE_NETLIST) $(CAPTURE_SEED) $(CAPTURE_PATTERNS) $(SIM_CAPTURE_CMD))

$(CAPTURE_DIR)/summary.txt: $(CAPTURE_DIR)/inputs.sha
	@rm -f $@
	env FLOW_HOME=$(FLOW_HOME) python3 checks/scan_capture.py --netlist $(CAPTURE_NETLIST) --build $(CAPTURE_DIR)/work \
		--macro-model $(MACRO_MODEL) --seed $(CAPTURE_SEED) --patterns $(CAPTURE_PATTERNS) \
		--simulator '$(SIM_CAPTURE_CMD)' > $(CAPTURE_DIR)/report.txt || { status=$$?; cat $(CAPTURE_DIR)/report.txt; exit $$status; }
	@grep "^scan capture:" $(CAPTURE_DIR)/report.txt > $@
	@cat $(CAPTURE_DIR)/report.txt

scan-capture: $(CAPTURE_DIR)/summary.txt

# UNKNOWN CONTROL OUTPUTS
# A four-state run of the RTL from reset. The bench reports a pass only after its
# traffic, and the simulator exits 1 on its error.
XPROP_FILES := $(RTL_FILES) $(sort $(wildcard tb/models/*.v tb/models/*.sv)) checks/xprop/xprop_tb.sv

$(CHECK_DIR)/xprop.txt: $(XPROP_FILES)
	@mkdir -p $(CHECK_DIR)
	$(SIM_XPROP_CMD) > $(CHECK_DIR)/xprop.log 2>&1 || { tail -n 30 $(CHECK_DIR)/xprop.log; exit 1; }
	@grep "^xprop: PASS" $(CHECK_DIR)/xprop.log > $@ || { tail -n 30 $(CHECK_DIR)/xprop.log; exit 1; }
	@cat $@

xprop: $(CHECK_DIR)/xprop.txt

# The same outputs on a routed netlist with the kit's cell models, in five reset
# scenarios from power-up, each against a run of the same bench on the RTL. make
# xprop-netlist XPROP_NETLIST=FILE XPROP_NAME=base|eco|eco2|g900 XPROP_RTL_FILES=...;
# they default to the routed base and the released RTL.
XPROP_NETLIST ?= $(ROUTED_NETLIST)
XPROP_NAME ?= base
XPROP_RTL_FILES ?= $(RTL_FILES)
XPROP_SEED ?= 1
XPROP_TIMEOUT := 600
XPROP_DIR := $(CHECK_DIR)/xprop-$(XPROP_NAME)
XPROP_RTL_MODELS := $(filter-out $(MACRO_MODEL),$(sort $(wildcard tb/models/*.v tb/models/*.sv)))
XPROP_NETLIST_FILES := checks/xprop_netlist.py checks/scan_shift.py checks/xprop/xprop_netlist_tb.sv \
	$(MACRO_MODEL) $(XPROP_RTL_MODELS)

$(XPROP_DIR)/inputs.sha: FORCE
	@test -f $(XPROP_NETLIST) || { echo "xprop netlist: cannot run: $(XPROP_NETLIST) not found"; exit 2; }
	$(call stamp,$@,$(XPROP_NETLIST) $(XPROP_RTL_FILES) $(XPROP_NETLIST_FILES),$(XPROP_NETLIST) $(XPROP_RTL_FILES) \
		$(XPROP_SEED) $(XPROP_TIMEOUT) $(SIM_XPROP_NETLIST_CMD)$(if $(XPROP_FLAGS), $(XPROP_FLAGS)))

$(XPROP_DIR)/summary.txt: $(XPROP_DIR)/inputs.sha
	@rm -f $@
	env FLOW_HOME=$(FLOW_HOME) python3 checks/xprop_netlist.py --netlist $(XPROP_NETLIST) --name $(XPROP_NAME) \
		--rtl $(XPROP_RTL_FILES) $(addprefix --rtl-model ,$(XPROP_RTL_MODELS)) --macro-model $(MACRO_MODEL) \
		--build $(XPROP_DIR)/work --seed $(XPROP_SEED) --jobs $(CHECK_THREADS) --timeout $(XPROP_TIMEOUT) $(XPROP_FLAGS) \
		--simulator '$(SIM_XPROP_NETLIST_CMD)' > $(XPROP_DIR)/report.txt || { status=$$?; cat $(XPROP_DIR)/report.txt; exit $$status; }
	@grep "^xprop netlist:" $(XPROP_DIR)/report.txt > $@
	@cat $(XPROP_DIR)/report.txt

.PHONY: xprop-netlist
xprop-netlist: $(XPROP_DIR)/summary.txt

# THRESHOLD VOLTAGE MIX
# make vt-share VT_DESIGN=FILE takes another DEF or netlist, such as $(PLACED_DEF).
VT_DESIGN ?= $(ROUTED_DEF)

vt-share: $(VT_DESIGN)
	python3 checks/vt_share.py $(VT_DESIGN) $(addprefix --lef ,$(CHECK_LEFS)) --limit $(SLVT_SHARE_LIMIT)

# HOLD BUFFERS
HOLD_DESIGN ?= $(ROUTED_DEF)

HOLD_PATTERN ?= hold[0-9]+

hold-share: $(HOLD_DESIGN)
	python3 checks/hold_share.py $(HOLD_DESIGN) $(addprefix --lef ,$(CHECK_LEFS)) --limit $(HOLD_SHARE_LIMIT) \
		--pattern '$(HOLD_PATTERN)'


# INSTANCES TOUCHED BY THE ECO
# Instances added, removed, resized or moved against the base, as a share of the
# base's standard cells and macros. Fill cells are left out because the ECO places
# them again. A cell that moves without a new size fails it too.
ECO_DEF ?= $(BUILD)/eco/13_eco.def
BASE_DEF ?= $(ROUTED_DEF)

eco-touch: $(BASE_DEF) $(ECO_DEF)
	python3 checks/eco_touch.py $(BASE_DEF) $(ECO_DEF) $(addprefix --lef ,$(CHECK_LEFS)) --limit $(ECO_TOUCH_LIMIT) \
		--max-untouched-moved 0

# RESET USE
# Where the reset synchronizers' outputs reach registers in a gate netlist: only as a
# synchronous reset, at a synchronizer's first stage or at an asynchronous pin, never
# as data that several registers decide on. make reset-use RESET_USE_NETLIST=FILE
# RESET_USE_NAME=NAME; the synthesized base by default.
RESET_USE_NETLIST ?= $(SYNTH_NETLIST)
RESET_USE_NAME ?= base
RESET_USE_SOURCES := 3

.PHONY: reset-use
reset-use: $(RESET_USE_NETLIST)
	python3 checks/reset_use.py --netlist $(RESET_USE_NETLIST) $(addprefix --liberty ,$(SYNTH_LIBS)) \
		--sources $(RESET_USE_SOURCES) --name $(RESET_USE_NAME)

own-checks: xprop scan-shift vt-share hold-share reset-use
