# EQUIVALENCE THAT MUST FAIL
# run_difference FOLDER,TOP,CLOCKS,CONSTANTS,LIBS,KEYS: the job of
# run_equivalence on a netlist that must differ from the reference. It passes
# only on eqcheck's exit 1 with its verdict and a difference at an output
# in the log; a proof (exit 0), no answer (exit 2) or a refusal fails.
define run_difference
sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(3)))|' -e 's|@CONSTANTS@|$(4)|' \
    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(5)))|' \
    -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(THREADS)|' \
    tools/eqcheck/job.yaml > $(1)/job.yaml
$(foreach key,$(6),echo '$(subst =,: ,$(key))' >> $(1)/job.yaml;)
cd $$(realpath $(1)) && status=0 && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$?; } && echo $$status > exit
test "$$(cat $(1)/exit)" = 1 || { tail -n 40 $(1)/eqcheck.out; echo "eqcheck exit $$(cat $(1)/exit), not 1"; exit 1; }
grep 'Verdict: NOT-EQUIVALENT (exit 1)' $(1)/eqcheck.out
grep -m 1 'Found difference for ' $(1)/eqcheck.out
endef
