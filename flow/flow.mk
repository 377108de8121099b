# ==============================================================================
# flow.mk                 Physical flow targets through placement
# ==============================================================================

FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PFE_ROOT   := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD := $(PFE_ROOT)/build/flow
FLOW_HOME  ?= /opt/orfs/flow

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin. SLVT buffers are barred to keep SLVT under 28% of
# the cells, since buffers gain least from it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* BUF*_ASAP7_75t_SL

# Threads of each openroad run; make NUM_CORES=4 on a shared machine
NUM_CORES ?= 12

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
       WORK_HOME=$(FLOW_BUILD)/orfs \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS="$(FLOW_DONT_USE)"

SYNTH_DB   := $(FLOW_BUILD)/orfs/results/asap7/pfe/base/1_synth.odb
STAGE_DIR  := $(FLOW_BUILD)/stages
PLACED_ODB := $(STAGE_DIR)/5_stitched.odb
export STAGE_DIR

# Each stage runs as an openroad script in the ORFS environment
stage = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/$(1).tcl RUN_LOG_NAME_STEM=$(1)

.PHONY: synth floorplan pdn scan place detail images layout-image ir-map flow-ci check-floorplan flow-damage

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

synth: $(SYNTH_DB)

$(SYNTH_DB): $(wildcard $(PFE_ROOT)/rtl/*.sv) $(FLOW_DIR)/config.mk $(PFE_ROOT)/constraints/pfe_func.sdc
	$(ORFS) synth

# ------------------------------------------------------------------------------
# Floorplan and power grid
# ------------------------------------------------------------------------------

floorplan: $(STAGE_DIR)/2_floorplan.odb

$(STAGE_DIR)/2_floorplan.odb: $(SYNTH_DB) $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/load.tcl
	$(call stage,floorplan)

pdn: $(STAGE_DIR)/3_pdn.odb

$(STAGE_DIR)/3_pdn.odb: $(STAGE_DIR)/2_floorplan.odb $(FLOW_DIR)/pdn.tcl
	$(call stage,pdn)

# ------------------------------------------------------------------------------
# Scan flop replacement
# ------------------------------------------------------------------------------

scan: $(STAGE_DIR)/4_scan.odb

$(STAGE_DIR)/4_scan.odb: $(STAGE_DIR)/3_pdn.odb $(FLOW_DIR)/scan.tcl
	$(call stage,scan)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

place: $(STAGE_DIR)/5_global.odb

$(STAGE_DIR)/5_global.odb: $(STAGE_DIR)/4_scan.odb $(FLOW_DIR)/place.tcl
	$(call stage,place)

# ------------------------------------------------------------------------------
# Scan stitching and detailed placement
# ------------------------------------------------------------------------------

include $(FLOW_DIR)/scan.mk

detail: $(STAGE_DIR)/6_placed.odb

$(STAGE_DIR)/6_placed.odb: $(STAGE_DIR)/5_spare.odb $(FLOW_DIR)/detail.tcl $(FLOW_DIR)/timing_report.tcl
	$(call stage,detail)

images: $(STAGE_DIR)/6_placed.odb $(FLOW_DIR)/images.py $(FLOW_DIR)/unit_boxes.tcl
	STAGE_DIR=$(STAGE_DIR) openroad -exit -no_init -no_splash $(FLOW_DIR)/unit_boxes.tcl
	STAGE_DIR=$(STAGE_DIR) klayout -zz -r $(FLOW_DIR)/images.py

layout-image: $(STAGE_DIR)/final.gds $(FLOW_DIR)/gds_image.py
	STAGE_DIR=$(STAGE_DIR) klayout -zz -r $(FLOW_DIR)/gds_image.py

# The static drop map of both rails, from the whole sign-off run's IR check
IR_SIGNOFF_OUT ?= $(PFE_ROOT)/build/signoff/pfe

ir-map:
	python3 $(FLOW_DIR)/ir_map.py $(IR_SIGNOFF_OUT) $(IR_SIGNOFF_OUT)/ir_map.png

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

flow-ci: stitch check-floorplan flow-damage spare-constraints-damage

# The check must pass on the design, with only the misses that the pending
# list names, and fail on the damaged copy with its own verdict rather than a
# crash. It must also fail on the design against an
# outline one street step narrower than the frozen one.
check-floorplan: $(PLACED_ODB)
	FLOORPLAN_ODB=$(STAGE_DIR)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) PENDING_FILE=$(PFE_ROOT)/signoff/pending \
	  $(ORFS) run RUN_SCRIPT=$(PFE_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan
	GOOD_ODB=$(PLACED_ODB) BAD_ODB=$(STAGE_DIR)/damaged.odb \
	  openroad -exit -no_init -no_splash $(PFE_ROOT)/tests/cases/floorplan_damage.tcl
	! FLOORPLAN_ODB=$(STAGE_DIR)/2_floorplan.odb PLACED_ODB=$(STAGE_DIR)/damaged.odb \
	  $(ORFS) run RUN_SCRIPT=$(PFE_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_damaged
	grep -q "^check_floorplan: FAIL" $(FLOW_BUILD)/orfs/logs/asap7/pfe/base/check_floorplan_damaged.log
	! FLOORPLAN_ODB=$(STAGE_DIR)/2_floorplan.odb PLACED_ODB=$(PLACED_ODB) \
	  $(ORFS) run RUN_SCRIPT=$(PFE_ROOT)/scripts/check_floorplan.py RUN_LOG_NAME_STEM=check_floorplan_outline \
	  CORE_WIDTH=243.136
	grep -q "is not the frozen 243.136" $(FLOW_BUILD)/orfs/logs/asap7/pfe/base/check_floorplan_outline.log

# The stages' own checks must stop on a damaged placed database and SDC
flow-damage: $(PLACED_ODB)
	PFE_ROOT=$(PFE_ROOT) PLACED_ODB=$(PLACED_ODB) \
	  $(ORFS) run RUN_SCRIPT=$(PFE_ROOT)/tests/cases/flow_damage.tcl RUN_LOG_NAME_STEM=flow_damage
	grep -q "^flow_damage: PASS" $(FLOW_BUILD)/orfs/logs/asap7/pfe/base/flow_damage.log

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

include $(FLOW_DIR)/backend.mk
