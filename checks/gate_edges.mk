# Edges at every clock gate, on the synthesized netlist and on the routed one of the hand-off

GATE_EDGES_DIR := $(CHECK_DIR)/gate_edges
GATE_EDGES_BENCH := $(CHECK_BENCHES)/gated_clocks_tb.sv
GATE_EDGES_FINAL_NETLIST ?= $(HANDOFF_DIR)/$(TOP).v

.PHONY: check-gate-edges check-gate-edges-final

# Probes of every sdlclkp instance, from the netlist itself, which must hold the design's gates
$(GATE_EDGES_DIR)/synth/gate_probes.sv: $(NETLIST) $(ELABORATED) $(CHECK_SCRIPTS)/gate_probes.py
	@mkdir -p $(@D)
	@$(PYTHON) $(CHECK_SCRIPTS)/gate_probes.py $< --design $(ELABORATED) --out $@ --list $(@D)/gates.txt

# The hand-off netlist is only read here. Without it the check fails rather than start the layout.
$(GATE_EDGES_DIR)/final/gate_probes.sv: $(wildcard $(GATE_EDGES_FINAL_NETLIST)) $(ELABORATED) $(CHECK_SCRIPTS)/gate_probes.py
	@test -s $(GATE_EDGES_FINAL_NETLIST) || { echo "$@: no routed netlist $(GATE_EDGES_FINAL_NETLIST), run make handoff first" >&2; exit 1; }
	@mkdir -p $(@D)
	@$(PYTHON) $(CHECK_SCRIPTS)/gate_probes.py $(GATE_EDGES_FINAL_NETLIST) --design $(ELABORATED) --out $@ \
	    --list $(@D)/gates.txt

# The design's package gives the bench its butterfly count
GATE_EDGES_PACKAGE := $(strip $(foreach file,$(RTL_FILES),$(if $(findstring /config/,$(file)),$(file))))

$(GATE_EDGES_DIR)/synth/files.f: $(NETLIST) $(GATE_EDGES_DIR)/synth/gate_probes.sv $(GATE_EDGES_PACKAGE) $(GATE_EDGES_BENCH)
	$(call zero_delay_list,$(GATE_EDGES_PACKAGE) $(NETLIST) $(@D)/gate_probes.sv $(GATE_EDGES_BENCH),)

# Flops at 1 ns, as for any netlist with a clock tree
$(GATE_EDGES_DIR)/final/files.f: $(GATE_EDGES_DIR)/final/gate_probes.sv $(GATE_EDGES_PACKAGE) $(GATE_EDGES_BENCH)
	$(call zero_delay_list,$(GATE_EDGES_PACKAGE) $(GATE_EDGES_FINAL_NETLIST) $(@D)/gate_probes.sv $(GATE_EDGES_BENCH),#1)

$(GATE_EDGES_DIR)/%/edges.log: $(GATE_EDGES_DIR)/%/files.f
	$(need_simulator)
	@start=$$(date +%s); \
	$(SIM_RUN) $< +label=$* > $@.new 2>&1; status=$$?; \
	grep -h '^$*[ :]' $@.new; \
	echo "simulation took $$(( $$(date +%s) - start )) s" | tee -a $@.new; \
	test $$status = 0 || { grep -hi 'error' $@.new | head -20; echo "$@: the simulation failed" >&2; exit 1; }
	@grep -q '^PASS' $@.new || { tail -20 $@.new; echo "$@: the testbench gave no PASS" >&2; exit 1; }
	@mv $@.new $@

check-gate-edges: $(GATE_EDGES_DIR)/synth/edges.log
check-gate-edges-final: $(GATE_EDGES_DIR)/final/edges.log

checks: check-gate-edges check-gate-edges-final
