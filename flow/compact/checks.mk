# CONTROL TREE ON A BAD LAYOUT
$(eval $(call trees_bad_rules,inula_pma_compact))

# CLOCK-GATE TEST ENABLE
# The top's capture and scan_en report read the compact tiles.
inula_pma_compact_SCAN_ENABLE_TILE_FROM := $(BUILD)/pma_tile_compact/6_final

$(eval $(call capture_rules,pma_tile_compact,))
$(eval $(call capture_rules,inula_pma_compact,$(BUILD)/pma_tile_compact/6_final.v))
$(foreach level,$(COMPACT_LEVELS),$(eval $(call scan_enable_rules,$(level))))

# ANTENNAS ACROSS THE TILE EDGE
COMPACT_ANTENNA_OUT := $(CHECKS_OUT)/inula_pma_compact/antenna
COMPACT_ANTENNA_TILE_DEF := $(BUILD)/pma_tile_compact/6_final.def

$(eval $(call antenna_rules,inula_pma_compact,$(BUILD)/inula_pma_compact/6_final,$(COMPACT_ANTENNA_TILE_DEF),$(COMPACT_ANTENNA_OUT),$(inula_pma_compact_MACRO_LEFS)))
inula_pma_compact-antenna inula_pma_compact-antenna-bad: | $(COMPACT_ANTENNA_OUT)

$(COMPACT_ANTENNA_OUT):
	mkdir -p $@

# HAND-OFF
# The mission's hand-off rules pack the compact layouts into a folder of
# their own, under the modules' names and at the 133 MHz grade alone. The
# view check and the control-tree report then read that folder, and write
# their reports below build/checks/compact.
COMPACT_HANDOFF_SETTINGS := HANDOFF_DIR=$(BUILD)/handoff_compact HANDOFF_GRADES=133 HANDOFF_LAYOUT_GRADE=133 \
  pma_tile_HANDOFF_FROM=$(BUILD)/pma_tile_compact inula_pma_HANDOFF_FROM=$(BUILD)/inula_pma_compact \
  LAYOUT_CHECKS_OUT=$(CHECKS_OUT)/compact

.PHONY: compact-handoff compact-handoff-check compact-handoff-check-bad compact-control-trees

compact-handoff:
	$(MAKE) $(COMPACT_HANDOFF_SETTINGS) handoff

compact-handoff-check:
	$(MAKE) $(COMPACT_HANDOFF_SETTINGS) handoff-check

compact-handoff-check-bad:
	$(MAKE) $(COMPACT_HANDOFF_SETTINGS) handoff-check-bad

compact-control-trees:
	$(MAKE) $(COMPACT_HANDOFF_SETTINGS) control-trees

# PINS AGAINST RELEASE 1.5
# Each compact abstract must keep release 1.5's pins on the same sides, on
# the same layers and in the same order along each side, while its outline
# and the pins' positions differ by design. Release 1.5's abstracts equal
# release 1.4's tables.
define compact_pin_rules
.PHONY: $(1)-pin-compare $(1)-pin-compare-bad
$(1)-pin-compare: $(BUILD)/$(1)/views/done
	@mkdir -p $(ABSTRACT_OUT)
	$(PYTHON) scripts/lef_table.py pins flow/common/abstract_1_4/$$($(1)_MODULE).tsv $(BUILD)/$(1)/views/$$($(1)_MODULE).lef \
	  --report $(ABSTRACT_OUT)/$(1)_pins.txt

# A copy with two neighbouring pins of the north side exchanged must fail,
# naming both pins.
$(1)-pin-compare-bad: $(BUILD)/$(1)/views/done
	@mkdir -p $(ABSTRACT_OUT)/bad
	$(PYTHON) scripts/lef_table.py swap $(BUILD)/$(1)/views/$$($(1)_MODULE).lef --side north \
	  --out $(ABSTRACT_OUT)/bad/$(1)_swapped.lef --names $(ABSTRACT_OUT)/bad/$(1)_swapped.txt
	test "$$$$(wc -l < $(ABSTRACT_OUT)/bad/$(1)_swapped.txt)" = 2
	! $(PYTHON) scripts/lef_table.py pins flow/common/abstract_1_4/$$($(1)_MODULE).tsv $(ABSTRACT_OUT)/bad/$(1)_swapped.lef \
	  --report $(ABSTRACT_OUT)/bad/$(1)_pins.txt
	while read -r pin; do \
	  grep -P '^miss\torder\tnorth side, ' $(ABSTRACT_OUT)/bad/$(1)_pins.txt | grep -F ": $$$$pin in the table"; \
	done < $(ABSTRACT_OUT)/bad/$(1)_swapped.txt
endef
$(foreach level,$(COMPACT_LEVELS),$(eval $(call compact_pin_rules,$(level))))

# ALL COMPACT LEVELS
.PHONY: compact-checks compact-checks-bad compact-layout-checks compact-gate-checks compact-gate-checks-bad
.PHONY: compact-power-views compact-power-table compact-floorplan-final compact-pin-compare
compact-checks: $(foreach level,$(COMPACT_LEVELS),$(level)-scan $(level)-reset)
compact-layout-checks: $(foreach level,$(COMPACT_LEVELS),$(level)-layout-checks)
compact-gate-checks: $(foreach level,$(COMPACT_LEVELS),$(level)-capture $(level)-scan-enable)
compact-gate-checks-bad: $(foreach level,$(COMPACT_LEVELS),$(level)-capture-bad $(level)-scan-enable-bad)
compact-power-views: $(foreach level,$(COMPACT_LEVELS),$(level)-power-views)
compact-power-table: $(foreach level,$(COMPACT_LEVELS),$(level)-power-table)
compact-floorplan-final: $(foreach level,$(COMPACT_LEVELS),$(level)-floorplan-final)
compact-pin-compare: $(foreach level,$(COMPACT_LEVELS),$(level)-pin-compare)
compact-checks-bad: $(foreach level,$(COMPACT_LEVELS),$(level)-scan-bad $(level)-reset-bad $(level)-layout-checks-bad \
  $(level)-ports-bad $(level)-pin-compare-bad) compact-handoff-check-bad inula_pma_compact-trees-bad inula_pma_compact-antenna-bad
