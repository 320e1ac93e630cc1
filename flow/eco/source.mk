# PATCHED SOURCES
# rtl/ and tb/ stay as release 1.3.1 has them. The patch in eco/ is applied
# to a copy in the build folder, which the ECO's design files list. The
# benches read tests/cases/ in place.
TEST_ENABLE_OUT := $(BUILD)/test_enable
TEST_ENABLE_SRC := $(TEST_ENABLE_OUT)/src
TEST_ENABLE_PATCH := eco/test_enable.patch
TEST_ENABLE_FROZEN := rtl tb

.PHONY: test_enable-source

test_enable-source: $(TEST_ENABLE_SRC)/applied

$(TEST_ENABLE_OUT)/source.hash: FORCE
	$(call stamp,$@,$(TEST_ENABLE_PATCH) $(shell find $(TEST_ENABLE_FROZEN) -type f | sort),)

$(TEST_ENABLE_SRC)/applied: $(TEST_ENABLE_OUT)/source.hash
	rm -rf $(TEST_ENABLE_SRC)
	mkdir -p $(TEST_ENABLE_SRC)
	cp -r $(TEST_ENABLE_FROZEN) $(TEST_ENABLE_SRC)/
	patch -d $(TEST_ENABLE_SRC) -p1 --no-backup-if-mismatch --forward --batch < $(TEST_ENABLE_PATCH) > $(TEST_ENABLE_OUT)/patch.log
	touch $@
