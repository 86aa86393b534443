# Power by activity against release 1.2's targets
#
# Included by the top Makefile after checks/checks.mk. Each activity is a sign-off run of the
# power and IR checks on the routed layout, in a folder of its own: acquisition is the whole
# workload run in wide, tracking takes the mode-switch run's windows (signoff/power/DESIGN/).
# The targets are on the cells' power: in tracking at most half of release 1.1's, in
# acquisition below it for loddon_tbb (runs/power_1.1.rst). designs/DESIGN.mk gives them.

POWER_DIR := $(CHECK_DIR)/power
POWER_INPUTS := $(NETLIST) $(LAYOUT_DIR)/9_finish.odb $(SIGNOFF_CONFIG) $(POWER_SOURCES)
POWER_RUNS := acquisition_wide tracking_wide tracking_cruise
POWER_CORES := 4

POWER_COMMAND_acquisition_wide := $(SIGNOFF_CONFIG)
POWER_COMMAND_tracking_wide := signoff/power/$(DESIGN)/tracking_wide.toml -D power_run=test=mode_switch -D power_mode=wide
POWER_COMMAND_tracking_cruise := signoff/power/$(DESIGN)/tracking_cruise.toml -D power_run=test=mode_switch -D power_mode=cruise

.PHONY: check-power

$(POWER_DIR)/%/report.json: $(POWER_INPUTS) signoff/power/$(DESIGN)/tracking_wide.toml signoff/power/$(DESIGN)/tracking_cruise.toml
	@mkdir -p $(POWER_DIR)
	@echo "power: $*, log in $(POWER_DIR)/$*.log"
	@rm -rf $(@D)
	@signoff run $(POWER_COMMAND_$*) -D build=$(BUILD) --only power,ir -j $(POWER_CORES) --out $(abspath $(@D)) \
	    > $(POWER_DIR)/$*.log 2>&1 || { tail -20 $(POWER_DIR)/$*.log; echo "power: the $* run fails" >&2; exit 1; }
	@tail -1 $(POWER_DIR)/$*.log

check-power: $(foreach run,$(POWER_RUNS),$(POWER_DIR)/$(run)/report.json) $(CHECK_SCRIPTS)/power_breakdown.py
	@$(PYTHON) $(CHECK_SCRIPTS)/power_breakdown.py $(foreach run,$(POWER_RUNS),$(run)=$(POWER_DIR)/$(run)) \
	    $(addprefix --target ,$(POWER_TARGETS)) > $(POWER_DIR)/report.txt 2>&1 \
	    || { cat $(POWER_DIR)/report.txt; exit 1; }
	@grep '^power:' $(POWER_DIR)/report.txt

checks: check-power

# Feed points
# Each design's feed points come from its own grid stage. make power-sources writes the
# committed file, and check-power-sources fails while it differs from the grid just built.
.PHONY: power-sources check-power-sources

$(FLOW_DIR)/reports/power_sources.toml: $(FLOW_DIR)/2_grid.odb flow/power_sources.py
	$(PYTHON) flow/power_sources.py $(FLOW_DIR)/reports/power_sources.txt $@

power-sources: $(FLOW_DIR)/reports/power_sources.toml
	cp $< $(POWER_SOURCES)

check-power-sources: $(FLOW_DIR)/reports/power_sources.toml
	@cmp -s $< $(POWER_SOURCES) \
	    || { echo "power sources: $(POWER_SOURCES) differs from the feed points of $(FLOW_DIR)/2_grid.odb (make power-sources)" >&2; exit 1; }
	@echo "power sources: $(POWER_SOURCES) holds the feed points of this design's grid"

checks: check-power-sources
