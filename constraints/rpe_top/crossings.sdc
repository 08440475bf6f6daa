# ============================================================================
# crossings.sdc
# Bounds on the clk and tck crossings
# ============================================================================

# MBIST requests, tck to clk
# Each request is a level that enters rpe_sync in its slice's narrow, which
# raises the slice's mbist_start on clk. These six are the only paths from
# tck to clk. They are bounded to one core period so that each reaches its
# synchronizer within a cycle, and have no hold relation between the clocks.
# The bound names the two clocks rather than the synchronizer cells: the
# flow rebuilds those cells as scan flops after the floorplan, which drops
# them from a cell list, and the bound then held every path from tck.
set_max_delay -ignore_clock_latency 941 -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# MBIST status and drop counters, clk to tck
# Done, fail and the two drop counters are levels into rpe_sync in the TAP,
# read only while they are still. They are bounded to one core period, so the
# bits of one word arrive within a cycle of each other, and have no hold
# relation between the clocks.
set tap_synchronizers [get_cells u_tap/g_*_sync*.u_sync/meta*]
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk] -to $tap_synchronizers
set_false_path -hold -from [get_clocks clk] -to $tap_synchronizers
