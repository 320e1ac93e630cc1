# LOCKSTEP
# make lockstep runs every bench run on the RTL of release 1.0.1 and on rtl/,
# and compares the top's ports at every rising edge of clk and hclk after the
# release of rst_n. The clock gates must leave every output unchanged, valid
# or not.
LOCKSTEP_OUT := $(BUILD)/lockstep
LOCKSTEP_REFERENCE := 63202b0
LOCKSTEP = $(PYTHON) scripts/lockstep.py --reference $(LOCKSTEP_REFERENCE) --out $(LOCKSTEP_OUT) --jobs $(THREADS)

.PHONY: lockstep lockstep-bad

lockstep:
	$(LOCKSTEP) --candidate rtl --label candidate --report $(LOCKSTEP_OUT)/report.txt

# BAD INPUT
# A copy of rtl/ drives hrdata to 1 in the idle state, which no bus
# transfer reads, so the bench still passes and only the comparison can
# catch it.
LOCKSTEP_BAD_RTL := $(LOCKSTEP_OUT)/bad-rtl

lockstep-bad:
	rm -rf $(LOCKSTEP_BAD_RTL)
	mkdir -p $(LOCKSTEP_BAD_RTL)
	cp rtl/*.sv $(LOCKSTEP_BAD_RTL)/
	sed -i "s/default: hrdata = '0;/default: hrdata = 32'h0000_0001;/" $(LOCKSTEP_BAD_RTL)/pma_ahb_slave.sv
	test "$$(grep -c "default: hrdata = 32'h0000_0001;" $(LOCKSTEP_BAD_RTL)/pma_ahb_slave.sv)" -eq 1
	$(LOCKSTEP) --candidate $(LOCKSTEP_BAD_RTL) --label bad --report $(LOCKSTEP_OUT)/bad/report.txt --expect-mismatch
