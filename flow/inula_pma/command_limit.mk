# COMMAND LIMIT ECO
# Release 1.2 adds the CMD_LIMIT register as a functional ECO on release
# 1.1's routed top. rtl/, tb/, model/ and scripts/ stay as release 1.1 has
# them. The patch in eco/ is applied to a copy of them in the build folder,
# which the ECO synthesizes with release 1.1's synthesis settings.
ECO := inula_pma_command_limit
ECO_OUT := $(BUILD)/$(ECO)
ECO_SRC := $(ECO_OUT)/src
ECO_PATCH := eco/command_limit.patch
ECO_FROZEN := rtl tb model scripts
ECO_DESIGN := designs/$(ECO).json
ECO_RTL = $(call design_list,$(ECO_DESIGN),files)

.PHONY: $(ECO)-source $(ECO)-synth

# PATCHED SOURCES
$(ECO)-source: $(ECO_SRC)/applied

$(ECO_OUT)/source.hash: FORCE
	$(call stamp,$@,$(ECO_PATCH) $(shell find $(ECO_FROZEN) -type f | sort),)

$(ECO_SRC)/applied: $(ECO_OUT)/source.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_FROZEN) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(ECO_PATCH) > $(ECO_OUT)/patch.log
	touch $@

# SYNTHESIS
# The same script, settings, constraints and tile views as release 1.1's top.
$(ECO)-synth: $(ECO_OUT)/1_synth.v

$(ECO_OUT)/1_synth.hash: $(ECO_SRC)/applied $(inula_pma_MACRO_LIBS_SLOW) $(inula_pma_MACRO_LEFS) FORCE
	$(call stamp,$@,$(ECO_RTL) $(inula_pma_SDC) $(SYNTH_SCRIPT) $(CELL_LIB_SLOW) $(inula_pma_MACRO_LIBS_SLOW) $(inula_pma_MACRO_LEFS),$(SYNTH_VERSION) $(SYNTH_EFFORT) $(SYNTH_DONT_USE) $(inula_pma_BLACKBOXES))

$(ECO_OUT)/1_synth.v: $(ECO_OUT)/1_synth.hash
	@mkdir -p $(ECO_OUT)/synth $(ECO_OUT)/logs
	@rm -rf $(ECO_OUT)/synth/stages
	env DESIGN=inula_pma SYNTH_DIR=$(ECO_OUT)/synth NETLIST=$@ THREADS=$(THREADS) \
	  LIB_FILES="$(CELL_LIB_SLOW)" MACRO_LIB_FILES="$(inula_pma_MACRO_LIBS_SLOW)" \
	  TECH_LEF=$(TECH_LEF) SC_LEF=$(CELL_LEF) MACRO_LEFS="$(inula_pma_MACRO_LEFS)" \
	  RTL_FILES="$(ECO_RTL)" RTL_INCLUDES="" BLACKBOXES="$(inula_pma_BLACKBOXES)" \
	  SDC_FILE=$(inula_pma_SDC) DONT_USE="$(SYNTH_DONT_USE)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  $(call run_synth,$(ECO_OUT)/logs/1_synth.log)

# NETLIST DIFFERENCE
# The registers that the patch changes are listed by name. Every other
# register must keep its next-state function, which the difference checks
# by simulation and the equivalence check proves on the result.
ECO_START := $(BUILD)/inula_pma/6_final
ECO_REGISTERS := flow/inula_pma/command_limit.registers

$(ECO)-edits: $(ECO_OUT)/edits.tcl

$(ECO_OUT)/edits.hash: $(ECO_OUT)/1_synth.v $(ECO_START).odb FORCE
	$(call stamp,$@,$(ECO_OUT)/1_synth.v $(ECO_START).v $(ECO_REGISTERS) flow/inula_pma/eco_netlist.py $(CELL_LIB_SLOW) $(inula_pma_MACRO_LEFS),)

$(ECO_OUT)/edits.tcl: $(ECO_OUT)/edits.hash
	$(PYTHON) flow/inula_pma/eco_netlist.py --layout $(ECO_START).v --synth $(ECO_OUT)/1_synth.v \
	  --changed $(ECO_REGISTERS) --liberty $(CELL_LIB_SLOW) $(foreach lef,$(inula_pma_MACRO_LEFS),--lef $(lef)) \
	  --tcl $@.new --summary $(ECO_OUT)/edits.json
	mv $@.new $@

# PATCHED SYNTHESIS
# The same difference against release 1.1's synthesized netlist gives the
# patched RTL's netlist that sign-off compares the ECO's layout with: the
# changed registers' cones as the patched RTL synthesizes them, and every
# other cone as release 1.1 synthesized it, which release 1.1's layout
# already matches. A fresh synthesis of the whole patched RTL builds the
# products differently, and sign-off could not decide those.
$(ECO)-synth-patched: $(ECO_OUT)/1_synth_patched.v

$(ECO_OUT)/1_synth_patched.hash: $(ECO_OUT)/1_synth.v $(BUILD)/inula_pma/1_synth.v FORCE
	$(call stamp,$@,$(ECO_OUT)/1_synth.v $(BUILD)/inula_pma/1_synth.v $(ECO_REGISTERS) flow/inula_pma/eco_netlist.py $(CELL_LIB_SLOW) $(inula_pma_MACRO_LEFS),)

$(ECO_OUT)/1_synth_patched.v: $(ECO_OUT)/1_synth_patched.hash
	@mkdir -p $(ECO_OUT)/synth_patched
	$(PYTHON) flow/inula_pma/eco_netlist.py --layout $(BUILD)/inula_pma/1_synth.v --synth $(ECO_OUT)/1_synth.v \
	  --changed $(ECO_REGISTERS) --liberty $(CELL_LIB_SLOW) $(foreach lef,$(inula_pma_MACRO_LEFS),--lef $(lef)) \
	  --tcl $(ECO_OUT)/synth_patched/edits.tcl --summary $(ECO_OUT)/synth_patched/edits.json --netlist-out $@.new
	mv $@.new $@

# ECO STAGE
# Release 1.1's final database with the edits, placed, joined to the clock
# tree and the scan chains, routed, filled and extracted.
$(ECO)-final: $(ECO_OUT)/6_final.gds

ECO_FLOW_ENV = $(subst FLOW_OUT=$(inula_pma_OUT),FLOW_OUT=$(ECO_OUT),$(inula_pma_FLOW_ENV))

$(ECO_OUT)/6_final.hash: $(ECO_OUT)/edits.tcl FORCE
	$(call stamp,$@,$(ECO_OUT)/edits.tcl $(ECO_START).odb $(inula_pma_FLOW_TCL) $(inula_pma_SDC) flow/inula_pma/command_limit.tcl $(inula_pma_MACRO_LEFS) $(inula_pma_MACRO_LIBS_SLOW) $(inula_pma_MACRO_LIBS_FAST),$(PNR_VERSION) $(THREADS) $(DONT_USE))

$(ECO_OUT)/6_final.odb: $(ECO_OUT)/6_final.hash
	@mkdir -p $(ECO_OUT)/logs
	env $(ECO_FLOW_ENV) ECO_START=$(ECO_START).odb ECO_EDITS=$(ECO_OUT)/edits.tcl \
	  $(call run_layout,flow/inula_pma/command_limit.tcl,$(ECO_OUT)/logs/6_final.log)

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb flow/common/merge_gds.py $(BUILD)/pma_tile/6_final.gds
	$(KLAYOUT) -b -zz -r flow/common/merge_gds.py -rd tech=$(PLATFORM_DIR)/sg13g2.lyt \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(inula_pma_MACRO_LEFS)" \
	  -rd cells="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(inula_pma_MACRO_GDS)" \
	  -rd design=$(ECO_OUT)/6_final.def -rd out=$@ > $(ECO_OUT)/logs/6_final_gds.log 2>&1

# SIGN-OFF
$(ECO)-signoff: $(ECO_OUT)/6_final.gds $(ECO_OUT)/1_synth_patched.v
	$(SIGNOFF) run signoff/$(ECO).toml

# FROZEN TABLE
# The sign-off's [frozen] table lists what the patch removes and adds, from
# the stage's report. The committed copy in signoff/ must equal it.
$(ECO)-frozen: $(ECO_OUT)/frozen.toml
	cp $< signoff/$(ECO).frozen.toml

$(ECO_OUT)/frozen.toml: $(ECO_OUT)/6_final.odb flow/inula_pma/frozen_except.py
	$(PYTHON) flow/inula_pma/frozen_except.py $(ECO_OUT)/reports/6_final_eco.txt --start $(ECO_START).def \
	  --target $(ECO)-frozen --out $@

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/frozen.toml

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, as make inula_pma-equiv-final
# compares release 1.1's: scan enable and test mode held at 0, the scan
# outputs and the lockup latches' loads taken off, the SRAMs compared at
# their pins and the tiles as black boxes.
$(ECO)-equiv-final: $(ECO_OUT)/equiv_final/pass

$(ECO_OUT)/equiv_final.hash: $(ECO_OUT)/6_final.odb FORCE
	$(call stamp,$@,$(ECO_OUT)/6_final.v $(ECO_OUT)/1_synth.v $(ECO_RTL) $(EQUIV_FILES),$(EQUIV_VERSION) $(SYNTH_VERSION) $(inula_pma_EQUIV_CONSTANTS) $(inula_pma_EQUIV_KEYS) $(inula_pma_EQUIV_TIED))

$(ECO_OUT)/equiv_final/pass: $(ECO_OUT)/equiv_final.hash $(ECO_OUT)/6_final.odb
	@rm -rf $(ECO_OUT)/equiv_final
	@mkdir -p $(ECO_OUT)/equiv_final/in
	$(call run_reference,inula_pma,$(ECO_OUT)/equiv_final/in/ref.v,$(CELL_LIB_SLOW) $(inula_pma_MACRO_LIBS_SLOW),$(inula_pma_BLACKBOXES),$(inula_pma_SCAN_OUTPUTS),$(ECO_RTL),,$(ECO_OUT)/equiv_final/reference.log)
	$(call remove_ports,$(ECO_OUT)/6_final.v,$(ECO_OUT)/equiv_final/in/net.v,$(inula_pma_SCAN_OUTPUTS),$(inula_pma_EQUIV_TIED))
	cp -r $(ECO_OUT)/synth/stages $(ECO_OUT)/equiv_final/in/stages
	$(call run_equivalence,$(ECO_OUT)/equiv_final,inula_pma,$(inula_pma_CLOCKS),$(inula_pma_EQUIV_CONSTANTS),$(realpath $(CELL_LIB_SLOW) $(inula_pma_MACRO_LIBS_SLOW)),$(inula_pma_EQUIV_KEYS))
	touch $@

# The patched synthesized netlist against the patched RTL, the same way.
$(ECO)-equiv-synth: $(ECO_OUT)/equiv_synth/pass

$(ECO_OUT)/equiv_synth.hash: $(ECO_OUT)/1_synth_patched.v FORCE
	$(call stamp,$@,$(ECO_OUT)/1_synth_patched.v $(ECO_RTL) $(EQUIV_FILES),$(EQUIV_VERSION) $(SYNTH_VERSION) $(inula_pma_EQUIV_CONSTANTS) $(inula_pma_EQUIV_KEYS))

$(ECO_OUT)/equiv_synth/pass: $(ECO_OUT)/equiv_synth.hash
	@rm -rf $(ECO_OUT)/equiv_synth
	@mkdir -p $(ECO_OUT)/equiv_synth/in
	$(call run_reference,inula_pma,$(ECO_OUT)/equiv_synth/in/ref.v,$(CELL_LIB_SLOW) $(inula_pma_MACRO_LIBS_SLOW),$(inula_pma_BLACKBOXES),$(inula_pma_SCAN_OUTPUTS),$(ECO_RTL),,$(ECO_OUT)/equiv_synth/reference.log)
	$(call remove_ports,$(ECO_OUT)/1_synth_patched.v,$(ECO_OUT)/equiv_synth/in/net.v,$(inula_pma_SCAN_OUTPUTS),)
	cp -r $(ECO_OUT)/synth/stages $(ECO_OUT)/equiv_synth/in/stages
	$(call run_equivalence,$(ECO_OUT)/equiv_synth,inula_pma,$(inula_pma_CLOCKS),$(inula_pma_EQUIV_CONSTANTS),$(realpath $(CELL_LIB_SLOW) $(inula_pma_MACRO_LIBS_SLOW)),$(inula_pma_EQUIV_KEYS))
	touch $@

# ROUTED PICTURE
# Release 1.2's top at 1,000 pixels across, for the README, with its supply
# nets hidden.
$(ECO)-routed-picture: doc/figures/inula_pma_command_limit_routed_small.png

doc/figures/inula_pma_command_limit_routed_small.png: $(ECO_OUT)/6_final.odb
	env QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit \
	  <(echo 'foreach lef {$(TECH_LEF) $(CELL_LEF) $(inula_pma_MACRO_LEFS)} { read_lef $$lef }; \
	  read_def $(ECO_OUT)/6_final.def; \
	  save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} $@') \
	  > $(ECO_OUT)/logs/routed_small_picture.log 2>&1
