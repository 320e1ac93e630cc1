# COMMAND LIMIT CHECKS
# The ECO's final layout gets the top's own checks, views, power views and
# stricter antenna deck, from the same rules as the levels. It is no level of
# the flow, so its settings are the top's, with the patched design. Its top
# module keeps the name inula_pma.
$(ECO)_OUT := $(ECO_OUT)
$(ECO)_MODULE := inula_pma
$(ECO)_DESIGN := $(ECO_DESIGN)
$(ECO)_SDC := $(inula_pma_SDC)
$(ECO)_RTL = $(ECO_RTL)
$(ECO)_INCLUDES :=
$(ECO)_BLACKBOXES := $(inula_pma_BLACKBOXES)
$(ECO)_CLOCKS := $(inula_pma_CLOCKS)
$(ECO)_SCAN_OUTPUTS := $(inula_pma_SCAN_OUTPUTS)

# MACROS
$(ECO)_MACRO_LEFS := $(inula_pma_MACRO_LEFS)
$(ECO)_MACRO_LIBS_SLOW := $(inula_pma_MACRO_LIBS_SLOW)
$(ECO)_MACRO_LIBS_FAST := $(inula_pma_MACRO_LIBS_FAST)
$(ECO)_MACRO_LIBS_TYP := $(inula_pma_MACRO_LIBS_TYP)
$(ECO)_MACRO_GDS := $(inula_pma_MACRO_GDS)

# RESET CHECK
$(ECO)_CONTROL_OUTPUTS := $(inula_pma_CONTROL_OUTPUTS)
$(ECO)_RESET_DRIVE := $(inula_pma_RESET_DRIVE)
$(ECO)_RESET_RELEASE := $(inula_pma_RESET_RELEASE)
$(ECO)_RESET_AHB := $(inula_pma_RESET_AHB)
$(ECO)_RESET_BREAK := $(inula_pma_RESET_BREAK)
$(ECO)_RESET_SHOWS := $(inula_pma_RESET_SHOWS)

# CLOCK TREE LIMITS AND PORT REGISTERS
$(ECO)_INSERTION_MAX := $(inula_pma_INSERTION_MAX)
$(ECO)_SKEW_MAX := $(inula_pma_SKEW_MAX)
$(ECO)_BLOCK_SHARE_MAX := $(inula_pma_BLOCK_SHARE_MAX)
$(ECO)_BLOCK_PIN_MAX := $(inula_pma_BLOCK_PIN_MAX)
$(ECO)_BLOCK_PIN_CORNERS := $(inula_pma_BLOCK_PIN_CORNERS)
$(ECO)_PORT_GROUPS := $(inula_pma_PORT_GROUPS)

$(eval $(call check_rules,$(ECO)))
$(eval $(call layout_check_rules,$(ECO)))
$(eval $(call power_level,$(ECO)))
$(foreach kind,$(POWER_KINDS),$(eval $(call power_rules,$(ECO),$(kind))))
$(eval $(call power_bad_rules,$(ECO)))

# The RTL check and the workload's activity read the patched sources.
$(ECO)-reset-rtl: $(ECO_SRC)/applied
$(foreach kind,$(POWER_KINDS),$($(ECO)_$(kind)_DIR)/signoff/activity/activity.tcl): $(ECO_SRC)/applied

.PHONY: $(ECO)-checks $(ECO)-checks-bad $(ECO)-views $(ECO)-antenna $(ECO)-antenna-bad $(ECO)-function

$(ECO)-checks: $(ECO)-scan $(ECO)-reset
$(ECO)-checks-bad: $(ECO)-scan-bad $(ECO)-reset-bad $(ECO)-layout-checks-bad $(ECO)-antenna-bad

# VIEWS
# The top's view script on the ECO's folder, one corner a session.
$(ECO)-views: $(ECO_OUT)/views/done

$(ECO_OUT)/views.hash: $(ECO_OUT)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_OUT)/6_final.odb $(inula_pma_FLOW_TCL) $(inula_pma_SDC) flow/inula_pma/views.tcl,$(PNR_VERSION) $(VIEW_CORNERS))

$(ECO_OUT)/views/inula_pma.lef $(foreach corner,$(VIEW_CORNERS),$(ECO_OUT)/views/inula_pma_$(corner).lib): $(ECO_OUT)/views/done ;

$(ECO_OUT)/views/done: $(ECO_OUT)/views.hash
	@rm -rf $(ECO_OUT)/views
	@mkdir -p $(ECO_OUT)/views $(ECO_OUT)/logs
	for corner in $(VIEW_CORNERS); do \
	  env $(ECO_FLOW_ENV) FLOW_CORNERS=$$corner \
	  $(call run_layout,flow/inula_pma/views.tcl,$(ECO_OUT)/logs/views_$$corner.log); \
	done
	touch $@

# ANTENNAS
# The stricter deck on the ECO's GDS, with the tile's DEF as for the top. It
# reads the same final layout as the layout checks, or the copy that
# inula_pma_command_limit_CHECK_FINAL names.
ECO_ANTENNA_OUT := $(CHECKS_OUT)/$(ECO)/antenna
ECO_ANTENNA_FINAL = $($(ECO)_CHECK_FINAL)
ECO_ANTENNA_FILES = $(ECO_ANTENNA_FINAL).gds $(ECO_ANTENNA_FINAL).def $(ANTENNA_TILE_DEF)

$(ECO)-antenna: $(ANTENNA_DECK)
	$(call need_files,$(ECO_ANTENNA_FILES))
	@mkdir -p $(ECO_ANTENNA_OUT)
	$(call run_antenna,$(ECO_ANTENNA_FINAL).gds,$(ECO_ANTENNA_FINAL).def,$(ECO_ANTENNA_OUT))

$(ECO)-antenna-bad: $(ANTENNA_DECK)
	$(call need_files,$(ECO_ANTENNA_FILES))
	@rm -rf $(ECO_ANTENNA_OUT)/bad
	@mkdir -p $(ECO_ANTENNA_OUT)/bad
	$(ANTENNA_PYTHON) scripts/antenna_check.py strip --gds $(ECO_ANTENNA_FINAL).gds --top inula_pma \
	  --out $(ECO_ANTENNA_OUT)/bad/no_diodes.gds
	! $(call run_antenna,$(ECO_ANTENNA_OUT)/bad/no_diodes.gds,$(ECO_ANTENNA_FINAL).def,$(ECO_ANTENNA_OUT)/bad)
	test "$$(tail -n 1 $(ECO_ANTENNA_OUT)/bad/antenna.txt)" = "$$(printf 'verdict\tmiss')"
	grep -qP '^violation\tAnt\.b_\S+\tratio [\d.]+\tlimit 200\t\(\S+, \S+\) in u_tile\d/' $(ECO_ANTENNA_OUT)/bad/antenna.txt

# FUNCTION
# The lock, the design file and the locked bench on the patched sources.
$(ECO)-function: $(ECO)-source
	$(SIGNOFF) run signoff/$(ECO).toml --only lock,design,bench --out $(BUILD)/ci/$(ECO)-function
