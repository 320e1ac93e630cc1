# NETLIST CHECKS
CHECKS_OUT := $(BUILD)/checks
CELL_MODEL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELL_MODELS := $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v

# The SRAM models hold their function only under FUNCTIONAL.
CHECK_DEFINES := FUNCTIONAL
sram_models = $(if $(1),$(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(1),$(SRAM_DIR)/verilog/$(macro).v))

# The final netlist when there is one, else the placed one.
layout_netlist = $(firstword $(wildcard $(BUILD)/$(1)/6_final.v) $(BUILD)/$(1)/3_place.v)

need_files = @for file in $(1); do test -f $$file || { echo "$$file is missing"; exit 1; }; done

# RESET CHECK SETTINGS
# The resets are held for the specification's minimum length from time 0.
# Sampling starts five cycles after the last release and covers
# RESET_CHECK_CYCLES cycles of the level's first clock, at every falling edge
# of every clock. Inputs not named in LEVEL_RESET_DRIVE stay at 0; "frame"
# raises an input on every 32nd cycle.
RESET_CHECK_NS := 100
RESET_CHECK_CYCLES := 400

pma_tile_CONTROL_OUTPUTS ?= res_valid res_lane
pma_tile_RESET_DRIVE ?= in_valid=1 in_frame_last=frame in_sample=random \
  in_master_phase=random in_kp=random in_ki=random
pma_tile_RESET_RELEASE ?=
pma_tile_RESET_BREAK ?= res_lane[0]
pma_tile_RESET_SHOWS ?= res_lane

# hresetn is released just after an hclk edge, as AHB-Lite has it. The bus
# reads STATUS, CTRL, a byte of CTRL and CMD_LIMIT in turn from the release
# on, and every read of CMD_LIMIT that completes must return its reset value.
inula_pma_CONTROL_OUTPUTS ?= cmd_valid cmd_channel hreadyout hresp
inula_pma_RESET_DRIVE ?= sample_valid=1 sample_data=random
inula_pma_RESET_RELEASE ?= hresetn@hclk
inula_pma_RESET_AHB ?= hclk
inula_pma_RESET_READS ?= 0x020=0x00008000
inula_pma_RESET_BREAK ?= u_config.hold
inula_pma_RESET_SHOWS ?= cmd_valid

# The bad input for the expected reads: a copy of the RTL whose CMD_LIMIT
# resets to 0x4000. The register holds the limit with bit 15 inverted.
inula_pma_RESET_VALUE_FILE ?= rtl/pma_config.sv
inula_pma_RESET_VALUE_FROM ?= cmd_limit_code <= '0;
inula_pma_RESET_VALUE_TO ?= cmd_limit_code <= 16'hC000;
inula_pma_RESET_VALUE_SHOWS ?= 0x020 = 0x00004000, expected 0x00008000

define check_rules
$(1)_NETLIST = $$(call layout_netlist,$(1))
$(1)_BLOCK_NETLISTS = $$(foreach block,$$($(1)_BLACKBOXES),$$(call layout_netlist,$$(call block_from,$(1),$$(block))))
$(1)_CHECK_LIBS = $(CELL_LIB_SLOW) $$(filter-out $$(foreach block,$$($(1)_BLACKBOXES),%/$$(block)_slow.lib),$$($(1)_MACRO_LIBS_SLOW))
$(1)_SRAM_MODELS = $$(call sram_models,$$(filter RM_IHPSG13_%,$$(call design_list,$$($(1)_DESIGN),macros)))
$(1)_CHECKS = $(CHECKS_OUT)/$(1)

.PHONY: $(1)-scan $(1)-scan-bad $(1)-reset $(1)-reset-rtl $(1)-reset-netlist $(1)-reset-bad $(1)-reset-value-bad

# SCAN SHIFT
$(1)-scan:
	$$(call need_files,$$($(1)_NETLIST) $$($(1)_BLOCK_NETLISTS))
	$$(call scan_run,$(1),$$($(1)_NETLIST),$$($(1)_CHECKS)/scan)
	$(PYTHON) scripts/scan_shift.py judge --out $$($(1)_CHECKS)/scan

# Two scan-data pins swapped between chains 0 and 1, and one flop's scan
# enable tied low. Both must fail in the simulation, the first also in the
# trace.
$(1)-scan-bad:
	$$(call need_files,$$($(1)_NETLIST) $$($(1)_BLOCK_NETLISTS))
	@rm -rf $$($(1)_CHECKS)/bad_scan
	for mode in swap enable; do \
	  $(PYTHON) scripts/scan_shift.py break --mode $$$$mode --design $$($(1)_DESIGN) --netlist $$($(1)_NETLIST) \
	    --block $$($(1)_BLOCK_NETLISTS) --liberty $$($(1)_CHECK_LIBS) --out $$($(1)_CHECKS)/bad_scan/$$$$mode.v; \
	done
	$$(call scan_run,$(1),$$($(1)_CHECKS)/bad_scan/swap.v,$$($(1)_CHECKS)/bad_scan/swap)
	! $(PYTHON) scripts/scan_shift.py judge --out $$($(1)_CHECKS)/bad_scan/swap
	grep -q 'leaves on scan_out\[1\]' $$($(1)_CHECKS)/bad_scan/swap/report.txt
	grep -q '^fault: chain 0: traced [0-9]* flops, the simulation shows' $$($(1)_CHECKS)/bad_scan/swap/report.txt
	$$(call scan_run,$(1),$$($(1)_CHECKS)/bad_scan/enable.v,$$($(1)_CHECKS)/bad_scan/enable)
	! $(PYTHON) scripts/scan_shift.py judge --out $$($(1)_CHECKS)/bad_scan/enable
	grep -q '^fault: chain 0: traced [0-9]* flops, the simulation shows' $$($(1)_CHECKS)/bad_scan/enable/report.txt
	! grep -q 'leaves\|stops\|forks\|again\|no chain' $$($(1)_CHECKS)/bad_scan/enable/report.txt

# RESET
$(1)-reset: $(1)-reset-rtl $(1)-reset-netlist

$(1)-reset-rtl:
	$$(call need_files,$$($(1)_RTL))
	$$(call reset_run,$(1),$$($(1)_RTL),,$$($(1)_CHECKS)/reset_rtl)
	$(PYTHON) scripts/reset_check.py judge --out $$($(1)_CHECKS)/reset_rtl

$(1)-reset-netlist:
	$$(call need_files,$$($(1)_NETLIST) $$($(1)_BLOCK_NETLISTS))
	$$(call reset_run,$(1),$$($(1)_NETLIST) $$($(1)_BLOCK_NETLISTS),$$($(1)_NETLIST),$$($(1)_CHECKS)/reset_netlist)
	$(PYTHON) scripts/reset_check.py judge --out $$($(1)_CHECKS)/reset_netlist

# The register named by LEVEL_RESET_BREAK (or the one behind that output),
# without its reset, must leave LEVEL_RESET_SHOWS unknown in the window. A
# level with expected reads also runs their bad input.
$(1)-reset-bad: $$(if $$($(1)_RESET_READS),$(1)-reset-value-bad)
	$$(call need_files,$$($(1)_NETLIST) $$($(1)_BLOCK_NETLISTS))
	@test -n "$$($(1)_RESET_BREAK)" -a -n "$$($(1)_RESET_SHOWS)" || { echo "$(1)_RESET_BREAK or _SHOWS is not set"; exit 1; }
	@rm -rf $$($(1)_CHECKS)/bad_reset
	$(PYTHON) scripts/reset_check.py break --design $$($(1)_DESIGN) --netlist $$($(1)_NETLIST) \
	  --block $$($(1)_BLOCK_NETLISTS) --liberty $$($(1)_CHECK_LIBS) --target '$$($(1)_RESET_BREAK)' \
	  --out $$($(1)_CHECKS)/bad_reset/netlist.v
	$$(call reset_run,$(1),$$($(1)_CHECKS)/bad_reset/netlist.v $$($(1)_BLOCK_NETLISTS),$$($(1)_CHECKS)/bad_reset/netlist.v,$$($(1)_CHECKS)/bad_reset/run)
	! $(PYTHON) scripts/reset_check.py judge --out $$($(1)_CHECKS)/bad_reset/run
	grep -q '^unknown .*: $$($(1)_RESET_SHOWS) = ' $$($(1)_CHECKS)/bad_reset/run/report.txt

# A copy of the RTL with one register's reset value changed must fail the
# expected reads with the wrong value.
$(1)-reset-value-bad:
	@test -n "$$($(1)_RESET_READS)" -a -n "$$($(1)_RESET_VALUE_FILE)" || { echo "$(1)_RESET_READS or _VALUE_FILE is not set"; exit 1; }
	$$(call need_files,$$($(1)_RTL))
	@rm -rf $$($(1)_CHECKS)/bad_value
	@mkdir -p $$($(1)_CHECKS)/bad_value/rtl
	cp $$($(1)_RTL) $$($(1)_CHECKS)/bad_value/rtl/
	sed -i "s/$$($(1)_RESET_VALUE_FROM)/$$($(1)_RESET_VALUE_TO)/" $$($(1)_CHECKS)/bad_value/rtl/$$(notdir $$($(1)_RESET_VALUE_FILE))
	test "$$$$(grep -cF "$$($(1)_RESET_VALUE_TO)" $$($(1)_CHECKS)/bad_value/rtl/$$(notdir $$($(1)_RESET_VALUE_FILE)))" = 1
	$$(call reset_run,$(1),$$(addprefix $$($(1)_CHECKS)/bad_value/rtl/,$$(notdir $$($(1)_RTL))),,$$($(1)_CHECKS)/bad_value/run)
	! $(PYTHON) scripts/reset_check.py judge --out $$($(1)_CHECKS)/bad_value/run
	grep -qF 'wrong read ' $$($(1)_CHECKS)/bad_value/run/report.txt
	grep -qF '$$($(1)_RESET_VALUE_SHOWS)' $$($(1)_CHECKS)/bad_value/run/report.txt
endef

# scan_run LEVEL,NETLIST,FOLDER
define scan_run
@rm -rf $(3)
$(PYTHON) scripts/scan_shift.py prepare --design $($(1)_DESIGN) --netlist $(2) --block $($(1)_BLOCK_NETLISTS) \
  --liberty $($(1)_CHECK_LIBS) --out $(3)
printf '%s\n' $(CELL_MODELS) $($(1)_SRAM_MODELS) $(2) $($(1)_BLOCK_NETLISTS) $(3)/scan_shift_tb.sv > $(3)/files.f
$(call run_cell_sim,$(3)/files.f,scan_shift_tb,$(CHECK_DEFINES),$(3)/sim.log)
endef

# reset_run LEVEL,SOURCES,NETLIST,FOLDER: the RTL when NETLIST is empty.
define reset_run
@rm -rf $(4)
$(PYTHON) scripts/reset_check.py prepare --design $($(1)_DESIGN) $(if $(3),--netlist $(3)) \
  --outputs $($(1)_CONTROL_OUTPUTS) --drive $($(1)_RESET_DRIVE) --release $($(1)_RESET_RELEASE) \
  $(if $($(1)_RESET_AHB),--ahb $($(1)_RESET_AHB)) $(if $($(1)_RESET_READS),--expect-read $($(1)_RESET_READS)) \
  --reset-ns $(RESET_CHECK_NS) --cycles $(RESET_CHECK_CYCLES) --out $(4)
printf '%s\n' $(CELL_MODELS) $($(1)_SRAM_MODELS) $(2) $(4)/reset_check_tb.sv > $(4)/files.f
$(call run_cell_sim,$(4)/files.f,reset_check_tb,$(CHECK_DEFINES),$(4)/sim.log)
endef

$(foreach level,$(LEVELS),$(eval $(call check_rules,$(level))))

# ALL LEVELS
.PHONY: checks checks-bad
checks: $(foreach level,$(MISSION_LEVELS),$(level)-scan $(level)-reset)
checks-bad: $(foreach level,$(MISSION_LEVELS),$(level)-scan-bad $(level)-reset-bad) layout-checks-bad
