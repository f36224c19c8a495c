# HAND-OFF VIEWS
# $(call views,NAME,ODB,DEF,NETLIST,GDS,SDC_DIR) writes the views of one routed
# database into $(VIEWS_DIR)/NAME, and its logs into $(VIEWS_DIR)/work/NAME.
#
# A stamp follows the content of the routed files instead of a make rule on them,
# so that make views never starts a layout run. The routed database must be built
# first (make route gds, or the ECO).
#
# The models cover the functional mode, in which the top times the block. Scan shift
# and capture are timed flat at the top from shift.sdc and capture.sdc. The models
# are written from func.sdc less its set_driving_cell line (func_model.sdc in the
# work folder), because the model would otherwise count the clock port's driver into
# every arc. The macro has a typical view only, so its arcs at SS and FF rest on the
# derate in the SDC and are estimates. The kit has one set of extraction rules, so
# the block is extracted once. The three SPEF files are copies of that extraction,
# named by corner so that a top finds them, and every model is timed from it.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_CORNER_ss := slow
VIEW_CORNER_tt := typical
VIEW_CORNER_ff := fast
VIEW_SIGNAL_LAYERS := M1 M2 M3 M4 M5 M6 M7
VIEW_SUPPLY_LAYER := M9
MODEL_LIMIT_PS := 5
VIEW_SCRIPTS := flow/views_abstract.tcl flow/views_timing.tcl $(LAYOUT_COMMON)

define views
$(VIEWS_DIR)/work/$(1)/inputs.sha: FORCE
	@for input in $(2) $(3) $(4) $(5) $(6)/func.sdc $(6)/shift.sdc $(6)/capture.sdc; do \
		test -f $$$$input || { echo "views $(1): $$$$input is missing, so the routed database must be built first"; exit 1; }; \
	done
	$$(call stamp,$$@,$(2) $(3) $(4) $(5) $(6)/func.sdc $(6)/shift.sdc $(6)/capture.sdc $(VIEW_SCRIPTS),$$(PNR_VERSION) $$(PNR))

# COPIES
$(VIEWS_DIR)/$(1)/$(TOP).gds: $(VIEWS_DIR)/work/$(1)/inputs.sha
	@mkdir -p $$(@D)
	cp $(5) $$@

$(VIEWS_DIR)/$(1)/$(TOP).v: $(VIEWS_DIR)/work/$(1)/inputs.sha
	@mkdir -p $$(@D)
	cp $(4) $$@

$(VIEWS_DIR)/$(1)/%.sdc: $(VIEWS_DIR)/work/$(1)/inputs.sha
	@mkdir -p $$(@D)
	cp $(6)/$$*.sdc $$@

# ABSTRACT, NETLIST WITH SUPPLIES AND PARASITICS
$(VIEWS_DIR)/$(1)/$(TOP).lef $(VIEWS_DIR)/$(1)/$(TOP)_pg.v $(VIEWS_DIR)/work/$(1)/$(TOP).spef &: \
		$(VIEWS_DIR)/work/$(1)/inputs.sha
	@mkdir -p $(VIEWS_DIR)/$(1)
	env FLOW_HOME=$$(FLOW_HOME) VIEW_ODB=$(2) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_SPEF=$(VIEWS_DIR)/work/$(1)/$(TOP).spef \
		$$(PNR) flow/views_abstract.tcl > $(VIEWS_DIR)/work/$(1)/abstract.log 2>&1 \
		|| { tail -n 30 $(VIEWS_DIR)/work/$(1)/abstract.log; exit 1; }
	@grep -h "^views:" $(VIEWS_DIR)/work/$(1)/abstract.log

$(VIEWS_DIR)/$(1)/$(TOP)_%.spef: $(VIEWS_DIR)/work/$(1)/$(TOP).spef
	cp $$< $$@

# MODEL SDC
$(VIEWS_DIR)/work/$(1)/func_model.sdc: $(VIEWS_DIR)/work/$(1)/inputs.sha
	@grep -q "^set_driving_cell" $(6)/func.sdc || { echo "$(6)/func.sdc has no set_driving_cell line to drop"; exit 1; }
	sed '/^set_driving_cell/d' $(6)/func.sdc > $$@
	@! grep -q "set_driving_cell" $$@ || { echo "$$@ still sets a driving cell"; rm -f $$@; exit 1; }

# MODEL AND BLOCK TIMING, ONE SESSION A CORNER
$(VIEWS_DIR)/$(1)/$(TOP)_%.lib $(VIEWS_DIR)/work/$(1)/timing_%.tsv: \
		$(VIEWS_DIR)/work/$(1)/inputs.sha $(VIEWS_DIR)/work/$(1)/func_model.sdc $(VIEWS_DIR)/work/$(1)/$(TOP).spef
	env FLOW_HOME=$$(FLOW_HOME) VIEW_ODB=$(2) VIEW_CORNER=$$(VIEW_CORNER_$$*) \
		VIEW_SDC=$(VIEWS_DIR)/work/$(1)/func_model.sdc VIEW_LIB=$(VIEWS_DIR)/$(1)/$(TOP)_$$*.lib \
		VIEW_SPEF=$(VIEWS_DIR)/work/$(1)/$(TOP).spef VIEW_TIMING=$(VIEWS_DIR)/work/$(1)/timing_$$*.tsv \
		$$(PNR) flow/views_timing.tcl > $(VIEWS_DIR)/work/$(1)/timing_$$*.log 2>&1 \
		|| { tail -n 30 $(VIEWS_DIR)/work/$(1)/timing_$$*.log; exit 1; }
	@grep -h "^views:" $(VIEWS_DIR)/work/$(1)/timing_$$*.log

# MODEL COMPARISON
$(VIEWS_DIR)/$(1)/model_check.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(1)/$(TOP)_$(corner).lib \
		$(VIEWS_DIR)/work/$(1)/timing_$(corner).tsv) flow/views_model_check.py checks/views_check.py
	python3 flow/views_model_check.py --top $(TOP) --limit $(MODEL_LIMIT_PS) --title "Timing models of $(1) against the block" \
		$(foreach corner,$(VIEW_CORNERS),--corner $(corner) $(VIEWS_DIR)/$(1)/$(TOP)_$(corner).lib $(VIEWS_DIR)/work/$(1)/timing_$(corner).tsv) \
		> $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -n 1 $$@

# AGREEMENT WITH THE RTL, THE DEF AND THE PIN ORDER
$(1)_VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(1)/,$(TOP).gds $(TOP).v $(TOP)_pg.v $(TOP).lef func.sdc shift.sdc capture.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef))

$(VIEWS_DIR)/work/$(1)/views_check.txt: $$($(1)_VIEW_FILES) $(VIEWS_DIR)/work/$(1)/inputs.sha checks/views_check.py \
		rtl/$(TOP).sv $(PIN_ORDER)
	python3 checks/views_check.py $(VIEWS_DIR)/$(1) --def $(3) --rtl rtl/$(TOP).sv --pins pins --top $(TOP) \
		--corners $(VIEW_CORNERS) --signal-layers $(VIEW_SIGNAL_LAYERS) --supply-layer $(VIEW_SUPPLY_LAYER) \
		> $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@tail -n 1 $$@

.PHONY: views-$(1)
views-$(1): $(VIEWS_DIR)/work/$(1)/views_check.txt $(VIEWS_DIR)/$(1)/model_check.txt
endef

$(eval $(call views,base,$(LAYOUT_DIR)/12_finish.odb,$(ROUTED_DEF),$(ROUTED_NETLIST),$(GDS),constraints))
$(eval $(call views,eco,$(BUILD)/eco/13_eco.odb,$(BUILD)/eco/13_eco.def,$(BUILD)/eco/13_eco.v,$(BUILD)/eco/$(TOP).gds,$(BUILD)/eco/constraints))

.PHONY: views
views: views-base views-eco
