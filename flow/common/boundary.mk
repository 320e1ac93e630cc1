# BOUNDARY REPORT
# Each tile pin timed in the flat top and with the tile as its Liberty
# view, from the hand-off folder, joined with the distances of the final
# layouts: the tile's port buffer to its pin and the top's net from it.
# make boundary-report BUILD=... reads another build's hand-off and layouts.
BOUNDARY_TOP := inula_pma
BOUNDARY_BLOCK := pma_tile
BOUNDARY_MODES := func shift
BOUNDARY_CORNERS := slow fast
BOUNDARY_DIR := $(LAYOUT_CHECKS_OUT)/boundary
# The layouts are those that the hand-off was packed from, so that the
# table's nets match the timed ones.
BOUNDARY_TOP_DEF ?= $(or $($(BOUNDARY_TOP)_HANDOFF_FROM),$(BUILD)/$(BOUNDARY_TOP))/6_final.def
BOUNDARY_BLOCK_DEF ?= $(or $($(BOUNDARY_BLOCK)_HANDOFF_FROM),$(BUILD)/$(BOUNDARY_BLOCK))/6_final.def
BOUNDARY_LEFS = $(CELL_LEF) $(filter-out %/$(BOUNDARY_BLOCK).lef,$($(BOUNDARY_TOP)_MACRO_LEFS)) $(HANDOFF_DIR)/$(BOUNDARY_BLOCK).lef
BOUNDARY_OPTIMISM ?= $(VIEW_OPTIMISM)

# A port buffer within this distance of its pin counts as standing at it
# (um), as the layout flow places them.
BOUNDARY_NEAR ?= 20

# Clock, reset and test pins are distributed as trees, and the scan pins
# loop through the tile, so they stay in the table and out of the fits.
BOUNDARY_SKIPPED := clk rst_n scan_en test_mode scan_in* scan_out*

BOUNDARY_CASES := $(foreach mode,$(BOUNDARY_MODES),$(foreach corner,$(BOUNDARY_CORNERS),$(mode)_$(corner)))
boundary_mode = $(word 1,$(subst _, ,$(1)))
boundary_corner = $(word 2,$(subst _, ,$(1)))

BOUNDARY_INPUTS = $(foreach level,$(BOUNDARY_TOP) $(BOUNDARY_BLOCK),$(HANDOFF_DIR)/$(level)_physical.v \
  $(foreach corner,$(BOUNDARY_CORNERS),$(HANDOFF_DIR)/$(level)_$(corner).spef $(HANDOFF_DIR)/$(level)_$(corner).lib)) \
  $(foreach mode,$(BOUNDARY_MODES),$(HANDOFF_DIR)/$(BOUNDARY_TOP)_$(mode).sdc)

# boundary_env CASE
boundary_env = CHECK_LEVEL=$(BOUNDARY_TOP) CHECK_THREADS=$(THREADS) CHECK_CORNER=$(call boundary_corner,$(1)) \
  CHECK_CAP_SCALE=1.0 CHECK_MODE=$(call boundary_mode,$(1)) \
  CHECK_SPEF=$(HANDOFF_DIR)/$(BOUNDARY_TOP)_$(call boundary_corner,$(1)).spef \
  CHECK_SDC=$(HANDOFF_DIR)/$(BOUNDARY_TOP)_$(call boundary_mode,$(1)).sdc \
  BOUNDARY_BLOCK=$(BOUNDARY_BLOCK) BOUNDARY_ARRIVALS=$(BOUNDARY_DIR)/arrivals_$(1).tsv

.PHONY: boundary-report
boundary-report: $(BOUNDARY_DIR)/summary.txt

# FLAT TOP
# The hand-off SPEFs are scaled to their corner already.
$(foreach case,$(BOUNDARY_CASES),$(BOUNDARY_DIR)/flat_$(case).tsv): $(BOUNDARY_DIR)/flat_%.tsv: FORCE
	$(call require_files,$(BOUNDARY_INPUTS))
	@rm -f $@ $(BOUNDARY_DIR)/arrivals_$*.tsv
	@mkdir -p $(dir $@)
	env $(call boundary_env,$*) BOUNDARY_SESSION=flat BOUNDARY_TABLE=$@ \
	  CHECK_LIBERTY="$(call check_liberty,$(BOUNDARY_TOP),$(call boundary_corner,$*))" \
	  CHECK_NETLISTS="$(HANDOFF_DIR)/$(BOUNDARY_TOP)_physical.v $(HANDOFF_DIR)/$(BOUNDARY_BLOCK)_physical.v" \
	  CHECK_BLOCKS="$(BOUNDARY_BLOCK) $(HANDOFF_DIR)/$(BOUNDARY_BLOCK)_$(call boundary_corner,$*).spef" \
	  CHECK_SCRATCH=$(BOUNDARY_DIR)/flat_$*_spef \
	  $(call run_sta,scripts/boundary_report.tcl,$(BOUNDARY_DIR)/flat_$*.log)

# TILE AS ITS VIEW
# The port budgets move by the flat arrivals at their reference pins.
$(foreach case,$(BOUNDARY_CASES),$(BOUNDARY_DIR)/block_$(case).tsv): $(BOUNDARY_DIR)/block_%.tsv: $(BOUNDARY_DIR)/flat_%.tsv
	@rm -f $@
	env $(call boundary_env,$*) BOUNDARY_SESSION=block BOUNDARY_TABLE=$@ \
	  CHECK_LIBERTY="$(call check_liberty,$(BOUNDARY_TOP),$(call boundary_corner,$*)) $(HANDOFF_DIR)/$(BOUNDARY_BLOCK)_$(call boundary_corner,$*).lib" \
	  CHECK_NETLISTS=$(HANDOFF_DIR)/$(BOUNDARY_TOP)_physical.v CHECK_BLOCKS= \
	  CHECK_SCRATCH=$(BOUNDARY_DIR)/block_$*_sdc \
	  $(call run_sta,scripts/boundary_report.tcl,$(BOUNDARY_DIR)/block_$*.log)

# TABLE
$(BOUNDARY_DIR)/summary.txt: $(foreach case,$(BOUNDARY_CASES),$(BOUNDARY_DIR)/flat_$(case).tsv $(BOUNDARY_DIR)/block_$(case).tsv) scripts/boundary_table.py
	$(call require_files,$(BOUNDARY_TOP_DEF) $(BOUNDARY_BLOCK_DEF) $(BOUNDARY_LEFS))
	@rm -f $@
	$(PYTHON) scripts/boundary_table.py --top-def $(BOUNDARY_TOP_DEF) --block-def $(BOUNDARY_BLOCK_DEF) \
	  --lef $(BOUNDARY_LEFS) --optimism $(BOUNDARY_OPTIMISM) --near $(BOUNDARY_NEAR) \
	  --skip $(foreach pattern,$(BOUNDARY_SKIPPED),'$(pattern)') \
	  $(foreach case,$(BOUNDARY_CASES),--case $(case) $(BOUNDARY_DIR)/flat_$(case).tsv $(BOUNDARY_DIR)/block_$(case).tsv) \
	  --out $(BOUNDARY_DIR)
