# ============================================================================
# revision.mk
# A metal-only change of one REVISION bit on the routed block
# ============================================================================

# The change is made on a copy of the final database in a flow variant of
# its own, and its GDS is compared with the release's layer by layer, so
# that the layers that a change of the revision needs are measured.
REVISION_VARIANT := revision
REVISION_RESULTS := $(BUILD)/results/asap7/$(TOP)/$(REVISION_VARIANT)
REVISION_LOGS    := $(BUILD)/logs/asap7/$(TOP)/$(REVISION_VARIANT)
REVISION_DIR     := build/revision
REVISION_BIT     ?= 0
REVISION_THREADS := 4

REVISION_ORFS = $(ORFS) NUM_CORES=$(REVISION_THREADS) FLOW_VARIANT=$(REVISION_VARIANT)

.PHONY: revision-change

$(eval $(call content,revision,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/revision_change.tcl flow/config.mk,$(PNR_EXE) $(REVISION_BIT)))
$(eval $(call content,revision_final,$(REVISION_RESULTS)/6_1_fill.odb flow/config.mk flow/final.tcl,$(PNR_EXE) $(PNR_LAYOUT_SETTINGS)))

# The final stage of the flow reads the changed database as the filled one.
$(REVISION_RESULTS)/6_1_fill.odb $(REVISION_RESULTS)/6_1_fill.sdc &: $(INPUTS)/revision.sha256
	@test -f $(RESULTS)/6_final.odb || { echo "revision change: no routed database $(RESULTS)/6_final.odb"; exit 1; }
	@mkdir -p $(REVISION_RESULTS)
	$(REVISION_ORFS) REVISION_THREADS=$(REVISION_THREADS) REVISION_RELEASED_DB=$(abspath $(RESULTS)/6_final.odb) \
	  REVISION_BIT=$(REVISION_BIT) REVISION_OUTPUT=6_1_fill.odb \
	  run RUN_SCRIPT=$(abspath flow/revision_change.tcl) RUN_LOG_NAME_STEM=6_0_revision > /dev/null \
	  || { grep -h "^Revision change\|^Error" $(REVISION_LOGS)/6_0_revision.log; exit 1; }
	cp $(RESULTS)/6_final.sdc $(REVISION_RESULTS)/6_1_fill.sdc
	@grep -h "^Revision change" $(REVISION_LOGS)/6_0_revision.log

$(REVISION_RESULTS)/6_final.odb $(REVISION_RESULTS)/6_final.def $(REVISION_RESULTS)/6_final.v &: $(INPUTS)/revision_final.sha256
	$(REVISION_ORFS) $(PNR_LAYOUT_SETTINGS) do-6_report

$(REVISION_RESULTS)/6_final.gds: $(REVISION_RESULTS)/6_final.def
	$(REVISION_ORFS) $(PNR_LAYOUT_SETTINGS) do-gds

revision-change: $(REVISION_RESULTS)/6_final.gds $(RESULTS)/6_final.gds
	@mkdir -p $(REVISION_DIR)
	$(PYTHON_EXE) scripts/gds_layer_compare.py $(RESULTS)/6_final.gds $(REVISION_RESULTS)/6_final.gds \
	  > $(REVISION_DIR)/layers_bit$(REVISION_BIT).txt 2>&1 || { tail -5 $(REVISION_DIR)/layers_bit$(REVISION_BIT).txt; exit 1; }
	@cat $(REVISION_DIR)/layers_bit$(REVISION_BIT).txt
