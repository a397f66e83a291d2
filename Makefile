# ==============================================================================
# Makefile : estuary_ec build targets
# ==============================================================================

include flow/flow.mk
include flow/handoff.mk
include checks.mk

PYTHON  ?= python3
SIGNOFF ?= signoff
LEVELS  := ec_full ec_cut

.PHONY: cases check-model check-cases bench early ci signoff-function signoff signoff-levels signoff-verdict

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/make_cases.py

check-model:
	$(PYTHON) model/check_model.py

# The committed cases must equal what the model writes now; tests/cases/checks
# holds the bad inputs of the own checks, which the model does not write
check-cases:
	rm -rf $(BUILD)/cases
	CASES_DIR=$(BUILD)/cases $(PYTHON) model/make_cases.py > /dev/null
	diff -r --exclude=checks $(BUILD)/cases tests/cases

# ------------------------------------------------------------------------------
# Sign-off command, by group
# ------------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/ec_full.toml --only lock,design,bench --out $(BUILD)/signoff/bench

signoff-function:
	$(SIGNOFF) run signoff/ec_full.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function-ec_full
	$(SIGNOFF) run signoff/ec_cut.toml --only lock,design --out $(BUILD)/signoff/function-ec_cut

# Constraints and taps of each level before routing
early: $(BUILD)/ec_full/6_place.odb $(BUILD)/ec_cut/5_pdn.odb
	$(SIGNOFF) run signoff/ec_full.toml --early $(BUILD)/ec_full/6_place.odb --out $(BUILD)/signoff/early-ec_full
	$(SIGNOFF) run signoff/ec_cut.toml --early $(BUILD)/ec_cut/5_pdn.odb --out $(BUILD)/signoff/early-ec_cut

# Full sign-off: both outlines to GDS, the own checks, the hand-off views,
# which the command compares with handoff/, then the command on each level;
# each level has its own folder, which a run empties
signoff: final
	$(MAKE) --no-print-directory checks
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory signoff-levels

signoff-levels: $(foreach level,$(LEVELS),$(BUILD)/signoff/$(level).done)
	@$(MAKE) --no-print-directory signoff-verdict

# Only SIGNOFF PASS signs a level off. An OPEN level, whose every failure is
# on the pending list, exits 0 from the command but fails here.
SIGNOFF_RUNS ?= $(BUILD)/signoff

signoff-verdict:
	@status=0; for level in $(LEVELS); do \
	    verdict=$$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" \
	        $(SIGNOFF_RUNS)/$$level/report.json) || verdict="no report"; \
	    if [ "$$verdict" = PASS ]; then echo "$$level: PASS, signed off"; \
	    else echo "$$level: $$verdict, not signed off"; status=1; fi; \
	done; exit $$status

# A level's run is kept while the databases, views and settings that it reads
# are unchanged, so an interrupted make signoff resumes with the level that
# had not finished. A run that ended with a verdict counts as finished.
SIGNOFF_INPUTS = $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.spef $(NETLIST) \
                 signoff/$(1).toml signoff/$(1).limits.toml signoff/pending design.json $(RTL_FILES) \
                 constraints/func.sdc constraints/shift.sdc $(wildcard handoff/$(1)/*) $(wildcard tb/*.sv tests/cases/*/*)

$(BUILD)/signoff/%.key: FORCE
	$(call key,$@,,$(call SIGNOFF_INPUTS,$*),SIGNOFF)

$(BUILD)/signoff/%.done: $(BUILD)/signoff/%.key
	@if [ -e $@ ] && cmp -s $< $@ && [ -e $(BUILD)/signoff/$*/report.json ]; then \
	    echo "$*: sign-off inputs unchanged, run kept"; else \
	    rm -f $@; \
	    $(SIGNOFF) run signoff/$*.toml --out $(BUILD)/signoff/$* || true; \
	    test -e $(BUILD)/signoff/$*/report.json && cp $< $@; fi

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

CI_STEPS := check-model check-cases signoff-function gating period-cases place check-pins early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        echo "=== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
