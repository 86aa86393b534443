# Physical flow from the netlist to placement, with the clock-tree trial
#
# The including Makefile gives TOP, BUILD, NETLIST, SDC_DIR, ROUTER, the kit's
# views (TECH_LEF, CELL_LEF, SRAM_LEFS, SRAM_LIBS) and THREADS. Every stage saves
# its own database and reruns only when the hash of its inputs changes.

FLOW_SCRIPTS := flow
FLOW_DIR := $(BUILD)/$(TOP)
PYTHON ?= python3
OPENROAD ?= openroad
MODES ?= wide cruise shift
PLACE_MODE ?= wide
CORNERS := ss ff
SLOW_LIBS ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIBS)
FAST_LIBS ?= $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIBS)

FLOW_ENV = FLOW_DIR=$(FLOW_DIR) TOP=$(TOP) NETLIST=$(NETLIST) THREADS=$(THREADS) \
    PYTHON=$(PYTHON) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
    SRAM_LEFS="$(SRAM_LEFS)" SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
    SDC_DIR=$(SDC_DIR) PLACE_MODE=$(PLACE_MODE)
FLOW_COMMON := $(FLOW_SCRIPTS)/open.tcl $(FLOW_SCRIPTS)/settings.tcl
FLOW_SDCS = $(wildcard $(SDC_DIR)/*.sdc $(SDC_DIR)/*.tcl)

# script, log name, extra environment
define flow_run
@$(FLOW_ENV) $(3) $(ROUTER) -exit -no_init -threads $(THREADS) $(FLOW_SCRIPTS)/$(1) \
	    > $(FLOW_DIR)/logs/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/logs/$(2).log; exit 1; }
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

$(eval $(call flow_stage,1_floorplan,$(NETLIST) $(SRAM_LIBS) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/floorplan.py,))
$(eval $(call flow_stage,2_grid,$(FLOW_DIR)/1_floorplan.key $(FLOW_SCRIPTS)/grid.tcl,1_floorplan))
$(eval $(call flow_stage,3_swap,$(FLOW_DIR)/2_grid.key $(FLOW_SCRIPTS)/swap.tcl,2_grid))
$(eval $(call flow_stage,4_global,$(FLOW_DIR)/3_swap.key $(FLOW_SCRIPTS)/global.tcl $(FLOW_SDCS),3_swap))
$(eval $(call flow_stage,5_stitch,$(FLOW_DIR)/4_global.key $(FLOW_SCRIPTS)/stitch.tcl $(FLOW_SCRIPTS)/scan.py,4_global))
$(eval $(call flow_stage,6_place,$(FLOW_DIR)/5_stitch.key $(FLOW_SCRIPTS)/place.tcl $(FLOW_SDCS),5_stitch))
$(eval $(call flow_stage,7_trial,$(FLOW_DIR)/6_place.key $(FLOW_SCRIPTS)/trial.tcl $(FLOW_SCRIPTS)/clock_walk.tcl $(FLOW_SDCS),6_place))

.PHONY: floorplan place cts-trial picture floorplan-check

floorplan: $(FLOW_DIR)/2_grid.odb

# Placed timing in every mode, clocks ideal
PLACE_TIMING := $(foreach mode,$(MODES),$(FLOW_DIR)/reports/timing_6_place_$(mode).txt)

place: $(FLOW_DIR)/6_place.odb $(PLACE_TIMING)
	@cat $(FLOW_DIR)/reports/utilization.txt $(FLOW_DIR)/reports/scan_chains.txt $(PLACE_TIMING)

$(FLOW_DIR)/reports/timing_6_place_%.txt: $(FLOW_DIR)/6_place.odb $(FLOW_SCRIPTS)/timing.tcl
	$(call flow_run,timing.tcl,timing_6_place_$*,STAGE=6_place MODE=$*)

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
