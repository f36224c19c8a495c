# POWER REVISION
# The function of the metal-change database, with the payload macro clocks gated,
# implemented afresh from synthesis to GDS at 800 MHz and the final figures, in the
# outline, pins and pin order of release 1.2. Synthesis and every layout stage run in
# a make of their own with the revision's folder, the final-figure constraints and
# its settings file, from the thrice-patched sources under $(LP_SRC).
LP_SETTINGS := flow/lp/settings.tcl
LP_LAYOUT_DIR := $(LP_DIR)/layout
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_SYNTH_NETLIST := $(LP_SYNTH_DIR)/$(TOP).v
LP_PLACED_DEF := $(LP_LAYOUT_DIR)/9_stitch.def
LP_PLACED_NETLIST := $(LP_LAYOUT_DIR)/9_stitch.v
LP_ROUTED_DATABASE := $(LP_LAYOUT_DIR)/12_finish.odb
LP_ROUTED_DEF := $(LP_LAYOUT_DIR)/12_finish.def
LP_ROUTED_NETLIST := $(LP_LAYOUT_DIR)/12_finish.v
LP_GDS := $(LP_LAYOUT_DIR)/$(TOP).gds
LP_CHECK_DIR := $(LP_DIR)/checks

LP_MAKE = $(MAKE) SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL_FILES)" SYNTH_SDC=$(ECO_SDC_DIR)/func.sdc \
	LAYOUT_DIR=$(LP_LAYOUT_DIR) LAYOUT_FUNC_SDC=$(ECO_SDC_DIR)/func.sdc LAYOUT_SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc \
	LAYOUT_CAPTURE_SDC=$(ECO_SDC_DIR)/capture.sdc GRADE_SETTINGS=$(LP_SETTINGS) \
	CHECK_DIR=$(LP_CHECK_DIR) EQ_DIR=$(BUILD)/eq-lp

.PHONY: lp-synth lp-place lp-route lp lp-floorplan-check lp-floorplan-check-routed lp-reference-check \
	lp-eq-placed lp-eq

lp-synth: lp-src $(ECO_SDC)
	$(LP_MAKE) synth

lp-place: lp-synth
	$(LP_MAKE) place

lp-route: lp-place
	$(LP_MAKE) picture route congestion-picture

lp: lp-route
	$(LP_MAKE) gds

# FLOORPLAN AND SCAN TARGETS
# The placed DEF is checked in CI, the routed one in sign-off.
LP_FLOORPLAN_CHECK = env GRADE_SETTINGS=$(LP_SETTINGS) FLOW_HOME=$(FLOW_HOME) python3 checks/floorplan_check.py \
	--floorplan $(LP_LAYOUT_DIR)/1_floorplan.def --def

lp-floorplan-check:
	$(LP_FLOORPLAN_CHECK) $(LP_PLACED_DEF)

lp-floorplan-check-routed:
	$(LP_FLOORPLAN_CHECK) $(LP_ROUTED_DEF)

# OUTLINE, MACROS AND PINS OF THE RELEASED LAYOUT
# The revision must match the outline, macro places and orientations and pins of the
# base's placed DEF exactly.
LP_REFERENCE_DEF ?= $(LP_PLACED_DEF)

lp-reference-check:
	$(LP_FLOORPLAN_CHECK) $(LP_REFERENCE_DEF) --reference $(PLACED_DEF)

# EQUIVALENCE WITH THE THRICE-PATCHED RTL
lp-eq-placed: lp-src
	$(MAKE) eq NETLIST=$(LP_PLACED_NETLIST) SYNTH_DIR=$(LP_SYNTH_DIR) EQ_DIR=$(BUILD)/eq-lp-placed EQ_RTL_FILES="$(LP_RTL_FILES)"

lp-eq: lp-src
	$(MAKE) eq NETLIST=$(LP_ROUTED_NETLIST) SYNTH_DIR=$(LP_SYNTH_DIR) EQ_DIR=$(BUILD)/eq-lp EQ_RTL_FILES="$(LP_RTL_FILES)"

# MACRO CLOCKS
# The arrival at every macro clock pin, behind its gate, against the payload input
# registers that feed the macro and the issue registers that take its read data.
LP_MACRO_CLOCK := $(LP_LAYOUT_DIR)/reports/macro_clock.tsv

$(LP_MACRO_CLOCK): $(LP_LAYOUT_DIR)/reports/clock_12_finish.txt checks/macro_clock.py
	python3 checks/macro_clock.py $(foreach corner,slow fast,$(corner)=$(LP_LAYOUT_DIR)/reports/clock_12_finish_$(corner).tsv) \
		> $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@grep "^macro clock:" $@

.PHONY: lp-macro-clock
lp-macro-clock:
	$(LP_MAKE) clock-report
	$(MAKE) $(LP_MACRO_CLOCK)

# SPARE CELLS
# The spare stage of release 1.5 on a copy of the routed revision, into a folder of
# its own. Its proof takes the thrice-patched RTL with the revision's synthesis
# stages as hints. In the revision the issue-lane registers' centroid lies 9.1 um from
# the lane group, and under the stage's released anchor limit of 8.5 um a second strip
# group moved towards them and left logic cells 25.1 um from every group. The revision
# takes the reach check's own 10 um as the anchor limit. Most flops north-west of the
# matrix sit behind the row gates, so the nearest ungated flop to two groups there has
# its leaf buffer 54 to 80 um away; on that leaf the wire took four spare-flop clock
# pins to 65.1 ps at TT against sign-off's 60 ps. A group whose leaf buffer lies more
# than 50 um off gets a clock buffer of its own beside that buffer.
LP_SPARE_DIR := $(LP_DIR)/spare
LP_SPARE_DATABASE := $(LP_SPARE_DIR)/15_spare.odb
LP_SPARE_DEF := $(LP_SPARE_DIR)/15_spare.def
LP_SPARE_NETLIST := $(LP_SPARE_DIR)/15_spare.v
LP_SPARE_GDS := $(LP_SPARE_DIR)/$(TOP).gds
LP_SPARE_MAKE = $(MAKE) SPARE_DIR=$(LP_SPARE_DIR) SPARE_NAME=lp-spare SPARE_START_DATABASE=$(LP_ROUTED_DATABASE) \
	SPARE_START_DEF=$(LP_ROUTED_DEF) SPARE_SRC_TARGET=lp-src SPARE_RTL_FILES="$(LP_RTL_FILES)" \
	SPARE_EQ_FLAGS="SYNTH_DIR=$(LP_SYNTH_DIR)" SPARE_XPROP_FLAGS="XPROP_FLAGS=--readies-need-apb-reset" \
	SPARE_CHECK_FLAGS="CHECK_DIR=$(LP_CHECK_DIR)" SPARE_FLOORPLAN_CHECK="$(LP_FLOORPLAN_CHECK)" SPARE_ANCHOR_LIMIT=10 \
	SPARE_LEAF_REACH=50

.PHONY: lp-spare lp-spare-checks
lp-spare: lp
	$(LP_SPARE_MAKE) spare spare-gds spare-picture

lp-spare-checks:
	$(LP_SPARE_MAKE) spare-checks

# MACRO CLOCK GATES
# Each macro clock pin behind a clock gate whose enable is the macro's own port
# enable and whose test enable is scan_en. make lp-macro-gates LP_GATES_NETLIST=FILE
# checks another netlist.
LP_GATES_NETLIST ?= $(LP_SPARE_NETLIST)

.PHONY: lp-macro-gates
lp-macro-gates:
	python3 checks/macro_gates.py $(LP_GATES_NETLIST) $(addprefix --lef ,$(CHECK_LEFS))

# OWN CHECKS OF THE REVISION
# The spare checks on the revision (touch against the routed revision, reach, leaves,
# proof against the thrice-patched RTL, unknown outputs, scan shift and capture, the
# capture timing by class, the SLVT and hold-buffer shares, the floorplan and scan
# targets, the spare report), then the macro gates and clocks, the released outline,
# macros and pins, the gating proof, the same-row assertion and the power figures.
LP_SIGNOFF_CONFIG := signoff/$(TOP)_lp.toml

.PHONY: lp-checks
lp-checks: $(LP_SPARE_DEF) $(LP_SPARE_NETLIST)
	$(MAKE) lp-spare-checks
	$(MAKE) lp-macro-gates
	$(MAKE) lp-macro-clock
	$(MAKE) lp-reference-check LP_REFERENCE_DEF=$(LP_SPARE_DEF)
	$(MAKE) lp-gating-eq
	$(MAKE) payload-assert-check
	$(MAKE) reset-use RESET_USE_NETLIST=$(LP_SPARE_NETLIST) RESET_USE_NAME=lp
	$(MAKE) lp-power

# HAND-OFF VIEWS
$(eval $(call views,lp,$(LP_SPARE_DATABASE),$(LP_SPARE_DEF),$(LP_SPARE_NETLIST),$(LP_SPARE_GDS),$(ECO_SDC_DIR)))
