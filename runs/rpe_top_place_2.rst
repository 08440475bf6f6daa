.. ============================================================================
.. rpe_top_place_2.rst
.. Top placement with scan chains and edge regions
.. ============================================================================

=================================================================
rpe_top_place_2: top placement with its scan chains in the flow
=================================================================

1. Setup
========

These runs take the top through placement with its own scan swap and stitch
(29,396 flops on 14 chains of 2,099 to 2,100 on ``scan_in[31:18]``, the TAP
and the POWER register with its age count kept off), on the RTL of 572afad
and the slice views of the routed slice of rpe_slice_final_1
(``SLICE_VIEWS=build/slice_views_r1``). Slack figures rest on the slice's
abstract and the typical-only SRAM view and are estimates.

2. Runs g to l
==============

Each run stopped on a different fault. The table gives the tool's line, the
cause found, and the change that went into the next run.

====  ============================================  ===============================================  ==============================================
Run   Tool's line                                   Cause                                            Change
====  ============================================  ===============================================  ==============================================
g     ``[CRITICAL RSZ-2008] buffering pin           The scan enable port buffer drove 29,495 SE      A two-level scan enable tree of 13 root and
      input738/Y: wire step options empty``         pins; the rebuffering pass of timing-driven      613 leaf BUFx4 (``scan_swap.tcl``); the same
                                                    placement stopped on it.                         line came back on 112 loads, so
                                                                                                     timing-driven placement is off.
h     legalizer ran 12 minutes after ``DPL-0005``   Spine 1 filled to 104% after the scan swap,      The ingress bus registers go to their column's
      without output                                and 970 repair buffers lay over the slices.      narrows, half with each.
i     repair inserted 63,121 buffers                Without timing-driven placement, cells of no     Hard blockages over the slices.
                                                    region spread over the slices (mean position
                                                    of ``u_cfg`` at 439, 84 um), so their nets
                                                    crossed the die.
j, k  ``[ERROR GPL-0304] RePlAce diverged at        With the slices blocked, global placement        Blockages removed; every cell of no column
      initial iteration``                           diverged in whichever region came first.         joins a region instead.
l     global placement ended                        A region of three boxes (west, east and south    One region per strip, chosen by unit.
                                                    strips) was placed over its bounding box:
                                                    ``u_egress/u_output`` at x 658 to 733 um, over
                                                    slices 2 and 5.
====  ============================================  ===============================================  ==============================================

After the global placement of run l the regions were filled as below, before
the resizer, with scan flops in.

==========  ==========  ==========  =======
Region      Cells um2   Box um2     Fill
==========  ==========  ==========  =======
narrow0     1,276       1,606       79.4%
narrow3     1,250       1,606       77.8%
narrow1     1,209       1,923       62.9%
spine0      1,699       2,696       63.0%
spine1      2,192       2,696       81.3%
spine2      2,154       2,696       79.9%
==========  ==========  ==========  =======

3. Runs m and n
===============

Run m split the edge cells into one region per strip, by unit (egress at the
east edge, TAP and reset synchronizer at the south edge, the rest at the
west edge), with scan enable leaves joining the region of their flops. Its
global placement stopped::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum, and the HPWL has significantly worsened.

Run n held the Nesterov step at 1.02 (``MAX_PLACE_STEP_COEF``) and finished
global placement in 348 iterations. The resizer then inserted 20,629
buffers, and 12,580 cells lay over the slices ahead of legalization, 6,680 of
them repeaters on ``u_ingress`` nets. The ingress bus registers of a column
spread over the whole 160 um height of their narrow's box, so the bus hop
from one gap to the next crosses a slice at any height, where no repeater
can stand. The legalizer then ran for 12 minutes after ``DPL-0005``
without output and was stopped. Fill after the resizer, before legalization:

===========  ==========  ==========  =======
Region       Cells um2   Box um2     Fill
===========  ==========  ==========  =======
narrow0      1,366       1,606       85.0%
narrow3      1,367       1,606       85.1%
narrow1      1,434       1,923       74.6%
spine1       2,312       2,696       85.7%
spine2       2,208       2,696       81.9%
over slices  2,367       --          --
===========  ==========  ==========  =======

4. Diagnosis
============

With the scan flops in, the spine and the column gaps hold the top's logic at
75% to 86% before any repeater, so neither the ingress bus registers (about
260 um2 a column) nor the repeaters of the bus hops fit beside the spine,
where the hop would run along the reserved M6 band. No run of this record
legalized the top at its present size within the 12 um channels. The next steps, in order: trim the
top's registers (the packers hold 1,215 flops each and the merge stages a
full skid register), place the bus registers in the spine once there is
room, and only then take the top to its clock tree.

5. Cell count
=============

A flop map with the inversion on D was tried for synthesis (commit 2783647)
and gave 65,040 top cells against 72,178, but sign-off's comparison of RTL
and netlist then matched no register (rpe_slice_final_1), so it was removed.
The top stays at about 72,000 cells against the 48,000 allowed.
