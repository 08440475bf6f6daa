.. ============================================================================
.. rpe_top_route_15.rst
.. Run an: both levels from the final RTL, with the top's repair at global
.. route
.. ============================================================================

==============================================================================
rpe_top_route_15: run an, both levels from the final RTL
==============================================================================

1. Why
======

Two changes came after runs al and am:

- At 8 lanes the slice read 512.52 cycles per 4 KiB PDU at k = 2 and
  512.10 at k = 10 against 512. An update whose read met the drain's bank
  was held a cycle by the read check and a second by the write-back check,
  and the two-pass multiplier absorbs only one. With 8 lanes
  ``rpe_parity`` now lets an update that has waited a cycle issue without
  regard to where its write-back meets the drain (commit 6065906). The
  bench's ``rate_exact_k2`` and ``rate_exact_k10`` count every cycle of
  PDUs 16 to 47; they failed on the RTL before the change and read 512.00
  after it (seeds 1 to 7). With 16 lanes the rule is not built, and the
  16-lane bench reads as before.
- Run am's routed top missed setup by 253.8 ps before its finish, with no
  repair on routed estimates, 2,610 slew misses and -35.6 ps of hold at
  FF (runs/rpe_top_route_14.rst). The top's global-route stage now repairs
  slew, load, setup and hold on the global route's parasitics, with 20%
  slew and load margins (commit 78f9330).

The machine was new and its build folder empty, so both levels were built
from synthesis.

2. Commands and times
=====================

::

    make BLOCK=rpe_slice NUM_CORES=8 finish                 # 17:14 to 18:31 UTC
    make -j1 BLOCK=rpe_slice views views-typical VIEW_STAGE=6_final
    signoff run signoff/rpe_slice.toml -j 4 --out build/signoff/rpe_slice
    signoff run signoff/rpe_slice.toml -j 4 --record --out build/signoff/rpe_slice
    make check-targets BLOCK=rpe_slice
    make top-global-route TOP_NUM_CORES=10                  # 18:41 to 19:28 UTC
    make top-route TOP_NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=24

=================  ===========  =================================================
Step               Time         Notes
=================  ===========  =================================================
slice to GDS       77 min       detailed route 2,715 s, no violation left
slice views        2 min        slow, fast and typical, one corner a session
slice sign-off     1,503 s      SIGNOFF FAIL on record alone (setup moved)
slice sign-off     1,676 s      with --record: SIGNOFF PASS
slice targets      80 s         utilization 59.7% fails, as listed
top to global rt   47 min       repair at global route 20 min of it
=================  ===========  =================================================

3. The slice
============

The synthesized slice has 44,692 cells (44,714 in run al); with 16 lanes
the arbiter's new rule is not built, and the difference is ABC's mapping.
The finish stage's swaps moved setup from -14.9 ps to +26.9 ps (7 cells)
and hold from -3.3 ps to +0.1 ps (4 cells).

``signoff run signoff/rpe_slice.toml -j 4 --record``::

    SIGNOFF PASS rpe_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

- setup +26.9 ps (SS, func, ``u_drain.dr_word[1]`` to ``u_bank6``'s
  address), +48.7 ps in mbist;
- hold +0.08 ps (FF, every mode, ``u_rx.datao[10]`` to the scan input of
  ``u_rx.strip_end[9]``), +4.6 ps at TT, +9.1 ps at SS;
- IR 0.394% on VDD and 0.262% on VSS at 88.41 mW on ``test=rate_k2``
  (estimates, typical SRAM power);
- mutants 29 of 30 and 19 of 20, as before (survivors listed in the
  README).

The first sign-off failed only ``record``, since setup had moved from
run al's +4.3 ps; the second, with ``--record``, wrote
``runs/signoff.csv``.

The hold margin of 0.08 ps at FF is thin. ``signoff help closing`` reports
hold inside a block some picoseconds worse in flat timing than alone, so
the flat timing of this slice inside the top may miss.

``make check-targets BLOCK=rpe_slice``: utilization 59.7% against 45% to
55% (listed); clock skew 80.0 ps against 94.1 ps, insertion 329.2 to
409.2 ps, SLVT 8.4%, pins and M6 band pass.

4. The top to global route
==========================

After the tree (clock.tcl's repair on placement estimates): setup
-81.8 ps, TNS -1.47 ns, hold -24.8 ps.

The global route overflowed 306 times (M7 239, M6 25), against 185 in
run al. The stage's repair then, on the global route's parasitics:

- slew and load: 307 slew and 6 load misses, 484 buffers in 294 nets and
  26 resized cells (402 s);
- setup: 182 endpoints, 11 buffers, 61 resized (37 of them threshold
  swaps), ending at -84.3 ps (RSZ-0062, 196 s);
- hold: 524 endpoints under the 10 ps margin, one buffer, ending at
  -5.9 ps (RSZ-0064, 577 s).

The worst setup path is the input port ``egr_tready`` through four gates
to the enable of the egress output's clock gate
(``u_egress/u_output/u_out_gate/u_icg``), whose clock arrives 266 ps
before the port budget's reference register (read on placement estimates
of the global route's database), so that the budget's 470 ps leaves too
little; the next are the output stage's select registers.
