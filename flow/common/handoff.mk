# HAND-OFF
# make handoff packs the final layouts that $(BUILD) holds, with their
# views, into one folder for chip integration. It rebuilds none of the
# layouts, so that the folder holds what was signed off: run it after make
# signoff, in the checkout that built them. It makes the power views from
# them where they are missing.
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LEVELS := pma_tile inula_pma
HANDOFF_MODES := func shift

# SPEED GRADES
# Both grades are signed off on the same layout, which closes at the 143 MHz
# grade's period. A mode whose constraints depend on the grade has a file
# for each grade, such as pma_tile_func_133.sdc. The tile's shift mode holds
# no period of the grade, so one file serves both, while the top's shift
# mode keeps the crossing and reset bounds at one functional clk period.
HANDOFF_GRADES := 133 143
HANDOFF_PERIOD_133 := 7.52
HANDOFF_PERIOD_143 := 7.0
HANDOFF_LAYOUT_GRADE := 143
pma_tile_HANDOFF_GRADED_MODES := func
inula_pma_HANDOFF_GRADED_MODES := func shift
handoff_sdc_stems = $(foreach mode,$(HANDOFF_MODES), \
  $(if $(filter $(mode),$($(1)_HANDOFF_GRADED_MODES)),$(addprefix $(mode)_,$(HANDOFF_GRADES)),$(mode)))

# LEVEL_HANDOFF_FROM is the build folder that a level is packed from, by
# default the level's own.

# Liberty with the window's power once the power views exist, the timing
# views alone until then. make handoff HANDOFF_POWER= packs the timing views
# alone, and the manifest says so.
HANDOFF_POWER := $(wildcard flow/common/power.mk)
handoff_liberty = $($(1)_HANDOFF_FROM)/$(if $(HANDOFF_POWER),power_views,views)/$(1)_$(2).lib
handoff_liberty_target = $(notdir $($(1)_HANDOFF_FROM))-$(if $(HANDOFF_POWER),power-views,views)

# The conditions that each corner's Liberty must state.
HANDOFF_VOLTAGE_slow := 1.08
HANDOFF_VOLTAGE_typ := 1.20
HANDOFF_VOLTAGE_fast := 1.32
HANDOFF_TEMPERATURE_slow := 125.0
HANDOFF_TEMPERATURE_typ := 25.0
HANDOFF_TEMPERATURE_fast := -40.0

handoff_level_files = $(addprefix $(HANDOFF_DIR)/$(1),.gds .lef .v _physical.v \
  $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach stem,$(call handoff_sdc_stems,$(1)),_$(stem).sdc))
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_files,$(level)))

# handoff_write_sdc LEVEL,MODE,PERIOD,SDC,LOG
define handoff_write_sdc
env CHECK_LEVEL=$(1) CHECK_THREADS=$(THREADS) CHECK_CORNER=slow CHECK_LIBERTY="$(call check_liberty,$(1),slow)" \
  CHECK_NETLISTS="$(HANDOFF_DIR)/$(1)_physical.v $(foreach block,$($(1)_BLACKBOXES),$(HANDOFF_DIR)/$(block)_physical.v)" \
  CHECK_SPEF=$(HANDOFF_DIR)/$(1)_slow.spef CHECK_BLOCKS="$(foreach block,$($(1)_BLACKBOXES),$(block) $(HANDOFF_DIR)/$(block)_slow.spef)" \
  CHECK_CAP_SCALE=1.0 CHECK_SCRATCH=$($(1)_HANDOFF_FROM)/handoff_spef CHECK_SDC=$($(1)_SDC) CHECK_MODE=$(2) \
  GRADE_PERIOD=$(3) HANDOFF_SDC=$(4) $(call run_sta,scripts/write_mode_sdc.tcl,$(5))
endef

# Two constraint files are alike when their commands are, whatever their
# header says.
handoff_same_sdc = cmp -s <(grep -v '^\#' $(1)) <(grep -v '^\#' $(2))

define handoff_rules
$(1)_HANDOFF_FROM ?= $(BUILD)/$(1)

# LAYOUT AND ABSTRACT
$(HANDOFF_DIR)/$(1).gds: FORCE
	$$(call require_files,$$($(1)_HANDOFF_FROM)/6_final.gds)
	@mkdir -p $$(dir $$@)
	cp $$($(1)_HANDOFF_FROM)/6_final.gds $$@

# The views are made from the final layout where they are missing.
$(HANDOFF_DIR)/$(1).lef: $$($(1)_HANDOFF_FROM)/views/$(1).lef FORCE
	$$(call require_files,$$($(1)_HANDOFF_FROM)/views/$(1).lef)
	@mkdir -p $$(dir $$@)
	cp $$($(1)_HANDOFF_FROM)/views/$(1).lef $$@

# NETLISTS
# Both from the final database in one session.
$(HANDOFF_DIR)/$(1)_physical.v: $(HANDOFF_DIR)/$(1).v ;

$(HANDOFF_DIR)/$(1).v: FORCE
	$$(call require_files,$$($(1)_HANDOFF_FROM)/6_final.odb)
	@mkdir -p $$(dir $$@) $$($(1)_HANDOFF_FROM)/logs
	@rm -f $(HANDOFF_DIR)/$(1)_physical.v
	env HANDOFF_DATABASE=$$($(1)_HANDOFF_FROM)/6_final.odb HANDOFF_NETLIST=$$@ HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(1)_physical.v \
	  $$(call run_layout,scripts/write_netlists.tcl,$$($(1)_HANDOFF_FROM)/logs/handoff_netlists.log)

# PARASITICS
# The nominal extraction with its capacitance scaled as sign-off scales it
# at each corner.
$$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)_$$(corner).spef): $(HANDOFF_DIR)/$(1)_%.spef: FORCE
	$$(call require_files,$$($(1)_HANDOFF_FROM)/6_final.spef)
	@mkdir -p $$(dir $$@)
	test "$$$$(grep -c '^\*C_UNIT 1 PF$$$$' $$($(1)_HANDOFF_FROM)/6_final.spef)" = 1
	sed 's/^\*C_UNIT 1 PF$$$$/*C_UNIT $$(CAP_SCALE_$$*) PF/' $$($(1)_HANDOFF_FROM)/6_final.spef > $$@

# LIBERTY
# The power views are made here from the final layout when they are missing
# or older than it; the layout itself is not rebuilt.
$$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(1)_$$(corner).lib): $(HANDOFF_DIR)/$(1)_%.lib: $$(call handoff_liberty,$(1),%) FORCE
	@test -f $$(call handoff_liberty,$(1),$$*) || { echo "$$(call handoff_liberty,$(1),$$*) is missing: make $$(call handoff_liberty_target,$(1))"; exit 1; }
	@mkdir -p $$(dir $$@)
	grep -qxF '  nom_voltage : $$(HANDOFF_VOLTAGE_$$*);' $$(call handoff_liberty,$(1),$$*)
	grep -qxF '  nom_temperature : $$(HANDOFF_TEMPERATURE_$$*);' $$(call handoff_liberty,$(1),$$*)
	test -z "$$(HANDOFF_POWER)" || grep -q '^ *cell_leakage_power :' $$(call handoff_liberty,$(1),$$*)
	test -z "$$(HANDOFF_POWER)" || grep -q '^ *internal_power *(' $$(call handoff_liberty,$(1),$$*)
	cp $$(call handoff_liberty,$(1),$$*) $$@

# CONSTRAINTS
# One file a mode and grade, read on the flat layout at the slow corner and
# written back as plain SDC. The reference registers of the port budgets are
# then named, and the file reads without a variable or the sign-off's own
# files.
$(1)_HANDOFF_SDC_INPUTS = $(HANDOFF_DIR)/$(1)_physical.v $(HANDOFF_DIR)/$(1)_slow.spef \
  $$(foreach block,$$($(1)_BLACKBOXES),$(HANDOFF_DIR)/$$(block)_physical.v $(HANDOFF_DIR)/$$(block)_slow.spef)

$$(foreach mode,$$($(1)_HANDOFF_GRADED_MODES),$$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/$(1)_$$(mode)_$$(grade).sdc)): \
  $(HANDOFF_DIR)/$(1)_%.sdc: $$($(1)_HANDOFF_SDC_INPUTS)
	$$(call require_files,$$($(1)_SDC))
	$$(call handoff_write_sdc,$(1),$$(word 1,$$(subst _, ,$$*)),$$(HANDOFF_PERIOD_$$(word 2,$$(subst _, ,$$*))),$$@,$$($(1)_HANDOFF_FROM)/logs/handoff_sdc_$$*.log)

# A mode with one file is written at the layout's grade, and again at the
# 133 MHz grade to a scratch copy that must match it.
$$(foreach mode,$$(filter-out $$($(1)_HANDOFF_GRADED_MODES),$(HANDOFF_MODES)),$(HANDOFF_DIR)/$(1)_$$(mode).sdc): \
  $(HANDOFF_DIR)/$(1)_%.sdc: $$($(1)_HANDOFF_SDC_INPUTS)
	$$(call require_files,$$($(1)_SDC))
	@mkdir -p $$($(1)_HANDOFF_FROM)/handoff_sdc
	$$(call handoff_write_sdc,$(1),$$*,$(HANDOFF_PERIOD_$(HANDOFF_LAYOUT_GRADE)),$$@,$$($(1)_HANDOFF_FROM)/logs/handoff_sdc_$$*.log)
	$$(call handoff_write_sdc,$(1),$$*,$(HANDOFF_PERIOD_133),$$($(1)_HANDOFF_FROM)/handoff_sdc/$(1)_$$*_133.sdc,$$($(1)_HANDOFF_FROM)/logs/handoff_sdc_$$*_133.log)
	$$(call handoff_same_sdc,$$@,$$($(1)_HANDOFF_FROM)/handoff_sdc/$(1)_$$*_133.sdc) || \
	  { echo "$(1) in mode $$* differs between the grades, so it needs a file for each"; rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

# MANIFEST
# Every file with its checksum and size, the commit of the checkout that
# packed them and whether its tree was clean, and each level's final-stage
# stamp, which names the inputs that the layout was built from. Files of an
# earlier pack that are no longer made are removed.
.PHONY: handoff
handoff: $(HANDOFF_DIR)/MANIFEST.tsv

$(HANDOFF_DIR)/MANIFEST.tsv: $(HANDOFF_FILES)
	$(call require_files,$(foreach level,$(HANDOFF_LEVELS),$($(level)_HANDOFF_FROM)/6_final.hash))
	for file in $(HANDOFF_DIR)/*; do \
	  case " $(notdir $(HANDOFF_FILES) $@) " in *" $${file##*/} "*) ;; *) echo "removing $$file"; rm -rf $$file ;; esac; \
	done
	{ printf 'commit\t%s\t%s\n' "$$(git rev-parse HEAD)" "$$(test -z "$$(git status --porcelain)" && echo clean || echo modified)"; \
	  printf 'liberty\t%s\n' "$(if $(HANDOFF_POWER),power views with the power at the sustained rate,timing views without power)"; \
	  $(foreach grade,$(HANDOFF_GRADES),printf 'grade\t%s MHz\t%s ns\n' $(grade) $(HANDOFF_PERIOD_$(grade));) \
	  $(foreach level,$(HANDOFF_LEVELS),printf 'layout\t%s\t%s\n' $(notdir $($(level)_HANDOFF_FROM)) "$$(cut -c1-64 $($(level)_HANDOFF_FROM)/6_final.hash)";) \
	  cd $(HANDOFF_DIR) && for file in $(notdir $(HANDOFF_FILES)); do \
	    printf 'file\t%s\t%s\t%s\n' $$file "$$(sha256sum $$file | cut -c1-64)" "$$(stat -c %s $$file)"; \
	  done; } > $@.new
	mv $@.new $@

# VIEW CHECK
# Each Liberty view against the flat design it models, at the slow and the
# fast corner, in the functional mode at each grade and in the shift mode,
# from the hand-off files alone: the tile's view inside the top, and the
# top's view in a context of its own ports. The figures of the flat top serve
# both. The tolerance is derived in the integration notes.
VIEW_CHECK_CORNERS := slow fast
VIEW_CHECK_MODES := func shift
VIEW_CHECK_TOP := inula_pma
VIEW_CHECK_BLOCKS := $($(VIEW_CHECK_TOP)_BLACKBOXES)
VIEW_OPTIMISM ?= 0.05
VIEW_PESSIMISM ?= 0.17
VIEW_CHECK_DIR := $(LAYOUT_CHECKS_OUT)/views

# One stem per mode, grade and corner, such as func_133_slow or shift_slow.
# Shift runs at the layout's grade alone: its grades differ only in the
# crossing and reset bounds, which move the slack of the view and of the
# design alike.
VIEW_CHECK_GRADED := func
VIEW_CHECK_STEMS := $(foreach mode,$(VIEW_CHECK_MODES),$(if $(filter $(mode),$(VIEW_CHECK_GRADED)),$(addprefix $(mode)_,$(HANDOFF_GRADES)),$(mode)))
VIEW_CHECK_CASES := $(foreach stem,$(VIEW_CHECK_STEMS),$(foreach corner,$(VIEW_CHECK_CORNERS),$(stem)_$(corner)))
view_mode = $(firstword $(subst _, ,$(1)))
view_corner = $(lastword $(subst _, ,$(1)))
view_stem = $(patsubst %_$(call view_corner,$(1)),%,$(1))

# view_sdc CASE: the top's hand-off constraints, at the layout's grade where
# the case names none and the top has a file for each grade.
view_sdc = $(HANDOFF_DIR)/$(VIEW_CHECK_TOP)_$(call view_stem,$(1))$(if $(filter $(call view_stem,$(1)),$(call handoff_sdc_stems,$(VIEW_CHECK_TOP))),,_$(HANDOFF_LAYOUT_GRADE)).sdc

# RESET PINS
# rst_n is bounded by a maximum delay that ignores clock latency, which a
# Liberty view can only hold as a setup arc against its clock pin, with the
# clock tree behind that pin taken off the path. In shift mode test_mode
# passes the top's rst_n straight to the tiles' reset pins, and the view and
# the design then differ by that tree's early arrival at the register that
# ends the worst path. The flat session measures it, and the setup slack of
# these pins is judged less that clock credit, with the same limits. In the
# functional mode the top's rst_n reaches only the synchronizers, while its
# view, written with test_mode free, keeps the bypass into the tiles, so it
# is reported and not judged. The tiles' reset then comes from a clocked
# register and is judged as usual.
VIEW_UNCHECKED_func := rst_n
VIEW_UNCHECKED_shift :=
VIEW_CREDITED_func :=
VIEW_CREDITED_shift := rst_n */rst_n
VIEW_CLOCK_PIN := clk

handoff_netlists = $(foreach level,$(1),$(HANDOFF_DIR)/$(level)_physical.v)

# view_env CASE: the flat top's files and figures in a mode at a corner.
view_env = CHECK_LEVEL=$(VIEW_CHECK_TOP) CHECK_THREADS=$(THREADS) CHECK_CORNER=$(call view_corner,$(1)) CHECK_CAP_SCALE=1.0 \
  CHECK_MODE=$(call view_mode,$(1)) CHECK_SPEF=$(HANDOFF_DIR)/$(VIEW_CHECK_TOP)_$(call view_corner,$(1)).spef \
  CHECK_SDC=$(call view_sdc,$(1)) \
  CHECK_FIGURES=$(VIEW_CHECK_DIR)/flat_$(1).tsv CHECK_VIEW_OPTIMISM=$(VIEW_OPTIMISM) CHECK_VIEW_PESSIMISM=$(VIEW_PESSIMISM) \
  CHECK_VIEW_UNCHECKED="$(VIEW_UNCHECKED_$(call view_mode,$(1)))" \
  CHECK_VIEW_CREDITED="$(VIEW_CREDITED_$(call view_mode,$(1)))" CHECK_VIEW_CLOCK_PIN=$(VIEW_CLOCK_PIN)

VIEW_CHECK_INPUTS = $(call handoff_netlists,$(VIEW_CHECK_TOP) $(VIEW_CHECK_BLOCKS)) $(HANDOFF_DIR)/$(VIEW_CHECK_TOP).v \
  $(sort $(foreach case,$(VIEW_CHECK_CASES),$(call view_sdc,$(case)))) \
  $(foreach corner,$(VIEW_CHECK_CORNERS),$(foreach level,$(VIEW_CHECK_TOP) $(VIEW_CHECK_BLOCKS), \
  $(HANDOFF_DIR)/$(level)_$(corner).spef $(HANDOFF_DIR)/$(level)_$(corner).lib))

VIEW_REPORTS := $(foreach level,$(VIEW_CHECK_TOP) $(VIEW_CHECK_BLOCKS),$(foreach case,$(VIEW_CHECK_CASES),$(LAYOUT_CHECKS_OUT)/$(level)/view_check_$(case).txt))

.PHONY: handoff-check handoff-check-bad
handoff-check: $(VIEW_REPORTS)
	$(call judge_reports,$^)

# FLAT TOP
$(foreach case,$(VIEW_CHECK_CASES),$(VIEW_CHECK_DIR)/flat_$(case).tsv): $(VIEW_CHECK_DIR)/flat_%.tsv: FORCE
	$(call require_files,$(VIEW_CHECK_INPUTS))
	@rm -f $@
	@mkdir -p $(dir $@)
	env $(call view_env,$*) CHECK_VIEW_SESSION=flat CHECK_LIBERTY="$(call check_liberty,$(VIEW_CHECK_TOP),$(call view_corner,$*))" \
	  CHECK_NETLISTS="$(call handoff_netlists,$(VIEW_CHECK_TOP) $(VIEW_CHECK_BLOCKS))" \
	  CHECK_BLOCKS="$(foreach block,$(VIEW_CHECK_BLOCKS),$(block) $(HANDOFF_DIR)/$(block)_$(call view_corner,$*).spef)" \
	  CHECK_SCRATCH=$(VIEW_CHECK_DIR)/flat_$*_spef \
	  $(call run_sta,scripts/check_views.tcl,$(VIEW_CHECK_DIR)/flat_$*.log)

# TOP IN A CONTEXT
$(foreach case,$(VIEW_CHECK_CASES),$(LAYOUT_CHECKS_OUT)/$(VIEW_CHECK_TOP)/view_check_$(case).txt): \
  $(LAYOUT_CHECKS_OUT)/$(VIEW_CHECK_TOP)/view_check_%.txt: $(VIEW_CHECK_DIR)/flat_%.tsv
	@rm -f $@
	@mkdir -p $(dir $@)
	env $(call view_env,$*) CHECK_VIEW_SESSION=context CHECK_VIEW=$(HANDOFF_DIR)/$(VIEW_CHECK_TOP)_$(call view_corner,$*).lib \
	  CHECK_LIBERTY="$(CELL_LIB_$(call corner_name,$(call view_corner,$*))) $(HANDOFF_DIR)/$(VIEW_CHECK_TOP)_$(call view_corner,$*).lib" \
	  CHECK_VIEW_NETLIST=$(HANDOFF_DIR)/$(VIEW_CHECK_TOP).v CHECK_SCRATCH=$(dir $@)view_check_$* CHECK_REPORT=$@.new \
	  $(call run_sta,scripts/check_views.tcl,$(basename $@).log)
	mv $@.new $@

# BLOCKS IN THE TOP
# view_block_run BLOCK,CASE,VIEW,REPORT
define view_block_run
@rm -f $(4)
@mkdir -p $(dir $(4))
env $(call view_env,$(2)) CHECK_VIEW_SESSION=block CHECK_VIEW_BLOCK=$(1) CHECK_VIEW=$(3) \
  CHECK_LIBERTY="$(call check_liberty,$(VIEW_CHECK_TOP),$(call view_corner,$(2))) $(3)" CHECK_NETLISTS=$(HANDOFF_DIR)/$(VIEW_CHECK_TOP)_physical.v \
  CHECK_BLOCKS= CHECK_SCRATCH=$(basename $(4)) CHECK_REPORT=$(4).new \
  $(call run_sta,scripts/check_views.tcl,$(basename $(4)).log)
mv $(4).new $(4)
endef

define view_block_rules
$$(foreach case,$(VIEW_CHECK_CASES),$(LAYOUT_CHECKS_OUT)/$(1)/view_check_$$(case).txt): \
  $(LAYOUT_CHECKS_OUT)/$(1)/view_check_%.txt: $(VIEW_CHECK_DIR)/flat_%.tsv
	$$(call view_block_run,$(1),$$*,$(HANDOFF_DIR)/$(1)_$$(call view_corner,$$*).lib,$$@)
endef

$(foreach block,$(VIEW_CHECK_BLOCKS),$(eval $(call view_block_rules,$(block))))

# BAD INPUT
# The fast view of the first block, timed in the top at the slow corner,
# must show setup optimism in either mode, the functional one at the layout's
# grade. A copy of its slow view with the reset pin's setup arc cut by 0.1 ns
# must fail the credited setup in shift mode. Where two grades are packed,
# the top's shift files of the two must not compare alike.
VIEW_BAD_BLOCK := $(firstword $(VIEW_CHECK_BLOCKS))
VIEW_BAD_RESET_CUT := 0.1
VIEW_BAD_FUNC := func_$(HANDOFF_LAYOUT_GRADE)
view_bad_sdc = $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/$(VIEW_CHECK_TOP)_shift_$(grade).sdc)
view_bad_report = $(LAYOUT_CHECKS_OUT)/$(VIEW_BAD_BLOCK)/bad/view_check_$(1)_fast_at_slow.txt
view_bad_reset_view = $(LAYOUT_CHECKS_OUT)/$(VIEW_BAD_BLOCK)/bad/$(VIEW_BAD_BLOCK)_slow_reset_short.lib
view_bad_reset_report = $(LAYOUT_CHECKS_OUT)/$(VIEW_BAD_BLOCK)/bad/view_check_shift_slow_reset_short.txt

handoff-check-bad: $(VIEW_CHECK_DIR)/flat_$(VIEW_BAD_FUNC)_slow.tsv $(VIEW_CHECK_DIR)/flat_shift_slow.tsv
	$(call require_files,$(view_bad_sdc))
	$(if $(word 2,$(view_bad_sdc)),! $(call handoff_same_sdc,$(word 1,$(view_bad_sdc)),$(word 2,$(view_bad_sdc))))
	$(call view_block_run,$(VIEW_BAD_BLOCK),$(VIEW_BAD_FUNC)_slow,$(HANDOFF_DIR)/$(VIEW_BAD_BLOCK)_fast.lib,$(call view_bad_report,$(VIEW_BAD_FUNC)))
	$(call expect_miss,$(call view_bad_report,$(VIEW_BAD_FUNC)),^miss\tsetup optimism\t)
	$(call view_block_run,$(VIEW_BAD_BLOCK),shift_slow,$(HANDOFF_DIR)/$(VIEW_BAD_BLOCK)_fast.lib,$(call view_bad_report,shift))
	$(call expect_miss,$(call view_bad_report,shift),^miss\tsetup optimism\t)
	@mkdir -p $(dir $(view_bad_reset_view))
	awk -v cut=$(VIEW_BAD_RESET_CUT) '/^ *pin\(/ { reset = /pin\("rst_n"\)/ } reset && /timing_type/ { setup = /setup_rising/ } \
	  reset && setup && /^ *(values\()?"[-0-9.,]+"/ { line = ""; \
	    while (match($$0, /-?[0-9]+\.[0-9]+/)) { line = line substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) - cut); $$0 = substr($$0, RSTART + RLENGTH) } \
	    $$0 = line $$0; cut_rows++ } \
	  { print } END { exit cut_rows == 0 }' $(HANDOFF_DIR)/$(VIEW_BAD_BLOCK)_slow.lib > $(view_bad_reset_view)
	$(call view_block_run,$(VIEW_BAD_BLOCK),shift_slow,$(view_bad_reset_view),$(view_bad_reset_report))
	$(call expect_miss,$(view_bad_reset_report),^miss\tcredited setup optimism\t\+[0-9.]+ ns\x2c over [0-9.]+ ns: view less design less clock credit\x2c at u_tile\d/rst_n$$)

checks-bad: handoff-check-bad
