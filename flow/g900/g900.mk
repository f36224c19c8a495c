# 900 MHZ GRADE
# The function of the single-issue database, implemented afresh from synthesis to GDS
# for a 1.111 ns core clock in the outline and pin order of release 1.2. Synthesis and
# every layout stage run in a make of their own with the grade's folder, constraints
# and settings file, from the patched sources under $(ECO2_SRC).
G900_DIR := $(BUILD)/g900
G900_SDC_DIR := constraints/g900
G900_SETTINGS := flow/g900/settings.tcl
G900_LAYOUT_DIR := $(G900_DIR)/layout
G900_SYNTH_NETLIST := $(G900_DIR)/synth/$(TOP).v
G900_PLACED_DEF := $(G900_LAYOUT_DIR)/9_stitch.def
G900_PLACED_NETLIST := $(G900_LAYOUT_DIR)/9_stitch.v
G900_ROUTED_DEF := $(G900_LAYOUT_DIR)/12_finish.def
G900_ROUTED_NETLIST := $(G900_LAYOUT_DIR)/12_finish.v
G900_GDS := $(G900_LAYOUT_DIR)/$(TOP).gds
G900_SIGNOFF_CONFIG := signoff/$(TOP)_900.toml

G900_SYNTH_SETTINGS :=
G900_MAKE = $(MAKE) SYNTH_DIR=$(G900_DIR)/synth RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=$(G900_SDC_DIR)/func.sdc \
	SYNTH_SETTINGS=$(G900_SYNTH_SETTINGS) \
	LAYOUT_DIR=$(G900_LAYOUT_DIR) LAYOUT_FUNC_SDC=$(G900_SDC_DIR)/func.sdc LAYOUT_SHIFT_SDC=$(G900_SDC_DIR)/shift.sdc \
	LAYOUT_CAPTURE_SDC=$(G900_SDC_DIR)/capture.sdc GRADE_SETTINGS=$(G900_SETTINGS) \
	CHECK_DIR=$(G900_DIR)/checks EQ_DIR=$(BUILD)/eq-g900 GRADE_SCRIPTS=tools/g900_rc.tcl \
	CTS_SCRIPT=g900/cts CTS_INPUTS=flow/cts.tcl

.PHONY: g900-synth g900-place g900-route g900 g900-floorplan-check g900-floorplan-check-routed g900-reference-check \
	g900-eq-placed g900-eq

g900-synth: eco2-src
	$(G900_MAKE) synth

g900-place: g900-synth
	$(G900_MAKE) place

g900-route: g900-place
	$(G900_MAKE) picture route congestion-picture

g900: g900-route
	$(G900_MAKE) gds

# FLOORPLAN AND SCAN TARGETS
# The grade's ceilings (50% at the start, 55% in the matrix region) and the fixed
# outline come from its settings file. The placed DEF is checked in CI, the routed
# one in sign-off.
G900_FLOORPLAN_CHECK = env GRADE_SETTINGS=$(G900_SETTINGS) FLOW_HOME=$(FLOW_HOME) python3 checks/floorplan_check.py \
	--floorplan $(G900_LAYOUT_DIR)/1_floorplan.def --def

g900-floorplan-check:
	$(G900_FLOORPLAN_CHECK) $(G900_PLACED_DEF)

g900-floorplan-check-routed:
	$(G900_FLOORPLAN_CHECK) $(G900_ROUTED_DEF)

# OUTLINE, MACROS AND PINS OF THE RELEASED LAYOUT
# The base's placed DEF holds the outline, macro places and orientations and pins of
# release 1.2, and the grade must match them exactly.
G900_REFERENCE_DEF ?= $(G900_PLACED_DEF)

g900-reference-check: $(PLACED_DEF)
	$(G900_FLOORPLAN_CHECK) $(G900_REFERENCE_DEF) --reference $(PLACED_DEF)

# EQUIVALENCE WITH THE PATCHED RTL
g900-eq-placed: eco2-src
	$(MAKE) eq NETLIST=$(G900_PLACED_NETLIST) SYNTH_DIR=$(G900_DIR)/synth EQ_DIR=$(BUILD)/eq-g900-placed EQ_RTL_FILES="$(ECO2_RTL_FILES)"

g900-eq: eco2-src
	$(MAKE) eq NETLIST=$(G900_ROUTED_NETLIST) SYNTH_DIR=$(G900_DIR)/synth EQ_DIR=$(BUILD)/eq-g900 EQ_RTL_FILES="$(ECO2_RTL_FILES)"

# DESIGN FILE
# The patched design file with the grade's period, so that the bench, the netlist
# runs and the workload for power run the core clock at 1.111 ns.
G900_DESIGN := $(G900_DIR)/design.json

$(G900_DESIGN): $(ECO2_SRC)/design.json flow/g900/grade_design.py
	@mkdir -p $(dir $@)
	python3 flow/g900/grade_design.py $< $@ --clock clk --period-ns 1.111 --sdc $(G900_SDC_DIR)/func.sdc

.PHONY: g900-design
g900-design: $(G900_DESIGN)

# OWN CHECKS OF THE GRADE
# The routed netlist against the patched RTL, scan shift and capture through every
# chain, unknown outputs of the patched RTL, the SLVT and hold-buffer shares, the
# capture timing by class, the clock tree's port registers, the floorplan and scan
# targets with the grade's ceilings, and the outline, macros and pins of release 1.2.
G900_CHECK_DIR := $(G900_DIR)/checks

.PHONY: g900-checks
g900-checks: $(G900_ROUTED_DEF) $(G900_ROUTED_NETLIST)
	$(MAKE) g900-eq
	$(MAKE) scan-shift SCAN_NETLIST=$(G900_ROUTED_NETLIST) CHECK_DIR=$(G900_CHECK_DIR)
	$(MAKE) scan-capture CAPTURE_NETLIST=$(G900_ROUTED_NETLIST) CAPTURE_NAME=g900
	$(MAKE) eco2-xprop
	$(MAKE) xprop-netlist XPROP_NETLIST=$(G900_ROUTED_NETLIST) XPROP_NAME=g900 XPROP_RTL_FILES="$(ECO2_RTL_FILES)"
	$(MAKE) vt-share VT_DESIGN=$(G900_ROUTED_DEF)
	$(MAKE) hold-share HOLD_DESIGN=$(G900_ROUTED_DEF)
	$(G900_MAKE) capture-report clock-report
	$(MAKE) g900-floorplan-check-routed
	$(MAKE) g900-reference-check G900_REFERENCE_DEF=$(G900_ROUTED_DEF)
	$(MAKE) reset-use RESET_USE_NETLIST=$(G900_ROUTED_NETLIST) RESET_USE_NAME=g900

# HAND-OFF VIEWS
$(eval $(call views,g900,$(G900_LAYOUT_DIR)/12_finish.odb,$(G900_ROUTED_DEF),$(G900_ROUTED_NETLIST),$(G900_GDS),$(G900_SDC_DIR)))
