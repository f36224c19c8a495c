# THREADS
# Fixed counts, so that runs repeat exactly.
SYNTH_THREADS := 8
PNR_THREADS := 8
EQ_THREADS := 4

# VERSIONS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr --version 2>/dev/null | head -1)
EQ_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)

# KIT
FLOW_HOME ?= /opt/orfs/flow

# LIBRARIES
# Slow corner of every threshold flavour, then the macro's typical view.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VT := LVT RVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(LIB_DIR)/fakeregfile_32x46.lib

# SYNTHESIS
SYNTH_EFFORT := high
SYNTH_CMD = env FLOW_HOME=$(FLOW_HOME) SYNTH_VT='$(SYNTH_VT)' SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) WINDOW_DEPTH='$(WINDOW_DEPTH)' SYNTH_SDC=$(SYNTH_SDC) SYNTH_SETTINGS='$(SYNTH_SETTINGS)' \
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(RTL_FILES)

# PLACE AND ROUTE
PNR = laypnr -no_init -no_splash -exit -threads $(PNR_THREADS)

# EQUIVALENCE
EQ_FILES := tools/eqcheck/sphene_sch.yaml.in tools/eqcheck/strip_ports.py
# The job runs in the real folder behind build/, with its inputs one folder below,
# because the checker refuses links and inputs in its working folder.
EQ_REF_CMD = gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	$(if $(WINDOW_DEPTH),-G WINDOW_DEPTH=$(WINDOW_DEPTH)) --remove-port scan_out \
	--findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(EQ_RTL_FILES)
EQ_NETLIST_CMD = python3 tools/eqcheck/strip_ports.py $(TOP) scan_out
EQ_JOB_CMD = sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|' \
	-e 's|@THREADS@|$(EQ_THREADS)|' tools/eqcheck/sphene_sch.yaml.in
EQ_RUN_CMD = eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# SIMULATION
# Four-state run of the RTL for the unknown-output check (checks/checks.mk).
SIM_XPROP_CMD = poppy sim $(XPROP_FILES) --top xprop_tb --seed 1 --threads 1 --build-threads $(CHECK_THREADS)

# Four-state runs of the reset scenarios on a netlist and on its RTL (checks/checks.mk).
# The check fills the fields in braces and runs CHECK_THREADS of them at a time.
SIM_XPROP_NETLIST_CMD = poppy sim {files} --top {top} --seed {seed} -nospecify --threads 1 --build-threads 1 {plusargs}

# Four-state run of the scan capture bench of a netlist (checks/checks.mk). The check
# fills the fields in braces with its files, top module, seed and plusargs.
SIM_CAPTURE_CMD = poppy sim {files} --top {top} --seed {seed} -nospecify --threads $(CHECK_THREADS) \
	--build-threads $(CHECK_THREADS) {plusargs}

# ECO EQUIVALENCE
# The ECO netlist against the routed base netlist (tools/eq_eco.mk). Every register
# keeps its name in both, so they are paired one to one and no input is held.
EQ_ECO_FILES := tools/eq_eco.mk tools/eqcheck/eco.yaml.in tools/eqcheck/lib_cover.py
EQ_ECO_COVER_CMD = python3 tools/eqcheck/lib_cover.py $(foreach lib,$(SYNTH_LIBS),--lib $(lib))
EQ_ECO_JOB_CMD = sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|' \
	-e 's|@THREADS@|$(EQ_THREADS)|' tools/eqcheck/eco.yaml.in

# EQUIVALENCE WITH THE SINGLE-ISSUE BIT CLEAR
# The single-issue netlist with the bit held at 0 against the released ECO netlist
# (tools/eq_held.mk), with scan_en and test_mode at 0.
EQ_HELD_FILES := tools/eq_held.mk tools/eqcheck/held.yaml.in tools/eqcheck/lib_cover.py
EQ_HELD_JOB_CMD = sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|' \
	-e 's|@THREADS@|$(EQ_THREADS)|' tools/eqcheck/held.yaml.in
