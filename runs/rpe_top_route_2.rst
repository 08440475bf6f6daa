.. ============================================================================
.. rpe_top_route_2.rst
.. Cause of the top's global-route overflow, and the 30 um spine
.. ============================================================================

==========================================================
rpe_top_route_2: the top's routing demand beside the spine
==========================================================

1. Question
===========

Every global route of the top so far overflowed beside the slices' spine
edges, most of all over the west half of the middle column
(``runs/rpe_top_route_1.rst``). This record finds the cause, by counting
the nets that must cross the spine region against the tracks that it
holds, and by reading the global router's own capacity and usage per layer.

All figures here rest on the slice's abstract and are estimates of the
top alone. Run u is the top of ``runs/rpe_top_route_1.rst`` (20 um spine,
die 760 x 353.7 um); run v is the same RTL and settings with a 30 um spine
(die 760 x 363.7 um), taken through the clock-tree stage.

2. Demand against tracks
========================

``scripts/route/demand.tcl`` writes every signal net's end points and the
free horizontal tracks of M2, M4 and M6 at chosen vertical cut lines
(tracks under a slice's obstruction or a supply strap are not free), and
``scripts/route/demand.py`` counts the nets whose end points all lie in the
spine region and on both sides of the cut, grouped by the signal that they
carry (traced back through repeaters to the first driver that is not a
buffer). A count is a lower bound: it takes one track per net and no
detour. The window is the spine and the slices' M6 bands on both sides
(y 99 to 266 um for run u, 99 to 276 um for run v), on the clock-tree
databases.

==========  ======================  ======================  =========================
Cut (x um)  Run u: nets / free      Run v: nets / free      Largest groups (run u)
==========  ======================  ======================  =========================
140         1,120 / 2,524 (44%)     709 / 3,088 (23%)       bus_data 512
300         1,426 / 2,524 (56%)     1,301 / 3,088 (42%)     chain_data 529, bus_data 483
340         1,838 / 2,524 (73%)     1,270 / 3,088 (41%)     chain_data 508, bus_data 482
420         1,589 / 2,524 (63%)     1,592 / 3,088 (52%)     chain_data 520, bus_data 512
600         1,008 / 2,524 (40%)     719 / 3,088 (23%)       chain_data 382
==========  ======================  ======================  =========================

Two buses make two thirds of the crossing: the egress merge chain from
column 0's stage to column 1's (``u_egress/chain_data``, about 520 nets)
and the ingress bus on its way to column 2's relays (``bus_data``, about
500). Both cross the whole middle column, as the plan has them. The rest
is the spine's own logic: at x = 340 um in run u the packers, the chain
stage and their scan-enable leaves (``scan_en`` 75, ``u_egress/beat`` 47,
the verdict and drain fields of the slices). Of the free tracks, the two
bands' M6 hold 1,388 and the spine 1,136 (M2 447, M4 415, M6 268 in run
u's window), so a net that cannot take a band must share 20 um of spine
with the cells' pins.

3. The global router's view
===========================

Each trial ran ``global_route -allow_congestion`` with three extra
iterations and no pin access on run u's clock-tree database, with the
layer derates given (the platform's ``fastroute.tcl`` gives 0.25 on every
layer). Total overflow is the router's own final table:

=====  =====================================================  ===============
Trial  Layer derates                                          Total overflow
=====  =====================================================  ===============
A4     0.25 on M2 to M7 (as the platform)                     297,330
B4     M2 0.5, M3 0.3, M4 0.1, M5 0.1, M6 0, M7 0.1           176,788
C4     M2 0.3, M3 0.2, M4 to M7 0                             108,535
D4     M2 0.6, M3 0.4, M4 to M7 0                             162,178
=====  =====================================================  ===============

C4's usage against capacity, read from the router's grid after the route
(every fourth grid column, summed over x 320 to 360 um), was over
capacity on every horizontal layer at once: M6 by up to 38% across the
whole height of both bands (not only at their spine edge), and M2 and M4
by up to 8% in the spine. So the demand does not fit however the router
spreads it, and no derate alone mends it. The same settings on run v's
30 um spine left little:

=====  =====================================  ============================
Run    Overflow by layer, sampled             Where
=====  =====================================  ============================
u      M6 14,838, M7 7,633, M4 2,246, M2      columns 0 and 1, x 280 to
       1,638, M5 519 (26,881 in all)          440 um most
v      M7 3,201, M6 49, M4 36, M2 30          spine edges of the bands,
       (3,341 in all)                         y 160 to 170 and 200 to 210
=====  =====================================  ============================

Three more findings:

- The tree builder gives its root nets a rule of double spacing (262 nets).
  Where they crossed the congested spine the router dropped the rule from
  about ten nets at a time (GRT-0273) and ran its extra iterations again
  for each batch: trials with the rule still on ran for more than 25
  minutes without ending, against about 5 minutes with it off.
  ``flow/rpe_top/route.tcl`` now takes it off the tap and gate nets before
  routing.
- The router counts M7 over a slice outside its band as fully used (usage
  equal to capacity), though the slice's abstract has no M7 obstruction
  and the top's M7 straps take about 15% of it. The cause is a rule of the
  router: where a macro has obstructions on the layer just below the
  highest routing layer, it copies them onto the highest layer. With M7 on
  top, each slice's M6 obstruction (the whole slice above its band, and the
  supply straps in the band) became an M7 obstruction. A trial on a copy of
  run v's clock-tree database with M8 made the highest layer at no
  capacity (one extra iteration, the derates of C4) lowered the router's
  total overflow from 21,443 to 2,775, and its M7 overflow from 18,697 to
  73. It also shows M7 over the slices at about half its tracks, so a
  second, smaller reduction remains that was not traced.
- The trial "m9" of ``runs/rpe_top_route_1.rst`` did not test signal
  routing on M8 and M9: the router's resource table in its log lists M2 to
  M7 only, so those layers were never offered. Signal routing above M7 is
  outside the specification's layers in any case (top M1 to M7).

4. Decision
===========

The spine is 30 um (``flow/rpe_top/setup.tcl``; die 760 x 363.7 um), and
``flow/rpe_top/route.tcl`` sets the derates of trial C4 (M2 0.3, M3 0.2,
none above), takes the doubled spacing off the tree's tap and gate nets,
and opens M8 to the global router at no capacity so that M7 keeps its
tracks over the slices; ``flow/rpe_top/route_done.tcl`` sets M7 back as
the highest layer before the database is written, so detailed routing
stays on M2 to M7. Run v is taken on from its clock-tree stage through
global and detailed routing with these settings.

Run v's placement and tree (its clock-tree stage, slow corner, estimate):

================================  ============  ============
Figure                            Run u         Run v
================================  ============  ============
spine (um)                        20            30
die (um)                          760 x 353.7   760 x 363.7
setup WNS after repair (ps)       -67.1         -52.5
setup TNS after repair (ns)       -0.15         -0.22
hold endpoints before repair      19,368        18,478
hold buffers                      21,052        13,256
hold WNS after repair (ps)        -67.6         -77.1
================================  ============  ============

In a slow-corner session on run v's tree with the M5 wire estimate, the
worst setup paths end on the clock-gate enables of the egress output stage
(``u_egress/u_output/g_upstream.u_skid_gate`` -48.4 ps, ``u_out_gate``
-36.4 ps) and then on its select registers (-8.5 ps and better); the
configuration relays that bound run u no longer appear.

5. Global route of run v
========================

The first global route of run v in the flow (pin access 530 s on 14
threads) listed 10,516 congested grid cells after five extra iterations
and 10,240 after ten, about three minutes an iteration; 95% of the
overflow was vertical, and 6,167 of it (after ten) lay over the slices'
outer two thirds and the strips, where the router counts M7 as taken
(section 3). Further iterations could not mend that, so the route was
stopped and run again with five extra iterations
(``flow/rpe_top/config.mk``), going on to detailed routing with what is
left.

With M8 opened at no capacity (section 4), the next global route of run v
ended its five extra iterations with 576 overflows in all, against more
than 100,000 in the trials on run u::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1364277        495448           36.32%             3 /  0 / 151
    M3             2114538        694251           32.83%             0 /  4 / 23
    M4             2122710        722946           34.06%             3 /  0 / 200
    M5             2026156        492974           24.33%             0 /  4 / 31
    M6             2071707        511973           24.71%             3 /  0 / 115
    M7             4329908        298063            6.88%             1 /  3 / 56
    Total         14029296       3215655           22.92%            10 / 11 / 576

The stage then stopped in the flow's power-recovery step, whose closing
incremental route has no ``-allow_congestion``::

    [ERROR GRT-0116] Global routing finished with congestion.

Given the main route's allowance, that closing route went through, but the
stage stopped again a step later, at the parasitic estimate after the
antenna repair::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The same stop came with the incremental pair left out (power recovery is
off and the stage's own repair is skipped, so nothing changes between the
two), so the global routes are lost in the antenna step. The kit has no
antenna diode, so that step only checks; it is skipped in the global-route
stage (``SKIP_ANTENNA_REPAIR``), and antennas are checked after detailed
routing. Why the check drops the routes on the top and not on the slice
was not found.

6. Next steps
=============

- Detailed routing of run v (``make top-route``, 12 rounds, 14 threads),
  then ``make top-finish``, flat timing and a whole sign-off run of the top.
- A timing ECO on the routed top for the egress output's clock-gate
  enables and the ingress input ports' hold.
- The slice's slew on one scan-enable net needs a split net and so a new
  slice layout and views, which take the top back to synthesis; it is
  planned together with the last RTL changes.
