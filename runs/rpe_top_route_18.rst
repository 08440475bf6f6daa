.. ============================================================================
.. rpe_top_route_18.rst
.. Run aq: the top of the present RTL routed and finished, and its LVS
.. ============================================================================

==============================================================================
rpe_top_route_18: run aq, the top of the present RTL to GDS, and its LVS
==============================================================================

1. Why
======

``make signoff`` on a clean checkout of commit 8ebdab2 ends with a failing
item that no row of ``signoff/pending`` covered: ``rpe_top:lvs:shorts``, one
short that joins VDD_EC, VSS and the top net ``net5542``. Run aq rebuilds
both levels from an empty build folder with the flow of that commit (the
commits after it change the top bench, its documents and a unit-test
target, none of them a flow input), takes the top to GDS, and runs
sign-off's ``lvs`` check on it.

2. Commands and times
=====================

All on this machine (15 cores), from 22:40 UTC on 2026-12-31, one command
after another, except the slice's ``drc`` and ``lvs``, which ran beside
the top's first stages:

====================================================================  ===========
Command                                                               Time (UTC)
====================================================================  ===========
``make BLOCK=rpe_slice NUM_CORES=13 finish``                          22:40-00:10
``make -j1 BLOCK=rpe_slice views views-typical VIEW_STAGE=6_final``   00:10-00:13
``signoff run signoff/rpe_slice.toml --only drc,lvs -j 2``            00:10-00:45
``make top-finish TOP_NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=24``  00:13-04:06
``signoff run signoff/rpe_top.toml --only lvs -j 4``                  04:05-04:23
====================================================================  ===========

3. The slice
============

The slice came out as in runs an and ap: its finish stage swapped 7 cells
for setup and 4 for hold, and read setup +26.9 ps and hold +0.1 ps on the
routed extraction. Its detailed route read 18,583 violations after round 0
(15 minutes) and none at its end. Sign-off's ``drc`` and ``lvs`` on its GDS
passed; the top's ``lvs`` takes that run as the slice's record.

4. The top up to global route
=============================

Every figure up to global route equals run ap's (runs/rpe_top_route_17.rst,
section 5), so the flow repeats: 67,417 instances at the floorplan; after
the clock tree setup -82.0 ps, TNS -1.31 ns, hold -23.4 ps; 323 global-route
overflows (M7 234, M6 47); after the repair at global route setup -67.3 ps,
TNS -1.17 ns, hold -39.0 ps (estimates, typical-only SRAM view).

5. The top's detailed route and finish
======================================

Violations after each of the 24 rounds (01:32 to 03:48 UTC; rounds 0 to
3 took 36, 40, 15 and 7 minutes, the later ones about 2 minutes each,
after 6 minutes of pin access; peak memory 27.1 GB)::

    50,643  6,366  4,806  197  75  64  63  63  39  39  36  32
        32     25     25   25  20  23  23  21  21  21  21  21

Run an's route read 51,956, 6,402 and 4,732 after rounds 0 to 2 and 14 at
its end. The 21 left, from ``5_route_drc.rpt``, are top nets against
``u_slice4`` at its edges:

- ``in_data[515]``, ``net5556`` and ``net5542``: one short on each layer
  from M2 to M6, a via stack 0.7 to 1.1 um inside the slice's west edge
  (x 271.2 um) at y 103.5, 112.0 and 110.2 um, each with an M2 wire from
  the edge to it, as in runs am and an;
- ``net5542`` again: two M6 wires that run east inside the slice from its
  via stack, from x 272.4 to 273.6 um at y 113.3 um and from x 273.6 to
  276.6 um at y 113.5 um, each short with the slice's obstruction and with
  one of its supply pins, ``VDD_EC`` and ``VSS``;
- ``net11506`` (a short) and ``clknet_2_2_0_tck`` (a spacing miss): M6 ends
  at the slice's east edge (x 496.38 um), beside column gap 1.

The second item is the LVS short of section 1: ``net5542`` touches the
slice's VDD_EC pin and then its VSS pin on M6, so in the layout the three
are one net. In runs am and an the via stacks of this kind touched only
the slice's obstructions, where the slice has no metal, and their LVS
passed. The route stage has no step that removes these shorts, and the
ECO that routes the nets of the violation report again stopped with
DRT-1231 on run an's top (runs/rpe_top_route_16.rst).

The finish stage read, on the routed extraction and the flow's
constraints (``flow/rpe_top/final.tcl``, estimates):

- slew: 215 pins over 304 ps (95% of the limit) on 106 drivers, the 14
  ``scan_out`` ports among them, which a port drives; 83 drivers swapped;
- setup -101.3 ps, TNS -2.18 ns before; 20 cells swapped in the first of
  two rounds, setup -101.3 ps, TNS -1.98 ns after;
- hold -24.0 ps, TNS -0.12 ns before; 7 cells swapped and 6 kept, hold
  -24.0 ps, TNS -0.11 ns after.

Run an's finish read setup -105.4 ps and hold -17.3 ps after its swaps.

6. LVS
======

``signoff run signoff/rpe_top.toml --only lvs -j 4`` on run aq's GDS, with
the slice's ``drc`` and ``lvs`` of section 3 as its record, ended ``OPEN``
after 1,031 s: 6 of 7 items passed, and ``shorts`` failed with "1 shorts:
VDD_EC to VSS to net5542", the item that ``make signoff`` read on commit
8ebdab2, now under its row in ``signoff/pending``. That is the short of
section 5.

7. Not run
==========

- The rest of the top's sign-off: with DRC most of its time, a whole run
  takes over an hour here, after the layout's five and a half hours. Its
  other figures stand as run an's in ``signoff/pending``.
- Flat timing, the target check, the scan-shift check and the four-state
  runs on this top.
- No change to the floorplan, the router's settings or the ECO was tried
  against the shorts at the slice edges.
