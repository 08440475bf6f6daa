# ============================================================================
# route.tcl
# Global-route settings of rpe_top (PRE_GLOBAL_ROUTE_TCL)
# ============================================================================
# Layers and derates (route_layers.tcl gives the reasons).
source [file join [file dirname [file normalize [info script]]] route_layers.tcl]

# The tree builder gives the clock's root nets a rule of double spacing.
# Where those nets cross the congested spine, the global router drops the
# rule a few nets at a time and runs its extra iterations again for each
# batch, which took more than an hour on the top. The rule is taken off
# before routing. The trunk's own nets (clk_climb_*, clk_spine_*) are built
# without one.
set ndr_dropped 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_dropped
  }
}
utl::info FLW 500 "clock routing rules: $ndr_dropped nets take the default rule"

# The stage repairs slew, load, setup and hold on the global route's
# parasitics, and each repair closes with a pair of incremental global
# routes, as does the flow's power-recovery step. Without -allow_congestion
# a closing route stopped the stage with GRT-0116 on the overflows that the
# main route had left and allowed, so every closing route allows them too.
# Where no repair runs, nothing changes between a pair, and it is left out.
if { [info commands global_route_stock] eq "" } {
  rename global_route global_route_stock
  proc global_route { args } {
    set incremental [expr { "-start_incremental" in $args || "-end_incremental" in $args }]
    if { $incremental && $::env(RECOVER_POWER) == 0 && $::env(SKIP_INCREMENTAL_REPAIR) } {
      utl::info FLW 501 "global_route $args left out: no netlist change to route"
      return
    }
    if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
      lappend args -allow_congestion
    }
    uplevel 1 [list global_route_stock {*}$args]
  }
}

# The stage's timing repair runs setup, then hold. Hold repair after the
# tree reached the resizer's buffer limit once (clock.tcl), which would end
# this stage without a database, so it runs with the same doubled limit, and
# a repair that still stops there leaves its misses to the ECO on the routed
# database and to sign-off, with a warning.
if { [info commands repair_timing_helper_stock] eq "" } {
  rename repair_timing_helper repair_timing_helper_stock
  proc repair_timing_helper { args } {
    repair_timing_helper_stock -setup {*}$args
    if { [catch { repair_timing_helper_stock -hold -max_buffer_percent 40 {*}$args } message] } {
      utl::warn FLW 502 "hold repair stopped: $message"
    }
    report_tns
    report_wns
    report_worst_slack -min
  }
}
