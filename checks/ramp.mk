# Ramp run of the top-level testbench on routed netlists, annotated at ss
#
# Included by the top Makefile after checks/checks.mk, whose SDF scripts, cell models and
# corner libraries it uses. It must pass on the routed layout. Release 1.1 also ran it on
# release 1.0's layout, whose ramp steps at each boundary, where it had to fail on the ramp's
# own errors alone; the rule still takes a layout that is expected to fail.

RAMP_SDF_CASES := tests/cases/bench_ramp.hex tests/cases/bench_sine_table.hex
RAMP_SDF_BENCH := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    $(CHECK_BENCHES)/ramp_sdf_tb.sv
RAMP_SDF_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Errors that the ramp run gives when the ramp steps at each boundary
RAMP_SDF_OWN_ERRORS := ERROR ramp (words in [a-z]+ spread over|.* more than one step off)

.PHONY: check-ramp-sdf

# name, layout database, its ss SPEF, expected outcome
define ramp_sdf_run
$(CHECK_DIR)/ramp_sdf_$(1)/ramp_ss.sdf: $(2) $(3) $(SRAM_LIBS) $(CHECK_SCRIPTS)/netlist_sdf.tcl \
	    $(CHECK_SCRIPTS)/sdf_delays_only.py
	@mkdir -p $$(@D)
	@echo "sdf: ss corner of $(2) with $(3)"
	@CORNER_LIB=$(CORNER_LIB_ss) SRAM_LIBS="$(SRAM_LIBS)" LAYOUT_DB=$(2) \
	    SDF_NETLIST=$$(@D)/routed.v SPEF_FILE=$(3) MONITOR_LOAD=$(MONITOR_LOAD_10fF) \
	    SDF_FILE=$$(@D)/full_ss.sdf $(ROUTER) -exit -no_init -threads $(THREADS) \
	    $(CHECK_SCRIPTS)/netlist_sdf.tcl > $$(@D)/sdf.log 2>&1 || { tail -20 $$(@D)/sdf.log; exit 1; }
	@test -s $$(@D)/routed.v || { echo "$$@: no netlist written" >&2; exit 1; }
	@$(PYTHON) $(CHECK_SCRIPTS)/sdf_delays_only.py $$(@D)/full_ss.sdf $$@
	@rm $$(@D)/full_ss.sdf

$(CHECK_DIR)/ramp_sdf_$(1)/routed.v: $(CHECK_DIR)/ramp_sdf_$(1)/ramp_ss.sdf

$(CHECK_DIR)/ramp_sdf_$(1)/files.f: $(CHECK_DIR)/ramp_sdf_$(1)/routed.v $(RAMP_SDF_BENCH)
	@printf '%s\n' -v $(CELL_MODELS)/primitives.v -v $(CELL_MODELS)/sky130_fd_sc_hd.v \
	    $(addprefix -v ,$(SRAM_MODELS)) $$(abspath $$< $(RAMP_SDF_BENCH)) > $$@

$(CHECK_DIR)/ramp_sdf_$(1)/ramp.log: $(CHECK_DIR)/ramp_sdf_$(1)/files.f $(CHECK_DIR)/ramp_sdf_$(1)/ramp_ss.sdf $(RAMP_SDF_CASES)
	$$(need_simulator)
	@echo "simulation: log in $$@"
	@start=$$$$(date +%s); \
	$(SIM_RUN) $$< +test=ramp +period_ns=$(RAMP_SDF_PERIOD) +sdf=$$(abspath $$(@D)/ramp_ss.sdf) +mtm=MAXIMUM \
	    > $$@.new 2>&1 || { tail -30 $$@.new; echo "$$@: the simulation failed" >&2; exit 1; }; \
	echo "simulation took $$$$(( $$$$(date +%s) - start )) s" | tee -a $$@.new
	@grep -q '^BENCH \(PASS\|FAIL\)$$$$' $$@.new || { tail -30 $$@.new; echo "$$@: the run did not finish" >&2; exit 1; }
	@mv $$@.new $$@

$(CHECK_DIR)/ramp_sdf_$(1)/verdict.txt: $(CHECK_DIR)/ramp_sdf_$(1)/ramp.log
	@grep -h ' ramp[ :]' $$< | grep -v ' ramp segment ' || { echo "$$@: no ramp results in $$<" >&2; exit 1; }
	@case "$(4)" in \
	pass) \
	    grep -q '^BENCH PASS$$$$' $$< && ! grep -q '^BENCH FAIL$$$$' $$< \
	        || { grep -h 'ERROR' $$< | head -20; echo "ramp sdf: the ramp run fails on $(2)" >&2; exit 1; } ;; \
	fail) \
	    grep -q '^BENCH FAIL$$$$' $$< || { echo "ramp sdf: the ramp run passes on $(2), expected to fail" >&2; exit 1; }; \
	    grep -qE 'ERROR ramp words in [a-z]+ spread over' $$< \
	        || { echo "ramp sdf: the ramp run fails on $(2), but not on the ramp's spread" >&2; exit 1; }; \
	    ! grep -h 'ERROR' $$< | grep -vE '$(RAMP_SDF_OWN_ERRORS)' \
	        || { echo "ramp sdf: the ramp run fails on $(2) with errors other than the ramp's" >&2; exit 1; } ;; \
	*) \
	    echo "ramp sdf: the expected outcome is $(4), not pass or fail" >&2; exit 1 ;; \
	esac
	@echo "ramp sdf: the ramp run $(if $(filter pass,$(4)),passes,fails as expected) on $(2)" | tee $$@
endef

$(eval $(call ramp_sdf_run,layout,$(LAYOUT_DIR)/9_finish.odb,$(HANDOFF_DIR)/$(TOP)_ss.spef,pass))

check-ramp-sdf: $(CHECK_DIR)/ramp_sdf_layout/verdict.txt

checks: check-ramp-sdf
