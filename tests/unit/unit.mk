# Unit testbenches of the units, each against the reference model or its own checks

UNIT_OUT := $(BUILD)/unit
UNIT_VECTOR_UNITS := loop acq
UNIT_RUNS := loop/files.f acq/dechirp.f acq/sequencer.f infra/clock_gen.f infra/adc_fifo.f infra/ring.f \
    infra/downlink.f

# The gating bench runs the whole top from the design's own file list, with every clock gate
# that the design elaborates to
GATING_UNIT_LIST := $(UNIT_OUT)/gating/gate_activity.f

$(GATING_UNIT_LIST): $(RTL_FILES) tests/unit/gating/tb_gate_activity.sv
	$(call zero_delay_list,$(RTL_FILES) tests/unit/gating/tb_gate_activity.sv,)

include tests/unit/fft/fft.mk

.PHONY: unit

unit: unit-fft $(GATING_UNIT_LIST)
	@test -n "$(SIM_RUN)" || { echo "unit: SIM_RUN is not set" >&2; exit 1; }
	@for unit in $(UNIT_VECTOR_UNITS); do \
	    mkdir -p $(UNIT_OUT)/$$unit; \
	    $(PYTHON) tests/unit/$$unit/gen_vectors.py $(abspath $(UNIT_OUT))/$$unit/vectors || exit 1; \
	done
	@for run in $(UNIT_RUNS); do \
	    unit=$${run%%/*}; \
	    log=$(abspath $(UNIT_OUT))/$$(echo $$run | tr / _).log; \
	    ( cd tests/unit/$$unit && $(SIM_RUN) $${run#*/} +vectors=$(abspath $(UNIT_OUT))/$$unit/vectors ) > $$log 2>&1 \
	        || { tail -20 $$log; echo "unit: $$run fails, log in $$log" >&2; exit 1; }; \
	    echo "unit: $$run passes"; \
	done
	@log=$(abspath $(UNIT_OUT))/gating_gate_activity.log; \
	$(SIM_RUN) $(GATING_UNIT_LIST) > $$log 2>&1 \
	    || { tail -20 $$log; echo "unit: gating/gate_activity.f fails, log in $$log" >&2; exit 1; }; \
	echo "unit: gating/gate_activity.f passes"
