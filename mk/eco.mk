# ============================================================================
# eco.mk
# Functional ECO of the released routed block
# ============================================================================

ECO_DIR       := build/eco
ECO_PATCH_DIR ?= eco
ECO_PATCHES   := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_VARIANT   := refresh
ECO_RESULTS   := $(BUILD)/results/asap7/$(TOP)/$(ECO_VARIANT)
ECO_LOGS      := $(BUILD)/logs/asap7/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS   := $(BUILD)/reports/asap7/$(TOP)/$(ECO_VARIANT)
ECO_HASHES    := $(ECO_DIR)/inputs
ECO_RELEASED  := $(ECO_DIR)/released
ECO_SYNTH     := $(ECO_DIR)/synth
ECO_CONES     := $(ECO_DIR)/cones

# The ECO runs use four threads, synthesis included, which gives the same
# netlist as the release's eight.
ECO_THREADS_USED := 4
ECO_ORFS = $(ORFS) NUM_CORES=$(ECO_THREADS_USED) FLOW_VARIANT=$(ECO_VARIANT)

.PHONY: eco-rtl eco-synth eco-cones eco-layout eco-timing eco-final eco-gds eco-equivalence eco-scan-shift \
        eco-all

eco-all: eco-gds

# $(call eco_content,NAME,FILES,SETTINGS), as the Makefile's content macro
define eco_content
$(ECO_HASHES)/$(1).sha256: $(2) FORCE
	$$(file >$(ECO_HASHES)/$(1).settings,$(3))
	@sha256sum $(2) $(ECO_HASHES)/$(1).settings > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "inputs of eco $(1) changed"; fi
endef
$(shell mkdir -p $(ECO_HASHES))

# ----------------------------------------------------------------------------
# Released views, copied by content
# ----------------------------------------------------------------------------

# No rule of the release is ever a prerequisite here, so that no ECO target
# can start a stage of the released flow. A copy is rewritten only when its
# source changed.
ECO_RELEASED_FILES := $(SYNTH_DIR)/$(TOP).v $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(RESULTS)/6_final.v

$(ECO_RELEASED)/%: FORCE
	@mkdir -p $(@D)
	@source=$(filter %/$*,$(ECO_RELEASED_FILES)); \
	  test -f $$source || { echo "eco: no released $$source"; exit 1; }; \
	  cmp -s $$source $@ || { cp $$source $@; echo "eco: copied $$source"; }

# ----------------------------------------------------------------------------
# Patched RTL and bench
# ----------------------------------------------------------------------------

# New RTL files that the patches add come ahead of the released list.
ECO_NEW_RTL := $(filter-out $(RTL),$(shell sed -n 's,^+++ [^/]*/\(rtl/[^ \t]*\).*,\1,p' $(ECO_PATCHES) /dev/null | sort -u))
ECO_RTL     := $(addprefix $(ECO_DIR)/,$(ECO_NEW_RTL) $(RTL))
ECO_SOURCES := $(shell find rtl tb -type f | sort)

$(eval $(call eco_content,rtl,$(ECO_SOURCES) $(ECO_PATCHES),$(ECO_PATCHES)))

eco-rtl: $(ECO_DIR)/rtl.done

$(ECO_DIR)/rtl.done: $(ECO_HASHES)/rtl.sha256
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in $(ECO_PATCH_DIR)/"; exit 1; }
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

# The design description of the ECO's sign-off names the patched copies of
# the RTL and the testbench.
eco-rtl: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: design.json $(ECO_DIR)/rtl.done
	python3 -c 'import json, sys; \
	  design = json.load(open(sys.argv[1])); \
	  patched = lambda path: "$(ECO_DIR)/" + path if path.startswith(("rtl/", "tb/")) else path; \
	  design["files"] = [patched(path) for path in design["files"]]; \
	  design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]; \
	  json.dump(design, open(sys.argv[2], "w"), indent=2)' $< $@

# ----------------------------------------------------------------------------
# Synthesis of the patched copy, with the release's settings
# ----------------------------------------------------------------------------

$(eval $(call eco_content,synth,$(ECO_RTL) $(SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_SETTINGS) $(ECO_RTL)))

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/$(TOP).v: SYNTH_DIR     := $(ECO_SYNTH)
$(ECO_SYNTH)/$(TOP).v: RTL           := $(ECO_RTL)
$(ECO_SYNTH)/$(TOP).v: SYNTH_THREADS := $(ECO_THREADS_USED)
$(ECO_SYNTH)/$(TOP).v: $(ECO_HASHES)/synth.sha256
	@mkdir -p $(ECO_SYNTH)
	@start=$$(date +%s); \
	  $(call synthesize,$(ECO_SYNTH)/synth.log) || { tail -20 $(ECO_SYNTH)/synth.log; exit 1; }; \
	  echo "eco synthesis: $$(( $$(date +%s) - start )) s"
	@grep -h "FLOW-040" $(ECO_SYNTH)/synth.log

$(ECO_SYNTH)/synchronizers.txt: $(ECO_SYNTH)/$(TOP).v ;

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------

eco-cones: $(ECO_CONES)/changes.tcl

$(ECO_CONES)/changes.tcl: $(ECO_SYNTH)/$(TOP).v $(ECO_RELEASED)/$(TOP).v $(ECO_RELEASED)/6_final.v scripts/eco_cones.py
	@mkdir -p $(@D)
	python3 scripts/eco_cones.py --released $(ECO_RELEASED)/$(TOP).v --patched $(ECO_SYNTH)/$(TOP).v \
	  --layout $(ECO_RELEASED)/6_final.v --synchronizers $(ECO_SYNTH)/synchronizers.txt \
	  --liberty $(FLOW_SLOW_LIB_FILES) --out $@.new --report $(ECO_CONES)/report.txt
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Layout: the cones on a copy of the routed block
# ----------------------------------------------------------------------------

# The most flops in one scan chain, as the floorplan and scan targets allow
ECO_CHAIN_MOST := 2400

ECO_LAYOUT_INPUTS := $(ECO_CONES)/changes.tcl $(ECO_RELEASED)/5_route.odb $(ECO_RELEASED)/5_route.sdc $(SDC) \
                     flow/config.mk flow/eco_refresh.tcl
$(eval $(call eco_content,layout,$(ECO_LAYOUT_INPUTS),$(PNR_EXE) $(ECO_CHAIN_MOST)))

eco-layout: $(ECO_RESULTS)/5_5_refresh.odb

# The timing stage in func mode copies 5_1_grt.sdc to 5_route.sdc, so the
# released routed constraints stand under that name.
$(ECO_RESULTS)/5_5_refresh.odb $(ECO_RESULTS)/5_5_refresh.v &: $(ECO_HASHES)/layout.sha256
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_RELEASED)/5_route.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) ECO_THREADS=$(ECO_THREADS_USED) ECO_CHANGES=$(abspath $(ECO_CONES)/changes.tcl) ECO_CHAIN_MOST=$(ECO_CHAIN_MOST) \
	  ECO_RELEASED_DB=$(abspath $(ECO_RELEASED)/5_route.odb) ECO_OUTPUT=5_5_refresh.odb \
	  ECO_SDC_FILE=$(abspath $(SDC)) \
	  run RUN_SCRIPT=$(abspath flow/eco_refresh.tcl) RUN_LOG_NAME_STEM=5_5_refresh > /dev/null \
	  || { grep -h "^Functional ECO\|^Error\|ERROR" $(ECO_LOGS)/5_5_refresh.log | grep -v "ECO added\|ECO removed\|ECO routed"; exit 1; }
	@test -f $(ECO_RESULTS)/5_5_refresh.odb || { grep -h "^Error" $(ECO_LOGS)/5_5_refresh.log; exit 1; }
	@grep -h "^Functional ECO" $(ECO_LOGS)/5_5_refresh.log | grep -v "ECO added\|ECO removed\|ECO routed\|ECO: clock of\|ECO: scan "

# ----------------------------------------------------------------------------
# Timing repair in shift and then functional mode
# ----------------------------------------------------------------------------

ECO_TIMING_INPUTS := $(ECO_RESULTS)/5_5_refresh.odb $(ECO_RESULTS)/5_1_grt.sdc $(SDC) $(SHIFT_SDC) flow/config.mk \
                     flow/eco.tcl
$(eval $(call eco_content,timing,$(ECO_TIMING_INPUTS),$(PNR_EXE) $(PNR_ECO_SETTINGS)))

eco-timing: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc &: $(ECO_HASHES)/timing.sha256
	$(call eco_run,$(ECO_VARIANT),shift,5_5_refresh.odb,5_6_eco_shift.odb,NUM_CORES=$(ECO_THREADS_USED)) > /dev/null \
	  || { grep -h "^ECO\|^Error" $(ECO_LOGS)/5_4_eco_shift.log; exit 1; }
	@grep -h "^ECO" $(ECO_LOGS)/5_4_eco_shift.log | grep -v "^ECO added\|^ECO resized\|^ECO removed"
	$(call eco_run,$(ECO_VARIANT),func,5_6_eco_shift.odb,5_route.odb,NUM_CORES=$(ECO_THREADS_USED)) > /dev/null \
	  || { grep -h "^ECO\|^Error" $(ECO_LOGS)/5_4_eco_func.log; exit 1; }
	@grep -h "^ECO" $(ECO_LOGS)/5_4_eco_func.log | grep -v "^ECO added\|^ECO resized\|^ECO removed"
	@touch $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc

# ----------------------------------------------------------------------------
# Final views and GDS of the ECO
# ----------------------------------------------------------------------------

$(eval $(call eco_content,final,$(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_route.sdc flow/config.mk flow/final.tcl,$(PNR_EXE) $(PNR_LAYOUT_SETTINGS)))
$(eval $(call eco_content,gds,$(ECO_RESULTS)/6_final.def flow/config.mk,$(PNR_EXE)))

eco-final: $(ECO_RESULTS)/6_final.def

$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v &: $(ECO_HASHES)/final.sha256
	$(ECO_ORFS) $(PNR_LAYOUT_SETTINGS) do-finish
	@grep -h "^Final " $(ECO_LOGS)/6_report.log

eco-gds: $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/design.json

$(ECO_RESULTS)/6_final.gds: $(ECO_HASHES)/gds.sha256
	$(ECO_ORFS) $(PNR_LAYOUT_SETTINGS) do-gds

# ----------------------------------------------------------------------------
# Equivalence of the ECO netlist with the patched RTL
# ----------------------------------------------------------------------------

ECO_EQUIVALENCE_DIR := $(ECO_DIR)/equivalence
ECO_NETLIST         ?= $(ECO_RESULTS)/6_final.v

eco-equivalence: $(ECO_NETLIST) $(ECO_SYNTH)/$(TOP).v
	@rm -rf $(ECO_EQUIVALENCE_DIR) && mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	$(call equivalence_reference,$(ECO_EQUIVALENCE_DIR)/in/ref.v) \
	  > $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1
	$(call equivalence_job,$(ECO_EQUIVALENCE_DIR),$(ECO_NETLIST))
	$(call equivalence_check,$(ECO_EQUIVALENCE_DIR),$(ECO_EQUIVALENCE_DIR)/equivalence.log) \
	  || { tail -5 $(abspath $(ECO_EQUIVALENCE_DIR))/equivalence.log; exit 1; }
	@tail -3 $(ECO_EQUIVALENCE_DIR)/equivalence.log

eco-equivalence: RTL       := $(ECO_RTL)
eco-equivalence: EQUIVALENCE_THREADS := $(ECO_THREADS_USED)
eco-equivalence: SYNTH_DIR := $(ECO_SYNTH)

# ----------------------------------------------------------------------------
# Frozen table of the ECO's sign-off
# ----------------------------------------------------------------------------

# The committed table lists every cell that the ECO removed and every
# register and clock buffer that it added. make eco-frozen writes it from
# the ECO's log; the check fails when the ECO now changes other cells.
ECO_FROZEN       := signoff/runnel_mbist_refresh.frozen.toml
ECO_FROZEN_START := $(RESULTS)/6_final.def

eco_frozen = python3 scripts/eco_frozen.py --log $(ECO_LOGS)/5_5_refresh.log --start $(ECO_FROZEN_START) --out $(1)

.PHONY: eco-frozen eco-frozen-check

eco-frozen: $(ECO_RESULTS)/5_5_refresh.odb
	$(call eco_frozen,$(ECO_FROZEN))

eco-frozen-check: $(ECO_RESULTS)/5_5_refresh.odb
	@$(call eco_frozen,$(ECO_DIR)/frozen.toml)
	@cmp -s $(ECO_DIR)/frozen.toml $(ECO_FROZEN) \
	  || { diff $(ECO_FROZEN) $(ECO_DIR)/frozen.toml | head -20; \
	       echo "eco: the ECO's changes differ from $(ECO_FROZEN) (make eco-frozen writes it anew)"; exit 1; }
	@echo "eco: the ECO's changes match $(ECO_FROZEN)"
