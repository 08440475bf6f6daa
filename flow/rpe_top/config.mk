# ============================================================================
# config.mk
# OpenROAD flow settings for rpe_top
# ============================================================================

RPE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
RPE_ROOT := $(abspath $(RPE_FLOW)/../..)

export DESIGN_NAME     = rpe_top
export DESIGN_NICKNAME = rpe_top
export PLATFORM        = asap7

# ----------------------------------------------------------------------------
# Sources and views
# ----------------------------------------------------------------------------
include $(RPE_FLOW)/sources.mk

export VERILOG_FILES     ?= $(foreach m,$(RPE_TOP_RTL),$(RPE_ROOT)/rtl/$(m).sv)
export SDC_FILE          ?= $(RPE_ROOT)/constraints/rpe_top/flow.sdc
export BLOCK_SDC          = $(SDC_FILE)
export BLOCK_SETUP        = $(RPE_FLOW)/setup.tcl
export SYNTH_HDL_FRONTEND = slang

SLICE_VIEWS    ?= $(RPE_ROOT)/build/rpe_slice/views
SLICE_LEF      ?= $(SLICE_VIEWS)/rpe_slice.lef
SLICE_LIB_SLOW ?= $(SLICE_VIEWS)/rpe_slice_slow.lib
SLICE_LIB_FAST ?= $(SLICE_VIEWS)/rpe_slice_fast.lib

export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER                  = WC
export ASAP7_USE_VT            = RVT LVT
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =

# Egress control registers kept apart from their copies
export SYNTH_CANONICALIZE_TCL  = $(RPE_FLOW)/register_copies.tcl

# ----------------------------------------------------------------------------
# Corners for timing repair
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Three 225 um columns with 18 um gaps between a 28 um west strip and a
# 20 um east strip, and two 160 um rows over a 12 um south strip with a
# 40 um spine between them (setup.tcl gives the reasons).
export DIE_AREA  = 0 0 760 373.7
export CORE_AREA = 0.216 0.27 759.78 373.43

export FOOTPRINT_TCL         = $(RPE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL    = $(RPE_ROOT)/flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL   = $(RPE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL  = $(RPE_FLOW)/floorplan.tcl
export PDN_TCL               = $(RPE_FLOW)/pdn.tcl
export POST_PDN_TCL          = $(RPE_FLOW)/pdn_finish.tcl
export MACRO_ROWS_HALO_X     = 1.0

# The top's tap and end cap cells are the slices' own, the LVT TAPCELL,
# though the top's first flavor is RVT. Sign-off's well check counts as a
# tap only a master that the top itself places, so with the RVT tap every
# n-well inside the six slices, tied by the slices' LVT taps, read as
# untied: 3,096 in runs x and ae, the same count on both floorplans
# (runs/rpe_top_route_8.rst). A tap cell holds no transistor, so its
# flavor changes nothing else.
export TAP_CELL_NAME         = TAPCELL_ASAP7_75t_L
export MACRO_ROWS_HALO_Y     = 0.5
export MAX_ROUTING_LAYER     = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The packers and merge stage of a column gather at the slices' drain pins,
# and at 0.60 the clock tree's buffers found no site there (run r). At 0.50
# the spines' east halves, the west strip and the gaps reached 60% to 88% of
# cell area in 10 um squares after the tree (trial C), where most of the
# first detailed-route round's markers stood, while the spines' west halves
# stayed empty. At 0.40 the placer spreads the spine and the west strip, and
# raises the target itself for the fenced narrows, which need 0.51
# (GPL-0302); 0.35 cost 40 ps of placed slack (runs/rpe_top_route_6.rst).
export PLACE_DENSITY = 0.40

# Routability inflation is kept off. Over the slices only M6 and M7 are open,
# so the congestion estimate is high everywhere, and inflating cells inside
# the 12 um channels only pushes them against their fences.
export GPL_ROUTABILITY_DRIVEN = 0

# Timing-driven placement is off too. Its rebuffering pass stops with
# RSZ-2008 (wire step options empty) on the scan_en port buffer, and the
# regions already hold every unit beside the slice pins it serves.
export GPL_TIMING_DRIVEN = 0

# With every cell in a region, the Nesterov step of the stock 1.05 diverged
# in one of the edge strips (GPL-0307), so the step is held smaller.
export MAX_PLACE_STEP_COEF = 1.02
export PRE_RESIZE_TCL        = $(RPE_FLOW)/wire_rc.tcl
export POST_RESIZE_TCL       = $(RPE_FLOW)/resize_free.tcl
export POST_GLOBAL_PLACE_TCL = $(RPE_ROOT)/flow/scripts/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL  = $(RPE_FLOW)/legalize.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The tree builder reads each slice's insertion delay from its Liberty view
# (min and max clock tree path) and reaches the slice's clk pin that much
# earlier than the top's own flops.
#
# The stock tree built 2,034 BUFx24 and 1,400 dummy loads for the 29,000
# flops, and their pile-up in the spine left 216 cells without a site
# (rpe_top_place_3, run r). The tree is built from BUFx4 to BUFx12 without
# dummy loads, and kept off the slices.
export PRE_CTS_TCL            = $(RPE_FLOW)/clock_setup.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -obstruction_aware \
                                -dont_use_dummy_load -root_buf BUFx12_ASAP7_75t_R \
                                -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(RPE_FLOW)/clock.tcl
export HOLD_SLACK_MARGIN      = 10

# Repair aims 20% inside the slew and capacitance limits, as the slice's
# does: run am's routed top read 2,610 pins over the 320 ps slew limit at SS
# (runs/rpe_top_route_14.rst), where no repair had run on routed estimates.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Layer derates and clock routing rules (route.tcl gives the reasons).
export PRE_GLOBAL_ROUTE_TCL  = $(RPE_FLOW)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(RPE_FLOW)/route_done.tcl

# Timing is repaired after the tree (clock.tcl) on placement estimates, and
# again in the global-route stage on the global route's parasitics: run am,
# which skipped the second repair, read -86.7 ps after the tree and -253.8 ps
# on its routed wires, on long nets with weak drivers and slews up to 650 ps
# (runs/rpe_top_route_14.rst, section 5).
export SKIP_INCREMENTAL_REPAIR = 0
export SKIP_REPORT_METRICS     = 1

# The kit has no antenna diode, so antenna repair in the global-route stage
# only checks, and on the top that check left no global routes behind for
# the parasitic estimate after it (EST-0005). It is skipped; antennas are
# checked after detailed routing.
export SKIP_ANTENNA_REPAIR = 1

# Global routing goes on to detailed routing with what overflow is left
# after five extra iterations. On the top each iteration took about three
# minutes and ten of them lowered the congested cells only from 10,516 to
# 10,240, most of them vertical over the slices, where the router counts
# M7 as taken (runs/rpe_top_route_2.rst).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -verbose -allow_congestion

# The detailed route runs its full schedule of rounds in one call. A round
# on the top takes about an hour at first (run w of runs/rpe_top_route_3.rst:
# 77 minutes for round 0 on 12 threads), so route_start.tcl has the router
# write a snapshot after each round, and route_resume.tcl goes on from the
# newest snapshot when a session ended the call. Antenna repair after it is
# skipped, since without a diode cell each round of it is only another
# detailed route; the antennas are checked and reported.
export PRE_DETAIL_ROUTE_TCL          = $(RPE_FLOW)/route_start.tcl
export DETAILED_ROUTE_END_ITERATION ?= 64
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# route_more.tcl then writes the routed database as a checkpoint and can
# call the router again on it, up to ROUTE_MORE_CALLS times, while
# violations remain. A further call treats the wires as an initial route.
# With the full schedule in the first call, none is made by default.
export POST_DETAIL_ROUTE_TCL = $(RPE_FLOW)/route_more.tcl
export ROUTE_MORE_CALLS     ?= 0
export ROUTE_MORE_END_ITER  ?= 6
export ROUTE_DEADLINE       ?=

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
# The flow's own drop analysis is left out at the top. It knows only VDD and
# VSS, feeds them over every top strap instead of the bumps, and stops on the
# platform's resistance-free M8 and M9 (PSM-0021). The top's drop is judged
# from its bumps by make ir-early and by the sign-off.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
