.. ============================================================================
.. rpe_top_route_3.rst
.. The top rebuilt from the checkout and taken through detailed routing
.. ============================================================================

=====================================================================
rpe_top_route_3: the top rebuilt and routed in one round (run w)
=====================================================================

1. Why
======

The build folder that held run v of ``runs/rpe_top_route_2.rst`` was lost
with its machine before its detailed route ended, so the slice
(``runs/rpe_slice_final_3.rst``) and the top were built again from the
checkout. Run w is the top of run v (30 um spine, die 760 x 363.7 um, the
same RTL and settings) on the new slice.

To start the top early, it was built from views that the slice's clock-tree
database gave (``make views VIEW_STAGE=4_cts
VIEW_DIR=build/rpe_slice/views_cts`` and ``make top-... SLICE_VIEWS=...``),
while the slice went on to GDS. Sign-off of the top reads the final views
of the routed slice (``signoff/rpe_top.toml``), so timing at the top's own
stages here rests on the slice's clock-tree views and is an estimate; a
slice's clock latency read from such views has been about 40 ps over the
routed block's elsewhere, which moves the top's hold.

2. Stages to global route
=========================

=================  =======================================================  =========
Stage              Result                                                   Time
=================  =======================================================  =========
synthesis          66,945 cells                                             3.4 min
floorplan          29,441 scan flops, 270 kept off the chains; scan-enable  3.4 min
                   tree of 13 roots and 614 leaves
placement          14 chains of 2,102 to 2,103 flops; 8,518 repair          9.5 min
                   buffers
clock tree         WNS -57.0 ps, TNS -0.858 ns; hold -67.4 ps after         15.1 min
                   14,010 hold buffers
global route       769 overflows after five extra iterations                38.0 min
=================  =======================================================  =========

The top's stages ran on five threads beside the slice's detailed routing.
Against run v, setup after the tree is 4.5 ps worse (-52.5 ps), hold
9.8 ps better (-77.1 ps) with 754 more hold buffers, and the worst hold
endpoint is again on the ingress bus (``u_ingress/bus_index[3]``). The
global route's overflow by layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1364178        514144           37.69%             3 /  0 / 215
    M3             2114538        714558           33.79%             0 /  3 / 32
    M4             2122710        725823           34.19%             4 /  0 / 267
    M5             2026156        491525           24.26%             0 /  3 / 26
    M6             2071707        491037           23.70%             3 /  0 / 180
    M7             4329908        288828            6.67%             0 /  4 / 49
    M8                   0             0            0.00%             0 /  0 /  0
    Total         14029197       3225915           22.99%            10 / 10 / 769

against 576 in run v, with the same layers worst (M4, M2, M6).

3. Detailed route
=================

A first detailed route with four rounds on 12 threads was stopped 37
minutes in, at 40% of its first round (30,377 violations so far): at that
pace a round takes about 90 minutes, and on the slice the second round took
longer than the first (23.7 against 20.9 minutes), so four rounds would have
ended some five hours later, too late to finish and sign off the top in the
session. The route was started again with ``DETAILED_ROUTE_END_ITERATION = 1``,
meant as one round. Pin access took about 14 minutes, and round 0 took 77
minutes on 12 threads (12 hours of processor time, 20.5 GB) and ended::

    [INFO DRT-0199]   Number of violations = 70247.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0   1324      0   1777      0    644      0    168      0
    EOL                  0      0   2093      0    810      0   1217      0    201      0     70      0     31
    Metal Spacing      172      0   1409      0   2840      0   1837      0    350      0    415      0     50
    Recheck             45      0   6686      0   5048      0   2074      0    868      0    334      0     16
    Short                0      2   5892    325   2597     94   4476    169   2237    107   2256     49    224
    eolKeepOut           0      0  10341      0   2779      0   6476      0   1204      0    429      0    111
    Total wire length = 1861867 um.
    Total number of vias = 1322342.

The router then started a second round (``Start 1st optimization
iteration``): the setting counts the rounds after round 0. At about 90
minutes a round that second round could not end in time to finish the top
and sign it off in the session, so the route was stopped, and the top has
no routed database. Against the slice's first round (18,720 violations at
about 22,000 cells), the top's 70,247 at about 100,000 cells are about the
same per cell; M2 and M4 hold most of them, the layers with most global
overflow, and eolKeepOut and shorts lead.

4. Checks on the globally routed top
====================================

``make check-targets BLOCK=rpe_top TARGETS_STAGE=5_1_grt`` on run w, with
the placement wire estimate (no extraction)::

    FAIL  channel/spine          29.956, 29.956, 29.956 um at columns 0, 1, 2   limit 12.0 um
    FAIL  channel/gap0           17.988, 17.988 um in the north and south rows  limit 12.0 um
    FAIL  channel/gap1           17.988, 17.988 um in the north and south rows  limit 12.0 um
    FAIL  clock/skew             511.4 ps at 29521 flip-flops, 0 without clk, placement estimate limit 94.1 ps
    FAIL  clock/insertion        632.1 to 1143.5 ps                             limit 470.5 ps
    PASS  clock/slice_pins       60.2 ps spread, 632.1 to 692.3 ps at the six clk pins  limit 94.1 ps

Regions, pins and the SLVT share (0%) pass. ``make scan-shift BLOCK=rpe_top
SCAN_STAGE=5_1_grt SCAN_SLICE_STAGE=6_final`` traced all 32 chains
through the top of run w and the slice of ``runs/rpe_slice_final_3.rst``
(74,837 scan flops, 367 other sequential cells on none) and shifted them
for 5,237 cycles with no mismatch and no unknown bit (``PASS  scan shift
of rpe_top in 978 s``).

``signoff run signoff/rpe_top.toml --early build/rpe_top/results/5_1_grt.odb``
(its own ``--out``) passed on run w: lock, placement (2 items), exceptions
(3), constrained (33) and sdc (39), ``SIGNOFF PARTIAL`` as an early run is.

5. Next steps
=============

- Detailed routing of the top needs more than one session's share at the
  present congestion: two rounds take about three hours on 12 threads. The
  spine's global overflow (M2, M4, M6) is the lever: the demand count of
  ``runs/rpe_top_route_2.rst`` (ingress bus and egress chain across every
  column) is to be lowered in the floorplan or the RTL before the next
  routed pass.
- Then ``make top-finish``, flat timing and a whole sign-off run of the
  top, with the slice's final views; the ECO for the egress output's
  clock-gate enables and the ingress inputs' hold.
- The top's clock insertion (0.63 to 1.14 ns against 470.5 ps) and skew at
  its flip-flops.
