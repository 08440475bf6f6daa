# ============================================================================
# mbist.sdc
# Top memory BIST mode
# ============================================================================

set clk_period 941
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/../registers.tcl

# Scan off, clamps released
# MBIST mode with the slices powered. The MBIST select lies inside each slice
# and is held by the slice's own mbist mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# The clamp enable is the column copy of the POWER register's CLAMP bit,
# gated off by scan_mode.
hold_register u_cfg/clamp_column* 0

source $constraints/drive.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
source $constraints/scan_idle.sdc
