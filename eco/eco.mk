ECO_DIR := $(BUILD)/eco
ECO_SDC_DIR := $(ECO_DIR)/constraints
ECO_SDC := $(ECO_SDC_DIR)/func.sdc $(ECO_SDC_DIR)/shift.sdc $(ECO_SDC_DIR)/capture.sdc
ECO_DATABASE := $(ECO_DIR)/13_eco.odb
ECO_ROUTED_DEF := $(ECO_DIR)/13_eco.def
ECO_NETLIST := $(ECO_DIR)/13_eco.v
ECO_GDS := $(ECO_DIR)/$(TOP).gds
ECO_PICTURE := $(ECO_DIR)/$(TOP)_routed.png
ECO_ENV = env FLOW_HOME=$(FLOW_HOME) NETLIST=$(ROUTED_NETLIST) LAYOUT_DIR=$(ECO_DIR) PIN_DIR=pins \
	FUNC_SDC=$(ECO_SDC_DIR)/func.sdc SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc

.PHONY: eco eco-gds eco-measure eco-checks

# FINAL-FIGURE CONSTRAINTS
# Copies of the base constraints with the patch of the final figures applied.
$(ECO_SDC) &: constraints/func.sdc constraints/shift.sdc constraints/capture.sdc eco/final_figures.patch
	@rm -rf $(ECO_SDC_DIR)
	@mkdir -p $(ECO_SDC_DIR)
	cp constraints/func.sdc constraints/shift.sdc constraints/capture.sdc $(ECO_SDC_DIR)/
	patch -s -d $(ECO_SDC_DIR) -p1 --no-backup-if-mismatch < eco/final_figures.patch

# ECO
# The script runs on a copy of the base's routed database, so the base stays as it is.
ECO_INPUTS := eco/eco.tcl $(LAYOUT_COMMON) $(ROUTED_DEF) $(ECO_SDC)

$(ECO_DIR)/13_eco.sha: FORCE $(LAYOUT_DIR)/12_finish.odb $(ECO_SDC)
	$(call stamp,$@,$(ECO_INPUTS),$(PNR_VERSION) $(PNR))

$(ECO_DATABASE): $(ECO_DIR)/13_eco.sha
	@rm -f $@
	cp $(LAYOUT_DIR)/12_finish.odb $(ECO_DIR)/12_finish.odb
	$(ECO_ENV) $(PNR) eco/eco.tcl > $(ECO_DIR)/13_eco.log 2>&1 || { tail -n 40 $(ECO_DIR)/13_eco.log; exit 1; }
	@grep -h "^eco:" $(ECO_DIR)/13_eco.log

$(ECO_ROUTED_DEF) $(ECO_NETLIST): $(ECO_DATABASE)

eco: $(ECO_DATABASE)

# GDS
$(ECO_GDS) $(ECO_PICTURE) &: $(ECO_ROUTED_DEF) flow/gds.py flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py --def $(ECO_ROUTED_DEF) \
		--top $(TOP) --out $(ECO_GDS) --picture $(ECO_PICTURE) > $(ECO_DIR)/gds.log 2>&1 || { tail -n 20 $(ECO_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_DIR)/gds.log

eco-gds: $(ECO_GDS)

# MEASUREMENT AT THE FINAL FIGURES
# Hold ends and transitions of the base and of the ECO database against the final
# constraints, by class, as the run records give them.
ECO_MEASURE_DIR := $(ECO_DIR)/measure

$(ECO_MEASURE_DIR)/%/summary.txt: eco/measure.tcl $(LAYOUT_COMMON) $(ECO_SDC)
	@mkdir -p $(dir $@)
	$(ECO_ENV) DATABASE=$(if $(filter base,$*),$(LAYOUT_DIR)/12_finish.odb,$(ECO_DATABASE)) SDC_DIR=$(ECO_SDC_DIR) \
		REPORT_DIR=$(dir $@) $(PNR) eco/measure.tcl > $(dir $@)measure.log 2>&1 || { tail -n 20 $(dir $@)measure.log; exit 1; }
	@grep -h "^measure:" $(dir $@)measure.log

$(ECO_MEASURE_DIR)/base/summary.txt: $(LAYOUT_DIR)/12_finish.odb
$(ECO_MEASURE_DIR)/eco/summary.txt: $(ECO_DATABASE)

eco-measure: $(ECO_MEASURE_DIR)/base/summary.txt $(ECO_MEASURE_DIR)/eco/summary.txt

# CAPTURE TIMING AT THE FINAL FIGURES
$(eval $(call capture_report,eco,$(ECO_DATABASE),$(ECO_SDC_DIR)/func.sdc,$(ECO_SDC_DIR)/capture.sdc,$(ECO_DIR)/capture))

# EQUIVALENCE WITH THE BASE
BASE_NETLIST := $(ROUTED_NETLIST)
EQ_ECO_DIR := $(BUILD)/eq-eco
include tools/eq_eco.mk

# OWN CHECKS OF THE ECO DATABASE
# The share of touched instances, equivalence with the base, scan shift and capture
# through the ECO netlist, the capture timing by class, the SLVT and hold-buffer
# shares and the floorplan targets.
ECO_HOLD_PATTERN := hold[0-9]+|eco_hold[0-9]+

eco-checks: $(ECO_ROUTED_DEF) $(ECO_NETLIST)
	$(MAKE) eco-touch ECO_DEF=$(ECO_ROUTED_DEF)
	$(MAKE) eq-eco
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_NETLIST)
	$(MAKE) scan-capture CAPTURE_NETLIST=$(ECO_NETLIST) CAPTURE_NAME=eco
	$(MAKE) xprop-netlist XPROP_NETLIST=$(ECO_NETLIST) XPROP_NAME=eco
	$(MAKE) capture-report-eco
	$(MAKE) vt-share VT_DESIGN=$(ECO_ROUTED_DEF)
	$(MAKE) hold-share HOLD_DESIGN=$(ECO_ROUTED_DEF) HOLD_PATTERN='$(ECO_HOLD_PATTERN)'
	python3 checks/floorplan_check.py --def $(ECO_ROUTED_DEF)
