# LAYOUT CHECKS
# Each report ends in a verdict line. A session that cannot run leaves no
# report and fails. The checks always run afresh, on the final layout or on
# a copy of it named by LEVEL_CHECK_FINAL (the path without its suffix),
# so that a layout being rebuilt is not read halfway. LEVEL_MODULE names the
# top module where it differs from the level's name.
STA ?= sta
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
LAYOUT_CHECKS_OUT ?= $(BUILD)/checks
LAYOUT_CHECK_WALL ?= 1800
KLAYOUT_TECH := $(PLATFORM_DIR)/sg13g2.lyt

# EXTRACTION CORNERS
# The SPEFs are nominal. Sign-off moves the capacitance 12% up at the slow
# corner and 12% down at the fast one, and the checks do the same.
CAP_SCALE_slow := 1.12
CAP_SCALE_typ := 1.0
CAP_SCALE_fast := 0.88

INSERTION_CORNERS := slow typ fast
FLAT_CORNERS := slow fast
SLEW_CORNERS := slow typ fast
SLEW_MODES := func shift

# CLOCK TREE LIMITS
# From the top's clock pin through the tiles to every flop and SRAM: 4.6 ns
# of insertion delay and 0.7 ns of skew at every corner. A tile takes at
# most 2.2 ns of it from its own clock pin, and the top at most 2.0 ns to
# each tile clock pin at the slow corner.
inula_pma_INSERTION_MAX ?= 4.6
inula_pma_SKEW_MAX ?= 0.7
inula_pma_BLOCK_SHARE_MAX ?= 2.2
inula_pma_BLOCK_PIN_MAX ?= 2.0
inula_pma_BLOCK_PIN_CORNERS ?= slow
pma_tile_INSERTION_MAX ?= 2.2
pma_tile_SKEW_MAX ?= 0.7

# PORT REGISTERS
# Groups of ports whose registers get their insertion delay reported, for
# the neighbours that time against them.
inula_pma_PORT_GROUPS ?= sample=sample_data*,sample_valid command=cmd_data*,cmd_channel*,cmd_valid
pma_tile_PORT_GROUPS ?= input=in_* result=res_*

# TOPMETAL2
# The tile draws nothing on TopMetal2, so an empty layer passes there and
# fails anywhere else.
pma_tile_TM2_EMPTY ?= --allow-empty

# BAD INPUTS
# A clock net whose resistance is raised a thousandfold in a copy of the
# SPEF, the functional clock period cut from 7.0 ns to 5.0 ns in a copy of
# the SDC, and a clock path slew limit of 50 ps added to another copy.
BAD_CLOCK_NET ?= clknet_leaf_*
# A level may name its own net, where the first leaf net is too short to show.
BAD_CLOCK_SCALE := 1000
BAD_SLEW_LIMIT := set_max_transition 0.05 -clock_path [get_clocks clk]

corner_name = $(subst slow,SLOW,$(subst typ,TYP,$(subst fast,FAST,$(1))))

# check_liberty LEVEL,CORNER: cells and SRAMs, and not the blocks' views,
# since the blocks are linked from their netlists.
check_liberty = $(CELL_LIB_$(call corner_name,$(2))) \
  $(filter-out $(foreach block,$($(1)_BLACKBOXES),%/$(block)_$(2).lib),$($(1)_MACRO_LIBS_$(call corner_name,$(2))))

# corner_env LEVEL,CORNER
corner_env = CHECK_CORNER=$(2) CHECK_LIBERTY="$(call check_liberty,$(1),$(2))" CHECK_CAP_SCALE=$(CAP_SCALE_$(2))

# run_sta SCRIPT,LOG
define run_sta
timeout $(LAYOUT_CHECK_WALL) $(STA) -no_init -no_splash -exit $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

require_files = @for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

# judge_reports REPORTS: every report must end in a pass verdict.
define judge_reports
@status=0; for report in $(1); do \
  if [ "$$(tail -n 1 $$report)" = "$$(printf 'verdict\tpass')" ]; then echo "pass  $$report"; \
  else grep -P '^(miss|violation|over)\t' $$report | head -n 20 || true; echo "MISS  $$report"; status=1; fi; \
done; exit $$status
endef

# expect_miss REPORT,PATTERN: a bad input must end in a miss verdict with
# the expected line.
define expect_miss
test "$$(tail -n 1 $(1))" = "$$(printf 'verdict\tmiss')"
grep -qP '$(2)' $(1)
endef

define layout_check_rules
$(1)_MODULE ?= $(1)
$(1)_CHECK_DIR := $(LAYOUT_CHECKS_OUT)/$(1)
$(1)_CHECK_BAD := $(LAYOUT_CHECKS_OUT)/$(1)/bad
$(1)_CHECK_FINAL ?= $(BUILD)/$(1)/6_final
$(1)_CHECK_NETLISTS = $$($(1)_CHECK_FINAL).v $$(foreach block,$$($(1)_BLACKBOXES),$$($$(call block_from,$(1),$$(block))_CHECK_FINAL).v)
$(1)_CHECK_BLOCKS = $$(foreach block,$$($(1)_BLACKBOXES),$$(block) $$($$(call block_from,$(1),$$(block))_CHECK_FINAL).spef)
$(1)_CHECK_FILES = $$($(1)_CHECK_NETLISTS) $$($(1)_CHECK_FINAL).spef \
  $$(foreach block,$$($(1)_BLACKBOXES),$$($$(call block_from,$(1),$$(block))_CHECK_FINAL).spef) $$($(1)_SDC)
$(1)_TM2_LAYOUT ?= $$(firstword $$(wildcard $$($(1)_CHECK_FINAL).gds) $$($(1)_CHECK_FINAL).def)
$(1)_TM2_LEFS = $(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS)

$(1)_CHECK_ENV = CHECK_LEVEL=$$($(1)_MODULE) CHECK_THREADS=$(THREADS) CHECK_NETLISTS="$$($(1)_CHECK_NETLISTS)" \
  CHECK_SPEF=$$($(1)_CHECK_FINAL).spef CHECK_BLOCKS="$$($(1)_CHECK_BLOCKS)" CHECK_SDC=$$($(1)_SDC) \
  CHECK_INSERTION_MAX=$$($(1)_INSERTION_MAX) CHECK_SKEW_MAX=$$($(1)_SKEW_MAX) \
  CHECK_BLOCK_SHARE_MAX=$$($(1)_BLOCK_SHARE_MAX) CHECK_BLOCK_PIN_MAX=$$($(1)_BLOCK_PIN_MAX) \
  CHECK_BLOCK_PIN_CORNERS="$$($(1)_BLOCK_PIN_CORNERS)" CHECK_PORT_GROUPS="$$($(1)_PORT_GROUPS)"

.PHONY: $(1)-clock-insertion $(1)-flat-timing $(1)-tm2-spacing $(1)-clock-slew $(1)-layout-checks
.PHONY: $(1)-layout-checks-bad $(1)-tm2-spacing-bad

# CLOCK INSERTION
$(1)-clock-insertion: $$(foreach corner,$(INSERTION_CORNERS),$$($(1)_CHECK_DIR)/clock_insertion_$$(corner).txt)
	$$(call judge_reports,$$^)

$$(foreach corner,$(INSERTION_CORNERS),$$($(1)_CHECK_DIR)/clock_insertion_$$(corner).txt): $$($(1)_CHECK_DIR)/clock_insertion_%.txt: FORCE
	$$(call require_files,$$($(1)_CHECK_FILES))
	@rm -f $$@
	@mkdir -p $$(dir $$@)
	env $$($(1)_CHECK_ENV) $$(call corner_env,$(1),$$*) CHECK_SCRATCH=$$(basename $$@)_spef CHECK_REPORT=$$@.new \
	  $$(call run_sta,scripts/clock_insertion.tcl,$$(basename $$@).log)
	mv $$@.new $$@

# FLAT TIMING
# At the layout's 7.0 ns for the 143 MHz grade, and at the 133 MHz grade's
# 7.52 ns, for the grades that LEVEL_GRADES names.
$(1)_GRADES ?= 143 133
$(1)_FLAT_143 := $$(foreach corner,$(FLAT_CORNERS),$$($(1)_CHECK_DIR)/flat_timing_$$(corner).txt)
$(1)_FLAT_133 := $$(foreach corner,$(FLAT_CORNERS),$$($(1)_CHECK_DIR)/flat_timing_133_$$(corner).txt)

$(1)-flat-timing: $$(foreach grade,$$($(1)_GRADES),$$($(1)_FLAT_$$(grade)))
	$$(call judge_reports,$$^)

$$($(1)_FLAT_133): $$($(1)_CHECK_DIR)/flat_timing_133_%.txt: FORCE
	$$(call require_files,$$($(1)_CHECK_FILES))
	@rm -f $$@
	@mkdir -p $$(dir $$@)
	env $$($(1)_CHECK_ENV) $$(call corner_env,$(1),$$*) CHECK_SCRATCH=$$(basename $$@)_spef CHECK_MODE=func GRADE_PERIOD=7.52 \
	  CHECK_REPORT=$$@.new CHECK_PATHS=$$(basename $$@)_paths.txt \
	  $$(call run_sta,scripts/flat_timing.tcl,$$(basename $$@).log)
	mv $$@.new $$@

$$($(1)_FLAT_143): $$($(1)_CHECK_DIR)/flat_timing_%.txt: FORCE
	$$(call require_files,$$($(1)_CHECK_FILES))
	@rm -f $$@
	@mkdir -p $$(dir $$@)
	env $$($(1)_CHECK_ENV) $$(call corner_env,$(1),$$*) CHECK_SCRATCH=$$(basename $$@)_spef CHECK_MODE=func \
	  CHECK_REPORT=$$@.new CHECK_PATHS=$$(basename $$@)_paths.txt \
	  $$(call run_sta,scripts/flat_timing.tcl,$$(basename $$@).log)
	mv $$@.new $$@

# TOPMETAL2 SPACING
# The GDS, or the DEF's special wires while there is no GDS.
$(1)-tm2-spacing: $$($(1)_CHECK_DIR)/tm2_spacing.txt
	$$(call judge_reports,$$^)

$$($(1)_CHECK_DIR)/tm2_spacing.txt: FORCE
	$$(call require_files,$$($(1)_TM2_LAYOUT))
	@rm -f $$@
	@mkdir -p $$(dir $$@)
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py check --layout $$($(1)_TM2_LAYOUT) --top $$($(1)_MODULE) --tech $(KLAYOUT_TECH) \
	  --lef $$($(1)_TM2_LEFS) --report $$@.new $$($(1)_TM2_EMPTY) > $$(basename $$@).log 2>&1 \
	  || { tail -n 30 $$(basename $$@).log; exit 1; }
	mv $$@.new $$@

# CLOCK PATH SLEW
# Measured only where the SDC limits it, in every mode at every corner.
$(1)_SLEW_REPORTS := $$(foreach mode,$(SLEW_MODES),$$(foreach corner,$(SLEW_CORNERS),$$($(1)_CHECK_DIR)/clock_slew_$$(mode)_$$(corner).txt))

$(1)-clock-slew: $$($(1)_SLEW_REPORTS)
	$$(call judge_reports,$$^)

$$($(1)_SLEW_REPORTS): $$($(1)_CHECK_DIR)/clock_slew_%.txt: FORCE
	$$(call require_files,$$($(1)_CHECK_FILES))
	@rm -f $$@
	@mkdir -p $$(dir $$@)
	env $$($(1)_CHECK_ENV) $$(call corner_env,$(1),$$(word 2,$$(subst _, ,$$*))) CHECK_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  CHECK_SCRATCH=$$(basename $$@)_spef CHECK_REPORT=$$@.new \
	  $$(call run_sta,scripts/clock_slew.tcl,$$(basename $$@).log)
	mv $$@.new $$@

$(1)-layout-checks: $(1)-clock-insertion $(1)-flat-timing $(1)-tm2-spacing $(1)-clock-slew

# BAD INPUTS
# Each check must miss on a copy of the level's own input made bad.
$(1)-layout-checks-bad: $$(if $$($(1)_TM2_EMPTY),,$(1)-tm2-spacing-bad)
	$$(call require_files,$$($(1)_CHECK_FILES))
	@rm -rf $$($(1)_CHECK_BAD)/timing
	@mkdir -p $$($(1)_CHECK_BAD)/timing
	$(PYTHON) scripts/break_spef.py --spef $$($(1)_CHECK_FINAL).spef --net '$(or $($(1)_BAD_CLOCK_NET),$(BAD_CLOCK_NET))' \
	  --scale $(BAD_CLOCK_SCALE) --out $$($(1)_CHECK_BAD)/timing/clock_net.spef
	env $$($(1)_CHECK_ENV) $$(call corner_env,$(1),slow) CHECK_SCRATCH=$$($(1)_CHECK_BAD)/timing/spef \
	  CHECK_SPEF=$$($(1)_CHECK_BAD)/timing/clock_net.spef CHECK_REPORT=$$($(1)_CHECK_BAD)/timing/clock_insertion.txt \
	  $$(call run_sta,scripts/clock_insertion.tcl,$$($(1)_CHECK_BAD)/timing/clock_insertion.log)
	$$(call expect_miss,$$($(1)_CHECK_BAD)/timing/clock_insertion.txt,^miss\tskew\t)
	sed 's/^set grade_period 7\.0$$$$/set grade_period 5.0/' $$($(1)_SDC) > $$($(1)_CHECK_BAD)/timing/short_period.sdc
	grep -q '^set grade_period 5.0$$$$' $$($(1)_CHECK_BAD)/timing/short_period.sdc
	env $$($(1)_CHECK_ENV) $$(call corner_env,$(1),slow) CHECK_SCRATCH=$$($(1)_CHECK_BAD)/timing/spef CHECK_MODE=func \
	  CHECK_SDC=$$($(1)_CHECK_BAD)/timing/short_period.sdc CHECK_REPORT=$$($(1)_CHECK_BAD)/timing/flat_timing.txt \
	  CHECK_PATHS=$$($(1)_CHECK_BAD)/timing/flat_timing_paths.txt \
	  $$(call run_sta,scripts/flat_timing.tcl,$$($(1)_CHECK_BAD)/timing/flat_timing.log)
	$$(call expect_miss,$$($(1)_CHECK_BAD)/timing/flat_timing.txt,^miss\tsetup\t)
	{ cat $$($(1)_SDC); echo '$(BAD_SLEW_LIMIT)'; } > $$($(1)_CHECK_BAD)/timing/slew_limit.sdc
	env $$($(1)_CHECK_ENV) $$(call corner_env,$(1),slow) CHECK_SCRATCH=$$($(1)_CHECK_BAD)/timing/spef CHECK_MODE=func \
	  CHECK_SDC=$$($(1)_CHECK_BAD)/timing/slew_limit.sdc CHECK_REPORT=$$($(1)_CHECK_BAD)/timing/clock_slew.txt \
	  $$(call run_sta,scripts/clock_slew.tcl,$$($(1)_CHECK_BAD)/timing/clock_slew.log)
	$$(call expect_miss,$$($(1)_CHECK_BAD)/timing/clock_slew.txt,^miss\tclock path slew\t)

# Three lines added beside a TopMetal2 strap, of which exactly the wide one
# over 120 um must be found.
$(1)-tm2-spacing-bad:
	$$(call require_files,$$($(1)_TM2_LAYOUT))
	@rm -rf $$($(1)_CHECK_BAD)/tm2
	@mkdir -p $$($(1)_CHECK_BAD)/tm2
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py break --layout $$($(1)_TM2_LAYOUT) --top $$($(1)_MODULE) --tech $(KLAYOUT_TECH) \
	  --lef $$($(1)_TM2_LEFS) --out $$($(1)_CHECK_BAD)/tm2/lines.gds --expected $$($(1)_CHECK_BAD)/tm2/expected.txt
	$(KLAYOUT_PYTHON) scripts/tm2_spacing.py check --layout $$($(1)_CHECK_BAD)/tm2/lines.gds --top $$($(1)_MODULE) \
	  --report $$($(1)_CHECK_BAD)/tm2/tm2_spacing.txt
	$$(call expect_miss,$$($(1)_CHECK_BAD)/tm2/tm2_spacing.txt,^miss\tTopMetal2 spacing\t)
	test "$$$$(grep -c '^violation' $$($(1)_CHECK_BAD)/tm2/tm2_spacing.txt)" = 1
	grep -qF "$$$$(cat $$($(1)_CHECK_BAD)/tm2/expected.txt)" $$($(1)_CHECK_BAD)/tm2/tm2_spacing.txt
endef

$(foreach level,$(LEVELS),$(eval $(call layout_check_rules,$(level))))

# ALL LEVELS
.PHONY: layout-checks layout-checks-bad
layout-checks: $(foreach level,$(MISSION_LEVELS),$(level)-layout-checks)
layout-checks-bad: $(foreach level,$(MISSION_LEVELS),$(level)-layout-checks-bad)
