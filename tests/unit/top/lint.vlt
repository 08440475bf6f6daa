// ============================================================================
// lint.vlt
// Lint waivers of the top's unused handshake ends
// ============================================================================

`verilator_config

// Stage 0 of each merge chain has no upstream, and the output stage has no
// locals and no stage after it.
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpe_egress.sv" -match "*chain_ready*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpe_egress.sv" -match "*status_ready*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpe_egress.sv" -match "*_take*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/rpe_egress.sv" -match "*out_valid_next*"

// The top's own scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpe_top.sv" -match "*scan_in*"

// A merge stage without an upstream input leaves up_valid unread
lint_off -rule UNUSEDSIGNAL -file "*rtl/rpe_merge_stage.sv" -match "*up_valid*"
