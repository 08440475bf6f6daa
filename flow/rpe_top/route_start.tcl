# ============================================================================
# route_start.tcl
# Detailed-route snapshots of rpe_top, one after each round
# ============================================================================

# The top's detailed route takes hours, and a session can end before it does.
# The router writes its database after each round (drt_iterN.odb, N the
# round) into a folder of 5_2_route_snapshots, so that the rounds already
# run are kept. A snapshot is a whole routed database: route_resume.tcl goes
# on from the newest one, and the router treats its wires as an initial
# route, so its first rounds rip up only what they must.
#
# The stage's own call writes into call0 and first removes every snapshot
# of an earlier route. route_resume.tcl sets ::rpe_snapshot_tag to a folder
# of its own, since each call counts its rounds from 0 again.

set rpe_snapshot_root $::env(RESULTS_DIR)/5_2_route_snapshots
if { ![info exists ::rpe_snapshot_tag] } {
  set ::rpe_snapshot_tag call0
  file delete -force $rpe_snapshot_root
}
set rpe_snapshot_dir $rpe_snapshot_root/$::rpe_snapshot_tag
file mkdir $rpe_snapshot_dir
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $rpe_snapshot_dir
puts "route_start: a snapshot after each round in $rpe_snapshot_dir"
