# Power by activity against release 1.2's targets
#
# Included by the top Makefile after checks/checks.mk. Each activity is a sign-off run of the
# power and IR checks on the routed layout, in a folder of its own: acquisition is the whole
# workload run in wide, tracking takes the mode-switch run's windows (signoff/power/). The
# targets are on the cells' power: in tracking at most half of release 1.1's, in acquisition
# below it (runs/power_1.1.rst).

POWER_DIR := $(CHECK_DIR)/power
POWER_INPUTS := $(NETLIST) $(LAYOUT_DIR)/9_finish.odb $(SIGNOFF_CONFIG) signoff/power_sources.toml
POWER_RUNS := acquisition_wide tracking_wide tracking_cruise
POWER_CORES := 4
POWER_TARGETS := acquisition_wide=42.0 tracking_wide=19.15 tracking_cruise=11.04

POWER_COMMAND_acquisition_wide := $(SIGNOFF_CONFIG)
POWER_COMMAND_tracking_wide := signoff/power/tracking_wide.toml -D power_run=test=mode_switch -D power_mode=wide
POWER_COMMAND_tracking_cruise := signoff/power/tracking_cruise.toml -D power_run=test=mode_switch -D power_mode=cruise

.PHONY: check-power

$(POWER_DIR)/%/report.json: $(POWER_INPUTS) signoff/power/tracking_wide.toml signoff/power/tracking_cruise.toml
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
