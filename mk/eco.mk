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
# The PAUSE case on release 2.1's RTL
# ----------------------------------------------------------------------------

# The patched testbench runs the sweeps run, which holds the PAUSE case, on
# the released RTL at each grade. Release 2.1 sends the refreshes of a PAUSE
# count about 23 intervals late (design review row W3), so the run must fail
# in both lanes on the bound of the count, by 22 to 24 intervals. Every other
# failure line must come from the same count: a single refresh over the
# bound, or the channel model's refresh order, which release 2.1 breaks in
# that count. A pass, a crash, the watchdog or any other failure fails the
# target.
ECO_PAUSE_DIR     := $(ECO_DIR)/pause_2_1
ECO_PAUSE_RTL     := rtl
ECO_PAUSE_RUN     := +test=sweeps
ECO_PAUSE_PERIODS := 0.769 0.888
ECO_BENCH_CELLS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

define ECO_PAUSE_VERDICT
/\[sweeps\] PAUSE of 80 refresh intervals/ { inside = 1 }
/BENCH PASS/ { passed = 1 }
/BENCH FAIL: [0-9]+ errors$$/ { closed = 1; next }
/BENCH FAIL/ {
  if (inside && /lane [01]: [0-9]+ of [0-9]+ refreshes of the PAUSE count over the bound, worst [0-9.]+ intervals/) {
    match($$0, /worst [0-9.]+ intervals/)
    split(substr($$0, RSTART, RLENGTH), words, " ")
    lanes++
    lateness = lateness " " words[2]
    if (words[2] + 0 < 22 || words[2] + 0 > 24) {
      wrong++
      print "eco: " period " ns, a lateness other than about 23 intervals: " $$0
    }
  } else if (inside && (/PAUSE refresh [0-9]+ over the bound/ ||
                        /HBM model: refresh [0-9]+ to sid [0-3] bank [0-9]+ while pair [0-9]+ was eligible$$/ ||
                        /HBM model: at .* not sent in a free row slot with sid [0-3] bank [0-9]+ eligible \(idle\)$$/)) {
    same++
  } else if (++wrong <= 10) {
    print "eco: " period " ns, a failure other than the PAUSE bound: " $$0
  }
}
END {
  if (passed || status == 0) {
    print "eco: " period " ns, the run passed, where release 2.1's RTL must fail the PAUSE case"
    exit 1
  }
  if (!closed) {
    print "eco: " period " ns, the run ended without the testbench's verdict (exit " status ")"
    exit 1
  }
  if (lanes != 2) {
    print "eco: " period " ns, " lanes + 0 " lanes over the PAUSE bound, 2 expected"
    exit 1
  }
  if (wrong)
    exit 1
  print "eco: " period " ns, over the PAUSE bound by" lateness " intervals in lanes 0 and 1, " same " more lines from the same count"
}
endef
export ECO_PAUSE_VERDICT

eco-pause-2-1: $(ECO_DIR)/rtl.done
	@rm -rf $(ECO_PAUSE_DIR) && mkdir -p $(ECO_PAUSE_DIR)
	@sed 's,^tb/,$(ECO_DIR)/tb/,; s,^rtl/,$(ECO_PAUSE_RTL)/,' $(ECO_DIR)/tb/tb.f > $(ECO_PAUSE_DIR)/bench.f
	@for period in $(ECO_PAUSE_PERIODS); do \
	  log=$(ECO_PAUSE_DIR)/sweeps_$$period.log; \
	  echo "eco: $(ECO_PAUSE_RUN) on $(ECO_PAUSE_RTL)/ at $$period ns, $$log"; \
	  $(call bench_simulation,$(ECO_PAUSE_DIR)/bench.f,runnel_mbist_tb,$$log,$(ECO_BENCH_CELLS) $(ECO_PAUSE_RUN) +period_ns=$$period); \
	  awk -v status=$$? -v period=$$period "$$ECO_PAUSE_VERDICT" $$log || exit 1; \
	done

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

eco-equivalence: $(ECO_RESULTS)/6_final.v $(ECO_DIR)/rtl.done $(ECO_SYNTH)/$(TOP).v
	@rm -rf $(ECO_EQUIVALENCE_DIR) && mkdir -p $(ECO_EQUIVALENCE_DIR)/in
	$(call equivalence_reference,$(ECO_EQUIVALENCE_DIR)/in/ref.v) > $(ECO_EQUIVALENCE_DIR)/reference.log 2>&1
	$(call equivalence_job,$(ECO_EQUIVALENCE_DIR),$(ECO_RESULTS)/6_final.v)
	$(call equivalence_check,$(ECO_EQUIVALENCE_DIR),$(ECO_EQUIVALENCE_DIR)/equivalence.log) \
	  || { tail -5 $(abspath $(ECO_EQUIVALENCE_DIR))/equivalence.log; exit 1; }
	@tail -3 $(ECO_EQUIVALENCE_DIR)/equivalence.log

eco-equivalence: RTL       := $(ECO_RTL)
eco-equivalence: SYNTH_DIR := $(ECO_SYNTH)

# ----------------------------------------------------------------------------
# Layers that the change leaves as they were
# ----------------------------------------------------------------------------

.PHONY: eco-layers
eco-layers: $(ECO_RESULTS)/6_final.gds
	@mkdir -p $(ECO_DIR)
	$(PYTHON_EXE) scripts/gds_layer_compare.py $(RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.gds \
	  > $(ECO_DIR)/layers.txt 2>&1 || { tail -5 $(ECO_DIR)/layers.txt; exit 1; }
	@cat $(ECO_DIR)/layers.txt
