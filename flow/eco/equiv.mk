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
