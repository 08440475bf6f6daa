# ============================================================================
# setup.tcl
# Shared geometry and names of rpe_slice
# ============================================================================

foreach library [glob -directory flow/lib *.tcl] {
  source $library
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set ::flow_setup(sram_master)     fakeram_256x128
set ::flow_setup(staging_pattern) {*stage*}
set ::flow_setup(bank_pattern)    {*bank*}
set ::flow_setup(pin_channel)     10.0

# ----------------------------------------------------------------------------
# Routing band kept for the top
# ----------------------------------------------------------------------------
# One third of the slice height next to the spine (south edge), free of M6
# signal wires so that the top's 512-bit buses can cross the slice.
set ::flow_setup(band_layer)    M6
set ::flow_setup(band_fraction) [expr { 1.0 / 3.0 }]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set ::flow_setup(scan_chains)       3
set ::flow_setup(scan_enable)       scan_en
set ::flow_setup(scan_in)           scan_in
set ::flow_setup(scan_out)          scan_out
set ::flow_setup(scan_out_buffer)   BUFx2_ASAP7_75t_R
set ::flow_setup(sync_first_stage)  {(^|\.)meta(\$|$)}
# The scan enable gets the two-level tree of scan_swap.tcl, leaves of 32
# flops grouped by name. Left to the resizer, one BUFx10 in SLVT drove u_rx's
# verdict entries over a long net, and after detailed routing 14 of its pins
# missed the 0.32 ns slew limit at SS (35 at FF), with the slew in the wire
# (runs/rpe_slice_final_2.rst, section 4).
set ::flow_setup(scan_enable_group)  32
set ::flow_setup(scan_enable_buffer) BUFx4_ASAP7_75t_R
