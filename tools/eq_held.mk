# EQUIVALENCE WITH THE BIT CLEAR
# Include this file after HELD_NETLIST, ECO_NETLIST and EQ_HELD_DIR are set. The
# held copy of the single-issue netlist is compared with the ECO netlist, in
# functional mode, with the scan outputs taken off both: the two layouts stitch
# their chains apart, so the chain ends differ, and the scan tests judge the chains.
# Both netlists are prerequisites of the
# stamp, so that a clean build writes the held copy before hashing it.
.PHONY: eq-held

$(EQ_HELD_DIR)/inputs.sha: FORCE $(ECO_NETLIST) $(HELD_NETLIST)
	$(call stamp,$@,$(ECO_NETLIST) $(HELD_NETLIST) $(EQ_HELD_FILES),$(EQ_VERSION) $(EQ_ECO_COVER_CMD) $(EQ_HELD_JOB_CMD))

$(EQ_HELD_DIR)/verdict.txt: $(EQ_HELD_DIR)/inputs.sha $(ECO_NETLIST) $(HELD_NETLIST)
	@rm -rf $(EQ_HELD_DIR)/in $(EQ_HELD_DIR)/out $@
	@mkdir -p $(EQ_HELD_DIR)/in $(EQ_HELD_DIR)/out
	$(EQ_ECO_COVER_CMD) $(ECO_NETLIST) $(HELD_NETLIST)
	$(EQ_NETLIST_CMD) < $(ECO_NETLIST) > $(EQ_HELD_DIR)/in/eco.v
	$(EQ_NETLIST_CMD) < $(HELD_NETLIST) > $(EQ_HELD_DIR)/in/held.v
	$(EQ_HELD_JOB_CMD) > $(EQ_HELD_DIR)/job.yaml
	cd "$$(realpath $(EQ_HELD_DIR))" && $(EQ_RUN_CMD) > eq.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ]; then \
			grep -h "Found difference\|diagnosis:\|Verdict:" eq.log || tail -n 5 eq.log; \
			echo "equivalence of $(HELD_NETLIST) with $(ECO_NETLIST) failed with exit $$status"; exit 1; \
		fi; \
		grep -h "Verdict:" eq.log
	@echo "$(HELD_NETLIST) equivalent to $(ECO_NETLIST)" > $@

eq-held: $(EQ_HELD_DIR)/verdict.txt
