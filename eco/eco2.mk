# SINGLE-ISSUE MODE
# A functional ECO on the routed database of the final-figure ECO. The RTL, model,
# testbench and their design file change only as eco/single_issue.patch, which is
# applied to copies under $(ECO2_SRC); the sources at the top stay as released.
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

# RESYNTHESIS
# Sign-off's equivalence compares the ECO netlist with a synthesis of the patched RTL.
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
ECO2_SYNTH_NETLIST := $(ECO2_SYNTH_DIR)/$(TOP).v

.PHONY: eco2-synth
eco2-synth: eco2-src
	$(MAKE) synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(ECO2_RTL_FILES)"

# ECO STAGE
# The script runs on a copy of the final-figure ECO database, with its constraints.
ECO2_DATABASE := $(ECO2_DIR)/14_eco2.odb
ECO2_ROUTED_DEF := $(ECO2_DIR)/14_eco2.def
ECO2_NETLIST := $(ECO2_DIR)/14_eco2.v
ECO2_CHAINS := $(ECO2_DIR)/14_eco2_chains.tsv
ECO2_GDS := $(ECO2_DIR)/$(TOP).gds
ECO2_PICTURE := $(ECO2_DIR)/$(TOP)_routed.png
ECO2_ENV = env FLOW_HOME=$(FLOW_HOME) NETLIST=$(ECO_NETLIST) LAYOUT_DIR=$(ECO2_DIR) PIN_DIR=pins \
	FUNC_SDC=$(ECO_SDC_DIR)/func.sdc SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc
ECO2_INPUTS := eco/eco2.tcl $(LAYOUT_COMMON) $(ECO_ROUTED_DEF) $(ECO_SDC)

.PHONY: eco2 eco2-gds

$(ECO2_DIR)/14_eco2.sha: FORCE $(ECO_DATABASE) $(ECO_SDC)
	$(call stamp,$@,$(ECO2_INPUTS),$(PNR_VERSION) $(PNR))

$(ECO2_DATABASE): $(ECO2_DIR)/14_eco2.sha
	@rm -f $@
	cp $(ECO_DATABASE) $(ECO2_DIR)/13_eco.odb
	$(ECO2_ENV) $(PNR) eco/eco2.tcl > $(ECO2_DIR)/14_eco2.log 2>&1 || { tail -n 40 $(ECO2_DIR)/14_eco2.log; exit 1; }
	@grep -h "^eco2:" $(ECO2_DIR)/14_eco2.log

$(ECO2_ROUTED_DEF) $(ECO2_NETLIST) $(ECO2_CHAINS): $(ECO2_DATABASE)

eco2: $(ECO2_DATABASE)

# GDS
$(ECO2_GDS) $(ECO2_PICTURE) &: $(ECO2_ROUTED_DEF) flow/gds.py flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py --def $(ECO2_ROUTED_DEF) \
		--top $(TOP) --out $(ECO2_GDS) --picture $(ECO2_PICTURE) > $(ECO2_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO2_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO2_DIR)/gds.log

eco2-gds: $(ECO2_GDS)

# EQUIVALENCE WITH THE PATCHED RTL
# The routed netlist against the patched RTL, as the released netlists are proved
# against theirs.
.PHONY: eco2-eq
eco2-eq: eco2-src
	$(MAKE) eq NETLIST=$(ECO2_NETLIST) EQ_DIR=$(BUILD)/eq-eco2 EQ_RTL_FILES="$(ECO2_RTL_FILES)"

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

# NEW PATHS
# Clock arrival of the new flops against their siblings, the worst paths through
# every new cell in each mode, and the transitions on their nets, at SS and FF.
ECO2_REPORT_DIR := $(ECO2_DIR)/reports

$(ECO2_REPORT_DIR)/new_paths_%.tsv: $(ECO2_DATABASE) eco/eco2_report.tcl $(LAYOUT_COMMON) $(ECO_SDC)
	@mkdir -p $(@D)
	$(ECO2_ENV) DATABASE=$(ECO2_DATABASE) SDC_DIR=$(ECO_SDC_DIR) CORNER=$(word 1,$(subst _, ,$*)) \
		MODE=$(word 2,$(subst _, ,$*)) REPORT=$@ \
		$(PNR) eco/eco2_report.tcl > $(ECO2_REPORT_DIR)/new_paths_$*.log 2>&1 || { tail -n 20 $(ECO2_REPORT_DIR)/new_paths_$*.log; exit 1; }
	@grep -h "^eco2 report:" $(ECO2_REPORT_DIR)/new_paths_$*.log

.PHONY: eco2-report
eco2-report: $(foreach corner,slow fast,$(foreach mode,func shift capture,$(ECO2_REPORT_DIR)/new_paths_$(corner)_$(mode).tsv))

# UNKNOWN OUTPUTS ON THE PATCHED RTL
# The four-state run from reset on the patched sources. Its bench writes noise into
# the spare CLASS_EN bits, which sets the single-issue bit at random.
.PHONY: eco2-xprop
eco2-xprop: eco2-src
	$(MAKE) xprop RTL_FILES="$(ECO2_RTL_FILES)" CHECK_DIR=$(ECO2_DIR)/checks

# OWN CHECKS OF THE SINGLE-ISSUE DATABASE
# Touched instances against the ECO database, both equivalence proofs, unknown outputs
# of the patched RTL, scan shift and capture through the new netlist, the capture timing by class, the SLVT and
# hold-buffer shares, the floorplan and scan targets and the new paths.
ECO2_HOLD_PATTERN := hold[0-9]+|eco_hold[0-9]+|eco2_hold[0-9]*

.PHONY: eco2-touch eco2-floorplan-check eco2-checks

eco2-touch: $(ECO_ROUTED_DEF) $(ECO2_ROUTED_DEF)
	python3 checks/eco_touch.py $(ECO_ROUTED_DEF) $(ECO2_ROUTED_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		--limit $(ECO_TOUCH_LIMIT) --max-untouched-moved 0

eco2-floorplan-check: $(ECO2_ROUTED_DEF)
	python3 checks/floorplan_check.py --def $(ECO2_ROUTED_DEF)

$(eval $(call capture_report,eco2,$(ECO2_DATABASE),$(ECO_SDC_DIR)/func.sdc,$(ECO_SDC_DIR)/capture.sdc,$(ECO2_DIR)/capture))

eco2-checks: $(ECO2_ROUTED_DEF) $(ECO2_NETLIST)
	$(MAKE) eco2-touch
	$(MAKE) eco2-eq
	$(MAKE) eco2-xprop
	$(MAKE) xprop-netlist XPROP_NETLIST=$(ECO2_NETLIST) XPROP_NAME=eco2 XPROP_RTL_FILES="$(ECO2_RTL_FILES)"
	$(MAKE) eq-held
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO2_NETLIST)
	$(MAKE) scan-capture CAPTURE_NETLIST=$(ECO2_NETLIST) CAPTURE_NAME=eco2
	$(MAKE) capture-report-eco2
	$(MAKE) vt-share VT_DESIGN=$(ECO2_ROUTED_DEF)
	$(MAKE) hold-share HOLD_DESIGN=$(ECO2_ROUTED_DEF) HOLD_PATTERN='$(ECO2_HOLD_PATTERN)'
	$(MAKE) eco2-floorplan-check
	$(MAKE) eco2-report

# HAND-OFF VIEWS
$(eval $(call views,eco2,$(ECO2_DATABASE),$(ECO2_ROUTED_DEF),$(ECO2_NETLIST),$(ECO2_GDS),$(ECO_SDC_DIR)))

# PICTURE OF THE ADDED CELLS
ECO2_CELLS_PICTURE := $(ECO2_DIR)/$(TOP)_eco2_cells.png

$(ECO2_CELLS_PICTURE): $(ECO2_GDS) $(ECO_ROUTED_DEF) $(ECO2_ROUTED_DEF) eco/eco2_picture.py
	env QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) eco/eco2_picture.py --gds $(ECO2_GDS) --start-def $(ECO_ROUTED_DEF) \
		--def $(ECO2_ROUTED_DEF) --out $@ > $(ECO2_DIR)/picture.log 2>&1 || { tail -n 20 $(ECO2_DIR)/picture.log; exit 1; }
	@tail -n 1 $(ECO2_DIR)/picture.log

.PHONY: eco2-picture
eco2-picture: $(ECO2_CELLS_PICTURE)
