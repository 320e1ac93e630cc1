# ANTENNAS ACROSS THE TILE EDGE
# The router's check sees a tile only through its abstract, and the kit's
# deck counts a diffusion that only a higher metal joins as a diode, so both
# can pass a net into a tile that breaks the rule. A stricter copy of the
# deck, made at run time, counts a diode only from the layer that joins it
# to the gate. It runs on the top's final GDS.
ANTENNA_OUT ?= $(BUILD)/checks/inula_pma/antenna
ANTENNA_FINAL ?= $(BUILD)/inula_pma/6_final
ANTENNA_TILE_DEF ?= $(BUILD)/pma_tile/6_final.def
ANTENNA_WALL ?= 5400
ANTENNA_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),$(PYTHON))
ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK := $(ANTENNA_OUT)/strict.drc

# Each edit must take, or the copy would judge as leniently as the kit's deck.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECK) flow/common/antenna.mk
	@mkdir -p $(dir $@)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $<)'|" $< > $@.new
	grep -qF "put('has_diode', 0)" $@.new
	grep -qF '{ "d" => diode, var => eval(layer.to_s) }' $@.new
	grep -qF "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.new
	grep -qF "script_dir = '$(dir $<)'" $@.new
	mv $@.new $@

# run_antenna GDS,DEF,FOLDER,TILE_DEF,MACRO_LEFS
define run_antenna
$(ANTENNA_PYTHON) scripts/antenna_check.py check --gds $(1) --top inula_pma --deck $(ANTENNA_DECK) \
  --klayout $(KLAYOUT) --threads $(THREADS) --wall $(ANTENNA_WALL) \
  --lyrdb $(3)/antenna.lyrdb --log $(3)/antenna.log --report $(3)/antenna.txt \
  --def $(2) --block-def $(4) --lef $(TECH_LEF) $(CELL_LEF) $(5)
endef

# antenna_rules LEVEL,FINAL,TILE_DEF,OUT,MACRO_LEFS: the check of a top's
# final layout (FINAL without its suffix) with its tiles' DEF
define antenna_rules
.PHONY: $(1)-antenna $(1)-antenna-bad

$(1)-antenna: $(ANTENNA_DECK)
	@for file in $(2).gds $(2).def $(3); do test -f $$$$file || { echo "$$$$file is missing"; exit 1; }; done
	$$(call run_antenna,$(2).gds,$(2).def,$(4),$(3),$(5))

# BAD INPUT
# The final GDS without the diodes of the top cell must miss, with gates
# inside the tiles among the violations.
$(1)-antenna-bad: $(ANTENNA_DECK)
	@for file in $(2).gds $(2).def $(3); do test -f $$$$file || { echo "$$$$file is missing"; exit 1; }; done
	@rm -rf $(4)/bad
	@mkdir -p $(4)/bad
	$(ANTENNA_PYTHON) scripts/antenna_check.py strip --gds $(2).gds --top inula_pma \
	  --out $(4)/bad/no_diodes.gds
	! $$(call run_antenna,$(4)/bad/no_diodes.gds,$(2).def,$(4)/bad,$(3),$(5))
	test "$$$$(tail -n 1 $(4)/bad/antenna.txt)" = "$$$$(printf 'verdict\tmiss')"
	grep -qP '^violation\tAnt\.b_\S+\tratio [\d.]+\tlimit 200\t\(\S+, \S+\) in u_tile\d/' $(4)/bad/antenna.txt
endef
$(eval $(call antenna_rules,inula_pma,$(ANTENNA_FINAL),$(ANTENNA_TILE_DEF),$(ANTENNA_OUT),$(inula_pma_MACRO_LEFS)))

checks-bad: inula_pma-antenna-bad
