# TOP LEVEL
# The top synthesizes with the tile as a black box timed by its Liberty view,
# and places the four tiles by their abstract. TILE_VIEWS may point at other
# views of the tile, such as those of an earlier tile layout.
LEVELS += inula_pma

TILE_VIEWS ?= $(BUILD)/pma_tile/views
INULA_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

inula_pma_BLACKBOXES := pma_tile
inula_pma_MACRO_LEFS := $(foreach sram,$(INULA_SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(TILE_VIEWS)/pma_tile.lef
inula_pma_MACRO_LIBS_SLOW := $(foreach sram,$(INULA_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(TILE_VIEWS)/pma_tile_slow.lib
inula_pma_MACRO_LIBS_FAST := $(foreach sram,$(INULA_SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(TILE_VIEWS)/pma_tile_fast.lib
inula_pma_MACRO_LIBS_TYP := $(foreach sram,$(INULA_SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(TILE_VIEWS)/pma_tile_typ.lib
inula_pma_CLOCKS := clk hclk
inula_pma_EQUIV_KEYS := control_rule=off
# The lockup latches feed only the tiles' first scan inputs, which no
# functional path reads; the comparison holds them at 0 as sign-off does.
inula_pma_EQUIV_TIED := scan_lockup_*_q

# The tile's views are made by its own flow when they are the default ones.
$(BUILD)/inula_pma/1_synth.hash: $(TILE_VIEWS)/pma_tile.lef $(TILE_VIEWS)/pma_tile_slow.lib

# FLOORPLAN CHECK
# The placed top is held to the floorplan and scan targets, and the check
# runs on every placement.
INULA_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$(BUILD)/inula_pma FLOW_THREADS=$(THREADS) \
  DONT_USE="$(DONT_USE)" MACRO_LEFS="$(inula_pma_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$(inula_pma_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$(inula_pma_MACRO_LIBS_FAST)"

inula_pma-place: $(BUILD)/inula_pma/reports/floorplan_check.txt

$(BUILD)/inula_pma/reports/floorplan_check.txt: $(BUILD)/inula_pma/3_place.odb $(BUILD)/inula_pma/2_floorplan.odb scripts/check_floorplan.tcl
	env $(INULA_CHECK_ENV) CHECK_LEVEL=inula_pma CHECK_DEF=$(BUILD)/inula_pma/3_place.def \
	  CHECK_FLOORPLAN_NETLIST=$(BUILD)/inula_pma/2_floorplan.v CHECK_REPORT=$@.new \
	  $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/inula_pma/logs/floorplan_check.log)
	mv $@.new $@

# The check must fail on a layout with one sample pin moved to the east edge.
inula_pma-check-bad: $(BUILD)/inula_pma/3_place.odb scripts/check_floorplan.tcl
	@mkdir -p $(BUILD)/inula_pma/bad
	env $(INULA_CHECK_ENV) $(PNR) $(PNR_OPTIONS) <(echo 'source flow/common/kit.tcl; kit_read_lefs; \
	  read_def $(BUILD)/inula_pma/3_place.def; set block [ord::get_db_block]; \
	  set east [expr {[[$$block getDieArea] xMax] / double([$$block getDbUnitsPerMicron])}]; \
	  place_pin -pin_name {sample_data[0]} -layer Metal3 -location [list $$east 1200] -force_to_die_boundary; \
	  write_def $(BUILD)/inula_pma/bad/moved_pin.def') > $(BUILD)/inula_pma/bad/make.log 2>&1
	! env $(INULA_CHECK_ENV) CHECK_LEVEL=inula_pma CHECK_DEF=$(BUILD)/inula_pma/bad/moved_pin.def \
	  CHECK_FLOORPLAN_NETLIST=$(BUILD)/inula_pma/2_floorplan.v \
	  CHECK_REPORT=$(BUILD)/inula_pma/bad/floorplan_check.txt \
	  $(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl > $(BUILD)/inula_pma/bad/check.log 2>&1
	grep -P '^miss\tpins sample\t.*sample_data\[0\] \(east\)' $(BUILD)/inula_pma/bad/floorplan_check.txt

# The constraints at every landing, judged on the synthesized netlist.
inula_pma-early-synth: $(BUILD)/inula_pma/1_synth.v
	$(SIGNOFF) run signoff/inula_pma.toml --early $< --out $(BUILD)/inula_pma/early

# GDS MERGE
# The SRAMs' drawn layout comes from the kit and the tiles' from the tile's
# own final GDS.
inula_pma_MACRO_GDS := $(foreach sram,$(INULA_SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(BUILD)/pma_tile/6_final.gds

$(BUILD)/inula_pma/6_final.gds: $(BUILD)/pma_tile/6_final.gds

# ROUTED PICTURE
# The routed top with its supply nets hidden, so that the signal and clock
# wiring shows.
inula_pma-routed-picture: doc/figures/inula_pma_routed.png

doc/figures/inula_pma_routed.png: $(BUILD)/inula_pma/6_final.odb
	env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit \
	  <(echo 'foreach lef {$(TECH_LEF) $(CELL_LEF) $(inula_pma_MACRO_LEFS)} { read_lef $$lef }; \
	  read_def $(BUILD)/inula_pma/6_final.def; \
	  save_image -resolution 1.5 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@') \
	  > $(BUILD)/inula_pma/logs/routed_picture.log 2>&1

# The same at 1,000 pixels across, for the README.
doc/figures/inula_pma_routed_small.png: $(BUILD)/inula_pma/6_final.odb
	env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit \
	  <(echo 'foreach lef {$(TECH_LEF) $(CELL_LEF) $(inula_pma_MACRO_LEFS)} { read_lef $$lef }; \
	  read_def $(BUILD)/inula_pma/6_final.def; \
	  save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@') \
	  > $(BUILD)/inula_pma/logs/routed_small_picture.log 2>&1

inula_pma-routed-picture: doc/figures/inula_pma_routed_small.png
