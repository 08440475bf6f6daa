# ============================================================================
# sources.mk
# RTL modules that rpe_top synthesizes
# ============================================================================

# rpe_slice is left out and comes from its Liberty view alone, because a
# black-boxed RTL module keeps its LANES parameter, which the Liberty cell
# does not have.
RPE_TOP_RTL = rpe_and_cell rpe_or_cell rpe_sync rpe_clock_gate rpe_packer \
              rpe_merge_stage rpe_verdict_buffer rpe_ingress rpe_narrow rpe_cfg \
              rpe_egress rpe_clamp rpe_tap rpe_top
