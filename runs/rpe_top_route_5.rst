.. ============================================================================
.. rpe_top_route_5.rst
.. Top rebuilt on the new grid and final slice views
.. ============================================================================

=========================================================================
rpe_top_route_5: the top on the new grid, and its spine at global route
=========================================================================

1. Why
======

The routed top of run x (``runs/rpe_top_route_4.rst``) left four causes
that a new build could remove: it was built from the slice's clock-tree
abstract, on the grid before ``runs/rpe_top_ir_1.rst``, from a synthesis
that merged the egress control registers away (``runs/rpe_top_rtl_1.rst``),
and with configuration nets of 530 um that no stage repeated. Its detailed
route also ended with 21,131 violations, two thirds of them on M2 and M4 in
the spine, where the global route had seen room, since M4 to M7 were given
no derate. Runs y and z rebuild the top from the slice's final views
(``runs/rpe_slice_final_3.rst``) on the new grid.

2. Run y: stopped after the clock tree
======================================

Run y took run x's synthesis through the clock-tree stage on the new grid.
Placement repair inserted 8,518 buffers in 3,583 nets, and still left the
configuration nets alone. ``cfg_data[95]``, one INVx4 in ``u_cfg`` at the
west edge driving ``cfg_data[31]`` of ``u_slice2`` and ``u_slice5`` at
x = 539 um, read on the placement estimate::

    Net cfg_data[95]
     Wire capacitance: 96.11
     Total capacitance: 97.84
    u_slice2/cfg_data[31] ^ 1251.23:1343.31 v 1243.88:1300.12

The slice's timing view gives its input pins no slew limit, and the flow's
SDC set none on the design, so repair saw no violation at those pins, while
sign-off holds every pin to the cells' 320 ps.

The tree stage built 79 trunk buffers and 32 taps, padded them with 261
buffers to a register arrival of 923.9 ps, and repaired setup on 97
endpoints and hold on 17,696 with 18,898 hold buffers. It ended at
-52.27 ps (TNS -0.10 ns) and hold -66.3 ps. The two worst paths ran from
the ``egr_tready`` port into the clock-gate enables of the output stage,
whose gates hang high in the tree and are clocked about 290 ps ahead of the
registers that the port budget counts from:

=====================================================  =========
Endpoint                                               Slack ps
=====================================================  =========
``u_egress/u_output/g_upstream.u_skid_gate`` ENA       -52.3
``u_egress/u_output/u_out_gate`` ENA                   -40.1
``u_cfg/reset_column[2]`` D                            -7.4
every other endpoint                                   -3.1 or better
=====================================================  =========

Run y was stopped in its global route, so that its successor could carry
the register fix of ``runs/rpe_top_rtl_1.rst`` and the changes below.

3. Run z: changes
=================

- Synthesis keeps the egress control registers (``runs/rpe_top_rtl_1.rst``).
- The skid register of a merge stage is clocked on every arrival while it
  is empty, whether or not the beat also passes on; its contents count only
  while its valid bit is set (``doc/units.rst``, section 4.3). Its gate
  enable then no longer reads ``out_ready``, which at the output stage is
  ``egr_tready``. The top bench passes 16 of 16 runs, and coverage and
  mutants pass, on the changed RTL.
- The flow's SDC sets the 320 ps slew limit on the whole design.
- Global routing derates M2 to M5 again (M2 0.45, M3 0.30, M4 0.30, M5
  0.15; M6 and M7 0), and keeps the clock on M4 to M7, whose resistance is
  close to the M5 estimate that the tree is balanced on.
- A ``repair_design`` pass on the global routes' parasitics, after global
  routing. Inside the incremental route it had reached 1,000 of 105,582
  nets after 8 minutes, and it was taken out again; the SDC's slew limit
  already lets placement repair the long nets.

4. Run z: placement and clock tree
==================================

Synthesis gave 67,154 cells. Placement repair inserted 9,928 buffers in
4,331 nets, and ``cfg_data[95]`` now reaches the slice pins at 91.2 ps.
The placement estimate leaves 151 pins over the limit.

On ideal clocks, at the slow corner with the M5 wire estimate, the placed
top reads -57.70 ps (TNS -0.14 ns). The worst path is not a functional
one. It runs from ``scan_in[21]`` on the south edge, 300 um through seven
repeaters, to the first flip-flop of its chain in ``u_narrow0``, and the
flow times it at 941 ps only because it leaves ``scan_en`` free for hold
repair. The next paths are the select registers of the egress chain in
column 1:

=======================================================================  ========
Endpoint                                                                 Slack ps
=======================================================================  ========
``u_narrow0/g_entry[0].data[115]`` SI, from ``scan_in[21]``              -57.70
``u_egress/g_chain[1].u_stage/g_group[15].select[1]`` D                  -10.63
``u_egress/g_chain[1].u_stage/g_group[11].select[1]`` D                  -10.60
``u_egress/g_chain[1].u_stage/g_group[7].select[1]`` D                   -10.18
=======================================================================  ========

With the setup of the ``scan_in`` ports left out, as that of the
``scan_out`` ports already was, the same placement reads -10.63 ps (TNS
-81.5 ps) in a session of its own. The flow SDC now leaves out both.

The tree stage padded its taps with 323 buffers to 976.1 ps, 52 ps later
than run y, repaired setup on 106 endpoints and hold on 18,589 with 11,193
hold buffers, and ended at -79.89 ps (TNS -0.85 ns) and hold -71.2 ps, with
26.9 ns of hold TNS left at the repair's end (``RSZ-0064``). The worst setup
path is now the output register's gate enable: its clock arrives at
686.6 ps after the edge, and ``egr_tready``'s budget counts from a register
clocked at 994.2 ps::

    470.0 1464.2 ^ input external delay
          1600.7 ^ u_egress/u_output/u_out_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
          1627.6 ^ u_egress/u_output/u_out_gate/u_icg/CLK (ICGx1_ASAP7_75t_R)
           -79.9   slack (VIOLATED)

followed by the output stage's select registers (-76.2 ps), whose next
state also reads ``egr_tready``.

5. Run z: global route
======================

With the lower layers derated, the global route of run z overflowed
13,142 times, against 769 in run w with no derate above M3::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1051006        455867           43.37%             3 /  0 / 1533
    M3             1900746        703396           37.01%             1 /  5 / 296
    M4             1407925        600518           42.65%             4 /  0 / 1792
    M5             1674118        476803           28.48%             1 /  8 / 386
    M6             2071103        706097           34.09%             3 /  1 / 7583
    M7             3116147        361603           11.60%             1 /  5 / 1552
    Total         11221045       3304284           29.45%            13 / 19 / 13142

10,916 of the overflows are horizontal. Summed in boxes of 40 x 20 um, they
stand in the spine of the middle column and in the M6 bands of its two
slices (up to 760 a box at x = 400 um, y = 180 um), and less in the column
gaps' mouths and at the spine's west end; the east column is clear. Through
the middle column pass the ingress bus from the relay in gap 0 to the one
in gap 1, the egress chain from column 0 and on to column 2, and the
packers of slices 1 and 4 with their drain ports. The M7 straps of the new
grid also took 28% of M7's capacity (4.33 million to 3.12 million), but M7
runs upright and holds only 1,552 of the overflows.

Run w's route had fitted only because the router took M4 to M7 as wholly
free, and its detailed route then broke on M2 and M4. The spine and its
bands are short of horizontal tracks in the middle column, and the detailed
route of run z was not started.

6. Run aa: placement with the flow SDC of this record
=====================================================

Run aa placed the top again from the committed flow, whose SDC leaves out
the setup of the ``scan_in`` ports. Placement is the same as run z's
(9,928 repair buffers in 4,331 nets), and a session of its own on
``3_place.odb`` at the slow corner, on ideal clocks with the M5 wire
estimate, reads::

    tns max -81.51
    wns max -10.63
    u_egress/g_chain[1].u_stage/g_group[15].select[1]$_DFF_P_/D  831.19  841.82  -10.63 (VIOLATED)

This meets the placed target of -47 ps. The worst paths after the tree are
the output stage's gate enable and select registers, whose clock stands
high in the tree (section 4), and they are left to the tree and to the
repair after routing.

7. Trials at global route
=========================

Three trials, each in a worktree and build folder of its own from run z's
settings (commit 3b64878), changed the spine, the derates or both, and were
judged at global route. Trial B took run z's tree-stage database as it was;
trials A and C were placed and given their trees again on a die 10 um
taller, with the bump array moved 5 um north to stay centred on the spine.
The overflows of the final global route:

=====  =========  ==============================  ==========  =====  =====
Run    Spine um   Derate M2 / M3 / M4 / M5        Overflow    H      V
=====  =========  ==============================  ==========  =====  =====
w      30         0.30 / 0.20 / 0 / 0             769         --     --
z      30         0.45 / 0.30 / 0.30 / 0.15       13,142      10,916 2,223
B      30         0.35 / 0.25 / 0.20 / 0.10       6,216       4,790  1,425
A      40         0.45 / 0.30 / 0.30 / 0.15       2,106       903    1,200
C      40         0.35 / 0.25 / 0.20 / 0.10       1,345       345    1,000
=====  =========  ==============================  ==========  =====  =====

The wider spine removes the middle column's overflow. In trial C the rest
stands at two mouths: the west strip where the spine begins (x 0 to 40 um,
629 upright and 133 level overflows), where the ingress input register
gathers the 512 ``ing_tdata`` bits from the west edge, and the spine's
mouth at gap 0 (x 240 um, 265 upright). Trial C's figures, by layer::

    M2             1404553        544923           38.80%             3 /  0 / 19
    M3             2319736        765515           33.00%             1 /  6 / 148
    M4             1792397        683613           38.14%             2 /  0 / 27
    M5             1904268        481147           25.27%             0 /  5 / 235
    M6             2248694        484654           21.55%             4 /  1 / 297
    M7             3060289        320002           10.46%             1 /  4 / 619
    Total         12729937       3279854           25.76%            11 / 16 / 1345

The early IR run on the grid alone, on trial A's floorplan (the same as
C's), reads 1.581% on VDD, 1.743% on VDD_EC and 1.929% on VSS against
2.0%, fed from the moved bumps (estimate). Sign-off's power sources were
written again from that bump map.

The trials' tree stage, with the same trunk as run z, padded the taps to
970.4 ps and ended at -47.22 ps (TNS -0.93 ns) after setup repair. Its hold
repair ended with ``RSZ-0064`` after 4,047 buffers, against 11,193 in run
z, with -87.3 ps and 44.8 ns of hold TNS left. ``runs/rpe_top_hold_1.rst`` traces these misses to the scan
order and the tap skew, and its fix is not in these trials.

Trial C's placement, on ideal clocks at the slow corner with the M5 wire
estimate and the ``scan_in`` setup left out as in the committed SDC, reads
-32.18 ps (TNS -37.5 ps), on ``u_cfg/reset_column[2]``, and then -1.81 ps
on the select registers of the egress chain in column 1. The layout
picture ``runs/rpe_top_place.png`` is this placement.

The spine of 40 um, the die of 760 x 373.7 um and trial C's derates are
now the committed settings.

8. Trial C: the first detailed-route round
==========================================

Trial C's global route went into detailed routing for one round
(``DETAILED_ROUTE_END_ITERATION=0``, 12 threads), to compare with run w's
first round on the 30 um spine. The round took 61 minutes after 15 minutes
of pin access, at 25.0 GB of peak memory, and ended::

    [INFO DRT-0199]   Number of violations = 43623.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    635      0    737      0    982      0    446      0
    EOL                  0      0   1115      0    471      0    379      0    200      0     24      0     56
    Metal Spacing      213      0    676      0   1948      0    701      0    316      0    246      0    137
    Recheck             27      0   4619      0   4104      0   1822      0    735      0    362      0     30
    Short                0      1   2868    142   1929     56   1002    129   1238    151   1986     61    782
    eolKeepOut           0      0   6990      0   1705      0   1954      0   1075      0    327      0    243
    route_more: 39630 violations after call 0
    route_more: the next call would end after ROUTE_DEADLINE; stopping

Run w's first round had left 70,247. The markers of the report, counted in
boxes of 80 x 40 um, stand in the spine (2,090 and 5,154 in the two boxes
at x 400 to 480 um), in the west strip along its whole height (427 to
2,552 a box), and in both column gaps along their whole height (408 to
1,460 a box), where the narrows fill their regions to about 75%. The round
was not followed by another, and nothing was filled, finished or signed
off from it.

9. Next
=======

The next top run starts from the committed settings, which add the scan
order along the tree (``runs/rpe_top_hold_1.rst``) to trial C's floorplan.
Before its detailed route, the gaps' narrow regions and the west strip
want less density or more room, since most of trial C's markers outside
the spine stand there, and the west strip's and gap 0's mouths hold the
remaining global-route overflow.

10. Not run
===========

Runs y, z and aa and trials A and B were not routed in detail, and no run
of this record was finished or signed off, so the sign-off figures of run x
in ``signoff/pending`` stand. The DRC of the moved grid's vias was not
run. Slack in this record rests on the
typical-only SRAM view and is an estimate.
