# ==============================================================================
# backend.mk              Clock tree, routing, final database and GDS
# ==============================================================================

.PHONY: cts groute droute route eco final gds views

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

cts: $(STAGE_DIR)/7_cts.odb

$(STAGE_DIR)/7_cts.odb: $(STAGE_DIR)/6_placed.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/port_skew.tcl $(FLOW_DIR)/timing_report.tcl
	$(call stage,cts)

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

groute: $(STAGE_DIR)/8_grt.odb

$(STAGE_DIR)/8_grt.odb: $(STAGE_DIR)/7_cts.odb $(FLOW_DIR)/groute.tcl $(FLOW_DIR)/port_skew.tcl
	$(call stage,groute)

droute: $(STAGE_DIR)/9_route.odb

$(STAGE_DIR)/9_route.odb: $(STAGE_DIR)/8_grt.odb $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/port_skew.tcl
	$(call stage,droute)

route: droute

# ------------------------------------------------------------------------------
# Repair on the routed database
# ------------------------------------------------------------------------------

eco: $(STAGE_DIR)/10_eco.odb

$(STAGE_DIR)/10_eco.odb: $(STAGE_DIR)/9_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/port_skew.tcl $(FLOW_DIR)/timing_report.tcl
	$(call stage,eco)

# ------------------------------------------------------------------------------
# Final database and GDS
# ------------------------------------------------------------------------------

final: $(STAGE_DIR)/final.odb

$(STAGE_DIR)/final.odb $(STAGE_DIR)/final.def $(STAGE_DIR)/final.v &: $(STAGE_DIR)/10_eco.odb $(FLOW_DIR)/final.tcl
	$(call stage,final)

gds: $(STAGE_DIR)/final.gds

# The technology file names its LEFs relative to the DEF's folder, so it is
# generated for STAGE_DIR. Streamed against another folder, the GDS would lose
# its vias with only a warning.
GDS_TECH_DIR := $(STAGE_DIR)/klayout

$(STAGE_DIR)/final.gds: $(STAGE_DIR)/final.def
	$(ORFS) do-klayout_tech do-klayout OBJECTS_DIR=$(GDS_TECH_DIR) RESULTS_DIR=$(STAGE_DIR)
	gds_files="$$($(ORFS) print-GDS_FILES | sed -n 's/^GDS_FILES: //p')"; \
	allow_empty="$$($(ORFS) print-GDS_ALLOW_EMPTY | sed -n 's/^GDS_ALLOW_EMPTY: //p')"; \
	test -n "$$gds_files" && \
	GDS_ALLOW_EMPTY="$$allow_empty" klayout -zz \
	  -rd design_name=pfe \
	  -rd in_def=$< \
	  -rd in_files="$$gds_files" \
	  -rd seal_file= \
	  -rd layer_map= \
	  -rd tech_file=$(GDS_TECH_DIR)/klayout.lyt \
	  -rd out_file=$(STAGE_DIR)/final_partial.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(STAGE_DIR)/gds.log 2>&1 \
	  || { cat $(STAGE_DIR)/gds.log; false; }
	! grep "Cannot determine routing layers" $(STAGE_DIR)/gds.log
	mv $(STAGE_DIR)/final_partial.gds $@

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Timing models and SPEF at the slow (SS 0.63 V 100 C) and fast (FF 0.77 V
# 0 C) corners, where the chip is timed: setup and hold at SS, hold at FF.
# No typical model is written, because no timing check of the chip runs at
# TT, and the block's power at the chip comes from its own power run rather
# than from a Liberty view.
VIEWS_DIR     := $(STAGE_DIR)/views
VIEW_CORNERS  := slow fast

VIEW_FILES := $(VIEWS_DIR)/pfe.gds $(VIEWS_DIR)/pfe.v $(VIEWS_DIR)/pfe.lef \
              $(VIEWS_DIR)/pfe_func.sdc $(VIEWS_DIR)/pfe_shift.sdc \
              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pfe_$(corner).lib $(VIEWS_DIR)/pfe_$(corner)_early.lib $(VIEWS_DIR)/pfe_$(corner).spef)

views: $(VIEW_FILES)

# One openroad session a corner, which extracts, writes the SPEF and reads
# it back for write_timing_model and the block's figures. The late model
# (pfe_<corner>.lib) and the early one (pfe_<corner>_early.lib, read with
# read_liberty -min) are then written from both.
$(VIEWS_DIR)/pfe_%.lib $(VIEWS_DIR)/pfe_%_early.lib $(VIEWS_DIR)/pfe_%.spef: $(STAGE_DIR)/final.odb $(FLOW_DIR)/views.tcl $(FLOW_DIR)/timing_model.py $(FLOW_DIR)/load.tcl $(PFE_ROOT)/constraints/pfe_func.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/views.tcl RUN_LOG_NAME_STEM=views_$* CORNERS=$*
	python3 $(FLOW_DIR)/timing_model.py --model $(STAGE_DIR)/model_$*.lib --figures $(STAGE_DIR)/model_$*.tsv \
	  --library pfe_$* --late $(VIEWS_DIR)/pfe_$*.lib --early $(VIEWS_DIR)/pfe_$*_early.lib

$(VIEWS_DIR)/pfe.lef: $(STAGE_DIR)/final.odb $(FLOW_DIR)/abstract.tcl
	$(call stage,abstract)

$(VIEWS_DIR)/pfe.gds: $(STAGE_DIR)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/pfe.v: $(STAGE_DIR)/final.v
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Both modes' SDC, as sign-off reads them
$(VIEWS_DIR)/pfe_%.sdc: $(PFE_ROOT)/constraints/pfe_%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# Clock arrival at the registers, SRAMs and clock gates of the final database,
# with the corner's SPEF, one session a corner (integration notes, section 4)
CLOCK_INSERTION := $(foreach corner,$(VIEW_CORNERS),$(STAGE_DIR)/clock_insertion_$(corner).tsv)

.PHONY: clock-insertion

clock-insertion: $(CLOCK_INSERTION)

$(STAGE_DIR)/clock_insertion_%.tsv: $(STAGE_DIR)/final.odb $(VIEWS_DIR)/pfe_%.spef $(FLOW_DIR)/clock_insertion.tcl $(FLOW_DIR)/load.tcl $(PFE_ROOT)/constraints/pfe_func.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_insertion.tcl RUN_LOG_NAME_STEM=clock_insertion_$* CORNERS=$*

# ------------------------------------------------------------------------------
# Views against the block
# ------------------------------------------------------------------------------

COMPARE_DIR    := $(STAGE_DIR)/views_compare
COMPARE_LOGS   := $(FLOW_BUILD)/orfs/logs/asap7/pfe/base
COMPARE_TIMING := $(foreach corner,$(VIEW_CORNERS),$(COMPARE_DIR)/timing_flat_$(corner).tsv $(COMPARE_DIR)/timing_model_$(corner).tsv)

.PHONY: views-compare views-compare-bad

# Port timing of the flat block, with the corner's SPEF, one session a corner
$(COMPARE_DIR)/timing_flat_%.tsv: $(VIEWS_DIR)/pfe_%.spef $(FLOW_DIR)/compare_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/compare_timing.tcl RUN_LOG_NAME_STEM=compare_flat_$* CORNERS=$* VIEW=flat

# Port timing of the corner's model in a wrapper, under the same SDC
$(COMPARE_DIR)/timing_model_%.tsv: $(VIEWS_DIR)/pfe_%.lib $(VIEWS_DIR)/pfe_%_early.lib $(VIEWS_DIR)/pfe.lef $(FLOW_DIR)/compare_timing.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/compare_timing.tcl RUN_LOG_NAME_STEM=compare_model_$* CORNERS=$* VIEW=model

# The table goes to views_compare/compare_views.rst, and the target fails on
# any miss
views-compare: $(VIEW_FILES) $(COMPARE_TIMING) $(FLOW_DIR)/compare_views.tcl
	LEF_FILE=$(VIEWS_DIR)/pfe.lef COMPARE_DIR=$(COMPARE_DIR) COMPARE_REPORT=$(COMPARE_DIR)/compare_views.rst \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/compare_views.tcl RUN_LOG_NAME_STEM=compare_views

# A copy of the LEF with link1_record_valid moved into link 2's span must
# fail with the comparison's own verdict, naming that pin. SS figures
# without link1_record_valid's setup must stop the model writer, naming the
# same pin.
views-compare-bad: $(VIEW_FILES) $(COMPARE_TIMING) $(FLOW_DIR)/compare_views.tcl $(FLOW_DIR)/timing_model.py
	mkdir -p $(COMPARE_DIR)/bad
	tclsh $(PFE_ROOT)/tests/cases/figures_damage.tcl $(STAGE_DIR)/model_slow.tsv $(COMPARE_DIR)/bad/model_slow.tsv
	! python3 $(FLOW_DIR)/timing_model.py --model $(STAGE_DIR)/model_slow.lib --figures $(COMPARE_DIR)/bad/model_slow.tsv \
	  --library pfe_slow --late $(COMPARE_DIR)/bad/pfe_slow.lib --early $(COMPARE_DIR)/bad/pfe_slow_early.lib \
	  > $(COMPARE_DIR)/bad/timing_model.log
	grep -q "^timing_model: FAIL" $(COMPARE_DIR)/bad/timing_model.log
	grep -q "^timing_model: miss: link1_record_valid setup against clk: arc without a block figure" $(COMPARE_DIR)/bad/timing_model.log
	test ! -e $(COMPARE_DIR)/bad/pfe_slow.lib
	tclsh $(PFE_ROOT)/tests/cases/lef_damage.tcl $(VIEWS_DIR)/pfe.lef $(COMPARE_DIR)/bad/pfe.lef
	! cmp -s $(VIEWS_DIR)/pfe.lef $(COMPARE_DIR)/bad/pfe.lef
	! LEF_FILE=$(COMPARE_DIR)/bad/pfe.lef COMPARE_DIR=$(COMPARE_DIR) COMPARE_REPORT=$(COMPARE_DIR)/bad/compare_views.rst \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/compare_views.tcl RUN_LOG_NAME_STEM=compare_views_bad
	grep -q "^compare_views: FAIL" $(COMPARE_LOGS)/compare_views_bad.log
	grep -q "^compare_views: miss: pin link1_record_valid " $(COMPARE_LOGS)/compare_views_bad.log
	grep -q "^compare_views: miss: link2 overlaps or precedes link1" $(COMPARE_LOGS)/compare_views_bad.log
