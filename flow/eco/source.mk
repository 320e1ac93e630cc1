# PATCHED SOURCES
# rtl/ and tb/ stay as release 1.3.1 has them. The patch in eco/ is applied
# to a copy in the build folder, which the ECO's design files list. The
# benches read tests/cases/ in place.
TEST_ENABLE_OUT := $(BUILD)/test_enable
TEST_ENABLE_SRC := $(TEST_ENABLE_OUT)/src
TEST_ENABLE_PATCH := eco/test_enable.patch
TEST_ENABLE_FROZEN := rtl tb
TEST_ENABLE_DESIGNS := designs/pma_tile_test_enable.json designs/inula_pma_test_enable.json

.PHONY: test_enable-source test_enable-bench test_enable-scan-tb test_enable-bad \
  pma_tile_test_enable-function inula_pma_test_enable-function

test_enable-source: $(TEST_ENABLE_SRC)/applied

$(TEST_ENABLE_OUT)/source.hash: FORCE
	$(call stamp,$@,$(TEST_ENABLE_PATCH) $(shell find $(TEST_ENABLE_FROZEN) -type f | sort),)

$(TEST_ENABLE_SRC)/applied: $(TEST_ENABLE_OUT)/source.hash
	rm -rf $(TEST_ENABLE_SRC)
	mkdir -p $(TEST_ENABLE_SRC)
	cp -r $(TEST_ENABLE_FROZEN) $(TEST_ENABLE_SRC)/
	patch -d $(TEST_ENABLE_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(TEST_ENABLE_PATCH) > $(TEST_ENABLE_OUT)/patch.log
	touch $@

# FUNCTION
# The sign-off's function checks of each level on the patched copy.
pma_tile_test_enable-function inula_pma_test_enable-function: %-function: test_enable-source
	$(SIGNOFF) run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/$*-function

# BENCH BUILD
# test_enable_build FOLDER,TOP,FILES,DEFINES: Verilator with the kit's cell
# and SRAM models, as the scan bench is built.
define test_enable_build
@rm -rf $(1)
@mkdir -p $(1)/logs
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module $(2) +define+FUNCTIONAL $(foreach define,$(4),+define+$(define)) \
  --Mdir $(1)/obj -o bench --build-jobs $(THREADS) \
  $(SCAN_TB_MODELS) $(3) > $(1)/logs/build.log 2>&1 \
  || { tail -30 $(1)/logs/build.log; exit 1; }
endef

# test_enable_run FOLDER,PLUSARGS: one run, its log named after its plusargs,
# and its last line other than the simulator's own
test_enable_log = $(1)/logs/$$(echo "$(2)" | tr -c 'A-Za-z0-9=,.\n' '_').log
test_enable_run = $(1)/obj/bench $(2) +period_ns=7.52 > $(call test_enable_log,$(1),$(2)) 2>&1; \
  grep -v '^- ' $(call test_enable_log,$(1),$(2)) | tail -n 1

TEST_ENABLE_RTL = $(call design_list,designs/inula_pma_test_enable.json,files)
TEST_ENABLE_TB := $(TEST_ENABLE_SRC)/tb/inula_pma_tb.sv
TEST_ENABLE_RUNS = $(TEST_ENABLE_OUT)/bench/runs.txt

# PROBED BENCH
# Every run of both design files, built with the tile probes and the clock
# gate check that the sign-off leaves out, and the case bench's run of the
# top's configuration. Every run must pass.
test_enable-bench: test_enable-source
	$(call test_enable_build,$(TEST_ENABLE_OUT)/bench,inula_pma_tb,$(TEST_ENABLE_RTL) $(TEST_ENABLE_TB),TILE_PROBES)
	$(PYTHON) -c 'import json, sys; runs = [run for path in sys.argv[1:] for run in json.load(open(path))["bench"]["plusargs"]]; \
	  print("\n".join(dict.fromkeys(runs)))' $(TEST_ENABLE_DESIGNS) > $(TEST_ENABLE_RUNS)
	$(call test_enable_build,$(TEST_ENABLE_OUT)/case_tb,inula_pma_case_tb,$(TEST_ENABLE_RTL) $(TEST_ENABLE_SRC)/tb/inula_pma_case_tb.sv,)
	@failed=0; while read -r args; do \
	  last=$$($(call test_enable_run,$(TEST_ENABLE_OUT)/bench,$$args)); echo "$$args: $$last"; \
	  grep -h '^clock gates:\|^last pass with test_mode\|^test mode:' $(call test_enable_log,$(TEST_ENABLE_OUT)/bench,$$args) | sed 's/^/  /'; \
	  test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	done < $(TEST_ENABLE_RUNS); \
	last=$$($(call test_enable_run,$(TEST_ENABLE_OUT)/case_tb,+test=unwrap_half_turn)); echo "case bench +test=unwrap_half_turn: $$last"; \
	test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	echo "$$(($$(wc -l < $(TEST_ENABLE_RUNS)) + 1 - failed)) passed, $$failed failed"; test $$failed -eq 0

# SCAN ENABLE BENCH
# With scan_en high every gate is still open: both runs of the scan bench
# must pass on the patched copy.
test_enable-scan-tb: test_enable-source
	$(call test_enable_build,$(TEST_ENABLE_OUT)/scan_tb,inula_pma_scan_tb,$(TEST_ENABLE_RTL) $(TEST_ENABLE_SRC)/tb/inula_pma_scan_tb.sv,)
	@for run in $(SCAN_TB_RUNS); do \
	  last=$$($(call scan_tb_run,$(TEST_ENABLE_OUT)/scan_tb,$$run)); echo "patched $$run: $$last"; \
	  test "$$last" = "BENCH PASS"; \
	done

# BAD INPUTS
# The patched bench on release 1.3.1's rtl/, where test_mode opens every
# gate: both runs that raise test_mode must fail on the new checks, the
# words after a write in test mode, the pass of the case with test_mode high
# and the gate check. A copy of the patched RTL whose clock gate passes the
# clock through must fail the gate check on a run without test mode.
TEST_ENABLE_BAD := $(TEST_ENABLE_OUT)/bad
TEST_ENABLE_BAD_RUNS := +test=resets@+verilator+rand+reset+2 +test=saturation,command_limit/resets@+seed=4121092745
TEST_ENABLE_OPEN_RTL := $(TEST_ENABLE_BAD)/open_gate_rtl

test_enable-bad: test_enable-source
	$(call test_enable_build,$(TEST_ENABLE_BAD)/release,inula_pma_tb,$(patsubst $(TEST_ENABLE_SRC)/%,%,$(TEST_ENABLE_RTL)) $(TEST_ENABLE_TB),TILE_PROBES)
	@for run in $(TEST_ENABLE_BAD_RUNS); do \
	  args="$${run/@/ }"; log=$(call test_enable_log,$(TEST_ENABLE_BAD)/release,$$args); \
	  last=$$($(call test_enable_run,$(TEST_ENABLE_BAD)/release,$$args)); echo "release 1.3.1 $$args: $$last"; \
	  test "$$last" = "BENCH FAIL"; \
	  grep '^MISMATCH SETPOINT0 after a write to SETPOINT5 in test mode' $$log; \
	  grep -m 1 'u_gate_check: test enable 1 with test_mode high and scan_en low' $$log; \
	  grep -E '^clock gates: [0-9]+, 0 of them seen closed' $$log; \
	done
	grep -E '^last pass with test_mode high .*, [1-9][0-9]* mismatches$$' \
	  $(call test_enable_log,$(TEST_ENABLE_BAD)/release,+test=resets +verilator+rand+reset+2)
	rm -rf $(TEST_ENABLE_OPEN_RTL)
	mkdir -p $(TEST_ENABLE_OPEN_RTL)
	cp $(TEST_ENABLE_SRC)/rtl/*.sv $(TEST_ENABLE_OPEN_RTL)/
	perl -0pi -e 's/sg13g2_slgcp_1 u_cell \(.*?\);/assign gated_clk = clk;/s' $(TEST_ENABLE_OPEN_RTL)/pma_clock_gate.sv
	test "$$(grep -c 'assign gated_clk = clk;' $(TEST_ENABLE_OPEN_RTL)/pma_clock_gate.sv)" -eq 1
	$(call test_enable_build,$(TEST_ENABLE_BAD)/open_gate,inula_pma_tb,$(patsubst $(TEST_ENABLE_SRC)/rtl/%,$(TEST_ENABLE_OPEN_RTL)/%,$(TEST_ENABLE_RTL)) $(TEST_ENABLE_TB),TILE_PROBES)
	@last=$$($(call test_enable_run,$(TEST_ENABLE_BAD)/open_gate,+test=hold)); echo "open gate +test=hold: $$last"; test "$$last" = "BENCH FAIL"
	grep -m 1 'u_gate_check: gated clock pulsed with enable and test enable low' $(call test_enable_log,$(TEST_ENABLE_BAD)/open_gate,+test=hold)
	grep -E '^run hold: .* mismatches' $(call test_enable_log,$(TEST_ENABLE_BAD)/open_gate,+test=hold)
