# SINGLE-ISSUE MODE
# The single-issue database, implemented afresh from synthesis to GDS at 800 MHz and
# the final figures, in the outline, pins and pin order of release 1.2. The RTL,
# model, testbench and their design file change only as eco/single_issue.patch, which
# is applied to copies under $(ECO2_SRC); the sources at the top stay as they are.
# The functional ECO on the final-figure ECO database that made this database before
# the core-reset synchronizer (eco/eco2.tcl) is no longer part of the build.
ECO2_DIR := $(BUILD)/eco2
ECO2_SRC := $(ECO2_DIR)/src
ECO2_PATCH := eco/single_issue.patch
ECO2_SOURCE_DIRS := rtl tb model tests
ECO2_SOURCES := $(shell find $(ECO2_SOURCE_DIRS) -type f -not -path '*__pycache__*' | sort) design.json

.PHONY: eco2-src

# PATCHED SOURCES
$(ECO2_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO2_SOURCES) $(ECO2_PATCH),$(ECO2_SRC))

$(ECO2_SRC)/design.json: $(ECO2_SRC)/inputs.sha
	@rm -rf $(ECO2_SRC)/tree $@
	@mkdir -p $(ECO2_SRC)/tree
	cp -r $(ECO2_SOURCE_DIRS) design.json $(ECO2_SRC)/tree/
	@find $(ECO2_SRC)/tree -name __pycache__ -prune -exec rm -rf {} +
	patch -s -d $(ECO2_SRC)/tree -p1 --no-backup-if-mismatch < $(ECO2_PATCH)
	sed -e 's|"rtl/|"$(ECO2_SRC)/tree/rtl/|' -e 's|"tb/|"$(ECO2_SRC)/tree/tb/|' \
		-e 's|"model/|"$(ECO2_SRC)/tree/model/|' $(ECO2_SRC)/tree/design.json > $@

eco2-src: $(ECO2_SRC)/design.json

# The patch adds no file, so the patched RTL has the same files as the released one.
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/tree/,$(RTL_FILES))

# SYNTHESIS AND LAYOUT
# Synthesis and every layout stage run in a make of their own with the database's
# folder, the final-figure constraints and its settings file.
ECO2_SETTINGS := flow/eco2/settings.tcl
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v
ECO2_LAYOUT_DIR := $(ECO2_DIR)/layout
ECO2_PLACED_DEF := $(ECO2_LAYOUT_DIR)/9_stitch.def
ECO2_FINISH_DATABASE := $(ECO2_LAYOUT_DIR)/12_finish.odb
ECO2_HOLD_DIR := $(ECO2_DIR)/hold
ECO2_DATABASE := $(ECO2_HOLD_DIR)/13_hold.odb
ECO2_ROUTED_DEF := $(ECO2_HOLD_DIR)/13_hold.def
ECO2_NETLIST := $(ECO2_HOLD_DIR)/13_hold.v
ECO2_GDS := $(ECO2_HOLD_DIR)/$(TOP).gds
ECO2_PICTURE := $(ECO2_HOLD_DIR)/$(TOP)_routed.png
ECO2_MAKE = $(MAKE) SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=$(ECO_SDC_DIR)/func.sdc \
	LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LAYOUT_FUNC_SDC=$(ECO_SDC_DIR)/func.sdc LAYOUT_SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc \
	LAYOUT_CAPTURE_SDC=$(ECO_SDC_DIR)/capture.sdc GRADE_SETTINGS=$(ECO2_SETTINGS) \
	CHECK_DIR=$(ECO2_DIR)/checks EQ_DIR=$(BUILD)/eq-eco2

.PHONY: eco2-synth eco2-place eco2-route eco2 eco2-gds

eco2-synth: eco2-src $(ECO_SDC)
	$(ECO2_MAKE) synth

eco2-place: eco2-synth
	$(ECO2_MAKE) place

eco2-route: eco2-place
	$(ECO2_MAKE) picture route congestion-picture

# HOLD AND TRANSITION STAGE
# Upsized drivers on the nets whose transition, with scan_en released, the flow's
# extraction reads over 198 ps, and delay cells at the hold ends that it reads under
# 4 ps, on a copy of the routed database, as a scripted stage (eco/hold_eco.tcl).
# Sign-off's extraction read one scan-in pin 2.2 ps worse than the flow's, below zero.
ECO2_HOLD_INPUTS := eco/hold_eco.tcl $(LAYOUT_COMMON) $(ECO2_SETTINGS) $(ECO2_LAYOUT_DIR)/12_finish.def $(ECO_SDC)
ECO2_HOLD_ENV = env FLOW_HOME=$(FLOW_HOME) NETLIST=$(ECO2_SYNTH_NETLIST) LAYOUT_DIR=$(ECO2_HOLD_DIR) PIN_DIR=pins \
	FUNC_SDC=$(ECO_SDC_DIR)/func.sdc SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc GRADE_SETTINGS=$(ECO2_SETTINGS) \
	START_DATABASE=$(ECO2_HOLD_DIR)/12_finish.odb STAGE=13_hold

$(ECO2_HOLD_DIR)/13_hold.sha: FORCE $(ECO2_FINISH_DATABASE) $(ECO_SDC)
	$(call stamp,$@,$(ECO2_HOLD_INPUTS),$(PNR_VERSION) $(PNR))

$(ECO2_DATABASE): $(ECO2_HOLD_DIR)/13_hold.sha
	@rm -f $@
	cp $(ECO2_FINISH_DATABASE) $(ECO2_HOLD_DIR)/12_finish.odb
	$(ECO2_HOLD_ENV) $(PNR) eco/hold_eco.tcl > $(ECO2_HOLD_DIR)/13_hold.log 2>&1 || { tail -n 40 $(ECO2_HOLD_DIR)/13_hold.log; exit 1; }
	@grep -h "^hold eco:" $(ECO2_HOLD_DIR)/13_hold.log | grep -v "nets to route again"

$(ECO2_ROUTED_DEF) $(ECO2_NETLIST): $(ECO2_DATABASE)

eco2: eco2-route
	$(MAKE) $(ECO2_DATABASE)

$(ECO2_GDS) $(ECO2_PICTURE) &: $(ECO2_ROUTED_DEF) flow/gds.py flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py --def $(ECO2_ROUTED_DEF) \
		--top $(TOP) --out $(ECO2_GDS) --picture $(ECO2_PICTURE) > $(ECO2_HOLD_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO2_HOLD_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO2_HOLD_DIR)/gds.log

eco2-gds: eco2
	$(MAKE) $(ECO2_GDS)

# EQUIVALENCE WITH THE PATCHED RTL
# The routed netlist against the patched RTL, with the stages of its own synthesis
# as hints.
.PHONY: eco2-eq
eco2-eq: eco2-src
	$(MAKE) eq NETLIST=$(ECO2_NETLIST) SYNTH_DIR=$(ECO2_SYNTH_DIR) EQ_DIR=$(BUILD)/eq-eco2 EQ_RTL_FILES="$(ECO2_RTL_FILES)"

# EQUIVALENCE WITH THE BIT CLEAR
# A copy of the netlist with the register bit and the synchronizer's output held at
# 0 (their inverted outputs at 1) is proved against the released ECO netlist, so the
# function with the bit clear is unchanged. The restitched chains rest on the scan
# shift and capture tests.
HELD_NETLIST := $(ECO2_DIR)/held/14_eco2_held.v
EQ_HELD_DIR := $(BUILD)/eq-held
ECO2_HELD_PINS := 'u_apb.class_enable[4]$$_SDFFE_PP0P_:QN:1'"'"'b1' \
	'u_apb.u_class_en_sync.second_stage[4]$$_DFF_P_:QN:1'"'"'b1'

$(HELD_NETLIST): $(ECO2_NETLIST) eco/hold_net.py
	@mkdir -p $(@D)
	python3 eco/hold_net.py $(ECO2_NETLIST) $@ $(foreach pin,$(ECO2_HELD_PINS),--tie $(pin))

include tools/eq_held.mk

# UNKNOWN OUTPUTS ON THE PATCHED RTL
# The four-state run from reset on the patched sources. Its bench writes noise into
# the spare CLASS_EN bits, which sets the single-issue bit at random.
.PHONY: eco2-xprop
eco2-xprop: eco2-src
	$(MAKE) xprop RTL_FILES="$(ECO2_RTL_FILES)" CHECK_DIR=$(ECO2_DIR)/checks

# OWN CHECKS OF THE SINGLE-ISSUE DATABASE
# The equivalence proof with the patched RTL and the one with the bit clear, unknown
# outputs of the patched RTL and the routed netlist, scan shift and capture, the
# capture timing by class, the SLVT and hold-buffer shares, the floorplan and scan
# targets, the released outline, macros and pins, and the reset use of the netlist.
.PHONY: eco2-floorplan-check eco2-reference-check eco2-checks

eco2-floorplan-check: $(ECO2_ROUTED_DEF)
	python3 checks/floorplan_check.py --def $(ECO2_ROUTED_DEF)

eco2-reference-check: $(ECO2_ROUTED_DEF)
	env GRADE_SETTINGS=$(ECO2_SETTINGS) FLOW_HOME=$(FLOW_HOME) python3 checks/floorplan_check.py \
		--floorplan $(ECO2_LAYOUT_DIR)/1_floorplan.def --def $(ECO2_ROUTED_DEF) --reference $(PLACED_DEF)

$(eval $(call capture_report,eco2,$(ECO2_DATABASE),$(ECO_SDC_DIR)/func.sdc,$(ECO_SDC_DIR)/capture.sdc,$(ECO2_DIR)/capture))

eco2-checks: $(ECO2_ROUTED_DEF) $(ECO2_NETLIST)
	$(MAKE) eco2-eq
	$(MAKE) eco2-xprop
	$(MAKE) xprop-netlist XPROP_NETLIST=$(ECO2_NETLIST) XPROP_NAME=eco2 XPROP_RTL_FILES="$(ECO2_RTL_FILES)"
	$(MAKE) eq-held
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO2_NETLIST) CHECK_DIR=$(ECO2_DIR)/checks
	$(MAKE) scan-capture CAPTURE_NETLIST=$(ECO2_NETLIST) CAPTURE_NAME=eco2
	$(MAKE) capture-report-eco2
	$(MAKE) vt-share VT_DESIGN=$(ECO2_ROUTED_DEF)
	$(MAKE) hold-share HOLD_DESIGN=$(ECO2_ROUTED_DEF) HOLD_PATTERN='hold[0-9]+|hold_eco[0-9]+'
	$(MAKE) eco2-floorplan-check eco2-reference-check
	$(MAKE) reset-use RESET_USE_NETLIST=$(ECO2_NETLIST) RESET_USE_NAME=eco2

# HAND-OFF VIEWS
$(eval $(call views,eco2,$(ECO2_DATABASE),$(ECO2_ROUTED_DEF),$(ECO2_NETLIST),$(ECO2_GDS),$(ECO_SDC_DIR)))
