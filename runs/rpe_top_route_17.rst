.. ============================================================================
.. rpe_top_route_17.rst
.. Run ap: the top from the RTL whose narrows start MBIST at a PDU boundary
.. ============================================================================

==============================================================================
rpe_top_route_17: run ap, the top with MBIST started at a PDU boundary
==============================================================================

1. Why
======

A PDU that reached a slice as its MBIST started was cut. The slice's
receive unit entered reset in the cycle after the synchronized MBIST
request and lowered ``in_ready`` on that reset, so the sub-beats that
interface section 6.2 makes transfers (cycles ``r`` and ``r + 1``), a
sub-beat taken in the cycle before, and any part of a PDU already taken
were dropped, and after MBIST the PDU's tail was read as a PDU: a fail
verdict with TTAG and DATAO taken from payload bytes, and no verdict for
the PDU itself.

Commit 3766f0d mends it in the top, where the slice's MBIST starts. Each
narrow synchronizes its slice's MBIST_CTRL bit, sends no new PDU while the
bit is set, and raises the slice's ``mbist_start`` only once no PDU is open,
four cycles after the last sub-beat, and with the slice's ``idle`` at 1. It
sends again seven cycles after the request falls, when the slice has
lowered ``in_ready`` for MBIST and the clear after it. The slice's RTL and
layout do not change.

The top bench's ``test=mbist`` now ends with ``mbist_traffic_cases``
(commits 3766f0d and ac605f6), on one slice: eight bursts of eight PDUs
(DATAL 40, DATAO 0x000 to 0x700) queued in each of eight cycles around the
request's update, six streams of 24 PDUs of four sub-beats that the update
meets at random points, and two strips whose drain waits on ``egr_tready``
from before the request until 40 and 400 cycles after it. Each PDU must give
one verdict, in order, under its own TTAG and DATAO, pass or fail, and every
parity word of the strips must leave. Built with Verilator and run outside
sign-off:

========================================  ===========================  =========================
RTL                                       ``test=mbist`` seed 5        ``test=mbist_traffic``
                                                                       seeds 13, 14
========================================  ===========================  =========================
commit 2b0f016, before the mend           BENCH FAIL, 20 errors        BENCH FAIL, 20 errors each
the mend (commit 3766f0d)                 BENCH PASS                   BENCH PASS
the mend without the ``idle`` term        BENCH FAIL, 2 errors         BENCH FAIL, 2 errors each
the mend without the seven-cycle release  see section 7                see section 7
the mend without the four-cycle wait      see section 7                see section 7
========================================  ===========================  =========================

The first error before the mend is ``slice 5 verdict pass 0 ttag 0000 datao
0000, expected pass 0 ttag 1244 datao 0200``: a verdict for the tail of a
cut PDU. Without the ``idle`` term MBIST cuts the waiting drain, and the
bench times out with parity words due. Every other run of the top bench's
list passed on the mended RTL.

The machine was new and its build folder empty, so the slice was built
again from the RTL and scripts of run an.

2. Commands and times
=====================

::

    make BLOCK=rpe_slice NUM_CORES=8 finish                 # 02:26 to 04:38 UTC
    make -j1 BLOCK=rpe_slice views views-typical VIEW_STAGE=6_final   # to 04:41
    signoff run signoff/rpe_slice.toml -j 3 --out build/signoff/rpe_slice
    make top-global-route TOP_NUM_CORES=14                  # 04:41 to 05:54, stopped (section 4)
    make top-global-route TOP_NUM_CORES=14                  # 05:55 to 07:19
    make top-route TOP_NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=24   # from 07:19, stopped at landing

The slice's detailed route took most of its 132 minutes; its first round
alone took about 13 minutes and its second about 25, at 8 threads beside
the bench runs of section 1.

3. The slice
============

The slice's RTL, scripts and constraints are those of run an, and so is
its layout: synthesis gave 44,692 cells, the detailed route ended with no
violation, and the finish stage's swaps moved setup from -14.9 ps to
+26.9 ps (7 cells) and hold from -3.3 ps to +0.1 ps (4 cells), as in run
an.

``signoff run signoff/rpe_slice.toml -j 3`` (04:42 to about 05:38 UTC)::

    SIGNOFF PASS rpe_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

Setup +26.9 ps (``u_drain.dr_word[1]`` to ``u_bank6`` address), hold
+0.08 ps, no slew or load miss, IR 0.394% on VDD and 0.262% on VSS at
88.41 mW (estimates, typical SRAM power); the record check found every
figure equal to ``runs/signoff.csv``, so the slice was not recorded again.

4. The top's first build, stopped
=================================

``make top-global-route TOP_NUM_CORES=14`` ran from 04:41 UTC on the RTL
of commit ac605f6. The floorplan held 67,417 instances (run al: 67,227 at
synthesis), the clock tree stage repaired hold at 3,794 endpoints with
7,771 buffers, and the global route overflowed 327 times (run an: 306).
Its repair at global route then read setup -7,891.5 ps at
``u_tap/data_shift[65]``, a TAP register on ``tck``, from the input ``tdi``
against a bound of 941 ps.

The bound was the MBIST request's: ``crossings.sdc`` named the narrows'
synchronizer cells (``u_narrow*/u_mbist_sync/meta*``), and the floorplan's
scan swap destroys every flip-flop and creates its scan twin under the
same name, so the exception lost its cells. ``2_floorplan.sdc`` and every
later stage's SDC held ``set_max_delay -from [get_clocks tck] 940.9999``
with no ``-to``, a bound on every path from ``tck``. The TAP's own
synchronizers keep their cells, since the TAP is left off the scan chains.
On the clock tree's database the six MBIST requests are the only paths from
``tck`` to ``clk``, so commit 35695ce bounds ``-from tck -to clk``. The
build was stopped at 05:54 UTC, in its repair at global route.

Sign-off reads the final netlist, whose cells carry the same names, so its
modes were not affected. Its crossings check, run alone on that clock
tree's database through a run-time copy of ``signoff/rpe_top.toml`` with
``files.odb`` set to ``4_cts.odb``, passed (14 of 14).

5. The top's second build
=========================

The second build ran from synthesis, with the constraint of commit
35695ce, from 05:55 UTC (``make top-global-route TOP_NUM_CORES=14``, then
``make top-route TOP_NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=24``).

- Floorplan: 67,417 instances, as in the first build. ``2_floorplan.sdc``
  now bounds ``-from tck -to clk``.
- After the clock tree (06:36 UTC): setup -82.0 ps, TNS -1.31 ns, hold
  -23.4 ps (run an: -81.8 ps, -1.47 ns, -24.8 ps).
- Global route: 323 overflows (run an: 306).
- Repair at global route, on the global route's parasitics: slew and load,
  337 slew and 4 load misses, 508 buffers in 316 nets and 40 resized cells
  (655 s); setup, 177 endpoints, 30 buffers, 71 resized (41 of them
  threshold swaps) and 2 clones, ending at -67.3 ps, TNS -1.54 ns (RSZ-0062,
  574 s), at the enable of the egress output's clock gate
  (``u_egress/u_output/u_out_gate/u_icg``) as in run an (-84.3 ps); hold,
  620 endpoints under the 10 ps margin, ending at -39.0 ps at
  ``u_egress/u_output/source[1]`` with no inserted buffer in its final
  row (RSZ-0064, 963 s; run an: -5.9 ps). The stage's closing report:
  setup -67.3 ps, TNS -1.17 ns, hold -39.0 ps.

All figures are on the typical-only SRAM view and are estimates. The
detailed route started at 07:19 UTC and was stopped when the session's
work landed, before the end of its first rounds; no round count of it is
recorded here. The hold miss at the output stage's select source, new
against run an, is for the route stage's and finish stage's repairs and
has not been analysed.

6. Not run
==========

- The top of the present RTL was not routed to the end, finished or signed
  off in this session, so run an's top (runs/rpe_top_route_15.rst), from
  the RTL of commit e831d8e, stays the last finished and signed-off top
  layout, and its misses stand in ``signoff/pending``.
- The ECO of run ao was not tried again (runs/rpe_top_route_16.rst).
- Flat timing, the target check, the scan-shift check and the four-state
  runs were not run on any top of this RTL.

7. Probes of the MBIST start gate
=================================

Each probe changed one line of ``rtl/rpe_narrow.sv`` in a local copy and
ran ``test=mbist`` seed 5 and ``test=mbist_traffic`` seeds 13 and 14 of the
final bench, built with Verilator:

=============================================  ==========================
Change                                         Result
=============================================  ==========================
``mbist_start`` rises without ``slice_idle``   BENCH FAIL (2 errors each)
no seven-cycle hold after the request falls    BENCH PASS
no four-cycle wait after the last sub-beat     BENCH PASS
=============================================  ==========================

The seven-cycle hold matters only when the slice turns idle in the last
cycles of a request, so that MBIST starts for a cycle or two and the
narrow could send into the slice's reset; no case of the bench places the
request's fall there. A trial of 160 cases that held ``egr_tready`` low
under twelve PDUs and raised it at offsets around the request's fall did
not reach the window either: in every case the slice's ``idle`` stayed 0
until after the request had fallen. It was left out of the bench. The four-cycle wait cannot be
shown: a PDU has at least three sub-beats, and the slice's ``idle`` falls
at the narrow three cycles after the first is sent, before the last has
gone. Both stand as weaknesses in the README.
