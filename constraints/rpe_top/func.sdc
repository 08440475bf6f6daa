# ============================================================================
# func.sdc
# Top functional mode, slices on
# ============================================================================

set clk_period 941
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Scan off
# Functional mode: the chains capture. The clamp enable stays free, so the
# paths through the clamp cells are timed.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source $constraints/drive.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
source $constraints/scan_idle.sdc
