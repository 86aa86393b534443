# Start of an ECO: a released layout, rebuilt from its release commit
#
# ECO_START names the commit, and runs/release_NAME.def.sha256 holds its DEF checksum,
# where NAME is ECO_START_NAME (runs/release_NAME_loddon_tbb_dual.def.sha256 for the
# derivative). make start rebuilds it and compares. By default the start is release 2.4
# (tag v2.4) for either design.

ECO_START ?= bee35f599e7d920fbe909385acb9ee967f9a647d
ECO_START_NAME ?= 2.4
RELEASE_COMMIT := $(ECO_START)
RELEASE_DIR := $(BUILD)/release_$(ECO_START_NAME)
RELEASE_SRC := $(RELEASE_DIR)/src
RELEASE_BUILD := $(abspath $(RELEASE_DIR)/build)
RELEASE_TIMES := $(RELEASE_DIR)/run_times.txt

.PHONY: start start-build start-check

# Export
# The key holds the commit hash alone, so the tree is exported again only when the hash
# changes. A new commit also empties the release build, because the archive gives every
# file its commit date and the date rules of the old build would otherwise look current.
$(RELEASE_DIR)/commit.key: FORCE
	@test -n "$(RELEASE_COMMIT)" -a -n "$(ECO_START_NAME)" \
	    || { echo "start: name the release with ECO_START=COMMIT ECO_START_NAME=NAME" >&2; exit 1; }
	@mkdir -p $(@D)
	@echo $(RELEASE_COMMIT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(RELEASE_DIR)/exported: $(RELEASE_DIR)/commit.key
	@if ! git cat-file -e $(RELEASE_COMMIT)^{commit} 2>/dev/null; then \
	    echo "start: commit $(RELEASE_COMMIT) is not in this repository's history" >&2; \
	    if [ "$$(git rev-parse --is-shallow-repository)" = true ]; then \
	        echo "start: this is a shallow clone, so fetch the history first (git fetch --unshallow)" >&2; fi; \
	    exit 1; fi
	@rm -rf $(RELEASE_SRC) $(RELEASE_BUILD) $@
	@mkdir -p $(RELEASE_SRC) $(RELEASE_BUILD)
	@start=$$(date +%s); \
	git archive -o $(RELEASE_DIR)/src.tar $(RELEASE_COMMIT) && tar -xf $(RELEASE_DIR)/src.tar -C $(RELEASE_SRC) || exit 1; \
	rm $(RELEASE_DIR)/src.tar; \
	echo "export $$(( $$(date +%s) - start )) s" | tee $(RELEASE_TIMES)
	@echo $(RELEASE_COMMIT) > $@

# Build
# The release tree is built by its own Makefile with its own defaults. The command-line
# settings of this make are kept from it, both in MAKEFLAGS and in the environment, so that
# THREADS and the tool paths are the release's. Flags such as -n still pass.
RELEASE_TARGETS := synth finish $(foreach corner,ss tt ff,$(RELEASE_BUILD)/handoff/$(TOP)_$(corner).spef) \
    $(RELEASE_BUILD)/handoff/$(TOP).gds
RELEASE_SETTINGS := $(foreach setting,$(MAKEOVERRIDES),$(if $(findstring =,$(setting)),$(firstword $(subst :, ,$(subst =, ,$(setting))))))

start-build: MAKEOVERRIDES :=
start-build: $(RELEASE_DIR)/exported
	@echo "start: building $(RELEASE_COMMIT) in $(RELEASE_BUILD)"
	@start=$$(date +%s); \
	env $(addprefix -u ,$(RELEASE_SETTINGS)) $(MAKE) -C $(RELEASE_SRC) BUILD=$(RELEASE_BUILD) DESIGN=$(DESIGN) $(RELEASE_TARGETS) \
	    > $(RELEASE_DIR)/build.log 2>&1 || { tail -30 $(RELEASE_DIR)/build.log; exit 1; }; \
	echo "build $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_TIMES)

# Equality with the release
# The DEF must match the checksum recorded for the release exactly. The figures come from
# sign-off run in the release tree, which holds the release's record. Size gives the synthesized cells,
# placement the areas, routing the wire length, power the power, slack, constrained and
# exceptions the timing figures, and bench and goals the testbench's. The lock check is left
# out because it reads a folder beside the project's root, and the decks because they take
# most of an hour.
RELEASE_DEF_SUM := runs/release_$(ECO_START_NAME)$(if $(filter-out $(TOP),$(DESIGN)),_$(DESIGN)).def.sha256
RELEASE_SIGNOFF := $(abspath $(RELEASE_DIR)/signoff_figures)
RELEASE_SIGNOFF_CHECKS := bench,size,placement,routing,power,slack,constrained,exceptions,goals
RELEASE_SIGNOFF_CORES := 8

define release_check
	@status=0; \
	(cd $(RELEASE_BUILD) && sha256sum -c $(CURDIR)/$(RELEASE_DEF_SUM)) || status=1; \
	echo "start: sign-off figures, log in $(RELEASE_DIR)/signoff.log"; \
	rm -rf $(RELEASE_SIGNOFF); \
	start=$$(date +%s); \
	(cd $(RELEASE_SRC) && signoff run $(SIGNOFF_CONFIG) --only $(RELEASE_SIGNOFF_CHECKS) -j $(RELEASE_SIGNOFF_CORES) \
	    -D build=$(RELEASE_BUILD) --out $(RELEASE_SIGNOFF)) > $(RELEASE_DIR)/signoff.log 2>&1 || status=1; \
	echo "signoff $$(( $$(date +%s) - start )) s" | tee -a $(RELEASE_TIMES); \
	tail -1 $(RELEASE_DIR)/signoff.log; \
	$(PYTHON) flow/start_compare.py $(RELEASE_SIGNOFF)/report.json $(RELEASE_SRC)/runs/signoff.csv \
	    > $(RELEASE_DIR)/figures.txt || status=1; \
	cat $(RELEASE_DIR)/figures.txt; \
	if [ $$status -ne 0 ]; then echo "start: the rebuilt start differs from the release" >&2; fi; \
	exit $$status
endef

start: start-build
	$(release_check)

start-check:
	$(release_check)
