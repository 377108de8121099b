# ==============================================================================
# Makefile               Masterton-PFE build and check targets
# ==============================================================================

SIGNOFF_CONFIG := signoff/pfe.toml
BUILD          := build
JOBS           ?= 6
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moves the main figures
SIGNOFF_FLAGS  ?=

.PHONY: all bench bench-locked bench-pipeline bench-record-ready bench-record-ready-bad mutants coverage early ci ci-function ci-bench ci-mutants ci-coverage ci-layout signoff model

all: bench

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The sign-off bench check plays only the bench of design.json. Each extra
# bench is played by a run of its own, with a design file that differs only
# in its bench entry. The runs go side by side, and the target fails if any
# of them failed.
bench:
	$(MAKE) -k -j 3 --output-sync=target bench-locked bench-pipeline bench-record-ready

bench-locked:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

bench-pipeline:
	signoff run $(SIGNOFF_CONFIG) -D design_file=signoff/design_pipeline.json \
	  --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_pipeline

bench-record-ready:
	signoff run $(SIGNOFF_CONFIG) -D design_file=signoff/design_record_ready.json \
	  --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_record_ready

# The record-ready bench on a copy with the two-entry bank queue of design
# review finding R-1. It passes only when the bench fails there with its own
# message, never on a build error.
RECORD_READY_BAD := $(BUILD)/record_ready_bad

bench-record-ready-bad:
	rm -rf $(RECORD_READY_BAD)
	mkdir -p $(RECORD_READY_BAD)/project
	cp -r design.json signoff rtl sim tb tests doc model flow constraints $(RECORD_READY_BAD)/project/
	patch -p1 -d $(RECORD_READY_BAD)/project < tests/cases/queue_two_entries.patch
	! cmp -s rtl/pfe_pkg.sv $(RECORD_READY_BAD)/project/rtl/pfe_pkg.sv
	cd $(RECORD_READY_BAD)/project && signoff run signoff/pfe.toml -D design_file=signoff/design_record_ready.json \
	  --only design,bench -j $(JOBS) --out ../signoff > ../signoff.log 2>&1 || true
	cat $(RECORD_READY_BAD)/signoff.log
	grep -q "^FAIL  bench" $(RECORD_READY_BAD)/signoff.log
	grep -m 3 "link0_record_ready low in stream cycle" $(RECORD_READY_BAD)/signoff/bench/run.*.log

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

include model/model.mk

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/spare.mk
include flow/metal.mk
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
	$(MAKE) bench-record-ready-bad JOBS=4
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

# Release 1.2 is release 1.1's database with the spare stage's islands
# (flow/spare.mk). make signoff builds release 1.1's repaired routed
# database, runs the spare stage, then the filler, final and view stages and
# every check on the spare stage's folder, against signoff/pfe_spare.toml.
# Release 1.1's own sign-off is make release-signoff with the defaults.
RELEASE_CONFIG := signoff/pfe_spare.toml
RELEASE_NAME   := pfe_spare
RELEASE_VARS    = STAGE_DIR=$(SPARE_DIR) SIGNOFF_CONFIG=$(RELEASE_CONFIG) SIGNOFF_NAME=$(RELEASE_NAME) \
                  SIGNOFF_OUT=$(abspath $(BUILD))/signoff/$(RELEASE_NAME) \
                  IR_SIGNOFF_OUT=$(abspath $(BUILD))/signoff/$(RELEASE_NAME) \
                  SCAN_CHAINS=$(FLOW_BUILD)/stages/scan_chains.txt SCAN_SPARE_MAP=$(SPARE_DIR)/spare_map.csv \
                  SPARE_MAP=$(SPARE_DIR)/spare_map.csv RELEASE_CHECKS="check-spares check-spares-bad views-compare"
SIGNOFF_NAME   ?= pfe
RELEASE_CHECKS ?=

.PHONY: release-signoff

signoff: spare
	$(MAKE) $(RELEASE_VARS) release-signoff

# The hand-off views are built after the GDS, their sessions side by side.
# The checks that read only the views (the standalone SDC against the
# project's, scan shift, four-state simulation) then run beside the sign-off
# run, and those that read its reports follow it. Every check runs, whatever
# the verdict of the others, and the target fails if any of them failed.
# Release 1.2 also runs the spare check and the views' comparison with the
# block here.
SIGNOFF_BESIDE = signoff-run sdc-checks scan-shift check-xstate $(RELEASE_CHECKS)
SIGNOFF_AFTER  := ir-map $(filter-out check-xstate,$(OWN_CHECKS))

.PHONY: signoff-run sdc-checks

release-signoff: gds
	$(MAKE) -j 4 views
	status=0; \
	$(MAKE) -k -j 4 $(SIGNOFF_BESIDE) || status=1; \
	$(MAKE) -k -j 4 $(SIGNOFF_AFTER) || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) --out $(BUILD)/signoff/$(SIGNOFF_NAME)

# The standalone SDC check, then its bad input, whatever the first gave
sdc-checks:
	status=0; \
	$(MAKE) check-sdc || status=1; \
	$(MAKE) check-sdc-bad || status=1; \
	exit $$status
