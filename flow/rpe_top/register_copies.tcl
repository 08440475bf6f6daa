# ============================================================================
# register_copies.tcl
# Keeps the egress control registers apart from their copies
# ============================================================================

# The RTL marks the per-lane copies of the merge stages' source and the
# packers' held keep, but not the two control registers themselves, so
# opt_merge folded each of them into one of its copies. They are kept here
# too, so that every register of the RTL keeps its own flip-flop.
setattr -set keep 1 {rpe_merge_stage$*/w:source} {%ci1:+$dff[Q]} c:* %i
setattr -set keep 1 {rpe_packer$*/w:held} {%ci1:+$dff[Q]} c:* %i
