# SPEED GRADES
# One layout per level is signed off at 133 MHz (signoff/LEVEL.toml) and at
# 143 MHz (signoff/LEVEL_143.toml). The grade's design file is the level's
# with the compute clock at the grade's period.
GRADE_LEVELS := pma_tile inula_pma
GRADE_143_PERIOD := 7.0

.PHONY: grade-designs grade-designs-check grade-designs-bad

grade-designs:
	$(foreach level,$(GRADE_LEVELS),$(PYTHON) scripts/grade_design.py designs/$(level).json \
	  --period-ns $(GRADE_143_PERIOD) --out designs/$(level)_143.json &&) true

grade-designs-check:
	$(foreach level,$(GRADE_LEVELS),$(PYTHON) scripts/grade_design.py designs/$(level).json \
	  --period-ns $(GRADE_143_PERIOD) --out designs/$(level)_143.json --check &&) true

# A grade file left at the mission's period must fail.
grade-designs-bad:
	@mkdir -p $(BUILD)/grades
	$(PYTHON) scripts/grade_design.py designs/pma_tile.json --period-ns 7.52 --out $(BUILD)/grades/pma_tile_143.json
	! $(PYTHON) scripts/grade_design.py designs/pma_tile.json --period-ns $(GRADE_143_PERIOD) \
	  --out $(BUILD)/grades/pma_tile_143.json --check

# SIGN-OFF AT 143 MHZ
# The tile's verdict goes first, since the top's level check reads it.
.PHONY: pma_tile_143-signoff inula_pma_143-signoff
pma_tile_143-signoff: $(BUILD)/pma_tile/6_final.gds
	$(SIGNOFF) run signoff/pma_tile_143.toml

inula_pma_143-signoff: $(BUILD)/inula_pma/6_final.gds
	$(SIGNOFF) run signoff/inula_pma_143.toml

# ABSTRACT AGAINST RELEASE 1.4
# Each level's LEF must keep release 1.4's outline, pins, shapes and
# obstructions; only the antenna figures may move. The tables in
# flow/common/abstract_1_4/ were written from release 1.4's hand-off LEFs.
ABSTRACT_OUT := $(BUILD)/abstract

define abstract_rules
.PHONY: $(1)-abstract-compare $(1)-abstract-compare-bad
$(1)-abstract-compare: $(BUILD)/$(1)/views/done
	@mkdir -p $(ABSTRACT_OUT)
	$(PYTHON) scripts/lef_table.py compare flow/common/abstract_1_4/$(1).tsv $(BUILD)/$(1)/views/$(1).lef \
	  --report $(ABSTRACT_OUT)/$(1).txt

# A copy with the clock pin moved by one track must fail.
$(1)-abstract-compare-bad: $(BUILD)/$(1)/views/done
	@mkdir -p $(ABSTRACT_OUT)/bad
	awk '/^  PIN clk$$$$/ { pin = 1 } pin && /^ *RECT / && !done { $$$$2 += 0.48; $$$$4 += 0.48; done = 1 } { print }' \
	  $(BUILD)/$(1)/views/$(1).lef > $(ABSTRACT_OUT)/bad/$(1).lef
	! $(PYTHON) scripts/lef_table.py compare flow/common/abstract_1_4/$(1).tsv $(ABSTRACT_OUT)/bad/$(1).lef \
	  --report $(ABSTRACT_OUT)/bad/$(1).txt
	grep -qP '^miss\tlost\tpin clk\trect\t' $(ABSTRACT_OUT)/bad/$(1).txt
endef
$(foreach level,$(GRADE_LEVELS),$(eval $(call abstract_rules,$(level))))
