.. ============================================================================
.. rpe_top_route_14.rst
.. Run am: the top from the mended RTL routed, finished and signed off
.. ============================================================================

==============================================================================
rpe_top_route_14: run am, the top of the mended RTL to sign-off
==============================================================================

1. Why
======

Run al (``runs/rpe_top_route_13.rst``) signed off the slice from the
mended RTL of issue 23 and built the top from the slice's final views to
global routing (185 overflows), but the session ended the top's detailed
route in round 0. Run am goes on from run al's global route on the same
build folder, on commit c41f7fd: the detailed route, the finish, the GDS,
the top's sign-off with the shift mode of ``scan_en`` free and the k = 2
power window, and the project's flat timing.

2. Commands and times
=====================

::

    make top-route TOP_NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=24   # from 00:09 UTC
    make top-finish TOP_NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=24  # from 03:28
    make image BLOCK=rpe_top WORK=build/rpe_top IMAGE_STAGE=6_final \
         IMAGE_WIDTH=3600 IMAGE_FILE=runs/rpe_top_final.png
    signoff run signoff/rpe_top.toml -j 12 --out build/signoff/rpe_top   # from 04:21
    make -k -j3 flat-sta-case flat-sta                                  # from 04:21
    signoff run signoff/rpe_top.toml --only power,ir -j 4 --out build/signoff/rpe_top-ir
    signoff run signoff/rpe_top.toml --only crossings --out build/signoff/rpe_top-crossings

=====================  ==========  ============================================
Step                   Time        Notes
=====================  ==========  ============================================
top detailed route     197.4 min   14 threads, 28.5 GB at most; 24 rounds,
                                   8 violations left (section 3)
top finish             28 min      fill 0.5 min, final report with the swaps
                                   26.5 min, GDS merge 1.1 min
top sign-off           about 3 h     section 4
flat timing            25 min      section 5
=====================  ==========  ============================================

3. Detailed route
=================

The router's rounds (``5_2_route.log``)::

    round   violations   elapsed
    0       48,561       60.3 min
    1        5,184       60.8 min
    2        4,155       20.1 min
    3          164       10.0 min
    4           38        2.4 min
    7           18        4.6 min
    13           8        1.9 min
    14 to 24     8        0.2 to 1.6 min each

Run ak's route, from a global route of 172 overflows, read 49,369 and
5,424 after rounds 0 and 1; run ah, from 748 overflows, read 541 after
round 3 and 118 after round 16. Run am's route fell to 8 by round 13 and
then stayed at 8 through round 24. The eight, from
``5_route_drc.rpt``:

- five shorts of the top net ``in_data[515]`` with ``u_slice4``, one on
  each layer from M2 to M6 at (271.9, 112.1) um: a via stack 0.7 um inside
  the slice's west edge (the slice spans x 271.2 to 496.38 um), beside
  column gap 0;
- one short of ``net10003`` with ``u_slice4`` on M6 at (496.38, 53.7) um,
  and two M6 spacing misses of ``net10193`` with ``u_slice4`` and of
  ``net6629`` with ``u_slice1``, all on the slices' east edge at
  x 496.38 um, beside column gap 1.

Each is a top net touching a slice's obstruction at its edge, as in runs
ah and ai. The route stage has no step that removes them; an ECO that
destroys these four nets' wires and routes them again was not written or
run in this session.

4. Sign-off
===========

``signoff run signoff/rpe_top.toml -j 12``::

    SIGNOFF FAIL rpe_top (not signed off): 19 passed; failed: crossings,
    power, drc, lvs; open: size, routing, ir, slack, clocks, electrical,
    record

crossings and power failed on the configuration mended in section 6 and
pass in runs of their own (ir then reads VDD 2.3493% and VSS 2.2581% at
612.97 mW, estimates). lvs failed only because its pending row matched
nothing: the row is removed. drc failed and was not read in this session.
Setup -210.4 ps at SS, hold -35.6 ps at FF, 2,610 slew pins at SS.

5. Flat timing
==============

``make flat-sta`` reads both levels' final netlists and SPEFs in one
session a corner (``scripts/flat_sta.tcl``)::

    corner  mode       setup       hold
    slow    func       -210.4 ps   -0.6 ps
    slow    func_off   -210.4 ps   -0.6 ps
    slow    shift      +217.2 ps   -0.6 ps
    slow    mbist      -210.4 ps   -0.6 ps
    fast    func       +155.1 ps   -35.6 ps
    fast    func_off   +155.1 ps   -35.6 ps
    fast    shift      +433.4 ps   -35.6 ps
    fast    mbist      +155.1 ps   -35.6 ps

    flat insertion 956.8 to 1,133.5 ps, skew 176.7 ps (slow)
    flat insertion 528.1 to 702.8 ps, skew 174.7 ps (fast)

The worst setup path, in func at the slow corner, runs from
``u_egress/g_chain[1].u_stage/skid_valid`` through six repeaters into
``g_chain[0]`` and back to ``g_chain[1].u_stage/g_group[11].select[2]``.
Its last net, from ``_4890_`` (OA21x2, LVT already) to the register's D
pin, takes 191.3 ps of wire delay and arrives with a slew of about 650 ps,
so the register's setup time is 117.6 ps. The finish stage's slew hook
found no faster flavour of that driver (FLW-0715). The tree stage read
-86.7 ps on placement estimates; the slack lost since lies on long routed
nets with weak drivers, which only a repair on the routed database
(buffering, sizing) can mend, and no such ECO ran.

The slices' clock pins no longer lie within the band of run ai
(35.0 ps): at the slow corner the flip-flops of slices 0 and 3 are
clocked 8 ps after the top's mean and those of slices 1, 2, 4 and 5 are
62 to 77 ps after it, so that the flat skew is 176.7 ps.

6. Changes in this run's commit
===============================

- ``signoff/rpe_top.toml``: the ``[power]`` workload named a run
  (``test=workload +seed=1``) that the bench does not have; sign-off's
  ``ir`` ended in an error and no top IR figure came from the first
  sign-off. It now names the run ``test=workload,seed=1``, and power and
  IR ran again alone (section 4).
- ``signoff/rpe_top.toml``: the drop counters' crossing entry listed a
  pattern ``clamp_drops*`` for a register outside ``u_ingress`` that the
  mended RTL no longer has (commit 3c393de moved the clamp drop count into
  the ingress register). ``crossings`` failed on the unmatched pattern,
  and passes without it in a run of that check alone (section 4).

7. Not run
==========

- No ECO ran on the routed top: neither a detailed route of the four
  nets at the slices' edges nor a repair of setup, hold and slew on the
  routed database (``make top-eco``, whose detailed route failed on run ad,
  was not tried on this database).
- ``signoff run --record`` was not run for the top; ``runs/signoff.csv``
  keeps only the slice's row of run al.
- The whole sign-off ran once with the stale workload name and the stale
  crossing pattern; power, ir and crossings were run again alone with the
  mended configuration, and the whole run was not repeated.
- The slice was not built again: its stages, views and sign-off are run
  al's.
