# TEST ENABLE ECO CHECKS
# The ECO's layouts get the levels' own checks, power views and, at the top,
# the stricter antenna deck, from the same rules as the levels. Their
# settings are the level's, with the patched design and, at the top, the
# changed tile in place of release 1.3.1's.
TEST_ENABLE_COPIED := SDC BLACKBOXES CLOCKS SCAN_OUTPUTS EQUIV_CONSTANTS EQUIV_KEYS EQUIV_TIED \
  CONTROL_OUTPUTS RESET_DRIVE RESET_RELEASE RESET_AHB RESET_READS RESET_BREAK RESET_SHOWS \
  INSERTION_MAX SKEW_MAX BLOCK_SHARE_MAX BLOCK_PIN_MAX BLOCK_PIN_CORNERS PORT_GROUPS TM2_EMPTY
TEST_ENABLE_ECOS := $(addsuffix _test_enable,$(TEST_ENABLE_LEVELS))

$(foreach level,$(TEST_ENABLE_LEVELS),$(foreach name,$(TEST_ENABLE_COPIED),\
  $(eval $(level)_test_enable_$(name) := $($(level)_$(name)))))

define test_enable_settings
$(1)_test_enable_MODULE := $(1)
$(1)_test_enable_DESIGN := designs/$(1)_test_enable.json
$(1)_test_enable_RTL = $$(call design_list,$$($(1)_test_enable_DESIGN),files)
$(1)_test_enable_INCLUDES :=
$(1)_test_enable_pma_tile_FROM := pma_tile_test_enable
endef
$(foreach level,$(TEST_ENABLE_LEVELS),$(eval $(call test_enable_settings,$(level))))

$(foreach eco,$(TEST_ENABLE_ECOS),$(eval $(call check_rules,$(eco))))
$(foreach eco,$(TEST_ENABLE_ECOS),$(eval $(call layout_check_rules,$(eco))))
$(foreach eco,$(TEST_ENABLE_ECOS),$(eval $(call power_level,$(eco))))
$(foreach eco,$(TEST_ENABLE_ECOS),$(foreach kind,$(POWER_KINDS),$(eval $(call power_rules,$(eco),$(kind)))))

# The RTL check and the workload's activity read the patched sources.
$(foreach eco,$(TEST_ENABLE_ECOS),$(eval $(eco)-reset-rtl: test_enable-source))
$(foreach eco,$(TEST_ENABLE_ECOS),$(foreach kind,$(POWER_KINDS),\
  $(eval $($(eco)_$(kind)_DIR)/signoff/activity/activity.tcl: $(BUILD)/test_enable/src/applied)))

# ANTENNAS
# The stricter deck on the top's GDS, with the changed tile's DEF.
TEST_ENABLE_ANTENNA_OUT := $(CHECKS_OUT)/inula_pma_test_enable/antenna
TEST_ENABLE_ANTENNA_FILES := $(BUILD)/inula_pma_test_enable/6_final.gds $(BUILD)/inula_pma_test_enable/6_final.def \
  $(BUILD)/pma_tile_test_enable/6_final.def

.PHONY: inula_pma_test_enable-antenna
inula_pma_test_enable-antenna: $(ANTENNA_DECK)
	$(call need_files,$(TEST_ENABLE_ANTENNA_FILES))
	@mkdir -p $(TEST_ENABLE_ANTENNA_OUT)
	$(call run_antenna,$(BUILD)/inula_pma_test_enable/6_final.gds,$(BUILD)/inula_pma_test_enable/6_final.def,$(TEST_ENABLE_ANTENNA_OUT),$(BUILD)/pma_tile_test_enable/6_final.def,$(inula_pma_test_enable_MACRO_LEFS))

# SIGN-OFF
# The tile's verdict goes first, since the top's level check reads it.
.PHONY: $(addsuffix -signoff,$(TEST_ENABLE_ECOS)) test-enable-signoff test-enable-checks

$(foreach eco,$(TEST_ENABLE_ECOS),$(eval $(eco)-signoff: $(BUILD)/$(eco)/6_final.gds $(BUILD)/$(eco)/1_synth_patched.v \
  $(BUILD)/test_enable/src/applied ; $(SIGNOFF) run signoff/$(eco).toml))

inula_pma_test_enable-signoff: pma_tile_test_enable-signoff

test-enable-checks: $(foreach eco,$(TEST_ENABLE_ECOS),$(eco)-scan $(eco)-reset $(eco)-layout-checks) \
  inula_pma_test_enable-antenna

# The layouts and views come first, so that no check reads one halfway.
test-enable-signoff:
	$(MAKE) $(foreach eco,$(TEST_ENABLE_ECOS),$(eco)-final $(eco)-views)
	$(MAKE) -j2 inula_pma_test_enable-signoff test-enable-checks

# VIEWS AGAINST RELEASE 1.3.1
# Each changed level's LEF must equal release 1.3.1's, and its Liberty views
# may differ only in the arcs of the pins named here: the tile's test_mode,
# which now reaches no clock gate. The top's test_mode keeps its arcs
# through the reset bypass and the toggles' reset mux.
TEST_ENABLE_CHANGED_pma_tile := test_mode
TEST_ENABLE_CHANGED_inula_pma :=

define test_enable_views_rules
.PHONY: $(1)_test_enable-views-compare $(1)_test_enable-views-compare-bad
$(1)_test_enable-views-compare: $(BUILD)/$(1)_test_enable/views/done $(BUILD)/$(1)/views/done
	@mkdir -p $(CHECKS_OUT)/$(1)_test_enable
	$(PYTHON) scripts/compare_views.py --lef $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)_test_enable/views/$(1).lef \
	  $$(foreach corner,$(VIEW_CORNERS),--liberty $(BUILD)/$(1)/views/$(1)_$$(corner).lib $(BUILD)/$(1)_test_enable/views/$(1)_$$(corner).lib) \
	  --changed $(TEST_ENABLE_CHANGED_$(1)) --report $(CHECKS_OUT)/$(1)_test_enable/views_compare.txt

# Release 1.3.1's views against themselves must miss the named pins.
$(1)_test_enable-views-compare-bad: $(BUILD)/$(1)/views/done
	@test -n "$(TEST_ENABLE_CHANGED_$(1))" || { echo "$(1) names no changed pin"; exit 1; }
	@mkdir -p $(CHECKS_OUT)/$(1)_test_enable/bad
	! $(PYTHON) scripts/compare_views.py --lef $(BUILD)/$(1)/views/$(1).lef $(BUILD)/$(1)/views/$(1).lef \
	  --liberty $(BUILD)/$(1)/views/$(1)_slow.lib $(BUILD)/$(1)/views/$(1)_slow.lib \
	  --changed $(TEST_ENABLE_CHANGED_$(1)) --report $(CHECKS_OUT)/$(1)_test_enable/bad/views_compare.txt > /dev/null
	grep -qP '^miss\tarcs\t.*: $(firstword $(TEST_ENABLE_CHANGED_$(1))) keeps the arcs' $(CHECKS_OUT)/$(1)_test_enable/bad/views_compare.txt

# TIE BRANCH COUPLING
# The tie-low net that took the OR gate's pin, from the extracted layout.
.PHONY: $(1)_test_enable-coupling
$(1)_test_enable-coupling: $(BUILD)/$(1)_test_enable/6_final.odb
	@mkdir -p $(CHECKS_OUT)/$(1)_test_enable
	net=$$$$(awk -F'\t' '$$$$1 == "tie_net" { print $$$$2 }' $(BUILD)/$(1)_test_enable/reports/6_final_eco.txt); \
	  test -n "$$$$net" && $(PYTHON) scripts/net_coupling.py --spef $(BUILD)/$(1)_test_enable/6_final.spef --net $$$$net \
	  > $(CHECKS_OUT)/$(1)_test_enable/tie_coupling.txt
	cat $(CHECKS_OUT)/$(1)_test_enable/tie_coupling.txt
endef
$(foreach level,$(TEST_ENABLE_LEVELS),$(eval $(call test_enable_views_rules,$(level))))

test-enable-checks: $(foreach eco,$(TEST_ENABLE_ECOS),$(eco)-views-compare $(eco)-coupling $(eco)-capture \
  $(eco)-scan-enable) test_enable-equiv

# BAD INPUTS
# Each of release 1.4's own checks fails once where it must.
.PHONY: test-enable-checks-bad
test-enable-checks-bad: test-enable-start-bad pma_tile_test_enable-views-compare-bad \
  $(foreach level,$(TEST_ENABLE_LEVELS),$(level)-capture-bad $(level)-equiv-capture-bad $(level)_test_enable-scan-enable-bad)

# CI
# The patched design's function checks, its benches and their bad inputs,
# which need no layout.
.PHONY: test-enable-ci
test-enable-ci:
	$(MAKE) test_enable-source
	$(MAKE) pma_tile_test_enable-function
	$(MAKE) inula_pma_test_enable-function
	$(MAKE) test_enable-bench test_enable-scan-tb test_enable-bad
