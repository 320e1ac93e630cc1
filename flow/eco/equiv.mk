# TEST ENABLE EQUIVALENCE
# Each level's netlists against the patched RTL with scan_en held at 0:
# test_mode 0 is the functional mode and test_mode 1 the capture. The scan
# outputs are off both sides, and the top keeps its own settings (tiles as
# boxes, lockup latches tied, control_rule off).
include tools/equiv_differs.mk

TEST_ENABLE_SOURCE := $(BUILD)/test_enable/src/applied
TEST_ENABLE_FUNC := scan_en: 0, test_mode: 0
TEST_ENABLE_CAPTURE := scan_en: 0, test_mode: 1

.PHONY: test_enable-equiv

# equiv_job LEVEL,NAME,NETLIST,CONSTANTS,FOLDER,TILE_VIEWS,TIED,MADE: the
# rules of one comparison, whose pass file is FOLDER/pass. CONSTANTS names
# the variable that holds them, since they contain commas, and MADE is the
# file that make builds along with the netlist.
define equiv_job
$(2): $(5)/pass

$(5).hash: $(8) $$(call test_enable_libs,$(1),$(6)) $(TEST_ENABLE_SOURCE) FORCE
	$$(call stamp,$$@,$(3) $$($(1)_TEST_ENABLE_RTL) $$(call test_enable_libs,$(1),$(6)) $(EQUIV_FILES),$(EQUIV_VERSION) $(SYNTH_VERSION) $$($(4)) $$($(1)_EQUIV_KEYS) $(7))

$(5)/pass: $(5).hash
	@test -n "$$($(1)_TEST_ENABLE_RTL)" || { echo "designs/$(1)_test_enable.json lists no RTL files"; exit 1; }
	@rm -rf $(5)
	@mkdir -p $(5)/in
	$$(call run_reference,$(1),$(5)/in/ref.v,$$(call test_enable_libs,$(1),$(6)),$$($(1)_BLACKBOXES),$$($(1)_SCAN_OUTPUTS),$$($(1)_TEST_ENABLE_RTL),,$(5)/reference.log)
	$$(call remove_ports,$(3),$(5)/in/net.v,$$($(1)_SCAN_OUTPUTS),$(7))
	cp -r $$($(1)_OUT)/synth/stages $(5)/in/stages
	$$(call run_equivalence,$(5),$(1),$$($(1)_CLOCKS),$$($(4)),$$(realpath $$(call test_enable_libs,$(1),$(6))),$$($(1)_EQUIV_KEYS))
	touch $$@
endef

# The Liberty of the level's cells and macros, with the tile's from the
# views folder given.
test_enable_libs = $(CELL_LIB_SLOW) $(if $(2),$(patsubst $(TILE_VIEWS)/%,$(2)/%,$($(1)_MACRO_LIBS_SLOW)),$($(1)_MACRO_LIBS_SLOW))

define test_enable_rules
$(1)_TEST_ENABLE_OUT := $(BUILD)/$(1)_test_enable
$(1)_TEST_ENABLE_RTL ?= $$(call design_list,designs/$(1)_test_enable.json,files)
$(1)_TEST_ENABLE_TILE_VIEWS := $(if $(filter pma_tile,$($(1)_BLACKBOXES)),$(BUILD)/pma_tile_test_enable/views)

.PHONY: $(1)_test_enable-equiv-synth $(1)_test_enable-equiv-final $(1)_test_enable-equiv-capture $(1)-equiv-capture-bad

# PATCHED SYNTHESIZED NETLIST
# Release 1.3.1's synthesized netlist with the OR gate's test_mode input on
# 0, as the layout changes it. The gate is found by query.
$$($(1)_TEST_ENABLE_OUT)/1_synth_patched.hash: $$($(1)_OUT)/1_synth.v FORCE
	$$(call stamp,$$@,$$($(1)_OUT)/1_synth.v scripts/eco_tie_netlist.py $$(call test_enable_libs,$(1)),)

$$($(1)_TEST_ENABLE_OUT)/1_synth_patched.v: $$($(1)_TEST_ENABLE_OUT)/1_synth_patched.hash
	$(PYTHON) scripts/eco_tie_netlist.py $$($(1)_OUT)/1_synth.v $$@ \
	  $$(foreach lib,$$(call test_enable_libs,$(1)),--liberty $$(lib)) | tee $$($(1)_TEST_ENABLE_OUT)/equiv_tie.txt

$$(eval $$(call equiv_job,$(1),$(1)_test_enable-equiv-synth,$$($(1)_TEST_ENABLE_OUT)/1_synth_patched.v,TEST_ENABLE_FUNC,$$($(1)_TEST_ENABLE_OUT)/equiv_synth_func,,,$$($(1)_TEST_ENABLE_OUT)/1_synth_patched.v))
$$(eval $$(call equiv_job,$(1),$(1)_test_enable-equiv-synth,$$($(1)_TEST_ENABLE_OUT)/1_synth_patched.v,TEST_ENABLE_CAPTURE,$$($(1)_TEST_ENABLE_OUT)/equiv_synth_capture,,,$$($(1)_TEST_ENABLE_OUT)/1_synth_patched.v))

# ECO LAYOUT
$$(eval $$(call equiv_job,$(1),$(1)_test_enable-equiv-final,$$($(1)_TEST_ENABLE_OUT)/6_final.v,TEST_ENABLE_FUNC,$$($(1)_TEST_ENABLE_OUT)/equiv_final,$$($(1)_TEST_ENABLE_TILE_VIEWS),$$($(1)_EQUIV_TIED),$$($(1)_TEST_ENABLE_OUT)/6_final.odb))
$$(eval $$(call equiv_job,$(1),$(1)_test_enable-equiv-capture,$$($(1)_TEST_ENABLE_OUT)/6_final.v,TEST_ENABLE_CAPTURE,$$($(1)_TEST_ENABLE_OUT)/equiv_capture,$$($(1)_TEST_ENABLE_TILE_VIEWS),$$($(1)_EQUIV_TIED),$$($(1)_TEST_ENABLE_OUT)/6_final.odb))

# RELEASE 1.3.1 IN CAPTURE
# Release 1.3.1's final netlist opens every gate in capture, so against the
# patched RTL with test_mode 1 it must be found different. Only the checker's
# verdict of a difference passes; no answer fails as a proof would.
$(1)-equiv-capture-bad: $$($(1)_OUT)/6_final.odb $(TEST_ENABLE_SOURCE)
	@test -n "$$($(1)_TEST_ENABLE_RTL)" || { echo "designs/$(1)_test_enable.json lists no RTL files"; exit 1; }
	@rm -rf $(BUILD)/test_enable/equiv_bad_$(1)
	@mkdir -p $(BUILD)/test_enable/equiv_bad_$(1)/in
	$$(call run_reference,$(1),$(BUILD)/test_enable/equiv_bad_$(1)/in/ref.v,$$(call test_enable_libs,$(1)),$$($(1)_BLACKBOXES),$$($(1)_SCAN_OUTPUTS),$$($(1)_TEST_ENABLE_RTL),,$(BUILD)/test_enable/equiv_bad_$(1)/reference.log)
	$$(call remove_ports,$$($(1)_OUT)/6_final.v,$(BUILD)/test_enable/equiv_bad_$(1)/in/net.v,$$($(1)_SCAN_OUTPUTS),$$($(1)_EQUIV_TIED))
	cp -r $$($(1)_OUT)/synth/stages $(BUILD)/test_enable/equiv_bad_$(1)/in/stages
	$$(call run_difference,$(BUILD)/test_enable/equiv_bad_$(1),$(1),$$($(1)_CLOCKS),$$(TEST_ENABLE_CAPTURE),$$(realpath $$(call test_enable_libs,$(1))),$$($(1)_EQUIV_KEYS))

test_enable-equiv: $(1)_test_enable-equiv-synth $(1)_test_enable-equiv-final $(1)_test_enable-equiv-capture
endef

$(foreach level,pma_tile inula_pma,$(eval $(call test_enable_rules,$(level))))

# SCAN ENABLE AT THE CLOCK GATES
# scan_en alone opens the gates from release 1.4, so both its edges must
# reach every SCE pin after the gate's clock rises (hold) and before it falls
# again, within the shift period less the gate's setup and within the
# library's slew limit, at both corners. The top is timed flat with its
# tiles' netlists and parasitics, so the tiles' gates count there too. The layouts are the
# ECO's unless LEVEL_SCAN_ENABLE_FROM and SCAN_ENABLE_TILE_FROM name others
# (paths without suffix). SCAN_ENABLE_PERIOD replaces the constraints'
# period, and SCAN_ENABLE_TEST_MODE=free lets test_mode go free as well,
# for a layout whose OR gate still reads it.
SCAN_ENABLE_CORNERS := slow fast
SCAN_ENABLE_TILE_FROM ?= $(BUILD)/pma_tile_test_enable/6_final
SCAN_ENABLE_TEST_MODE ?= 1
SCAN_ENABLE_PERIOD ?=
SCAN_ENABLE_BAD_PERIOD := 10.0
pma_tile_SCAN_ENABLE_GATES := 52
inula_pma_SCAN_ENABLE_GATES := 283

# scan_enable_env LEVEL,CORNER,FROM,PERIOD
scan_enable_env = CHECK_LEVEL=$(1) CHECK_THREADS=$(THREADS) CHECK_CORNER=$(2) CHECK_CAP_SCALE=1.0 \
  CHECK_LIBERTY="$(call check_liberty,$(1),$(2))" CHECK_SDC=$($(1)_SDC) \
  CHECK_NETLISTS="$(3).v $(foreach block,$($(1)_BLACKBOXES),$(SCAN_ENABLE_TILE_FROM).v)" CHECK_SPEF=$(3)_$(2).spef \
  CHECK_BLOCKS="$(foreach block,$($(1)_BLACKBOXES),$(block) $(SCAN_ENABLE_TILE_FROM)_$(2).spef)" \
  CHECK_TEST_MODE=$(SCAN_ENABLE_TEST_MODE) $(if $(4),CHECK_PERIOD=$(4))

scan_enable_files = $(3).v $(foreach corner,$(2),$(3)_$(corner).spef) $($(1)_SDC) \
  $(foreach block,$($(1)_BLACKBOXES),$(SCAN_ENABLE_TILE_FROM).v $(foreach corner,$(2),$(SCAN_ENABLE_TILE_FROM)_$(corner).spef))

# scan_enable_tables LEVEL,CORNERS,FROM,FOLDER,PERIOD: a table a corner.
define scan_enable_tables
$(call require_files,$(call scan_enable_files,$(1),$(2),$(3)))
@rm -rf $(4)
@mkdir -p $(4)
$(foreach corner,$(2),env $(call scan_enable_env,$(1),$(corner),$(3),$(5)) CHECK_SCRATCH=$(4)/spef_$(corner) \
  CHECK_SCAN_ENABLE_TABLE=$(4)/$(corner).tsv $(call run_sta,scripts/scan_enable_report.tcl,$(4)/$(corner).log) &&) true
endef

# scan_enable_summary LEVEL,CORNERS,FOLDER,REPORT: the report on the tables,
# which fails on any miss.
scan_enable_summary = env CHECK_SCAN_ENABLE_SESSION=summary CHECK_GATES=$($(1)_SCAN_ENABLE_GATES) \
  CHECK_SCAN_ENABLE_TABLES="$(foreach corner,$(2),$(corner) $(3)/$(corner).tsv)" CHECK_REPORT=$(4) \
  $(STA) -no_init -no_splash -exit scripts/scan_enable_report.tcl > $(3)/summary.log 2>&1

define scan_enable_rules
$(1)_SCAN_ENABLE_FROM ?= $(BUILD)/$(1)_test_enable/6_final
$(1)_SCAN_ENABLE_REPORT ?= $(BUILD)/$(1)_test_enable/reports/scan_enable.txt

.PHONY: $(1)_test_enable-scan-enable $(1)_test_enable-scan-enable-bad

$(1)_test_enable-scan-enable:
	$$(call scan_enable_tables,$(1),$(SCAN_ENABLE_CORNERS),$$($(1)_SCAN_ENABLE_FROM),$(BUILD)/test_enable/scan_enable_$(1),$(SCAN_ENABLE_PERIOD))
	@mkdir -p $$(dir $$($(1)_SCAN_ENABLE_REPORT))
	$$(call scan_enable_summary,$(1),$(SCAN_ENABLE_CORNERS),$(BUILD)/test_enable/scan_enable_$(1),$$($(1)_SCAN_ENABLE_REPORT)) \
	  || { tail -n 30 $$($(1)_SCAN_ENABLE_REPORT) $(BUILD)/test_enable/scan_enable_$(1)/summary.log; exit 1; }
	tail -n 8 $$($(1)_SCAN_ENABLE_REPORT)

# At the slow corner a shift period of 10 ns, which the port's input delay
# alone fills, must make every gate late.
$(1)_test_enable-scan-enable-bad:
	$$(call scan_enable_tables,$(1),slow,$$($(1)_SCAN_ENABLE_FROM),$(BUILD)/test_enable/scan_enable_bad_$(1),$(SCAN_ENABLE_BAD_PERIOD))
	! $$(call scan_enable_summary,$(1),slow,$(BUILD)/test_enable/scan_enable_bad_$(1),$(BUILD)/test_enable/scan_enable_bad_$(1)/scan_enable.txt)
	test "$$$$(tail -n 1 $(BUILD)/test_enable/scan_enable_bad_$(1)/scan_enable.txt)" = "$$$$(printf 'verdict\tmiss')"
	grep -P '^figure\tslow late pins\t$$($(1)_SCAN_ENABLE_GATES)$$$$' $(BUILD)/test_enable/scan_enable_bad_$(1)/scan_enable.txt
	grep -m 3 -P '^miss\t.*: arrival ' $(BUILD)/test_enable/scan_enable_bad_$(1)/scan_enable.txt
endef

$(foreach level,pma_tile inula_pma,$(eval $(call scan_enable_rules,$(level))))
