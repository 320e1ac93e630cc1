# TEST ENABLE ECO
# Release 1.4 moves each level's clock-gate test enable from test_mode to
# scan_en in metal alone, on release 1.3.1's final layouts, which make
# builds as before. The tile goes first, and the top's ECO reads the changed
# tile's views and GDS.
TEST_ENABLE_LEVELS := pma_tile inula_pma
TEST_ENABLE_TILE_VIEWS := $(BUILD)/pma_tile_test_enable/views

# START
# The ECO changes release 1.3.1's handed-over layout, run 030's final DEF of
# each level, whose SHA-256 is committed. A rebuild that differs by one
# shape stops the stage.
TEST_ENABLE_START_SUMS := flow/eco/release_1_3_1.sha256

# start_check DEF,LEVEL
define start_check
test "$$(sha256sum < $(1) | cut -c1-64)" = "$$(grep -P '\t$(2)$$|  $(2)$$' $(TEST_ENABLE_START_SUMS) | cut -c1-64)"
endef

define test_enable_layout
$(1)_test_enable_OUT := $(BUILD)/$(1)_test_enable
$(1)_test_enable_START := $(BUILD)/$(1)/6_final
$(1)_test_enable_MACRO_LEFS := $$(subst $(TILE_VIEWS)/,$(TEST_ENABLE_TILE_VIEWS)/,$$($(1)_MACRO_LEFS))
$(1)_test_enable_MACRO_LIBS_SLOW := $$(subst $(TILE_VIEWS)/,$(TEST_ENABLE_TILE_VIEWS)/,$$($(1)_MACRO_LIBS_SLOW))
$(1)_test_enable_MACRO_LIBS_FAST := $$(subst $(TILE_VIEWS)/,$(TEST_ENABLE_TILE_VIEWS)/,$$($(1)_MACRO_LIBS_FAST))
$(1)_test_enable_MACRO_LIBS_TYP := $$(subst $(TILE_VIEWS)/,$(TEST_ENABLE_TILE_VIEWS)/,$$($(1)_MACRO_LIBS_TYP))
$(1)_test_enable_MACRO_GDS := $$(subst $(BUILD)/pma_tile/6_final.gds,$(BUILD)/pma_tile_test_enable/6_final.gds,$$($(1)_MACRO_GDS))
$(1)_test_enable_FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$$($(1)_test_enable_OUT) FLOW_SDC=$$($(1)_SDC) \
  FLOW_THREADS=$(THREADS) DONT_USE="$(DONT_USE)" MACRO_LEFS="$$($(1)_test_enable_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$$($(1)_test_enable_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$$($(1)_test_enable_MACRO_LIBS_FAST)" \
  MACRO_LIBS_TYP="$$($(1)_test_enable_MACRO_LIBS_TYP)"

.PHONY: $(1)_test_enable-final $(1)_test_enable-views

# METAL CHANGE
$(1)_test_enable-final: $$($(1)_test_enable_OUT)/6_final.gds

$$($(1)_test_enable_OUT)/6_final.hash: $$($(1)_test_enable_START).odb $$($(1)_test_enable_MACRO_LIBS_SLOW) FORCE
	$$(call stamp,$$@,$$($(1)_test_enable_START).def $(TEST_ENABLE_START_SUMS) flow/eco/test_enable.tcl $$($(1)_FLOW_TCL) $$($(1)_SDC) $$($(1)_test_enable_MACRO_LIBS_SLOW) $$($(1)_test_enable_MACRO_LIBS_FAST),$(PNR_VERSION) $(THREADS) $(DONT_USE))

$$($(1)_test_enable_OUT)/6_final.odb: $$($(1)_test_enable_OUT)/6_final.hash
	@mkdir -p $$($(1)_test_enable_OUT)/logs
	$$(call start_check,$$($(1)_test_enable_START).def,$(1)) || { echo "$$($(1)_test_enable_START).def is not release 1.3.1's"; exit 1; }
	env $$($(1)_test_enable_FLOW_ENV) ECO_LEVEL=$(1) ECO_START=$$($(1)_test_enable_START).odb \
	  $$(call run_layout,flow/eco/test_enable.tcl,$$($(1)_test_enable_OUT)/logs/6_final.log)

$$($(1)_test_enable_OUT)/6_final.gds: $$($(1)_test_enable_OUT)/6_final.odb flow/common/merge_gds.py
	$(KLAYOUT) -b -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $$($(1)_test_enable_MACRO_LEFS)" \
	  -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$($(1)_test_enable_MACRO_GDS)" \
	  -rd design=$$($(1)_test_enable_OUT)/6_final.def -rd out=$$@ > $$($(1)_test_enable_OUT)/logs/6_final_gds.log 2>&1

# VIEWS
# The level's own view script on the changed layout, a corner a session.
$(1)_test_enable-views: $$($(1)_test_enable_OUT)/views/done

$$($(1)_test_enable_OUT)/views.hash: $$($(1)_test_enable_OUT)/6_final.odb FORCE
	$$(call stamp,$$@,$$($(1)_test_enable_OUT)/6_final.def $$($(1)_FLOW_TCL) $$($(1)_SDC) flow/$(1)/views.tcl,$(PNR_VERSION) $(VIEW_CORNERS))

$$($(1)_test_enable_OUT)/views/$(1).lef $$(foreach corner,$(VIEW_CORNERS),$$($(1)_test_enable_OUT)/views/$(1)_$$(corner).lib): $$($(1)_test_enable_OUT)/views/done ;

$$($(1)_test_enable_OUT)/views/done: $$($(1)_test_enable_OUT)/views.hash
	@rm -rf $$($(1)_test_enable_OUT)/views
	@mkdir -p $$($(1)_test_enable_OUT)/views
	for corner in $(VIEW_CORNERS); do \
	  env $$($(1)_test_enable_FLOW_ENV) FLOW_CORNERS=$$$$corner \
	  $$(call run_layout,flow/$(1)/views.tcl,$$($(1)_test_enable_OUT)/logs/views_$$$$corner.log); \
	done
	touch $$@
endef

$(foreach level,$(TEST_ENABLE_LEVELS),$(eval $(call test_enable_layout,$(level))))

# The top's ECO starts once the changed tile has its views and GDS.
$(BUILD)/inula_pma_test_enable/6_final.hash: $(TEST_ENABLE_TILE_VIEWS)/done
$(BUILD)/inula_pma_test_enable/6_final.gds: $(BUILD)/pma_tile_test_enable/6_final.gds

# BAD START
# A copy of the tile's start with one cell moved by a site must fail the
# start check.
.PHONY: test-enable-start-bad
test-enable-start-bad: $(BUILD)/pma_tile/6_final.odb
	@mkdir -p $(BUILD)/pma_tile_test_enable/bad_start
	$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  text, count = re.subn(r"(- spare_00_nand_a \S+ \+ \w+ \( )(\d+)", lambda m: m.group(1) + str(int(m.group(2)) + 480), text, count=1); \
	  assert count == 1; open(sys.argv[2], "w").write(text)' $(BUILD)/pma_tile/6_final.def $(BUILD)/pma_tile_test_enable/bad_start/6_final.def
	test "$$(diff $(BUILD)/pma_tile/6_final.def $(BUILD)/pma_tile_test_enable/bad_start/6_final.def | grep -c '^>')" = 1
	! $(call start_check,$(BUILD)/pma_tile_test_enable/bad_start/6_final.def,pma_tile)
	$(call start_check,$(BUILD)/pma_tile/6_final.def,pma_tile)
