.. ============================================================================
.. rpe_top_route_1.rst
.. First global route of the top, and the reset copies
.. ============================================================================

====================================================
rpe_top_route_1: first global route of the top
====================================================

1. Runs
=======

Both runs take the top from synthesis on the slice views of
``rpe_slice_final_2`` (``build/rpe_slice/views``), with the clock trunk of
``rpe_top_clock_1``. Slack is at the slow corner and rests on the slice's
abstract and the typical-only SRAM view, so it is an estimate. Placed slack
is read on ideal clocks with the top's M5 wire estimate
(``flow/rpe_top/wire_rc.tcl``); the flow's own placement report uses the
platform's average wire and read -425.9 ps for run t.

=====  =========================================================  ============
Run    Change                                                     Commit
=====  =========================================================  ============
t      run s's settings on the new slice views                    8a6f7b9
u      reset copies per placed block, ``bus_valid`` in relays     9e4b5ec
=====  =========================================================  ============

2. Placement and clock tree
===========================

================================  ============  ============
Figure                            Run t         Run u
================================  ============  ============
cells at synthesis                66,503        66,945
instances after placement         89,220        89,560
placed WNS, M5 estimate (ps)      -201.2        -53.7
placed TNS, M5 estimate (ns)      -18.93        -0.33
trunk pads                        253           274
latest tap mean arrival (ps)      902.5         914.7
setup WNS after repair (ps)       -147.0        -67.1
setup TNS after repair (ns)       -1.61         -0.15
hold endpoints before repair      19,138        19,368
hold buffers                      21,401        21,052
hold WNS after repair (ps)        -63.1         -67.6
================================  ============  ============

In run t one reset register, ``egress_rst_n``, cleared the whole egress,
whose stages stand along the spine of all three columns and on the east
strip, and missed by up to -372 ps on the trial tree of
``rpe_top_clock_1``. Each narrow's ``bus_valid`` register belonged to no
placement region and stood far from its narrow (-423 ps through 14 wire
repeaters). Run u gives every placed block its own reset copy, all loaded
from the synchronizer so that the reset latency is unchanged (54 copies, 9
before, ``doc/units.rst``), makes each copy and each ``bus_valid`` bit a
member of its block's region, and brings placed slack to -53.7 ps.

Setup after the tree in run u is left on the configuration unit's relays,
whose source registers stand on the west strip::

    -71.7 ps  u_cfg/idle_q[*]         -> u_cfg/idle_relay[*]
    -43.6 ps  u_cfg/command_index[*]  -> u_cfg/column_valid[*]
    -38.9 ps  u_cfg/empty_q[*]        -> u_cfg/empty_relay[*]
    -34.0 ps  egress chain skid_valid -> chain stage selects (48 endpoints)

Hold misses after repair are the ingress input ports, as in
``rpe_top_clock_1``, section 5.

3. Global route of run t
========================

Global routing of run t spent 20 minutes in pin access (8 threads) and then
could not remove overflow: after five extra iterations the congestion report
listed more than 20,000 congested grid cells, about equal parts horizontal
and vertical. The overflow summed over chosen windows of 40 x 20 um, named
by their lower left corner in um (x across, y up), shows where:

====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
y/x   80     120    160    240    280    320    360    400    560    600
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
240   1      44     118    62     351    411    337    272    5      16
200   192    173    157    97     313    945    790    331    321    787
180   207    148    139    101    293    977    675    377    123    132
160   262    211    143    114    353    1115   901    406    340    581
140   143    172    182    115    317    1135   776    275    345    600
100   58     208    87     53     275    434    267    188    67     14
====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The overflow sits on the spine and the M6 bands over the slices on either
side of it (y 119 to 245 um), at each column's west half, and most of all
in the middle column beside the west gap. Every slice pin is on the spine
edge, the inputs in the west half. A column's two narrows stand in the gap
west of it, so both slices' 577-bit inputs run east along the spine to
their pins, beside the ingress bus on its way to the next column's relays,
the egress merge chain and the configuration buses. Over a slice only the
M6 band runs across, so the spine's 20 um and the two bands carry all of
it.

4. Trials on the overflow
=========================

Two trials each took a clock-tree database of the new RTL through global
routing with ``-allow_congestion``, ten extra iterations and no repair, and
wrote the congestion report after the fifth. Both reports again stopped at
20,000 congested cells, so only the listed cells are compared. The worst
window is the largest overflow summed over one 40 x 20 um window.

=====  ===========================================  ===============  ============
Trial  Change from run u                            Overflow listed  Worst window
=====  ===========================================  ===============  ============
t      (run t, before the reset copies)             35,276           1,135
v      spine 30 um, die 760 x 363.7 um              25,781           2,108
m9     signal routing up to M9 on run u's tree      40,041           1,581
=====  ===========================================  ===============  ============

The wider spine lowered the overflow but left it over the same places, and
signal room on M8 and M9, whose straps the grid already holds, gave none.
(Correction, from runs/rpe_top_route_2.rst, section 3: the m9 trial never
offered M8 or M9 to the router, whose resource table in that log lists M2
to M7 only, so it did not test signal routing there.)
The global router's grid cell here is 0.57 um square, so an overflow of one
is one track in one such cell.

The cause is not found yet. The slices' pins are not crowded: a slice has
188 signal pins on the west half of its spine edge, over 100 um. In run t's
hottest area (x 300 to 400 um, y 120 to 250 um) the listed cells name
mostly unnamed nets of repeaters and hold buffers (17,097 listings), then
the slices' ``in_data`` (2,208), the egress chain data (1,110), drain data
(595) and the ingress bus (429). About a third of those cells have no
capacity at all in the congested direction, so routes are being pushed over
the slices, where only the M6 band and M7 run. The hold buffers (21,401 in
run t) stand in the same channels, but they are not the cause alone: a
global route of run u's tree before any timing repair (trial w0 of
``rpe_top_clock_1``, no hold buffers) also overflowed and ran its extra
iterations.

An early sign-off run on run u's placed database
(``signoff run --early``) passed lock, placement, exceptions, constrained
and sdc.

5. Next steps
=============

- Find why routes are pushed over the slices: the access to the slices'
  M5 pins at the abstract's edge, and the hold buffers in the channels
  (fewer of them once the clock tree is shorter).
- The clock: pad with trunk stages, and judge the balance at both corners
  (``rpe_top_clock_1``, section 5).
