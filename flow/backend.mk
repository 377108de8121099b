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

$(STAGE_DIR)/10_eco.odb: $(STAGE_DIR)/9_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/hold_buffers.tcl $(FLOW_DIR)/useful_skew.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/port_skew.tcl $(FLOW_DIR)/timing_report.tcl \
    $(FLOW_DIR)/standalone_sdc.tcl $(FLOW_DIR)/icg_liberty.py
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

VIEW_MODES    := func shift

# The SDC of each mode and corner stands alone (flow/standalone_sdc.tcl)
STANDALONE_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/pfe_$(mode)_$(corner).sdc))

VIEW_FILES := $(VIEWS_DIR)/pfe.gds $(VIEWS_DIR)/pfe.v $(VIEWS_DIR)/pfe.lef $(STANDALONE_SDC) \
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

# A standalone SDC for each mode and corner, written at the end of a session
# that reads the final database, the corner's SPEF and the project's SDC as
# sign-off does. The port budgets' reference pin differs between SS and FF,
# so each corner has its own file. The session also lists the corner's
# Liberty files for the SDC check's timer sessions: the kit's, with the
# sequential files from run-time copies in which a clock gate passes the
# clock with its SE pin held at 1, as in shift mode (flow/icg_liberty.py).
SDC_CHECK_DIR := $(STAGE_DIR)/sdc_check

define standalone_sdc_rule
$(VIEWS_DIR)/pfe_$(1)_$(2).sdc: $(STAGE_DIR)/final.odb $(VIEWS_DIR)/pfe_$(2).spef $(FLOW_DIR)/standalone_sdc.tcl $(FLOW_DIR)/icg_liberty.py \
    $(FLOW_DIR)/load.tcl $(PFE_ROOT)/constraints/pfe_$(1).sdc
	mkdir -p $(SDC_CHECK_DIR)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/standalone_sdc.tcl RUN_LOG_NAME_STEM=standalone_sdc_$(1)_$(2) \
	  CORNERS=$(2) SDC_MODE=$(1) SDC_SOURCE=$(PFE_ROOT)/constraints/pfe_$(1).sdc SDC_DB=$(STAGE_DIR)/final.odb \
	  SDC_SPEF=$(VIEWS_DIR)/pfe_$(2).spef SDC_TREE=1 SDC_OUT=$$@ SDC_LIBS_OUT=$(SDC_CHECK_DIR)/libs_$(1)_$(2).txt
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc_rule,$(mode),$(corner)))))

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

# ------------------------------------------------------------------------------
# Standalone SDC against the project's
# ------------------------------------------------------------------------------

# For each mode and corner, on the views' netlist and the corner's SPEF:
# openroad with the project's SDC as sign-off reads it, and a plain OpenSTA
# session with the standalone SDC. scripts/check_sdc.py compares setup and
# hold WNS and TNS and each port group's worst slack within 0.1 ps; the
# table goes to sdc_check/check_sdc.rst. The sessions run four at a time,
# each timer on two threads, beside the sign-off run.
.PHONY: check-sdc check-sdc-bad check-sdc-ci check-sdc-sessions

SDC_PAIRS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
SDC_TSVS  := $(foreach pair,$(SDC_PAIRS),$(SDC_CHECK_DIR)/project_$(pair).tsv $(SDC_CHECK_DIR)/standalone_$(pair).tsv)
CHECK_SDC  = python3 $(PFE_ROOT)/scripts/check_sdc.py

# $(1) mode, $(2) corner, $(3) folder, $(4) netlist, $(5) SPEF, $(6) standalone
# SDC, $(7) clock tree built, $(8) Liberty list
define sdc_session_rules
$(3)/project_$(1)_$(2).tsv: $(6) $(4) $(5) $(PFE_ROOT)/constraints/pfe_$(1).sdc $(FLOW_DIR)/check_sdc.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/check_sdc.tcl RUN_LOG_NAME_STEM=check_sdc_project_$(1)_$(2)_$(notdir $(3)) \
	  NUM_CORES=2 CORNERS=$(2) CHECK_ROLE=project CHECK_SDC=$(PFE_ROOT)/constraints/pfe_$(1).sdc CHECK_NETLIST=$(4) \
	  CHECK_SPEF=$(5) CHECK_LIBS_FILE=$(8) CHECK_TREE=$(7) CHECK_OUT=$$@ > $(3)/project_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(3)/project_$(1)_$(2).log; false; }

$(3)/standalone_$(1)_$(2).tsv: $(6) $(4) $(5) $(FLOW_DIR)/check_sdc.tcl
	CHECK_ROLE=standalone CHECK_SDC=$(6) CHECK_NETLIST=$(4) CHECK_SPEF=$(5) CHECK_LIBS_FILE=$(8) \
	  CHECK_TREE=$(7) CHECK_OUT=$$@ sta -no_init -no_splash -exit $(FLOW_DIR)/check_sdc.tcl \
	  > $(3)/standalone_$(1)_$(2).log 2>&1 || { tail -20 $(3)/standalone_$(1)_$(2).log; false; }
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call sdc_session_rules,$(mode),$(corner),$(SDC_CHECK_DIR),$(VIEWS_DIR)/pfe.v,$(VIEWS_DIR)/pfe_$(corner).spef,$(VIEWS_DIR)/pfe_$(mode)_$(corner).sdc,1,$(SDC_CHECK_DIR)/libs_$(mode)_$(corner).txt))))

sdc_pair = $(1)=$(2)/project_$(1).tsv,$(2)/project_$(1).log,$(2)/standalone_$(1).tsv,$(2)/standalone_$(1).log

check-sdc-sessions: $(SDC_TSVS)

# The sessions' exit status is not used here: the comparison rejects a
# missing figures file or log with its own verdict
check-sdc: $(STANDALONE_SDC)
	-$(MAKE) --no-print-directory -j 4 check-sdc-sessions
	$(CHECK_SDC) $(foreach pair,$(SDC_PAIRS),--pair $(call sdc_pair,$(pair),$(SDC_CHECK_DIR))) \
	  $(addprefix --sdc ,$(STANDALONE_SDC)) --report $(SDC_CHECK_DIR)/check_sdc.rst

# The standalone SDC of func at SS with the north group's input delays moved
# by 20 ps (tests/cases/sdc_damage.py) must fail with the check's own
# verdict, naming the north inputs' setup and hold. $(1) is the folder of the
# good sessions, $(2) the netlist, $(3) the SPEF, $(4) the clock tree flag.
define sdc_bad_rules
$(1)/bad/standalone_func_slow.tsv: $(1)/bad/pfe_func_slow.sdc $(FLOW_DIR)/check_sdc.tcl
	CHECK_ROLE=standalone CHECK_SDC=$$< CHECK_NETLIST=$(2) CHECK_SPEF=$(3) \
	  CHECK_LIBS_FILE=$(1)/libs_func_slow.txt CHECK_TREE=$(4) CHECK_OUT=$$@ \
	  sta -no_init -no_splash -exit $(FLOW_DIR)/check_sdc.tcl > $(1)/bad/standalone_func_slow.log 2>&1
endef
$(eval $(call sdc_bad_rules,$(SDC_CHECK_DIR),$(VIEWS_DIR)/pfe.v,$(VIEWS_DIR)/pfe_slow.spef,1))

sdc_bad_pair = func_slow=$(1)/project_func_slow.tsv,$(1)/project_func_slow.log,$(1)/bad/standalone_func_slow.tsv,$(1)/bad/standalone_func_slow.log

# $(1) is the folder of the good sessions
define sdc_bad_recipe
	mkdir -p $(1)/bad
	python3 $(PFE_ROOT)/tests/cases/sdc_damage.py $(1)/pfe_func_slow.sdc $(1)/bad/pfe_func_slow.sdc
	-$(MAKE) --no-print-directory $(1)/bad/standalone_func_slow.tsv
	! $(CHECK_SDC) --pair $(call sdc_bad_pair,$(1)) --sdc $(1)/bad/pfe_func_slow.sdc \
	  --report $(1)/bad/check_sdc.rst > $(1)/bad/check_sdc.log
	cat $(1)/bad/check_sdc.log
	grep -q "^check_sdc: FAIL" $(1)/bad/check_sdc.log
	grep -q "^check_sdc: miss: func_slow north_in_setup: " $(1)/bad/check_sdc.log
	grep -q "^check_sdc: miss: func_slow north_in_hold: " $(1)/bad/check_sdc.log
endef

# The damage reads a copy of the views' file in the check's folder
check-sdc-bad: $(SDC_CHECK_DIR)/project_func_slow.tsv $(VIEWS_DIR)/pfe_func_slow.sdc
	cp $(VIEWS_DIR)/pfe_func_slow.sdc $(SDC_CHECK_DIR)/pfe_func_slow.sdc
	$(call sdc_bad_recipe,$(SDC_CHECK_DIR))

# CI: the same check and bad input on the placed database, func at SS, with
# parasitics estimated from placement and an ideal clock (no reference pin
# before the tree). The writer session also writes the netlist and SPEF.
SDC_CI_DIR := $(STAGE_DIR)/sdc_check_ci

$(SDC_CI_DIR)/pfe_func_slow.sdc $(SDC_CI_DIR)/placed.v $(SDC_CI_DIR)/placed_slow.spef $(SDC_CI_DIR)/libs_func_slow.txt &: \
    $(PLACED_ODB) $(FLOW_DIR)/standalone_sdc.tcl $(FLOW_DIR)/icg_liberty.py $(FLOW_DIR)/load.tcl $(PFE_ROOT)/constraints/pfe_func.sdc
	mkdir -p $(SDC_CI_DIR)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/standalone_sdc.tcl RUN_LOG_NAME_STEM=standalone_sdc_ci \
	  CORNERS=slow SDC_MODE=func SDC_SOURCE=$(PFE_ROOT)/constraints/pfe_func.sdc SDC_DB=$(PLACED_ODB) \
	  SDC_SPEF=estimate SDC_SPEF_OUT=$(SDC_CI_DIR)/placed_slow.spef SDC_NETLIST_OUT=$(SDC_CI_DIR)/placed.v \
	  SDC_TREE=0 SDC_OUT=$(SDC_CI_DIR)/pfe_func_slow.sdc SDC_LIBS_OUT=$(SDC_CI_DIR)/libs_func_slow.txt

$(eval $(call sdc_session_rules,func,slow,$(SDC_CI_DIR),$(SDC_CI_DIR)/placed.v,$(SDC_CI_DIR)/placed_slow.spef,$(SDC_CI_DIR)/pfe_func_slow.sdc,0,$(SDC_CI_DIR)/libs_func_slow.txt))
$(eval $(call sdc_bad_rules,$(SDC_CI_DIR),$(SDC_CI_DIR)/placed.v,$(SDC_CI_DIR)/placed_slow.spef,0))

check-sdc-ci: $(SDC_CI_DIR)/pfe_func_slow.sdc
	-$(MAKE) --no-print-directory -j 2 $(SDC_CI_DIR)/project_func_slow.tsv $(SDC_CI_DIR)/standalone_func_slow.tsv
	$(CHECK_SDC) --pair $(call sdc_pair,func_slow,$(SDC_CI_DIR)) --sdc $(SDC_CI_DIR)/pfe_func_slow.sdc \
	  --report $(SDC_CI_DIR)/check_sdc.rst
	$(call sdc_bad_recipe,$(SDC_CI_DIR))
