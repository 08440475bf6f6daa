.. ============================================================================
.. rpe_top_route_13.rst
.. Run al: both levels from the mended RTL, shift mode and k = 2 power
.. ============================================================================

==============================================================================
rpe_top_route_13: run al, the mended RTL laid out
==============================================================================

1. Why
======

Tests at the slice and top ports found five RTL faults and two gaps in the
sign-off configuration:

- an abort in the cycle that completes its stripe drained the stripe as
  zeros;
- after 16 aborts of one slot while a PDU of it waited, the 4-bit slot
  generation aliased and the old PDU was accumulated into the next stripe;
- at 8 lanes and k = 1 the bank arbiter locked the drain and the updates
  at one word in two cycles, 594.5 cycles per 4 KiB PDU against 512;
- a POWER write applied the clamp while a beat was still on its way to its
  slice, which lost or cut the beat and returned a fifth credit;
- a configuration beat that applied and released the clamp sent the
  release credits before its own configuration credit, at which the sender
  drops its slice credits, and left the sender with none;
- the shift mode held ``scan_en`` at 1, so that OpenSTA passed no clock
  through the clock gates and every gated register was untimed in shift;
- the slice's IR drop was judged on the k = 10 workload over its whole
  length, not at full rate with the drain running.

The mends and their tests are in the commits from 1f4e127 to 60a3312 and
in ``doc/test.rst`` section 8. Each new bench check was seen to fail on the
RTL before the mend, and the 8-lane rate check read 596.6 cycles there.
This record covers the layout of the mended RTL.

2. Commands and times
=====================

The machine was new, with an empty build folder. Run al began as
``make -j4 signoff`` on commit feb61a2, the first commit with every RTL
change. The later commits before 60a3312 change benches, documents and
sign-off configuration, not the flow's inputs::

    make -j4 signoff                             # run al, from 18:35 UTC
    make BLOCK=rpe_slice NUM_CORES=8 finish      # run al, slice finish again, 21:55
    make -j1 BLOCK=rpe_slice views views-typical VIEW_STAGE=6_final
    signoff run signoff/rpe_slice.toml -j 3 --record --out build/signoff/rpe_slice
    make top-route TOP_NUM_CORES=10 DETAILED_ROUTE_END_ITERATION=24

=================  ===========  =================================================
Step               Time         Notes
=================  ===========  =================================================
slice to GDS       7,980 s      no route violation after round 8
slice views        196 s        slow, fast and typical, one corner a session
slice sign-off     3,725 s      SIGNOFF FAIL on slack and record (section 3.1)
slice finish       11 min       swaps for hold, then views (section 3.2)
slice sign-off     4,566 s      SIGNOFF PASS (section 3.3)
slice targets      80 s FAIL    utilization 59.8% and skew 110.2 ps, as listed
UPF                3 s          pass
early IR           602 s        pass, the same drops as before
four-state         756 s FAIL   the gates acceptance run, as listed
top, first build   about 70 min synthesis to global route, then stopped in
                                detailed-route round 0 (section 4)
=================  ===========  =================================================

3. Slice
========

3.1 Route and first sign-off
----------------------------

Synthesis gave 44,714 cells (run ak: 44,922), 91 fewer flip-flops per slice
for the cancelled bits than for the generations. The tree stage met setup
after repair with hold at +9.7 ps, the global route had no overflow, and
the detailed route went from 19,207 violations after round 0 (run ak:
18,720) to none after round 8. The flow's final report read a worst setup
slack of +3.9 ps at the slow corner (run ak: -7.8 ps).

Sign-off of that slice passed 27 checks and failed two:

- ``slack``: hold -3.1 ps at FF in func, shift and mbist, 5 of 16,315
  endpoints in func, TNS -11.3 ps. Setup read +4.3 ps. The worst path runs
  from ``u_stage.verdict_entry[9][19]`` to ``u_stage.meta_word[1][6]``.
  The launching register sits behind the verdict gate, whose clock arrives
  at 196.5 ps at FF against the capture's 258.7 ps, and the three cells
  between them (AOI21, AO21, OA21) were RVT already.
- ``record``: the figures differ from the earlier run's in
  ``runs/signoff.csv``, and the two power-window figures are new.

IR drop on the k = 2 workload, counted from 775 to 7,039 ns of the rate
run: VDD 0.39% against 0.4%, VSS 0.28% (estimates, typical SRAM power), at
88.5 mW (run w: 86.4 mW on the k = 10 workload). The shift mode, now with
``scan_en`` free, timed 23,828 endpoints against 16,315 in func, and its
only misses were the hold paths above.

3.2 Threshold-voltage swaps in the slice's finish
-------------------------------------------------

The top's finish already swapped cells between flavours on the routed
wires (``flow/scripts/setup_swap.tcl``). The slice's finish now does the
same against ``constraints/rpe_slice/func.sdc``, and a hold round may also
move a failing path's launching flip-flop to RVT, whose clock to output is
about 6 ps slower at FF (SDFHx1: 34.6 ps against 28.8 ps at the smallest
load). The check's own extraction matched sign-off to the tenth:

.. code-block:: text

   [INFO FLW-0723] setup check before: setup 4.3 ps (total 0.0), hold -3.1 ps (total -11.3)
   [INFO FLW-0728] hold round 1: 5 failing paths, 3 cells swapped, 0 kept
   [INFO FLW-0723] setup check after: setup 4.3 ps (total 0.0), hold 0.7 ps (total 0.0)

The three swapped registers are ``u_stage.verdict_entry[4][14]``,
``[9][15]`` and ``[9][19]``. Only the finish stage ran again, and the
views were written again from its database.

3.3 Second sign-off
-------------------

The finished slice's sign-off (``--record``) ends SIGNOFF PASS, 28 checks
passed: setup +4.3 ps and hold +0.7 ps in every mode and corner, shift
included, IR drop 0.39% on VDD and 0.28% on VSS at 88.5 mW (estimates),
and gate simulation (22 of 22), equivalence, the RTL comparison, DRC, LVS,
routing, electrical and mutants pass. It took 4,566 s and wrote its
figures to ``runs/signoff.csv``.

.. code-block:: text

   PASS  slack        54 of 54 items passed, 1850 s
   PASS  ir           2 of 2 items passed, 2437 s
   SIGNOFF PASS rpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The hold margin of 0.7 ps is thin, and the top's flat timing has not been
read on this slice.

4. Top
======

The first build of the top ran inside ``make -j4 signoff`` on the first
slice's views. Synthesis gave 67,227 cells (run af: 67,154). The tree stage
read setup -86.7 ps (TNS -1.10 ns) and hold +2.7 ps on the placement
estimate, with 217 hold buffers and one group of tck's far sinks moved to 3
repeaters. Global routing ended with 185 overflows (M7 114, M6 49, M4 10;
run ak: 172). Its detailed route was stopped in round 0 once the slice's
hold miss was found, because the slice's views change with any swap in the
slice (its abstract carries the cells' implant layers), so the top had to
be built again from the new views.

The second build, from the final views (``make top-route``), repeated
the first to global routing with the same figures: setup -86.7 ps, 217
hold buffers, 185 overflows. Its detailed route began at 23:30 UTC and was
ended by the session's stop in round 0, so no violation count exists.

5. Not run
==========

- The top's detailed route, finish, GDS and sign-off from the present
  RTL, so ``signoff/pending`` keeps run ai's top figures, which are of the
  RTL before these changes.
- The top's shift mode with ``scan_en`` free and its k = 2 power window
  in a whole sign-off; the top's ``sdc`` check passed on the synthesized
  top in ``--early`` (CI).
- Flat timing and scan shift on this slice.
