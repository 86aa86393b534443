# Functional ECO of a released, routed layout
#
# Included by the top Makefile after flow/flow.mk when ECO_PATCH is set (flow/eco_variant.mk).
# The worked example is release 1.1's ramp change on release 1.0:
#
#     make ECO_START=dd9809198b3b982e837de8cda8a0795573098031 ECO_START_NAME=1.0 \
#         ECO_PATCH=eco/turnaround_ramp.patch ECO_SCOPE=u_turnaround eco

START_BUILD := $(RELEASE_BUILD)
START_NETLIST := $(START_BUILD)/synth/$(TOP).v
START_DB := $(START_BUILD)/$(TOP)/9_finish.odb
START_DEF := $(START_BUILD)/$(TOP)/final.def
START_SPEF_DIR := $(START_BUILD)/handoff

START_SPEFS := $(foreach corner,ss tt ff,$(START_SPEF_DIR)/$(TOP)_$(corner).spef)
START_PLAN := $(START_BUILD)/$(TOP)/scan_plan.tcl

# The start comes from make start's rebuild of the release commit
$(START_NETLIST) $(START_DB) $(START_DEF) $(START_SPEFS) $(START_PLAN): | start-build ;

ECO_SCOPE ?=
ECO_RTL_FILES := $(RTL_FILES)
ECO_SYNTH_DIR := $(SYNTH_DIR)
ECO_NETLIST := $(NETLIST)
ECO_LIBS := $(SLOW_LIB) $(SRAM_LIBS)

.PHONY: eco eco-frozen eco-rtl eco-compare eco-patch eco-place eco-global eco-finish eco-record \
    eco-timing eco-equiv

# Key of a stage: its settings and the hash of every input
define eco_key
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^) $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The start's RTL files, in compile order, read by flow/eco_variant.mk
$(ECO_DIR)/start_files.mk: $(RELEASE_DIR)/exported
	@mkdir -p $(@D)
	@$(PYTHON) -c 'import json; print("ECO_START_FILES :=", " ".join(json.load(open("$(ECO_START_DESIGN)"))["files"]))' > $@

# New RTL: the start's rtl/ with the patch applied to a copy
eco-rtl: $(ECO_RTL_DIR)/patched

$(ECO_RTL_DIR)/patched: $(RELEASE_DIR)/exported $(ECO_PATCH)
	@test -n "$(ECO_SCOPE)" || { echo "eco: ECO_SCOPE names the instance that the patch changes" >&2; exit 1; }
	@rm -rf $(ECO_RTL_DIR)
	@mkdir -p $(ECO_DIR)
	@cp -r $(RELEASE_SRC)/rtl $(ECO_RTL_DIR)
	patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)
	@sha256sum $(ECO_RTL_FILES) > $@

$(ECO_RTL_FILES): $(ECO_RTL_DIR)/patched ;

# Sign-off's design description of the ECO: the start's design.json with the patched copy's files
$(ECO_DESIGN): $(ECO_START_DESIGN) $(ECO_RTL_DIR)/patched
	@$(PYTHON) -c 'import json, sys; design = json.load(open("$<")); \
	    design["files"] = sys.argv[1:]; json.dump(design, open("$@", "w"), indent=2)' $(ECO_RTL_FILES)

# Register comparison, then a proof that the start netlist with only the changed cones
# replaced is equivalent to the new RTL
ECO_COMPARE_INPUTS := $(START_NETLIST) $(ECO_NETLIST) $(ECO_LIBS) $(FLOW_SCRIPTS)/eco_compare.py \
    $(FLOW_SCRIPTS)/eco_netlist.py $(FLOW_SCRIPTS)/eco_cones.py
ECO_PROOF_DIR := $(ECO_DIR)/compare_equiv

eco-compare: $(ECO_PROOF_DIR)/equivalent

$(ECO_DIR)/compare.key: $(ECO_COMPARE_INPUTS) FORCE
	$(call eco_key,$(ECO_SCOPE))

$(ECO_DIR)/compare.json: $(ECO_DIR)/compare.key
	@mkdir -p $(ECO_DIR)/reports
	@echo "eco: compare, report in $(ECO_DIR)/reports/compare.txt"
	@rm -f $@
	$(PYTHON) $(FLOW_SCRIPTS)/eco_compare.py --start $(START_NETLIST) --new $(ECO_NETLIST) \
	    $(addprefix --liberty ,$(ECO_LIBS)) --scope $(ECO_SCOPE) --top $(TOP) \
	    --report $(ECO_DIR)/reports/compare.txt --result $@.new --patched $(ECO_DIR)/patched.v
	@mv $@.new $@

$(ECO_PROOF_DIR)/equivalent: EQUIV_DIR = $(ECO_PROOF_DIR)
$(ECO_PROOF_DIR)/equivalent: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_PROOF_DIR)/equivalent: $(ECO_DIR)/compare.json $(ECO_NETLIST) tools/equiv.yaml tools/tools.mk
	@rm -rf $(ECO_PROOF_DIR) && mkdir -p $(ECO_PROOF_DIR)/in
	@$(EQUIV_REFERENCE) > $(ECO_PROOF_DIR)/reference.log 2>&1 || { tail -20 $(ECO_PROOF_DIR)/reference.log; exit 1; }
	@cp $(ECO_DIR)/patched.v $(ECO_PROOF_DIR)/in/netlist.v
	@cp -r $(ECO_SYNTH_DIR)/stages $(ECO_PROOF_DIR)/in/stages
	@$(EQUIV_JOB) > $(ECO_PROOF_DIR)/job.yaml
	@echo "equivalence of the start netlist with the new cones: log in $(ECO_PROOF_DIR)/run.log"
	@($(EQUIV_RUN)) || { tail -20 $(ECO_PROOF_DIR)/run.log; exit 1; }
	@$(EQUIV_SUMMARY)
	@touch $@

# Layout stages
# Each ECO stage saves its own database in ECO_DIR and reruns only when the hash of its
# inputs changes. The flow's scripts see ECO_DIR as their FLOW_DIR.
ECO_ENV = START_NETLIST=$(START_NETLIST) ECO_NETLIST=$(ECO_NETLIST) ECO_LIBS="$(ECO_LIBS)" \
    START_SPEF_DIR=$(START_SPEF_DIR)

$(ECO_DIR)/start.odb: $(START_DB)
	@mkdir -p $(@D)
	ln -sfn $(abspath $(START_DB)) $@

# stage, inputs, database written, database read
define eco_stage
$(ECO_DIR)/eco_$(1).key $(ECO_DIR)/$(3): FLOW_DIR = $(ECO_DIR)

$(ECO_DIR)/eco_$(1).key: $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco_$(1).tcl $(2) FORCE
	$$(call eco_key,$$(FLOW_ENV) $$(ECO_ENV))

$(ECO_DIR)/$(3): $(ECO_DIR)/eco_$(1).key | $(ECO_DIR)/$(4)
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@echo "eco: $(1), log in $(ECO_DIR)/logs/eco_$(1).log"
	@date +%s > $(ECO_DIR)/logs/eco_$(1).start
	$$(call flow_run,eco_$(1).tcl,eco_$(1),$$(ECO_ENV))
	@echo "eco_$(1) $$$$(( $$$$(date +%s) - $$$$(cat $(ECO_DIR)/logs/eco_$(1).start) )) s" \
	    | tee -a $(ECO_DIR)/reports/run_times.txt
endef

ECO_PATCH_INPUTS := $(ECO_DIR)/start.odb $(ECO_PROOF_DIR)/equivalent $(ECO_DIR)/compare.json \
    $(START_NETLIST) $(ECO_NETLIST) $(ECO_LIBS) $(FLOW_CELL_LEF) $(FLOW_SRAM_LEFS) \
    $(FLOW_SCRIPTS)/eco_patch.py $(FLOW_SCRIPTS)/eco_netlist.py $(FLOW_SCRIPTS)/eco_cones.py

$(eval $(call eco_stage,patch,$(ECO_PATCH_INPUTS),eco_patch.odb,start.odb))

eco-patch: $(ECO_DIR)/eco_patch.odb

$(eval $(call eco_stage,place,$(ECO_DIR)/eco_patch.key,eco_place.odb,eco_patch.odb))

eco-place: $(ECO_DIR)/eco_place.odb

ECO_START_SPEFS := $(foreach corner,$(CORNERS),$(START_SPEF_DIR)/$(TOP)_$(corner).spef)

$(eval $(call eco_stage,global,$(ECO_DIR)/eco_place.key $(ECO_START_SPEFS) $(FLOW_SCRIPTS)/eco_spef.py $(FLOW_MODE_SCRIPTS),eco_global.odb,eco_place.odb))

eco-global: $(ECO_DIR)/eco_global.odb

# The last database keeps the flow's name, so that the flow's view and timing scripts read it
$(eval $(call eco_stage,finish,$(ECO_DIR)/eco_global.key,9_finish.odb,eco_global.odb))

eco-finish: $(ECO_DIR)/9_finish.odb

# Patch record: cells and nets of the patched DEF against the start's
eco-record: $(ECO_DIR)/reports/patch.txt

$(ECO_DIR)/record.key: $(START_DEF) $(ECO_DIR)/9_finish.odb $(ECO_DIR)/patch_plan.json $(FLOW_SCRIPTS)/eco_record.py \
    $(FLOW_SCRIPTS)/settings.tcl $(DESIGN_SETTINGS) FORCE
	$(call eco_key,record)

$(ECO_DIR)/reports/patch.txt: $(ECO_DIR)/record.key
	@echo "eco: patch record in $@"
	@rm -f $@
	$(PYTHON) $(FLOW_SCRIPTS)/eco_record.py --start $(START_DEF) --final $(ECO_DIR)/final.def \
	    --plan $(ECO_DIR)/patch_plan.json --settings $(FLOW_SCRIPTS)/settings.tcl \
	    --report $@.new --result $(ECO_DIR)/patch.json
	@mv $@.new $@

$(ECO_DIR)/patch_plan.json: $(ECO_DIR)/eco_patch.odb ;

# Scan plan and chain report of the patched layout, for make check-scan
$(ECO_DIR)/scan_plan.tcl $(ECO_DIR)/reports/scan_chains.txt &: $(START_PLAN) $(START_BUILD)/$(TOP)/reports/scan_chains.txt \
	    $(ECO_DIR)/eco_patch.odb $(FLOW_SCRIPTS)/eco_scan_plan.py
	@mkdir -p $(ECO_DIR)/reports
	$(PYTHON) $(FLOW_SCRIPTS)/eco_scan_plan.py --plan $(START_PLAN) \
	    --report $(START_BUILD)/$(TOP)/reports/scan_chains.txt --patch $(ECO_DIR)/patch_plan.json \
	    --out-plan $(ECO_DIR)/scan_plan.tcl --out-report $(ECO_DIR)/reports/scan_chains.txt

$(START_BUILD)/$(TOP)/reports/scan_chains.txt: | start-build ;

# Sign-off's [frozen] table, from the patch record. The committed copy in signoff/ is renewed
# by make eco-frozen and compared with a fresh one by sign-off's rebuilt check.
ECO_FROZEN := $(ECO_DIR)/eco_frozen.toml

$(ECO_FROZEN): $(ECO_DIR)/reports/patch.txt $(ECO_DIR)/compare.json $(FLOW_SCRIPTS)/eco_frozen.py
	$(PYTHON) $(FLOW_SCRIPTS)/eco_frozen.py --record $(ECO_DIR)/patch.json --compare $(ECO_DIR)/compare.json \
	    --start '$$build/release_$(ECO_START_NAME)/build/$(TOP)/final.def' --out $@

eco-frozen: $(ECO_FROZEN)
	cp $< signoff/eco_frozen.toml
	@echo "eco: signoff/eco_frozen.toml is for the ECO's own sign-off configuration"

# Extracted timing in every mode at ss and ff, from the hand-off rules on the patched
# layout, which fails on a negative slack
eco-timing: $(ECO_DIR)/reports/timing_checked

$(ECO_DIR)/reports/timing_checked: $(ECO_DIR)/reports/timing_final.txt
	@awk 'NR > 1 && NF == 4 { n++; if ($$3 !~ /^-?[0-9.]+$$/ || $$4 !~ /^-?[0-9.]+$$/ || $$3 < 0 || $$4 < 0) bad++ } \
	    END { exit (n != 6 || bad > 0) }' $< \
	    || { cat $<; echo "eco: the patched layout misses timing, or the table is incomplete" >&2; exit 1; }
	@touch $@

# Equivalence of the patched layout's netlist with the new RTL, scan_out left out as
# for the placed netlist
ECO_EQUIV_DIR := $(ECO_DIR)/equiv

eco-equiv: $(ECO_EQUIV_DIR)/equivalent

$(ECO_EQUIV_DIR)/equivalent: EQUIV_DIR = $(ECO_EQUIV_DIR)
$(ECO_EQUIV_DIR)/equivalent: EQUIV_REMOVED_PORTS = scan_out
$(ECO_EQUIV_DIR)/equivalent: RTL_FILES = $(ECO_RTL_FILES)
$(ECO_EQUIV_DIR)/equivalent: $(HANDOFF_DIR)/$(TOP).v $(ECO_NETLIST) tools/equiv.yaml tools/tools.mk \
	    $(FLOW_SCRIPTS)/netlist_without_ports.py
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/in
	@$(EQUIV_REFERENCE) > $(ECO_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(ECO_EQUIV_DIR)/reference.log; exit 1; }
	$(PYTHON) $(FLOW_SCRIPTS)/netlist_without_ports.py $< $(ECO_EQUIV_DIR)/in/netlist.v scan_out
	@cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/in/stages
	@$(EQUIV_JOB) > $(ECO_EQUIV_DIR)/job.yaml
	@echo "equivalence of the patched layout: log in $(ECO_EQUIV_DIR)/run.log"
	@($(EQUIV_RUN)) || { tail -20 $(ECO_EQUIV_DIR)/run.log; exit 1; }
	@$(EQUIV_SUMMARY)
	@touch $@

# Every stage, with the patch record, the extracted timing and the proof of the patched netlist
eco: $(ECO_DIR)/reports/patch.txt $(ECO_DIR)/reports/timing_checked $(ECO_EQUIV_DIR)/equivalent $(ECO_FROZEN) \
    $(ECO_DIR)/scan_plan.tcl
	@sed -n '/^registers in the start/,/^output ports/p' $(ECO_DIR)/reports/compare.txt
	@sed -n '/^item/,/^$$/p' $(ECO_DIR)/reports/patch.txt
	@cat $(ECO_DIR)/reports/eco_global.txt $(ECO_DIR)/reports/timing_final.txt
