# METAL-ONLY CHANGE: DRAIN
# CLASS_EN bit 5 is made on a copy of the spare database with spare cells alone. The
# RTL, model and testbench change only as eco/drain.patch, applied after the
# single-issue patch to copies under $(METAL_SRC).
METAL_DIR := $(BUILD)/metal
METAL_SRC := $(METAL_DIR)/src
METAL_PATCHES := $(ECO2_PATCH) eco/drain.patch

.PHONY: metal-src metal-synth metal metal-gds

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

# RESYNTHESIS
# Sign-off's equivalence compares the metal netlist with a synthesis of the twice
# patched RTL.
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v

metal-synth: metal-src
	$(MAKE) synth SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)"

# LAYOUT
# The pins are reconnected in a copy of the spare database and the changed nets lose
# their wiring. In a routing copy every other net is special wiring, so that the
# router routes the changed nets alone, and their wiring is spliced back into the
# reconnected layout. The result is read back, checked and timed.
METAL_DATABASE := $(METAL_DIR)/16_metal.odb
METAL_ROUTED_DEF := $(METAL_DIR)/16_metal.def
METAL_NETLIST := $(METAL_DIR)/16_metal.v
METAL_CHANGED := $(METAL_DIR)/16_metal_changed.txt
METAL_SPARES := $(METAL_DIR)/16_metal_spares.tsv
METAL_GDS := $(METAL_DIR)/$(TOP).gds
METAL_PICTURE := $(METAL_DIR)/$(TOP)_routed.png
METAL_ENV = env FLOW_HOME=$(FLOW_HOME) NETLIST=$(ECO_NETLIST) LAYOUT_DIR=$(METAL_DIR) PIN_DIR=pins \
	FUNC_SDC=$(ECO_SDC_DIR)/func.sdc SHIFT_SDC=$(ECO_SDC_DIR)/shift.sdc
METAL_SCRIPTS := eco/metal.tcl eco/metal_route.tcl eco/metal_finish.tcl eco/metal_hold.py
METAL_INPUTS := $(METAL_SCRIPTS) $(LAYOUT_COMMON) $(SPARE_ROUTED_DEF) $(ECO_SDC)
METAL_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

$(METAL_DIR)/16_metal.sha: FORCE $(SPARE_DATABASE) $(ECO_SDC)
	$(call stamp,$@,$(METAL_INPUTS),$(PNR_VERSION) $(PNR))

$(METAL_DATABASE): $(METAL_DIR)/16_metal.sha
	@rm -f $@ $(METAL_ROUTED_DEF) $(METAL_NETLIST)
	cp $(SPARE_DATABASE) $(METAL_DIR)/15_spare.odb
	$(METAL_ENV) EDIT_DEF=$(METAL_DIR)/16_metal_edit.def CHANGED_NETS=$(METAL_CHANGED) USED_SPARES=$(METAL_SPARES) \
		$(PNR) eco/metal.tcl > $(METAL_DIR)/16_metal_edit.log 2>&1 || { tail -n 30 $(METAL_DIR)/16_metal_edit.log; exit 1; }
	@grep -h "^metal: [0-9]" $(METAL_DIR)/16_metal_edit.log
	python3 eco/metal_hold.py hold $(METAL_DIR)/16_metal_edit.def $(METAL_DIR)/16_metal_hold.def \
		--changed $(METAL_CHANGED) --tech-lef $(METAL_LEFS)
	$(METAL_ENV) HOLD_DEF=$(METAL_DIR)/16_metal_hold.def ROUTED_DEF=$(METAL_DIR)/16_metal_routed_only.def \
		$(PNR) eco/metal_route.tcl > $(METAL_DIR)/16_metal_route.log 2>&1 || { tail -n 30 $(METAL_DIR)/16_metal_route.log; exit 1; }
	@grep -h "^metal route:" $(METAL_DIR)/16_metal_route.log
	python3 eco/metal_hold.py splice $(METAL_DIR)/16_metal_edit.def $(METAL_DIR)/16_metal_routed_only.def \
		$(METAL_ROUTED_DEF) --changed $(METAL_CHANGED)
	$(METAL_ENV) METAL_DEF=$(METAL_ROUTED_DEF) CHANGED_NETS=$(METAL_CHANGED) \
		$(PNR) eco/metal_finish.tcl > $(METAL_DIR)/16_metal.log 2>&1 || { tail -n 30 $(METAL_DIR)/16_metal.log; exit 1; }
	@grep -h "^metal:" $(METAL_DIR)/16_metal.log | grep -v "^metal: net "

$(METAL_ROUTED_DEF) $(METAL_NETLIST) $(METAL_CHANGED) $(METAL_SPARES): $(METAL_DATABASE)

metal: $(METAL_DATABASE)

# GDS
$(METAL_GDS) $(METAL_PICTURE) &: $(METAL_ROUTED_DEF) flow/gds.py flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py --def $(METAL_ROUTED_DEF) \
		--top $(TOP) --out $(METAL_GDS) --picture $(METAL_PICTURE) > $(METAL_DIR)/gds.log 2>&1 || { tail -n 20 $(METAL_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(METAL_DIR)/gds.log

metal-gds: $(METAL_GDS)

# METAL ONLY
# Cells, fill and supply wiring as in the spare database, and no net rerouted but the
# changed ones.
.PHONY: metal-only
metal-only:
	python3 checks/metal_only.py $(SPARE_ROUTED_DEF) $(METAL_ROUTED_DEF) --changed $(METAL_CHANGED)

# EQUIVALENCE WITH THE TWICE-PATCHED RTL
.PHONY: metal-eq
METAL_EQ_NETLIST := $(METAL_DIR)/eq/16_metal_used.v

# The three spare flops of the DRAIN bit take the names of the RTL registers that they
# hold, as the single-issue flops were named, so that the checker pairs them.
METAL_EQ_NAMES := 'spare_g27_dff2=u_apb.class_enable[5]$$_SDFFE_PP0P_' \
	'spare_g27_dff0=u_apb.u_class_en_sync.first_stage[5]$$_SDFF_PP0_' \
	'spare_g27_dff1=u_apb.u_class_en_sync.second_stage[5]$$_DFF_P_'

$(METAL_EQ_NETLIST): $(METAL_NETLIST) eco/strip_spares.py
	@mkdir -p $(@D)
	python3 eco/strip_spares.py $(METAL_NETLIST) $@ $(addprefix --rename ,$(METAL_EQ_NAMES))

# The stages of the DRAIN resynthesis guide the search: with those of the base
# synthesis it ended without an answer.
metal-eq: metal-src $(METAL_EQ_NETLIST)
	$(MAKE) metal-synth
	$(MAKE) eq NETLIST=$(METAL_EQ_NETLIST) EQ_DIR=$(BUILD)/eq-metal EQ_RTL_FILES="$(METAL_RTL_FILES)" \
		EQ_HINTS=$(METAL_SYNTH_DIR)/stages

# EQUIVALENCE WITH THE BIT CLEAR
# A copy of the metal netlist with the DRAIN register and both synchronizer stages
# held at 0 (their inverted outputs at 1) is proved against the spare netlist, whose
# twins of those flops have D on tie-low. METAL_HELD_PINS=... holds fewer, to see the
# proof fail.
METAL_HELD_NETLIST := $(METAL_DIR)/held/16_metal_held.v
METAL_HELD_PINS := spare_g27_dff2:QN:1'b1 spare_g27_dff0:QN:1'b1 spare_g27_dff1:QN:1'b1
EQ_METAL_HELD_DIR := $(BUILD)/eq-metal-held

$(METAL_HELD_NETLIST): $(METAL_NETLIST) eco/hold_net.py FORCE
	@mkdir -p $(@D)
	python3 eco/hold_net.py $(METAL_NETLIST) $@.new $(foreach pin,$(METAL_HELD_PINS),--tie "$(pin)")
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

.PHONY: metal-eq-held
metal-eq-held: $(METAL_HELD_NETLIST)
	$(MAKE) eq-held HELD_NETLIST=$(METAL_HELD_NETLIST) ECO_NETLIST=$(SPARE_NETLIST) EQ_HELD_DIR=$(EQ_METAL_HELD_DIR)

# CHANGED PATHS
# The used spare flops' clock arrival against their leaves, their paths and the
# transitions on their nets, at SS and FF in each mode.
METAL_REPORT_DIR := $(METAL_DIR)/reports

$(METAL_REPORT_DIR)/spares_%.tsv: $(METAL_DATABASE) eco/spare_report.tcl $(LAYOUT_COMMON) $(ECO_SDC)
	@mkdir -p $(@D)
	$(METAL_ENV) DATABASE=$(METAL_DATABASE) SDC_DIR=$(ECO_SDC_DIR) CORNER=$(word 1,$(subst _, ,$*)) \
		MODE=$(word 2,$(subst _, ,$*)) REPORT=$@ SPARE_PREFIX=spare_g27_ \
		$(PNR) eco/spare_report.tcl > $(METAL_REPORT_DIR)/spares_$*.log 2>&1 || { tail -n 20 $(METAL_REPORT_DIR)/spares_$*.log; exit 1; }
	@grep -h "^spare report:" $(METAL_REPORT_DIR)/spares_$*.log

.PHONY: metal-report
metal-report: $(foreach corner,slow fast,$(foreach mode,func shift capture,$(METAL_REPORT_DIR)/spares_$(corner)_$(mode).tsv))

# OWN CHECKS OF THE METAL DATABASE
.PHONY: metal-floorplan-check metal-checks
metal-floorplan-check: $(METAL_ROUTED_DEF)
	python3 checks/floorplan_check.py --def $(METAL_ROUTED_DEF)

$(eval $(call capture_report,metal,$(METAL_DATABASE),$(ECO_SDC_DIR)/func.sdc,$(ECO_SDC_DIR)/capture.sdc,$(METAL_DIR)/capture))

metal-checks: $(METAL_ROUTED_DEF) $(METAL_NETLIST)
	$(MAKE) metal-only
	$(MAKE) spare-leaf SPARE_USED_NETLIST=$(METAL_NETLIST)
	$(MAKE) metal-eq
	$(MAKE) metal-eq-held
	$(MAKE) xprop-netlist XPROP_NETLIST=$(METAL_NETLIST) XPROP_NAME=metal XPROP_RTL_FILES="$(METAL_RTL_FILES)" \
		XPROP_FLAGS=--readies-need-apb-reset
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_NETLIST)
	$(MAKE) scan-capture CAPTURE_NETLIST=$(METAL_NETLIST) CAPTURE_NAME=metal
	$(MAKE) capture-report-metal
	$(MAKE) vt-share VT_DESIGN=$(METAL_ROUTED_DEF)
	$(MAKE) hold-share HOLD_DESIGN=$(METAL_ROUTED_DEF) HOLD_PATTERN='$(SPARE_HOLD_PATTERN)'
	$(MAKE) metal-floorplan-check
	$(MAKE) metal-report

# HAND-OFF VIEWS
$(eval $(call views,metal,$(METAL_DATABASE),$(METAL_ROUTED_DEF),$(METAL_NETLIST),$(METAL_GDS),$(ECO_SDC_DIR)))

# PICTURE OF THE USED SPARES
METAL_SPARES_PICTURE := $(METAL_DIR)/$(TOP)_metal_spares.png

.PHONY: metal-picture
metal-picture: $(METAL_GDS)
	$(MAKE) spare-leaf SPARE_USED_NETLIST=$(METAL_NETLIST)
	$(MAKE) spare-picture SPARE_PICTURE_GDS=$(METAL_GDS) SPARE_PICTURE_DEF=$(METAL_ROUTED_DEF) \
		SPARE_USED_NETLIST=$(METAL_NETLIST) SPARE_GROUPS_PICTURE=$(METAL_SPARES_PICTURE)

# SPARE MAP
# The integration notes include doc/spare_map.csv, a copy of this file, which sign-off
# compares with the one built.
METAL_SPARE_MAP := $(METAL_DIR)/spare_map.csv

$(METAL_SPARE_MAP): $(SPARE_GROUPS) $(METAL_SPARES) eco/spare_map.py
	python3 eco/spare_map.py $(SPARE_GROUPS) $(METAL_SPARES) $@

.PHONY: spare-map
spare-map: $(METAL_SPARE_MAP)
