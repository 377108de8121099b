# ==============================================================================
# Makefile               Masterton-PFE build and check targets
# ==============================================================================

SIGNOFF_CONFIG := signoff/pfe.toml
BUILD          := build
JOBS           ?= 6
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moves the main figures
SIGNOFF_FLAGS  ?=

.PHONY: all bench mutants coverage early ci ci-function ci-bench ci-mutants ci-coverage ci-layout signoff model

all: bench

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

include model/model.mk

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk

early: $(PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out $(BUILD)/signoff/early

# ------------------------------------------------------------------------------
# Landing checks and sign-off
# ------------------------------------------------------------------------------

# The bench, the mutants, the coverage run and the flow run side by side,
# each with a thread count of its own, so that the landing checks take about
# as long as the longest of them rather than their sum (run 007's landing
# run took 48 minutes with the function checks one after the other)
ci:
	$(MAKE) -j 4 ci-bench ci-mutants ci-coverage ci-layout

ci-function: ci-bench ci-mutants ci-coverage

ci-bench:
	$(MAKE) bench JOBS=4
	$(MAKE) check-lookup check-lookup-bad check-idle-power-bad check-idle-gates check-idle-gates-bad \
	  SIGNOFF_OUT=$(abspath $(BUILD))/signoff/bench

ci-mutants:
	$(MAKE) mutants JOBS=4

ci-coverage:
	$(MAKE) coverage JOBS=3

ci-layout:
	$(MAKE) flow-ci
	$(MAKE) early JOBS=2
	$(MAKE) check-sdc-ci

# The hand-off views are built after the GDS, their sessions side by side.
# The checks that read only the views (the standalone SDC against the
# project's, scan shift, four-state simulation) then run beside the sign-off
# run, and those that read its reports follow it. Every check runs, whatever
# the verdict of the others, and the target fails if any of them failed. The
# views' comparison with the block (make views-compare) is run once for each
# release's record, not here.
SIGNOFF_BESIDE := signoff-run sdc-checks scan-shift check-xstate
SIGNOFF_AFTER  := ir-map $(filter-out check-xstate,$(OWN_CHECKS))

.PHONY: signoff-run sdc-checks

signoff: gds
	$(MAKE) -j 4 views
	status=0; \
	$(MAKE) -k -j 4 $(SIGNOFF_BESIDE) || status=1; \
	$(MAKE) -k -j 4 $(SIGNOFF_AFTER) || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) --out $(BUILD)/signoff/pfe

# The standalone SDC check, then its bad input, whatever the first gave
sdc-checks:
	status=0; \
	$(MAKE) check-sdc || status=1; \
	$(MAKE) check-sdc-bad || status=1; \
	exit $$status
