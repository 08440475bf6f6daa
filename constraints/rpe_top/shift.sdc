# ============================================================================
# shift.sdc
# Top scan shift mode
# ============================================================================

set clk_period 10000
set constraints [file dirname [info script]]
source $constraints/clocks.sdc

# Scan shift
# scan_en stays free: OpenSTA passes no clock through an ICG whose SE pin is
# held at 1, which would leave every gated register untimed. Shift and capture
# paths are timed together. scan_mode forces the clamp enable off, so the
# slice chains reach scan_out.
set_case_analysis 1 [get_ports scan_mode]

source $constraints/drive.sdc
source $constraints/ports.sdc
source $constraints/crossings.sdc
