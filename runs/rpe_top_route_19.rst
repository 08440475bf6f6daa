.. ============================================================================
.. rpe_top_route_19.rst
.. Run ar: the top routed on guides kept off the slices' blocked layers
.. ============================================================================

==============================================================================
rpe_top_route_19: run ar, the top routed on mended guides, and its sign-off
==============================================================================

1. Why
======

Run aq (runs/rpe_top_route_18.rst) laid out the top of the present RTL and
its detailed route ended with 21 violations, all of top nets against
``u_slice4`` at its edges; one of them, ``net5542``, ran on M6 inside the
slice over its VDD_EC and VSS pins, and sign-off's ``lvs`` read "1 shorts:
VDD_EC to VSS to net5542". Runs am and an had left 8 and 14 of the same
kind. Run ar routes the same top again on global-route guides that keep
every top net off the slices' blocked layers, and signs it off.

2. Cause
========

Each slice obstructs M1 to M5 over its whole outline, and M6 but for the
band along its spine edge, where a third of the M6 tracks are kept for the
top's buses; the slice's VDD, VDD_EC and VSS pins are M6 stripes. Over the
rest of a slice only M7 is open to the top. The global route of the top
ends with overflow (``-allow_congestion``), and where a column gap runs out
of upright room beside the narrows it steps sideways out of the gap into a
slice's edge to reach M7 over the slice (runs/rpe_top_route_10.rst,
section 5). In run aq's global route (``congestion.rpt``) the guides of
``net5542``, ``net5556`` and ``in_data[515]`` run on M6 from column gap 0
into slice 4 in cells of no M6 capacity, and those of ``net11506`` and
``clknet_2_2_0_tck`` climb from M6 to M7 in the cells that slice 4's east
edge cuts, where the M7 tracks run over the slice as well. The detailed
router follows its guides, finds no legal way there, and leaves the top
net shorted against the slice; nothing after it removes such a short.

3. The mend
===========

The top's global-route stage now ends with ``flow/scripts/guide_mend.py``
(``make top-global-route``). It judges every guide cell of a top net on
M2 to M6 against the hardened blocks' obstructions and pin shapes: a cell
where the wire passes through is bad when less than 30% of its rows (on a
horizontal layer) or columns (upright) cross it clear of them; a cell where
the guide ends or changes layer is bad when neither share reaches 30%; and
a via up from M6 to M7 is bad in any cell that a block cuts. Cells that
hold a pin of the net itself are exempt. Each net with bad cells loses
them; what is left of its guides is joined again by shortest paths over
the gcell grid that use no bad cell and no new via in a cut cell, priced
by the global router's own capacity and usage; pieces that hold no pin
are left out. The database is written back, the check runs again on every
net, and the stage stops when a bad cell stays.

On run aq's global route (``5_1_grt.odb``, the same database that the
present flow makes up to global route):

=========================================  ===================================
Check or mend                              Result
=========================================  ===================================
``make top-guide-check`` before the mend   status 1: 229 nets with 396 bad
                                           guide cells, among them
                                           ``net5542`` (11 cells),
                                           ``net5556`` and ``in_data[515]``
                                           (3 each), ``net11506`` and
                                           ``clknet_2_2_0_tck`` (1 each)
the mend                                   229 nets mended, 10 of their new
                                           cells over the global router's
                                           capacity (on 9 nets), 15 pieces
                                           without a pin left out; 96 s
the check after it                         no bad cell
the mend run twice on copies               identical databases (MD5)
=========================================  ===================================

``make check-guide-mend-case`` (in ``make ci``) repeats the check and the
mend on a small block of its own (``tests/cases/guide_mend``): the check
ends with status 1 on the net whose M6 guides run through the block's
obstruction, the mend leaves that net off the block's blocked layers, and
the other net keeps its guides.

4. Commands and times
=====================

The slice is run aq's (unchanged). Run aq's global route was mended in
place and the global-route stage stamped with the present flow
(``make top-global-route ADOPT=1``), since the stage of the present flow
gives run aq's database before the mend (runs ap and aq, from empty build
folders, agree to global route). The mend's later rewrite of its gcell
index (commit 234bdcc) writes the same database (MD5 d2d4f2a0...), and the
top's stages were stamped again with ``make top-finish ADOPT=1``. All on
this machine (15 cores), on 2027-01-01:

==========================================================================  ===========
Command                                                                     Time (UTC)
==========================================================================  ===========
``guide_mend.py`` on run aq's ``5_1_grt.odb``, then ``make                  05:15-05:19
top-global-route ADOPT=1``
``make top-finish TOP_NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=32``        05:19-08:09
``signoff run signoff/rpe_slice.toml -j 2``                                 05:25-06:50
``signoff run signoff/rpe_top.toml --only lvs -j 4``                        08:09-08:27
``signoff run signoff/rpe_top.toml -j 8``                                   08:09-10:24
``signoff run signoff/rpe_top.toml --only lvs -j 2``, pending row removed   09:43-10:02
``signoff run signoff/rpe_top.toml --only routing -j 3``, row removed       09:59-10:33
==========================================================================  ===========

5. The detailed route and finish
================================

The detailed route on the mended guides read no violation after its
tenth round, and the router stopped there (2 h 21 min in all: its pin
access and track assignment and round 0 ended at 06:15 UTC, rounds 1 to 3
at 07:02, 07:20 and 07:28, the later ones 2 to 7 minutes apart; peak memory
27.2 GB)::

    50,680  6,274  4,920  278  159  98  98  6  6  0

Run aq's route from the unmended guides read 50,643, 6,366, 4,806 and 197
after rounds 0 to 3 and 21 at its end (round 24). The report after round 5
(``5_route_drc.rpt-5.rpt``, 98 markers) still held 12 against a slice, at
the corners where column gap 0 meets the spine (slice 3's north-east
corner, x 253.2 um, y 172.4 um) and at slice 0's south-west corner; none
was left after round 9. The final report, ``5_route_drc.rpt``, is empty.

The finish stage read, on the routed extraction and the flow's
constraints (``flow/rpe_top/final.tcl``, estimates, typical-only SRAM
view):

- slew: 215 pins over 304 ps (95% of the limit) on 102 drivers, the 14
  ``scan_out`` ports among them, which a port drives; 79 drivers swapped,
  113 pins over 304 ps after;
- setup -101.3 ps, TNS -2.09 ns before; 36 cells swapped in the first of
  two rounds, setup -101.3 ps, TNS -1.92 ns after;
- hold -25.6 ps, TNS -0.12 ns before; 7 cells swapped and 6 kept, hold
  -25.6 ps, TNS -0.11 ns after.

Run aq's finish read setup -101.3 ps and hold -24.0 ps after its swaps.
The layout picture is ``runs/rpe_top_final.png`` (``make image
BLOCK=rpe_top WORK=build/rpe_top IMAGE_STAGE=6_final IMAGE_WIDTH=3600
IMAGE_FILE=runs/rpe_top_final.png``).

6. Sign-off
===========

The slice's whole sign-off on run aq's slice (``signoff run
signoff/rpe_slice.toml -j 2``, 05:25 to 06:50 UTC, beside the top's route)
ended ``SIGNOFF PASS`` (29 passed), setup +26.9 ps and hold +0.08 ps as in
runs an and ap; the top's sign-off takes it as the slice's record.

``signoff run signoff/rpe_top.toml --only lvs -j 4`` on run ar's GDS
(08:09 to 08:27 UTC) read 7 of 8 items passed (among them 0 shorts and
0 of 95,327 nets open), and the one failing item was the pending row
``rpe_top:lvs:shorts``, under which nothing failed any more. The row is
removed. Run again without it (``--only lvs -j 2``, 09:43 to 10:02 UTC),
``lvs`` passed, 7 of 7 items.

``signoff run signoff/rpe_top.toml -j 8`` on run ar's layout (08:09 to
10:24 UTC) read:

==============  ==========================================================
Check           Result
==============  ==========================================================
passed          lock, design (14 of 14), structure, equiv, placement,
                bench (16 of 16), coverage, gatesim (24 of 24), grid,
                mutants, crossings (14 of 14), macros, power, rtl,
                parasitics, corners (17 of 17), exceptions, constrained
                (33 of 33), sdc (39 of 39)
lvs             7 of 8 passed; the eighth is the pending row
                ``rpe_top:lvs:shorts``, read at the run's start, with
                nothing under it
routing         6 of 7 passed; the seventh is the pending row
                ``rpe_top:routing`` with nothing under it, now removed;
                run again without it (``--only routing -j 3``, 09:59 to
                10:33 UTC), 6 of 6 passed
size            open: 64,794 cells (buffers and ties aside) against 48,000
slack           open: setup -73.4 ps at SS in func, func_off and mbist
                (32 endpoints, TNS -0.93 ns), ``egr_tready`` to
                ``u_egress/u_output/g_group[9].select[1]``; hold -41.6 ps
                at FF (``egr_tready`` to ``u_egress/u_output/source[1]``,
                24 to 30 endpoints a mode), -27.9 ps at TT (2 endpoints),
                -0.14 ps at SS (2 endpoints,
                ``u_egress/g_verdict[3].u_buffer``)
clocks          open: clock slew 99.3 ps against 60 ps at TT at
                ``u_tap/g_status_sync[4].u_sync/meta`` (3 of 29,899 pins),
                in every mode; the port skew passes
electrical      open: 49 pins over the 320 ps slew limit at SS (28 at TT,
                29 at FF), the worst 725.9 ps at
                ``u_ingress/bus_data[1093]`` D
ir              open: VDD 2.4349% and VSS 2.259% against 2.0%, VDD_EC
                passes (estimates, typical SRAM power)
drc             3 of 3 passed, on 578 of the die's 2,888 windows
                that the check draws
levels, goals   passed
record          open: ``runs/signoff.csv`` has no row for the top
verdict         ``SIGNOFF FAIL``: 22 passed; failed: routing and lvs
                (the two pending rows); open: size, ir, slack, clocks,
                electrical, record; 2 h 15 min
==============  ==========================================================

Against run an's sign-off (runs/rpe_top_route_15.rst), of the RTL before
the MBIST start mend: setup is 10.8 ps better (-73.4 against -84.2 ps),
hold at FF 28.7 ps worse (-41.6 against -12.9 ps), the port skew passes
(48.1 ps against 47.05 ps there), the clock slew is worse (99.3 against
77.8 ps), 49 slew pins against 85, the cell count 213 higher, and the VDD
drop 2.4349% against 2.3881%. The slack, slew and drop figures are
estimates on the typical-only SRAM view.

7. Not run
==========

- ``make signoff`` as one command: the layout came from run aq's global
  route, mended in place and adopted, with 14 threads and at most 32
  detailed-route rounds, where ``make signoff`` uses 12 threads and 24
  rounds; the route ended after its tenth round.
- Flat timing, the target check, the scan-shift check and the four-state
  runs on this top.
- No timing ECO: the top's setup, hold, slew, clock slew and IR misses
  stand as listed in ``signoff/pending``.
