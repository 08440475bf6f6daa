# ============================================================================
# wire_rc.tcl
# Signal wire estimate of rpe_top on the upper layers
# ============================================================================

# Over a slice only M6 and M7 are open to the top, so every net that leaves
# its channel crosses a slice on them, and the upright runs in the column
# gaps take M5 and M7. Placement-stage repair estimates these nets on M5, the
# most resistive of the three, instead of the platform's average of the low
# layers, which put four repeaters on each bus hop, most of them over a
# slice where none can stand.
set_wire_rc -signal -layer M5
