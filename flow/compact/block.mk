# COMPACT DERIVATIVE
# The same design laid out again in smaller outlines for a second chip at
# 133 MHz: pma_tile_compact and inula_pma_compact. Each runs its level's
# stage scripts (flow/pma_tile, flow/inula_pma) with the values of its
# variant file here, in a build folder of its own, and synthesizes at the
# mission's 7.52 ns. The top places the compact tile's abstract. The
# specification's section Compact derivative gives the plan.
LEVELS += pma_tile_compact inula_pma_compact
COMPACT_LEVELS := pma_tile_compact inula_pma_compact
COMPACT_TILE_VIEWS := $(BUILD)/pma_tile_compact/views
COMPACT_PERIOD_ENV := GRADE_PERIOD=7.52

pma_tile_compact_MODULE := pma_tile
pma_tile_compact_FLOW_DIR := flow/pma_tile
pma_tile_compact_VARIANT := flow/compact/pma_tile.tcl
pma_tile_compact_DESIGN := designs/pma_tile.json
pma_tile_compact_SDC := constraints/pma_tile.sdc
pma_tile_compact_PERIOD_ENV := $(COMPACT_PERIOD_ENV)

inula_pma_compact_MODULE := inula_pma
inula_pma_compact_FLOW_DIR := flow/inula_pma
inula_pma_compact_VARIANT := flow/compact/inula_pma.tcl
inula_pma_compact_DESIGN := designs/inula_pma.json
inula_pma_compact_SDC := constraints/inula_pma.sdc
inula_pma_compact_PERIOD_ENV := $(COMPACT_PERIOD_ENV)
inula_pma_compact_BLACKBOXES = $(inula_pma_BLACKBOXES)
inula_pma_compact_MACRO_LEFS = $(subst $(TILE_VIEWS)/,$(COMPACT_TILE_VIEWS)/,$(inula_pma_MACRO_LEFS))
inula_pma_compact_MACRO_LIBS_SLOW = $(subst $(TILE_VIEWS)/,$(COMPACT_TILE_VIEWS)/,$(inula_pma_MACRO_LIBS_SLOW))
inula_pma_compact_MACRO_LIBS_FAST = $(subst $(TILE_VIEWS)/,$(COMPACT_TILE_VIEWS)/,$(inula_pma_MACRO_LIBS_FAST))
inula_pma_compact_MACRO_LIBS_TYP = $(subst $(TILE_VIEWS)/,$(COMPACT_TILE_VIEWS)/,$(inula_pma_MACRO_LIBS_TYP))
inula_pma_compact_MACRO_GDS = $(subst $(BUILD)/pma_tile/,$(BUILD)/pma_tile_compact/,$(inula_pma_MACRO_GDS))
inula_pma_compact_CLOCKS = $(inula_pma_CLOCKS)
inula_pma_compact_EQUIV_KEYS = $(inula_pma_EQUIV_KEYS)
inula_pma_compact_EQUIV_TIED = $(inula_pma_EQUIV_TIED)
inula_pma_compact_pma_tile_FROM := pma_tile_compact

# OWN CHECKS
# The scan, reset, layout, final floorplan and power rules reach the compact
# levels through LEVELS, and each takes its mission level's settings, limits
# included. Having no 143 MHz grade, it is timed flat at 7.52 ns alone.
# flow/compact/checks.mk adds the other rules and the umbrella targets.
DERIVED_LEVELS += $(COMPACT_LEVELS)
COMPACT_CHECK_SETTINGS := CONTROL_OUTPUTS RESET_DRIVE RESET_RELEASE RESET_AHB RESET_READS RESET_BREAK \
  RESET_SHOWS RESET_VALUE_FILE RESET_VALUE_FROM RESET_VALUE_TO RESET_VALUE_SHOWS INSERTION_MAX SKEW_MAX \
  BLOCK_SHARE_MAX BLOCK_PIN_MAX BLOCK_PIN_CORNERS PORT_GROUPS TM2_EMPTY SCAN_ENABLE_GATES

$(foreach level,$(COMPACT_LEVELS),$(foreach name,$(COMPACT_CHECK_SETTINGS),\
  $(eval $(level)_$(name) = $$($($(level)_MODULE)_$(name)))))
pma_tile_compact_GRADES := 133

# The compact top's first leaf net in the SPEF is one short wire to a single
# flop, whose resistance a thousand times over leaves the skew inside its
# limit; the west spine net, which feeds two tiles, shows the bad input.
inula_pma_compact_BAD_CLOCK_NET := clknet_spine_west_1
inula_pma_compact_GRADES := 133

# The top synthesizes against the compact tile's views and merges its GDS.
$(BUILD)/inula_pma_compact/1_synth.hash: $(COMPACT_TILE_VIEWS)/pma_tile.lef $(COMPACT_TILE_VIEWS)/pma_tile_slow.lib
$(BUILD)/inula_pma_compact/6_final.gds: $(BUILD)/pma_tile_compact/6_final.gds

# PIN TABLE
# The top's pins on the compact outline: release 1.5's table moved with the
# corridor (north edge) and with the tiles' lower top (west and east edges).
COMPACT_PIN_ARGS := flow/inula_pma/pins.tsv --die 3051.36 1666.98 --new-die 2899.68 1576.26 \
  --north-dx -75.84 --side-dy -52.92 --out flow/compact/pins.tsv

.PHONY: compact-pins compact-pins-check
compact-pins:
	$(PYTHON) scripts/shift_pins.py $(COMPACT_PIN_ARGS)

compact-pins-check:
	$(PYTHON) scripts/shift_pins.py $(COMPACT_PIN_ARGS) --check

# FLOORPLAN CHECK
# Each compact level is held to its own windows (the variant file's) on
# every placement, with the same items as its level.
define compact_floorplan_check
$(1)-place: $(BUILD)/$(1)/reports/floorplan_check.txt

$(BUILD)/$(1)/reports/floorplan_check.txt: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/2_floorplan.odb scripts/check_floorplan.tcl
	env $$($(1)_FLOW_ENV) CHECK_LEVEL=$$($(1)_MODULE) CHECK_DEF=$(BUILD)/$(1)/3_place.def \
	  CHECK_FLOORPLAN_NETLIST=$(BUILD)/$(1)/2_floorplan.v CHECK_REPORT=$$@.new \
	  $$(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/$(1)/logs/floorplan_check.log)
	mv $$@.new $$@
endef
$(foreach level,$(COMPACT_LEVELS),$(eval $(call compact_floorplan_check,$(level))))

# FUNCTION
# The derivative's RTL, bench and cases are the mission's, so CI judges only
# its configurations' lock and design items.
.PHONY: compact-function
compact-function:
	$(foreach level,$(COMPACT_LEVELS),$(SIGNOFF) run signoff/$(level).toml --only lock,design \
	  --out $(BUILD)/ci/$(level)-function &&) true

# PICTURE
# Release 1.5's routed top and the compact one side by side at 3 um a
# pixel, with the supply nets hidden.
.PHONY: compact-picture
compact-picture: doc/figures/inula_pma_tops.png

define routed_picture
$(BUILD)/pictures/$(1).png: $(BUILD)/$(1)/6_final.odb
	@mkdir -p $(BUILD)/pictures
	env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit \
	  <(echo 'foreach lef {$(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS)} { read_lef $$$$lef }; \
	  read_def $(BUILD)/$(1)/6_final.def; \
	  save_image -resolution 3.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} $$@') \
	  > $(BUILD)/pictures/$(1).log 2>&1
endef
$(foreach level,inula_pma inula_pma_compact,$(eval $(call routed_picture,$(level))))

doc/figures/inula_pma_tops.png: $(BUILD)/pictures/inula_pma.png $(BUILD)/pictures/inula_pma_compact.png scripts/side_by_side.py
	$(KLAYOUT_PYTHON) scripts/side_by_side.py $(BUILD)/pictures/inula_pma.png $(BUILD)/pictures/inula_pma_compact.png $@
