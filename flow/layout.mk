LAYOUT_DIR := $(BUILD)/layout
# A speed grade runs these stages with its own folder, constraints and settings file;
# the base has a settings file of its own too.
LAYOUT_FUNC_SDC := constraints/func.sdc
LAYOUT_SHIFT_SDC := constraints/shift.sdc
LAYOUT_CAPTURE_SDC := constraints/capture.sdc
GRADE_SETTINGS := flow/base/settings.tcl
# GRADE_SCRIPTS names further files that the stages read for a grade, such as an RC
# script that its settings file names.
GRADE_SCRIPTS ?=
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl $(GRADE_SETTINGS) $(GRADE_SCRIPTS)
LAYOUT_ENV = env FLOW_HOME=$(FLOW_HOME) NETLIST=$(SYNTH_NETLIST) LAYOUT_DIR=$(LAYOUT_DIR) \
	FUNC_SDC=$(LAYOUT_FUNC_SDC) SHIFT_SDC=$(LAYOUT_SHIFT_SDC) PIN_DIR=pins $(if $(GRADE_SETTINGS),GRADE_SETTINGS=$(GRADE_SETTINGS))
PIN_ORDER := pins/south.csv pins/west.csv pins/north.csv

PLACED_DEF := $(LAYOUT_DIR)/9_stitch.def
PLACED_NETLIST := $(LAYOUT_DIR)/9_stitch.v
PICTURE := $(LAYOUT_DIR)/$(TOP).png

OPENROAD ?= openroad

.PHONY: place picture pins floorplan-check

# STAGES
# $(call layout_stage,NAME,SCRIPT,INPUTS) runs one stage of the router on the
# database of the stage before. A stage reruns when its script, the settings or
# the content of its inputs change, and the stages after it follow. The database
# depends on its stamp alone, so that a build folder restored with new dates
# reruns nothing.
define layout_stage
$(LAYOUT_DIR)/$(1).sha: FORCE $(3)
	$$(call stamp,$$@,flow/$(2).tcl $(LAYOUT_COMMON) $(3),$$(PNR_VERSION) $$(PNR))

$(LAYOUT_DIR)/$(1).odb: $(LAYOUT_DIR)/$(1).sha
	@rm -f $$@
	$$(LAYOUT_ENV) $$(PNR) flow/$(2).tcl > $(LAYOUT_DIR)/$(1).log 2>&1 || { tail -n 40 $(LAYOUT_DIR)/$(1).log; exit 1; }
	@grep -h "^floorplan:\|^pins:\|^macros:\|^matrix region:\|^taps:\|^scan:\|^place:\|^cts:\|^route:\|^finish:" $(LAYOUT_DIR)/$(1).log || true
endef

$(eval $(call layout_stage,1_floorplan,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,2_pins,pins,$(LAYOUT_DIR)/1_floorplan.odb $(PIN_ORDER)))
$(eval $(call layout_stage,3_macros,macros,$(LAYOUT_DIR)/2_pins.odb))
$(eval $(call layout_stage,4_region,matrix_region,$(LAYOUT_DIR)/3_macros.odb))
$(eval $(call layout_stage,5_taps,taps,$(LAYOUT_DIR)/4_region.odb))
$(eval $(call layout_stage,6_pdn,pdn,$(LAYOUT_DIR)/5_taps.odb))
$(eval $(call layout_stage,7_scan,scan_swap,$(LAYOUT_DIR)/6_pdn.odb))
$(eval $(call layout_stage,8_place,place,$(LAYOUT_DIR)/7_scan.odb $(LAYOUT_FUNC_SDC)))
$(eval $(call layout_stage,9_stitch,scan_stitch,$(LAYOUT_DIR)/8_place.odb))

$(PLACED_DEF) $(PLACED_NETLIST): $(LAYOUT_DIR)/9_stitch.odb

place: $(LAYOUT_DIR)/9_stitch.odb

# PICTURE
$(PICTURE): $(PLACED_DEF) flow/picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DIR=$(LAYOUT_DIR) PICTURE=$@ \
		$(OPENROAD) -no_init -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/picture.log; exit 1; }

picture: $(PICTURE)

# PIN ORDER
# The pin order files are committed. This target writes them again from their generator.
pins:
	python3 pins/make_pin_order.py

# FLOORPLAN CHECK
floorplan-check: $(PLACED_DEF)
	python3 checks/floorplan_check.py --def $(PLACED_DEF)

# CLOCK TREE, ROUTING AND FINISH
TIMING_SDC := $(LAYOUT_FUNC_SDC) $(LAYOUT_SHIFT_SDC)
# A grade may take a tree stage of its own, which names the common one among its inputs.
CTS_SCRIPT ?= cts
CTS_INPUTS ?=
ROUTED_DEF := $(LAYOUT_DIR)/12_finish.def
ROUTED_NETLIST := $(LAYOUT_DIR)/12_finish.v

$(eval $(call layout_stage,10_cts,$(CTS_SCRIPT),$(LAYOUT_DIR)/9_stitch.odb $(TIMING_SDC) $(CTS_INPUTS)))
$(eval $(call layout_stage,11_route,route,$(LAYOUT_DIR)/10_cts.odb $(TIMING_SDC)))
$(eval $(call layout_stage,12_finish,finish,$(LAYOUT_DIR)/11_route.odb $(TIMING_SDC)))

$(ROUTED_DEF) $(ROUTED_NETLIST): $(LAYOUT_DIR)/12_finish.odb

.PHONY: cts route
cts: $(LAYOUT_DIR)/10_cts.odb
route: $(LAYOUT_DIR)/12_finish.odb $(LAYOUT_DIR)/reports/clock_12_finish.txt

# CLOCK TREE REPORT
# $(call clock_report,STAGE) times the clock pins of a stage at each corner, one
# session a corner, and checks skew, insertion delay, the port registers and the
# clock pin slew.
CLOCK_CORNERS := slow typical fast

define clock_report
$(LAYOUT_DIR)/reports/clock_$(1)_%.tsv: $(LAYOUT_DIR)/$(1).odb flow/clock_report.tcl $(LAYOUT_COMMON)
	$$(LAYOUT_ENV) STAGE=$(1) CORNER=$$* ARRIVALS=$$@ $$(PNR) flow/clock_report.tcl > $(LAYOUT_DIR)/clock_$(1)_$$*.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/clock_$(1)_$$*.log; exit 1; }

$(LAYOUT_DIR)/reports/clock_$(1).txt: $(foreach corner,$(CLOCK_CORNERS),$(LAYOUT_DIR)/reports/clock_$(1)_$(corner).tsv) checks/clock_tree.py
	env FLOW_HOME=$$(FLOW_HOME) python3 checks/clock_tree.py $(foreach corner,$(CLOCK_CORNERS),$(corner)=$(LAYOUT_DIR)/reports/clock_$(1)_$(corner).tsv) > $$@.new || { cat $$@.new; rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call clock_report,10_cts))
$(eval $(call clock_report,12_finish))

.PHONY: clock-report capture-report
clock-report: $(LAYOUT_DIR)/reports/clock_12_finish.txt

# CAPTURE TIMING
# Every end of the capture mode at SS and FF, by class, from the flow's extraction.
# $(call capture_report,NAME,DATABASE,FUNCTIONAL SDC,CAPTURE SDC,FOLDER)
define capture_report
$(5)/summary_%.txt: $(2) $(3) $(4) flow/capture_report.tcl $(LAYOUT_COMMON)
	@mkdir -p $(5)
	$$(LAYOUT_ENV) DATABASE=$(2) FUNC_SDC=$(3) CAPTURE_SDC=$(4) CORNER=$$* REPORT_DIR=$(5) \
		$$(PNR) flow/capture_report.tcl > $(5)/capture_$$*.log 2>&1 || { tail -n 20 $(5)/capture_$$*.log; exit 1; }
	@grep -h "^capture:" $(5)/capture_$$*.log

capture-report-$(1): $(5)/summary_slow.txt $(5)/summary_fast.txt
endef

$(eval $(call capture_report,base,$(LAYOUT_DIR)/12_finish.odb,$(LAYOUT_FUNC_SDC),$(LAYOUT_CAPTURE_SDC),$(LAYOUT_DIR)/reports/capture))

capture-report: capture-report-base

# GDS
# The routed DEF is merged with the kit's cell layouts by KLayout, which also draws
# the routed picture.
PYTHON_EXE ?= python3
GDS := $(LAYOUT_DIR)/$(TOP).gds
ROUTED_PICTURE := $(LAYOUT_DIR)/$(TOP)_routed.png

$(GDS) $(ROUTED_PICTURE) &: $(ROUTED_DEF) flow/gds.py flow/settings.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) flow/gds.py --def $(ROUTED_DEF) \
		--top $(TOP) --out $(GDS) --picture $(ROUTED_PICTURE) > $(LAYOUT_DIR)/gds.log 2>&1 || { tail -n 20 $(LAYOUT_DIR)/gds.log; exit 1; }
	@grep -h "^gds:" $(LAYOUT_DIR)/gds.log

.PHONY: gds
gds: $(GDS)

# CONGESTION PICTURE
# Gcells of the global route over the derated capacity, from the router's report.
CONGESTION_PICTURE := $(LAYOUT_DIR)/$(TOP)_congestion.png

$(CONGESTION_PICTURE): $(LAYOUT_DIR)/11_route.odb flow/congestion_picture.py
	python3 flow/congestion_picture.py $(LAYOUT_DIR)/reports/route_congestion.rpt $@ \
		--die $$(awk '/^DIEAREA/ {printf "%.3f %.3f", ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(LAYOUT_DIR)/11_route.def)

.PHONY: congestion-picture
congestion-picture: $(CONGESTION_PICTURE)
