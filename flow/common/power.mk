# WORKLOAD POWER IN THE BLOCK VIEWS
# Each level's Liberty views carry its power at the sustained rate, so that
# an integrator's power and drop analysis counts the block. The activity is
# the sign-off's workload run on the final netlist over the power window
# that the configuration names, redone in a folder of its own. A power run
# of the final netlist in sta with that activity gives the power at each
# view corner, with the blocks inside counted by their own power views. The
# SRAMs' clock pin power is then taken from their access counts, because
# the power run weighs the macros' enable conditions as if the enables were
# independent.
#
# The same runs on the whole workload (the window set to the run's ends)
# give the average power of the workload for comparison. Its views stay in
# the level's power folder and are not handed off.
POWER_CORNERS := $(VIEW_CORNERS)
POWER_ACTIVITY_MIN_PCT ?= 99
POWER_KINDS := window whole
POWER_ARGS_window :=
POWER_ARGS_whole := -D power_from=workload_from_ns -D power_to=workload_to_ns

design_clock = $(shell $(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0][sys.argv[2]])' $(1) $(2) 2>/dev/null)

# power_view_dir LEVEL,KIND: where the level's views with that activity's power stand.
power_view_dir = $(if $(filter window,$(2)),$(BUILD)/$(1)/power_views,$(BUILD)/$(1)/power/$(2)/views)

define power_level
$(1)_MODULE ?= $(1)
$(1)_POWER_DIR := $(BUILD)/$(1)/power
$(1)_POWER_CLOCK = $$(call design_clock,$$($(1)_DESIGN),port)
$(1)_POWER_PERIOD_NS = $$(call design_clock,$$($(1)_DESIGN),period_ns)
$(1)_POWER_SRAMS ?= $$(filter RM_IHPSG13_1P_%,$$(patsubst %_typ_1p20V_25C.lib,%,$$(notdir $$($(1)_MACRO_LIBS_TYP))))

.PHONY: $(1)-power-views $(1)-power-views-bad $(1)-power-table
$(1)-power-views: $$(foreach corner,$(POWER_CORNERS),$$(call power_view_dir,$(1),window)/$$($(1)_MODULE)_$$(corner).lib)

# POWER TABLE
# Total and split per corner, for the window and the whole workload.
$(1)-power-table: $$($(1)_POWER_DIR)/power_table.tsv
	cat $$<

$$($(1)_POWER_DIR)/power_table.tsv: scripts/power_table.py \
  $$(foreach kind,$(POWER_KINDS),$$(foreach corner,$(POWER_CORNERS),$$($(1)_POWER_DIR)/$$(kind)/$(1)_$$(corner).json \
    $$(if $$($(1)_POWER_SRAMS),$$($(1)_POWER_DIR)/$$(kind)/sram_$$(corner).json)))
	$(PYTHON) scripts/power_table.py --level $(1) --folder $$($(1)_POWER_DIR) --kinds $(POWER_KINDS) \
	  --corners $(POWER_CORNERS) --blocks "$$($(1)_BLACKBOXES)" --srams "$$($(1)_POWER_SRAMS)" > $$@.new
	mv $$@.new $$@
endef

# power_rules LEVEL,KIND
define power_rules
$(1)_$(2)_DIR := $(BUILD)/$(1)/power/$(2)
$(1)_$(2)_ACTIVITY ?= $$($(1)_$(2)_DIR)/signoff/activity/activity.tcl

# power_liberty CORNER: the kit's cells, the SRAMs, and each block inside by
# its power view of the same activity.
$(1)_$(2)_liberty = $$(CELL_LIB_$$(call corner_name,$$(1))) \
  $$(filter-out $$(foreach block,$$($(1)_BLACKBOXES),%/$$(block)_$$(1).lib),$$($(1)_MACRO_LIBS_$$(call corner_name,$$(1)))) \
  $$(foreach block,$$($(1)_BLACKBOXES),$$(call power_view_dir,$$(call block_from,$(1),$$(block)),$(2))/$$(block)_$$(1).lib)

# WORKLOAD ACTIVITY
# Only the power check runs, into its own folder, so that the last whole
# sign-off run is kept. The sign-off reads the layout under build/, which
# must then be the one of this build. LEVEL_KIND_ACTIVITY can name the
# activity of another run of the same layout instead.
$$($(1)_$(2)_DIR)/signoff/activity/activity.tcl: $$($(1)_OUT)/6_final.odb $$($(1)_DESIGN) signoff/$(1).toml $$(wildcard tb/*)
	@test "$$$$(realpath $(BUILD))" = "$$$$(realpath build)" || { echo "the sign-off reads build/, not $(BUILD)"; exit 1; }
	@rm -rf $$($(1)_$(2)_DIR)/signoff
	@mkdir -p $$($(1)_$(2)_DIR)
	$(SIGNOFF) run signoff/$(1).toml --only power $(POWER_ARGS_$(2)) --out $$($(1)_$(2)_DIR)/signoff \
	  > $$($(1)_$(2)_DIR)/signoff.log 2>&1 || { tail -n 30 $$($(1)_$(2)_DIR)/signoff.log; exit 1; }
	test -s $$@

# POWER RUN AT EACH CORNER
$$(foreach corner,$(POWER_CORNERS),$$($(1)_$(2)_DIR)/$(1)_$$(corner).json): $$($(1)_$(2)_DIR)/$(1)_%.json: \
  $$($(1)_$(2)_ACTIVITY) $$($(1)_OUT)/6_final.odb $$($(1)_SDC) \
  scripts/level_power.tcl scripts/timing_session.tcl \
  $$(foreach block,$$($(1)_BLACKBOXES),$$(call power_view_dir,$$(call block_from,$(1),$$(block)),$(2))/$$(block)_%.lib)
	@test -n "$$(CAP_SCALE_$$*)" || { echo "no capacitance scale for the corner $$*"; exit 1; }
	@rm -f $$@ $$(basename $$@).txt
	env CHECK_LEVEL=$$($(1)_MODULE) CHECK_THREADS=$(THREADS) CHECK_CORNER=$$* \
	  CHECK_LIBERTY="$$(call $(1)_$(2)_liberty,$$*)" CHECK_NETLISTS=$$($(1)_OUT)/6_final.v CHECK_BLOCKS= \
	  CHECK_SPEF=$$($(1)_OUT)/6_final.spef CHECK_CAP_SCALE=$$(CAP_SCALE_$$*) CHECK_SCRATCH=$$(basename $$@)_spef \
	  CHECK_SDC=$$($(1)_SDC) GRADE_PERIOD=$$($(1)_POWER_PERIOD_NS) CHECK_ACTIVITY=$$($(1)_$(2)_ACTIVITY) \
	  CHECK_ACTIVITY_MIN_PCT=$(POWER_ACTIVITY_MIN_PCT) CHECK_SRAMS="$$($(1)_POWER_SRAMS)" \
	  CHECK_BLOCK_CELLS="$$($(1)_BLACKBOXES)" CHECK_MACROS=$$(basename $$@)_macros.tsv \
	  CHECK_SRAM_PINS=$$(basename $$@)_srams.tsv CHECK_POWER=$$@.new CHECK_REPORT=$$(basename $$@).txt \
	  $$(call run_sta,scripts/level_power.tcl,$$(basename $$@).log)
	$$(call judge_reports,$$(basename $$@).txt)
	mv $$@.new $$@

# SRAM CLOCK PIN POWER
$$(foreach corner,$(POWER_CORNERS),$$($(1)_$(2)_DIR)/sram_$$(corner).json): $$($(1)_$(2)_DIR)/sram_%.json: \
  $$($(1)_$(2)_DIR)/$(1)_%.json scripts/sram_power.py
	$(PYTHON) scripts/sram_power.py --corner $$* --pins $$($(1)_$(2)_DIR)/$(1)_$$*_srams.tsv \
	  --out $$@.new > $$(basename $$@).txt
	mv $$@.new $$@

# VIEWS WITH POWER
$$(foreach corner,$(POWER_CORNERS),$$(call power_view_dir,$(1),$(2))/$$($(1)_MODULE)_$$(corner).lib): $$(call power_view_dir,$(1),$(2))/$$($(1)_MODULE)_%.lib: \
  $$($(1)_OUT)/views/$$($(1)_MODULE)_%.lib $$($(1)_$(2)_DIR)/$(1)_%.json scripts/liberty_power.py \
  $$(if $$($(1)_POWER_SRAMS),$$($(1)_$(2)_DIR)/sram_%.json)
	@test -n "$$($(1)_POWER_PERIOD_NS)" || { echo "$$($(1)_DESIGN) gives no clock period"; exit 1; }
	@mkdir -p $$(dir $$@)
	$(PYTHON) scripts/liberty_power.py --view $$< --power $$($(1)_$(2)_DIR)/$(1)_$$*.json \
	  $$(if $$($(1)_POWER_SRAMS),--add $$($(1)_$(2)_DIR)/sram_$$*.json) \
	  --period-ns $$($(1)_POWER_PERIOD_NS) --clock $$($(1)_POWER_CLOCK) --rail VDD \
	  --source "the power run $$($(1)_$(2)_DIR)/$(1)_$$*.json on the $(2) activity of $$($(1)_$(2)_ACTIVITY)$$(if $$($(1)_POWER_SRAMS), and the SRAM clock pin power of $$($(1)_$(2)_DIR)/sram_$$*.json)" \
	  --out $$@.new
	mv $$@.new $$@
endef

# BAD INPUT
# The activity of the ports alone must fail the power run's activity check.
define power_bad_rules
$(1)-power-views-bad: $$($(1)_window_ACTIVITY) \
  $$(foreach block,$$($(1)_BLACKBOXES),$$(call power_view_dir,$$(call block_from,$(1),$$(block)),window)/$$(block)_typ.lib)
	@rm -rf $$($(1)_POWER_DIR)/bad
	@mkdir -p $$($(1)_POWER_DIR)/bad
	grep -v '^set "::so::activity([^)]*\.' $$< > $$($(1)_POWER_DIR)/bad/ports.tcl
	env CHECK_LEVEL=$$($(1)_MODULE) CHECK_THREADS=$(THREADS) CHECK_CORNER=typ \
	  CHECK_LIBERTY="$$(call $(1)_window_liberty,typ)" CHECK_NETLISTS=$$($(1)_OUT)/6_final.v CHECK_BLOCKS= \
	  CHECK_SPEF=$$($(1)_OUT)/6_final.spef CHECK_CAP_SCALE=1.0 CHECK_SDC=$$($(1)_SDC) GRADE_PERIOD=$$($(1)_POWER_PERIOD_NS) \
	  CHECK_ACTIVITY=$$($(1)_POWER_DIR)/bad/ports.tcl CHECK_ACTIVITY_MIN_PCT=$(POWER_ACTIVITY_MIN_PCT) \
	  CHECK_SRAMS="$$($(1)_POWER_SRAMS)" CHECK_BLOCK_CELLS="$$($(1)_BLACKBOXES)" \
	  CHECK_MACROS=$$($(1)_POWER_DIR)/bad/macros.tsv \
	  CHECK_SRAM_PINS=$$($(1)_POWER_DIR)/bad/srams.tsv CHECK_POWER=$$($(1)_POWER_DIR)/bad/power.json \
	  CHECK_REPORT=$$($(1)_POWER_DIR)/bad/report.txt \
	  $$(call run_sta,scripts/level_power.tcl,$$($(1)_POWER_DIR)/bad/power.log)
	$$(call expect_miss,$$($(1)_POWER_DIR)/bad/report.txt,^miss\tactivity\t)
endef

$(foreach level,$(LEVELS),$(eval $(call power_level,$(level))))
$(foreach level,$(LEVELS),$(foreach kind,$(POWER_KINDS),$(eval $(call power_rules,$(level),$(kind)))))
$(foreach level,$(LEVELS),$(eval $(call power_bad_rules,$(level))))

.PHONY: power-views power-table
power-views: $(foreach level,$(MISSION_LEVELS),$(level)-power-views)
power-table: $(foreach level,$(MISSION_LEVELS),$(level)-power-table)

# POWER BY UNIT
# The sign-off's power on the window, split by unit and register group, from
# a sign-off folder of the level: the last whole run by default.
define power_unit_rules
$(1)_POWER_UNITS_FROM ?= $(BUILD)/signoff/$(1)

.PHONY: $(1)-power-units
$(1)-power-units:
	@mkdir -p $$($(1)_POWER_DIR)
	$(PYTHON) scripts/power_units.py --level $(1) --period-ns $$($(1)_POWER_PERIOD_NS) \
	  --instances $$($(1)_POWER_UNITS_FROM)/power/instances.tsv \
	  --netlist $$($(1)_POWER_UNITS_FROM)/layout/final.v \
	  --activity $$($(1)_POWER_UNITS_FROM)/activity/activity.tcl \
	  --units $$($(1)_POWER_DIR)/units.tsv --groups $$($(1)_POWER_DIR)/groups.tsv
	column -t -s '	' $$($(1)_POWER_DIR)/units.tsv

endef

$(foreach level,$(LEVELS),$(eval $(call power_unit_rules,$(level))))

# POWER BEFORE ROUTING
# The layout after the clock tree, with wires estimated from placement, on
# the activity that the sign-off's simulation gives for its netlist
# (LEVEL-power-placed-activity, the power check's first steps; the check
# itself stops there for want of routed wires). The SRAMs and blocks
# count with their timing views' power, so the level's own cells compare.
define power_placed_rules
$(1)_PLACED_DIR := $$($(1)_POWER_DIR)/placed

$$($(1)_PLACED_DIR)/signoff/activity/activity.tcl: $$($(1)_OUT)/4_cts.def $$($(1)_DESIGN) $$(wildcard tb/*)
	@test "$$$$(realpath $(BUILD))" = "$$$$(realpath build)" || { echo "the sign-off reads build/, not $(BUILD)"; exit 1; }
	@rm -rf $$($(1)_PLACED_DIR)/signoff
	@mkdir -p $$($(1)_PLACED_DIR)
	-$(SIGNOFF) run signoff/$(1).toml --only power -D layout=$$($(1)_OUT)/4_cts --out $$($(1)_PLACED_DIR)/signoff \
	  > $$($(1)_PLACED_DIR)/signoff.log 2>&1
	@test -s $$@ || { tail -n 30 $$($(1)_PLACED_DIR)/signoff.log; echo "no activity for the placed layout"; exit 1; }

$$($(1)_PLACED_DIR)/instances.tsv: $$($(1)_PLACED_DIR)/signoff/activity/activity.tcl scripts/placed_power.tcl
	env POWER_LEFS="$(TECH_LEF) $(CELL_LEF) $$($(1)_MACRO_LEFS)" \
	  POWER_LIBS="$(CELL_LIB_TYP) $$($(1)_MACRO_LIBS_TYP)" POWER_DEF=$$($(1)_OUT)/4_cts.def \
	  POWER_SDC=$$($(1)_SDC) PLATFORM_DIR=$(PLATFORM_DIR) POWER_ACTIVITY=$$< POWER_TABLE=$$@.new \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) scripts/placed_power.tcl > $$($(1)_PLACED_DIR)/power.log 2>&1 \
	  || { tail -n 30 $$($(1)_PLACED_DIR)/power.log; exit 1; }
	grep -q 'PLACED POWER DONE' $$($(1)_PLACED_DIR)/power.log
	mv $$@.new $$@

.PHONY: $(1)-power-placed
$(1)-power-placed: $$($(1)_PLACED_DIR)/instances.tsv scripts/power_units.py
	$(PYTHON) scripts/power_units.py --level $(1) --period-ns $$($(1)_POWER_PERIOD_NS) --instances $$< \
	  --netlist $$($(1)_PLACED_DIR)/signoff/layout/final.v \
	  --activity $$($(1)_PLACED_DIR)/signoff/activity/activity.tcl \
	  --units $$($(1)_PLACED_DIR)/units.tsv --groups $$($(1)_PLACED_DIR)/groups.tsv
	column -t -s '	' $$($(1)_PLACED_DIR)/units.tsv
endef

$(foreach level,$(LEVELS),$(eval $(call power_placed_rules,$(level))))
