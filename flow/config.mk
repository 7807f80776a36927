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
# First database
# ----------------------------------------------------------------------------

# Metal-programmable constants whose tie cell pairs the layout keeps, fixed
# beside their readers after global placement
export REVISION_CONSTANTS = u_regs.u_revision
export POST_SYNTH_TCL     = $(FLOW_DIR)/revision_keep.tcl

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
export PRE_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/write_lanes.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL       = $(FLOW_DIR)/revision_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/spares.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/views.tcl
export SCAN_CHAIN_CLOCKS     = clk_core clk_core clk_core clk_core clk_core rclk0 rclk1 pclk

# Write lane data side, fixed at the pins before global placement. Each
# port buffer and inverter stands in a slot as wide as the room cell, which
# filler cells keep free for the routed block's sizing.
export WLANE_FLOP_CELL     = SDFHx4_ASAP7_75t_SL
export WLANE_INVERTER_CELL = INVx3_ASAP7_75t_SL
export WLANE_BUFFER_CELL   = BUFx6f_ASAP7_75t_SL
export WLANE_FLOP_START     = SDFHx1_ASAP7_75t_SL
export WLANE_INVERTER_START = INVx1_ASAP7_75t_SL
export WLANE_BUFFER_START   = BUFx2_ASAP7_75t_SL
export WLANE_SCAN_CELL     = BUFx2_ASAP7_75t_R
export WLANE_INVERTER_ROOM = INVx8_ASAP7_75t_SL
export WLANE_BUFFER_ROOM   = BUFx12f_ASAP7_75t_SL
export WLANE_RESERVE_CELLS = FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SDC path is read again after the tree, when SDC_FILE is no longer set.
export BLOCK_SDC_FILE         = $(FLOW_SDC)

export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1

export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ARGS     = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
                      $(PNR_CTS_OPTIONS)

# Write lane spines, by lane 0 and 1: the feed cell and driver of each
# lane's launch flops and clock gate, one buffer for each eighth of the
# output column below it, the levels of the tree above the nearest leaf
# buffer that feed the lane, and the SLVT cells of the forwarded clock's
# path to its port. Two levels and a delay cell as the feed put the launch
# flops at the tree's mean arrival. The chain of buffers behind the clock
# gate centres each lane's window and slows down from FF to SS as the data
# path does. One driver for the whole column breaks the clock slew limit,
# because the lane's 168 clock pins and the column's wire load it with 120
# to 150 fF, and even BUFx24 gives an edge of over 60 ps into that at TT.
export WCLK_FEED_CELL        = HB1xp67_ASAP7_75t_SL
export WCLK_SPINE_CELL       = BUFx24_ASAP7_75t_SL
export WCLK_SPINE_SEGMENTS   = 8
export WCLK_SEGMENT_CELL     = BUFx12_ASAP7_75t_SL
export WCLK_SPINE_ABOVE_LEAF = 2
export WCLK_GATE_CELL        = ICGx2_ASAP7_75t_SL
export WCLK0_DELAY_CELLS     = BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx3_ASAP7_75t_SL
export WCLK1_DELAY_CELLS     = BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL
export WCLK_PORT_CELL        = BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL

export MACRO_CLOCK_CELL = BUFx8_ASAP7_75t_SL
export SCAN_OUT_CELL    = HB2xp67_ASAP7_75t_R

export HOLD_SLACK_MARGIN = 5

# ----------------------------------------------------------------------------
# ECO on the routed block
# ----------------------------------------------------------------------------

# Register paths are held to the tree's margins (ps) in the functional
# mode and to zero in shift, at every corner, on the router's extracted
# wires. Write window outputs below the target are sized on their data
# side towards the middle of the window, each cell only to a size that
# fits where it stands, because a cell that the legalizer moved lost more
# on its new wire than the size gained. Later rounds size again on the
# rerouted wires while an output gains more than the step (ps). One
# output left below the margin fails the stage.
export ECO_SETUP_MARGIN      = 0
export ECO_HOLD_MARGIN       = $(HOLD_SLACK_MARGIN)
export ECO_SHIFT_HOLD_MARGIN = 0
export ECO_WINDOW_MARGIN     = 4.7
export ECO_WINDOW_TARGET     = 8
export ECO_WINDOW_STEP       = 0.2
export ECO_WINDOW_ROUNDS     = 3
export ECO_THREADS           = 4

# ----------------------------------------------------------------------------
# Fill and final views
# ----------------------------------------------------------------------------

# Every row is filled with the platform's filler and decap cells of all
# three thresholds, after detailed routing.
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final.tcl

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

export NUM_CORES           = 8
export SKIP_REPORT_METRICS = 0
