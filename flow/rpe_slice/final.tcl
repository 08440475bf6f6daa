# ============================================================================
# final.tcl
# Threshold-voltage swaps on the routed slice (PRE_FINAL_REPORT_TCL)
# ============================================================================
# Slew first, then setup and hold against the functional mode, as the top's
# finish does. Flavours keep every wire, so no route follows.
source [file join [file dirname [file normalize [info script]]] .. scripts slew_swap.tcl]
source [file join [file dirname [file normalize [info script]]] .. scripts setup_swap.tcl]
