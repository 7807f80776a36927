# ============================================================================
# clock_report.mk
# Clock skew, insertion and lane skew of the routed block
# ============================================================================

CLOCK_REPORT_DIR := $(CHECK_DIR)/clock_report
CLOCK_REPORTS    := $(CHECK_DIR)/reports
CLOCK_DEF        := $(CLOCK_REPORT_DIR)/6_final.def
CLOCK_LEFS       = $(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)
CLOCK_RULES      = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
CLOCK_RC         = $(FLOW_HOME)/platforms/asap7/setRC.tcl

# The flow's slow list, and the fast one by the platform's file names; the
# SRAMs have one typical view for both.
CLOCK_LIBS_SS = $(FLOW_SLOW_LIB_FILES)
CLOCK_LIBS_FF = $(subst _SS_,_FF_,$(FLOW_SLOW_LIB_FILES))

# $(call clock_report_inputs,CORNER,REPORT_DIR)
clock_report_inputs = REPORT_CORNER=$(1) ROUTED_DEF=$(CLOCK_DEF) \
  LEF_FILES='$(CLOCK_LEFS)' LIBERTY_FILES='$(CLOCK_LIBS_$(1))' \
  CONSTRAINTS=$(CHECK_SDC) EXTRACTION_RULES=$(CLOCK_RULES) RC_SETTINGS=$(CLOCK_RC) \
  WORK_DIR=$(CLOCK_REPORT_DIR) REPORT_DIR=$(2)

CLOCK_REPORT = openroad -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl

.PHONY: clock-report clock-report-SS clock-report-FF clock-report-layout clock-report-test

# ----------------------------------------------------------------------------
# Reports at the slow and fast corners
# ----------------------------------------------------------------------------

# The routed layout is copied, never made by a rule on the flow's results,
# so that no flow stage can start from here. The reports are made afresh at
# every call.
clock-report-layout:
	@mkdir -p $(CLOCK_REPORT_DIR) $(CLOCK_REPORTS)
	@test -f $(CHECK_RESULTS)/6_final.def || { echo "clock report: no routed layout $(CHECK_RESULTS)/6_final.def"; exit 1; }
	@cmp -s $(CHECK_RESULTS)/6_final.def $(CLOCK_DEF) || { cp $(CHECK_RESULTS)/6_final.def $(CLOCK_DEF); echo "clock report: copied $(CHECK_RESULTS)/6_final.def"; }

clock-report: clock-report-SS clock-report-FF

clock-report-SS clock-report-FF: clock-report-%: clock-report-layout
	@$(call clock_report_inputs,$*,$(CLOCK_REPORTS)) $(CLOCK_REPORT) > $(CLOCK_REPORT_DIR)/$*.log 2>&1; \
	  status=$$?; grep -h "^Clock\|^Lane\|^Through\|^Miss" $(CLOCK_REPORT_DIR)/$*.log; \
	  grep -q "^Clock report:" $(CLOCK_REPORT_DIR)/$*.log || tail -3 $(CLOCK_REPORT_DIR)/$*.log; \
	  exit $$status

# ----------------------------------------------------------------------------
# Failure on bad input
# ----------------------------------------------------------------------------

clock-report-test: clock-report-layout
	$(call clock_report_inputs,SS,$(CLOCK_REPORT_DIR)/test) CLOCK_REPORT='$(CLOCK_REPORT)' \
	  bash tests/clock_report_test.sh
