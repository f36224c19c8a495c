# POWER BY WINDOW
# The routed netlist runs in Verilator with the kit's cell models, once over the
# workload's steady window and once over an idle window of the same length. The
# toggles and high time of every net give the activity of every pin, and the power is
# taken at the typical corner with sign-off's extracted parasitics. make power-report
# POWER_NAME=NAME POWER_NETLIST=FILE POWER_SPEF=FILE POWER_DESIGN=design.json
# POWER_SDC=FILE measures another database; the defaults follow POWER_NAME. The inputs
# are hashed but are no prerequisites, so that the check never starts a layout stage.
POWER_NAME ?= $(TOP)_metal
POWER_NETLIST_$(TOP)_metal = $(METAL_NETLIST)
POWER_NETLIST_$(TOP)_lp = $(LP_SPARE_NETLIST)
POWER_DESIGN_$(TOP)_metal = $(METAL_SRC)/design.json
POWER_DESIGN_$(TOP)_lp = $(LP_SRC)/design.json
# The parasitics of each configuration's full sign-off, which make signoff runs first
POWER_SIGNOFF_DIR_$(TOP)_metal ?= $(BUILD)/signoff/$(TOP)_metal
POWER_SIGNOFF_DIR_$(TOP)_lp ?= $(BUILD)/signoff/$(TOP)_lp
POWER_NETLIST ?= $(POWER_NETLIST_$(POWER_NAME))
POWER_DESIGN ?= $(POWER_DESIGN_$(POWER_NAME))
POWER_SPEF ?= $(POWER_SIGNOFF_DIR_$(POWER_NAME))/parasitics/TT.spef
POWER_SDC ?= $(ECO_SDC_DIR)/func.sdc
POWER_DIR = $(BUILD)/power/$(POWER_NAME)
POWER_THREADS := 4
STA ?= sta

# Macro share of the specification, annotation bar of sign-off
POWER_MACRO_MW := 0.8
POWER_MIN_ANNOTATED := 95

# Typical corner of every threshold flavour, then the macro's only view
POWER_LIBS := $(foreach vt,LVT RVT SLVT,\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib) \
	$(LIB_DIR)/fakeregfile_32x46.lib
POWER_MACRO_CELLS := fakeregfile_32x46

# WINDOWS
# The steady window is the one that the workload prints and sign-off measures. The
# idle one starts well after both resets and lasts as long.
POWER_WINDOWS := steady idle
POWER_IDLE_FROM_NS := 500
POWER_IDLE_TO_NS := 3000
POWER_ACTIVITY_steady := --workload test=workload --from steady_start_ns --to steady_end_ns
POWER_ACTIVITY_idle := --bench checks/power/idle_tb.sv --top idle_tb --from $(POWER_IDLE_FROM_NS) --to $(POWER_IDLE_TO_NS)
POWER_SCOPE_steady := sphene_sch_tb/dut
POWER_SCOPE_idle := idle_tb/dut

# The report reads the SAIF at POWER_READ_SCOPE where it is given, else at the scope
# it was written for.
POWER_READ_SCOPE ?=

POWER_SIM_FILES := checks/power/activity.py checks/power/toggle_main.cpp checks/power/idle_tb.sv checks/scan_shift.py
POWER_TREE_FILES = $(sort $(wildcard $(dir $(POWER_DESIGN))tree/tb/*.sv $(dir $(POWER_DESIGN))tree/tb/models/*))

.PHONY: power-report power-baseline power-table
.PRECIOUS: $(BUILD)/power/%/counts.tsv $(BUILD)/power/%/activity.saif $(BUILD)/power/%/summary.tsv \
	$(BUILD)/power/%/activity.sha $(BUILD)/power/%/saif.sha $(BUILD)/power/%/report.sha

# ACTIVITY
# The simulation counts every net over the window, and the SAIF gives each pin its
# net's counts.
$(BUILD)/power/%/activity.sha: FORCE
	@for file in $(POWER_NETLIST) $(POWER_DESIGN); do \
		test -f $$file || { echo "power activity: cannot run: $$file not found"; exit 2; }; done
	$(call stamp,$@,$(POWER_NETLIST) $(POWER_DESIGN) $(POWER_TREE_FILES) $(POWER_SIM_FILES),\
		$(POWER_NETLIST) $(POWER_DESIGN) $(POWER_ACTIVITY_$(notdir $*)) $(POWER_SCOPE_$(notdir $*)) $(VERILATOR))

$(BUILD)/power/%/counts.tsv: $(BUILD)/power/%/activity.sha
	@rm -f $@
	env FLOW_HOME=$(FLOW_HOME) python3 checks/power/activity.py --netlist $(POWER_NETLIST) --design $(POWER_DESIGN) \
		$(POWER_ACTIVITY_$(notdir $*)) --scope $(POWER_SCOPE_$(notdir $*)) --build $(@D)/sim --counts $@ \
		--verilator $(VERILATOR) --jobs $(POWER_THREADS) \
		> $(@D)/activity.txt || { status=$$?; cat $(@D)/activity.txt; rm -f $@; exit $$status; }
	@cat $(@D)/activity.txt

$(BUILD)/power/%/saif.sha: FORCE
	$(call stamp,$@,checks/power/saif.py checks/scan_shift.py,$(POWER_NETLIST) $(POWER_SCOPE_$(notdir $*)))

$(BUILD)/power/%/activity.saif: $(BUILD)/power/%/counts.tsv $(BUILD)/power/%/saif.sha
	@rm -f $@
	python3 checks/power/saif.py --netlist $(POWER_NETLIST) --counts $< --scope $(POWER_SCOPE_$(notdir $*)) --saif $@

# POWER
# The report's inputs are checked first, so that a missing one stops the run before
# the simulation.
$(BUILD)/power/%/report.sha: FORCE
	@for file in $(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC); do \
		test -f $$file || { echo "power report: cannot run: $$file not found"; exit 2; }; done
	$(call stamp,$@,$(POWER_SPEF) $(POWER_SDC) checks/power_report.tcl,\
		$(POWER_NETLIST) $(POWER_SPEF) $(POWER_SDC) $(POWER_LIBS) $(POWER_MACRO_CELLS) $(POWER_MACRO_MW) \
		$(POWER_MIN_ANNOTATED) $(or $(POWER_READ_SCOPE),$(POWER_SCOPE_$(notdir $*))) $(STA))

$(BUILD)/power/%/summary.tsv: $(BUILD)/power/%/report.sha $(BUILD)/power/%/activity.saif
	@rm -f $@
	env POWER_NETLIST=$(POWER_NETLIST) POWER_TOP=$(TOP) POWER_LIBERTY='$(strip $(POWER_LIBS))' POWER_SDC=$(POWER_SDC) \
		POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(@D)/activity.saif POWER_SCOPE=$(or $(POWER_READ_SCOPE),$(POWER_SCOPE_$(notdir $*))) \
		POWER_OUT=$(@D) POWER_MACRO_CELLS='$(POWER_MACRO_CELLS)' POWER_MACRO_MW=$(POWER_MACRO_MW) \
		POWER_MIN_ANNOTATED=$(POWER_MIN_ANNOTATED) POWER_LABEL='$(POWER_NAME) $(notdir $*)' \
		$(STA) -no_init -no_splash -exit -threads $(POWER_THREADS) checks/power_report.tcl > $(@D)/report.log 2>&1; \
		status=$$?; grep "^power report:" $(@D)/report.log; \
		if [ $$status -ne 0 ] || ! grep -q "^power report: PASS" $(@D)/report.log; then \
			grep -v "Warning 1212" $(@D)/report.log | grep -v "^power report:" | tail -n 20; rm -f $@; exit 1; fi

power-report: $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$(window)/summary.tsv)
	python3 checks/power_table.py $(foreach window,$(POWER_WINDOWS),--summary $(window)=$(POWER_DIR)/$(window)/summary.tsv) \
		--banks idle=$(POWER_DIR)/idle/banks.tsv --banks steady=$(POWER_DIR)/steady/banks.tsv > $(POWER_DIR)/table.txt \
		|| { cat $(POWER_DIR)/table.txt; exit 1; }
	@cat $(POWER_DIR)/table.txt

# The released metal-change database, the base figure of the power recovery
power-baseline:
	$(MAKE) power-report POWER_NAME=$(TOP)_metal

# BEFORE AND AFTER
# make power-table POWER_BEFORE=NAME POWER_AFTER=NAME compares two measured databases
# window by window.
POWER_BEFORE ?= $(TOP)_metal
POWER_AFTER ?= $(TOP)_lp

power-table:
	python3 checks/power_table.py $(foreach window,$(POWER_WINDOWS),\
		--summary $(POWER_BEFORE)-$(window)=$(BUILD)/power/$(POWER_BEFORE)/$(window)/summary.tsv \
		--summary $(POWER_AFTER)-$(window)=$(BUILD)/power/$(POWER_AFTER)/$(window)/summary.tsv)

# POWER REVISION
# The revision's final database over both windows, against the idle limit of the
# specification. The steady figure is judged by sign-off against its goal and only
# printed here. make lp-power LP_POWER_NETLIST=FILE LP_POWER_SPEF=FILE measures an
# earlier database of the revision under the same name.
LP_POWER_NETLIST ?= $(LP_SPARE_NETLIST)
LP_POWER_SPEF ?= $(POWER_SIGNOFF_DIR_$(TOP)_lp)/parasitics/TT.spef
LP_POWER_IDLE_MAX_MW := 20.0
LP_POWER_STEADY_GOAL_MW := 68.0

.PHONY: lp-power
lp-power:
	$(MAKE) power-baseline
	$(MAKE) power-report POWER_NAME=$(TOP)_lp POWER_NETLIST=$(LP_POWER_NETLIST) POWER_SPEF=$(LP_POWER_SPEF) \
		POWER_DESIGN=$(LP_SRC)/design.json
	python3 checks/power_table.py --summary steady=$(BUILD)/power/$(TOP)_lp/steady/summary.tsv \
		--summary idle=$(BUILD)/power/$(TOP)_lp/idle/summary.tsv \
		--max idle=$(LP_POWER_IDLE_MAX_MW) --goal steady=$(LP_POWER_STEADY_GOAL_MW) --limits-only
	$(MAKE) power-table POWER_BEFORE=$(TOP)_metal POWER_AFTER=$(TOP)_lp
