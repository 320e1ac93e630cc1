# COMMAND LIMIT EQUIVALENCE
# make inula_pma_command_limit-equiv-release tries to prove that the patched
# RTL gives release 1.1's values at every output port in every cycle from
# reset, in the functional mode, while no transfer addresses CMD_LIMIT. In
# both copies of the top the configuration sees word 0x008 as word 0x009, an
# unmapped word. The bridge's held address resets to 0 and loads only the
# address of a transfer that the slave takes, so without a transfer to
# 0x020 it never holds 0x008 and the change is void; the limit then keeps its
# reset value. A first attempt that moved such transfers at haddr instead
# was undecided after 1255 s, as the checker did not find that the held
# address never holds 0x008. The patched RTL is the golden and release 1.1
# is synthesized as the candidate, as for the release equivalence. The
# tiles are black boxes and the SRAM macros are compared at their pins. Only
# exit 0 of the checker passes.
LIMIT_RELEASE := f13fefe
LIMIT_EQUIV_WALL ?= 1800
LIMIT_EQUIV_OUT := $(BUILD)/cl_equiv
LIMIT_EQUIV_BAD_OUT := $(BUILD)/cl_equiv_bad

# keep_limit FOLDER: the top of a copy of rtl/ whose configuration never
# decodes word 0x008
define keep_limit
sed -i -E "s/\.address(\s*)\(config_address\),/.address\1((config_address == 12'h008) ? 12'h009 : config_address),/" $(1)/inula_pma.sv
test "$$(grep -c "(config_address == 12'h008) ? 12'h009 : config_address" $(1)/inula_pma.sv)" -eq 1
endef

# limit_job FOLDER: both copies, the golden, the candidate and the job file
define limit_job
@rm -rf $(1)
@mkdir -p $(1)/in $(1)/old $(1)/new/rtl
git archive $(LIMIT_RELEASE) rtl | tar -x -C $(1)/old
cp $(ECO_SRC)/rtl/*.sv $(1)/new/rtl/
$(call keep_limit,$(1)/old/rtl)
$(call keep_limit,$(1)/new/rtl)
endef

define limit_check
$(call run_reference,inula_pma,$(1)/in/new.v,$(inula_pma_RELEASE_LIBS),pma_tile,scan_out,$(addprefix $(1)/new/,$(call design_list,designs/inula_pma.json,files)),,$(1)/reference.log)
env TOP=inula_pma LIB_FILES="$(inula_pma_RELEASE_LIBS)" BLACKBOXES=pma_tile THREADS=$(THREADS) \
  RTL_FILES="$(addprefix $(1)/old/,$(call design_list,designs/inula_pma.json,files))" \
  STAGES=$(1)/stages NETLIST=$(1)/old.v \
  $(SYNTH) tools/release_synth.tcl > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
$(call remove_ports,$(1)/old.v,$(1)/in/old.v,scan_out)
sed -e 's|@TOP@|inula_pma|g' -e 's|@CLOCKS@|clk, hclk|' -e 's|@RESETS@|rst_n: 0, hresetn: 0|' \
  -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(realpath $(inula_pma_RELEASE_LIBS))))|' \
  -e 's|@WALL@|$(LIMIT_EQUIV_WALL)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/release_job.yaml > $(1)/job.yaml
echo 'control_rule: off' >> $(1)/job.yaml
endef

.PHONY: inula_pma_command_limit-equiv-release inula_pma_command_limit-equiv-release-bad
inula_pma_command_limit-equiv-release: inula_pma_command_limit-source
	$(call limit_job,$(LIMIT_EQUIV_OUT))
	$(call limit_check,$(LIMIT_EQUIV_OUT))
	cd $$(realpath $(LIMIT_EQUIV_OUT)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { grep -e 'Verdict' -e 'Found difference' eqcheck.out; exit 1; }
	@grep 'Verdict' $(LIMIT_EQUIV_OUT)/eqcheck.out

# BAD INPUT
# The patched copy takes -32767 as the low bound at the reset value, so a
# command of -32768 is never sent. The checker must find the difference and
# exit 1; a pass or no answer fails the target.
inula_pma_command_limit-equiv-release-bad: inula_pma_command_limit-source
	$(call limit_job,$(LIMIT_EQUIV_BAD_OUT))
	sed -i "s/16'(-config_cmd_limit)/16'(16'h0001 - config_cmd_limit)/" $(LIMIT_EQUIV_BAD_OUT)/new/rtl/pma_frame_settings.sv
	test "$$(grep -c "16'(16'h0001 - config_cmd_limit)" $(LIMIT_EQUIV_BAD_OUT)/new/rtl/pma_frame_settings.sv)" -eq 1
	$(call limit_check,$(LIMIT_EQUIV_BAD_OUT))
	cd $$(realpath $(LIMIT_EQUIV_BAD_OUT)) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; test $$? -eq 1; } \
	  || { grep -e 'Verdict' eqcheck.out; echo "the changed copy was not found different"; exit 1; }
	@grep 'Verdict' $(LIMIT_EQUIV_BAD_OUT)/eqcheck.out
