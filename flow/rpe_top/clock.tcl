# ============================================================================
# clock.tcl
# Trunk balance and timing repair on the top's clock tree
# ============================================================================

source $::env(BLOCK_SETUP)
source [file join [file dirname [info script]] wire_rc.tcl]

# The trunk's procedures were defined by clock_trunk.tcl ahead of the tree
# builder, in this same session.
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
trunk_balance 3

repair_on_built_tree $::env(BLOCK_SDC)
