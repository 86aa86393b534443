# Tool commands and options, included by the top Makefile

SYNTHESIS := gatesyn
EQUIVALENCE := eqcheck
SIMULATOR := poppy
ROUTER := laypnr

# Synthesis
SYNTH_ENV = TOP=$(TOP) SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" RESET_INPUTS="$(RESET_INPUTS)" \
    SLOW_LIB=$(SLOW_LIB) SRAM_LIBS="$(SRAM_LIBS)" TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    SRAM_LEFS="$(SRAM_LEFS)" SYNTH_SDC=$(SYNTH_SDC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) THREADS=$(SYNTH_THREADS)
SYNTH_RUN = $(SYNTH_ENV) $(SYNTHESIS) tools/synth.tcl
SYNTH_SUMMARY = grep -h "\[FLOW-040\]" $(SYNTH_DIR)/synth.log

# Equivalence
# The checker refuses inputs in its working folder and paths through links, so it runs in the real folder with its inputs one level below.
EQUIV_REFERENCE = $(SYNTHESIS) ref --top $(TOP) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) \
    $(addprefix --remove-port ,$(EQUIV_REMOVED_PORTS)) \
    --findings $(EQUIV_DIR)/in/reference.findings -o $(EQUIV_DIR)/in/reference.v $(RTL_FILES)
comma := ,
space := $(subst x, ,x)
EQUIV_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIB) $(SRAM_LIBS),'$(realpath $(lib))'))
EQUIV_JOB = sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@THREADS@|$(THREADS)|" tools/equiv.yaml
EQUIV_RUN = cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1
EQUIV_SUMMARY = grep -h "Verdict" $(EQUIV_DIR)/run.log

# Elaboration
# The RTL as one flat module, in which library cells such as the clock gates stay instances.
# The output file follows, then the sources.
ELAB_RUN = $(SYNTHESIS) elab --top $(TOP) --lib $(SLOW_LIB) $(addprefix --lib ,$(SRAM_LIBS)) -o

# Simulation
# A testbench file list follows, then plusargs. The testbench top is always tb.
SIM_RUN = $(SIMULATOR) sim --threads $(THREADS) --top tb -f

# Lint
LINT_MODELS = $(SYNTHESIS) models --lib $(SLOW_LIB)
LINT_RUN = $(SYNTHESIS) lint --rules chip --empty-blackboxes --top $(TOP) $(addprefix --ours ,$(LINT_OURS)) $(RTL_FILES)
