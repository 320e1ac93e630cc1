# RELEASE EQUIVALENCE
# make LEVEL-equiv-release tries to prove that rtl/ gives the same values as
# release 1.0.1 at every output port in every cycle from reset, in the
# functional mode. The release's RTL is synthesized and compared with the new
# RTL's reference under mode reset with free registers, since gated registers
# hold where the release's loaded. The tile's frame ends are kept 24 cycles
# apart, as its sequencer assumes. At the top the tiles are black boxes and
# the SRAM macros are compared at their pins, with the address of an idle
# macro and the data of a read taken as 0 in both designs, since the macro
# reads neither then. Only exit 0 of the checker passes.
RELEASE := 63202b0
RELEASE_WALL ?= 1200
RELEASE_OUT := $(BUILD)/release_equiv
RELEASE_SRAMS := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist

pma_tile_RELEASE_TOP := pma_tile_framed
pma_tile_RELEASE_EXTRA := formal/pma_tile_framed.sv
pma_tile_RELEASE_BOXES :=
pma_tile_RELEASE_LIBS = $(CELL_LIB_SLOW)
pma_tile_RELEASE_CLOCKS := clk
pma_tile_RELEASE_RESETS := rst_n: 0
pma_tile_RELEASE_KEYS :=

inula_pma_RELEASE_TOP := inula_pma
inula_pma_RELEASE_EXTRA :=
inula_pma_RELEASE_BOXES := pma_tile
inula_pma_RELEASE_LIBS = $(CELL_LIB_SLOW) $(foreach sram,$(RELEASE_SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
inula_pma_RELEASE_CLOCKS := clk hclk
inula_pma_RELEASE_RESETS := rst_n: 0, hresetn: 0
inula_pma_RELEASE_KEYS := control_rule=off

# mask_srams FOLDER: the SRAM wrappers of a copy of rtl/ with the idle
# address and the read's data set to 0.
define mask_srams
sed -i -E -e "s/\.A_ADDR(\s*)\(address\)/.A_ADDR\1((read | write) ? address : '0)/" \
  -e "s/\.A_DIN(\s*)\(write_data\)/.A_DIN\1(write ? write_data : '0)/" $(1)/pma_sram_state.sv $(1)/pma_sram_trace.sv
test "$$(cat $(1)/pma_sram_state.sv $(1)/pma_sram_trace.sv | grep -c -e "? address : '0" -e "? write_data : '0")" -eq 4
endef

define release_rules
.PHONY: $(1)-equiv-release
$(1)-equiv-release:
	@rm -rf $(RELEASE_OUT)/$(1)
	@mkdir -p $(RELEASE_OUT)/$(1)/in $(RELEASE_OUT)/$(1)/old $(RELEASE_OUT)/$(1)/new/rtl
	git archive $(RELEASE) rtl | tar -x -C $(RELEASE_OUT)/$(1)/old
	cp rtl/*.sv $(RELEASE_OUT)/$(1)/new/rtl/
	$$(call mask_srams,$(RELEASE_OUT)/$(1)/old/rtl)
	$$(call mask_srams,$(RELEASE_OUT)/$(1)/new/rtl)
	$$(call run_reference,$$($(1)_RELEASE_TOP),$(RELEASE_OUT)/$(1)/in/new.v,$$($(1)_RELEASE_LIBS),$$($(1)_RELEASE_BOXES),scan_out,$$(addprefix $(RELEASE_OUT)/$(1)/new/,$$(call design_list,designs/$(1).json,files)) $$($(1)_RELEASE_EXTRA),,$(RELEASE_OUT)/$(1)/reference.log)
	env TOP=$$($(1)_RELEASE_TOP) LIB_FILES="$$($(1)_RELEASE_LIBS)" BLACKBOXES="$$($(1)_RELEASE_BOXES)" THREADS=$(THREADS) \
	  RTL_FILES="$$(addprefix $(RELEASE_OUT)/$(1)/old/,$$(call design_list,designs/$(1).json,files)) $$($(1)_RELEASE_EXTRA)" \
	  STAGES=$(RELEASE_OUT)/$(1)/stages NETLIST=$(RELEASE_OUT)/$(1)/old.v \
	  $(SYNTH) tools/release_synth.tcl > $(RELEASE_OUT)/$(1)/synth.log 2>&1 || { tail -n 30 $(RELEASE_OUT)/$(1)/synth.log; exit 1; }
	$$(call remove_ports,$(RELEASE_OUT)/$(1)/old.v,$(RELEASE_OUT)/$(1)/in/old.v,scan_out)
	sed -e 's|@TOP@|$$($(1)_RELEASE_TOP)|g' -e 's|@CLOCKS@|$$(subst $$(space),$$(comma) ,$$(strip $$($(1)_RELEASE_CLOCKS)))|' \
	  -e 's|@RESETS@|$$($(1)_RELEASE_RESETS)|' -e 's|@LIBS@|$$(subst $$(space),$$(comma) ,$$(strip $$(realpath $$($(1)_RELEASE_LIBS))))|' \
	  -e 's|@WALL@|$(RELEASE_WALL)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck/release_job.yaml > $(RELEASE_OUT)/$(1)/job.yaml
	$$(foreach key,$$($(1)_RELEASE_KEYS),echo '$$(subst =,: ,$$(key))' >> $(RELEASE_OUT)/$(1)/job.yaml;)
	cd $$$$(realpath $(RELEASE_OUT)/$(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
	  || { grep -e 'Verdict' -e 'Found difference' eqcheck.out; exit 1; }
	@grep 'Verdict' $(RELEASE_OUT)/$(1)/eqcheck.out
endef

$(foreach level,pma_tile inula_pma,$(eval $(call release_rules,$(level))))
