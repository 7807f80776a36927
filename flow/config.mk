# ============================================================================
# config.mk
# Flow settings of the block, by stage
# ============================================================================

export DESIGN_NAME     = runnel_mbist
export DESIGN_NICKNAME = runnel_mbist
export PLATFORM        = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

# ----------------------------------------------------------------------------
# Inputs, set by the project's Makefile
# ----------------------------------------------------------------------------

export SDC_FILE             ?= $(FLOW_SDC)
export SCAN_SYNCHRONIZERS   ?= $(FLOW_SYNCHRONIZERS)
export PIN_ORDER_FILE       = $(FLOW_DIR)/pin_order.csv

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
MACRO_LEFS  = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
MACRO_LIBS  = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform's bar, less the clock gates, the SDFH scan flops and the HB
# delay cells, which the plan needs. DFFHQx4 has no scan twin, so flops map to
# DFFHQN cells whose SDFH twins the scan swap takes.
BARRED_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* HAxp*_ASAP7* INVxp*_ASAP7* \
               MAJIxp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
               SDFL* DFFHQx4* DFFLQx4*
override export DONT_USE_CELLS = $(BARRED_CELLS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl


export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2

export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.62
export BUFFER_PORTS_ARGS     = -buffer_cell BUFx2_ASAP7_75t_R
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/views.tcl
export SCAN_CHAIN_CLOCKS     = clk_core clk_core clk_core clk_core clk_core rclk0 rclk1 pclk

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 0
