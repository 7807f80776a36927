# ============================================================================
# power.mk
# Feed points, threshold mix and utilization of the layout
# ============================================================================

FIGURES_DIR := $(CHECK_DIR)/figures

.PHONY: feed-points feed-points-check layout-figures layout-scripts-test

# ----------------------------------------------------------------------------
# Feed points of the die grid on the routed layout
# ----------------------------------------------------------------------------

feed-points: $(RESULTS)/6_final.def
	python3 scripts/feed_points.py --def $< --out signoff/feed_points.toml

feed-points-check: $(CHECK_RESULTS)/6_final.def
	python3 scripts/feed_points.py --def $< --check

# ----------------------------------------------------------------------------
# Threshold mix, SLVT share and utilization after the tree and after routing
# ----------------------------------------------------------------------------

# Only the layout tool reads its own database, so the layout after the tree
# is taken to a DEF first.
$(FIGURES_DIR)/4_cts.def: $(RESULTS)/4_cts.odb flow/layout_def.tcl
	@mkdir -p $(@D)
	LAYOUT_ODB=$(abspath $<) LAYOUT_DEF=$(abspath $@) \
	  $(PNR_EXE) -exit -no_init -threads 4 flow/layout_def.tcl > $(FIGURES_DIR)/4_cts_def.log 2>&1 \
	  || { tail -5 $(FIGURES_DIR)/4_cts_def.log; rm -f $@; exit 1; }

FIGURES_LEFS = $(filter-out $(FLOW_TECH_LEF),$(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS))

layout-figures: $(FIGURES_DIR)/4_cts.def $(CHECK_RESULTS)/6_final.def
	python3 scripts/layout_figures.py $(addprefix --lef ,$(FIGURES_LEFS)) \
	  4_cts=$(FIGURES_DIR)/4_cts.def 6_final=$(CHECK_RESULTS)/6_final.def > $(FIGURES_DIR)/layout_figures.txt; \
	  status=$$?; cat $(FIGURES_DIR)/layout_figures.txt; exit $$status

# ----------------------------------------------------------------------------
# Both scripts against a small layout, good and bad
# ----------------------------------------------------------------------------

layout-scripts-test:
	bash tests/layout_scripts_test.sh
