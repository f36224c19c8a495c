# SPARE CELLS
# Spare groups go into a copy of the single-issue database as an all-layer change.
# Function, constraints, pins and every start cell's place stay as they are. The start
# database, the output folder and the RTL of the proof can be given on the command
# line, as the power revision does; the defaults build the spare database. Its proof
# takes the stages of the single-issue synthesis as hints.
SPARE_DIR := $(BUILD)/spare
SPARE_NAME := spare
SPARE_START_DATABASE := $(ECO2_DATABASE)
SPARE_START_DEF := $(ECO2_ROUTED_DEF)
SPARE_SRC_TARGET := eco2-src
SPARE_RTL_FILES = $(ECO2_RTL_FILES)
SPARE_EQ_FLAGS := SYNTH_DIR=$(ECO2_SYNTH_DIR)
SPARE_XPROP_FLAGS :=
SPARE_CHECK_FLAGS :=
SPARE_FLOORPLAN_CHECK := python3 checks/floorplan_check.py --def
SPARE_ANCHOR_LIMIT := 8.5
SPARE_LEAF_REACH :=
SPARE_DATABASE := $(SPARE_DIR)/15_spare.odb
SPARE_ROUTED_DEF := $(SPARE_DIR)/15_spare.def
SPARE_NETLIST := $(SPARE_DIR)/15_spare.v
SPARE_CHAINS := $(SPARE_DIR)/15_spare_chains.tsv
SPARE_GROUPS := $(SPARE_DIR)/15_spare_groups.tsv
SPARE_GDS := $(SPARE_DIR)/$(TOP).gds
SPARE_PICTURE := $(SPARE_DIR)/$(TOP)_routed.png
SPARE_ENV = env FLOW_HOME=$(FLOW_HOME) NETLIST=$(ECO_NETLIST) LAYOUT_DIR=$(SPARE_DIR) PIN_DIR=pins \
	FUNC_SDC=$(ECO_SDC_DIR)/func.sdc SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc SPARE_ANCHOR_LIMIT=$(SPARE_ANCHOR_LIMIT) \
	SPARE_LEAF_REACH=$(SPARE_LEAF_REACH)
SPARE_INPUTS := eco/spare.tcl $(LAYOUT_COMMON) $(SPARE_START_DEF) $(ECO_SDC)

.PHONY: spare spare-gds

$(SPARE_DIR)/15_spare.sha: FORCE $(SPARE_START_DATABASE) $(ECO_SDC)
	$(call stamp,$@,$(SPARE_INPUTS),$(PNR_VERSION) $(PNR) $(SPARE_ANCHOR_LIMIT) $(SPARE_LEAF_REACH))

$(SPARE_DATABASE): $(SPARE_DIR)/15_spare.sha
	@rm -f $@
	cp $(SPARE_START_DATABASE) $(SPARE_DIR)/$(notdir $(SPARE_START_DATABASE))
	$(SPARE_ENV) START_DATABASE=$(SPARE_DIR)/$(notdir $(SPARE_START_DATABASE)) $(PNR) eco/spare.tcl > $(SPARE_DIR)/15_spare.log 2>&1 || { tail -n 40 $(SPARE_DIR)/15_spare.log; exit 1; }
	@grep -h "^spare:" $(SPARE_DIR)/15_spare.log | grep -v "into chain"

$(SPARE_ROUTED_DEF) $(SPARE_NETLIST) $(SPARE_CHAINS) $(SPARE_GROUPS): $(SPARE_DATABASE)

spare: $(SPARE_DATABASE)

# GDS
$(SPARE_GDS) $(SPARE_PICTURE) &: $(SPARE_ROUTED_DEF) flow/gds.py flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py --def $(SPARE_ROUTED_DEF) \
		--top $(TOP) --out $(SPARE_GDS) --picture $(SPARE_PICTURE) > $(SPARE_DIR)/gds.log 2>&1 || { tail -n 20 $(SPARE_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(SPARE_DIR)/gds.log

spare-gds: $(SPARE_GDS)

# SPARE REPORT
# Each spare flop's clock arrival against the other sinks of its leaf, the worst paths
# into and out of the spare flops, and the transitions on every changed net, at SS
# and FF in each mode.
SPARE_REPORT_DIR := $(SPARE_DIR)/reports

$(SPARE_REPORT_DIR)/spares_%.tsv: $(SPARE_DATABASE) eco/spare_report.tcl $(LAYOUT_COMMON) $(ECO_SDC)
	@mkdir -p $(@D)
	$(SPARE_ENV) DATABASE=$(SPARE_DATABASE) SDC_DIR=$(ECO_SDC_DIR) CORNER=$(word 1,$(subst _, ,$*)) \
		MODE=$(word 2,$(subst _, ,$*)) REPORT=$@ SPARE_PREFIX=spare_ \
		$(PNR) eco/spare_report.tcl > $(SPARE_REPORT_DIR)/spares_$*.log 2>&1 || { tail -n 20 $(SPARE_REPORT_DIR)/spares_$*.log; exit 1; }
	@grep -h "^spare report:" $(SPARE_REPORT_DIR)/spares_$*.log

.PHONY: spare-report
spare-report: $(foreach corner,slow fast,$(foreach mode,func shift capture,$(SPARE_REPORT_DIR)/spares_$(corner)_$(mode).tsv))

# OWN CHECKS OF THE SPARE DATABASE
# Start cells against the single-issue database, the reach and leaves of the spares,
# equivalence with the single-issue RTL, unknown outputs, scan shift and capture,
# the capture timing by class, the SLVT and hold-buffer shares, the floorplan and
# scan targets and the spare report.
SPARE_HOLD_PATTERN := hold[0-9]+|eco_hold[0-9]+|eco2_hold[0-9]*|hold_eco[0-9]+|spare_hold[0-9]*

.PHONY: spare-touch spare-eq spare-floorplan-check spare-checks

spare-touch: $(SPARE_START_DEF) $(SPARE_ROUTED_DEF)
	python3 checks/eco_touch.py $(SPARE_START_DEF) $(SPARE_ROUTED_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		--limit $(ECO_TOUCH_LIMIT) --max-untouched-moved 0

# The proof reads a copy without the unused spares, whose flops have no partner in the
# RTL and which the functional mode does not read.
SPARE_EQ_NETLIST := $(SPARE_DIR)/eq/15_spare_used.v

$(SPARE_EQ_NETLIST): $(SPARE_NETLIST) eco/strip_spares.py
	@mkdir -p $(@D)
	python3 eco/strip_spares.py $(SPARE_NETLIST) $@

spare-eq: $(SPARE_SRC_TARGET) $(SPARE_EQ_NETLIST)
	$(MAKE) eq NETLIST=$(SPARE_EQ_NETLIST) EQ_DIR=$(BUILD)/eq-$(SPARE_NAME) EQ_RTL_FILES="$(SPARE_RTL_FILES)" $(SPARE_EQ_FLAGS)

spare-floorplan-check: $(SPARE_ROUTED_DEF)
	$(SPARE_FLOORPLAN_CHECK) $(SPARE_ROUTED_DEF)

$(eval $(call capture_report,spare,$(SPARE_DATABASE),$(ECO_SDC_DIR)/func.sdc,$(ECO_SDC_DIR)/capture.sdc,$(SPARE_DIR)/capture))

spare-checks: $(SPARE_ROUTED_DEF) $(SPARE_NETLIST)
	$(MAKE) spare-touch
	$(MAKE) spare-reach
	$(MAKE) spare-leaf
	$(MAKE) spare-eq
	$(MAKE) xprop-netlist XPROP_NETLIST=$(SPARE_NETLIST) XPROP_NAME=$(SPARE_NAME) XPROP_RTL_FILES="$(SPARE_RTL_FILES)" \
		$(SPARE_XPROP_FLAGS)
	$(MAKE) scan-shift SCAN_NETLIST=$(SPARE_NETLIST) $(SPARE_CHECK_FLAGS)
	$(MAKE) scan-capture CAPTURE_NETLIST=$(SPARE_NETLIST) CAPTURE_NAME=$(SPARE_NAME)
	$(MAKE) capture-report-spare
	$(MAKE) vt-share VT_DESIGN=$(SPARE_ROUTED_DEF)
	$(MAKE) hold-share HOLD_DESIGN=$(SPARE_ROUTED_DEF) HOLD_PATTERN='$(SPARE_HOLD_PATTERN)'
	$(MAKE) spare-floorplan-check
	$(MAKE) spare-report

# HAND-OFF VIEWS
$(eval $(call views,spare,$(SPARE_DATABASE),$(SPARE_ROUTED_DEF),$(SPARE_NETLIST),$(SPARE_GDS),$(ECO_SDC_DIR)))
