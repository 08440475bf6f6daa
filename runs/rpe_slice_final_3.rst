.. ============================================================================
.. rpe_slice_final_3.rst
.. Slice rebuilt on a new machine, with a scan-enable tree and a slew hook
.. ============================================================================

=====================================================================
rpe_slice_final_3: slice rebuilt with a scan-enable tree (run w)
=====================================================================

1. Why
======

The build folder of ``runs/rpe_slice_final_2.rst`` was lost with its
machine, so the slice was built again from the checkout, from synthesis to
GDS. The RTL is that of ``runs/rpe_slice_final_2.rst``. The one change
(9be8ba1) answers the only sign-off failure of that run, the slew on the
scan-enable pins of ``u_rx``'s verdict entries (14 pins at SS, worst
0.329 ns against 0.32 ns), whose driver was already a BUFx10 in SLVT: the
scan enable now gets the two-level tree of ``flow/scripts/scan_swap.tcl``
that the top already used, one BUFx4 leaf for each 32 scan flip-flops taken
in name order, so each leaf net stays inside one unit::

    [INFO FLW-0302] 7566 flops swapped for scan flops, 0 kept off the chains
    [INFO FLW-0304] scan enable tree: 8 root and 237 leaf buffers

2. Stages
=========

All stages ran once, synthesis to detailed routing on 14 and then 10
threads, beside the top's own stages.

==================  ==============================================  =========
Stage               Result                                          Time
==================  ==============================================  =========
synthesis           44,922 cells                                    2.2 min
placement           global and detailed, with scan stitch           12.4 min
clock tree          setup met after repair, hold +9.7 ps            6.8 min
global route        no overflow                                     12.7 min
detailed route      18,720 to 0 violations in 7 rounds              72 min
final report        WNS -7.8 ps, TNS -97.5 ps (flow's own report)   6.8 min
==================  ==============================================  =========

3. First sign-off: one net over the slew limit
==============================================

The whole ``signoff run`` on this database ended::

    SIGNOFF OPEN rpe_slice (not signed off): 28 passed; open: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults

with setup +22.8 ps (func, SS), hold +5.7 ps (FF), IR drop 0.395% against
0.4% (estimate), and a clock skew of 74.6 ps in sign-off's own figure. The
scan-enable pins passed. The one failure was a new net::

    fail slew/func/SS: 6 pins over; worst _47526_/B 0.3245 ns (at most
    0.32), _47532_/B 0.3244 ns (at most 0.32)

at SS only (FF passed), in every mode. All six pins sit on one net of 31
loads, ``net8437``, driven by ``place8438``, a BUFx6f in LVT that the
resizer had put in at placement. Repair at placement and again after global
routing aimed 20% inside the limit (``SLEW_MARGIN``), so the detailed wires
of this net came out more than a fifth slower than their estimate. The
flow's own final report, on OpenRCX, read the same six pins and the same
figures to 0.1 ps.

4. Slew hook
============

``flow/scripts/slew_swap.tcl`` now runs ahead of the flow's final report
(``PRE_FINAL_REPORT_TCL``). It writes the filled database, and in a session
of its own (``flow/scripts/slew_check.tcl``) extracts it with OpenRCX,
lowers every slew limit to 95% of the library's 320 ps, and lists the
driver of each pin over it; it then moves each such driver to the next
faster threshold voltage of the same cell, whose footprint and pins are
the same, so no wire changes, and checks once more. Extraction alone does
not annotate the timer: a first version, without writing and reading back
the SPEF, found no pin over the limit at all, and was caught by the
difference against the final report. On this database::

    [INFO FLW-0710] slew round 1: 15 pins over 304.0 ps, 1 drivers
    [INFO FLW-0716] place8438: BUFx6f_ASAP7_75t_L to BUFx6f_ASAP7_75t_SL (_47526_/B, 324.52 ps)
    [INFO FLW-0710] slew round 2: 6 pins over 304.0 ps, 1 drivers
    [INFO FLW-0717] slew repair: 1 drivers swapped

The worst pin came to 308.4 ps, under the limit but not under 95% of it,
and the flow's final report then had no slew violator (slew slack
+11.6 ps, WNS -7.8 ps, TNS -90.3 ps). The finish stage and the views were
run again on it, and sign-off after them is in section 5.

5. Second sign-off
==================

The first run after the swap, with the pending row of the old slew miss
still in ``signoff/pending``, ended ``SIGNOFF FAIL`` on that row alone::

    FAIL  electrical   19 of 20 items passed
          fail pending/*: nothing fails under the pending row rpe_slice:electrical: remove the row

The row was removed, and a whole run with ``--record`` (which rewrote
``runs/signoff.csv``, on three cores, 67 minutes) ended::

    SIGNOFF PASS rpe_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

==========================  ======================  ==========================
Check                       runs/rpe_slice_final_2  This run (w)
==========================  ======================  ==========================
setup, worst (func, SS)     +17.4 ps                +22.8 ps
hold, worst (FF)            +0.7 ps                 +5.7 ps
IR drop, VDD                0.351% (estimate)       0.395% (estimate)
slew over 0.32 ns           14 pins at SS, 35 FF    none
clock skew (sign-off)       --                      74.6 ps
cell area                   7,106 um2               7,092 um2
power                       86.4 mW                 86.4 mW (estimate)
DRC, LVS, routing           pass                    pass
==========================  ======================  ==========================

The IR drop is within 0.005 points of its 0.4% limit, on the typical-only
SRAM power, so it is the slice's closest margin, and hold (+5.7 ps) is
about what flat timing was seen to lose against the block alone (4 to
6 ps). ``make check-targets`` on this slice read 6.0% SLVT, an insertion
delay of 351.5 to 464.1 ps, utilization 59.9% and a clock skew of 112.6 ps
against the project's 94.1 ps (sign-off's own clock check passes); the last
two stay in ``signoff/pending``. ``make scan-shift`` passed its three
chains of 2,522 flops (208 s).

The top of ``runs/rpe_top_route_3.rst`` was built from this slice's views
at the clock-tree stage, and its sign-off reads the final views written
from this database, one corner a session.
