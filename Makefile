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

# The hand-off views are built with the GDS. Every check runs, whatever the
# verdict of those before it, and the target fails if any of them failed.
# The views' comparison with the block (make views-compare) is run once for
# each release's record, not here.
signoff: gds views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) --out $(BUILD)/signoff/pfe || status=1; \
	$(MAKE) ir-map || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
