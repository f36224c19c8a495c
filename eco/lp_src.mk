# POWER REVISION SOURCES
# The macro clock gates change RTL files alone, as a third patch applied after the
# single-issue and DRAIN patches to copies under $(LP_SRC). The model, testbench and
# cases of the twice-patched sources judge the result.
LP_DIR := $(BUILD)/lp
LP_SRC := $(LP_DIR)/src
LP_POWER_PATCH := eco/clock_gating.patch
LP_PATCHES := $(METAL_PATCHES) $(LP_POWER_PATCH)

.PHONY: lp-src lp-patch-check payload-assert-check

# PATCH PATHS
# Every file that the power patch names must lie under rtl/ and exist on both sides:
# both file headers of each unified diff, git's diff, rename and copy lines, and
# Index lines are read, and hunk bodies are skipped by their line counts, so that a
# changed line that starts with --- or +++ is not taken for a header. A patch that
# names no file, or that awk cannot parse, fails.
LP_PATCH_CHECK = awk -v patch=$(1) ' \
	function fail(text) { print "patch paths: FAIL, " patch ": " text; bad = 1 } \
	function check(path, strip) { \
		sub(/\t.*/, "", path); \
		if (path == "/dev/null") { fail("adds or removes a file"); return } \
		if (strip) { if (path !~ /\//) { fail("no prefix on " path); return } sub(/^[^\/]*\//, "", path) } \
		files++; \
		if (path !~ /^rtl\/[^\/]/ || path ~ /(^|\/)\.\.?(\/|$$)/) fail("touches " path " outside rtl/") \
	} \
	old > 0 || new > 0 { \
		kind = substr($$0, 1, 1); \
		if (kind == " " || $$0 == "") { old--; new-- } \
		else if (kind == "-") old--; \
		else if (kind == "+") new--; \
		else if (kind != "\\") { fail("cannot parse hunk line " NR); old = 0; new = 0 } \
		next \
	} \
	/^@@ / { \
		if (!match($$0, /^@@ -[0-9]+(,[0-9]+)? \+[0-9]+(,[0-9]+)? @@/)) { fail("cannot parse hunk header " NR); next } \
		split(substr($$0, 4, RLENGTH - 6), range, " "); \
		old = split(substr(range[1], 2), count, ",") > 1 ? count[2] : 1; \
		new = split(substr(range[2], 2), count, ",") > 1 ? count[2] : 1; \
		next \
	} \
	/^(---|\+\+\+) / { check(substr($$0, 5), 1); next } \
	/^diff / { check($$(NF - 1), 1); check($$NF, 1); next } \
	/^(rename|copy) (from|to) / { check(substr($$0, index($$0, $$2) + length($$2) + 1), 0); next } \
	/^Index: / { check(substr($$0, 8), 0); next } \
	/^(new|deleted) file mode / { fail("adds or removes a file at line " NR); next } \
	/^(\*\*\* |Binary files |GIT binary patch)/ { fail("not a unified text diff at line " NR); next } \
	END { \
		if (files == 0) fail("names no file"); \
		if (bad) exit 1; \
		print "patch paths: PASS, " patch ", " files " file names, all under rtl/" \
	}' $(1)

lp-patch-check:
	@$(call LP_PATCH_CHECK,$(LP_POWER_PATCH))

# PATCHED SOURCES
$(LP_SRC)/inputs.sha: FORCE
	$(call stamp,$@,$(ECO2_SOURCES) $(LP_PATCHES),$(LP_SRC) $(LP_PATCHES))

$(LP_SRC)/design.json: $(LP_SRC)/inputs.sha
	@rm -rf $(LP_SRC)/tree $@
	@$(call LP_PATCH_CHECK,$(LP_POWER_PATCH))
	@mkdir -p $(LP_SRC)/tree
	cp -r $(ECO2_SOURCE_DIRS) design.json $(LP_SRC)/tree/
	@find $(LP_SRC)/tree -name __pycache__ -prune -exec rm -rf {} +
	for patch in $(LP_PATCHES); do patch -s -u -d $(LP_SRC)/tree -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	sed -e 's|"rtl/|"$(LP_SRC)/tree/rtl/|' -e 's|"tb/|"$(LP_SRC)/tree/tb/|' \
		-e 's|"model/|"$(LP_SRC)/tree/model/|' -e 's|"tests/|"$(LP_SRC)/tree/tests/|' $(LP_SRC)/tree/design.json > $@

lp-src: $(LP_SRC)/design.json

# The patch adds no file, so the patched RTL has the same files as the released one.
LP_RTL_FILES := $(addprefix $(LP_SRC)/tree/,$(RTL_FILES))

# SAME-ROW ASSERTION
# The payload slice of the patched RTL alone, in Verilator: a clean stimulus, with
# same-row accesses in reset and in scan shift, must pass, and a read and a write of
# one row at one edge must stop the run with the assertion's message.
PAYLOAD_CHECK_DIR := $(LP_DIR)/payload_same_row
PAYLOAD_CHECK_RTL := $(addprefix $(LP_SRC)/tree/rtl/,sphene_sch_clock_gate.sv sphene_sch_payload_ram.sv)
PAYLOAD_CHECK_FILES := $(LP_SRC)/tree/tb/models/ICGx1_ASAP7_75t_L.sv $(LP_SRC)/tree/$(MACRO_MODEL) \
	$(PAYLOAD_CHECK_RTL) checks/payload_same_row_tb.sv
PAYLOAD_CHECK_BINARY := $(PAYLOAD_CHECK_DIR)/obj/Vpayload_same_row_tb

payload-assert-check: lp-src
	@rm -rf $(PAYLOAD_CHECK_DIR)
	@mkdir -p $(PAYLOAD_CHECK_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps --build-jobs $(CHECK_THREADS) --top-module payload_same_row_tb \
		-Mdir $(PAYLOAD_CHECK_DIR)/obj $(PAYLOAD_CHECK_FILES) > $(PAYLOAD_CHECK_DIR)/build.log 2>&1 \
		|| { tail -n 20 $(PAYLOAD_CHECK_DIR)/build.log; exit 1; }
	$(PAYLOAD_CHECK_BINARY) +case=clean > $(PAYLOAD_CHECK_DIR)/clean.log 2>&1 || { cat $(PAYLOAD_CHECK_DIR)/clean.log; exit 1; }
	@grep -q "^payload same row: clean stimulus ended" $(PAYLOAD_CHECK_DIR)/clean.log || { cat $(PAYLOAD_CHECK_DIR)/clean.log; exit 1; }
	@if $(PAYLOAD_CHECK_BINARY) +case=same_row > $(PAYLOAD_CHECK_DIR)/same_row.log 2>&1; then \
		cat $(PAYLOAD_CHECK_DIR)/same_row.log; echo "payload assert check: FAIL, the same-row run ended normally"; exit 1; fi
	@grep -q "read and write of row 9 at one edge" $(PAYLOAD_CHECK_DIR)/same_row.log \
		|| { cat $(PAYLOAD_CHECK_DIR)/same_row.log; echo "payload assert check: FAIL, the same-row run stopped without the assertion"; exit 1; }
	@grep -h "read and write of row" $(PAYLOAD_CHECK_DIR)/same_row.log
	@echo "payload assert check: PASS, the clean run passed and the same-row run stopped on the assertion"
