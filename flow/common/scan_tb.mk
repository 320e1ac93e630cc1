# SCAN ENABLE BENCH
# make scan-tb builds tb/inula_pma_scan_tb.sv on rtl/ and runs both of its
# runs, which must pass.
SCAN_TB_OUT := $(BUILD)/scan_tb
SCAN_TB_RTL := $(call design_list,designs/inula_pma.json,files)
SCAN_TB_RUNS := scan_en control
SCAN_TB_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_TB_MODELS := $(SCAN_TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(SCAN_TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(SCAN_TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(SCAN_TB_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v

# scan_tb_build FOLDER,RTL
define scan_tb_build
@mkdir -p $(1)/logs
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --timescale 1ns/1ps --top-module inula_pma_scan_tb +define+FUNCTIONAL \
  --Mdir $(1)/obj -o bench --build-jobs $(THREADS) \
  $(SCAN_TB_MODELS) $(2) tb/inula_pma_scan_tb.sv > $(1)/logs/build.log 2>&1 \
  || { tail -30 $(1)/logs/build.log; exit 1; }
endef

# scan_tb_run FOLDER,RUN: the last line other than the simulator's own
scan_tb_run = $(1)/obj/bench +test=$(2) +period_ns=7.52 > $(1)/logs/$(2).log 2>&1; \
  grep -v '^- ' $(1)/logs/$(2).log | tail -n 1

.PHONY: scan-tb scan-tb-bad

scan-tb:
	$(call scan_tb_build,$(SCAN_TB_OUT),$(SCAN_TB_RTL))
	@for run in $(SCAN_TB_RUNS); do \
	  last=$$($(call scan_tb_run,$(SCAN_TB_OUT),$$run)); echo "rtl $$run: $$last"; \
	  test "$$last" = "BENCH PASS"; \
	done

# BAD INPUT
# A copy of rtl/ drives the top's test enable from test_mode alone. The
# scan_en run must fail on it, and the control run must still pass.
SCAN_TB_BAD := $(SCAN_TB_OUT)/bad
SCAN_TB_BAD_RTL := $(SCAN_TB_OUT)/bad_rtl

scan-tb-bad: scan-tb
	rm -rf $(SCAN_TB_BAD_RTL)
	mkdir -p $(SCAN_TB_BAD_RTL)
	cp rtl/*.sv $(SCAN_TB_BAD_RTL)/
	sed -i 's/assign test_enable = scan_en;/assign test_enable = test_mode;/' $(SCAN_TB_BAD_RTL)/inula_pma.sv
	test "$$(grep -c 'assign test_enable = test_mode;' $(SCAN_TB_BAD_RTL)/inula_pma.sv)" -eq 1
	$(call scan_tb_build,$(SCAN_TB_BAD),$(patsubst rtl/%,$(SCAN_TB_BAD_RTL)/%,$(SCAN_TB_RTL)))
	@last=$$($(call scan_tb_run,$(SCAN_TB_BAD),control)); echo "bad control: $$last"; test "$$last" = "BENCH PASS"
	@last=$$($(call scan_tb_run,$(SCAN_TB_BAD),scan_en)); echo "bad scan_en: $$last"; test "$$last" = "BENCH FAIL"
