# Unit testbenches of the units, each against the reference model or its own checks

UNIT_OUT := $(BUILD)/unit
UNIT_RUNS := loop/files.f acq/dechirp.f acq/sequencer.f infra/clock_gen.f infra/adc_fifo.f infra/ring.f \
    infra/downlink.f

# The gating bench runs the whole top from the design's own file list, with every clock gate
# that the design elaborates to
GATING_UNIT_LIST := $(UNIT_OUT)/gating/gate_activity.f

$(GATING_UNIT_LIST): $(RTL_FILES) tests/unit/gating/tb_gate_activity.sv
	$(call zero_delay_list,$(RTL_FILES) tests/unit/gating/tb_gate_activity.sv,)

# The design's configuration package goes ahead of every unit file list, so that the units
# and their benches take the design's butterfly count. The file lists name no package of
# their own, or it would be defined twice.
UNIT_PACKAGE := $(filter rtl/config/%,$(RTL_FILES))
UNIT_BUTTERFLIES := $(shell sed -n 's/.*BUTTERFLIES *= *\([0-9][0-9]*\) *;.*/\1/p' $(UNIT_PACKAGE) /dev/null)

include tests/unit/fft/fft.mk

.PHONY: unit

unit: unit-fft $(GATING_UNIT_LIST)
	@test -n "$(SIM_RUN)" || { echo "unit: SIM_RUN is not set" >&2; exit 1; }
	@test "$(words $(UNIT_PACKAGE))" = 1 \
	    || { echo "unit: $(DESIGN_DESCRIPTION) names $(words $(UNIT_PACKAGE)) configuration packages, not one" >&2; exit 1; }
	@case "$(UNIT_BUTTERFLIES)" in 1|2) ;; \
	    *) echo "unit: no butterfly count of 1 or 2 in $(UNIT_PACKAGE): '$(UNIT_BUTTERFLIES)'" >&2; exit 1 ;; esac
	@echo "unit: $(DESIGN) at BUTTERFLIES = $(UNIT_BUTTERFLIES), from $(UNIT_PACKAGE)"
	@mkdir -p $(UNIT_OUT)/loop $(UNIT_OUT)/acq $(UNIT_OUT)/lists
	@$(PYTHON) tests/unit/loop/gen_vectors.py $(abspath $(UNIT_OUT))/loop/vectors
	@$(PYTHON) tests/unit/acq/gen_vectors.py $(abspath $(UNIT_OUT))/acq/vectors --butterflies $(UNIT_BUTTERFLIES)
	@for run in $(UNIT_RUNS); do \
	    unit=$${run%%/*}; \
	    name=$$(echo $$run | tr / _); \
	    list=$(abspath $(UNIT_OUT))/lists/$$name; \
	    log=$(abspath $(UNIT_OUT))/$$name.log; \
	    printf '%s\n' $(abspath $(UNIT_PACKAGE)) "-F $(abspath tests/unit)/$$run" > $$list; \
	    ( cd tests/unit/$$unit && $(SIM_RUN) $$list +vectors=$(abspath $(UNIT_OUT))/$$unit/vectors ) > $$log 2>&1 \
	        || { tail -20 $$log; echo "unit: $$run fails, log in $$log" >&2; exit 1; }; \
	    echo "unit: $$run passes"; \
	done
	@log=$(abspath $(UNIT_OUT))/gating_gate_activity.log; \
	$(SIM_RUN) $(GATING_UNIT_LIST) > $$log 2>&1 \
	    || { tail -20 $$log; echo "unit: gating/gate_activity.f fails, log in $$log" >&2; exit 1; }; \
	echo "unit: gating/gate_activity.f passes"
