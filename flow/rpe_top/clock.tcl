# ============================================================================
# clock.tcl
# Timing repair on the top's clock tree
# ============================================================================

source $::env(BLOCK_SETUP)
source [file join [file dirname [info script]] wire_rc.tcl]

repair_on_built_tree $::env(BLOCK_SDC)
