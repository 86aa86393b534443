# Unit testbenches of the units, each against the reference model or its own checks

UNIT_OUT := $(BUILD)/unit
UNIT_VECTOR_UNITS := loop acq
UNIT_RUNS := loop/files.f acq/dechirp.f acq/sequencer.f infra/clock_gen.f infra/adc_fifo.f infra/ring.f \
    infra/downlink.f gating/gate_activity.f

include tests/unit/fft/fft.mk

.PHONY: unit

unit: unit-fft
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
