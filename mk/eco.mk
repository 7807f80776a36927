# ============================================================================
# eco.mk
# Release 2.2, a metal-only change on release 2.1's routed block
# ============================================================================

ECO_DIR      := build/eco
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_VARIANT  := pause
ECO_RESULTS  := $(BUILD)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS     := $(BUILD)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_HASHES   := $(ECO_DIR)/inputs
ECO_SYNTH    := $(ECO_DIR)/synth

# The changed nets are routed on M2 to M4 only.
ECO_LAYERS   := M2-M4
ECO_THREADS_USED := 4

ECO_ORFS = $(ORFS) NUM_CORES=$(ECO_THREADS_USED) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-rtl eco-synth eco-gds eco-equivalence eco-pause-2-1

# $(call eco_content,NAME,FILES,SETTINGS), as the Makefile's content macro
define eco_content
$(ECO_HASHES)/$(1).sha256: $(2) FORCE
	$$(file >$(ECO_HASHES)/$(1).settings,$(3))
	@sha256sum $(2) $(ECO_HASHES)/$(1).settings > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of eco $(1) changed"; fi
endef
$(shell mkdir -p $(ECO_HASHES))

# ----------------------------------------------------------------------------
# Patched RTL and testbench
# ----------------------------------------------------------------------------

# The patches apply to a copy of the released rtl/ and tb/, which stay as
# they are. New RTL files that a patch adds come ahead of the released list.
ECO_NEW_RTL := $(filter-out $(RTL),$(shell sed -n 's,^+++ [^/]*/\(rtl/[^ \t]*\).*,\1,p' $(ECO_PATCHES) /dev/null | sort -u))
ECO_RTL     := $(addprefix $(ECO_DIR)/,$(ECO_NEW_RTL) $(RTL))
ECO_SOURCES := $(shell find rtl tb -type f | sort)

$(eval $(call eco_content,rtl,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES)))

eco-rtl: $(ECO_DIR)/rtl.done $(ECO_DIR)/design.json $(ECO_DIR)/grade_1125/design.json

$(ECO_DIR)/rtl.done: $(ECO_HASHES)/rtl.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $@
	@mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	@for patch in $(abspath $(ECO_PATCHES)); do \
	  outside=$$(sed -n 's,^+++ [^/]*/\([^/]*\)/.*,\1,p' $$patch | sort -u | grep -v '^rtl$$\|^tb$$'); \
	  if [ -n "$$outside" ]; then echo "eco: $$patch touches $$outside, not rtl/ or tb/"; exit 1; fi; \
	  echo "eco: patch -p1 < $$patch"; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_DIR) -i $$patch || exit 1; \
	done
	@touch $@

$(ECO_RTL): $(ECO_DIR)/rtl.done ;

# Design descriptions of the change's sign-off at each grade: the committed
# one with the patched copies of the RTL and the testbench
$(ECO_DIR)/design.json: design.json $(ECO_DIR)/rtl.done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  patched = lambda path: "$(ECO_DIR)/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  design["files"] = [patched(path) for path in design["files"]]; \
	  design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

$(ECO_DIR)/grade_1125/design.json: $(ECO_DIR)/design.json scripts/design_grade.py
	@mkdir -p $(@D)
	python3 scripts/design_grade.py $< 0.888 constraints/func_1125.sdc $@

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, with the release's settings
# ----------------------------------------------------------------------------

# Sign-off proves the changed layout equal to this netlist, register by
# register. It is not placed.
$(eval $(call eco_content,synth,$(ECO_RTL) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS) $(ECO_RTL)))

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/$(TOP).v: SYNTH_DIR := $(ECO_SYNTH)
$(ECO_SYNTH)/$(TOP).v: RTL       := $(ECO_RTL)
$(ECO_SYNTH)/$(TOP).v: $(ECO_HASHES)/synth.sha256
	@mkdir -p $(ECO_SYNTH)
	$(call synthesize,$(ECO_SYNTH)/synth.log) || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }

# ----------------------------------------------------------------------------
# The change on the routed block
# ----------------------------------------------------------------------------

# Release 2.1's final database is read in place, never made by a rule here,
# so that no stage of the release starts from the change.
ECO_START := $(RESULTS)/6_final.odb
$(eval $(call eco_content,layout,$(ECO_START) $(RESULTS)/6_final.sdc flow/eco_spares.tcl flow/config.mk,$(PNR_EXE) $(ECO_LAYERS)))
$(eval $(call eco_content,final,$(ECO_RESULTS)/6_1_fill.odb flow/config.mk flow/final.tcl,$(PNR_EXE) $(PNR_LAYOUT_SETTINGS)))

eco-gds: $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/design.json

# The final stage of the flow reads the changed database as the filled one.
$(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_1_fill.sdc &: $(ECO_HASHES)/layout.sha256
	@test -f $(ECO_START) || { echo "eco: no routed database $(ECO_START) of release 2.1"; exit 1; }
	@mkdir -p $(ECO_RESULTS)
	$(ECO_ORFS) ECO_THREADS=$(ECO_THREADS_USED) ECO_RELEASED_DB=$(abspath $(ECO_START)) ECO_SPARES_LAYERS=$(ECO_LAYERS) \
	  ECO_OUTPUT=6_1_fill.odb run RUN_SCRIPT=$(abspath flow/eco_spares.tcl) RUN_LOG_NAME_STEM=6_0_eco_spares > /dev/null \
	  || { grep -h "^Spare ECO\|^Error" $(ECO_LOGS)/6_0_eco_spares.log; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@grep -h "^Spare ECO" $(ECO_LOGS)/6_0_eco_spares.log

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_HASHES)/final.sha256
	$(ECO_ORFS) $(PNR_LAYOUT_SETTINGS) do-6_report
	@grep -h "^Spares:\|^Final " $(ECO_LOGS)/6_report.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) $(PNR_LAYOUT_SETTINGS) do-gds

# ----------------------------------------------------------------------------
# Equivalence of the changed layout's netlist with the patched RTL
# ----------------------------------------------------------------------------

ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence

eco-equivalence: $(ECO_RESULTS)/6_final.v $(ECO_DIR)/rtl.done
	@rm -rf $(ECO_EQUIVALENCE_DIR) && mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	$(call equivalence_reference,$(ECO_EQUIVALENCE_DIR)/in/ref.v) > $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1
	$(call equivalence_job,$(ECO_EQUIVALENCE_DIR),$(ECO_RESULTS)/6_final.v)
	$(call equivalence_check,$(ECO_EQUIVALENCE_DIR),$(ECO_EQUIVALENCE_DIR)/equivalence.log) \
	  || { tail -5 $(abspath $(ECO_EQUIVALENCE_DIR))/equivalence.log; exit 1; }
	@tail -3 $(ECO_EQUIVALENCE_DIR)/equivalence.log

eco-equivalence: RTL := $(ECO_RTL)

# ----------------------------------------------------------------------------
# Layers that the change leaves as they were
# ----------------------------------------------------------------------------

.PHONY: eco-layers
eco-layers: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_DIR)
	$(PYTHON_EXE) scripts/gds_layer_compare.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  > $(ECO_DIR)/layers.txt 2>&1 || { tail -5 $(ECO_DIR)/layers.txt; exit 1; }
	@cat $(ECO_DIR)/layers.txt
