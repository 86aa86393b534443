# Each design's goals beside their figures
#
# Reads the reports of make check-tree, make check-power, make check-gate-edges-final and the
# last sign-off run, and the hand-off netlist. It fails only when a figure cannot be read.

GOALS_SIGNOFF ?= $(SIGNOFF_OUT)/report.json

.PHONY: goals

goals:
	@$(PYTHON) $(CHECK_SCRIPTS)/goals.py --design $(DESIGN) --tree $(TREE_DIR) --power $(POWER_DIR)/report.txt \
	    --signoff $(GOALS_SIGNOFF) --netlist $(HANDOFF_DIR)/$(TOP).v \
	    --edges $(GATE_EDGES_DIR)/final/edges.log
