TOP := sphene_sch
# The top's own WINDOW_DEPTH is built unless the command line gives one for a trial.
WINDOW_DEPTH ?=

BUILD := build
SYNTH_DIR := $(BUILD)/synth
EQ_DIR := $(BUILD)/eq
SIGNOFF_CONFIG := signoff/$(TOP).toml

RTL_FILES := $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

.PHONY: all synth eq ci signoff FORCE
.DELETE_ON_ERROR:

all: synth place picture route gds

# CONTENT STAMPS
# $(call stamp,FILE,INPUTS,SETTINGS) rewrites FILE only when the hash of the input
# files or the settings text changes. A stage that depends on its stamp therefore
# reruns on a change of content, never on a date alone.
define stamp
	$(shell mkdir -p $(dir $1))$(file >$1.settings,$3)
	@sha256sum $2 $1.settings > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv -f $1.new $1; fi
endef

FORCE:

# SYNTHESIS
SYNTH_SDC := constraints/func.sdc
SYNTH_SETTINGS :=
SYNTH_INPUTS := $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(SYNTH_SETTINGS)

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),$(SYNTH_VERSION) $(SYNTH_CMD))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	@rm -f $@ $(SYNTH_DIR)/report.txt
	$(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/report.txt

synth: $(SYNTH_NETLIST)

# EQUIVALENCE
# make eq NETLIST=FILE proves FILE equal to the RTL. The scan outputs are taken off
# both designs and scan_en is held low, so the functional mode is compared.
# EQ_RTL_FILES=... takes other RTL as the reference, such as a patched copy.
# EQ_HINTS names the synthesis stages that guide the search, those of the synthesis
# of the same RTL where there is one.
NETLIST ?= $(SYNTH_NETLIST)
EQ_RTL_FILES ?= $(RTL_FILES)
EQ_HINTS ?= $(SYNTH_DIR)/stages
EQ_INPUTS := $(EQ_RTL_FILES) $(NETLIST) $(EQ_FILES)

$(EQ_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(EQ_INPUTS),$(EQ_VERSION) $(EQ_REF_CMD) $(EQ_JOB_CMD) $(EQ_HINTS))

$(EQ_DIR)/verdict.txt: $(EQ_DIR)/inputs.sha $(NETLIST)
	@rm -rf $(EQ_DIR)/in $(EQ_DIR)/out $@
	@mkdir -p $(EQ_DIR)/in $(EQ_DIR)/out
	$(EQ_REF_CMD) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	$(EQ_NETLIST_CMD) < $(NETLIST) > $(EQ_DIR)/in/net.v
	@if [ -d $(EQ_HINTS) ]; then cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages; else mkdir $(EQ_DIR)/in/stages; fi
	$(EQ_JOB_CMD) > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQ_RUN_CMD) > eq.log 2>&1; status=$$?; \
		tail -n 3 eq.log; \
		if [ $$status -ne 0 ]; then echo "equivalence of $(NETLIST) failed with exit $$status"; exit 1; fi
	@echo "$(NETLIST) equivalent to the RTL" > $@

eq: $(EQ_DIR)/verdict.txt

# LAYOUT
# flow/layout.mk holds the layout stages (place, picture, floorplan-check) and names
# the netlist and DEF that global placement leaves (PLACED_NETLIST, PLACED_DEF).
include flow/layout.mk
include flow/views.mk

# OWN CHECKS
# Scan shift, unknown control outputs, SLVT share and hold-buffer share.
include checks/checks.mk
include checks/power.mk

# ECO
# The ECO to the final figures runs on a copy of the routed base (eco/eco.mk).
include eco/eco.mk
include eco/eco2.mk
include eco/spare.mk
include eco/spare_checks.mk
include eco/metal.mk
include eco/lp_src.mk
include tools/eq_gating.mk

# POWER REVISION
include flow/lp/lp.mk

# 900 MHZ GRADE
include flow/g900/g900.mk

# CONTINUOUS INTEGRATION
ci:
	python3 -m pytest -q tests/test_model.py
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci
	$(MAKE) synth
	$(MAKE) reset-use
	$(MAKE) place
	$(MAKE) eq NETLIST=$(PLACED_NETLIST)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early
	$(MAKE) floorplan-check
	$(MAKE) xprop
	$(MAKE) vt-share VT_DESIGN=$(PLACED_DEF)
	$(MAKE) eco2-src
	python3 -m pytest -q $(ECO2_SRC)/tree/tests/test_model.py
	signoff run $(ECO2_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-eco2
	signoff run $(SPARE_SIGNOFF_CONFIG) --only lock,design --out $(BUILD)/signoff-ci-spare
	$(MAKE) metal-src
	python3 -m pytest -q $(METAL_SRC)/tree/tests/test_model.py
	signoff run $(METAL_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-metal
	$(MAKE) lp-src payload-assert-check
	signoff run $(LP_SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-ci-lp
	$(MAKE) g900-place g900-design
	$(MAKE) g900-eq-placed
	signoff run $(G900_SIGNOFF_CONFIG) --early $(G900_PLACED_DEF) --out $(BUILD)/signoff-early-g900
	$(MAKE) g900-floorplan-check g900-reference-check

# SIGN-OFF
# The sign-off command first, then the project's own checks of what it does not
# measure: scan shift and capture, unknown outputs, SLVT and hold-buffer shares, the
# capture timing by class, the routed netlist's equivalence with the RTL, the clock
# tree's port registers and insertion delay, and the floorplan targets. The ECO database
# and the single-issue database follow under their own configurations, with the checks
# of their own, then the spare database, the metal change, the power revision and the
# 900 MHz grade, and the hand-off views of the seven databases come last. make signoff
# SIGNOFF_FLAGS=--release holds every configuration to the release bars in the same run.
ECO_SIGNOFF_CONFIG := signoff/$(TOP)_eco.toml
ECO2_SIGNOFF_CONFIG := signoff/$(TOP)_eco2.toml
SPARE_SIGNOFF_CONFIG := signoff/$(TOP)_spare.toml
METAL_SIGNOFF_CONFIG := signoff/$(TOP)_metal.toml

SIGNOFF_FLAGS :=

# Each database's part can also run alone, as make signoff-spare, since the whole
# run takes longer than most working sessions; make signoff runs them all in order.
.PHONY: signoff-base signoff-eco signoff-eco2 signoff-spare signoff-metal signoff-lp signoff-g900 signoff-views
SIGNOFF_PARTS := signoff-base signoff-eco signoff-eco2 signoff-spare signoff-metal signoff-lp signoff-g900 signoff-views

signoff:
	for part in $(SIGNOFF_PARTS); do $(MAKE) $$part SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' || exit 1; done

signoff-base: all
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) own-checks SCAN_NETLIST=$(ROUTED_NETLIST) RESET_USE_NETLIST=$(ROUTED_NETLIST)
	$(MAKE) xprop-netlist XPROP_NETLIST=$(ROUTED_NETLIST) XPROP_NAME=base
	$(MAKE) scan-capture CAPTURE_NETLIST=$(ROUTED_NETLIST) CAPTURE_NAME=base
	$(MAKE) capture-report-base
	$(MAKE) eq NETLIST=$(ROUTED_NETLIST) EQ_DIR=$(BUILD)/eq-routed
	$(MAKE) clock-report floorplan-check
	python3 checks/floorplan_check.py --def $(ROUTED_DEF)

signoff-eco:
	$(MAKE) eco eco-gds eco-measure
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) eco-checks
	$(MAKE) reset-use RESET_USE_NETLIST=$(ECO_NETLIST) RESET_USE_NAME=eco

signoff-eco2:
	$(MAKE) eco2-gds
	signoff run $(ECO2_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) eco2-checks

signoff-spare:
	$(MAKE) spare spare-gds spare-picture
	signoff run $(SPARE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) spare-checks
	$(MAKE) reset-use RESET_USE_NETLIST=$(SPARE_NETLIST) RESET_USE_NAME=spare

signoff-metal:
	$(MAKE) metal
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) metal-checks

signoff-lp:
	$(MAKE) lp-spare
	signoff run $(LP_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) lp-checks

signoff-g900:
	$(MAKE) g900 g900-design
	signoff run $(G900_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
	$(MAKE) g900-checks

signoff-views:
	$(MAKE) views views-eco2 views-g900 views-spare views-metal views-lp
