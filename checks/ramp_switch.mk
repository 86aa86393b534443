# Downlink ramp across a switch to cruise and back, on the RTL and the synthesized netlist

RAMP_SWITCH_DIR := $(CHECK_DIR)/ramp_switch
RAMP_SWITCH_BENCH := $(CHECK_BENCHES)/ramp_switch_tb.sv

.PHONY: check-ramp-switch check-ramp-switch-netlist

$(RAMP_SWITCH_DIR)/rtl.f: $(RTL_FILES) $(RAMP_SWITCH_BENCH)
	$(call zero_delay_list,$(RTL_FILES) $(RAMP_SWITCH_BENCH),)

$(RAMP_SWITCH_DIR)/netlist.f: $(NETLIST) $(RAMP_SWITCH_BENCH)
	$(call zero_delay_list,$(NETLIST) $(RAMP_SWITCH_BENCH),)

$(RAMP_SWITCH_DIR)/%.log: $(RAMP_SWITCH_DIR)/%.f
	$(need_simulator)
	@start=$$(date +%s); \
	$(SIM_RUN) $< +label=$* > $@.new 2>&1; status=$$?; \
	grep -h '^$*[ :]' $@.new; \
	echo "simulation took $$(( $$(date +%s) - start )) s" | tee -a $@.new; \
	test $$status = 0 || { grep -hi 'error\|^word ' $@.new | head -20; echo "$@: the simulation failed" >&2; exit 1; }
	@grep -q '^PASS' $@.new || { tail -20 $@.new; echo "$@: the testbench gave no PASS" >&2; exit 1; }
	@mv $@.new $@

check-ramp-switch: $(RAMP_SWITCH_DIR)/rtl.log
check-ramp-switch-netlist: $(RAMP_SWITCH_DIR)/netlist.log
checks: check-ramp-switch check-ramp-switch-netlist
