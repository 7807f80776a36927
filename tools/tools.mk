# ============================================================================
# tools.mk
# Synthesis, layout and equivalence tools with their options
# ============================================================================

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr
EQCHECK := eqcheck

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The stock flow runs its OpenROAD scripts and the project's hooks on the
# place-and-route tool, which reads and writes its own databases.
PNR_EXE := $(LAYPNR)

# The tree builder spends skew on timing unless a limit bounds it; the
# limit (ps) keeps the registers well inside the specification's 80 ps.
PNR_CTS_OPTIONS := -max_skew 40

PNR_LAYOUT_SETTINGS = PNR_CTS_OPTIONS='$(PNR_CTS_OPTIONS)'

# Hold repair pads by default also the ends that meet the margin narrowly.
# In the routed block's ECO only the ends that miss it are padded: a 3 ps
# miss at 22 ends took 1,399 buffers the default way and 23 this way.
PNR_ECO_HOLD_OPTIONS := -hold_missed_only

PNR_ECO_SETTINGS = PNR_ECO_HOLD_OPTIONS='$(PNR_ECO_HOLD_OPTIONS)'

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS := 8
SYNTH_EFFORT  := medium

# Slow corner libraries with the macros' views last, the flow's barred
# cells and tie cells, and the reset synchronizers that scan leaves plain.
SYNTH_SETTINGS = \
  SYNTH_TOP='$(TOP)' \
  SYNTH_OUT='$(SYNTH_DIR)' \
  SYNTH_SOURCES='$(RTL)' \
  SYNTH_SDC='$(SDC)' \
  SYNTH_LIBS='$(FLOW_SLOW_LIB_FILES)' \
  SYNTH_LEFS='$(FLOW_TECH_LEF) $(FLOW_SC_LEF) $(FLOW_ADDITIONAL_LEFS)' \
  SYNTH_DONT_USE='$(FLOW_DONT_USE_CELLS)' \
  SYNTH_TIE_CELLS='$(FLOW_TIEHI_CELL_AND_PORT) $(FLOW_TIELO_CELL_AND_PORT)' \
  SYNTH_SYNC_MODULES='reset_domain sync_2ff' \
  SYNTH_UNIT_DEPTH=2 \
  SYNTH_THREADS=$(SYNTH_THREADS) \
  SYNTH_EFFORT=$(SYNTH_EFFORT)

# $(call synthesize,LOG)
synthesize = env $(SYNTH_SETTINGS) $(GATESYN) tools/synth.tcl > $(1) 2>&1

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The job runs in its own folder with its inputs one folder below. The
# scan outputs come off the reference and off a copy of the netlist, and
# scan_en is held at 0, so that the stitched chains drop out of the proof.
EQUIVALENCE_CLOCKS := clk_core rclk0 rclk1 pclk
EQUIVALENCE_BUDGET := 1800
EQUIVALENCE_THREADS ?= 8

# $(call equivalence_reference,OUT)
equivalence_reference = $(GATESYN) ref --top $(TOP) $(foreach lib,$(FLOW_SLOW_LIB_FILES),--lib $(lib)) \
  --remove-port scan_out --findings $(1).findings --threads $(EQUIVALENCE_THREADS) -o $(1) $(RTL)

# $(call equivalence_job,FOLDER,NETLIST)
equivalence_job = tclsh tools/equivalence_job.tcl $(1) $(2) $(TOP) '$(EQUIVALENCE_CLOCKS)' \
  '$(FLOW_SLOW_LIB_FILES)' $(SYNTH_DIR)/stages $(EQUIVALENCE_BUDGET) $(EQUIVALENCE_THREADS)

# $(call equivalence_check,FOLDER,LOG)
equivalence_check = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > $(abspath $(2)) 2>&1

# ----------------------------------------------------------------------------
# Gate-level simulation
# ----------------------------------------------------------------------------

# The routed netlist runs in four states with the kit's cell models, without
# their specify blocks, so it starts from X and has no timing. Files without
# a timescale (the netlist and the generated cell models) take 1ns/1ps.
SIM         := poppy sim
SIM_THREADS := 4
SIM_OPTIONS := -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) \
               --build-threads $(SIM_THREADS) --seed 1

# $(call gate_simulation,FILE_LIST,TOP,LOG,MORE_FILES)
gate_simulation = $(SIM) -f $(1) $(4) --top $(2) $(SIM_OPTIONS) > $(3) 2>&1

# ----------------------------------------------------------------------------
# Testbench simulation
# ----------------------------------------------------------------------------

# The testbench runs on RTL in four states, from the root of the repository,
# with the threads and seed of the gate-level runs.
BENCH_SIM_OPTIONS := --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1

# $(call bench_simulation,FILE_LIST,TOP,LOG,MORE_FILES)
bench_simulation = $(SIM) -f $(1) $(4) --top $(2) $(BENCH_SIM_OPTIONS) > $(3) 2>&1
