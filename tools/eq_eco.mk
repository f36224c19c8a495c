# ECO EQUIVALENCE
# Include this file after ECO_NETLIST, BASE_NETLIST and EQ_ECO_DIR are set, because a
# rule's prerequisites are expanded as it is read. The checker reads copies of both
# netlists in in/, below the real folder, as in the RTL job.
.PHONY: eq-eco

$(EQ_ECO_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(BASE_NETLIST) $(ECO_NETLIST) $(EQ_ECO_FILES),$(EQ_VERSION) $(EQ_ECO_COVER_CMD) $(EQ_ECO_JOB_CMD))

$(EQ_ECO_DIR)/verdict.txt: $(EQ_ECO_DIR)/inputs.sha $(BASE_NETLIST) $(ECO_NETLIST)
	@rm -rf $(EQ_ECO_DIR)/in $(EQ_ECO_DIR)/out $@
	@mkdir -p $(EQ_ECO_DIR)/in $(EQ_ECO_DIR)/out
	$(EQ_ECO_COVER_CMD) $(BASE_NETLIST) $(ECO_NETLIST)
	cp $(BASE_NETLIST) $(EQ_ECO_DIR)/in/base.v
	cp $(ECO_NETLIST) $(EQ_ECO_DIR)/in/eco.v
	$(EQ_ECO_JOB_CMD) > $(EQ_ECO_DIR)/job.yaml
	cd "$$(realpath $(EQ_ECO_DIR))" && $(EQ_RUN_CMD) > eq.log 2>&1; status=$$?; \
		if [ $$status -ne 0 ]; then \
			grep -h "Found difference\|diagnosis:\|Verdict:" eq.log || tail -n 5 eq.log; \
			echo "equivalence of $(ECO_NETLIST) with $(BASE_NETLIST) failed with exit $$status"; exit 1; \
		fi; \
		grep -h "Verdict:" eq.log
	@echo "$(ECO_NETLIST) equivalent to $(BASE_NETLIST)" > $@

eq-eco: $(EQ_ECO_DIR)/verdict.txt
