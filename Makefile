# Loddon-TBB build: synthesis, checks and the physical flow
#
# build/ is a link to a scratch folder, made by hand before the first run.

TOP := loddon_tbb
THREADS := 4
SYNTH_THREADS := 8
PYTHON := python3

# Design
# DESIGN picks one of the two products of this RTL: loddon_tbb (one butterfly) or
# loddon_tbb_dual (two). designs/DESIGN.mk names its design description, sign-off
# configuration, flow settings and build folder; the module and its GDS cell are loddon_tbb
# in both.
DESIGN := loddon_tbb
ifeq ($(wildcard designs/$(DESIGN).mk),)
$(error DESIGN=$(DESIGN) has no designs/$(DESIGN).mk)
endif
include designs/$(DESIGN).mk
BUILD := $(DESIGN_BUILD)
export DESIGN_SETTINGS

# The build folder's root is build/, a link to a scratch folder, unless BUILD names another.
BUILD_ROOT := $(if $(filter build build/%,$(BUILD)),build,$(BUILD))
ifeq ($(wildcard $(BUILD_ROOT)/.),)
$(error $(BUILD_ROOT)/ is missing: link it to a scratch folder first)
endif
$(shell mkdir -p $(BUILD))

# Kit views
# PDK_ROOT is exported, since the unit benches' file lists and the SRAM energy deck read it
# from the environment, which CI may start without it.
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
KIT := $(PDK_ROOT)/sky130A/libs.ref
SLOW_LIB := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/lef/$(sram).lef)
SRAM_MODELS := $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/verilog/$(sram).v)

# The SRAM Liberty views limit address and mask pins to 0.04 ns, where their tables end,
# and no cell meets that. Synthesis, the flow and sign-off read copies that hold every SRAM
# input to the view's default_max_transition of 0.5 ns instead. The tables are flat in input
# slew, so a tighter bound would change no timed figure. The bound lives in the view because
# set_max_transition takes no pins.
SRAM_LIBS := $(foreach sram,$(SRAMS),$(BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
SRAM_INPUT_MAX_TRANSITION := 0.5

$(BUILD)/lib/%.lib: $(KIT)/sky130_sram_macros/lib/%.lib Makefile
	@mkdir -p $(@D)
	awk '/max_transition *: *0\.04 *;/ { next } { print } \
	    /direction *: *input *;/ { print "        max_transition : $(SRAM_INPUT_MAX_TRANSITION) ;" }' $< > $@

# Design
# The RTL files, in compile order, come from the design description, which sign-off reads too.
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_DESCRIPTION)"))["files"]))')
RESET_INPUTS := rst_core_n rst_adc_n rst_dac_n rst_ring_n
SDC_DIR := constraints
SDC_FILES := $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)
SYNTH_SDC := $(SDC_DIR)/wide.sdc
SIGNOFF_SDC_DIR := /opt/signoff
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(TOP).v

# A functional ECO on a released layout (flow/eco.mk) runs as a variant of this build,
# selected by ECO_PATCH on the command line. Its RTL is the start's with the patch, and its
# synthesis, layout and hand-off views have folders of their own.
ifneq ($(ECO_PATCH),)
include flow/eco_variant.mk
endif

EQUIV_DIR := $(BUILD)/equiv
# The cell models that synthesis writes leave out the integrated clock gates, so lint takes the
# unit benches' model of the one the RTL instantiates.
LINT_OURS = $(BUILD)/lint/cells.v $(BUILD)/lint/srams.v tests/unit/common/clock_gate_cell.sv

include tools/tools.mk

.PHONY: synth equiv equiv-placed lint model bench early clean ci $(CI_STEPS) signoff signoff-design FORCE

FORCE:

# Stage keys
# A stage reruns only when the hash of its inputs and settings changes, whatever the file dates say.
define stage_key
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.key: $(RTL_FILES) $(SDC_FILES) $(SLOW_LIB) $(SRAM_LIBS) tools/synth.tcl tools/tools.mk FORCE
	$(call stage_key,$(SYNTH_ENV))

$(NETLIST): $(SYNTH_DIR)/inputs.key
	@echo "synthesis: log in $(SYNTH_DIR)/synth.log"
	@$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY)

# Equivalence of the netlist with the RTL
equiv: $(EQUIV_DIR)/equivalent

$(EQUIV_DIR)/inputs.key: $(NETLIST) $(RTL_FILES) $(SRAM_LIBS) tools/equiv.yaml tools/tools.mk FORCE
	$(call stage_key,$(EQUIV_REFERENCE))

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.key
	@rm -rf $(EQUIV_DIR)/in $@
	@mkdir -p $(EQUIV_DIR)/in
	@$(EQUIV_REFERENCE) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	@cp $(NETLIST) $(EQUIV_DIR)/in/netlist.v
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@$(EQUIV_JOB) > $(EQUIV_DIR)/job.yaml
	@echo "equivalence: log in $(EQUIV_DIR)/run.log"
	@($(EQUIV_RUN)) || { tail -20 $(EQUIV_DIR)/run.log; exit 1; }
	@$(EQUIV_SUMMARY)
	@touch $@

# Equivalence of the placed, scan-stitched netlist with the RTL
# The chains drive scan_out, which the RTL ties low, so the port leaves both
# designs, and scan_en is held low as in every functional mode.
PLACED_NETLIST := $(BUILD)/$(TOP)/placed.v
PLACED_EQUIV_DIR := $(BUILD)/equiv_placed

equiv-placed: $(PLACED_EQUIV_DIR)/equivalent

$(PLACED_EQUIV_DIR)/equivalent: EQUIV_DIR = $(PLACED_EQUIV_DIR)
$(PLACED_EQUIV_DIR)/equivalent: EQUIV_REMOVED_PORTS = scan_out
$(PLACED_EQUIV_DIR)/equivalent: $(PLACED_NETLIST) $(NETLIST) $(RTL_FILES) tools/equiv.yaml tools/tools.mk flow/netlist_without_ports.py
	@rm -rf $(PLACED_EQUIV_DIR) && mkdir -p $(PLACED_EQUIV_DIR)/in
	@$(EQUIV_REFERENCE) > $(PLACED_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(PLACED_EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) flow/netlist_without_ports.py $(PLACED_NETLIST) $(PLACED_EQUIV_DIR)/in/netlist.v scan_out
	@cp -r $(SYNTH_DIR)/stages $(PLACED_EQUIV_DIR)/in/stages
	@$(EQUIV_JOB) > $(PLACED_EQUIV_DIR)/job.yaml
	@echo "equivalence of the placed netlist: log in $(PLACED_EQUIV_DIR)/run.log"
	@($(EQUIV_RUN)) || { tail -20 $(PLACED_EQUIV_DIR)/run.log; exit 1; }
	@$(EQUIV_SUMMARY)
	@touch $@

# Lint
lint: $(LINT_OURS)
	$(LINT_RUN)

$(BUILD)/lint/cells.v: $(SLOW_LIB)
	@mkdir -p $(@D)
	$(LINT_MODELS) -o $@

# The kit's SRAM models do not pass lint themselves, so lint reads their ports alone.
$(BUILD)/lint/srams.v: $(SRAM_MODELS)
	@mkdir -p $(@D)
	awk '/^ *reg /{ print "endmodule"; nextfile } { print }' $^ > $@

# Reference model outputs
model:
	@for script in model/gen_*.py; do echo "$$script"; $(PYTHON) $$script || exit 1; done

# Sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# Continuous integration: the testbench through sign-off, unit benches and the abort run, synthesis
# and the flow through placement with its setup check, equivalence of the
# synthesized and placed netlists, early sign-off on the placed DEF and the
# floorplan check. designs/DESIGN.mk lists each design's steps, and .ci/run takes the two
# designs side by side. The ECO flow's worked example (release 1.1's ramp change on the
# rebuilt 1.0 layout, through global route) is outside CI and runs as make ci-eco.
CI_STEPS := $(DESIGN_CI_STEPS)

ci: $(CI_STEPS)

ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_bench

ci-unit: unit check-abort

ci-synth: synth equiv

ci-place: place setup-check floorplan-check

ci-equiv-placed: equiv-placed

ci-early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(BUILD)/signoff/ci_early

ECO_EXAMPLE := ECO_START=dd9809198b3b982e837de8cda8a0795573098031 ECO_START_NAME=1.0 \
    ECO_PATCH=eco/turnaround_ramp.patch ECO_SCOPE=u_turnaround

ci-eco:
	$(MAKE) $(ECO_EXAMPLE) eco-global

# Sign-off of both designs from a clean checkout, side by side: each design's layout to GDS,
# the sign-off command, then the project's own checks, with its log in build/signoff_DESIGN.log.
# Every part runs, and the target fails if any of them failed. SIGNOFF_FLAGS=--record renews
# each design's rows of runs/signoff.csv. SIGNOFF_DESIGNS=NAME takes one design.
SIGNOFF_DESIGNS := loddon_tbb loddon_tbb_dual
SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)

signoff:
	@pids=""; \
	for design in $(SIGNOFF_DESIGNS); do \
	    echo "signoff: $$design, log in build/signoff_$$design.log"; \
	    $(MAKE) DESIGN=$$design signoff-design > build/signoff_$$design.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for design in $(SIGNOFF_DESIGNS); do \
	    echo "signoff: $$design"; grep -E '^SIGNOFF|^make.*Error|FAIL' build/signoff_$$design.log; \
	done; \
	exit $$status

signoff-design: full-signoff-inputs
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

EARLY_INPUT ?= $(NETLIST)
early: $(EARLY_INPUT)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# Everything under build/ is made by these rules, and the link itself stays.
clean:
	rm -rf $(BUILD)/*

# Physical flow, which provides place, and the project's own checks
include flow/flow.mk
include flow/start.mk
ifneq ($(ECO_PATCH),)
include flow/eco.mk
endif
include checks/checks.mk
include checks/ramp.mk
include checks/power.mk
include checks/ramp_switch.mk
include checks/gate_edges.mk
include checks/abort.mk
include checks/goals.mk
include checks/sram_energy.mk
include tests/unit/unit.mk
