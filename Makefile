# ============================================================================
# Makefile
# Build entry for the Emden-RPE partitions and top
# ============================================================================

BLOCK     ?= rpe_slice
NUM_CORES ?= 6
FLOW_HOME ?= /opt/orfs/flow
WORK       = build/$(BLOCK)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# A partition lists its RTL in designs/BLOCK.json, the top in design.json.
json_files  = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
DESIGN_JSON = $(firstword $(wildcard designs/$(BLOCK).json) design.json)
RTL_FILES  ?= $(call json_files,$(DESIGN_JSON))

# ----------------------------------------------------------------------------
# Cells barred from mapping and repair
# ----------------------------------------------------------------------------
# The platform overwrites DONT_USE_CELLS from its own config, so the list is
# passed on the command line. DFFHQx4 has no scan twin, and SDF and ICG cells
# come only from the scan swap and the rpe_clock_gate wrapper.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# ORFS's own stages are not safe under a parallel make: a floorplan under
# make -j2 ci stopped with Error 2 and no message. Its calls run with -j1.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       FLOW_HOME=$(FLOW_HOME) \
       DESIGN_CONFIG=flow/$(BLOCK)/config.mk \
       WORK_HOME=$(WORK) \
       RESULTS_DIR=$(WORK)/results \
       LOG_DIR=$(WORK)/logs \
       REPORTS_DIR=$(WORK)/reports \
       OBJECTS_DIR=$(WORK)/objects \
       NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES="$(RTL_FILES)" \
       DONT_USE_CELLS="$(DONT_USE)" \
       $(if $(SDC_FILE),SDC_FILE=$(SDC_FILE))

# ----------------------------------------------------------------------------
# Stage stamps
# ----------------------------------------------------------------------------
# build/ outlives the checkout, whose file dates are always new, so a stage
# is rerun when the content of its inputs changes, not their dates. Each
# stage keeps the hashes of its inputs in build/BLOCK/stamps. When they
# match and the results exist, ORFS is not called. Otherwise the stage and
# every stage after it are cleared and run again. ADOPT=1 stamps results
# that already exist instead, for a build folder known to match the checkout.
# DRY=1 only says which stages would run again, and changes nothing.
STAGE = python3 flow/scripts/stage.py$(if $(ADOPT), --adopt)$(if $(DRY), --dry)

# A script is an input of the first stage that reads it, and every other
# script of the block is a floorplan input. ports.sdc reads the sign-off's
# SDC procedures. The core count is left out, since it does not change the
# results. Of the constraints, the flow reads flow.sdc and the files that it
# sources; the sign-off modes' SDCs are no stage's input.
flow_sdc_rpe_slice       = $(addprefix constraints/rpe_slice/,flow.sdc clocks.sdc drive.sdc ports.sdc)
flow_sdc_rpe_top         = $(addprefix constraints/rpe_top/,flow.sdc clocks.sdc drive.sdc ports.sdc crossings.sdc)
stage_files_synth        = flow/$(1)/config.mk $(wildcard flow/$(1)/register_copies.tcl) $(flow_sdc_$(1)) /opt/signoff/sdc.tcl
stage_files_global_place = flow/scripts/post_global_place.tcl flow/scripts/scan_stitch.tcl
stage_files_place        = flow/scripts/post_resize.tcl
stage_files_cts          = $(wildcard flow/$(1)/clock.tcl)
stage_files_scripts      = $(wildcard flow/lib/*.tcl flow/$(1)/*.tcl flow/scripts/*.tcl)
stage_files_late         = $(stage_files_global_place) $(stage_files_place) flow/$(1)/clock.tcl flow/$(1)/wire_rc.tcl flow/$(1)/clock_setup.tcl \
                           flow/$(1)/clock_trunk.tcl flow/$(1)/route.tcl flow/$(1)/route_layers.tcl flow/$(1)/route_done.tcl \
                           flow/scripts/write_views.tcl flow/scripts/save_image.tcl flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/drc_nets.tcl \
                           flow/$(1)/eco_edits.tcl \
                           flow/scripts/slew_swap.tcl flow/scripts/slew_check.tcl flow/$(1)/route_more.tcl \
                           flow/$(1)/route_start.tcl flow/$(1)/route_resume.tcl \
                           flow/scripts/scan_order.tcl flow/scripts/route_args.tcl flow/scripts/input_sources.tcl \
                           flow/$(1)/resize_free.tcl flow/$(1)/final.tcl flow/scripts/setup_swap.tcl flow/scripts/setup_check.tcl
stage_files_floorplan    = $(filter-out $(call stage_files_late,$(1)) $(call stage_files_synth,$(1)),$(call stage_files_scripts,$(1)))

# After synthesis each stage calls the ORFS steps themselves (do-*), not
# their result files, because ORFS rebuilds from synthesis whenever any
# source is newer than a result, and the stamps above already decide that.
DO_GLOBAL_PLACE = do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
DO_PLACE        = do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
DO_ROUTE        = do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

SYNTH_VARS = 'VERILOG_FILES=$(RTL_FILES)' 'DONT_USE=$(DONT_USE)' 'SDC_FILE=$(SDC_FILE)' 'FLOW_HOME=$(FLOW_HOME)'

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth floorplan global_place place cts global_route route finish
synth:
	$(STAGE) $(WORK) synth --vars $(SYNTH_VARS) \
	  --files $(RTL_FILES) $(SDC_FILE) $(call stage_files_synth,$(BLOCK)) -- $(ORFS) synth

floorplan: synth
	$(STAGE) $(WORK) floorplan --files $(call stage_files_floorplan,$(BLOCK)) -- $(ORFS) do-floorplan

# Global placement runs the scan stitch and the flow checks, and is as far
# as CI takes the flow.
global_place: floorplan
	$(STAGE) $(WORK) global_place --files $(stage_files_global_place) -- $(ORFS) $(DO_GLOBAL_PLACE)

place: global_place
	$(STAGE) $(WORK) place --files $(stage_files_place) -- $(ORFS) $(DO_PLACE)

cts: place
	$(STAGE) $(WORK) cts --files $(call stage_files_cts,$(BLOCK)) -- $(ORFS) do-cts

global_route: cts
	$(STAGE) $(WORK) global_route -- $(ORFS) do-5_1_grt

# Detailed route with antenna repair and fill cells, then metal fill, the
# final reports with extraction, and the GDS.
route: global_route
	$(STAGE) $(WORK) route -- $(ORFS) $(DO_ROUTE)

# The slice's finish also swaps cells between threshold-voltage flavours for
# setup and hold on the routed wires (flow/rpe_slice/final.tcl), against the
# functional mode's sign-off constraints.
FINISH_FILES_rpe_slice = flow/rpe_slice/final.tcl flow/scripts/setup_swap.tcl flow/scripts/setup_check.tcl \
                         $(addprefix constraints/rpe_slice/,func.sdc clocks.sdc drive.sdc ports.sdc)
FINISH_VARS_rpe_slice  = PRE_FINAL_REPORT_TCL=$(abspath flow/rpe_slice/final.tcl) \
                         SETUP_CHECK_SDC=$(abspath constraints/rpe_slice/func.sdc)

finish: route
	$(STAGE) $(WORK) finish --files flow/scripts/slew_swap.tcl flow/scripts/slew_check.tcl $(FINISH_FILES_$(BLOCK)) -- \
	  $(ORFS) do-finish do-gds $(FINISH_VARS_$(BLOCK))

# Timing ECO on the routed database, written as 5_4_eco.odb beside it, after
# an extraction in a session of its own (flow/scripts/eco_extract.tcl). It
# is not part of the slice's chain: its detailed routing still passes over
# the whole die and takes about an hour (runs/rpe_slice_eco_1.rst).
.PHONY: eco
eco:
	$(ORFS) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(ORFS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# ----------------------------------------------------------------------------
# Restart from one stage, keeping the databases before it
# ----------------------------------------------------------------------------
.PHONY: redo-floorplan redo-place
redo-floorplan:
	rm -f $(WORK)/stamps/floorplan
	$(MAKE) floorplan

redo-place:
	rm -f $(WORK)/stamps/global_place
	$(MAKE) place

# Any other ORFS target, for example orfs-gui_3_place or orfs-run. These
# bypass the stamps.
orfs-%:
	$(ORFS) $*

.PHONY: clean
clean:
	rm -rf $(WORK)/results $(WORK)/logs $(WORK)/reports $(WORK)/objects $(WORK)/stamps

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Each corner is written in a session of its own and has its own stamp.
# VIEW_STAGE picks the database, so that a first abstract can come from the
# floorplan. The database and its SPEF, if any, are inputs of the views, so
# every earlier script reaches them through the database.
VIEW_STAGE ?= 3_place
VIEW_DIR    = $(WORK)/views
VIEW_SOURCE = $(WORK)/results/$(VIEW_STAGE).odb

# $(1) corner, $(2) further ORFS settings
define write_view
$(STAGE) $(WORK) views_$(1) --vars VIEW_STAGE=$(VIEW_STAGE) \
  --files $(VIEW_SOURCE) $(basename $(VIEW_SOURCE)).spef \
  $(call stage_files_synth,$(BLOCK)) $(wildcard constraints/$(BLOCK)/views.sdc flow/lib/*.tcl flow/$(BLOCK)/setup.tcl) flow/scripts/write_views.tcl \
  --outputs $(VIEW_DIR)/$(BLOCK)_$(1).lib $(VIEW_DIR)/$(BLOCK).lef -- \
  $(ORFS) run RUN_SCRIPT=flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(1) \
  CORNERS=$(1) $(2) VIEW_DIR=$(VIEW_DIR) VIEW_SOURCE=$(VIEW_SOURCE)
endef

.PHONY: views abstract
views:
	$(call write_view,slow)
	$(call write_view,fast)

abstract:
	$(MAKE) views VIEW_STAGE=2_floorplan

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
IMAGE_STAGE ?= 3_place
IMAGE_FILE  ?= runs/$(BLOCK)_place.png
IMAGE_WIDTH ?= 900

.PHONY: image
image:
	QT_QPA_PLATFORM=offscreen IMAGE_SOURCE=$(WORK)/results/$(IMAGE_STAGE).odb IMAGE_FILE=$(WORK)/image.png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	  openroad -no_init -gui -exit flow/scripts/save_image.tcl
	convert $(WORK)/image.png -resize 700x -colors 16 $(IMAGE_FILE)

# ============================================================================
# Continuous integration
# ============================================================================
# make ci runs the landing checks: sign-off of the sources at both levels,
# the slice flow through global placement, the early sign-off of both levels
# and the floorplan check, which must also catch the bad case in tests/cases.
# ci-function and the flow share nothing, so make -j2 ci runs them side by
# side.
CI_OUT       = build/ci
CI_PLACED    = build/rpe_slice/results/3_3_place_gp.odb
CI_TOP_SYNTH = build/rpe_top/results/1_2_yosys.v
CI_FUNCTION  = lock,design,bench,mutants,coverage

.PHONY: ci ci-function ci-place ci-early ci-floorplan check-floorplan check-floorplan-case
ci: ci-function ci-place ci-early ci-floorplan

# The slice bench at 8 lanes holds the drain-bound rate at k = 1 to 512
# cycles, which the sign-off bench at 16 lanes cannot show.
ci-function:
	signoff run signoff/rpe_slice.toml --only $(CI_FUNCTION) --out $(CI_OUT)/rpe_slice
	$(MAKE) -C tests/unit lanes8
	signoff run signoff/rpe_top.toml --only $(CI_FUNCTION) --out $(CI_OUT)/rpe_top

ci-place:
	$(MAKE) BLOCK=rpe_slice global_place

ci-early: ci-place
	signoff run signoff/rpe_slice.toml --early $(CI_PLACED) --out $(CI_OUT)/rpe_slice-early
	$(MAKE) -j1 BLOCK=rpe_slice views views-typical VIEW_STAGE=3_3_place_gp
	$(MAKE) top-synth
	signoff run signoff/rpe_top.toml --early $(CI_TOP_SYNTH) --out $(CI_OUT)/rpe_top-early

# The top's sign-off also times the slice at TT, so a typical view is written
# beside the slow and fast ones.
.PHONY: views-typical
views-typical:
	$(call write_view,typical,'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)')

ci-floorplan: ci-place check-floorplan-case check-drc-nets-case check-guide-mend-case
	$(MAKE) check-floorplan BLOCK=rpe_slice FLOORPLAN_DESIGN=$(CI_PLACED)

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
FLOORPLAN_DESIGN ?= $(WORK)/results/3_place.odb

check-floorplan:
	FLOORPLAN_LEVEL=$(BLOCK) FLOORPLAN_DESIGN=$(FLOORPLAN_DESIGN) \
	  FLOORPLAN_CONFIG=flow/$(BLOCK)/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl

# The case has in_valid on the north edge. The check must end with status 1
# and name that pin.
check-floorplan-case:
	mkdir -p $(CI_OUT)
	FLOORPLAN_LEVEL=rpe_slice FLOORPLAN_DESIGN=tests/cases/slice_pin_north.def \
	  FLOORPLAN_CONFIG=flow/rpe_slice/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -exit -threads 1 scripts/check_floorplan.tcl \
	  > $(CI_OUT)/floorplan_case.log 2>&1; test $$? -eq 1
	grep -q 'FAIL  pins/south .*in_valid (N)' $(CI_OUT)/floorplan_case.log
	@echo "bad case caught: in_valid on the north edge"

# The ECO reads the nets to route again from the detailed router's report
# (flow/scripts/drc_nets.tcl). It must name both nets of the good case, and
# stop on the bad case, whose violation names no net.
.PHONY: check-drc-nets-case
check-drc-nets-case:
	mkdir -p $(CI_OUT)
	tclsh flow/scripts/drc_nets.tcl tests/cases/drc_report_two_nets.rpt > $(CI_OUT)/drc_nets_good.log
	test "$$(grep -v '^drc_nets:' $(CI_OUT)/drc_nets_good.log | tr '\n' ' ')" = 'in_data[515] u_stage0.rd\[31\] '
	! tclsh flow/scripts/drc_nets.tcl tests/cases/drc_report_no_net.rpt > $(CI_OUT)/drc_nets_bad.log 2>&1
	grep -q 'names no net' $(CI_OUT)/drc_nets_bad.log
	@echo "bad case caught: a violation that names no net"

# The guide mend (flow/scripts/guide_mend.py) on a block of its own
# (tests/cases/guide_mend): its check must end with status 1 on net n1,
# whose guides run on M6 through the block's obstruction; the mend must then
# leave no such guide, and keep n2's guides as they were.
GUIDE_CASE = PYTHONHASHSEED=0 openroad -python -no_init
.PHONY: check-guide-mend-case
check-guide-mend-case:
	mkdir -p $(CI_OUT)/guide_mend
	$(GUIDE_CASE) tests/cases/guide_mend/make_case.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef $(CI_OUT)/guide_mend/case.odb > $(CI_OUT)/guide_mend/make.log 2>&1
	$(GUIDE_CASE) flow/scripts/guide_mend.py --check $(CI_OUT)/guide_mend/case.odb > $(CI_OUT)/guide_mend/check.log 2>&1; test $$? -eq 1
	grep -q '^  n1: M6@(20.00,8.00)' $(CI_OUT)/guide_mend/check.log
	! $(GUIDE_CASE) tests/cases/guide_mend/verify.py $(CI_OUT)/guide_mend/case.odb > $(CI_OUT)/guide_mend/verify_bad.log 2>&1
	@echo "bad case caught: n1's guides through the block's M6 obstruction"
	$(GUIDE_CASE) flow/scripts/guide_mend.py $(CI_OUT)/guide_mend/case.odb > $(CI_OUT)/guide_mend/mend.log 2>&1
	grep -q '^after: 0 nets' $(CI_OUT)/guide_mend/mend.log
	$(GUIDE_CASE) tests/cases/guide_mend/verify.py $(CI_OUT)/guide_mend/case.odb > $(CI_OUT)/guide_mend/verify.log 2>&1

# ============================================================================
# Top level
# ============================================================================
# rpe_top is built from its own settings in flow/rpe_top, with every slice a
# black box read from the slice's views in build/rpe_slice/views.
TOP_WORK      = build/rpe_top
TOP_NUM_CORES ?= 4

TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
           FLOW_HOME=$(FLOW_HOME) \
           DESIGN_CONFIG=flow/rpe_top/config.mk \
           WORK_HOME=$(TOP_WORK) \
           RESULTS_DIR=$(TOP_WORK)/results \
           LOG_DIR=$(TOP_WORK)/logs \
           REPORTS_DIR=$(TOP_WORK)/reports \
           OBJECTS_DIR=$(TOP_WORK)/objects \
           NUM_CORES=$(TOP_NUM_CORES) \
           DONT_USE_CELLS="$(DONT_USE)" \
           $(if $(SLICE_VIEWS),SLICE_VIEWS=$(SLICE_VIEWS))

# The top is stamped from its own RTL and from the slice views that it
# reads, so a change inside the slice reaches it only through the views.
include flow/rpe_top/sources.mk
TOP_RTL_FILES   = $(foreach module,$(RPE_TOP_RTL),rtl/$(module).sv)
TOP_SLICE_VIEWS = $(or $(SLICE_VIEWS),build/rpe_slice/views)
TOP_VIEW_FILES  = $(addprefix $(TOP_SLICE_VIEWS)/,rpe_slice.lef rpe_slice_slow.lib rpe_slice_fast.lib)
TOP_SYNTH_VARS  = 'DONT_USE=$(DONT_USE)' 'SLICE_VIEWS=$(TOP_SLICE_VIEWS)' 'FLOW_HOME=$(FLOW_HOME)'

.PHONY: top-synth top-floorplan top-global-place top-place top-cts top-global-route top-route top-finish top-image
top-synth:
	$(STAGE) $(TOP_WORK) synth --vars $(TOP_SYNTH_VARS) \
	  --files $(TOP_RTL_FILES) $(TOP_VIEW_FILES) $(call stage_files_synth,rpe_top) -- $(TOP_ORFS) synth

top-floorplan: top-synth
	$(STAGE) $(TOP_WORK) floorplan --files $(call stage_files_floorplan,rpe_top) -- $(TOP_ORFS) do-floorplan

top-global-place: top-floorplan
	$(STAGE) $(TOP_WORK) global_place --files $(stage_files_global_place) -- $(TOP_ORFS) $(DO_GLOBAL_PLACE)

top-place: top-global-place
	$(STAGE) $(TOP_WORK) place --files $(stage_files_place) flow/rpe_top/wire_rc.tcl flow/rpe_top/resize_free.tcl -- $(TOP_ORFS) $(DO_PLACE)

top-cts: top-place
	$(STAGE) $(TOP_WORK) cts --files $(call stage_files_cts,rpe_top) flow/rpe_top/wire_rc.tcl flow/rpe_top/clock_setup.tcl flow/rpe_top/clock_trunk.tcl \
	  flow/scripts/scan_order.tcl flow/scripts/input_sources.tcl -- $(TOP_ORFS) do-cts

# The global route may leave overflow, and where it steps through a slice's
# edge the detailed router shorts the top net against the slice. The stage
# ends with flow/scripts/guide_mend.py, which takes every guide cell off the
# slices' blocked layers, joins each guide again around them, and stops the
# stage when a cell stays (reports/guide_mend.rpt).
top-global-route: top-cts
	$(STAGE) $(TOP_WORK) global_route --files flow/rpe_top/route.tcl flow/rpe_top/route_layers.tcl flow/rpe_top/route_done.tcl \
	  flow/scripts/guide_mend.py -- $(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-global-route-run

.PHONY: top-global-route-run top-guide-check
top-global-route-run:
	$(TOP_ORFS) do-5_1_grt
	$(TOP_GUIDE_MEND) --report $(TOP_WORK)/reports/guide_mend.rpt $(TOP_WORK)/results/5_1_grt.odb

# The mend's check alone, on the stage's database as it stands.
top-guide-check:
	$(TOP_GUIDE_MEND) --check $(TOP_WORK)/results/5_1_grt.odb

TOP_GUIDE_MEND = PYTHONHASHSEED=0 openroad -python -no_init flow/scripts/guide_mend.py

top-route: top-global-route
	$(STAGE) $(TOP_WORK) route --files flow/rpe_top/route_start.tcl flow/rpe_top/route_more.tcl -- $(TOP_ORFS) $(DO_ROUTE)

# When a session ended the route stage's call, top-route-resume goes on from
# the router's newest snapshot (flow/rpe_top/route_start.tcl), runs the fill
# step, and stamps the stage with the inputs as they are.
.PHONY: top-route-resume
top-route-resume:
	$(TOP_ORFS) run RUN_SCRIPT=flow/rpe_top/route_resume.tcl RUN_LOG_NAME_STEM=5_2_route_resume
	$(TOP_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	python3 flow/scripts/stage.py --adopt $(TOP_WORK) route --files flow/rpe_top/route_start.tcl flow/rpe_top/route_more.tcl -- true

# The GDS takes in the slice's own, so that the top's stream holds the whole
# layout that sign-off reads.
TOP_SLICE_GDS = build/rpe_slice/results/6_final.gds

# Timing ECO on the routed top, in two sessions, outside the chain.
# flow/scripts/eco_extract.tcl extracts the route stage's database,
# 5_3_fillcell.odb, which stays as the route stage left it; an extraction in
# the ECO's own session made its detailed route count 626,757 violations a
# tenth of the way through its first round (runs/rpe_top_route_16.rst).
# flow/scripts/eco.tcl then reads that extraction, moves two register clock
# pins (flow/rpe_top/eco_edits.tcl, which names registers of run an's
# layout, commit e831d8e, and stops when one is missing), repairs slew, load,
# setup and hold against the functional mode's sign-off constraints
# (constraints/rpe_top/eco.sdc), legalizes the new and resized cells only,
# routes again every net that changed and every net that the route stage's
# violation report names, and writes 5_4_eco.odb. On run an's routed top its
# detailed route stopped in its third round with DRT-1231, a pin without an
# access point (runs/rpe_top_route_16.rst), so top-finish reads the route
# stage's database. TOP_ECO_END_ITER is the last round of its detailed route.
TOP_ECO_FILES = flow/scripts/eco.tcl flow/scripts/eco_extract.tcl flow/scripts/drc_nets.tcl flow/scripts/route_args.tcl \
                flow/rpe_top/route_layers.tcl flow/rpe_top/eco_edits.tcl \
                $(filter-out constraints/rpe_top/flow.sdc,$(wildcard constraints/rpe_top/*.sdc))
TOP_ECO_END_ITER ?= 10
.PHONY: top-eco
top-eco: top-route
	$(STAGE) $(TOP_WORK) eco --outputs $(TOP_WORK)/results/5_4_eco.odb \
	  --vars ECO_END_ITER=$(TOP_ECO_END_ITER) --files $(TOP_ECO_FILES) $(TOP_WORK)/stamps/route -- \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-eco-run

.PHONY: top-eco-run
top-eco-run:
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(TOP_ORFS) run RUN_SCRIPT=flow/scripts/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_SDC=constraints/rpe_top/eco.sdc 'ECO_FREE_PORTS=scan_en=0 scan_mode=0' \
	  ECO_GRT_TCL=$(abspath flow/rpe_top/route_layers.tcl) \
	  ECO_EDIT_TCL=$(abspath flow/rpe_top/eco_edits.tcl) \
	  ECO_DRC_REPORT=$(abspath $(TOP_WORK)/reports/5_route_drc.rpt) \
	  ECO_OUTPUT=5_4_eco.odb ECO_END_ITER=$(TOP_ECO_END_ITER)

# The finish stage swaps cells between threshold-voltage flavours on the
# routed wires before the final report (flow/rpe_top/final.tcl): drivers
# over 95% of their slew limit and the cells of the paths that miss setup
# in the functional mode to a faster one, then those of the paths that miss
# hold to a slower one where setup leaves room. Flavours keep every wire,
# so no route follows.
TOP_FINISH_FILES = $(TOP_SLICE_GDS) flow/rpe_top/final.tcl flow/scripts/slew_swap.tcl flow/scripts/slew_check.tcl \
                   flow/scripts/setup_swap.tcl flow/scripts/setup_check.tcl \
                   $(addprefix constraints/rpe_top/,eco.sdc func.sdc scan_idle.sdc)
top-finish: top-route
	$(STAGE) $(TOP_WORK) finish --files $(TOP_FINISH_FILES) -- $(TOP_ORFS) do-finish do-gds \
	  ADDITIONAL_GDS=$(abspath $(TOP_SLICE_GDS)) PRE_FINAL_REPORT_TCL=$(abspath flow/rpe_top/final.tcl) \
	  SETUP_CHECK_SDC=$(abspath constraints/rpe_top/eco.sdc) SLEW_CHECK_SHARE=0.95

top-image:
	$(MAKE) image BLOCK=rpe_top WORK=$(TOP_WORK) IMAGE_WIDTH=3600 IMAGE_FILE=runs/rpe_top_place.png

# ============================================================================
# Own sign-off scripts
# ============================================================================
# Each script keeps its rules in mk/.
include $(wildcard mk/*.mk)
