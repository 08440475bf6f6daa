# ============================================================================
# route_layers.tcl
# Global-route layers and derates of rpe_top, for the route stage
# (route.tcl) and for the incremental global route of an ECO (eco.tcl)
# ============================================================================

# The top's horizontal routing room beside a column is the spine (M2, M4
# and M6) and the M6 bands that the slices keep open next to it; over the
# rest of a slice only M7 runs. The 512-bit ingress bus and the egress merge
# chain both cross every column there, and the platform's flat derate of
# 25% on every layer (fastroute.tcl) leaves less room than they need
# (runs/rpe_top_route_2.rst). The derate is removed on M6 and M7, which
# hold no pins, carry the bands and the drops, and whose supply straps are
# already blockages of their own. The spine's own wiring stays on M2 to M4.
# Run x routed them with no derate on M4 and 30% on M2, and detailed routing
# left two thirds of its 21,131 violations there, in the spine
# (runs/rpe_top_route_4.rst), so those layers keep room for the router.
# With 45%, 30%, 30% and 15% on M2 to M5 and a 30 um spine, the route
# overflowed 13,142 times, and 6,216 with the values below; a 40 um spine
# with these values left 1,345 (runs/rpe_top_route_5.rst).
# The upright layers M3 and M5 then kept 25% and 10%: in runs af to ah the
# column gaps ran out of upright room beside the narrows, global routing
# stepped sideways out of the gaps into the slices' edges to reach M7, and 117
# of the detailed route's 118 violations after 16 rounds in run ah stood there
# (runs/rpe_top_route_10.rst, section 5, and route_11). With 15% on M3 and
# none on M5, run ah's tree database routed globally with 150 overflows, from
# 748, and with 1 overflow left of the 166 in the slices' outer edges
# (runs/rpe_top_route_12.rst). Region adjustments, which would have kept the
# old derates outside the gaps, gave M2 to M5 11 to 32 times their tracks as
# derated resources in this release, and are not used.
set_global_routing_layer_adjustment M2 0.35
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.00
set_global_routing_layer_adjustment M6-M7 0.00

# Where a macro has obstructions on the layer just below the highest
# routing layer, the global router copies them onto that highest layer. With
# M7 on top, every slice's M6 obstruction therefore took M7 over the slice
# too, though the abstract leaves M7 open, and the router counted about
# 6,000 vertical overflows over the slices' outer two thirds. M8 is made the
# highest layer here with no capacity, so that the copy lands on M8 and M7
# keeps its tracks; route_done.tcl sets M7 back as the highest layer before
# the database is written, for detailed routing.
#
# The clock tree is built and balanced on M5's resistance (clock_setup.tcl),
# so its nets are kept to M4 and up, where the resistance is close to it.
# M2 and M3 are about twice as resistive. Run x, whose clock could take
# them, read 250 ps of skew among the top's flip-flops on its routed wires,
# against taps balanced on the placement estimate (runs/rpe_top_route_4.rst).
set_routing_layers -signal M2-M8 -clock M4-M8
set_global_routing_layer_adjustment M8 1.00
