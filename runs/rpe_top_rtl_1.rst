.. ============================================================================
.. rpe_top_rtl_1.rst
.. Egress control registers merged away in synthesis
.. ============================================================================

=============================================================
rpe_top_rtl_1: the egress control registers kept in synthesis
=============================================================

1. Question
===========

The first whole sign-off of the top (run x, ``runs/rpe_top_route_4.rst``)
failed its ``rtl`` check. 342 registers of the RTL and 278 of the final
netlist found no partner, and 10,689 of 29,714 registers and the six slice
inputs ``drn_ready`` then differed from the RTL. ``equiv`` proves the final
netlist equal to the synthesized one, so the difference was made in
synthesis. This record finds the step and removes the difference.

2. Cause
========

The merge stages register their one-hot grant twice: once as ``source``,
which drives the takes and the skid register, and once per 32 bits of data
as ``g_group[*].select``. The packers register ``held`` once for their fill
state and once per lane of word 3 as ``g_lane[*].lane_held``. All copies of
one register load the same next state, and the RTL marks only the per-lane
copies ``(* keep *)``. The flow logs synthesis at ``-v 3``, which hides the
merges, so the first coarse pass of the flow (``synth -run :fine``) was run
again under ``debug`` on the top's ``1_1_yosys_canonicalize.rtlil``:

.. code-block:: text

   3.6.5. Executing OPT_MERGE pass (detect identical cells).
     Cell `$driver$source' is identical to cell `$driver$g_group[14].select'.
       Redirecting output \Q: \source = \g_group[14].select
       Removing $dff cell `$driver$source' from module `\rpe_merge_stage$rpe_top.u_egress.g_chain[1].u_stage'.
     Cell `$driver$held' is identical to cell `$driver$g_lane[1].lane_held'.
       Redirecting output \Q: \held = \g_lane[1].lane_held
       Removing $dff cell `$driver$held' from module `\rpe_packer$rpe_top.u_egress.g_packer[1].u_packer'.

``opt_merge`` keeps the copies marked keep apart from each other, but folds
the unmarked control register into one of them. The netlist of run x has
no ``source`` in any of the seven merge stages and no ``held`` in any of
the six packers. The check found no partner for these two, and every
register whose next state reads them failed in turn. ``fill`` and
``drn_ready`` read ``held``, the ``select`` copies read the packers'
``beat_valid_next``, and the takes from ``source`` reach the packers' and
verdict buffers' pointers and counts.

3. Fix
======

``flow/rpe_top/register_copies.tcl`` marks the flip-flops of ``source`` and
``held`` keep. The flow runs it as ``SYNTH_CANONICALIZE_TCL``, right after
the RTL is read, and the Makefile counts it as an input of the top's
synthesis. The RTL is unchanged, and the control registers now drive only
the control logic, as the RTL intends. Marking the two ``always_ff`` blocks
``(* keep *)`` in ``rpe_merge_stage.sv`` (lines 154 to 160) and
``rpe_packer.sv`` (lines 127 to 137) would do the same in the RTL.

4. Result
=========

The check was run alone (``signoff run ... --only rtl``) from a copy of
``signoff/rpe_top.toml`` whose database is the synthesis database
``results/1_synth.odb`` of ``make top-synth``. The figures before are those
of run x on its final layout.

========================================  ======================  ======================
Item                                      Run x, final layout     Synthesis with the fix
========================================  ======================  ======================
registers differing from the RTL          10,689 of 29,714        0 of 29,682
registers proved                          --                      29,680
registers on 20,000 random cycles         --                      2
RTL registers without a partner           342                     none
netlist registers without a partner       278                     none
slice inputs differing                    6 of 1,194              0 of 1,194
random runs (64 of 20,000 cycles)         not run                 0 differences
check time                                2,407 s                 665 s
========================================  ======================  ======================

The two registers on random cycles are ``u_egress.g_chain[1].u_stage.skid_data[532]``
and ``u_egress.g_status[1].u_stage.skid_data[35]``, slice-number bits that
synthesis replaces with constants, as it does the packers' ``beat[532:530]``
and the verdict buffers' slice bits. Synthesis took 4 minutes. The fix
adds 28 flip-flops (29,739 against 29,711) and 215 cells in all (67,160
against 66,945), 16.1 um2 of area.

The check ends with ``SIGNOFF FAIL`` only because nothing fails under the
pending row ``rpe_top:rtl``. The row stays until a top built from this
synthesis has passed a whole sign-off.

5. Not checked
==============

- The flow was not run past synthesis, so scan insertion, the layout and
  ``equiv`` on a final netlist of this synthesis are untested.
- Timing of the added flip-flops was not looked at. Each drives only the
  takes, skid and fill logic that it drove in the RTL.
