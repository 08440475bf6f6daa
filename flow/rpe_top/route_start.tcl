# ============================================================================
# route_start.tcl
# Detailed-route snapshots of rpe_top, one after each round
# ============================================================================

# The top's detailed route takes hours, and a session can end before it does.
# The router writes its database after each round into the folder below
# (drt_iterN.odb, N the round), so that the rounds already run are kept. A
# snapshot is a whole routed database: flow/rpe_top/route_resume.tcl goes on
# from the newest one, and the router treats its wires as an initial route
# (its first rounds rip up only what they must).
#
# The folder's name starts with 5_2_, so that the route stage clears it when
# it runs again from global routing.

set rpe_snapshot_dir $::env(RESULTS_DIR)/5_2_route_snapshots
file mkdir $rpe_snapshot_dir
set_debug_level DRT snapshot 1
detailed_route_debug -snapshot_dir $rpe_snapshot_dir
puts "route_start: a snapshot after each round in $rpe_snapshot_dir"
