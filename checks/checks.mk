# Project checks that sign-off does not make
#
# Included by the top Makefile after flow/flow.mk, whose FLOW_DIR it reads. The simulator
# runs as SIM_RUN, which takes a file list and plusargs with tb as the top.

CHECK_DIR ?= $(BUILD)/checks
CHECK_SCRIPTS := checks
CHECK_BENCHES := tb/netlist
CELL_MODELS := $(KIT)/sky130_fd_sc_hd/verilog
CORNER_LIB_ss := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CORNER_LIB_tt := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
CORNER_LIB_ff := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SDF_CORNERS := ss tt ff

# clk_core_mon carries 5 to 10 fF outside the block, so the annotated runs take both ends
MONITOR_LOADS := 5fF 10fF
MONITOR_LOAD_5fF := 0.005
MONITOR_LOAD_10fF := 0.010
SDF_RUNS := $(foreach corner,$(SDF_CORNERS),$(foreach load,$(MONITOR_LOADS),$(corner)_$(load)))

.PHONY: checks check-cases check-mux check-reset check-reset-stitched check-scan check-switch \
    check-switch-netlist check-switch-sdf check-gating check-tree tree-breakdown

checks: check-mux check-reset check-reset-stitched check-scan check-switch check-switch-netlist \
    check-switch-sdf check-gating check-tree check-model sram-slew floorplan-check

# A check fails when the simulator is not configured
define need_simulator
	@test -n "$(SIM_RUN)" || { echo "$@: SIM_RUN is not set by the tools include" >&2; exit 1; }
endef

# Run a testbench file list, keep the log, and pass only on its PASS line
# arguments: file list, log, plusargs
define simulate
	@echo "simulation: log in $(2)"
	@$(SIM_RUN) $(1) $(3) > $(2) 2>&1 || { tail -30 $(2); echo "$@: the simulation failed" >&2; exit 1; }
	@grep -q '^PASS' $(2) || { tail -30 $(2); echo "$@: the testbench gave no PASS" >&2; exit 1; }
endef

# Clock gates of the design
# The RTL elaborated for this design names every clock gate that its netlists must hold.
ELABORATED := $(CHECK_DIR)/elaborated/$(TOP).v

$(ELABORATED): $(RTL_FILES) $(SLOW_LIB) $(SRAM_LIBS)
	@mkdir -p $(@D)
	@$(ELAB_RUN) $@ $(RTL_FILES) > $(@D)/elaborate.log 2>&1 || { rm -f $@; tail -20 $(@D)/elaborate.log; exit 1; }

# Glitch-free mux, annotated
# The clock generator is synthesized on its own by the project's synthesis script, and
# simulated with SDF at three corners and both monitor loads, each with its minimum and
# maximum delays, while clk_lo's edges are swept across a clk_hi period.
MUX_DIR := $(CHECK_DIR)/mux
MUX_RTL := rtl/clock_nand_mux.sv rtl/clock_mux.sv rtl/clock_gen.sv
MUX_NETLIST := $(MUX_DIR)/synth/clock_gen.v
MUX_RUNS := $(foreach run,$(SDF_RUNS),$(run)_max $(run)_min)

$(MUX_NETLIST): TOP := clock_gen
$(MUX_NETLIST): SYNTH_DIR := $(MUX_DIR)/synth
$(MUX_NETLIST): RTL_FILES := $(MUX_RTL)
$(MUX_NETLIST): RESET_INPUTS :=
$(MUX_NETLIST): SRAM_LIBS :=
$(MUX_NETLIST): SRAM_LEFS :=
$(MUX_NETLIST): SYNTH_SDC := $(CHECK_SCRIPTS)/clock_gen.sdc
$(MUX_NETLIST): $(MUX_RTL) $(CHECK_SCRIPTS)/clock_gen.sdc tools/synth.tcl
	@mkdir -p $(@D)
	@echo "synthesis of the clock generator: log in $(@D)/synth.log"
	@rm -f $@
	@$(SYNTH_RUN) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@test -s $@ || { echo "$@: no netlist" >&2; exit 1; }

# corner and load from a run name such as ss_5fF
run_corner = $(word 1,$(subst _, ,$(1)))
run_load = $(MONITOR_LOAD_$(word 2,$(subst _, ,$(1))))

# The offset sweep brings each leg's first enable flop onto the other leg's enable change,
# where an annotated timing check makes the flop unknown while a real one settles either
# way, so the SDF keeps its delays alone. Setup and hold are left to sign-off.
$(MUX_DIR)/clock_gen_%.sdf: $(MUX_NETLIST) $(CHECK_SCRIPTS)/clock_gen_sdf.tcl $(CHECK_SCRIPTS)/sdf_delays_only.py
	@CORNER_LIB=$(CORNER_LIB_$(call run_corner,$*)) MONITOR_LOAD=$(call run_load,$*) \
	    CLOCK_GEN_NETLIST=$< SDF_FILE=$(MUX_DIR)/full_$*.sdf \
	    $(ROUTER) -exit -no_init $(CHECK_SCRIPTS)/clock_gen_sdf.tcl > $(MUX_DIR)/sdf_$*.log 2>&1 \
	    || { tail -20 $(MUX_DIR)/sdf_$*.log; exit 1; }
	@test -s $(MUX_DIR)/full_$*.sdf || { echo "$@: no SDF written" >&2; exit 1; }
	@$(PYTHON) $(CHECK_SCRIPTS)/sdf_delays_only.py $(MUX_DIR)/full_$*.sdf $@ >> $(MUX_DIR)/sdf_$*.log
	@rm $(MUX_DIR)/full_$*.sdf

$(MUX_DIR)/files.f: $(MUX_NETLIST) $(CHECK_BENCHES)/pulse_meter_pkg.sv $(CHECK_BENCHES)/clock_gen_pulse_tb.sv
	@printf '%s\n' -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(abspath $(MUX_NETLIST) $(CHECK_BENCHES)/pulse_meter_pkg.sv $(CHECK_BENCHES)/clock_gen_pulse_tb.sv) > $@

# run, delays
define mux_run
$(MUX_DIR)/run_$(1)_$(2).log: $(MUX_DIR)/files.f $(MUX_DIR)/clock_gen_$(1).sdf
	$$(need_simulator)
	$$(call simulate,$$<,$$@.new,+sdf=$$(abspath $(MUX_DIR)/clock_gen_$(1).sdf) +mtm=$(3) +label=$(1)_$(2))
	@mv $$@.new $$@
endef

$(foreach run,$(SDF_RUNS),$(eval $(call mux_run,$(run),max,MAXIMUM)))
$(foreach run,$(SDF_RUNS),$(eval $(call mux_run,$(run),min,MINIMUM)))

check-mux: $(foreach run,$(MUX_RUNS),$(MUX_DIR)/run_$(run).log)
	@grep -h 'shortest high\|dead times' $^ | tee $(MUX_DIR)/report.txt

# Zero-delay file lists: kit cell and SRAM models, then the sources and the testbench
# arguments: sources, flop delay, more defines
# Flops of a placed netlist take 1 ns, because its clock buffers would otherwise race
# the data in a zero-delay simulation.
define zero_delay_list
	@mkdir -p $(@D)
	@printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY=$(2) $(3) -v $(CELL_MODELS)/primitives.v \
	    -v $(CELL_MODELS)/sky130_fd_sc_hd.v $(addprefix -v ,$(SRAM_MODELS)) $(abspath $(1)) > $@
endef

# Four-state reset check
RESET_DIR := $(CHECK_DIR)/reset
RESET_BENCH := $(CHECK_BENCHES)/reset_x_tb.sv

$(RESET_DIR)/rtl.f: $(RTL_FILES) $(RESET_BENCH)
	$(call zero_delay_list,$(RTL_FILES) $(RESET_BENCH),)

$(RESET_DIR)/netlist.f: $(NETLIST) $(RESET_BENCH)
	$(call zero_delay_list,$(NETLIST) $(RESET_BENCH),)

$(RESET_DIR)/%.log: $(RESET_DIR)/%.f
	$(need_simulator)
	$(call simulate,$<,$@.new,)
	@mv $@.new $@
	@grep -h '^reset check' $@

check-reset: $(RESET_DIR)/rtl.log $(RESET_DIR)/netlist.log

# Customer results: in-lock start, wide to cruise and back
SWITCH_DIR := $(CHECK_DIR)/switch
SWITCH_CASE := tests/cases/mode_switch.hex
SWITCH_BENCH := $(CHECK_BENCHES)/pulse_meter_pkg.sv $(CHECK_BENCHES)/mode_switch_tb.sv

$(SWITCH_DIR)/rtl.f: $(RTL_FILES) $(SWITCH_BENCH)
	$(call zero_delay_list,$(RTL_FILES) $(SWITCH_BENCH),)

$(SWITCH_DIR)/netlist.f: $(NETLIST) $(SWITCH_BENCH)
	$(call zero_delay_list,$(NETLIST) $(SWITCH_BENCH),,-DNETLIST)

$(SWITCH_DIR)/%.log: $(SWITCH_DIR)/%.f $(SWITCH_CASE)
	$(need_simulator)
	$(call simulate,$<,$@.new,+case=$(abspath $(SWITCH_CASE)) +label=$*)
	@mv $@.new $@
	@grep -h '^$*[ :]' $@

check-switch: $(SWITCH_DIR)/rtl.log
check-switch-netlist: $(SWITCH_DIR)/netlist.log

# The case comes from the loop model and is committed, so it is written only on request
check-cases:
	$(PYTHON) $(CHECK_SCRIPTS)/gen_mode_switch_case.py

# Scan shift through every chain of the stitched layout
# The chains are traced in the routed database and compared with its plan and report, which
# for the ECO's layout are the start's with the ECO's insertions.
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_DB ?= $(LAYOUT_DIR)/9_finish.odb
SCAN_PLAN ?= $(LAYOUT_DIR)/scan_plan.tcl
SCAN_REPORT ?= $(LAYOUT_DIR)/reports/scan_chains.txt
SCAN_NETLIST := $(SCAN_DIR)/scan.v

$(SCAN_DIR)/chains.tsv: $(SCAN_DB) $(CHECK_SCRIPTS)/scan_trace.tcl
	@mkdir -p $(@D)
	@echo "scan: tracing the chains of $(SCAN_DB)"
	@LAYOUT_DB=$(SCAN_DB) SCAN_CHAINS=8 SCAN_NETLIST=$(SCAN_NETLIST) SCAN_TRACE=$@.new \
	    $(ROUTER) -exit -no_init -threads $(THREADS) $(CHECK_SCRIPTS)/scan_trace.tcl > $(SCAN_DIR)/trace.log 2>&1 \
	    || { tail -20 $(SCAN_DIR)/trace.log; exit 1; }
	@mv $@.new $@

$(SCAN_NETLIST): $(SCAN_DIR)/chains.tsv

$(SCAN_DIR)/chains.hex: $(SCAN_DIR)/chains.tsv $(SCAN_PLAN) $(SCAN_REPORT) $(CHECK_SCRIPTS)/scan_chains.py
	@$(PYTHON) $(CHECK_SCRIPTS)/scan_chains.py --trace $< --plan $(SCAN_PLAN) --report $(SCAN_REPORT) \
	    --out $@.new > $(SCAN_DIR)/chains.txt; status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status
	@mv $@.new $@

$(SCAN_DIR)/shift.f: $(SCAN_NETLIST) $(CHECK_BENCHES)/scan_shift_tb.sv
	$(call zero_delay_list,$(SCAN_NETLIST) $(CHECK_BENCHES)/scan_shift_tb.sv,#1)

$(SCAN_DIR)/shift.log: $(SCAN_DIR)/shift.f $(SCAN_DIR)/chains.hex
	$(need_simulator)
	$(call simulate,$<,$@.new,+chains=$(abspath $(SCAN_DIR)/chains.hex))
	@mv $@.new $@
	@grep -h '^scan chain' $@

check-scan: $(SCAN_DIR)/shift.log

# The reset check again on the stitched netlist, where scan_out is no longer tied low
$(RESET_DIR)/stitched.f: $(SCAN_NETLIST) $(RESET_BENCH)
	$(call zero_delay_list,$(SCAN_NETLIST) $(RESET_BENCH),#1)

check-reset-stitched: $(RESET_DIR)/stitched.log

# The same run annotated, on a database whose clock tree is built
# The synthesized netlist has every core flop on the mux output, so its delays mean nothing.
SDF_DB ?= $(LAYOUT_DIR)/9_finish.odb

# Extracted parasitics of the routed layout, as handed off
SDF_SPEF_ss ?= $(BUILD)/handoff/$(TOP)_ss.spef
SDF_SPEF_tt ?= $(BUILD)/handoff/$(TOP)_tt.spef
SDF_SPEF_ff ?= $(BUILD)/handoff/$(TOP)_ff.spef
SDF_DIR := $(SWITCH_DIR)/sdf
SDF_NETLIST := $(SDF_DIR)/tree.v

$(SDF_DIR)/tree_%.sdf: $(SDF_DB) $(foreach corner,$(SDF_CORNERS),$(SDF_SPEF_$(corner))) $(SRAM_LIBS) \
	    $(CHECK_SCRIPTS)/netlist_sdf.tcl $(CHECK_SCRIPTS)/sdf_delays_only.py
	@mkdir -p $(@D)
	@echo "sdf: $(subst _, corner with ,$*) on clk_core_mon, of $(SDF_DB)"
	@CORNER_LIB=$(CORNER_LIB_$(call run_corner,$*)) SRAM_LIBS="$(SRAM_LIBS)" LAYOUT_DB=$(SDF_DB) \
	    SDF_NETLIST=$(SDF_DIR)/tree_$*.v SPEF_FILE=$(SDF_SPEF_$(call run_corner,$*)) MONITOR_LOAD=$(call run_load,$*) \
	    SDF_FILE=$(SDF_DIR)/full_$*.sdf $(ROUTER) -exit -no_init -threads $(THREADS) \
	    $(CHECK_SCRIPTS)/netlist_sdf.tcl > $(SDF_DIR)/sdf_$*.log 2>&1 || { tail -20 $(SDF_DIR)/sdf_$*.log; exit 1; }
	@$(PYTHON) $(CHECK_SCRIPTS)/sdf_delays_only.py $(SDF_DIR)/full_$*.sdf $@
	@rm $(SDF_DIR)/full_$*.sdf

.SECONDARY: $(foreach run,$(SDF_RUNS),$(SDF_DIR)/tree_$(run).sdf)

$(SDF_NETLIST): $(SDF_DIR)/tree_ss_10fF.sdf
	@cp $(SDF_DIR)/tree_ss_10fF.v $@

$(SDF_DIR)/files.f: $(SDF_NETLIST) $(SWITCH_BENCH)
	@printf '%s\n' -DNETLIST -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(addprefix -v ,$(SRAM_MODELS)) $(abspath $(SDF_NETLIST) $(SWITCH_BENCH)) > $@

$(SDF_DIR)/%.log: $(SDF_DIR)/files.f $(SDF_DIR)/tree_%.sdf $(SWITCH_CASE)
	$(need_simulator)
	$(call simulate,$<,$@.new,+case=$(abspath $(SWITCH_CASE)) +sdf=$(abspath $(SDF_DIR)/tree_$*.sdf) \
	    +mtm=MAXIMUM +label=$*)
	@mv $@.new $@
	@grep -h '^$*[ :]' $@

# The same netlist without delays, flops at 1 ns as for any placed netlist
$(SWITCH_DIR)/routed_zero_delay.f: $(SDF_NETLIST) $(SWITCH_BENCH)
	$(call zero_delay_list,$(SDF_NETLIST) $(SWITCH_BENCH),#1,-DNETLIST)

check-switch-sdf: $(SWITCH_DIR)/routed_zero_delay.log $(foreach run,$(SDF_RUNS),$(SDF_DIR)/$(run).log)

# Clock-gating checks on the mux legs and on every clock gate of the design, from sign-off's
# timing results, with the hand-off netlist held to the design's gates
GATING_TIMING ?= $(SIGNOFF_OUT)/timing
GATING_NETLIST ?= $(BUILD)/handoff/$(TOP).v

check-gating: $(ELABORATED)
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) $(CHECK_SCRIPTS)/gating_report.py --timing $(GATING_TIMING) --netlist $(GATING_NETLIST) \
	    --design $(ELABORATED) --out $(CHECK_DIR)/gating.txt

# clk_core tree: insertion from the clock pin and skew over every sink, gated or not, by mode
# at ss and ff, and the clock-pin slew at tt. A routed layout is read with its extracted
# parasitics when TREE_SPEF_ss, _tt and _ff name them, and a placed one with wires estimated
# from the placement.
TREE_DIR := $(CHECK_DIR)/tree
TREE_LAYOUT ?= $(LAYOUT_DIR)/9_finish.odb
TREE_SPEF_ss ?= $(BUILD)/handoff/$(TOP)_ss.spef
TREE_SPEF_tt ?= $(BUILD)/handoff/$(TOP)_tt.spef
TREE_SPEF_ff ?= $(BUILD)/handoff/$(TOP)_ff.spef
TREE_MODES := wide cruise shift
TREE_CORNERS := ss ff
TREE_REPORTS := $(foreach mode,$(TREE_MODES),$(foreach corner,$(TREE_CORNERS),$(TREE_DIR)/$(mode)_$(corner).txt)) \
    $(TREE_DIR)/wide_tt.txt
TREE_LIMITS_ss := MAX_INSERTION=3.5 MAX_SKEW=0.6
TREE_LIMITS_ff := MAX_INSERTION=3.5 MAX_SKEW=0.6
TREE_LIMITS_tt := MAX_SLEW=0.150
tree_corner = $(word 2,$(subst _, ,$(1)))

$(TREE_DIR)/%.txt: $(TREE_LAYOUT) $(TREE_SPEF_ss) $(TREE_SPEF_tt) $(TREE_SPEF_ff) $(SRAM_LIBS) \
	    $(CHECK_SCRIPTS)/clock_tree.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	@MODE=$(word 1,$(subst _, ,$*)) CORNER=$(call tree_corner,$*) \
	    CORNER_LIB=$(CORNER_LIB_$(call tree_corner,$*)) SRAM_LIBS="$(SRAM_LIBS)" \
	    TREE_LAYOUT=$(TREE_LAYOUT) TREE_SPEF=$(TREE_SPEF_$(call tree_corner,$*)) SDC_DIR=$(SDC_DIR) \
	    TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" \
	    CORE_CLOCK_DRIVER=u_clock_gen.u_nand_mux.u_nand_out $(TREE_LIMITS_$(call tree_corner,$*)) TREE_REPORT=$@.new \
	    $(ROUTER) -exit -no_init -threads $(THREADS) $(CHECK_SCRIPTS)/clock_tree.tcl > $(TREE_DIR)/$*.log 2>&1 \
	    || { tail -20 $(TREE_DIR)/$*.log; exit 1; }
	@test -s $@.new || { tail -20 $(TREE_DIR)/$*.log; echo "$@: no report" >&2; exit 1; }
	@mv $@.new $@

check-tree: $(TREE_REPORTS)
	@cat $^ > $(TREE_DIR)/report.txt
	@grep -h 'sinks' $(TREE_DIR)/report.txt | grep -v '^    '
	@! grep -q ' misses ' $(TREE_DIR)/report.txt || { echo "$@: clk_core misses its limits" >&2; exit 1; }

# clk_core tree stage by stage, by group and by cell size, for the trial at ss and the routed
# layout at ss and ff in wide mode, with the tree's power from the tracking-in-wide power
# run. The record under runs/ is generated and committed.
# The layouts, SPEFs and the power run are read as they were built and never made from here,
# so they are not prerequisites, and the tables are written afresh on every call (seconds each).
TREE_BREAKDOWN_DIR ?= $(CHECK_DIR)/tree_breakdown
TREE_BREAKDOWN_RECORD ?= runs/tree_1.2.rst
TREE_TRIAL ?= $(LAYOUT_DIR)/7_trial.odb
TREE_POWER ?= $(CHECK_DIR)/power/tracking_wide/power/instances.tsv
TREE_BREAKDOWN_LAYOUT_trial = $(TREE_TRIAL)
TREE_BREAKDOWN_LAYOUT_routed = $(TREE_LAYOUT)
TREE_BREAKDOWN_VIEWS := trial_ss routed_ss routed_ff

# layout, corner, SPEF (none for the trial)
define tree_breakdown_view
$(TREE_BREAKDOWN_DIR)/$(1)_$(2)_stages.tsv: runs/tree_breakdown.tcl FORCE
	@mkdir -p $$(@D)
	@echo "tree breakdown: $(1) layout at $(2), log in $(TREE_BREAKDOWN_DIR)/$(1)_$(2).log"
	@CORNER=$(2) CORNER_LIB=$(CORNER_LIB_$(2)) SRAM_LIBS="$(SRAM_LIBS)" TREE_LAYOUT=$(TREE_BREAKDOWN_LAYOUT_$(1)) \
	    TREE_SPEF=$(3) TREE_SDC=$(SDC_DIR)/wide.sdc CORE_CLOCK_DRIVER=u_clock_gen.u_nand_mux.u_nand_out \
	    TREE_OUT=$(TREE_BREAKDOWN_DIR)/$(1)_$(2).new $(ROUTER) -exit -no_init -threads $(THREADS) \
	    runs/tree_breakdown.tcl > $(TREE_BREAKDOWN_DIR)/$(1)_$(2).log 2>&1 \
	    || { tail -5 $(TREE_BREAKDOWN_DIR)/$(1)_$(2).log; exit 1; }
	@grep -h '^tree breakdown:' $(TREE_BREAKDOWN_DIR)/$(1)_$(2).log
	@for table in groups cells stages; do \
	    mv $(TREE_BREAKDOWN_DIR)/$(1)_$(2).new_$$$${table}.tsv $(TREE_BREAKDOWN_DIR)/$(1)_$(2)_$$$${table}.tsv || exit 1; done
endef

$(eval $(call tree_breakdown_view,trial,ss,))
$(eval $(call tree_breakdown_view,routed,ss,$(TREE_SPEF_ss)))
$(eval $(call tree_breakdown_view,routed,ff,$(TREE_SPEF_ff)))

tree-breakdown: $(foreach view,$(TREE_BREAKDOWN_VIEWS),$(TREE_BREAKDOWN_DIR)/$(view)_stages.tsv) runs/tree_breakdown.py
	@$(PYTHON) runs/tree_breakdown.py --tables $(TREE_BREAKDOWN_DIR) --power $(TREE_POWER) \
	    --out $(TREE_BREAKDOWN_DIR)/tree.rst
	@cp $(TREE_BREAKDOWN_DIR)/tree.rst $(TREE_BREAKDOWN_RECORD)
	@echo "tree breakdown: $(TREE_BREAKDOWN_RECORD) written"

# SRAM input setup and hold at ss and ff, and the half-period bank reads, read from
# sign-off's timing results like check-gating. A report only: it fails when a figure is
# missing, not on a value.
.PHONY: sram-timing

sram-timing: $(CHECK_SCRIPTS)/sram_timing.py
	@mkdir -p $(CHECK_DIR)
	@$(PYTHON) $(CHECK_SCRIPTS)/sram_timing.py $(GATING_TIMING) --design $(DESIGN) > $(CHECK_DIR)/sram_timing.txt
	@cat $(CHECK_DIR)/sram_timing.txt

checks: sram-timing
