# ============================================================================
# route_done.tcl
# Slew repair and routing layers of rpe_top after global routing
# ============================================================================

# ----------------------------------------------------------------------------
# Slew and capacitance on the global routes
# ----------------------------------------------------------------------------
# The stage's own repair is skipped (SKIP_INCREMENTAL_REPAIR), since its
# timing repair on the whole top would hold the route back by most of an
# hour. In run x no step repaired the routed wires of long nets, and a
# 530 um configuration net missed setup by 776.6 ps at sign-off. Here
# repair_design runs on the global routes' parasitics, and only the nets
# that it changes are routed again.
global_route_stock -start_incremental
repair_design_helper
source [file join [file dirname [info script]] legalize.tcl]
detailed_placement
check_placement -verbose
global_route_stock -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
report_tns
report_wns
utl::info FLW 510 "after global-route repair: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# ----------------------------------------------------------------------------
# Layers for detailed routing
# ----------------------------------------------------------------------------
# route.tcl opened M8 to the global router, without capacity, only to keep
# its macro rule off M7. Detailed routing and the sign-off take M7 as the
# top's highest signal layer.
set_routing_layers -signal M2-M7 -clock M4-M7
