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

Tree stage. The database after it holds 3,783 clock cells, 5,313 hold
buffers and 8,426 repair buffers, and hold is met at the stage's estimate:

==============================  ============  ============
Figure                          Run ab        Run ac
==============================  ============  ============
setup WNS                       -47.19 ps     -84.06 ps
setup TNS                       -0.78 ns      -1.11 ns
hold endpoints before repair    2,672         4,220
hold WNS after repair           -31.82 ps     +5.47 ps
hold buffers                    3,656         5,313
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

The route stage now runs the router's whole schedule in one call and has
it write a snapshot of the database after each round
(``flow/rpe_top/route_start.tcl``: ``set_debug_level DRT snapshot 1`` and
``detailed_route_debug -snapshot_dir``); ``make top-route-resume`` goes on
from the newest one (``flow/rpe_top/route_resume.tcl``). The router takes a
snapshot's wires as an initial route and rips them up only incrementally in
its first three rounds. The snapshot of round 0 was read back: all 93,923
signal nets carry wires.

Run ac's route ran on 14 threads from 17:27 to 20:45 UTC, at 28.9 GB of
peak memory, and was stopped after round 7 to free the machine for trial F
(section 9); its snapshots of rounds 0 to 7 are kept outside the
repository, in its own build folder.

=================  ===========  ==========
Round              Violations   Time
=================  ===========  ==========
pin access         --           7.7 min
0                  50,065       55.4 min
1                  8,296        60.9 min
2                  6,775        22.9 min
3                  2,760        16.4 min
4                  2,392        8.0 min
5                  2,260        6.3 min
6                  2,140        8.5 min
7                  2,107        about 9 min
=================  ===========  ==========

Round 1 left 8,296 against run x's 21,131 on the 30 um spine. The count
then flattened. The router's report after round 5, counted in boxes of
40 x 40 um, puts 1,737 of its 2,260 markers at the west mouth (x 0 to 40 um,
y 160 to 240 um), 305 in gaps 0 and 1 at y 80 to 120 um and 201 in them at
y 240 to 320 um, in the narrows next to the relays; the spines are clean. The nets named most are the relays' ``bus_data`` (691),
the slices' obstructions at the gaps (466), and the ingress and
configuration nets at the west edge::

    [INFO DRT-0199]   Number of violations = 2140.
    Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0     53      0     33      0     10      0     95      0
    EOL                 11      0     31      0     13      0     24      0     16      0     17
    Metal Spacing       13      0     59      0     18      0     36      0     17      0     37
    Recheck              1      0      1      0      0      0      0      0      0      0      0
    Short              138     13    264      5    133      2    124      1    242     11    188
    eolKeepOut          45      0    118      0    111      0     81      0    113      0     66

These are the places where the global route overflowed (section 5). The
west mouth holds the relays of column 0, the ingress registers, the
configuration unit that the floorplan fences into the 10 um west strip,
and the 2,710 hold buffers of section 6, so more rounds alone are not
expected to clear it.

8. Trial E: narrows over the whole slice height
===============================================

Trial E gave each narrow region the relay box beside it (relays merged
into the narrows, which then span the slice's height at 40 to 45% of
their boxes against 49%), and widened the west strip to 12 um. It ran on
one thread beside run ac's route. Its tree stage read -56.1 ps (TNS
-0.73 ns) and hold -7.5 ps, with 5,803 hold buffers, but its global route
overflowed 31,409 times (10,059 level), across the slices of columns 0
and 1 at y 300 to 360 um and at the west mouth, where 2,969 hold buffers
still stood. The relays belong at the spine's ends; trial E is not taken.

9. Trial F: the configuration unit in the spine
===============================================

Trial F moves the configuration unit out of the west strip: the 1,939 of
its cells that no column takes join the region of spine 0, whose west
half was empty (``FLW-0025``), and the rest of the committed flow is
unchanged. It ran from floorplan to global route on 10 threads.

=================================  ==========  ==========
Figure                             Run ac      Trial F
=================================  ==========  ==========
tree stage setup WNS               -84.06 ps   -85.72 ps
tree stage setup TNS               -1.11 ns    -1.09 ns
tree stage hold WNS                +5.47 ps    -3.66 ps
hold buffers                       5,313       5,611
global-route overflow              2,150       1,470
west mouth, upright / level        976 / 194   84 / 34
gap 0 beside the spine, upright    322         348
=================================  ==========  ==========

(The west mouth is the 40 um boxes at x 0 to 40 um, y 160 to 240 um.) With
the configuration unit at the west end of spine 0 (764 of its cells at
x 28 to 40 um), the mouth's overflow falls from 1,170 to 118, though its
3,042 hold buffers still stand there. The rest lies in gap 0 beside the
spine, at the gaps' south relays, and in one level row over column 1's
north slices (y 280 to 300 um, about 70 a box). The change is committed
(``flow/rpe_top/floorplan.tcl``, ``FLW-0025``); trial F's build, from
floorplan to global route, matches the committed flow and can go into
detailed routing as it is.

10. Run ac, round 4: finished and partly signed off
===================================================

To see timing, slew, power and drop on a routed top of the present flow,
the snapshot of round 4 (2,392 violations) was taken through the route
stage's fill step, the finish stage (fill, final report with extraction)
and the GDS merge with the slice's GDS, in a build folder of its own and
beside the route, on two threads. The final report's routing view is
``runs/rpe_top_route_ac.png``: the spine's three columns (cyan), the
slices' M6 bands (pink), and the gaps and strips.

``signoff run signoff/rpe_top.toml --only logic,layout,timing -j 3`` on
it (no sign-off, since it leaves out the function and deck checks) gave,
for the checks that had ended at this record's landing:

=============  ======  =================================================================
Check          Result  Figure or first failing item
=============  ======  =================================================================
size           open    64,504 cells against 48,000 (``size/rpe_top/cells``)
structure      pass
placement      pass
crossings      pass    11 of 11
equiv          pass
grid           pass    9 of 9
macros         pass    only the pending row ``rpe_top:macros`` fails; it is removed
rtl            pass    only the pending row ``rpe_top:rtl`` fails; it is removed;
                       2 of 90,811 compare points rest on 20,000 random cycles
power          pass
parasitics     pass
corners        pass
electrical     open    4,470 pins over the 320 ps slew limit at SS (1,187 at FF), the
                       worst 2.79 ns at ``u_cfg`` inputs; 5 pins over their load limit
slack          open    setup -542.4 ps at SS in func (``scan_in[21]`` to a packer's SI,
                       603 endpoints, TNS -47.5 ns), -289.6 ps on ``u_cfg/clamp_column``,
                       -260.5 ps from ``u_reset_sync/q`` to ``chain_rst_n[2]``; hold
                       -27.3 ps at FF on 224 endpoints (``u_narrow1/count`` to
                       ``u_cfg/empty_q``), -22.4 ps at SS on 2 scan links
=============  ======  =================================================================

``ir`` then read VDD 2.27% against 2.0%, worst at a wire repeater at the
spine's west mouth (26.3, 214.9 um), and VSS 1.97%. VDD_EC read 0.00%: no
slice current reached that rail in the run, which was not traced, so the
grid-alone estimate of 1.74% stands for it.

The ``routing``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` checks had not ended when the record was written, and the
function and deck checks (``bench`` to ``gatesim``, ``drc``, ``lvs``) were
not run on this database. Slack rests on the typical-only SRAM view inside
the slice views and is an estimate.

Three causes stand out. Sign-off times ``scan_in`` setup in the functional
modes, which the flow's SDC leaves out (``constraints/rpe_top/flow.sdc``),
so no stage repeated the 300 um scan-input wires; the configuration unit
and the reset copies sit at the west edge and drive registers across the
die on unrepaired routed nets (the top skips the repair at global route);
and the slew misses are the same nets. Trial F (section 9) moves the
configuration unit into spine 0; the scan-input wires and the reset
copies want repair on their routed wires, by the ECO stage.

11. Next
========

- Route trial F's global route (section 9), whose west mouth overflows
  118 times against 1,170; the hold buffers on the ingress inputs
  (section 6) remain the largest share of the mouth's cells.
- Run the detailed route in one call with snapshots, to the end
  (``make top-route``, and ``make top-route-resume`` after a stop). Trial
  F's stages up to global route match the committed flow, and its results
  are the build folder's top.
- Repair timing and slew on the routed wires by the ECO stage. The
  scan-input wires either get timed in the flow as sign-off times them in
  the functional modes, or leave those modes' sign-off SDC as
  ``scan_out`` does, with a proof or bench assertion that ``scan_en`` at
  0 keeps ``scan_in`` from every register (a false path inside one
  clock).
- A whole sign-off of the routed top.

12. Not run
===========

No top of this record was routed to zero violations, filled from a
completed route, or given a whole sign-off; the sign-off rows of run x in
``signoff/pending`` stand where this record gives no newer figure. Trial
F was not routed in detail. The DRC and
LVS decks did not run on the round-4 database.
