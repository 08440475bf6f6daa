# ============================================================================
# clock_setup.tcl
# Wire estimate and trunk for the top's clock tree
# ============================================================================

# The tree spans the die along the spine and the column gaps, where its long
# branches run on M5 and above, so the builder spaces its buffers by M5's
# resistance rather than the platform's 51 ohm/um.
source [file join [file dirname [info script]] wire_rc.tcl]
set_wire_rc -clock -layer M5

# The trunk script keeps its geometry and helpers in global variables, and
# ORFS sources this hook inside a procedure, so it runs at global level.
uplevel #0 [list source [file join [file dirname [info script]] clock_trunk.tcl]]
