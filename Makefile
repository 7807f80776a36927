# ============================================================================
# Makefile
# Block build from RTL through placement, by stage
# ============================================================================

TOP       := runnel_mbist
BUILD     := build/flow
FLOW_HOME ?= /opt/orfs/flow

# The flow and the own checks read the platform from the environment.
export FLOW_HOME
SDC       := constraints/func_1300.sdc
SDC_FILES := $(SDC) constraints/func_common.sdc

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(RTL)),)
RTL := $(sort $(wildcard rtl/*.sv))
endif

SYNTH_DIR := $(BUILD)/synth
RESULTS   := $(BUILD)/results/asap7/$(TOP)/base
REPORTS   := $(BUILD)/reports/asap7/$(TOP)/base
LOGS      := $(BUILD)/logs/asap7/$(TOP)/base
INPUTS    := $(BUILD)/inputs

# A stage that fails leaves no output behind that a later call takes as
# up to date.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place cts route final gds check equivalence picture pin-order ci-flow ci clean-flow \
        targets signoff FORCE
all: place

include tools/tools.mk

# ----------------------------------------------------------------------------
# The stock flow
# ----------------------------------------------------------------------------

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(BUILD)) \
  FLOW_SDC=$(abspath $(SDC)) \
  FLOW_SYNCHRONIZERS=$(abspath $(SYNTH_DIR)/synchronizers.txt) \
  OPENROAD_EXE=$(PNR_EXE)

# Libraries, LEF and barred cells as the flow's configuration gives them,
# for synthesis and the checks.
FLOW_VARIABLES := SLOW_LIB_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS \
                  TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT
$(BUILD)/flow.mk: flow/config.mk
	@mkdir -p $(@D)
	$(ORFS) -s $(addprefix print-,$(FLOW_VARIABLES)) | sed -e 's/^\([A-Z_]*\): */FLOW_\1 := /' > $@.new
	mv $@.new $@
include $(BUILD)/flow.mk

# ----------------------------------------------------------------------------
# Content of each stage's inputs
# ----------------------------------------------------------------------------

# $(call content,NAME,FILES,SETTINGS) makes $(INPUTS)/NAME.sha256, which is
# rewritten only when the contents of the files or the settings change, so
# a stage is redone for a change of content and not of date.
define content
$(INPUTS)/$(1).sha256: $(2) FORCE
	$$(file >$(INPUTS)/$(1).settings,$(3))
	@sha256sum $(2) $(INPUTS)/$(1).settings > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of $(1) changed"; fi
endef
$(shell mkdir -p $(INPUTS))

SYNTH_INPUTS     := $(RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk
FLOORPLAN_INPUTS := $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/synchronizers.txt $(SDC_FILES) flow/config.mk \
                    flow/revision_keep.tcl flow/outline.tcl flow/scan_swap.tcl flow/pins.tcl \
                    flow/pin_order.csv flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl
PLACE_INPUTS     := $(RESULTS)/2_floorplan.odb flow/config.mk flow/write_lanes.tcl flow/scan_stitch.tcl \
                    flow/revision_place.tcl flow/spares.tcl flow/views.tcl
CHECK_INPUTS     := $(RESULTS)/3_place.odb $(SDC_FILES) flow/check_place.tcl
EQUIVALENCE_INPUTS   := $(RESULTS)/3_place.v $(RTL) tools/equivalence_job.tcl
CTS_INPUTS       := $(RESULTS)/3_place.odb $(SDC_FILES) flow/config.mk flow/cts.tcl flow/post_cts.tcl
ROUTE_INPUTS     := $(RESULTS)/4_cts.odb flow/config.mk
FINAL_INPUTS     := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk flow/final.tcl
GDS_INPUTS       := $(RESULTS)/6_final.def flow/config.mk

$(eval $(call content,synth,$(SYNTH_INPUTS),$(SYNTH_SETTINGS)))
$(eval $(call content,floorplan,$(FLOORPLAN_INPUTS),$(PNR_EXE)))
$(eval $(call content,place,$(PLACE_INPUTS),$(PNR_EXE)))
$(eval $(call content,check,$(CHECK_INPUTS),$(PNR_EXE)))
$(eval $(call content,equivalence,$(EQUIVALENCE_INPUTS),$(EQUIVALENCE_CLOCKS) $(EQUIVALENCE_BUDGET)))
$(eval $(call content,cts,$(CTS_INPUTS),$(PNR_EXE) $(PNR_LAYOUT_SETTINGS)))
$(eval $(call content,route,$(ROUTE_INPUTS),$(PNR_EXE) $(PNR_LAYOUT_SETTINGS)))
$(eval $(call content,final,$(FINAL_INPUTS),$(PNR_EXE) $(PNR_LAYOUT_SETTINGS)))
$(eval $(call content,gds,$(GDS_INPUTS),$(PNR_EXE)))

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/synchronizers.txt &: $(INPUTS)/synth.sha256
	@mkdir -p $(SYNTH_DIR)
	$(call synthesize,$(SYNTH_DIR)/synth.log) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# ============================================================================
# Floorplan: outline, scan swap, pins, macros, keep-out, taps, power grid
# ============================================================================

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(INPUTS)/floorplan.sha256
	@mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/$(TOP).v $(RESULTS)/1_2_yosys.v
	echo "source $(abspath $(SDC))" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	@grep -h "^Revision cells:" $(LOGS)/1_synth.log
	@grep -h "^Outline:\|^Keep-out:\|^Macro \|^Pins:\|^Scan swap:" $(LOGS)/2_*.log

flow/pin_order.csv: flow/pin_order.tcl
	tclsh flow/pin_order.tcl $@

pin-order: flow/pin_order.csv

# ============================================================================
# Placement: global placement at the slow corner, scan stitching, repair
# ============================================================================

place: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb $(RESULTS)/3_place.def $(RESULTS)/3_place.v &: $(INPUTS)/place.sha256
	$(ORFS) do-place
	@grep -h "^Write lanes:\|^Scan chain\|^Scan enable:" $(LOGS)/3_3_place_gp.log
	@grep -h "^Revision cells:" $(LOGS)/3_4_place_resized.log
	@grep -h "^Spares:" $(LOGS)/3_5_place_dp.log
	@grep -h -A2 "report_tns\|report_wns" $(REPORTS)/3_global_place.rpt $(REPORTS)/3_detailed_place.rpt | grep "tns\|wns"

# ============================================================================
# Clock tree: macro clocks, constraints on the built tree, timing repair
# ============================================================================

# Stages after placement also take the layout tool's own options.
ORFS_LAYOUT = $(ORFS) $(PNR_LAYOUT_SETTINGS)

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc &: $(INPUTS)/cts.sha256
	$(ORFS_LAYOUT) do-cts
	@grep -h "^Macro clock\|^Spine\|^Scan outputs" $(LOGS)/4_1_cts.log
	@sed -n '/^repair_timing/,$$p' $(LOGS)/4_1_cts.log | grep "^worst slack\|^tns max\|^wns max"

# ============================================================================
# Routing: global route with repair, detailed route, fill cells, ECO
# ============================================================================

route: $(RESULTS)/5_3_fillcell.odb

$(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_1_grt.sdc &: $(INPUTS)/route.sha256
	$(ORFS_LAYOUT) do-5_1_grt do-5_2_route do-5_3_fillcell
	@grep -h "Overflow\|overflow\|Total wirelength" $(LOGS)/5_1_grt.log | tail -3
	@grep -h "Number of violations" $(LOGS)/5_2_route.log | tail -1

# Repair of setup, hold, the limits and the write windows on the routed
# database, which writes the database that the final stage reads. It runs
# in shift mode first and then in the functional mode, because the flow's
# repairs before it see only the functional constraints.
SHIFT_SDC  := constraints/shift.sdc
ECO_INPUTS := $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_1_grt.sdc $(SDC_FILES) $(SHIFT_SDC) flow/config.mk flow/eco.tcl
$(eval $(call content,eco,$(ECO_INPUTS),$(PNR_EXE) $(PNR_ECO_SETTINGS)))

# $(call eco_run,VARIANT,MODE,INPUT,OUTPUT,SETTINGS)
eco_run = $(ORFS) $(PNR_ECO_SETTINGS) FLOW_VARIANT=$(1) ECO_MODE=$(2) ECO_INPUT=$(3) ECO_OUTPUT=$(4) \
  ECO_SDC_FILE=$(abspath $(if $(filter shift,$(2)),$(SHIFT_SDC),$(SDC))) $(5) \
  run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco_$(2)

.PHONY: eco eco-test
eco: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc &: $(INPUTS)/eco.sha256
	$(call eco_run,base,shift,5_3_fillcell.odb,5_4_eco_shift.odb) > /dev/null \
	  || { grep -h "^ECO\|^Error" $(LOGS)/5_4_eco_shift.log; exit 1; }
	@grep -h "^ECO" $(LOGS)/5_4_eco_shift.log | grep -v "^ECO added\|^ECO resized\|^ECO removed"
	$(call eco_run,base,func,5_4_eco_shift.odb,5_route.odb) > /dev/null \
	  || { grep -h "^ECO\|^Error" $(LOGS)/5_4_eco_func.log; exit 1; }
	@grep -h "^ECO" $(LOGS)/5_4_eco_func.log | grep -v "^ECO added\|^ECO resized\|^ECO removed"
	@touch $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc

# The stage on copies of the routed database: with a hold margin that the
# layout misses it must add cells and pass, and with a window margin that
# sizing cannot reach it must fail.
ECO_TEST_HOLD_MARGIN   := 10
ECO_TEST_WINDOW_MARGIN := 10

eco-test:
	@test -f $(RESULTS)/5_3_fillcell.odb || { echo "eco test: no routed database $(RESULTS)/5_3_fillcell.odb"; exit 1; }
	@for variant in eco_hold eco_window; do \
	  mkdir -p $(BUILD)/results/asap7/$(TOP)/$$variant; \
	  cp $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_1_grt.sdc $(BUILD)/results/asap7/$(TOP)/$$variant; \
	done
	$(call eco_run,eco_hold,func,5_3_fillcell.odb,5_route.odb,ECO_HOLD_MARGIN=$(ECO_TEST_HOLD_MARGIN)) > /dev/null \
	  || { grep -h "^ECO\|^Error" $(BUILD)/logs/asap7/$(TOP)/eco_hold/5_4_eco_func.log; exit 1; }
	@grep -h "^ECO" $(BUILD)/logs/asap7/$(TOP)/eco_hold/5_4_eco_func.log | grep -v "^ECO added\|^ECO resized"
	@grep -q "^ECO added" $(BUILD)/logs/asap7/$(TOP)/eco_hold/5_4_eco_func.log || { echo "eco test: no cell added"; exit 1; }
	@if $(call eco_run,eco_window,func,5_3_fillcell.odb,5_route.odb,ECO_WINDOW_MARGIN=$(ECO_TEST_WINDOW_MARGIN) ECO_WINDOW_TARGET=$(ECO_TEST_WINDOW_MARGIN)) > /dev/null 2>&1; then \
	  echo "eco test: a window miss passed"; exit 1; fi
	@grep -h "ECO: misses left after repair:.* window" $(BUILD)/logs/asap7/$(TOP)/eco_window/5_4_eco_func.log
	@echo "eco test: pass"

# ============================================================================
# Final views: database, DEF, netlist, parasitics and GDS
# ============================================================================

final: $(RESULTS)/6_final.def

$(RESULTS)/6_final.odb $(RESULTS)/6_final.def $(RESULTS)/6_final.v &: $(INPUTS)/final.sha256
	$(ORFS_LAYOUT) do-finish
	@grep -h "^Spares:\|^Write lanes:\|^Revision cells:\|^Final " $(LOGS)/6_report.log

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(INPUTS)/gds.sha256
	$(ORFS_LAYOUT) do-gds

# ============================================================================
# Checks of the placed design
# ============================================================================

# Unconstrained endpoints, constraints that match nothing, macros and
# placement, and the supply of every cell.
check: $(BUILD)/checks/place.pass

$(BUILD)/checks/place.pass: $(INPUTS)/check.sha256
	@mkdir -p $(@D)
	@rm -f $@
	@echo "checks of $(RESULTS)/3_place.odb against $(SDC)"
	@ODB_FILE=$(abspath $(RESULTS)/3_place.odb) CHECK_SDC=$(abspath $(SDC)) \
	  FLOW_SLOW_LIBS='$(FLOW_SLOW_LIB_FILES)' \
	  $(PNR_EXE) -exit -no_init -threads 8 flow/check_place.tcl > $(BUILD)/checks/place.log 2>&1 \
	  || { grep -h "^Check\|^  \|Error" $(BUILD)/checks/place.log; exit 1; }
	@grep -h "^Check" $(BUILD)/checks/place.log
	@touch $@

# ============================================================================
# Equivalence of the placed netlist with the RTL
# ============================================================================

EQUIVALENCE_DIR := $(BUILD)/equivalence

equivalence: $(EQUIVALENCE_DIR)/pass

$(EQUIVALENCE_DIR)/pass: $(INPUTS)/equivalence.sha256 $(SYNTH_DIR)/$(TOP).v
	@rm -rf $(EQUIVALENCE_DIR) && mkdir -p $(EQUIVALENCE_DIR)/in
	$(call equivalence_reference,$(EQUIVALENCE_DIR)/in/ref.v) > $(EQUIVALENCE_DIR)/reference.log 2>&1
	$(call equivalence_job,$(EQUIVALENCE_DIR),$(RESULTS)/3_place.v)
	$(call equivalence_check,$(EQUIVALENCE_DIR),$(EQUIVALENCE_DIR)/equivalence.log) \
	  || { tail -5 $(abspath $(EQUIVALENCE_DIR))/equivalence.log; exit 1; }
	@tail -3 $(EQUIVALENCE_DIR)/equivalence.log
	@touch $@

# ============================================================================
# Layout picture
# ============================================================================

picture: doc/layout.png

# Logic cells, the read capture flops, the macros and the keep-out over
# lighter routing, large enough to tell them apart, with the spare kits and
# the revision cells framed.
PICTURE_DEF  ?= $(RESULTS)/6_final.def
PYTHON_EXE   ?= python3

doc/layout.png: $(PICTURE_DEF) flow/picture.py
	PICTURE_DEF=$(abspath $(PICTURE_DEF)) PICTURE_FILE=$(abspath $@) \
	  PICTURE_LEFS='$(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
	  $(PYTHON_EXE) flow/picture.py > $(BUILD)/picture.log 2>&1 || { tail -5 $(BUILD)/picture.log; exit 1; }
	@cat $(BUILD)/picture.log

# ============================================================================
# Floorplan and scan targets of the placed layout
# ============================================================================

targets: $(RESULTS)/3_place.def
	PLACED_DEF=$(abspath $<) openroad -exit -no_splash -threads 4 scripts/check_targets.tcl

# ============================================================================
# Sign-off: the layout to GDS, the project's own checks, the sign-off command
# ============================================================================

# The own checks measure what the sign-off command does not: floorplan and
# scan targets, feed points, threshold mix and utilization, clock and lane
# skew, scan shift through every chain, the four-state reset check and the
# hand-off views. Each runs even when one before it fails. The clock report
# and the views depend on the grade's constraints and run at both grades.
OWN_CHECKS     := targets feed-points-check layout-figures scan-shift reset-x
GRADE_CHECKS   := clock-report views

signoff: gds
	OWN_CHECKS='$(OWN_CHECKS)' GRADE_CHECKS='$(GRADE_CHECKS)' bash scripts/signoff.sh

# ============================================================================
# Formal verdicts of the surviving mutants
# ============================================================================

# Mutant 8 must prove equivalent and mutant 30 must give a trace. Mutant 21
# must give a trace, and prove equivalent once the log reads of the self-test
# are held in both copies. The self-test proves two pairs that do differ at
# an output and must see both differ.
MUTANT_PROOF_DIR := build/mutant_proof

.PHONY: mutant-proof mutant-proof-test
mutant-proof:
	scripts/mutant_proof.sh $(MUTANT_PROOF_DIR) | tee $(MUTANT_PROOF_DIR).log
	@grep -q "^mutant 8: equivalent" $(MUTANT_PROOF_DIR).log || { echo "mutant proof: mutant 8 not proved equivalent"; exit 1; }
	@grep -q "^mutant 30: differs" $(MUTANT_PROOF_DIR).log || { echo "mutant proof: no trace of mutant 30"; exit 1; }
	@grep -q "^mutant 21: differs" $(MUTANT_PROOF_DIR).log || { echo "mutant proof: no trace of mutant 21"; exit 1; }
	@grep -q "^mutant 21 with log reads held through the self-test: equivalent" $(MUTANT_PROOF_DIR).log || \
	  { echo "mutant proof: mutant 21 not proved equivalent with the log reads held"; exit 1; }

mutant-proof-test:
	@scripts/mutant_proof.sh $(MUTANT_PROOF_DIR)_test --self-test; status=$$?; \
	  if [ $$status -eq 1 ]; then echo "mutant proof test: pass, both planted pairs differ"; \
	  else echo "mutant proof test: FAIL, exit $$status on pairs that differ"; exit 1; fi

# ============================================================================
# Abstract and pin order against an earlier release
# ============================================================================

# REFERENCE_VIEWS is a folder of an earlier release's hand-off views, such
# as build/views of 'make views' at commit 09a29ef (release 1.0), and
# REFERENCE_BLOCK the stem of its files there. The views compared are those
# of CHECK_VARIANT at 1.3 GHz; ABSTRACT_IDENTICAL=1 also asks for equal
# bytes.
REFERENCE_BLOCK ?= runnel_mbist

.PHONY: abstract-compare
abstract-compare:
	@test -n "$(REFERENCE_VIEWS)" || { echo "abstract compare: give REFERENCE_VIEWS=FOLDER"; exit 1; }
	python3 scripts/compare_abstracts.py $(REFERENCE_VIEWS)/$(REFERENCE_BLOCK).lef $(CHECK_DIR)/views/runnel_mbist_1300.lef \
	  $(REFERENCE_VIEWS)/$(REFERENCE_BLOCK)_pin_order.csv $(CHECK_DIR)/views/runnel_mbist_1300_pin_order.csv
	@for kind in .lef _pin_order.csv; do \
	  if cmp -s $(REFERENCE_VIEWS)/$(REFERENCE_BLOCK)$$kind $(CHECK_DIR)/views/runnel_mbist_1300$$kind; then \
	    echo "abstract compare: $(CHECK_DIR)/views/runnel_mbist_1300$$kind equal byte for byte"; \
	  elif [ -n "$(ABSTRACT_IDENTICAL)" ]; then \
	    echo "abstract compare: $(CHECK_DIR)/views/runnel_mbist_1300$$kind differs in its bytes"; exit 1; \
	  else \
	    echo "abstract compare: $(CHECK_DIR)/views/runnel_mbist_1300$$kind differs in its bytes, pins and outline compared above"; \
	  fi; \
	done

# ============================================================================
# Continuous integration and cleaning
# ============================================================================

ci-flow: place check equivalence

clean-flow:
	rm -rf $(BUILD)

# Every step of continuous integration, with a closing count
ci:
	bash scripts/ci.sh

# ============================================================================
# Own checks of the routed layout
# ============================================================================

# The own checks read the routed layout of the flow variant CHECK_VARIANT,
# the release's own by default. The clock report and the hand-off
# views take the constraints of one speed grade, 1300 by default or
# CHECK_GRADE=1125, each into build folders of their own.
CHECK_GRADE     ?= 1300
CHECK_VARIANT   ?= base
CHECK_RESULTS   := $(BUILD)/results/asap7/$(TOP)/$(CHECK_VARIANT)
CHECK_DIR       := build$(patsubst %,/%,$(filter-out base,$(CHECK_VARIANT)))$(if $(filter 1125,$(CHECK_GRADE)),/grade_1125)
CHECK_SDC       := constraints/func_$(CHECK_GRADE).sdc
CHECK_SDC_FILES := $(CHECK_SDC) constraints/func_common.sdc
CHECK_RELEASE   := 3.1
CHECK_CHAIN_LOG := $(LOGS)/3_3_place_gp.log

# Design description of the 1.125 GHz grade for its sign-off: the committed
# one with that grade's clock periods.
GRADE_1125_DESIGN := build/grade_1125/design.json

.PHONY: design-1125
design-1125: $(GRADE_1125_DESIGN)

$(GRADE_1125_DESIGN): design.json scripts/design_grade.py
	@mkdir -p $(@D)
	python3 scripts/design_grade.py design.json 0.888 constraints/func_1125.sdc $@

include mk/gatesim.mk
include mk/power.mk
include mk/views.mk
include mk/clock_report.mk
include mk/revision.mk
