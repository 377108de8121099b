# ==============================================================================
# spare.mk                Release 1.2 spare stage on release 1.1's database
# ==============================================================================

# The spare stage reads the repaired routed database of release 1.1
# (10_eco.odb, before filler) and writes its own folder. The filler, final
# and view stages then run unchanged on that folder, with STAGE_DIR set to
# it: final.tcl reads the folder's 10_eco.odb, a copy of the spare stage's
# 11_spare.odb made once the stage's timing has passed. The folder also
# links release 1.1's stage databases, so that release 1.1's rules find
# every stage up to 10_eco.odb made, and the spare stage's own rules are
# left out when the folder is the stage folder.
SPARE_DIR    := $(FLOW_BUILD)/spare
SPARE_BASE   := $(FLOW_BUILD)/stages/10_eco.odb
SPARE_LIMIT  := 0.1
SPARE_CORNERS := slow fast
SPARE_LINKED  := 2_floorplan 3_pdn 4_scan 5_global 5_stitched 6_placed 7_cts 8_grt 9_route

# Release 1.1's repaired routed database as run 014 built and signed it off.
# The flow rebuilds it bit for bit at its fixed thread count, and the stage
# stops on any other start.
RELEASE_1_1_SHA256 := 5187090a6a5448175c671b71528b31f0175a1f598f9e6528814e58473481246a

ORFS_VALUE = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')
OR_PYTHON_RUN = openroad -python -no_splash -exit

.PHONY: spare spare-image

ifneq ($(STAGE_DIR),$(SPARE_DIR))

# Files that pattern rules make are kept, not removed as intermediate
.SECONDARY: $(foreach corner,$(SPARE_CORNERS),$(SPARE_DIR)/base_func_$(corner).sdc \
              $(SPARE_DIR)/base_timing_$(corner).txt $(SPARE_DIR)/spare_timing_$(corner).txt)

spare: $(SPARE_DIR)/10_eco.odb

# ------------------------------------------------------------------------------
# Release 1.1 timing before the stage
# ------------------------------------------------------------------------------

$(SPARE_DIR)/base.spef: $(SPARE_BASE) $(SPARE_DIR)/base.sha256 $(FLOW_DIR)/spare_extract.tcl
	mkdir -p $(SPARE_DIR)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/spare_extract.tcl RUN_LOG_NAME_STEM=spare_extract_base \
	  SPARE_EXTRACT_DB=$(SPARE_BASE) SPARE_EXTRACT_SPEF=$@

# The port budgets' reference pin is resolved on release 1.1's tree at each
# corner, and the same file times the database after the stage
$(SPARE_DIR)/base_func_%.sdc: $(SPARE_BASE) $(SPARE_DIR)/base.spef $(FLOW_DIR)/standalone_sdc.tcl $(FLOW_DIR)/icg_liberty.py \
    $(FLOW_DIR)/load.tcl $(PFE_ROOT)/constraints/pfe_func.sdc
	STAGE_DIR=$(SPARE_DIR) $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/standalone_sdc.tcl RUN_LOG_NAME_STEM=spare_sdc_$* \
	  CORNERS=$* SDC_MODE=func SDC_SOURCE=$(PFE_ROOT)/constraints/pfe_func.sdc SDC_DB=$(SPARE_BASE) \
	  SDC_SPEF=$(SPARE_DIR)/base.spef SDC_TREE=1 SDC_OUT=$@ SDC_LIBS_OUT=$(SPARE_DIR)/base_libs_$*.txt

# $(1) label, $(2) database, $(3) SPEF
define spare_timing_rule
$(SPARE_DIR)/$(1)_timing_%.txt: $(2) $(3) $(SPARE_DIR)/base_func_%.sdc $(FLOW_DIR)/spare_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/spare_timing.tcl RUN_LOG_NAME_STEM=spare_timing_$(1)_$$* CORNERS=$$* \
	  SPARE_TIMING_DB=$(2) SPARE_TIMING_SPEF=$(3) SPARE_TIMING_SDC=$(SPARE_DIR)/base_func_$$*.sdc \
	  SPARE_TIMING_LIBS=$(SPARE_DIR)/base_libs_$$*.txt SPARE_TIMING_OUT=$$@ \
	  SPARE_TIMING_CRITICAL=$(SPARE_DIR)/$(1)_critical_$$*.txt
endef
$(eval $(call spare_timing_rule,base,$(SPARE_BASE),$(SPARE_DIR)/base.spef))
$(eval $(call spare_timing_rule,spare,$(SPARE_DIR)/11_spare.odb,$(SPARE_DIR)/spare.spef))

# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

$(SPARE_DIR)/base.sha256: $(SPARE_BASE)
	mkdir -p $(SPARE_DIR)
	sha256sum $< > $@
	cat $@
	test "$$(cut -d' ' -f1 $@)" = "$(RELEASE_1_1_SHA256)" || { echo "spare: the start database is not run 014's"; rm $@; false; }

$(SPARE_DIR)/base.def: $(SPARE_BASE) $(SPARE_DIR)/base.sha256 $(FLOW_DIR)/write_def.tcl
	DEF_DB=$< DEF_OUT=$@ openroad -exit -no_init -no_splash $(FLOW_DIR)/write_def.tcl

SPARE_MAP_FILES := $(addprefix $(SPARE_DIR)/,spare_map.csv spare_islands.csv spare_clock_leaves.csv tie_nets.txt)

# The router's rule check of release 1.1's database, in the four tiles that
# each attempt's spliced database is checked in: the attempts count only
# the violations that it does not list (flow/spare_drc.py)
$(SPARE_DIR)/base_drc.txt: $(SPARE_BASE) $(SPARE_DIR)/base.sha256 $(SPARE_DIR)/base.def $(FLOW_DIR)/spare_drc.py $(FLOW_DIR)/spare_drc.tcl
	python3 $(FLOW_DIR)/spare_drc.py --odb $(SPARE_BASE) --def $(SPARE_DIR)/base.def --out $@.tmp \
	  --work $(SPARE_DIR)/drc --orfs '$(ORFS) run' --script $(FLOW_DIR)/spare_drc.tcl --label base
	mv $@.tmp $@

# Islands, then the tie nets routed in a scratch session with every other
# net held and checked on the spliced database, with up to six attempts
# (flow/spare_attempts.py)
$(SPARE_DIR)/spare_placed.odb $(SPARE_DIR)/scratch.odb $(SPARE_DIR)/route_blockages.txt $(SPARE_MAP_FILES) &: $(SPARE_BASE) $(SPARE_DIR)/base.def \
    $(foreach corner,$(SPARE_CORNERS),$(SPARE_DIR)/base_timing_$(corner).txt) $(FLOW_DIR)/spare_attempts.py \
    $(FLOW_DIR)/spare_cells.py $(FLOW_DIR)/def_wiring.py $(FLOW_DIR)/write_def.tcl $(FLOW_DIR)/spare_route.tcl \
    $(SPARE_DIR)/base_drc.txt $(FLOW_DIR)/spare_drc.py $(FLOW_DIR)/spare_drc.tcl $(FLOW_DIR)/spare_splice.py
	SPARE_BASE_ODB=$(SPARE_BASE) SPARE_BASE_DEF=$(SPARE_DIR)/base.def SPARE_DIR=$(SPARE_DIR) \
	  SPARE_BASE_DRC=$(SPARE_DIR)/base_drc.txt \
	  SPARE_CRITICAL="$(foreach corner,$(SPARE_CORNERS),$(SPARE_DIR)/base_critical_$(corner).txt)" \
	  SPARE_ODB=$(SPARE_DIR)/spare_placed.odb SPARE_ROUTE_ODB=$(SPARE_DIR)/scratch.odb \
	  TECH_LEF=$(call ORFS_VALUE,TECH_LEF) SPARE_FLOW_DIR=$(FLOW_DIR) SPARE_ORFS='$(ORFS) run' \
	  python3 $(FLOW_DIR)/spare_attempts.py

$(SPARE_DIR)/11_spare.odb: $(SPARE_DIR)/spare_placed.odb $(SPARE_DIR)/scratch.odb $(FLOW_DIR)/spare_splice.py
	SPARE_ODB=$(SPARE_DIR)/spare_placed.odb SPARE_ROUTE_ODB=$(SPARE_DIR)/scratch.odb \
	  SPARE_ROUTE_NETS=$(SPARE_DIR)/tie_nets.txt SPARE_OUT_ODB=$@ \
	  $(OR_PYTHON_RUN) $(FLOW_DIR)/spare_splice.py

# ------------------------------------------------------------------------------
# Timing after the stage
# ------------------------------------------------------------------------------

$(SPARE_DIR)/spare.spef: $(SPARE_DIR)/11_spare.odb $(FLOW_DIR)/spare_extract.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/spare_extract.tcl RUN_LOG_NAME_STEM=spare_extract_spare \
	  SPARE_EXTRACT_DB=$< SPARE_EXTRACT_SPEF=$@

# The stage stops when a worst slack at SS or FF moved by more than 0.1 ps.
# Only then does final.tcl's input appear in the folder.
$(SPARE_DIR)/10_eco.odb: $(foreach label,base spare,$(foreach corner,$(SPARE_CORNERS),$(SPARE_DIR)/$(label)_timing_$(corner).txt)) \
    $(FLOW_DIR)/spare_report.py
	python3 $(FLOW_DIR)/spare_report.py --limit $(SPARE_LIMIT) --report $(SPARE_DIR)/spare_timing.txt \
	  --before $(foreach corner,$(SPARE_CORNERS),$(SPARE_DIR)/base_timing_$(corner).txt) \
	  --after $(foreach corner,$(SPARE_CORNERS),$(SPARE_DIR)/spare_timing_$(corner).txt)
	rm -f $(addprefix $(SPARE_DIR)/,final.odb final.def final.v final.gds) && rm -rf $(SPARE_DIR)/views
	for stage in $(SPARE_LINKED); do ln -sfn ../stages/$$stage.odb $(SPARE_DIR)/$$stage.odb; done
	cp $(SPARE_DIR)/11_spare.odb $@

# The routed layout of release 1.2 with the islands framed, from its GDS
spare-image: $(SPARE_DIR)/final.gds $(FLOW_DIR)/spare_image.py
	STAGE_DIR=$(SPARE_DIR) klayout -zz -r $(FLOW_DIR)/spare_image.py

endif
