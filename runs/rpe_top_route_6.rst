.. ============================================================================
.. rpe_top_route_6.rst
.. Top placement density, the west mouth's hold buffers, and run ac's route
.. ============================================================================

==============================================================================
rpe_top_route_6: placement density, the west mouth, and run ac's route
==============================================================================

1. Why
======

Trial C's first detailed-route round (``runs/rpe_top_route_5.rst``, section
8) left 43,623 violations, most of them in three places: the east halves of
the spines, the west strip, and the column gaps. This record finds what
filled those places, changes the placement density, and takes the top of
the committed settings (run ac) into detailed routing.

2. Cell area in 10 um squares
=============================

A script summed the cell area of each 10 x 10 um square of trial C's global
route database (``5_1_grt.odb``, after the tree and its repairs) and of its
global placement (``3_3_place_gp.odb``). Over the spine of column 1 (x 270 to
500 um, y 170 to 210 um), in percent of the square:

==========================  =====================  =====================
Place                       global placement       after the tree
==========================  =====================  =====================
spine, west half            0 to 12                3 to 16
spine, east half            37 to 55               46 to 73
west strip (x 0 to 10 um)   54 to 61               69 to 78
gap 0 (x 253 to 271 um)     about 45               about 70
==========================  =====================  =====================

Global placement packs each spine's packers, merge stage and clamps into
the east half at exactly the target density of 0.50 and leaves the west
half empty; the repairs and the tree then add 20 to 40% of area in place.
The placer's log shows why the gaps cannot follow: the fenced narrows need
0.51 of their boxes, so it raises their target itself::

    [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
    Automatically adjusting to uniform density 0.5100.

Trials D1 (0.40) and D2 (0.35) placed the committed netlist again with only
the density changed (placement stage, ``3_place.odb``):

=====  =======  ========================  ==============  ============  ==============
Trial  Density  Squares over 60% / 50%    Worst square    Placed WNS    Placed TNS
=====  =======  ========================  ==============  ============  ==============
C      0.50     107 / 191 (after tree)    88%             -32.18 ps     -37.5 ps
D1     0.40     15 / 81                   75% (gap 0)     -30.42 ps     -354.0 ps
D2     0.35     21 / 73                   76% (spine 1)   -71.16 ps     -1,319.9 ps
=====  =======  ========================  ==============  ============  ==============

(Placed slack on ideal clocks at the slow corner with the M5 wire estimate;
trial C's squares are after the tree, D1's and D2's after placement.) At
0.40 the spines spread over their whole length at 40 to 49% and the west
strip falls to 47 to 52%; the gaps stay at 60 to 75%, since their target
is the narrows' own 0.51. D2 gains little more and loses 40 ps, so the
committed density is 0.40 (``flow/rpe_top/config.mk``).

3. The M6 to M7 via pitch
=========================

Sign-off's DRC of run x (``runs/rpe_top_route_4.rst``) had 50 V6.S.1-2-3
errors, and the sign-off's notes give ``-cut_pitch {0.34 0.08}`` for grid
vias between M6 and M7 straps. A script compared the 50 markers with the
11,409 M6 to M7 via arrays of run x's grid: none lies within 60 nm of a grid
via; all 50 are signal vias in the unfinished route. The grid keeps its
pitch of 0.078 um, which also keeps the via count that the early IR figures
rest on.

4. Run ab: the committed settings before this record
=====================================================

Run ab took the committed settings of ``745ce4e`` (density 0.50, scan order
along the tree) from placement through global routing, 6 threads.

- Tree stage: 3,812 clock cells, 3,656 hold buffers, 8,280 repair buffers;
  setup -47.19 ps (TNS -0.78 ns), hold -31.82 ps after repair (2,672
  endpoints at -136.2 ps before it).
- Global route: 2,155 overflows (trial C: 1,345), in 33 minutes.

5. Run ac: density 0.40
=======================

Run ac is the committed flow with the density of 0.40, from floorplan on,
8 threads to global routing.

Tree stage. The tree stage inserted 600 hold buffers in its last pass and
ended with hold met:

==============================  ============  ============
Figure                          Run ab        Run ac
==============================  ============  ============
setup WNS                       -47.19 ps     -84.06 ps
setup TNS                       -0.78 ns      -1.11 ns
hold endpoints before repair    2,672         4,220
hold WNS after repair           -31.82 ps     +5.47 ps
global-route overflow           2,155         2,150
==============================  ============  ============

The worst setup path of run ac runs from ``egr_tready`` into the enable of
the output stage's clock gate ``u_egress/u_output/u_out_gate``::

    470.0 1463.2 ^ input external delay
     17.6 1480.8 ^ egr_tready (in)
     25.9 1506.8 ^ input157/Y (BUFx6f_ASAP7_75t_L)
     14.0 1520.8 v u_egress/u_output/_2318_/Y (NOR2x2_ASAP7_75t_L)
     35.9 1556.7 v u_egress/u_output/_3486_/Y (AO21x1_ASAP7_75t_L)
     46.5 1603.2 ^ u_egress/u_output/_3487_/Y (NAND2x2_ASAP7_75t_L)
      9.9 1613.1 ^ u_egress/u_output/u_out_gate/u_icg/ENA (ICGx1_ASAP7_75t_R)
    ...
   1638.4 ^ u_egress/u_output/u_out_gate/u_icg/CLK
    -81.3 1529.0   library setup time
    -84.1   slack (VIOLATED)

The gate is clocked at 697 ps after the edge, against 993 ps at the
reference register of the port budget, since its own subtree to the 500
output registers follows it; the NAND2x2 drives the enable at 118 ps of
slew, and the gate's setup time at that slew is 81 ps. The next misses are
the select registers of the output stage (-75.9 ps) and the clamp drop
counters of the ingress (-19.1 ps).

Global route. 2,150 overflows, 1,448 upright and 686 level, on M3 and M5 to
M7. The spines are clear. Counted in boxes of 40 x 20 um, the overflow
stands at the west mouth of the spine (x 0 to 40 um, y 160 to 220 um: 949
upright, 159 level), at gap 0 beside the spine (x 240 to 280 um: 322
upright) and at the relays of gaps 0 and 1 (y 80 to 100 and 260 to 280 um,
up to 137 level a box).

6. The west mouth
=================

A script listed the cells at x 0 to 40 um, y 140 to 240 um of run ac's
global route database:

=========================  =======  ==========
Cells                      Count    Area um2
=========================  =======  ==========
hold buffers, x 0 to 10    2,710    197.6
``u_cfg``, x 0 to 10       1,146    273.8
``u_ingress``              2,065    439.1
input buffers              495      36.1
slew and wire repeaters    1,112    335.4
clock cells                191      35.0
=========================  =======  ==========

The hold buffers stand between the ``ing_tdata`` and ``ing_tkeep`` pins,
512 of which lie on the west edge between y 120 and 260 um, and the
ingress registers beside them. At the fast corner, the path to
``u_ingress/beat_keep[2]`` carries nine BUFx2 hold buffers of 12 to 15 ps
each:

- the port's budget counts from the register that sign-off's
  ``at_mean_arrival`` picks, ``u_narrow2/in_data[76]``, in column 2 on the
  east branch of the trunk, clocked at 484.4 ps (fast, early);
- the ingress register, on the west branch, is clocked at 569.9 ps (fast,
  late), and the two clock paths share only the clock pin and the three
  climbing buffers;
- the hold check then wants the data 97 ps after the reference clock, with
  8 ps of uncertainty and 3.4 ps of hold time.

At the slow corner the tree is balanced (every tap's registers at 971 to
1,012 ps late; the ingress registers at 975, 986 and 1,006 ps on the three
west taps), so the 85 ps at the fast corner come from the 5% early and late
derates on the 350 ps of clock path after the branches part, and from the
pads and wires scaling differently between the corners. Each of the 600
ingress inputs then needs seven to nine buffers, and the hold repair puts
them next to the pins. Moving the west taps' registers earlier, or giving
the hold repair a delay cell, would empty the mouth; neither is in run ac.

7. Run ac: detailed route
=========================

The route stage runs the router's whole schedule in one call on 14 threads
and writes a snapshot after each round (``flow/rpe_top/route_start.tcl``).
