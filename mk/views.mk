# ============================================================================
# views.mk
# Hand-off views of the routed block, with their checks
# ============================================================================

VIEWS_DIR           ?= $(CHECK_DIR)/views
VIEWS_WORK           = $(VIEWS_DIR)/work
VIEWS_JOBS          ?= 4
VIEWS_CORNERS       := SS TT FF
VIEWS_MODES         := func shift
VIEWS_SKEW_CORNERS  := SS FF

# Constraints of each mode: the functional ones of the grade, which read
# the common file, and the one shift file of both grades
VIEWS_SDC_func       = $(CHECK_SDC_FILES)
VIEWS_SDC_shift      = constraints/shift.sdc

# Every pin stands on M4 (specification, section 6.1).
VIEWS_PIN_LAYER     := M4

# The routed layout is read in place and never made by a rule here, so that
# no flow stage can start from the views.
VIEWS_ODB            = $(CHECK_RESULTS)/6_final.odb
VIEWS_GDS            = $(CHECK_RESULTS)/6_final.gds
VIEWS_DEF            = $(CHECK_RESULTS)/6_final.def
VIEWS_RULES          = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
VIEWS_RC             = $(FLOW_HOME)/platforms/asap7/setRC.tcl

# The flow gives the slow corner's libraries; the kit names its typical and
# fast views alike. The macros have one typical view, used at every corner.
VIEWS_LIBS_SS        = $(FLOW_SLOW_LIB_FILES)
VIEWS_LIBS_TT        = $(subst _SS_,_TT_,$(FLOW_SLOW_LIB_FILES))
VIEWS_LIBS_FF        = $(subst _SS_,_FF_,$(FLOW_SLOW_LIB_FILES))

# The commit and the run are taken once, by 'make views', and handed to the
# rules below, which record them for every file they make.
VIEWS_COMMIT        ?= $(shell git rev-parse --short=12 HEAD 2>/dev/null || echo unknown)$(shell \
                         test -z "$$(git status --porcelain 2>/dev/null)" || echo -dirty)
VIEWS_RUN           ?= release $(CHECK_RELEASE), make $(strip $(MAKEOVERRIDES) $(MAKECMDGOALS)) at $(shell date -u '+%Y-%m-%d %H:%M UTC')

VIEWS_BLOCK          = $(VIEWS_DIR)/runnel_mbist_$(CHECK_GRADE)
VIEWS_FILES          = $(foreach corner,$(VIEWS_SKEW_CORNERS),$(VIEWS_BLOCK)_lane_skew_$(corner).rpt) \
                       $(VIEWS_BLOCK).gds $(VIEWS_BLOCK).lef $(VIEWS_BLOCK).v $(VIEWS_BLOCK)_physical.v \
                       $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),\
                         $(VIEWS_BLOCK)_$(corner)_$(mode).lib)) \
                       $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BLOCK)_$(corner).spef) \
                       $(foreach mode,$(VIEWS_MODES),$(VIEWS_BLOCK)_$(mode).sdc) $(VIEWS_BLOCK)_pin_order.csv
VIEWS_CHECKS         = $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/sdc_read_$(mode).pass) \
                       $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),\
                         $(VIEWS_WORK)/liberty_$(corner)_$(mode).pass $(VIEWS_WORK)/arcs_$(corner)_$(mode).txt))

.PHONY: views views-set views-check views-check-test

# The sessions are short and many, so make runs them side by side even when
# 'make signoff' calls it without -j. The manifest goes first and comes back
# only when every file is made and every check passes.
views:
	@rm -f $(VIEWS_BLOCK)_manifest.csv
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-set VIEWS_COMMIT='$(VIEWS_COMMIT)' VIEWS_RUN='$(VIEWS_RUN)'

views-set: $(VIEWS_BLOCK)_manifest.csv

views-check: $(VIEWS_CHECKS) $(VIEWS_BLOCK)_pin_order.csv

# $(call views_session,SCRIPT,LOG,FILES,SETTINGS) takes the files away when
# the session fails, so that no partly written view counts as made.
views_session = @echo "$(1) > $(2)"; env VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_STEM=$(abspath $(VIEWS_BLOCK)) VIEWS_WORK=$(abspath $(VIEWS_WORK)) \
  VIEWS_ODB=$(abspath $(VIEWS_ODB)) $(4) \
  $(PNR_EXE) -exit -no_init -threads 4 $(1) > $(2) 2>&1 || { tail -5 $(2); rm -f $(3); exit 1; }

# $(call views_made,FILES,LAYOUT_FILE) records the commit, the run and the
# layout file, with the start of its checksum, for the manifest.
views_made = @mkdir -p $(VIEWS_WORK)/made && for file in $(notdir $(1)); do \
  printf '%s\t%s\t%s %s\n' '$(VIEWS_COMMIT)' '$(VIEWS_RUN)' $(notdir $(2)) \
    "$$(grep ' $(2)$$' $(VIEWS_WORK)/layout.sha256 | cut -c1-12)" > $(VIEWS_WORK)/made/$$file; done

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# Rewritten only when the layout's content changes, so the views are made
# again for a new layout and not for a new date.
$(VIEWS_WORK)/layout.sha256: FORCE
	@mkdir -p $(@D)
	@for file in $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_DEF); do \
	  test -s $$file || { echo "views: no routed layout $$file"; exit 1; }; done
	@sha256sum $(VIEWS_ODB) $(VIEWS_GDS) $(VIEWS_DEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: layout $(VIEWS_ODB) taken"; fi

# ----------------------------------------------------------------------------
# GDS, abstract and netlists
# ----------------------------------------------------------------------------

$(VIEWS_BLOCK).gds: $(VIEWS_WORK)/layout.sha256
	cp $(VIEWS_GDS) $@
	$(call views_made,$@,$(VIEWS_GDS))

$(VIEWS_BLOCK).lef $(VIEWS_BLOCK).v $(VIEWS_BLOCK)_physical.v $(VIEWS_WORK)/keepout.txt &: \
    $(VIEWS_WORK)/layout.sha256 flow/views_abstract.tcl
	$(call views_session,flow/views_abstract.tcl,$(VIEWS_WORK)/abstract.log, \
	  $(VIEWS_BLOCK).lef $(VIEWS_BLOCK).v $(VIEWS_BLOCK)_physical.v $(VIEWS_WORK)/keepout.txt)
	@grep -h "^Physical-only" $(VIEWS_WORK)/abstract.log
	$(call views_made,$(VIEWS_BLOCK).lef $(VIEWS_BLOCK).v $(VIEWS_BLOCK)_physical.v,$(VIEWS_ODB))

# ----------------------------------------------------------------------------
# Parasitics, one session for each corner
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so the three files are equal.
$(VIEWS_BLOCK)_%.spef: $(VIEWS_WORK)/layout.sha256 flow/views_spef.tcl
	$(call views_session,flow/views_spef.tcl,$(VIEWS_WORK)/spef_$*.log,$@, \
	  VIEWS_CORNER=$* VIEWS_RULES=$(VIEWS_RULES) VIEWS_RC=$(VIEWS_RC))
	$(call views_made,$@,$(VIEWS_ODB))

# ----------------------------------------------------------------------------
# Liberty, one session for each corner and mode
# ----------------------------------------------------------------------------

# With several corners loaded, the fast model took the slow corner's
# clock-to-output. The models are written from each mode's constraints
# without their driving cell, which would otherwise count into every arc,
# joined into one file in place of the grade's source line.
.SECONDEXPANSION:
$(VIEWS_WORK)/%_model.sdc: $$(VIEWS_SDC_$$*)
	@mkdir -p $(@D)
	sed -e '/^set_driving_cell/d' -e '/^source .*func_common\.sdc/d' $^ > $@
	@! grep -n "set_driving_cell\|^source .*func_common" $@ || { rm $@; exit 1; }

define views_model
$(VIEWS_BLOCK)_$(1)_$(2).lib: $(VIEWS_WORK)/layout.sha256 $(VIEWS_BLOCK)_$(1).spef $(VIEWS_WORK)/$(2)_model.sdc \
    flow/views_handoff.tcl
	$$(call views_session,flow/views_handoff.tcl,$(VIEWS_WORK)/model_$(1)_$(2).log,$$@, \
	  VIEWS_CORNER=$(1) VIEWS_MODE=$(2) VIEWS_LIBS='$$(VIEWS_LIBS_$(1))' \
	  VIEWS_SPEF=$(abspath $(VIEWS_BLOCK)_$(1).spef) VIEWS_SDC=$(abspath $(VIEWS_WORK)/$(2)_model.sdc))
	$$(call views_made,$$@,$$(VIEWS_ODB))
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_model,$(corner),$(mode)))))

# ----------------------------------------------------------------------------
# Constraints of each mode, resolved at the slow corner
# ----------------------------------------------------------------------------

$(VIEWS_BLOCK)_%.sdc: $(VIEWS_WORK)/layout.sha256 $(VIEWS_BLOCK)_SS.spef $$(VIEWS_SDC_$$*) flow/views_sdc.tcl
	$(call views_session,flow/views_sdc.tcl,$(VIEWS_WORK)/sdc_$*.log,$@, \
	  VIEWS_MODE=$* VIEWS_LIBS='$(VIEWS_LIBS_SS)' VIEWS_SPEF=$(abspath $(VIEWS_BLOCK)_SS.spef) \
	  VIEWS_SDC=$(abspath $(firstword $(VIEWS_SDC_$*))))
	$(call views_made,$@,$(VIEWS_ODB))

# ----------------------------------------------------------------------------
# Lane skew reports
# ----------------------------------------------------------------------------

# The clock report's own script, run on the layout in place with its work
# folder here. A lane that misses its window is the clock report's failure,
# not the hand-off's: the report is handed off with its misses.
$(VIEWS_BLOCK)_lane_skew_%.rpt: $(VIEWS_WORK)/layout.sha256 scripts/clock_report.tcl $(CHECK_SDC_FILES)
	@mkdir -p $(VIEWS_WORK)/clock_report
	@$(call clock_report_inputs,$*,$(VIEWS_WORK)/clock_report) ROUTED_DEF=$(VIEWS_DEF) \
	  WORK_DIR=$(VIEWS_WORK)/clock_report $(CLOCK_REPORT) > $(VIEWS_WORK)/clock_report_$*.log 2>&1; \
	  grep -h "^Lane\|^Miss" $(VIEWS_WORK)/clock_report_$*.log; \
	  grep -q "^Clock report: $*" $(VIEWS_WORK)/clock_report_$*.log \
	    || { tail -3 $(VIEWS_WORK)/clock_report_$*.log; exit 1; }
	cp $(VIEWS_WORK)/clock_report/lane_skew_$*.rpt $@
	$(call views_made,$@,$(VIEWS_DEF))

# ============================================================================
# View checks
# ============================================================================

# ----------------------------------------------------------------------------
# Abstract pins against the pin order and the netlists; hand-off pin order
# ----------------------------------------------------------------------------

$(VIEWS_BLOCK)_pin_order.csv: $(VIEWS_BLOCK).lef $(VIEWS_BLOCK).v $(VIEWS_BLOCK)_physical.v $(VIEWS_WORK)/keepout.txt \
    flow/pin_order.csv scripts/views_pins.tcl
	@rm -f $@
	@TECH_LEF=$(FLOW_TECH_LEF) LEF=$(VIEWS_BLOCK).lef NETLIST=$(VIEWS_BLOCK).v \
	  PHYSICAL_NETLIST=$(VIEWS_BLOCK)_physical.v PIN_ORDER=flow/pin_order.csv PIN_LAYER=$(VIEWS_PIN_LAYER) \
	  KEEPOUT=$(VIEWS_WORK)/keepout.txt HANDOFF_PIN_ORDER=$@ \
	  openroad -no_init -no_splash -exit scripts/views_pins.tcl > $(VIEWS_WORK)/pins.log 2>&1; \
	  status=$$?; grep -v "^\[INFO" $(VIEWS_WORK)/pins.log; exit $$status
	$(call views_made,$@,$(VIEWS_ODB))

# ----------------------------------------------------------------------------
# Constraints read alone on the netlist, with the port table of each mode
# ----------------------------------------------------------------------------

$(VIEWS_WORK)/sdc_read_%.pass $(VIEWS_WORK)/ports_%.csv &: $(VIEWS_BLOCK)_%.sdc $(VIEWS_BLOCK).v \
    scripts/views_sdc_read.tcl
	@rm -f $(VIEWS_WORK)/sdc_read_$*.pass
	@SDC_FILE=$< NETLIST=$(VIEWS_BLOCK).v LIBERTY_FILES='$(VIEWS_LIBS_SS)' PORT_TABLE=$(VIEWS_WORK)/ports_$*.csv \
	  sta -no_init -no_splash -exit -threads 4 scripts/views_sdc_read.tcl > $(VIEWS_WORK)/sdc_read_$*.log 2>&1; \
	  status=$$?; grep -h "^SDC\|^Ports\|^  \|^Error" $(VIEWS_WORK)/sdc_read_$*.log; exit $$status
	@touch $(VIEWS_WORK)/sdc_read_$*.pass

# ----------------------------------------------------------------------------
# Liberty pins and arcs against the netlist
# ----------------------------------------------------------------------------

define views_liberty_check
$(VIEWS_WORK)/liberty_$(1)_$(2).pass: $(VIEWS_BLOCK)_$(1)_$(2).lib $(VIEWS_WORK)/ports_$(2).csv scripts/views_liberty.tcl
	@rm -f $$@
	@MODEL=$$< PORT_TABLE=$(VIEWS_WORK)/ports_$(2).csv \
	  sta -no_init -no_splash -exit scripts/views_liberty.tcl > $(VIEWS_WORK)/liberty_$(1)_$(2).log 2>&1; \
	  status=$$$$?; grep -h "^Liberty\|^Error" $(VIEWS_WORK)/liberty_$(1)_$(2).log; \
	  [ $$$$status -eq 0 ] || grep -h "^  " $(VIEWS_WORK)/liberty_$(1)_$(2).log | head -20; exit $$$$status
	@touch $$@
endef
$(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_liberty_check,$(corner),$(mode)))))

# ----------------------------------------------------------------------------
# Arcs of the timing models: TT and FF faster than SS
# ----------------------------------------------------------------------------

# Each model is loaded alone in the timer, and the typical and fast ones must
# be faster than the slow one of their mode on every arc reported.
define views_arcs_check
$(VIEWS_WORK)/arcs_$(1)_$(2).txt: $(VIEWS_BLOCK)_$(1)_$(2).lib flow/views_arcs.tcl $(if $(3),$(VIEWS_WORK)/arcs_SS_$(2).txt)
	@rm -f $$@
	@ARCS_CORNER=$(1) ARCS_LIB=$$(abspath $$<) ARCS_OUT=$$(abspath $$@) \
	  $(if $(3),ARCS_SLOW=$(abspath $(VIEWS_WORK)/arcs_SS_$(2).txt)) \
	  sta -no_init -no_splash -exit -threads 4 flow/views_arcs.tcl > $(VIEWS_WORK)/arcs_$(1)_$(2).log 2>&1; \
	  status=$$$$?; sed 's/^/$(2) /' $(VIEWS_WORK)/arcs_$(1)_$(2).log; [ $$$$status -eq 0 ] || rm -f $$@; test -s $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_arcs_check,SS,$(mode),)))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_arcs_check,TT,$(mode),slow)))
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_arcs_check,FF,$(mode),slow)))

# ----------------------------------------------------------------------------
# Manifest, once every file is made and every check passes
# ----------------------------------------------------------------------------

$(VIEWS_BLOCK)_manifest.csv: $(VIEWS_FILES) $(VIEWS_CHECKS) scripts/views_manifest.tcl
	tclsh scripts/views_manifest.tcl $@ $(VIEWS_WORK)/made $(VIEWS_FILES)

# ----------------------------------------------------------------------------
# Every check on a bad input
# ----------------------------------------------------------------------------

views-check-test:
	@$(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-set VIEWS_COMMIT='$(VIEWS_COMMIT)' VIEWS_RUN='$(VIEWS_RUN)'
	@VIEWS_BLOCK=$(VIEWS_BLOCK) TEST_DIR=$(VIEWS_WORK)/test VIEWS_LIBS_SS='$(VIEWS_LIBS_SS)' \
	  FLOW_TECH_LEF=$(FLOW_TECH_LEF) PIN_LAYER=$(VIEWS_PIN_LAYER) KEEPOUT=$(VIEWS_WORK)/keepout.txt \
	  RAW_ABSTRACT=$(VIEWS_WORK)/abstract.lef PORT_TABLE=$(VIEWS_WORK)/ports_func.csv \
	  SLOW_ARCS=$(VIEWS_WORK)/arcs_SS_func.txt bash tests/views_test.sh
