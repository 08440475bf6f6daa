# ============================================================================
# scan_idle.sdc
# Scan outputs outside shift
# ============================================================================

# scan_out is sampled only in shift, where shift.sdc times it at the shift
# period. In the functional and MBIST modes it carries no data (interface
# datasheet, section 11.3), so its paths are not timed there.
set_false_path -to [get_ports scan_out*]
