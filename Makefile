# ==============================================================================
# Makefile               Masterton-PFE build and check targets
# ==============================================================================

SIGNOFF_CONFIG := signoff/pfe.toml
BUILD          := build
JOBS           ?= 6
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moves the main figures
SIGNOFF_FLAGS  ?=

.PHONY: all bench mutants coverage early ci ci-function ci-layout signoff model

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

# The function checks and the flow run side by side
ci:
	$(MAKE) -j 2 ci-function ci-layout

ci-function:
	$(MAKE) bench
	$(MAKE) check-lookup check-lookup-bad check-idle-power-bad check-idle-gates check-idle-gates-bad \
	  SIGNOFF_OUT=$(abspath $(BUILD))/signoff/bench
	$(MAKE) mutants
	$(MAKE) coverage

ci-layout:
	$(MAKE) flow-ci
	$(MAKE) early

# Every check runs, whatever the verdict of those before it, and the target
# fails if any of them failed
signoff: gds
	status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) --out $(BUILD)/signoff/pfe || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
