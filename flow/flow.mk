# Physical flow from the netlist to placement, with the clock-tree trial
#
# The including Makefile gives TOP, BUILD, NETLIST, SDC_DIR, ROUTER, the kit's
# views (TECH_LEF, CELL_LEF, SRAM_LEFS, SRAM_LIBS) and THREADS. Every stage saves
# its own database and reruns only when the hash of its inputs changes.

FLOW_SCRIPTS := flow
FLOW_DIR := $(BUILD)/$(TOP)

# The routed layout that the views, the checks and sign-off read. The including Makefile
# points it at the ECO's folder; by default it is this flow's own.
LAYOUT_DIR ?= $(FLOW_DIR)
PYTHON ?= python3
OPENROAD ?= openroad
MODES ?= wide cruise shift
PLACE_MODE ?= wide
CORNERS := ss ff
SLOW_LIBS ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
FAST_LIBS ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

# The layout reads copies of the SRAM LEFs with a gate area on every input pin, which
# the kit's views lack, so that antenna repair protects the nets into the macros.
SRAM_ANTENNA_GATE_AREA := 0.06
FLOW_SRAM_LEFS := $(foreach sram,$(SRAMS),$(BUILD)/lef/$(sram).lef)

$(BUILD)/lef/%.lef: $(KIT)/sky130_sram_macros/lef/%.lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA $(SRAM_ANTENNA_GATE_AREA) ;" }' $< > $@

# The kit's diode cell gives its pin a gate area as well as a diffusion area. The router's
# antenna check counts that gate area and passed nets that sign-off's check fails (met4 side
# ratios of 3,000 to 4,000 against 2,774 to 3,308), so the layout reads a copy without it.
DIODE_CELL := sky130_fd_sc_hd__diode_2
FLOW_CELL_LEF := $(BUILD)/lef/cells/$(notdir $(CELL_LEF))

$(FLOW_CELL_LEF): $(CELL_LEF)
	@mkdir -p $(@D)
	awk '/^MACRO / { macro = $$2 } !(macro == "$(DIODE_CELL)" && /ANTENNAGATEAREA/)' $< > $@

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) TOP=$(TOP) NETLIST=$(NETLIST) THREADS=$(THREADS) \
    PYTHON=$(PYTHON) TECH_LEF=$(TECH_LEF) CELL_LEF=$(FLOW_CELL_LEF) \
    SRAM_LEFS="$(FLOW_SRAM_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
    SDC_DIR=$(SDC_DIR) PLACE_MODE=$(PLACE_MODE) DESIGN_SETTINGS=$(DESIGN_SETTINGS)
FLOW_COMMON := $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/settings.tcl $(DESIGN_SETTINGS) $(FLOW_SCRIPTS)/wire_rc.tcl
FLOW_SDCS = $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)

# script, log name, extra environment
define flow_run
@$(FLOW_ENV) $(3) $(ROUTER) -exit -no_init -threads $(THREADS) $(FLOW_SCRIPTS)/$(1) \
	    > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

# The same for a script that reads the routed layout, which may be another folder's
define layout_run
@$(FLOW_ENV) FLOW_DIR=$(LAYOUT_DIR) $(3) $(ROUTER) -exit -no_init -threads $(THREADS) $(FLOW_SCRIPTS)/$(1) \
	    > $(LAYOUT_DIR)/logs/$(2).log 2>&1 || { tail -30 $(LAYOUT_DIR)/logs/$(2).log; exit 1; }
endef

# stage, inputs, previous stage
define flow_stage
$(FLOW_DIR)/$(1).key: $(FLOW_COMMON) $(2) FORCE
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@{ echo '$$(FLOW_ENV)'; sha256sum $$(filter-out FORCE,$$^); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).key | $(if $(3),$(FLOW_DIR)/$(3).odb)
	@echo "flow: $(1), log in $(FLOW_DIR)/logs/$(1).log"
	@date +%s > $(FLOW_DIR)/logs/$(1).start
	$$(call flow_run,$(word 2,$(subst _, ,$(1))).tcl,$(1),)
	@echo "$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(FLOW_DIR)/logs/$(1).start) )) s" \
	    | tee -a $(FLOW_DIR)/reports/run_times.txt
endef

$(eval $(call flow_stage,1_floorplan,$(NETLIST) $(SRAM_LIBS) $(FLOW_CELL_LEF) $(FLOW_SRAM_LEFS) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/floorplan.py,))
$(eval $(call flow_stage,2_grid,$(FLOW_DIR)/1_floorplan.key $(FLOW_SCRIPTS)/grid.tcl,1_floorplan))
$(eval $(call flow_stage,2_spares,$(FLOW_DIR)/2_grid.key $(FLOW_SCRIPTS)/spares.tcl,2_grid))
$(eval $(call flow_stage,3_swap,$(FLOW_DIR)/2_spares.key $(FLOW_SCRIPTS)/swap.tcl,2_spares))
$(eval $(call flow_stage,4_global,$(FLOW_DIR)/3_swap.key $(FLOW_SCRIPTS)/global.tcl $(FLOW_SDCS),3_swap))
$(eval $(call flow_stage,5_stitch,$(FLOW_DIR)/4_global.key $(FLOW_SCRIPTS)/stitch.tcl $(FLOW_SCRIPTS)/scan.py,4_global))
$(eval $(call flow_stage,6_place,$(FLOW_DIR)/5_stitch.key $(FLOW_SCRIPTS)/place.tcl $(FLOW_SDCS),5_stitch))
$(eval $(call flow_stage,7_trial,$(FLOW_DIR)/6_place.key $(FLOW_SCRIPTS)/trial.tcl $(FLOW_SCRIPTS)/clock_walk.tcl $(FLOW_SDCS),6_place))

.PHONY: floorplan place cts-trial picture floorplan-check bank-reads

floorplan: $(FLOW_DIR)/2_grid.odb

# Placed timing in every mode, clocks ideal
PLACE_TIMING := $(foreach mode,$(MODES),$(FLOW_DIR)/reports/timing_6_place_$(mode).txt)

place: $(FLOW_DIR)/6_place.odb $(PLACE_TIMING)
	@cat $(FLOW_DIR)/reports/utilization.txt $(FLOW_DIR)/reports/scan_chains.txt $(PLACE_TIMING)

$(FLOW_DIR)/reports/timing_6_place_%.txt: $(FLOW_DIR)/6_place.odb $(FLOW_SCRIPTS)/timing.tcl
	$(call flow_run,timing.tcl,timing_6_place_$*,STAGE=6_place MODE=$*)

# Bank reads at placement: the half-period path from each bank's port 1 into the read
# registers, and on to each butterfly's operands
bank-reads: $(FLOW_DIR)/reports/bank_reads.txt
	@cat $<

$(FLOW_DIR)/reports/bank_reads.txt: $(FLOW_DIR)/6_place.odb $(FLOW_SCRIPTS)/bank_reads.tcl
	$(call flow_run,bank_reads.tcl,bank_reads,)

# clk_core insertion and skew after the trial tree, by mode and corner
TREE_REPORTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(FLOW_DIR)/reports/tree_$(mode)_$(corner).txt))

cts-trial: $(FLOW_DIR)/reports/cts_trial.txt
	@cat $<

$(FLOW_DIR)/reports/cts_trial.txt: $(TREE_REPORTS)
	@cat $^ > $@

$(FLOW_DIR)/reports/tree_%.txt: $(FLOW_DIR)/7_trial.odb $(FLOW_SCRIPTS)/tree_report.tcl $(FLOW_SCRIPTS)/clock_walk.tcl
	$(call flow_run,tree_report.tcl,tree_$*,MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)))

# Picture of the placed layout
picture: $(FLOW_DIR)/layout.png

$(FLOW_DIR)/layout.png: $(FLOW_DIR)/6_place.odb $(FLOW_SCRIPTS)/picture.tcl
	@$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_SCRIPTS)/picture.tcl \
	    > $(FLOW_DIR)/logs/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	@echo "picture: $@"

floorplan-check: $(FLOW_DIR)/6_place.odb
	$(PYTHON) checks/floorplan_check.py --def $(FLOW_DIR)/placed.def \
	    --settings $(FLOW_SCRIPTS)/settings.tcl $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS))

# Clock tree, routing and finishing
# 7_cts takes the trial's trunk and trees as built and repairs timing on them.
FLOW_MODE_SCRIPTS := $(FLOW_SCRIPTS)/modes.tcl $(FLOW_SDCS)
$(eval $(call flow_stage,7_cts,$(FLOW_DIR)/7_trial.key $(FLOW_SCRIPTS)/cts.tcl $(FLOW_MODE_SCRIPTS),7_trial))
$(eval $(call flow_stage,8_route,$(FLOW_DIR)/7_cts.key $(FLOW_SCRIPTS)/route.tcl $(FLOW_MODE_SCRIPTS),7_cts))
$(eval $(call flow_stage,9_finish,$(FLOW_DIR)/8_route.key $(FLOW_SCRIPTS)/finish.tcl,8_route))

.PHONY: cts route finish handoff wire-rc full-signoff-inputs

cts: $(FLOW_DIR)/7_cts.odb
route: $(FLOW_DIR)/8_route.odb
finish: $(FLOW_DIR)/9_finish.odb

# Hand-off views
# Every timing view (a mode at a corner) comes from a session with only that corner loaded,
# because with several corners loaded the fast view takes the slow corner's clock-to-output
# and hides hold misses at the top. Each SDC is written once with all corners loaded.
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
TYPICAL_LIBS ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib $(SRAM_LIBS)
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
    HANDOFF_LIBS_ss="$(SLOW_LIBS)" HANDOFF_LIBS_tt="$(TYPICAL_LIBS)" HANDOFF_LIBS_ff="$(FAST_LIBS)"
EXTRACTION_RULES_ss := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
EXTRACTION_RULES_tt := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
EXTRACTION_RULES_ff := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef)
HANDOFF_SDCS := $(foreach mode,$(MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
HANDOFF_LIBERTY := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_VIEWS := $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(HANDOFF_LIBERTY) \
    $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP)_physical.v $(HANDOFF_DIR)/$(TOP).lef $(HANDOFF_DIR)/$(TOP).gds
SDC_ALONE := $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(LAYOUT_DIR)/reports/sdc_alone_$(mode)_$(corner).txt))

.PHONY: views check-model

handoff: $(HANDOFF_VIEWS) $(SDC_ALONE) $(LAYOUT_DIR)/reports/timing_final.txt $(BUILD)/layout_routed.png
	@cat $(LAYOUT_DIR)/reports/timing_final.txt

$(HANDOFF_DIR)/$(TOP)_%.spef: $(LAYOUT_DIR)/9_finish.odb $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs
	$(call layout_run,views.tcl,spef_$*,$(HANDOFF_ENV) VIEW=spef CORNER=$* EXTRACTION_RULES=$(EXTRACTION_RULES_$*))

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_SPEFS) $(FLOW_SCRIPTS)/views.tcl $(FLOW_SDCS)
	$(call layout_run,views.tcl,sdc_$*,$(HANDOFF_ENV) VIEW=sdc MODE=$*)

# mode, corner
define liberty_view
$(HANDOFF_DIR)/$(TOP)_$(1)_$(2).lib: $(HANDOFF_DIR)/$(TOP)_$(1).sdc $(HANDOFF_DIR)/$(TOP)_$(2).spef $(FLOW_SCRIPTS)/views.tcl
	@mkdir -p $(LAYOUT_DIR)/reports
	$$(call layout_run,views.tcl,liberty_$(1)_$(2),$(HANDOFF_ENV) VIEW=liberty MODE=$(1) CORNER=$(2))
endef
$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call liberty_view,$(mode),$(corner)))))

$(LAYOUT_DIR)/reports/timing_final.txt: $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) \
	    $(FLOW_SCRIPTS)/final_timing.tcl $(FLOW_MODE_SCRIPTS)
	$(call layout_run,final_timing.tcl,final_timing,HANDOFF_DIR=$(HANDOFF_DIR))

$(HANDOFF_DIR)/$(TOP).v: $(LAYOUT_DIR)/9_finish.odb $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/settings.tcl $(DESIGN_SETTINGS)
	@mkdir -p $(@D)
	$(call layout_run,views.tcl,netlist,$(HANDOFF_ENV) VIEW=netlist)

# Netlist for the chip's LVS: taps, decaps, fill and diodes included, with every supply pin.
# It must hold each component of the routed DEF, and every supply pin on its supply net.
$(HANDOFF_DIR)/$(TOP)_physical.v: $(LAYOUT_DIR)/9_finish.odb $(FLOW_SCRIPTS)/views.tcl $(FLOW_SCRIPTS)/physical_check.py
	@mkdir -p $(@D) $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports
	$(call layout_run,views.tcl,physical,$(HANDOFF_ENV) VIEW=physical)
	@$(PYTHON) $(FLOW_SCRIPTS)/physical_check.py --top $(TOP) --def $(LAYOUT_DIR)/final.def \
	    $(addprefix --lef ,$(CELL_LEF) $(SRAM_LEFS)) $@ > $(LAYOUT_DIR)/reports/physical_check.txt \
	    || { cat $(LAYOUT_DIR)/reports/physical_check.txt; rm -f $@; exit 1; }
	@tail -1 $(LAYOUT_DIR)/reports/physical_check.txt

$(HANDOFF_DIR)/$(TOP).lef: $(LAYOUT_DIR)/9_finish.odb
	@mkdir -p $(@D)
	awk 'NR == 1 { print "# Generated by make views from the routed database. Do not edit." } \
	    body || !/^#/ { body = 1; print }' $(LAYOUT_DIR)/abstract.lef > $@

# Each SDC must read cleanly on the hand-off netlist in a fresh session at every corner, with
# nothing else sourced: no warning or error from the SDC on, and nothing from check_setup.
$(LAYOUT_DIR)/reports/sdc_alone_%.txt: $(HANDOFF_SDCS) $(HANDOFF_DIR)/$(TOP).v $(FLOW_SCRIPTS)/sdc_alone.tcl
	@rm -f $@
	$(call layout_run,sdc_alone.tcl,sdc_alone_$*,$(HANDOFF_ENV) MODE=$(word 1,$(subst _, ,$*)) \
	    CORNER=$(word 2,$(subst _, ,$*)) REPORT=$@.new)
	@if sed -n '/^sdc alone: reading/,$$p' $(LAYOUT_DIR)/logs/sdc_alone_$*.log | grep -E 'WARNING|ERROR'; then \
	    echo "sdc alone: $* does not read cleanly, log in $(LAYOUT_DIR)/logs/sdc_alone_$*.log" >&2; exit 1; fi
	@if [ -s $@.new ]; then cat $@.new; echo "sdc alone: $* fails check_setup" >&2; exit 1; fi
	@echo "sdc alone: $* reads cleanly" | tee $@

# Released views: commit-ready copies of the LEF, the Liberty and the SDCs
# They are renewed only on request, before a release commit, so that sign-off's rebuilt
# check compares the committed copies with views built afresh.
# The derivative's copies go to a folder named after it, under the block's own file names.
VIEWS_DIR := $(DESIGN_VIEWS_DIR)
RELEASED_VIEWS := $(addprefix $(VIEWS_DIR)/,$(TOP).lef $(notdir $(HANDOFF_LIBERTY) $(HANDOFF_SDCS)))

views: $(RELEASED_VIEWS)

$(VIEWS_DIR)/%: $(HANDOFF_DIR)/% $(SDC_ALONE)
	@mkdir -p $(@D)
	cp $< $@

# Timing model against the block
# The Liberty of wide and cruise at ss and ff is timed in a wrapper with a register on each
# data port and set against the block's own routed timing at every such port.
MODEL_DIR := $(BUILD)/model_check
MODEL_CASES := $(foreach mode,wide cruise,$(foreach corner,ss ff,$(mode)_$(corner)))
MODEL_ENV = $(HANDOFF_ENV) MODEL_DIR=$(MODEL_DIR) MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*))

$(MODEL_DIR)/block_%.tcl: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_SPEFS) $(HANDOFF_SDCS) $(FLOW_SCRIPTS)/model_check.tcl
	@mkdir -p $(@D)
	$(call layout_run,model_check.tcl,model_block_$*,$(MODEL_ENV) SIDE=block)

$(MODEL_DIR)/model_%.txt: $(MODEL_DIR)/block_%.tcl $(HANDOFF_LIBERTY) $(FLOW_SCRIPTS)/model_check.tcl
	$(call layout_run,model_check.tcl,model_$*,$(MODEL_ENV) SIDE=model)

.SECONDARY: $(foreach case,$(MODEL_CASES),$(MODEL_DIR)/block_$(case).tcl)

check-model: $(foreach case,$(MODEL_CASES),$(MODEL_DIR)/model_$(case).txt)
	@{ printf '%-16s %-6s %-6s %8s %8s %7s %8s %8s %7s\n' '' '' '' setup setup '' hold hold ''; \
	    printf '%-16s %-6s %-6s %8s %8s %7s %8s %8s %7s\n' port mode corner block model diff block model diff; \
	    cat $^; } > $(MODEL_DIR)/report.txt
	@echo "model check: report in $(MODEL_DIR)/report.txt"
	@if grep 'FAIL$$' $(MODEL_DIR)/report.txt; then \
	    echo "model check: the timing model and the block differ at these ports" >&2; exit 1; fi
	@echo "model check: all $$(grep -c ' ok$$' $(MODEL_DIR)/report.txt) port timings agree"

# GDS with the kit's cell and SRAM layouts merged in
KLAYOUT ?= klayout
GDS_LEFS := $(TECH_LEF) $(CELL_LEF) $(FLOW_SRAM_LEFS)
GDS_LAYOUTS := $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(sram).gds)
GDS_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

$(HANDOFF_DIR)/$(TOP).gds: $(LAYOUT_DIR)/9_finish.odb $(FLOW_SCRIPTS)/gds.py
	@mkdir -p $(@D)
	@echo "gds: log in $(LAYOUT_DIR)/logs/gds.log"
	@$(KLAYOUT) -zz -r $(FLOW_SCRIPTS)/gds.py -rd def_file=$(LAYOUT_DIR)/final.def -rd out_file=$@ \
	    -rd lef_files="$(GDS_LEFS)" -rd layout_files="$(GDS_LAYOUTS)" -rd map_file=$(GDS_MAP) -rd top=$(TOP) \
	    > $(LAYOUT_DIR)/logs/gds.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1; }

# Picture of the routed block
$(BUILD)/layout_routed.png: $(LAYOUT_DIR)/9_finish.odb $(FLOW_SCRIPTS)/picture_routed.tcl
	@$(FLOW_ENV) FLOW_DIR=$(LAYOUT_DIR) QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_init $(FLOW_SCRIPTS)/picture_routed.tcl \
	    > $(LAYOUT_DIR)/logs/picture_routed.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/picture_routed.log; exit 1; }
	@echo "picture: $@"

# Wire estimates fitted to the last extraction. The fit is rerun by hand when the
# layout changes in kind, because the stages that read it come before the extraction.
wire-rc: $(foreach corner,$(CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).spef) $(FLOW_SCRIPTS)/fit_wire_rc.py
	$(PYTHON) $(FLOW_SCRIPTS)/fit_wire_rc.py $(LAYOUT_DIR)/final.def $(TECH_LEF) $(FLOW_SCRIPTS)/wire_rc.tcl \
	    $(foreach corner,$(CORNERS),$(corner)=$(HANDOFF_DIR)/$(TOP)_$(corner).spef)

# Everything that sign-off reads: the netlist, the final DEF and the GDS
full-signoff-inputs: $(NETLIST) $(LAYOUT_DIR)/9_finish.odb $(HANDOFF_DIR)/$(TOP).gds handoff

# Setup checks of the placed design
# A mode fails on a constraint that matches nothing, a warning of check_setup (an
# unconstrained endpoint among them), an illegal macro or an unconnected supply.
SETUP_CHECK_STAGE ?= 6_place
SETUP_CHECK_FAULTS := not found|matches nothing|does nothing|illegal macro|unconnected supply|ERROR

.PHONY: setup-check

setup-check: $(foreach mode,$(MODES),$(FLOW_DIR)/reports/setup_check_$(SETUP_CHECK_STAGE)_$(mode).ok)

$(FLOW_DIR)/reports/setup_check_$(SETUP_CHECK_STAGE)_%.ok: $(FLOW_DIR)/$(SETUP_CHECK_STAGE).odb \
	    $(FLOW_SCRIPTS)/setup_check.tcl $(FLOW_SDCS)
	@rm -f $@
	$(call flow_run,setup_check.tcl,setup_check_$(SETUP_CHECK_STAGE)_$*,STAGE=$(SETUP_CHECK_STAGE) MODE=$*)
	@if grep -E '$(SETUP_CHECK_FAULTS)' $(FLOW_DIR)/logs/setup_check_$(SETUP_CHECK_STAGE)_$*.log; then \
	    echo "setup check: $* fails, log in $(FLOW_DIR)/logs/setup_check_$(SETUP_CHECK_STAGE)_$*.log" >&2; exit 1; fi
	@if [ -s $(FLOW_DIR)/reports/setup_check_$(SETUP_CHECK_STAGE)_$*.txt ]; then \
	    cat $(FLOW_DIR)/reports/setup_check_$(SETUP_CHECK_STAGE)_$*.txt; \
	    echo "setup check: $* fails on check_setup" >&2; exit 1; fi
	@echo "setup check: $* is clean"
	@touch $@

# Worst slew at the SRAM inputs by pin group, routed and extracted at ss. The target
# fails when a pin is over the bound that the flow's SRAM views give every input.
.PHONY: sram-slew

sram-slew: $(LAYOUT_DIR)/reports/sram_slew.txt
	@cat $<

$(LAYOUT_DIR)/reports/sram_slew.txt: $(LAYOUT_DIR)/9_finish.odb $(HANDOFF_DIR)/$(TOP)_ss.spef $(SRAM_LIBS) \
	    $(FLOW_SCRIPTS)/sram_slew.tcl $(FLOW_MODE_SCRIPTS)
	$(call layout_run,sram_slew.tcl,sram_slew,CORNER=ss SPEF=$(HANDOFF_DIR)/$(TOP)_ss.spef \
	    SRAM_INPUT_MAX_TRANSITION=$(SRAM_INPUT_MAX_TRANSITION) REPORT=$@.new)
	@mv $@.new $@
