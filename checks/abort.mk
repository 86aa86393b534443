# Acquisition left in the middle of a transform by an abort, a loop-state load, a mode switch
# each way, settings and settings with a load, in a dechirp pass by an abort, and settings
# applied in a capture, then the loop state after a switch while tracking, an abort with a load,
# and starts, settings and an abort in a dechirp pass, on the RTL of either design, with every
# apply, transform, handover and loop-state snapshot held to the reference model

ABORT_DIR := $(CHECK_DIR)/abort
ABORT_BENCH := tb/acq_abort_tb.sv

.PHONY: check-abort

$(ABORT_DIR)/rtl.f: $(RTL_FILES) $(ABORT_BENCH)
	$(call zero_delay_list,$(RTL_FILES) $(ABORT_BENCH),)

$(ABORT_DIR)/rtl.log: $(ABORT_DIR)/rtl.f $(CHECK_SCRIPTS)/abort_model.py $(wildcard model/loddon/*.py)
	$(need_simulator)
	@rm -f $@ $(ABORT_DIR)/rtl.dump
	@start=$$(date +%s); \
	$(SIM_RUN) $< +label=rtl +dump=$(abspath $(ABORT_DIR)/rtl.dump) > $@.new 2>&1; status=$$?; \
	grep -h '^rtl[ :]' $@.new; \
	echo "simulation took $$(( $$(date +%s) - start )) s" | tee -a $@.new; \
	test $$status = 0 || { grep -hi 'error\|fatal' $@.new | head -20; echo "$@: the simulation failed" >&2; exit 1; }
	@grep -q '^PASS' $@.new || { tail -20 $@.new; echo "$@: the testbench gave no PASS" >&2; exit 1; }
	@$(PYTHON) $(CHECK_SCRIPTS)/abort_model.py $(ABORT_DIR)/rtl.dump > $(ABORT_DIR)/model.txt 2>&1; status=$$?; \
	tee -a $@.new < $(ABORT_DIR)/model.txt; \
	test $$status = 0 || { echo "$@: the run disagrees with the reference model" >&2; exit 1; }
	@mv $@.new $@

check-abort: $(ABORT_DIR)/rtl.log
checks: check-abort
