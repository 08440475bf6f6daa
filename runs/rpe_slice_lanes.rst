.. ============================================================================
.. rpe_slice_lanes.rst
.. Choice of the byte lane count LANES
.. ============================================================================

==============================================
rpe_slice_lanes: byte lanes against slice size
==============================================

1. Question
===========

``LANES`` sets the number of GF(2^8) byte lanes of ``rpe_gf_mul``, within 8 to
16, and is the parameter that moves the slice's size most. It was to be set to
come nearest the planned size, which the locked slice limits give as 52,000
cells (``cells`` in ``signoff/rpe_slice.limits.toml``). The requirements
estimated 26,000 instances a slice before the RTL existed.

2. Runs
=======

The slice RTL at commit 6c38d59 was synthesized twice with Yosys 0.69
(``read_slang``, ``synth -flatten``, ``dfflibmap`` and ``abc`` on the RVT SS
libraries), once for each value the RTL supports. These counts come from a
plain script and are lower than the flow's, which maps over three Vt
flavours without ABC's area script. The flow's own count at ``LANES`` = 16 is
in ``rpe_slice_place_1.rst`` (48,796 cells, run b).

=========  =======  ==========  ===========  =================  ================
LANES      Cells    Flip-flops  Inverters    Std cell area um2  Rate, 4 KiB PDU
=========  =======  ==========  ===========  =================  ================
16         40,949   7,363       3,647        5,298              266 cycles
8          39,316   7,492       3,721        5,173              512 cycles
=========  =======  ==========  ===========  =================  ================

At 8 lanes the multipliers halve, but the half-word register and its select
take back most of the saving, so the slice shrinks by only 4% of its cells.
The rate at 8 lanes follows from one word every two cycles, twice the 256
words of a 4 KiB PDU.

3. Choice
=========

``LANES`` is 16. It gives the count nearest the planned 52,000, and it is the
only value that meets the slice rate of 272 cycles per 4 KiB PDU, since 8
lanes take 512 cycles. The slice is about twice the requirements' early
estimate of 26,000 instances. The difference lies in the receive path's
buffers (about 2,100 flip-flops), the parity pipeline and its first-write map
(about 2,300), and the drain and staging queues (about 1,700), not in the
multipliers.
