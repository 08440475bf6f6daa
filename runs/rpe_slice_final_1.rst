.. ============================================================================
.. rpe_slice_final_1.rst
.. First full pass of the slice to GDS and sign-off
.. ============================================================================

=========================================================
rpe_slice_final_1: first full pass to GDS and sign-off
=========================================================

1. Setup
========

The slice was built from synthesis to GDS at commit 7da8d16 (RTL of 0d29955)
with ``make BLOCK=rpe_slice NUM_CORES=8 finish``. Synthesis used a flop map
with the inversion on D (``flow/lib/dff_map.v``, since removed, see section
5). The floorplan, grid, clock and repair settings are those of
rpe_slice_grt_1. Slack figures rest on the typical-only SRAM view and are
estimates. ``signoff run signoff/rpe_slice.toml`` then ran every check on
the final database.

2. Flow results
===============

The stages gave the figures below, from the flow's own reports at the slow
corner.

==================  =============================================  ===========
Stage               Result                                         Time
==================  =============================================  ===========
synthesis           48,030 cells, 7,363 flip-flops                 2 min
placement           WNS 0.0 ps after repair, 58.5% utilization     12 min
clock tree          WNS 0.0 ps, hold +9.7 ps                       4 min
global route        no overflow, WNS 0.0 ps (+0.7 ps worst)        12 min
detailed route      17,349 to 0 violations in 6 iterations         79 min
final report        WNS -5.7 ps, TNS -6.2 ps, hold +1.6 ps         5 min
==================  =============================================  ===========

The detailed router went from 17,349 violations after its first pass to
2,249, 1,362, 38, 7, 7 and 0, and peaked at 21 GB on 8 threads. The final
area is 21,326 um2, 60% of the core (7,142 um2 of cells and 14,045 um2 of
SRAM in 35,286 um2). The worst setup path at the final report is
``u_parity.wb_slot[0]`` to the address of ``u_bank5``, the bank write-back
address path of the earlier runs. The layout picture is
``runs/rpe_slice_final.png``.

3. Sign-off
===========

The whole ``signoff run`` took 25 minutes and ended::

    SIGNOFF FAIL rpe_slice (not signed off): 22 passed; failed: gatesim,
    rtl, structure, crossings, ir, electrical, record

Timing passed in every mode at every corner, with its own extraction:
setup slack +15.9 ps and hold slack +2.1 ps (``slack``, 54 of 54 items).
DRC, LVS, routing, grid, placement, macros, power (85.8 mW on the workload),
coverage, bench, equivalence of synthesis and final netlist, and mutants
passed. The failures and their causes are these.

=============  ==================================================  ===========================================
Check          Sign-off's line                                     Cause and fix
=============  ==================================================  ===========================================
rtl            6,480 of 7,355 registers' next states differ        The flop map with the inversion on D
               from the RTL                                        stores each register inverted against the
                                                                   RTL's name, so the comparison matched no
                                                                   register. The stock map is back
                                                                   (72be0d1).
gatesim        8 of 22 items passed: digest verdicts pass 0        A digest byte select in ``rpe_rx`` read
               where 1 is expected, on short PDUs                  past the 128-bit word when the digest
                                                                   straddles a sub-beat; synthesis may tie
                                                                   that read to any value. Fixed in the RTL
                                                                   (lane index kept in four bits).
structure      11 unread inputs: cfg_data[30:20]                   Reserved bits of every slice register;
                                                                   listed under ``[[allow]]`` with the reason.
crossings      other/mbist_start matches no crossing               A shift-mode entry that sign-off never
                                                                   searches; removed.
electrical     port_buffers: scan_out[1], scan_out[2] meet         The stitch tied the port to the last QN;
               logic with no buffer                                it now drives the port through the port
                                                                   buffer (``flow/scripts/scan_stitch.tcl``).
ir             VDD 0.83%, VSS 0.58% against 0.4%, at clock         Rows in the SRAM pin channels at the
               buffers at (200.3, 159.0)                           north edge; grid change in
                                                                   ``flow/rpe_slice/pdn.tcl``.
record         runs/signoff.csv has no row                         Recorded once a run passes.
=============  ==================================================  ===========================================

4. Not run or not met
=====================

The slice has not been rebuilt with these fixes, so every failure above stays
in ``signoff/pending`` until that run. Utilization stays at 60% against the
planned 50%. Flat timing with the top, the scan shift simulation on the
final netlist and the target checks on the final database were run by their
own scripts and are recorded with them.

5. Rebuilt slice
================

The slice was rebuilt with the fixes of section 3 and the stock flop map at
commit f3a14d6 (RTL) and 9f15b8b (flow). The stages gave these figures.

==================  =============================================  ===========
Stage               Result                                         Time
==================  =============================================  ===========
synthesis           48,441 cells, 7,363 flip-flops                 2 min
clock tree          WNS -28.7 ps, hold +9.6 ps                     4 min
global route        no overflow, WNS -71.6 ps, TNS -3,668 ps       12 min
detailed route      21,656 to 0 violations in 7 iterations         85 min
final report        WNS -83.7 ps, TNS -5,582 ps                    7 min
==================  =============================================  ===========

Slack fell by about 70 ps from the first pass, from the clock tree on. The
worst path at the final report runs from ``u_drain.read_pointer[0]`` through
the drain's word select to ``u_drain.drn_data[65]``. Two changes came
together and were not separated: the stock flop map puts an inverter after
every flop output that the first pass had folded into the logic, and the
grid's extra M5 strap pairs take about 1.3% of the M5 tracks. The run went
on to detailed routing although global routing missed by 72 ps, because it
was started as one script to give the fixes a whole sign-off; the next run
of the slice should first recover the slack at placement, with the drain
select pipelined or its read pointer duplicated, and close the rest by an
ECO stage on the routed database.

The whole ``signoff run`` of the rebuilt slice (with ``--record``, which
wrote ``runs/signoff.csv``) ended::

    SIGNOFF FAIL rpe_slice (not signed off): 22 passed; failed: gatesim,
    equiv, slack, electrical, record; open: rtl, ir

Gate simulation passed every run on the synthesized and the final netlist,
and structure, crossings and port buffering passed; the gatesim and record
failures were only pending rows left with nothing under them, since removed.
The remaining misses are setup -83.7 ps and hold -16.8 ps, 806 pins over the
slew limit, IR on VDD at 0.417% against 0.4%, 30 undecided registers in the
synthesis-to-final comparison (the two netlists came from two syntheses of
the same RTL), and 907 registers that the RTL comparison reports as
different although gate simulation of that netlist passes. Each stands in
``signoff/pending``.

6. Decision
===========

The flop map with the inversion on D saved 0.8% of the slice's cells and
about 7,000 of the top's 72,000 (``build/exp_top`` synthesis), but no name
of a register then holds the RTL's value, which the sign-off's comparison
relies on. The stock map is kept, and the top's cell count stays open.
