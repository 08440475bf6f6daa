# ============================================================================
# resize_free.tcl
# Design repair of the nets that the flow's case analysis holds
# ============================================================================

# The flow's SDC holds scan_mode at 0 (constraints/rpe_top/flow.sdc), and
# the resizer leaves alone a net whose value case analysis fixes. So
# scan_mode reached six slices and the configuration unit across the die
# with no buffer: run ae's sign-off read 2.821 ns of slew at SS at
# u_cfg/_2497_/B on that net (runs/rpe_top_route_8.rst), against the
# cells' 320 ps. After the stock design repair of the resize step, the
# case analysis is lifted for a second repair, which buffers the nets that
# it held, and is then set again. Timing repair stays under it.
set rpe_free_ports {scan_mode 0}
dict for {port value} $rpe_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_design_helper
dict for {port value} $rpe_free_ports {
  set_case_analysis $value [get_ports $port]
}
utl::info FLW 60 "design repair with case analysis lifted on [dict keys $rpe_free_ports]"
