# CONTROL TREES
# The top's resets, scan enable, test mode and clock-gate test enable,
# measured on the flat hand-off top with its tiles at each corner. Case
# analysis holds scan_en and test_mode constant in both sign-off modes, so
# the layout flow's own mode, where they are free, is measured as well.
TREES_DIR := $(LAYOUT_CHECKS_OUT)/trees
TREES_TOP := inula_pma
TREES_BLOCKS := $($(TREES_TOP)_BLACKBOXES)
TREES_CORNERS := slow fast
TREES_MODES := func shift flow
TREES_CASES := $(foreach mode,$(TREES_MODES),$(foreach corner,$(TREES_CORNERS),$(mode)_$(corner)))
trees_mode = $(word 1,$(subst _, ,$(1)))
trees_corner = $(word 2,$(subst _, ,$(1)))

TREES_NETLISTS = $(foreach level,$(TREES_TOP) $(TREES_BLOCKS),$(HANDOFF_DIR)/$(level)_physical.v)
TREES_INPUTS = $(TREES_NETLISTS) $($(TREES_TOP)_SDC) \
  $(foreach corner,$(TREES_CORNERS),$(foreach level,$(TREES_TOP) $(TREES_BLOCKS),$(HANDOFF_DIR)/$(level)_$(corner).spef))

.PHONY: control-trees
control-trees: $(TREES_DIR)/summary.txt

$(TREES_DIR)/summary.txt: $(foreach case,$(TREES_CASES),$(TREES_DIR)/$(case).tsv)
	env CHECK_TREES_SESSION=summary CHECK_TREES_TABLES="$^" CHECK_REPORT=$@.new \
	  $(call run_sta,scripts/control_trees.tcl,$(TREES_DIR)/summary.log)
	mv $@.new $@
	cat $@

# The hand-off SPEFs carry each corner's capacitance already.
$(foreach case,$(TREES_CASES),$(TREES_DIR)/$(case).tsv): $(TREES_DIR)/%.tsv: FORCE
	$(call require_files,$(TREES_INPUTS))
	@rm -f $@
	@mkdir -p $(dir $@)
	env CHECK_LEVEL=$(TREES_TOP) CHECK_THREADS=$(THREADS) CHECK_MODE=$(call trees_mode,$*) \
	  CHECK_CORNER=$(call trees_corner,$*) CHECK_CAP_SCALE=1.0 CHECK_SDC=$($(TREES_TOP)_SDC) \
	  CHECK_LIBERTY="$(call check_liberty,$(TREES_TOP),$(call trees_corner,$*))" CHECK_NETLISTS="$(TREES_NETLISTS)" \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(TREES_TOP)_$(call trees_corner,$*).spef \
	  CHECK_BLOCKS="$(foreach block,$(TREES_BLOCKS),$(block) $(HANDOFF_DIR)/$(block)_$(call trees_corner,$*).spef)" \
	  CHECK_SCRATCH=$(TREES_DIR)/$*_spef CHECK_TREES_TABLE=$@ \
	  $(call run_sta,scripts/control_trees.tcl,$(TREES_DIR)/$*.log)

# FLOORPLAN CHECK OF THE FINAL LAYOUTS
# The placed layout's check again on each level's final DEF, where the
# buffers and delay cells of hold repair stand in the control trees and on
# the ports.
.PHONY: floorplan-final

define floorplan_final_rules
.PHONY: $(1)-floorplan-final
$(1)-floorplan-final: $(LAYOUT_CHECKS_OUT)/$(1)/floorplan_final.txt

$(LAYOUT_CHECKS_OUT)/$(1)/floorplan_final.txt: FORCE
	$$(call require_files,$(BUILD)/$(1)/6_final.def $(BUILD)/$(1)/2_floorplan.v)
	@rm -f $$@
	@mkdir -p $$(dir $$@)
	env $$($(1)_FLOW_ENV) CHECK_LEVEL=$$($(1)_MODULE) CHECK_DEF=$(BUILD)/$(1)/6_final.def \
	  CHECK_FLOORPLAN_NETLIST=$(BUILD)/$(1)/2_floorplan.v CHECK_REPORT=$$@.new \
	  $$(call run_layout,scripts/check_floorplan.tcl,$$(basename $$@).log)
	mv $$@.new $$@

# PORT BUFFERS ON A BAD LAYOUT
# The port buffer nearest its pin is moved 100 um further into the core in
# a copy of the placed layout, and the check must name its port among
# those beyond the distance.
.PHONY: $(1)-ports-bad
$(1)-ports-bad:
	$$(call require_files,$(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/2_floorplan.v)
	@rm -rf $(LAYOUT_CHECKS_OUT)/$(1)/bad_ports
	@mkdir -p $(LAYOUT_CHECKS_OUT)/$(1)/bad_ports
	env $$($(1)_FLOW_ENV) $(PNR) $(PNR_OPTIONS) <(echo 'source flow/common/kit.tcl; source flow/common/ports.tcl; kit_read_lefs; \
	  read_def $(BUILD)/$(1)/3_place.def; set block [ord::get_db_block]; set die [$$$$block getDieArea]; \
	  set nearest {}; \
	  foreach {term inst} [port_buffers] { set distance [port_buffer_distance $$$$term $$$$inst]; \
	    if {![llength $$$$nearest] || $$$$distance < [lindex $$$$nearest 0]} { set nearest [list $$$$distance $$$$term $$$$inst] } }; \
	  lassign $$$$nearest distance term inst; lassign [port_pin_centre $$$$term] x y; lassign [$$$$inst getLocation] inst_x inst_y; \
	  set step [expr {100 * [$$$$block getDbUnitsPerMicron]}]; \
	  if {min($$$$y - [$$$$die yMin], [$$$$die yMax] - $$$$y) < min($$$$x - [$$$$die xMin], [$$$$die xMax] - $$$$x)} { \
	    set inst_y [expr {$$$$y > ([$$$$die yMin] + [$$$$die yMax]) / 2 ? $$$$inst_y - $$$$step : $$$$inst_y + $$$$step}] \
	  } else { set inst_x [expr {$$$$x > ([$$$$die xMin] + [$$$$die xMax]) / 2 ? $$$$inst_x - $$$$step : $$$$inst_x + $$$$step}] }; \
	  $$$$inst setLocation $$$$inst_x $$$$inst_y; \
	  set stream [open $(LAYOUT_CHECKS_OUT)/$(1)/bad_ports/port.txt w]; puts $$$$stream [$$$$term getName]; close $$$$stream; \
	  write_def $(LAYOUT_CHECKS_OUT)/$(1)/bad_ports/bad.def') > $(LAYOUT_CHECKS_OUT)/$(1)/bad_ports/make.log 2>&1
	! env $$($(1)_FLOW_ENV) CHECK_LEVEL=$$($(1)_MODULE) CHECK_DEF=$(LAYOUT_CHECKS_OUT)/$(1)/bad_ports/bad.def \
	  CHECK_FLOORPLAN_NETLIST=$(BUILD)/$(1)/2_floorplan.v CHECK_REPORT=$(LAYOUT_CHECKS_OUT)/$(1)/bad_ports/floorplan_check.txt \
	  $(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl > $(LAYOUT_CHECKS_OUT)/$(1)/bad_ports/check.log 2>&1
	grep -P '^miss\t(input|output) port buffers\t' $(LAYOUT_CHECKS_OUT)/$(1)/bad_ports/floorplan_check.txt \
	  | grep -F " $$$$(cat $(LAYOUT_CHECKS_OUT)/$(1)/bad_ports/port.txt) "
endef
$(foreach level,$(LEVELS),$(eval $(call floorplan_final_rules,$(level))))
floorplan-final: $(foreach level,$(MISSION_LEVELS),$(level)-floorplan-final)
checks-bad: $(foreach level,$(MISSION_LEVELS),$(level)-ports-bad)

# CONTROL TREE ON A BAD LAYOUT
# A chain of one buffer more than the depth bound is put between scan_en's
# port net and all its loads in a copy of the placed top, so that every
# load lies deeper than the bound, and the check must report a depth over
# its bound.
define trees_bad_rules
.PHONY: $(1)-trees-bad
$(1)-trees-bad:
	$$(call require_files,$(BUILD)/$(1)/3_place.def $(BUILD)/$(1)/2_floorplan.v)
	@rm -rf $(LAYOUT_CHECKS_OUT)/$(1)/bad_trees
	@mkdir -p $(LAYOUT_CHECKS_OUT)/$(1)/bad_trees
	env $$($(1)_FLOW_ENV) $(PNR) $(PNR_OPTIONS) <(echo 'source $$($(1)_FLOW_DIR)/setup.tcl; kit_read_lefs; \
	  read_def $(BUILD)/$(1)/3_place.def; set block [ord::get_db_block]; \
	  set net [[$$$$block findBTerm scan_en] getNet]; set loads [$$$$net getITerms]; \
	  set location [[[lindex $$$$loads 0] getInst] getLocation]; \
	  for {set index 0} {$$$$index <= $$$$control_depth_max} {incr index} { \
	    set buffer [odb::dbInst_create $$$$block [[ord::get_db] findMaster sg13g2_buf_1] bad_chain_$$$$index]; \
	    $$$$buffer setLocation {*}$$$$location; $$$$buffer setPlacementStatus PLACED; \
	    [$$$$buffer findITerm A] connect $$$$net; \
	    set net [odb::dbNet_create $$$$block bad_chain_net_$$$$index]; [$$$$buffer findITerm X] connect $$$$net }; \
	  foreach iterm $$$$loads { $$$$iterm disconnect; $$$$iterm connect $$$$net }; \
	  write_def $(LAYOUT_CHECKS_OUT)/$(1)/bad_trees/bad.def') > $(LAYOUT_CHECKS_OUT)/$(1)/bad_trees/make.log 2>&1
	! env $$($(1)_FLOW_ENV) CHECK_LEVEL=$$($(1)_MODULE) CHECK_DEF=$(LAYOUT_CHECKS_OUT)/$(1)/bad_trees/bad.def \
	  CHECK_FLOORPLAN_NETLIST=$(BUILD)/$(1)/2_floorplan.v CHECK_REPORT=$(LAYOUT_CHECKS_OUT)/$(1)/bad_trees/floorplan_check.txt \
	  $(PNR) $(PNR_OPTIONS) scripts/check_floorplan.tcl > $(LAYOUT_CHECKS_OUT)/$(1)/bad_trees/check.log 2>&1
	perl -ne '$$$$found = 1 if /^miss\tcontrol tree scan_en\t.* up to (\d+) buffers.*\), (\d+) at most;/ && $$$$1 > $$$$2; END { exit !$$$$found }' \
	  $(LAYOUT_CHECKS_OUT)/$(1)/bad_trees/floorplan_check.txt
	grep -P '^miss\tcontrol tree scan_en\t' $(LAYOUT_CHECKS_OUT)/$(1)/bad_trees/floorplan_check.txt
endef
$(eval $(call trees_bad_rules,inula_pma))
checks-bad: inula_pma-trees-bad
