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
session. The route was started again with one round
(``DETAILED_ROUTE_END_ITERATION = 1``).

(results below)
