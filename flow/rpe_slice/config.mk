# ============================================================================
# config.mk
# OpenROAD flow settings for rpe_slice
# ============================================================================

export DESIGN_NAME     = rpe_slice
export DESIGN_NICKNAME = rpe_slice
export PLATFORM        = asap7

export BLOCK_SETUP     = flow/rpe_slice/setup.tcl

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------
export SDC_FILE          ?= constraints/rpe_slice/flow.sdc
export BLOCK_SDC          = $(SDC_FILE)
export VIEW_SDC           = constraints/rpe_slice/views.sdc
export SYNTH_HDL_FRONTEND = slang

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The first Vt named gives the flops and clock buffers.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# ----------------------------------------------------------------------------
# Corners for timing repair
# ----------------------------------------------------------------------------
# The SRAM has a typical view only, so it serves both corners.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# 4170 sites by 594 rows, so that three slices and their gaps and strips
# come to about 740 um.
export DIE_AREA  = 0 0 225.18 160.38
export CORE_AREA = 1.08 1.08 224.10 159.30

export FOOTPRINT_TCL       = flow/rpe_slice/pins.tcl
export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/rpe_slice/floorplan.tcl
export PDN_TCL             = flow/rpe_slice/pdn.tcl
export POST_PDN_TCL        = flow/rpe_slice/band.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.50
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export POST_RESIZE_TCL       = flow/scripts/post_resize.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = flow/rpe_slice/clock.tcl
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Repair aims 20% inside the slew and capacitance limits, because extraction
# after detailed routing read 806 pins over the 0.32 ns slew limit that the
# estimates at global routing had passed.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# Final slew repair
# ----------------------------------------------------------------------------
# Even 20% inside the limit, one net of 31 pins ended 4.5 ps over 0.32 ns on
# extracted wires (runs/rpe_slice_final_3.rst). Ahead of the final report,
# the drivers of pins over 95% of the limit move to a faster threshold
# voltage of the same footprint, which changes no wire.
export PRE_FINAL_REPORT_TCL = flow/scripts/slew_swap.tcl
export SLEW_CHECK_SHARE     = 0.95
