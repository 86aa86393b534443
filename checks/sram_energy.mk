# SRAM energy per clock cycle from the kit's transistor netlists
#
# Not part of make checks. A whole macro takes hours per case in ngspice, so the target runs
# every block but the bank, which takes no clock edge while both chip selects are high. At
# most SRAM_ENERGY_JOBS ngspice processes run at once, on one thread each.

SRAM_ENERGY_DIR := $(BUILD)/sram_energy
SRAM_ENERGY_JOBS := 7
SRAM_ENERGY_TIMEOUT := 3600

.PHONY: sram-energy

sram-energy: checks/sram_energy.py
	@$(PYTHON) checks/sram_energy.py --out $(SRAM_ENERGY_DIR) --pdk-root $(PDK_ROOT) --method control \
	    --jobs $(SRAM_ENERGY_JOBS) --timeout $(SRAM_ENERGY_TIMEOUT)
