# COMMAND LIMIT FUNCTION
# The patched model, generator and cases, and the ports of the patched RTL
# against release 1.1's in every locked run.
.PHONY: $(ECO)-model-check $(ECO)-cases-check $(ECO)-lockstep $(ECO)-lockstep-bad

$(ECO)-model-check: $(ECO)-source
	$(PYTHON) $(ECO_SRC)/model/test_model.py --pending signoff/pending

# The patched generator writes every case, the locked ones included, and
# they must equal the committed folders byte for byte
ECO_CASES := $(BUILD)/cl_cases
ECO_CASE_FOLDERS = $(filter-out tests/cases/command_limit,$(wildcard tests/cases/*)) $(wildcard tests/cases/command_limit/*)

$(ECO)-cases-check: $(ECO)-source
	@rm -rf $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/scripts/gen_cases.py --out $(ECO_CASES) > /dev/null
	diff -r -q tests/cases $(ECO_CASES)
	$(PYTHON) $(ECO_SRC)/model/replay.py $(ECO_CASE_FOLDERS)

# LOCKSTEP
# Release 1.1's rtl/ and the patched RTL run the patched bench through the
# twelve locked runs, with the limit at its reset value, and every top port
# is compared at every clk and hclk edge after the release of rst_n.
ECO_RELEASE := f13fefe
ECO_LOCKSTEP_OUT := $(BUILD)/cl_lockstep
ECO_LOCKSTEP_DESIGN := $(ECO_LOCKSTEP_OUT)/design.json
ECO_LOCKSTEP = $(PYTHON) scripts/lockstep.py --reference $(ECO_RELEASE) --design $(ECO_LOCKSTEP_DESIGN) \
  --out $(ECO_LOCKSTEP_OUT) --jobs $(THREADS)

$(ECO_LOCKSTEP_DESIGN): designs/inula_pma.json $(ECO)-source
	@mkdir -p $(dir $@)
	$(PYTHON) -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["files"] = [sys.argv[2]]; json.dump(design, open(sys.argv[3], "w"), indent=2)' \
	  designs/inula_pma.json $(ECO_SRC)/tb/inula_pma_tb.sv $@

$(ECO)-lockstep: $(ECO_LOCKSTEP_DESIGN)
	$(ECO_LOCKSTEP) --candidate $(ECO_SRC)/rtl --label candidate --report $(ECO_LOCKSTEP_OUT)/report.txt

# BAD INPUT
# A copy of the patched RTL drives hrdata to 1 in the idle state, which no
# bus transfer reads, so the bench still passes and only the comparison can
# catch it.
ECO_LOCKSTEP_BAD_RTL := $(ECO_LOCKSTEP_OUT)/bad-rtl

$(ECO)-lockstep-bad: $(ECO_LOCKSTEP_DESIGN)
	rm -rf $(ECO_LOCKSTEP_BAD_RTL)
	mkdir -p $(ECO_LOCKSTEP_BAD_RTL)
	cp $(ECO_SRC)/rtl/*.sv $(ECO_LOCKSTEP_BAD_RTL)/
	sed -i "s/default: hrdata = '0;/default: hrdata = 32'h0000_0001;/" $(ECO_LOCKSTEP_BAD_RTL)/pma_ahb_slave.sv
	test "$$(grep -c "default: hrdata = 32'h0000_0001;" $(ECO_LOCKSTEP_BAD_RTL)/pma_ahb_slave.sv)" -eq 1
	$(ECO_LOCKSTEP) --candidate $(ECO_LOCKSTEP_BAD_RTL) --label bad --report $(ECO_LOCKSTEP_OUT)/bad/report.txt --expect-mismatch

# EQUIVALENCE WITH RELEASE 1.1
include tools/command_limit.mk
