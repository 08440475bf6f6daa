# ============================================================================
# route_resume.tcl
# Go on with rpe_top's detailed route from its newest snapshot
# ============================================================================

# Run by make top-route-resume when a session ended the route stage's call
# (route_start.tcl explains the snapshots). The router is called with the
# stage's own arguments on the newest snapshot, which it takes as an initial
# route, and the script then ends as the stage's own script does: the
# route_more.tcl hook, the antenna check, and 5_2_route.odb. The make target
# runs the fill step after it and stamps the stage.

source $::env(SCRIPTS_DIR)/load.tcl
set rpe_flow_dir [file dirname [file normalize [info script]]]

set rpe_root $::env(RESULTS_DIR)/5_2_route_snapshots
set rpe_newest ""
set rpe_newest_time 0
foreach snapshot [glob -nocomplain $rpe_root/*/drt_iter*.odb] {
  set modified [file mtime $snapshot]
  if { $modified > $rpe_newest_time } {
    set rpe_newest $snapshot
    set rpe_newest_time $modified
  }
}
if { $rpe_newest eq "" } {
  error "route_resume: no snapshot under $rpe_root"
}
puts "route_resume: going on from $rpe_newest"

# load_design reads from the results folder.
set rpe_relative [string range $rpe_newest [expr { [string length $::env(RESULTS_DIR)] + 1 }] end]
load_design $rpe_relative 5_1_grt.sdc

set rpe_calls [llength [glob -nocomplain -type d $rpe_root/*]]
set ::rpe_snapshot_tag resume$rpe_calls
source $rpe_flow_dir/route_start.tcl

set_propagated_clock [all_clocks]

# The stage's own arguments (the flow's detail_route.tcl)
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"
set ::all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $additional_args {-drc_report_iter_step 5}]

log_cmd detailed_route {*}$::all_args

source $rpe_flow_dir/route_more.tcl

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if { ![design_is_routed] } {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
