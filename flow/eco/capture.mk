# SCAN CAPTURE
# Each pattern loads the chains, gives one capture clock with test_mode high
# and scan_en low, and unloads them. Every clock gate must load its registers
# where its enable is 1 and hold them where it is 0. The random patterns are
# joined by patterns solved for the enable values they miss.
CAPTURE_OUT := $(BUILD)/capture
CAPTURE_PATTERNS ?= 64
CAPTURE_TILE := $(BUILD)/pma_tile_test_enable/6_final.v
CAPTURE_TOP := $(BUILD)/inula_pma_test_enable/6_final.v

.PHONY: pma_tile_test_enable-capture inula_pma_test_enable-capture pma_tile-capture-bad inula_pma-capture-bad

# capture_run LEVEL,NETLIST,BLOCKS,FOLDER
define capture_run
@rm -rf $(4)
$(PYTHON) scripts/scan_capture.py prepare --design $($(1)_DESIGN) --netlist $(2) --block $(3) \
  --liberty $($(1)_CHECK_LIBS) --patterns $(CAPTURE_PATTERNS) --out $(4)
printf '%s\n' $(CELL_MODELS) $($(1)_SRAM_MODELS) $(2) $(3) $(4)/scan_capture_tb.sv > $(4)/files.f
$(call run_cell_sim,$(4)/files.f,scan_capture_tb,$(CHECK_DEFINES),$(4)/sim.log)
endef

# RELEASE 1.4
pma_tile_test_enable-capture:
	$(call need_files,$(CAPTURE_TILE))
	$(call capture_run,pma_tile,$(CAPTURE_TILE),,$(CAPTURE_OUT)/pma_tile_test_enable)
	$(PYTHON) scripts/scan_capture.py judge --out $(CAPTURE_OUT)/pma_tile_test_enable

inula_pma_test_enable-capture:
	$(call need_files,$(CAPTURE_TOP) $(CAPTURE_TILE))
	$(call capture_run,inula_pma,$(CAPTURE_TOP),$(CAPTURE_TILE),$(CAPTURE_OUT)/inula_pma_test_enable)
	$(PYTHON) scripts/scan_capture.py judge --out $(CAPTURE_OUT)/inula_pma_test_enable

# RELEASE 1.3.1
# Every gate is open in capture, so every gate must load with enable 0 and
# none may count as observed.
define capture_bad_rule
$(1)-capture-bad:
	$$(call need_files,$(2) $(3))
	$$(call capture_run,$(1),$(2),$(3),$(CAPTURE_OUT)/$(1)-bad)
	! $(PYTHON) scripts/scan_capture.py judge --out $(CAPTURE_OUT)/$(1)-bad > $(CAPTURE_OUT)/$(1)-bad/judge.log
	grep -qP '^fault: \S+ loads with enable 0 ' $(CAPTURE_OUT)/$(1)-bad/report.txt
	grep -P '^scan capture $(1): (\d+) gates, 0 observed, \1 loading with enable 0, ' $(CAPTURE_OUT)/$(1)-bad/report.txt
endef
$(eval $(call capture_bad_rule,pma_tile,$(BUILD)/pma_tile/6_final.v,))
$(eval $(call capture_bad_rule,inula_pma,$(BUILD)/inula_pma/6_final.v,$(BUILD)/pma_tile/6_final.v))
