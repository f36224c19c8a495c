# GATING EQUIVALENCE
# Include this file after eco/metal.mk and eco/lp_src.mk, because a rule's
# prerequisites are expanded as it is read. The thrice-patched RTL, with the enable of
# every gate wrapper instance that the twice-patched RTL lacks tied to 1'b1, is proved
# equal to the twice-patched RTL with scan_en and test_mode at 0.
.PHONY: lp-gating-eq

EQ_GATING_DIR := $(BUILD)/eq-gating
# LP_GATING_RELEASE=PATH leaves the enable of the wrapper instance PATH as the patch
# wrote it, to see the proof fail.
LP_GATING_RELEASE ?=
EQ_GATING_WRAPPER := sphene_sch_clock_gate
EQ_GATING_CELL := ICG*
EQ_GATING_FORCED := $(EQ_GATING_DIR)/rtl
EQ_GATING_FORCED_FILES := $(patsubst $(LP_SRC)/tree/rtl/%,$(EQ_GATING_FORCED)/%,$(LP_RTL_FILES))
EQ_GATING_FILES := tools/eq_gating.mk tools/eqcheck/force_enables.py tools/eqcheck/generic_gates.tcl \
	tools/eqcheck/open_gates.py tools/eqcheck/strip_ports.py tools/eqcheck/gating.yaml.in \
	tools/eqcheck/gating_reset.yaml.in
EQ_GATING_RELEASE_FLAG = $(if $(LP_GATING_RELEASE),--release '$(LP_GATING_RELEASE)')

EQ_GATING_FORCE_CMD = python3 tools/eqcheck/force_enables.py --wrapper $(EQ_GATING_WRAPPER) --top $(TOP) \
	--before $(METAL_SRC)/tree/rtl --after $(LP_SRC)/tree/rtl --out $(EQ_GATING_FORCED) \
	--list $(EQ_GATING_DIR)/new_gates.txt $(EQ_GATING_RELEASE_FLAG)
# The options of EQ_REF_CMD, with the output, findings and sources given at each use.
EQ_GATING_REF_CMD = gatesyn ref --top $(TOP) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) \
	$(if $(WINDOW_DEPTH),-G WINDOW_DEPTH=$(WINDOW_DEPTH)) --remove-port scan_out --threads $(EQ_THREADS)
EQ_GATING_GATES_CMD = env GATES_LIBS='$(strip $(SYNTH_LIBS))' GATES_THREADS=$(EQ_THREADS) GATES_TOP=$(TOP) \
	WINDOW_DEPTH='$(WINDOW_DEPTH)' gatesyn tools/eqcheck/generic_gates.tcl
EQ_GATING_OPEN_CMD = python3 tools/eqcheck/open_gates.py --cell '$(EQ_GATING_CELL)' \
	--new $(EQ_GATING_DIR)/new_gates.txt $(EQ_GATING_RELEASE_FLAG)
# $(call EQ_GATING_JOB_CMD,TEMPLATE,GOLDEN,CANDIDATE,JOB)
EQ_GATING_JOB_CMD = sed -e 's|@LIBERTY_FILES@|$(subst $(space),$(comma)$(space),$(strip $(SYNTH_LIBS)))|' \
	-e 's|@THREADS@|$(EQ_THREADS)|' -e 's|@GOLDEN@|$(2)|g' -e 's|@CANDIDATE@|$(3)|' -e 's|@OUT@|out/$(4)|g' \
	tools/eqcheck/$(1).yaml.in
EQ_GATING_JOBS := generic after_reset paired
# The after-reset job keeps the macro gates as cells and reads the matrix row gates
# as wires. With all 143 gates as cells it ended undecided at its budget of 1800 s.
EQ_GATING_ROWS := *u_row_gate*

$(EQ_GATING_DIR)/inputs.sha: FORCE $(LP_SRC)/design.json $(METAL_SRC)/design.json
	$(call stamp,$@,$(METAL_RTL_FILES) $(LP_RTL_FILES) $(EQ_GATING_FILES),$(EQ_VERSION) $(SYNTH_VERSION) \
		$(EQ_GATING_FORCE_CMD) $(EQ_GATING_REF_CMD) $(EQ_GATING_GATES_CMD) $(EQ_NETLIST_CMD) $(EQ_GATING_OPEN_CMD) \
		$(EQ_GATING_JOB_CMD) $(EQ_GATING_JOBS) $(EQ_GATING_ROWS))

# The checker takes a reference as golden only, so the forced copy is also written in
# generic gates. The latch of a new gate has no partner in a paired job and powers up
# unknown, so it may hold back the first high phase of its clock. Hence three jobs:
# the forced copy against its gates register by register (generic), the twice-patched
# RTL against them with free registers after a reset (after_reset), and the
# twice-patched RTL against them with each forced gate read as a wire, register by
# register (paired).
$(EQ_GATING_DIR)/verdict.txt: $(EQ_GATING_DIR)/inputs.sha
	@rm -rf $(EQ_GATING_FORCED) $(EQ_GATING_DIR)/in $(EQ_GATING_DIR)/out $@
	@mkdir -p $(EQ_GATING_DIR)/in $(addprefix $(EQ_GATING_DIR)/out/,$(EQ_GATING_JOBS))
	$(EQ_GATING_FORCE_CMD)
	$(EQ_GATING_REF_CMD) --findings $(EQ_GATING_DIR)/in/twice_findings.txt -o $(EQ_GATING_DIR)/in/twice.v \
		$(METAL_RTL_FILES) > $(EQ_GATING_DIR)/ref_twice.log 2>&1 || { cat $(EQ_GATING_DIR)/ref_twice.log; exit 1; }
	$(EQ_GATING_REF_CMD) --findings $(EQ_GATING_DIR)/in/forced_findings.txt -o $(EQ_GATING_DIR)/in/forced.v \
		$(EQ_GATING_FORCED_FILES) > $(EQ_GATING_DIR)/ref_forced.log 2>&1 || { cat $(EQ_GATING_DIR)/ref_forced.log; exit 1; }
	$(EQ_GATING_GATES_CMD) $(EQ_GATING_DIR)/forced.gates.v $(EQ_GATING_FORCED_FILES) > $(EQ_GATING_DIR)/gates.log 2>&1 \
		|| { tail -n 20 $(EQ_GATING_DIR)/gates.log; exit 1; }
	$(EQ_NETLIST_CMD) < $(EQ_GATING_DIR)/forced.gates.v > $(EQ_GATING_DIR)/in/forced_gates.v
	$(EQ_GATING_OPEN_CMD) --golden $(EQ_GATING_DIR)/in/twice.v --netlist $(EQ_GATING_DIR)/in/forced_gates.v \
		-o $(EQ_GATING_DIR)/in/opened.v
	$(call EQ_GATING_JOB_CMD,gating,forced,forced_gates,generic) > $(EQ_GATING_DIR)/generic.yaml
	$(EQ_GATING_OPEN_CMD) --only '$(EQ_GATING_ROWS)' --golden $(EQ_GATING_DIR)/in/twice.v \
		--netlist $(EQ_GATING_DIR)/in/forced_gates.v -o $(EQ_GATING_DIR)/in/rows_opened.v
	$(call EQ_GATING_JOB_CMD,gating_reset,twice,rows_opened,after_reset) > $(EQ_GATING_DIR)/after_reset.yaml
	$(call EQ_GATING_JOB_CMD,gating,twice,opened,paired) > $(EQ_GATING_DIR)/paired.yaml
	cd "$$(realpath $(EQ_GATING_DIR))" || exit 1; failed=""; for job in $(EQ_GATING_JOBS); do \
		start=$$(date +%s); \
		eqcheck --config $$job.yaml > $$job.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ]; then \
			grep -h "Found difference\|diagnosis:\|Verdict:" $$job.log || tail -n 5 $$job.log; \
			echo "gating equivalence: $$job job failed with exit $$status in $$(( $$(date +%s) - start )) s"; \
			failed="$$failed $$job"; \
		else \
			grep -h "Verdict:" $$job.log; \
			echo "gating equivalence: $$job job passed in $$(( $$(date +%s) - start )) s"; \
		fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gating equivalence: FAIL,$$failed"; exit 1; fi
	@echo "thrice-patched RTL with the new gates forced open$(if $(LP_GATING_RELEASE), but $(LP_GATING_RELEASE)) equivalent to the twice-patched RTL" > $@

lp-gating-eq: $(EQ_GATING_DIR)/verdict.txt
