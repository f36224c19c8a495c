# DRAIN: THE METAL-CHANGE DATABASE
# CLASS_EN bit 5 on the single-issue function, with spare groups. Its RTL, model and
# testbench change only as eco/drain.patch, applied after the single-issue patch to
# copies under $(METAL_SRC). The core-reset synchronizer changed the base layers, so
# the database is implemented afresh from synthesis to GDS at 800 MHz and the final
# figures, in the outline, pins and pin order of release 1.2, and then takes the
# spare stage. The metal-only change that made DRAIN on the spare database before
# (eco/metal.tcl, eco/metal_route.tcl, eco/metal_finish.tcl, eco/metal_hold.py) is no
# longer part of the build.
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO2_PATCH) eco/drain.patch

# PATCHED SOURCES
$(METAL_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO2_SOURCES) $(METAL_PATCHES),$(METAL_SRC))

$(METAL_SRC)/design.json: $(METAL_SRC)/inputs.sha
	@rm -rf $(METAL_SRC)/tree $@
	@mkdir -p $(METAL_SRC)/tree
	cp -r $(ECO2_SOURCE_DIRS) design.json $(METAL_SRC)/tree/
	@find $(METAL_SRC)/tree -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(METAL_PATCHES); do patch -s -d $(METAL_SRC)/tree -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(METAL_SRC)/tree/rtl/|' -e 's|"tb/|"$(METAL_SRC)/tree/tb/|' \
		-e 's|"model/|"$(METAL_SRC)/tree/model/|' -e 's|"tests/|"$(METAL_SRC)/tree/tests/|' $(METAL_SRC)/tree/design.json > $@

metal-src: $(METAL_SRC)/design.json

METAL_RTL_FILES := $(addprefix $(METAL_SRC)/tree/,$(RTL_FILES))

# SYNTHESIS AND LAYOUT
METAL_SETTINGS := flow/metal/settings.tcl
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_LAYOUT_DIR := $(METAL_DIR)/layout
METAL_LAYOUT_DATABASE := $(METAL_LAYOUT_DIR)/12_finish.odb
METAL_LAYOUT_DEF := $(METAL_LAYOUT_DIR)/12_finish.def
METAL_MAKE = $(MAKE) SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" SYNTH_SDC=$(ECO_SDC_DIR)/func.sdc \
	LAYOUT_DIR=$(METAL_LAYOUT_DIR) LAYOUT_FUNC_SDC=$(ECO_SDC_DIR)/func.sdc LAYOUT_SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc \
	LAYOUT_CAPTURE_SDC=$(ECO_SDC_DIR)/capture.sdc GRADE_SETTINGS=$(METAL_SETTINGS) \
	CHECK_DIR=$(METAL_DIR)/checks EQ_DIR=$(BUILD)/eq-metal

.PHONY: metal-src metal-synth metal-place metal-route metal-layout metal metal-gds

metal-synth: metal-src $(ECO_SDC)
	$(METAL_MAKE) synth

metal-place: metal-synth
	$(METAL_MAKE) place

metal-route: metal-place
	$(METAL_MAKE) picture route congestion-picture

metal-layout: metal-route
	$(METAL_MAKE) gds

# SPARE CELLS
# The spare stage on a copy of the routed database, into a folder of its own. The
# readies are undefined until the APB reset, since DRAIN is.
METAL_SPARE_DIR := $(METAL_DIR)/spare
METAL_DATABASE := $(METAL_SPARE_DIR)/15_spare.odb
METAL_ROUTED_DEF := $(METAL_SPARE_DIR)/15_spare.def
METAL_NETLIST := $(METAL_SPARE_DIR)/15_spare.v
METAL_GDS := $(METAL_SPARE_DIR)/$(TOP).gds
METAL_FLOORPLAN_CHECK = env GRADE_SETTINGS=$(METAL_SETTINGS) FLOW_HOME=$(FLOW_HOME) python3 checks/floorplan_check.py \
	--floorplan $(METAL_LAYOUT_DIR)/1_floorplan.def --def
METAL_SPARE_MAKE = $(MAKE) SPARE_DIR=$(METAL_SPARE_DIR) SPARE_NAME=metal-spare \
	SPARE_START_DATABASE=$(METAL_LAYOUT_DATABASE) SPARE_START_DEF=$(METAL_LAYOUT_DEF) SPARE_SRC_TARGET=metal-src \
	SPARE_RTL_FILES="$(METAL_RTL_FILES)" SPARE_EQ_FLAGS="SYNTH_DIR=$(METAL_SYNTH_DIR)" \
	SPARE_XPROP_FLAGS="XPROP_FLAGS=--readies-need-apb-reset" SPARE_CHECK_FLAGS="CHECK_DIR=$(METAL_DIR)/checks" \
	SPARE_FLOORPLAN_CHECK="$(METAL_FLOORPLAN_CHECK)"

metal: metal-layout
	$(METAL_SPARE_MAKE) spare spare-gds spare-picture

metal-gds: metal

# OWN CHECKS OF THE METAL-CHANGE DATABASE
# The spare checks (touch against the routed database, reach, leaves, proof against
# the twice-patched RTL, unknown outputs, scan shift and capture, the capture timing
# by class, the SLVT and hold-buffer shares, the floorplan and scan targets, the spare
# report), the released outline, macros and pins, and the reset use of the netlist.
.PHONY: metal-reference-check metal-checks

metal-reference-check: $(METAL_ROUTED_DEF)
	$(METAL_FLOORPLAN_CHECK) $(METAL_ROUTED_DEF) --reference $(PLACED_DEF)

metal-checks: $(METAL_ROUTED_DEF) $(METAL_NETLIST)
	$(METAL_SPARE_MAKE) spare-checks
	$(MAKE) metal-reference-check
	$(MAKE) reset-use RESET_USE_NETLIST=$(METAL_NETLIST) RESET_USE_NAME=metal

# HAND-OFF VIEWS
$(eval $(call views,metal,$(METAL_DATABASE),$(METAL_ROUTED_DEF),$(METAL_NETLIST),$(METAL_GDS),$(ECO_SDC_DIR)))
