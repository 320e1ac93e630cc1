# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# run_synth LOG: the settings come in the environment (see tools/synth.tcl).
define run_synth
$(SYNTH) $(SYNTH_SCRIPT) > $(1) 2>&1 || { tail -n 30 $(1); exit 1; }
endef

# LAYOUT
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)
PNR_OPTIONS = -no_init -no_splash -exit -threads $(THREADS)

# run_layout SCRIPT,LOG
define run_layout
$(PNR) $(PNR_OPTIONS) $(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# EQUIVALENCE
EQCHECK := eqcheck
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
EQUIV_WALL ?= 3600
EQUIV_FILES := tools/eqcheck/job.yaml tools/eqcheck/remove_ports.py

# run_reference TOP,OUT,LIBS,BLACKBOXES,REMOVED_PORTS,FILES,INCLUDES,LOG
# The reference is the RTL as one flat module of word-level cells.
define run_reference
$(SYNTH) ref --top $(1) -o $(2) --findings $(2).findings --threads $(THREADS) \
  $(foreach lib,$(3),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
  $(foreach port,$(5),--remove-port $(port)) $(foreach dir,$(7),-I $(dir)) $(6) > $(8) 2>&1 \
  || { tail -n 30 $(8); exit 1; }
endef

# remove_ports IN,OUT,PORTS,TIED: a copy of a netlist without the outputs that
# the reference leaves out (scan outputs), and with the loads of the TIED nets
# (patterns with *) reading 0.
define remove_ports
python3 tools/eqcheck/remove_ports.py $(foreach net,$(4),--tie '$(net)') $(1) $(2) $(3)
endef

# run_equivalence FOLDER,TOP,CLOCKS,CONSTANTS,LIBS,KEYS
# KEYS are further job lines written as key=value (control_rule=off).
# eqcheck refuses paths through symbolic links and inputs in its own folder,
# so it runs in the real folder with its inputs in in/ below it. Only exit 0
# is a pass: 2 (no answer) fails too.
define run_equivalence
sed -e 's|@TOP@|$(2)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(3)))|' -e 's|@CONSTANTS@|$(4)|' \
    -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(5)))|' \
    -e 's|@WALL@|$(EQUIV_WALL)|' -e 's|@THREADS@|$(THREADS)|' \
    tools/eqcheck/job.yaml > $(1)/job.yaml
$(foreach key,$(6),echo '$(subst =,: ,$(key))' >> $(1)/job.yaml;)
cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 \
  || { tail -n 40 eqcheck.out; exit 1; }
endef

# SIMULATION
SIM := poppy
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# run_sim FILELIST,TOP,SEED,LOG
define run_sim
$(SIM) sim -f $(1) --top $(2) --seed $(3) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
endef

# run_cell_sim FILELIST,TOP,DEFINES,LOG: four states from X, with the kit's
# cell models read without their specify blocks. A run that ends with an
# error, or outlasts CELL_SIM_WALL seconds, fails. The log is judged after.
CELL_SIM_WALL ?= 900

define run_cell_sim
timeout $(CELL_SIM_WALL) $(SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --threads $(THREADS) \
  $(foreach define,$(3),-D$(define)) > $(4) 2>&1 || { tail -n 30 $(4); exit 1; }
endef

# TOOL CHECK
.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH) $(PNR) $(EQCHECK) $(SIM); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done

comma := ,
empty :=
space := $(empty) $(empty)
include tools/release.mk
