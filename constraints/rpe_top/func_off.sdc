# ============================================================================
# func_off.sdc
# Top functional mode, slices off and clamped
# ============================================================================

set clk_period 941
set constraints [file dirname [info script]]
source $constraints/clocks.sdc
source $constraints/../registers.tcl

# Scan off, clamps set
# Functional mode with the slices unpowered: every slice output is constant at
# its clamp value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# The clamp enable is the column copy of the POWER register's CLAMP bit,
# gated off by scan_mode.
hold_register u_cfg/clamp_column* 1

source $constraints/drive.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
source $constraints/scan_idle.sdc
