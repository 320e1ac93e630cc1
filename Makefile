SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.DEFAULT_GOAL := all
.PHONY: FORCE all ci signoff model-check cases-check synth floorplan place cts route final views equiv early picture

# MACHINE
# Every tool run is held to four threads, so that runs side by side do not
# oversubscribe the machine.
THREADS := 4
BUILD := build
PYTHON ?= python3
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELL_LIB_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CELL_LIB_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# CELLS
# The clock gates stand only where the RTL places them. Synthesis maps to
# plain flops, which the layout swaps for their scan twins.
DONT_USE := sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfbbp_1
SYNTH_DONT_USE := $(DONT_USE) sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2

include tools/tools.mk

# BLOCK VIEWS
VIEW_CORNERS := slow typ fast

# LEVELS
# A level is a folder flow/NAME with its stage scripts, constraints/NAME.sdc,
# designs/NAME.json and signoff/NAME.toml. A flow/NAME/block.mk, if present,
# adds the level to LEVELS and sets its NAME_* variables ahead of the
# defaults below.
LEVELS := pma_tile
CI_LEVELS := pma_tile inula_pma
-include $(wildcard flow/*/block.mk)

# The umbrella targets (checks, layout-checks, power-table and the like)
# gather the mission's levels. A derived level is listed in DERIVED_LEVELS
# by its block.mk, which gives it umbrella targets of its own.
MISSION_LEVELS := $(filter-out $(DERIVED_LEVELS),$(LEVELS))

design_list = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get(sys.argv[2]) or []))' $(1) $(2) 2>/dev/null)

# block_from LEVEL,BLOCK: the build folder of a block inside a level, the
# block's own unless LEVEL_BLOCK_FROM names another.
block_from = $(or $($(1)_$(2)_FROM),$(2))

# stamp TARGET,FILES,WORDS: the hash of the files' contents and the words,
# written only when it changes, so that a stage is redone when its inputs
# change and not when they are merely touched. A missing file fails.
define stamp
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

define level_rules
$(1)_OUT := $(BUILD)/$(1)
$(1)_MODULE ?= $(1)
$(1)_FLOW_DIR ?= flow/$(1)
$(1)_VARIANT ?=
$(1)_PERIOD_ENV ?=
$(1)_DESIGN ?= designs/$(1).json
$(1)_SDC ?= constraints/$(1).sdc
$(1)_RTL ?= $$(call design_list,$$($(1)_DESIGN),files)
$(1)_INCLUDES ?= $$(call design_list,$$($(1)_DESIGN),inc)
$(1)_BLACKBOXES ?=
$(1)_MACRO_LEFS ?=
$(1)_MACRO_LIBS_SLOW ?=
$(1)_MACRO_LIBS_FAST ?=
$(1)_MACRO_LIBS_TYP ?=
$(1)_MACRO_GDS ?=
$(1)_CLOCKS ?= clk
$(1)_SCAN_OUTPUTS ?= scan_out
$(1)_EQUIV_CONSTANTS ?= scan_en: 0, test_mode: 0
$(1)_EQUIV_KEYS ?=
$(1)_EQUIV_TIED ?=
$(1)_FLOW_TCL := $$(sort $$(wildcard flow/common/*.tcl)) $$($(1)_FLOW_DIR)/setup.tcl $$($(1)_VARIANT)

$(1)_FLOW_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_OUT=$$($(1)_OUT) FLOW_SDC=$$($(1)_SDC) \
  FLOW_THREADS=$(THREADS) DONT_USE="$(DONT_USE)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
  MACRO_LIBS_SLOW="$$($(1)_MACRO_LIBS_SLOW)" MACRO_LIBS_FAST="$$($(1)_MACRO_LIBS_FAST)" \
  MACRO_LIBS_TYP="$$($(1)_MACRO_LIBS_TYP)" $$(if $$($(1)_VARIANT),FLOW_VARIANT=$$($(1)_VARIANT)) $$($(1)_PERIOD_ENV)

# SYNTHESIS
$(1)-synth: $$($(1)_OUT)/1_synth.v

$$($(1)_OUT)/1_synth.hash: $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LEFS) FORCE
	@test -n "$$($(1)_RTL)" || { echo "$$($(1)_DESIGN) lists no RTL files"; exit 1; }
	$$(call stamp,$$@,$$($(1)_RTL) $$($(1)_SDC) $(SYNTH_SCRIPT) $(CELL_LIB_SLOW) $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LEFS),$(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $$($(1)_BLACKBOXES) $$($(1)_INCLUDES)$$(if $$($(1)_PERIOD_ENV), $$($(1)_PERIOD_ENV)))

$$($(1)_OUT)/1_synth.v: $$($(1)_OUT)/1_synth.hash
	@mkdir -p $$($(1)_OUT)/synth $$($(1)_OUT)/logs
	@rm -rf $$($(1)_OUT)/synth/stages
	env DESIGN=$$($(1)_MODULE) $$($(1)_PERIOD_ENV) SYNTH_DIR=$$($(1)_OUT)/synth NETLIST=$$@ THREADS=$(THREADS) \
	  LIB_FILES="$(CELL_LIB_SLOW)" MACRO_LIB_FILES="$$($(1)_MACRO_LIBS_SLOW)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  RTL_FILES="$$($(1)_RTL)" RTL_INCLUDES="$$($(1)_INCLUDES)" BLACKBOXES="$$($(1)_BLACKBOXES)" \
	  SDC_FILE=$$($(1)_SDC) DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $$(call run_synth,$$($(1)_OUT)/logs/1_synth.log)

# LAYOUT STAGES
$(1)-floorplan: $$($(1)_OUT)/2_floorplan.odb
$(1)-place: $$($(1)_OUT)/3_place.odb
$(1)-cts: $$($(1)_OUT)/4_cts.odb
$(1)-route: $$($(1)_OUT)/5_route.odb
$(1)-final: $$($(1)_OUT)/6_final.gds

$$(eval $$(call layout_stage,$(1),2_floorplan,floorplan pdn,$$($(1)_OUT)/1_synth.v))
$$(eval $$(call layout_stage,$(1),3_place,place,$$($(1)_OUT)/2_floorplan.odb))
$$(eval $$(call layout_stage,$(1),4_cts,clock,$$($(1)_OUT)/3_place.odb))
$$(eval $$(call layout_stage,$(1),5_route,route,$$($(1)_OUT)/4_cts.odb))
$$(eval $$(call layout_stage,$(1),6_final,eco,$$($(1)_OUT)/5_route.odb))

# GDS
# The routed DEF with the kit's drawn cells in place of their abstracts.
$$($(1)_OUT)/6_final.gds: $$($(1)_OUT)/6_final.odb flow/common/merge_gds.py
	$(KLAYOUT) -b -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS)" \
	  -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $$($(1)_MACRO_GDS)" \
	  -rd design=$$($(1)_OUT)/6_final.def -rd out=$$@ > $$($(1)_OUT)/logs/6_final_gds.log 2>&1

# VIEWS
# The abstract LEF and one Liberty a corner, each corner in a session of its
# own, since a session with several corners gives every view the slow
# corner's clock-to-output.
$(1)-views: $$($(1)_OUT)/views/done

$$($(1)_OUT)/views.hash: $$($(1)_OUT)/6_final.odb FORCE
	$$(call stamp,$$@,$$($(1)_OUT)/6_final.odb $$($(1)_FLOW_TCL) $$($(1)_SDC) $$($(1)_FLOW_DIR)/views.tcl,$(PNR_VERSION) $(VIEW_CORNERS))

$$($(1)_OUT)/views/$$($(1)_MODULE).lef $$(foreach corner,$(VIEW_CORNERS),$$($(1)_OUT)/views/$$($(1)_MODULE)_$$(corner).lib): $$($(1)_OUT)/views/done ;

$$($(1)_OUT)/views/done: $$($(1)_OUT)/views.hash
	@rm -rf $$($(1)_OUT)/views
	@mkdir -p $$($(1)_OUT)/views
	for corner in $(VIEW_CORNERS); do \
	  env $$($(1)_FLOW_ENV) FLOW_CORNERS=$$$$corner \
	  $$(call run_layout,$$($(1)_FLOW_DIR)/views.tcl,$$($(1)_OUT)/logs/views_$$$$corner.log); \
	done
	touch $$@

# EQUIVALENCE
# The placed netlist against the RTL, with the scan enable held at 0 and the
# scan outputs taken off both sides.
$(1)-equiv: $$($(1)_OUT)/equiv/pass

$$($(1)_OUT)/equiv.hash: $$($(1)_OUT)/3_place.odb FORCE
	$$(call stamp,$$@,$$($(1)_OUT)/3_place.v $$($(1)_OUT)/1_synth.v $$($(1)_RTL) $(EQUIV_FILES),$(EQUIV_VERSION) $(SYNTH_VERSION) $$($(1)_EQUIV_CONSTANTS) $$($(1)_EQUIV_KEYS) $$($(1)_EQUIV_TIED))

$$($(1)_OUT)/equiv/pass: $$($(1)_OUT)/equiv.hash $$($(1)_OUT)/3_place.odb
	@rm -rf $$($(1)_OUT)/equiv
	@mkdir -p $$($(1)_OUT)/equiv/in
	$$(call run_reference,$$($(1)_MODULE),$$($(1)_OUT)/equiv/in/ref.v,$(CELL_LIB_SLOW) $$($(1)_MACRO_LIBS_SLOW),$$($(1)_BLACKBOXES),$$($(1)_SCAN_OUTPUTS),$$($(1)_RTL),$$($(1)_INCLUDES),$$($(1)_OUT)/equiv/reference.log)
	$$(call remove_ports,$$($(1)_OUT)/3_place.v,$$($(1)_OUT)/equiv/in/net.v,$$($(1)_SCAN_OUTPUTS),$$($(1)_EQUIV_TIED))
	cp -r $$($(1)_OUT)/synth/stages $$($(1)_OUT)/equiv/in/stages
	$$(call run_equivalence,$$($(1)_OUT)/equiv,$$($(1)_MODULE),$$($(1)_CLOCKS),$$($(1)_EQUIV_CONSTANTS),$$(realpath $(CELL_LIB_SLOW) $$($(1)_MACRO_LIBS_SLOW)),$$($(1)_EQUIV_KEYS))
	touch $$@

# The final netlist the same way, with its hold buffers, diodes and fill.
$(1)-equiv-final: $$($(1)_OUT)/equiv_final/pass

$$($(1)_OUT)/equiv_final.hash: $$($(1)_OUT)/6_final.odb FORCE
	$$(call stamp,$$@,$$($(1)_OUT)/6_final.v $$($(1)_OUT)/1_synth.v $$($(1)_RTL) $(EQUIV_FILES),$(EQUIV_VERSION) $(SYNTH_VERSION) $$($(1)_EQUIV_CONSTANTS) $$($(1)_EQUIV_KEYS) $$($(1)_EQUIV_TIED))

$$($(1)_OUT)/equiv_final/pass: $$($(1)_OUT)/equiv_final.hash $$($(1)_OUT)/6_final.odb
	@rm -rf $$($(1)_OUT)/equiv_final
	@mkdir -p $$($(1)_OUT)/equiv_final/in
	$$(call run_reference,$$($(1)_MODULE),$$($(1)_OUT)/equiv_final/in/ref.v,$(CELL_LIB_SLOW) $$($(1)_MACRO_LIBS_SLOW),$$($(1)_BLACKBOXES),$$($(1)_SCAN_OUTPUTS),$$($(1)_RTL),$$($(1)_INCLUDES),$$($(1)_OUT)/equiv_final/reference.log)
	$$(call remove_ports,$$($(1)_OUT)/6_final.v,$$($(1)_OUT)/equiv_final/in/net.v,$$($(1)_SCAN_OUTPUTS),$$($(1)_EQUIV_TIED))
	cp -r $$($(1)_OUT)/synth/stages $$($(1)_OUT)/equiv_final/in/stages
	$$(call run_equivalence,$$($(1)_OUT)/equiv_final,$$($(1)_MODULE),$$($(1)_CLOCKS),$$($(1)_EQUIV_CONSTANTS),$$(realpath $(CELL_LIB_SLOW) $$($(1)_MACRO_LIBS_SLOW)),$$($(1)_EQUIV_KEYS))
	touch $$@

# SIGN-OFF
# The early run judges the constraints on the placed layout. The full run
# reads the files that signoff/NAME.toml names.
$(1)-early: $$($(1)_OUT)/3_place.odb
	$(SIGNOFF) run signoff/$(1).toml --early $$($(1)_OUT)/3_place.def

$(1)-signoff: $$($(1)_OUT)/6_final.gds
	$(SIGNOFF) run signoff/$(1).toml

$(1)-ci: $(1)-place $(1)-equiv $(1)-early

# PICTURE
$(1)-picture: doc/figures/$(1)_placed.png

doc/figures/$(1)_placed.png: $$($(1)_OUT)/3_place.odb flow/common/picture.tcl
	env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit \
	  <(echo 'source flow/common/picture.tcl; save_layout_picture {$(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS)} $$($(1)_OUT)/3_place.def $$@') \
	  > $$($(1)_OUT)/logs/picture.log 2>&1
endef

# layout_stage LEVEL,STAGE,SCRIPTS,INPUT: the first script runs, the others
# are sourced by it and count as inputs.
define layout_stage
$$($(1)_OUT)/$(2).hash: $(4) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_FAST) FORCE
	$$(call stamp,$$@,$(4) $$($(1)_FLOW_TCL) $$($(1)_SDC) $(foreach script,$(3),$$($(1)_FLOW_DIR)/$(script).tcl) $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS_SLOW) $$($(1)_MACRO_LIBS_FAST),$(PNR_VERSION) $(THREADS) $(DONT_USE)$$(if $$($(1)_PERIOD_ENV), $$($(1)_PERIOD_ENV)))

$$($(1)_OUT)/$(2).odb: $$($(1)_OUT)/$(2).hash $(4)
	@mkdir -p $$($(1)_OUT)/logs
	env $$($(1)_FLOW_ENV) FLOW_NETLIST=$$($(1)_OUT)/1_synth.v \
	  $$(call run_layout,$$($(1)_FLOW_DIR)/$(firstword $(3)).tcl,$$($(1)_OUT)/logs/$(2).log)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
-include flow/common/checks.mk
-include flow/common/signoff_checks.mk
include $(wildcard flow/common/antenna.mk flow/common/power.mk flow/common/handoff.mk flow/common/lockstep.mk flow/common/scan_tb.mk flow/common/boundary.mk flow/common/trees.mk flow/common/gates.mk flow/common/grades.mk)
include $(wildcard flow/compact/checks.mk)

# FUNCTION
# The lock, the design file, the bench, coverage and the mutants, judged by
# the sign-off command on the RTL alone, for each level.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants

$(foreach level,$(LEVELS),$(eval $(level)-function: ; \
	$(SIGNOFF) run signoff/$(level).toml --only $(FUNCTION_CHECKS) --out $(BUILD)/ci/$(level)-function))

# FLOORPLAN CHECK OF THE TILE
# The placed tile is held to its floorplan and scan targets on every
# placement, as the top is in its block.mk.
pma_tile-place: $(BUILD)/pma_tile/reports/floorplan_check.txt

$(BUILD)/pma_tile/reports/floorplan_check.txt: $(BUILD)/pma_tile/3_place.odb $(BUILD)/pma_tile/2_floorplan.odb scripts/check_floorplan.tcl
	env $(pma_tile_FLOW_ENV) CHECK_LEVEL=pma_tile CHECK_DEF=$(BUILD)/pma_tile/3_place.def \
	  CHECK_FLOORPLAN_NETLIST=$(BUILD)/pma_tile/2_floorplan.v CHECK_REPORT=$@.new \
	  $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/pma_tile/logs/floorplan_check.log)
	mv $@.new $@

# SPARE CHECK ON A BAD LAYOUT
# The placed layout without spare group 0, and with group 1's first NAND
# driving its second NAND's input, must fail the floorplan check's spare
# items.
define spares_bad_rule
$(1)-spares-bad: $(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/2_floorplan.odb scripts/check_floorplan.tcl
	@rm -rf $(BUILD)/$(1)/bad_spares
	@mkdir -p $(BUILD)/$(1)/bad_spares
	env $$($(1)_FLOW_ENV) $(PNR) $(PNR_OPTIONS) <(echo 'source flow/common/kit.tcl; kit_read_lefs; \
	  read_def $(BUILD)/$(1)/3_place.def; set block [ord::get_db_block]; \
	  foreach inst [$$$$block getInsts] { if {[string match spare_00_* [$$$$inst getName]]} { odb::dbInst_destroy $$$$inst } }; \
	  set net [odb::dbNet_create $$$$block bad_spare_net]; \
	  [[$$$$block findInst spare_01_nand_a] findITerm Y] connect $$$$net; \
	  set pin [[$$$$block findInst spare_01_nand_b] findITerm A]; $$$$pin disconnect; $$$$pin connect $$$$net; \
	  write_def $(BUILD)/$(1)/bad_spares/bad.def') > $(BUILD)/$(1)/bad_spares/make.log 2>&1
	! env $$($(1)_FLOW_ENV) CHECK_LEVEL=$$($(1)_MODULE) CHECK_DEF=$(BUILD)/$(1)/bad_spares/bad.def \
	  CHECK_FLOORPLAN_NETLIST=$(BUILD)/$(1)/2_floorplan.v CHECK_REPORT=$(BUILD)/$(1)/bad_spares/floorplan_check.txt \
	  $(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl > $(BUILD)/$(1)/bad_spares/check.log 2>&1
	grep -P '^miss\tspare groups\t' $(BUILD)/$(1)/bad_spares/floorplan_check.txt
	grep -P '^miss\tspare outputs open\t.*spare_01_nand_a/Y' $(BUILD)/$(1)/bad_spares/floorplan_check.txt
	grep -P '^miss\tspare inputs tied\t.*spare_01_nand_b/A' $(BUILD)/$(1)/bad_spares/floorplan_check.txt
endef
$(foreach level,$(LEVELS),$(eval $(call spares_bad_rule,$(level))))

# MODEL AND CASES
# The model's checks against analytic truths, with the known misses of the
# pending list; the committed cases regenerated and compared, so that they
# stay the generator's output.
model-check:
	$(PYTHON) model/test_model.py --pending signoff/pending

cases-check:
	@rm -rf $(BUILD)/cases
	$(PYTHON) scripts/gen_cases.py --out $(BUILD)/cases > /dev/null
	diff -r -q tests/cases $(BUILD)/cases
	$(PYTHON) model/replay.py $(filter-out tests/cases/command_limit,$(wildcard tests/cases/*)) $(wildcard tests/cases/command_limit/*)

# ALL LEVELS
synth floorplan place cts route final views equiv early picture: %: $(foreach level,$(LEVELS),$(level)-%)

# The CI steps run in this order, each a make of its own, so that the
# netlist checks find the placed layouts. The compact derivative's
# configurations get the lock and design checks (its RTL and bench are the
# mission's), and both compact levels are placed with their floorplan check.
ci:
	$(MAKE) model-check cases-check grade-designs-check compact-pins-check
	$(foreach level,$(MISSION_LEVELS),$(MAKE) $(level)-function &&) true
	$(MAKE) compact-function
	$(foreach level,$(CI_LEVELS),$(MAKE) $(level)-ci &&) true
	$(MAKE) checks $(foreach level,$(MISSION_LEVELS),$(level)-scan-bad $(level)-reset-bad $(level)-spares-bad $(level)-ports-bad) inula_pma-trees-bad
	$(MAKE) scan-tb-bad gate-bench gate-bench-bad
	$(MAKE) pma_tile_compact-place inula_pma_compact-place pma_tile_compact-spares-bad
	@echo "ci: every step passed"

# Sign-off of every configuration: the mission's levels at both grades and
# the compact derivative, the tiles first, since each top's level check
# needs its tile's verdict. The project's own checks, the clock-gate checks,
# the abstracts against release 1.4, the compact pins against release 1.5's
# and the stricter antenna deck follow on the final layouts. Every step
# after the layouts runs even where one before it failed, and the target
# fails at the end if any did, so that one run shows every miss.
SIGNOFF_TILES := pma_tile pma_tile_143 pma_tile_compact
SIGNOFF_TOPS := inula_pma inula_pma_143 inula_pma_compact
SIGNOFF_CHECKS := checks layout-checks inula_pma-antenna gate-checks \
  $(foreach level,$(MISSION_LEVELS),$(level)-abstract-compare) \
  compact-checks compact-layout-checks inula_pma_compact-antenna compact-gate-checks compact-pin-compare

signoff:
	$(MAKE) -j2 pma_tile-final pma_tile-views pma_tile_compact-final pma_tile_compact-views
	$(MAKE) -j2 inula_pma-final inula_pma_compact-final
	@status=0; \
	$(MAKE) -k -j3 $(addsuffix -signoff,$(SIGNOFF_TILES)) || status=1; \
	$(MAKE) -k -j3 $(addsuffix -signoff,$(SIGNOFF_TOPS)) || status=1; \
	$(MAKE) -k -j4 $(SIGNOFF_CHECKS) || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff: a step above failed"; fi; \
	exit $$status
all: final

FORCE:
