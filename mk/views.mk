# ============================================================================
# views.mk
# Hand-off views of the routed block
# ============================================================================

VIEWS_DIR     := build/views
VIEWS_CORNERS := SS TT FF
VIEWS_MODES   := func shift
VIEWS_ODB      = $(RESULTS)/6_final.odb
VIEWS_RULES    = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# The flow gives the slow corner's libraries; the kit names its typical and
# fast views alike. The macros have one typical view, used at every corner.
VIEWS_LIBS_SS  = $(FLOW_SLOW_LIB_FILES)
VIEWS_LIBS_TT  = $(subst _SS_,_TT_,$(FLOW_SLOW_LIB_FILES))
VIEWS_LIBS_FF  = $(subst _SS_,_FF_,$(FLOW_SLOW_LIB_FILES))

VIEWS_FILES := $(VIEWS_DIR)/runnel_mbist.lef $(VIEWS_DIR)/runnel_mbist.v $(VIEWS_DIR)/runnel_mbist.gds \
               $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/runnel_mbist_$(corner).lib $(VIEWS_DIR)/runnel_mbist_$(corner).spef) \
               $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/runnel_mbist_$(mode).sdc)

.PHONY: views views-check views-check-test

views: $(VIEWS_FILES) views-check

# $(call views_session,SCRIPT,LOG,SETTINGS)
views_session = env VIEWS_DIR=$(abspath $(VIEWS_DIR)) VIEWS_ODB=$(abspath $(VIEWS_ODB)) $(3) \
  $(PNR_EXE) -exit -no_init -threads 4 $(1) > $(2) 2>&1 || { tail -5 $(2); exit 1; }

# ----------------------------------------------------------------------------
# Abstract LEF and netlist
# ----------------------------------------------------------------------------

$(VIEWS_DIR)/runnel_mbist.lef $(VIEWS_DIR)/runnel_mbist.v &: $(VIEWS_ODB) flow/views_abstract.tcl
	@mkdir -p $(VIEWS_DIR)
	$(call views_session,flow/views_abstract.tcl,$(VIEWS_DIR)/abstract.log)

$(VIEWS_DIR)/runnel_mbist.gds: $(RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Liberty and parasitics, one session for each corner
# ----------------------------------------------------------------------------

# With several corners loaded, the fast model took the slow corner's
# clock-to-output. The model is written from the functional constraints
# without their driving cell, which would otherwise count into every arc.
$(VIEWS_DIR)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(VIEWS_DIR)
	sed '/^set_driving_cell/d' $< > $@

define views_corner
$(VIEWS_DIR)/runnel_mbist_$(1).lib $(VIEWS_DIR)/runnel_mbist_$(1).spef &: $(VIEWS_ODB) $(VIEWS_DIR)/func_model.sdc flow/views_handoff.tcl
	$$(call views_session,flow/views_handoff.tcl,$(VIEWS_DIR)/corner_$(1).log, \
	  VIEWS_CORNER=$(1) VIEWS_LIBS='$$(VIEWS_LIBS_$(1))' VIEWS_RULES=$$(VIEWS_RULES) \
	  VIEWS_SDC=$(abspath $(VIEWS_DIR)/func_model.sdc))
endef
$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

# ----------------------------------------------------------------------------
# Constraints of each mode, resolved at the slow corner
# ----------------------------------------------------------------------------

define views_mode
$(VIEWS_DIR)/runnel_mbist_$(1).sdc: $(VIEWS_ODB) $(VIEWS_DIR)/runnel_mbist_SS.spef constraints/$(1).sdc flow/views_sdc.tcl
	$$(call views_session,flow/views_sdc.tcl,$(VIEWS_DIR)/sdc_$(1).log, \
	  VIEWS_MODE=$(1) VIEWS_LIBS='$$(VIEWS_LIBS_SS)' VIEWS_SPEF=$(abspath $(VIEWS_DIR)/runnel_mbist_SS.spef) \
	  VIEWS_SDC=$(abspath constraints/$(1).sdc))
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_mode,$(mode))))

# ----------------------------------------------------------------------------
# Arcs of the timing models: FF must be faster than SS
# ----------------------------------------------------------------------------

# Each model is loaded alone in the timer, and the typical and fast ones must
# be faster than the slow one on every arc reported.
VIEWS_ARCS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/arcs_$(corner).txt)

views-check: $(VIEWS_ARCS)

define views_arcs
$(VIEWS_DIR)/arcs_$(1).txt: $(VIEWS_DIR)/runnel_mbist_$(1).lib flow/views_arcs.tcl $(if $(2),$(VIEWS_DIR)/arcs_SS.txt)
	@rm -f $$@
	ARCS_CORNER=$(1) ARCS_LIB=$(abspath $(VIEWS_DIR)/runnel_mbist_$(1).lib) ARCS_OUT=$(abspath $$@) \
	  $(if $(2),ARCS_SLOW=$(abspath $(VIEWS_DIR)/arcs_SS.txt)) \
	  sta -no_init -no_splash -exit -threads 4 flow/views_arcs.tcl > $(VIEWS_DIR)/arcs_$(1).log 2>&1; \
	  status=$$$$?; cat $(VIEWS_DIR)/arcs_$(1).log; [ $$$$status -eq 0 ] || rm -f $$@; test -s $$@
endef
$(eval $(call views_arcs,SS,))
$(eval $(call views_arcs,TT,slow))
$(eval $(call views_arcs,FF,slow))

# The check must fail on a model that is no faster than the slow one: the
# slow model is given as the fast one.
views-check-test: $(VIEWS_DIR)/arcs_SS.txt
	@mkdir -p $(VIEWS_DIR)/test
	@if ARCS_CORNER=FF ARCS_LIB=$(abspath $(VIEWS_DIR)/runnel_mbist_SS.lib) ARCS_OUT=$(abspath $(VIEWS_DIR)/test/arcs_slow_as_fast.txt) \
	  ARCS_SLOW=$(abspath $(VIEWS_DIR)/arcs_SS.txt) \
	  sta -no_init -no_splash -exit -threads 4 flow/views_arcs.tcl > $(VIEWS_DIR)/test/arcs_slow_as_fast.log 2>&1; then \
	  echo "views-check-test: FAIL, the slow model passed as the fast one"; exit 1; fi
	@grep "not faster than SS" $(VIEWS_DIR)/test/arcs_slow_as_fast.log
	@echo "views-check-test: pass, the slow model given as the fast one fails"
