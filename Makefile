# ==============================================================================
# Makefile               Masterton-PFE build and check targets
# ==============================================================================

SIGNOFF_CONFIG := signoff/pfe.toml
BUILD          := build
JOBS           ?= 6
# make signoff SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change
# that moves the main figures
SIGNOFF_FLAGS  ?=

.PHONY: all bench bench-locked bench-pipeline bench-record-ready bench-record-ready-bad bench-repairs mutants coverage early ci ci-function ci-bench ci-mutants ci-coverage ci-layout signoff model

all: bench

# ------------------------------------------------------------------------------
# Function
# ------------------------------------------------------------------------------

# The sign-off bench check plays only the bench of design.json. Each extra
# bench is played by a run of its own, with a design file that differs only
# in its bench entry. The runs go side by side, and the target fails if any
# of them failed.
bench:
	$(MAKE) -k -j 4 --output-sync=target bench-locked bench-pipeline bench-record-ready bench-repairs

bench-locked:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench

bench-pipeline:
	signoff run $(SIGNOFF_CONFIG) -D design_file=signoff/design_pipeline.json \
	  --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_pipeline

bench-record-ready:
	signoff run $(SIGNOFF_CONFIG) -D design_file=signoff/design_record_ready.json \
	  --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_record_ready

bench-repairs:
	signoff run $(SIGNOFF_CONFIG) -D design_file=signoff/design_repairs.json \
	  --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/bench_repairs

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

# The sign-off command builds each bench of a check on at most four of its
# cores, and starts a build only while one of them is free. At four jobs the
# mutant check and the coverage run therefore built the two benches of pfe_tb
# one after the other, about 17 minutes each. From nine jobs on, the three
# benches of each check build side by side, and the mutant runs then take the
# cores that the benches and the flow leave when they end.
ci-mutants:
	$(MAKE) mutants JOBS=12

ci-coverage:
	$(MAKE) coverage JOBS=9

ci-layout:
	$(MAKE) flow-ci
	$(MAKE) early JOBS=2
	$(MAKE) check-sdc-ci

# make signoff builds the block from synthesis to the hand-off views, with
# the spare islands placed by the spare stage ahead of detailed placement
# (flow/spare.mk), then runs the sign-off command and every project check.
# The spare flops' leaf table is written from the final database beside the
# views, since the sign-off run compares it with the committed copy.
SIGNOFF_NAME ?= pfe

SPARE_CHECKS := check-spares check-spares-bad check-spares-flops-bad check-clock-leaves check-clock-leaves-bad

# The hand-off views are built after the GDS, their sessions side by side.
# The checks that read only the views and the final database (the
# standalone SDC against the project's, scan shift, four-state simulation,
# the views against the block and the spare checks) then run beside the
# sign-off run, and those that read its reports follow it. Every check runs,
# whatever the verdict of the others, and the target fails if any of them
# failed.
SIGNOFF_BESIDE = signoff-run sdc-checks scan-shift check-xstate views-compare $(SPARE_CHECKS)
SIGNOFF_AFTER  := ir-map $(filter-out check-xstate,$(OWN_CHECKS))

.PHONY: signoff-run sdc-checks

signoff: gds
	$(MAKE) -j 4 views spare-clock-leaves
	status=0; \
	$(MAKE) -k -j 4 $(SIGNOFF_BESIDE) || status=1; \
	$(MAKE) -k -j 4 $(SIGNOFF_AFTER) || status=1; \
	exit $$status

signoff-run:
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(JOBS) --out $(BUILD)/signoff/$(SIGNOFF_NAME)

# ------------------------------------------------------------------------------
# Interface against release 1.1
# ------------------------------------------------------------------------------

# Release 1.1's repaired routed database is built by its own commit's flow,
# in a folder of its own. That flow rebuilds it bit for bit at its fixed
# thread count, so the check stops on any database but run 014's.
RELEASE_1_1_COMMIT := 515fcdd
RELEASE_1_1_SHA256 := 5187090a6a5448175c671b71528b31f0175a1f598f9e6528814e58473481246a
RELEASE_1_1_DIR    := $(BUILD)/release_1_1

.PHONY: release-1.1-database interface-check

release-1.1-database:
	rm -rf $(RELEASE_1_1_DIR)/source
	mkdir -p $(RELEASE_1_1_DIR)/source
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_DIR)/source
	$(MAKE) -C $(RELEASE_1_1_DIR)/source eco
	cp $(RELEASE_1_1_DIR)/source/build/flow/stages/10_eco.odb $(RELEASE_1_1_DIR)/10_eco.odb

# Ports, pins, pin order, outline and logic of release 1.2's final database
# against release 1.1's, with only the spare flops and tie nets excepted
interface-check:
	sha256sum $(RELEASE_1_1_DIR)/10_eco.odb | tee $(RELEASE_1_1_DIR)/10_eco.sha256
	test "$$(cut -d' ' -f1 $(RELEASE_1_1_DIR)/10_eco.sha256)" = "$(RELEASE_1_1_SHA256)" \
	  || { echo "interface-check: the start database is not run 014's"; false; }
	signoff run signoff/pfe_interface.toml --only frozen -j $(JOBS) --out $(BUILD)/signoff/pfe_interface

# The standalone SDC check, then its bad input, whatever the first gave
sdc-checks:
	status=0; \
	$(MAKE) check-sdc || status=1; \
	$(MAKE) check-sdc-bad || status=1; \
	exit $$status
