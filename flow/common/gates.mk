# CLOCK-GATE TEST ENABLE
# scan_en alone opens the clock gates. A scan capture (test_mode 1, scan_en
# 0) therefore sees each gate follow its own enable, and scan_en must reach
# every SCE pin within the shift period.
CAPTURE_OUT := $(BUILD)/capture
CAPTURE_PATTERNS ?= 64
GATES_OUT := $(BUILD)/gates

# SCAN CAPTURE
# Each pattern loads the chains, gives one capture clock with test_mode high
# and scan_en low, and unloads them. Every clock gate must load its registers
# where its enable is 1 and hold them where it is 0. Enables that the random
# patterns miss get patterns solved from the netlist's logic.

# capture_run LEVEL,NETLIST,BLOCKS,FOLDER
define capture_run
@rm -rf $(4)
$(PYTHON) scripts/scan_capture.py prepare --design $($(1)_DESIGN) --netlist $(2) --block $(3) \
  --liberty $($(1)_CHECK_LIBS) --patterns $(CAPTURE_PATTERNS) --out $(4)
printf '%s\n' $(CELL_MODELS) $($(1)_SRAM_MODELS) $(2) $(3) $(4)/scan_capture_tb.sv > $(4)/files.f
$(call run_cell_sim,$(4)/files.f,scan_capture_tb,$(CHECK_DEFINES),$(4)/sim.log)
endef

# sce_on_test_mode IN,OUT: a copy of a netlist with every clock gate's SCE
# pin on the test_mode port, as release 1.3.1 had them in capture
sce_on_test_mode = $(PYTHON) -c 'import re, sys; text, count = re.subn(r"(sg13g2_slgcp_1\s+\S+\s*\([^;]*?)\.SCE\(\s*(?:\\\S+\s|[^()\s]+)\s*\)", r"\1.SCE(test_mode)", open(sys.argv[1]).read()); \
  assert count > 0, "no clock gate"; open(sys.argv[2], "w").write(text); print(sys.argv[2] + ":", count, "clock gates with SCE on test_mode")' $(1) $(2)

define capture_rules
.PHONY: $(1)-capture $(1)-capture-bad

$(1)-capture:
	$$(call need_files,$(BUILD)/$(1)/6_final.v $(2))
	$$(call capture_run,$(1),$(BUILD)/$(1)/6_final.v,$(2),$(CAPTURE_OUT)/$(1))
	$(PYTHON) scripts/scan_capture.py judge --out $(CAPTURE_OUT)/$(1)

# With every gate open in capture, every gate must load with enable 0 and
# none may count as observed.
$(1)-capture-bad:
	$$(call need_files,$(BUILD)/$(1)/6_final.v $(2))
	@rm -rf $(CAPTURE_OUT)/$(1)-bad-netlists
	@mkdir -p $(CAPTURE_OUT)/$(1)-bad-netlists
	$$(call sce_on_test_mode,$(BUILD)/$(1)/6_final.v,$(CAPTURE_OUT)/$(1)-bad-netlists/$(1).v)
	$$(foreach block,$(2),$$(call sce_on_test_mode,$$(block),$(CAPTURE_OUT)/$(1)-bad-netlists/block_$$(notdir $$(block))) &&) true
	$$(call capture_run,$(1),$(CAPTURE_OUT)/$(1)-bad-netlists/$(1).v,$$(foreach block,$(2),$(CAPTURE_OUT)/$(1)-bad-netlists/block_$$(notdir $$(block))),$(CAPTURE_OUT)/$(1)-bad)
	! $(PYTHON) scripts/scan_capture.py judge --out $(CAPTURE_OUT)/$(1)-bad > $(CAPTURE_OUT)/$(1)-bad/judge.log
	grep -qP '^fault: \S+ loads with enable 0 ' $(CAPTURE_OUT)/$(1)-bad/report.txt
	grep -P '^scan capture $$($(1)_MODULE): (\d+) gates, 0 observed, \1 loading with enable 0, ' $(CAPTURE_OUT)/$(1)-bad/report.txt
endef
$(eval $(call capture_rules,pma_tile,))
$(eval $(call capture_rules,inula_pma,$(BUILD)/pma_tile/6_final.v))

# SCAN ENABLE AT THE CLOCK GATES
# Both edges of scan_en must reach every SCE pin after the gate's clock rises
# (hold) and before it falls again, within the shift period less the gate's
# setup and within the library's slew limit, at both corners. The top is
# timed flat with its tiles' netlists and parasitics, so the tiles' gates
# count there too. SCAN_ENABLE_PERIOD replaces the constraints' shift period.
# The tile's layout is SCAN_ENABLE_TILE_FROM, or LEVEL_SCAN_ENABLE_TILE_FROM
# for a top around other tiles.
SCAN_ENABLE_CORNERS := slow fast
SCAN_ENABLE_TILE_FROM ?= $(BUILD)/pma_tile/6_final
scan_enable_tile = $(or $($(1)_SCAN_ENABLE_TILE_FROM),$(SCAN_ENABLE_TILE_FROM))
SCAN_ENABLE_PERIOD ?=
SCAN_ENABLE_BAD_PERIOD := 10.0
pma_tile_SCAN_ENABLE_GATES := 52
inula_pma_SCAN_ENABLE_GATES := 283

# scan_enable_env LEVEL,CORNER,FROM,PERIOD
scan_enable_env = CHECK_LEVEL=$($(1)_MODULE) CHECK_THREADS=$(THREADS) CHECK_CORNER=$(2) CHECK_CAP_SCALE=1.0 \
  CHECK_LIBERTY="$(call check_liberty,$(1),$(2))" CHECK_SDC=$($(1)_SDC) \
  CHECK_NETLISTS="$(3).v $(foreach block,$($(1)_BLACKBOXES),$(call scan_enable_tile,$(1)).v)" CHECK_SPEF=$(3)_$(2).spef \
  CHECK_BLOCKS="$(foreach block,$($(1)_BLACKBOXES),$(block) $(call scan_enable_tile,$(1))_$(2).spef)" \
  CHECK_TEST_MODE=1 $(if $(4),CHECK_PERIOD=$(4))

scan_enable_files = $(3).v $(foreach corner,$(2),$(3)_$(corner).spef) $($(1)_SDC) \
  $(foreach block,$($(1)_BLACKBOXES),$(call scan_enable_tile,$(1)).v $(foreach corner,$(2),$(call scan_enable_tile,$(1))_$(corner).spef))

# scan_enable_tables LEVEL,CORNERS,FROM,FOLDER,PERIOD: a table a corner
define scan_enable_tables
$(call require_files,$(call scan_enable_files,$(1),$(2),$(3)))
@rm -rf $(4)
@mkdir -p $(4)
$(foreach corner,$(2),env $(call scan_enable_env,$(1),$(corner),$(3),$(5)) CHECK_SCRATCH=$(4)/spef_$(corner) \
  CHECK_SCAN_ENABLE_TABLE=$(4)/$(corner).tsv $(call run_sta,scripts/scan_enable_report.tcl,$(4)/$(corner).log) &&) true
endef

# scan_enable_summary LEVEL,CORNERS,FOLDER,REPORT: the report on the
# tables, which fails on any miss
scan_enable_summary = env CHECK_SCAN_ENABLE_SESSION=summary CHECK_GATES=$($(1)_SCAN_ENABLE_GATES) \
  CHECK_SCAN_ENABLE_TABLES="$(foreach corner,$(2),$(corner) $(3)/$(corner).tsv)" CHECK_REPORT=$(4) \
  $(STA) -no_init -no_splash -exit scripts/scan_enable_report.tcl > $(3)/summary.log 2>&1

define scan_enable_rules
$(1)_SCAN_ENABLE_FROM ?= $(BUILD)/$(1)/6_final
$(1)_SCAN_ENABLE_REPORT ?= $(GATES_OUT)/$(1)/scan_enable.txt

.PHONY: $(1)-scan-enable $(1)-scan-enable-bad

$(1)-scan-enable:
	$$(call scan_enable_tables,$(1),$(SCAN_ENABLE_CORNERS),$$($(1)_SCAN_ENABLE_FROM),$(GATES_OUT)/$(1)/scan_enable,$(SCAN_ENABLE_PERIOD))
	$$(call scan_enable_summary,$(1),$(SCAN_ENABLE_CORNERS),$(GATES_OUT)/$(1)/scan_enable,$$($(1)_SCAN_ENABLE_REPORT)) \
	  || { tail -n 30 $$($(1)_SCAN_ENABLE_REPORT) $(GATES_OUT)/$(1)/scan_enable/summary.log; exit 1; }
	tail -n 8 $$($(1)_SCAN_ENABLE_REPORT)

# At the slow corner a shift period of 10 ns, which the port's input delay
# alone fills, must make every gate late.
$(1)-scan-enable-bad:
	$$(call scan_enable_tables,$(1),slow,$$($(1)_SCAN_ENABLE_FROM),$(GATES_OUT)/$(1)/scan_enable_bad,$(SCAN_ENABLE_BAD_PERIOD))
	! $$(call scan_enable_summary,$(1),slow,$(GATES_OUT)/$(1)/scan_enable_bad,$(GATES_OUT)/$(1)/scan_enable_bad/scan_enable.txt)
	test "$$$$(tail -n 1 $(GATES_OUT)/$(1)/scan_enable_bad/scan_enable.txt)" = "$$$$(printf 'verdict\tmiss')"
	grep -P '^figure\tslow late pins\t$$($(1)_SCAN_ENABLE_GATES)$$$$' $(GATES_OUT)/$(1)/scan_enable_bad/scan_enable.txt
	grep -m 3 -P '^miss\t.*: arrival ' $(GATES_OUT)/$(1)/scan_enable_bad/scan_enable.txt
endef
$(foreach level,pma_tile inula_pma,$(eval $(call scan_enable_rules,$(level))))

# PROBED BENCH
# Every run of the top's design file, built with the tile probes and the
# clock-gate check that the sign-off leaves out, and the case bench's run of
# the half-turn unwrap. Every run must pass, and each gate must be seen
# closed while test_mode is high.

# gate_bench_build FOLDER,TOP,FILES,DEFINES: Verilator with the kit's cell
# and SRAM models, as the scan bench is built
define gate_bench_build
@rm -rf $(1)
@mkdir -p $(1)/logs
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module $(2) +define+FUNCTIONAL $(foreach define,$(4),+define+$(define)) \
  --Mdir $(1)/obj -o bench --build-jobs $(THREADS) \
  $(SCAN_TB_MODELS) $(3) > $(1)/logs/build.log 2>&1 \
  || { tail -30 $(1)/logs/build.log; exit 1; }
endef

# gate_bench_run FOLDER,PLUSARGS: one run, its log named after its plusargs,
# and its last line other than the simulator's own
gate_bench_log = $(1)/logs/$$(echo "$(2)" | tr -c 'A-Za-z0-9=,.\n' '_').log
gate_bench_run = $(1)/obj/bench $(2) +period_ns=$(GATE_BENCH_PERIOD) > $(call gate_bench_log,$(1),$(2)) 2>&1; \
  grep -v '^- ' $(call gate_bench_log,$(1),$(2)) | tail -n 1

GATE_BENCH_PERIOD = $(call design_clock,designs/inula_pma.json,period_ns)
GATE_BENCH_RTL := $(call design_list,designs/inula_pma.json,files)
GATE_BENCH_RUNS = $(GATES_OUT)/bench/runs.txt

.PHONY: gate-bench gate-bench-bad

gate-bench:
	$(call gate_bench_build,$(GATES_OUT)/bench,inula_pma_tb,$(GATE_BENCH_RTL) tb/inula_pma_tb.sv,TILE_PROBES)
	$(PYTHON) -c 'import json, sys; runs = [run for path in sys.argv[1:] for run in json.load(open(path))["bench"]["plusargs"]]; \
	  print("\n".join(dict.fromkeys(runs)))' designs/pma_tile.json designs/inula_pma.json > $(GATE_BENCH_RUNS)
	$(call gate_bench_build,$(GATES_OUT)/case_tb,inula_pma_case_tb,$(GATE_BENCH_RTL) tb/inula_pma_case_tb.sv,)
	@failed=0; while read -r args; do \
	  last=$$($(call gate_bench_run,$(GATES_OUT)/bench,$$args)); echo "$$args: $$last"; \
	  grep -h '^clock gates:\|^last pass with test_mode\|^test mode:' $(call gate_bench_log,$(GATES_OUT)/bench,$$args) | sed 's/^/  /'; \
	  test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	done < $(GATE_BENCH_RUNS); \
	last=$$($(call gate_bench_run,$(GATES_OUT)/case_tb,+test=unwrap_half_turn)); echo "case bench +test=unwrap_half_turn: $$last"; \
	test "$$last" = "BENCH PASS" || failed=$$((failed + 1)); \
	echo "$$(($$(wc -l < $(GATE_BENCH_RUNS)) + 1 - failed)) passed, $$failed failed"; test $$failed -eq 0

# BAD INPUTS
# A copy of rtl/ with release 1.3.1's test enable (scan_en | test_mode)
# opens every gate in test mode: both runs that raise test_mode must fail on
# the words after a write in test mode, on the pass with test_mode high and
# on the gate check. A copy whose clock gate passes the clock through must
# fail the gate check on a run without test mode.
GATE_BENCH_BAD := $(GATES_OUT)/bad
GATE_BENCH_BAD_RUNS := +test=resets@+verilator+rand+reset+2 +test=saturation,command_limit/resets@+seed=4121092745
GATE_BENCH_OR_RTL := $(GATE_BENCH_BAD)/or_rtl
GATE_BENCH_OPEN_RTL := $(GATE_BENCH_BAD)/open_gate_rtl

gate-bench-bad:
	rm -rf $(GATE_BENCH_OR_RTL) $(GATE_BENCH_OPEN_RTL)
	mkdir -p $(GATE_BENCH_OR_RTL) $(GATE_BENCH_OPEN_RTL)
	cp rtl/*.sv $(GATE_BENCH_OR_RTL)/
	sed -i 's/assign test_enable = scan_en;/assign test_enable = scan_en | test_mode;/' $(GATE_BENCH_OR_RTL)/pma_tile.sv $(GATE_BENCH_OR_RTL)/inula_pma.sv
	test "$$(cat $(GATE_BENCH_OR_RTL)/pma_tile.sv $(GATE_BENCH_OR_RTL)/inula_pma.sv | grep -c 'assign test_enable = scan_en | test_mode;')" -eq 2
	$(call gate_bench_build,$(GATE_BENCH_BAD)/or,inula_pma_tb,$(patsubst rtl/%,$(GATE_BENCH_OR_RTL)/%,$(GATE_BENCH_RTL)) tb/inula_pma_tb.sv,TILE_PROBES)
	@for run in $(GATE_BENCH_BAD_RUNS); do \
	  args="$${run/@/ }"; log=$(call gate_bench_log,$(GATE_BENCH_BAD)/or,$$args); \
	  last=$$($(call gate_bench_run,$(GATE_BENCH_BAD)/or,$$args)); echo "scan_en | test_mode $$args: $$last"; \
	  test "$$last" = "BENCH FAIL"; \
	  grep '^MISMATCH SETPOINT0 after a write to SETPOINT5 in test mode' $$log; \
	  grep -m 1 'u_gate_check: test enable 1 with test_mode high and scan_en low' $$log; \
	  grep -E '^clock gates: [0-9]+, 0 of them seen closed' $$log; \
	done
	grep -E '^last pass with test_mode high .*, [1-9][0-9]* mismatches$$' \
	  $(call gate_bench_log,$(GATE_BENCH_BAD)/or,+test=resets +verilator+rand+reset+2)
	cp rtl/*.sv $(GATE_BENCH_OPEN_RTL)/
	perl -0pi -e 's/sg13g2_slgcp_1 u_cell \(.*?\);/assign gated_clk = clk;/s' $(GATE_BENCH_OPEN_RTL)/pma_clock_gate.sv
	test "$$(grep -c 'assign gated_clk = clk;' $(GATE_BENCH_OPEN_RTL)/pma_clock_gate.sv)" -eq 1
	$(call gate_bench_build,$(GATE_BENCH_BAD)/open_gate,inula_pma_tb,$(patsubst rtl/%,$(GATE_BENCH_OPEN_RTL)/%,$(GATE_BENCH_RTL)) tb/inula_pma_tb.sv,TILE_PROBES)
	@last=$$($(call gate_bench_run,$(GATE_BENCH_BAD)/open_gate,+test=hold)); echo "open gate +test=hold: $$last"; test "$$last" = "BENCH FAIL"
	grep -m 1 'u_gate_check: gated clock pulsed with enable and test enable low' $(call gate_bench_log,$(GATE_BENCH_BAD)/open_gate,+test=hold)
	grep -E '^run hold: .* mismatches' $(call gate_bench_log,$(GATE_BENCH_BAD)/open_gate,+test=hold)

# ALL
.PHONY: gate-checks gate-checks-bad
gate-checks: $(foreach level,pma_tile inula_pma,$(level)-capture $(level)-scan-enable)
gate-checks-bad: $(foreach level,pma_tile inula_pma,$(level)-capture-bad $(level)-scan-enable-bad)
