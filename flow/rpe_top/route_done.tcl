# ============================================================================
# route_done.tcl
# Routing layers of rpe_top after global routing
# ============================================================================

# route.tcl opened M8 to the global router, without capacity, only to keep
# its macro rule off M7. Detailed routing and the sign-off take M7 as the
# top's highest signal layer.
set_routing_layers -signal M2-M7 -clock M4-M7
