.. ============================================================================
.. rpe_top_route_15.rst
.. Run an: both levels from the final RTL, with the top's repair at global
.. route
.. ============================================================================

==============================================================================
rpe_top_route_15: run an, both levels from the final RTL
==============================================================================

1. Why
======

Two changes came after runs al and am:

- At 8 lanes the slice read 512.52 cycles per 4 KiB PDU at k = 2 and
  512.10 at k = 10 against 512. An update whose read met the drain's bank
  was held a cycle by the read check and a second by the write-back check,
  and the two-pass multiplier absorbs only one. With 8 lanes
  ``rpe_parity`` now lets an update that has waited a cycle issue without
  regard to where its write-back meets the drain (commit 6065906). The
  bench's ``rate_exact_k2`` and ``rate_exact_k10`` count every cycle of
  PDUs 16 to 47; they failed on the RTL before the change and read 512.00
  after it (seeds 1 to 7). With 16 lanes the rule is not built, and the
  16-lane bench reads as before.
- Run am's routed top missed setup by 253.8 ps before its finish, with no
  repair on routed estimates, 2,610 slew misses and -35.6 ps of hold at
  FF (runs/rpe_top_route_14.rst). The top's global-route stage now repairs
  slew, load, setup and hold on the global route's parasitics, with 20%
  slew and load margins (commit 78f9330).

The machine was new and its build folder empty, so both levels were built
from synthesis.

2. Commands and times
=====================

::

    make BLOCK=rpe_slice NUM_CORES=8 finish                 # 17:14 to 18:31 UTC
    make -j1 BLOCK=rpe_slice views views-typical VIEW_STAGE=6_final
    signoff run signoff/rpe_slice.toml -j 4 --out build/signoff/rpe_slice
    signoff run signoff/rpe_slice.toml -j 4 --record --out build/signoff/rpe_slice
    make check-targets BLOCK=rpe_slice
    make top-global-route TOP_NUM_CORES=10                  # 18:41 to 19:28 UTC
    make top-route TOP_NUM_CORES=14 DETAILED_ROUTE_END_ITERATION=24   # to 21:06
    make top-mend TOP_NUM_CORES=14                          # stopped, section 6
    make top-finish TOP_NUM_CORES=14                        # 21:51 to 22:10
    make top-image IMAGE_STAGE=6_final IMAGE_FILE=runs/rpe_top_final.png
    signoff run signoff/rpe_top.toml -j 14 --out build/signoff/rpe_top

=================  ===========  =================================================
Step               Time         Notes
=================  ===========  =================================================
slice to GDS       77 min       detailed route 2,715 s, no violation left
slice views        2 min        slow, fast and typical, one corner a session
slice sign-off     1,503 s      SIGNOFF FAIL on record alone (setup moved)
slice sign-off     1,676 s      with --record: SIGNOFF PASS
slice targets      80 s         utilization 59.7% fails, as listed
top to global rt   47 min       repair at global route 20 min of it
top detailed rt    5,827 s      24 rounds, 14 violations left
top route mend     20 min       stopped: 3.9 million violations (section 6)
top finish         19 min       swaps for slew, setup and hold, GDS
=================  ===========  =================================================

3. The slice
============

The synthesized slice has 44,692 cells (44,714 in run al); with 16 lanes
the arbiter's new rule is not built, and the difference is ABC's mapping.
The finish stage's swaps moved setup from -14.9 ps to +26.9 ps (7 cells)
and hold from -3.3 ps to +0.1 ps (4 cells).

``signoff run signoff/rpe_slice.toml -j 4 --record``::

    SIGNOFF PASS rpe_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

- setup +26.9 ps (SS, func, ``u_drain.dr_word[1]`` to ``u_bank6``'s
  address), +48.7 ps in mbist;
- hold +0.08 ps (FF, every mode, ``u_rx.datao[10]`` to the scan input of
  ``u_rx.strip_end[9]``), +4.6 ps at TT, +9.1 ps at SS;
- IR 0.394% on VDD and 0.262% on VSS at 88.41 mW on ``test=rate_k2``
  (estimates, typical SRAM power);
- mutants 29 of 30 and 19 of 20, as before (survivors listed in the
  README).

The first sign-off failed only ``record``, since setup had moved from
run al's +4.3 ps; the second, with ``--record``, wrote
``runs/signoff.csv``.

The hold margin of 0.08 ps at FF is thin. ``signoff help closing`` reports
hold inside a block some picoseconds worse in flat timing than alone, so
the flat timing of this slice inside the top may miss.

``make check-targets BLOCK=rpe_slice``: utilization 59.7% against 45% to
55% (listed); clock skew 80.0 ps against 94.1 ps, insertion 329.2 to
409.2 ps, SLVT 8.4%, pins and M6 band pass.

4. The top to global route
==========================

After the tree (clock.tcl's repair on placement estimates): setup
-81.8 ps, TNS -1.47 ns, hold -24.8 ps.

The global route overflowed 306 times (M7 239, M6 25), against 185 in
run al. The stage's repair then, on the global route's parasitics:

- slew and load: 307 slew and 6 load misses, 484 buffers in 294 nets and
  26 resized cells (402 s);
- setup: 182 endpoints, 11 buffers, 61 resized (37 of them threshold
  swaps), ending at -84.3 ps (RSZ-0062, 196 s);
- hold: 524 endpoints under the 10 ps margin, one buffer, ending at
  -5.9 ps (RSZ-0064, 577 s).

The worst setup path is the input port ``egr_tready`` through four gates
to the enable of the egress output's clock gate
(``u_egress/u_output/u_out_gate/u_icg``), whose clock arrives 266 ps
before the port budget's reference register (read on placement estimates
of the global route's database), so that the budget's 470 ps leaves too
little; the next are the output stage's select registers.

5. The top's detailed route and finish
======================================

Violations after each of the 24 rounds::

    51,956  6,402  4,732  235  112  91  52  33  33  21  19  19
        14     14     14   14   14  20  16  14  14  14  14  14

Run am's route from run al's global route read 48,561, 5,184 and 4,155
after rounds 0 to 2, and 8 from round 13. The 14 left, from
``5_route_drc.rpt``, are 12 shorts and 2 spacing misses of six top nets
with a slice's obstruction at its edge, as in runs ah, ai and am:

- ``net5581`` with ``u_slice4`` and ``net6335`` with ``u_slice1``: five
  shorts each, one on each layer from M2 to M6, a via stack about 0.9 um
  inside the slices' west edge (x 271.2 um) at y 103.4 and 269.4 um, with
  an M2 wire from the edge to it;
- ``net11515``, ``net11644`` and ``bus_data[1490]`` with ``u_slice4`` and
  ``net5939`` with ``u_slice1``: one M6 short or spacing miss each at the
  slices' east edge (x 496.38 um), at y 53.6, 85.6, 113.9 and 269.8 um.

The finish stage read, on the routed extraction and the flow's
constraints (``flow/rpe_top/final.tcl``):

- slew: 220 pins over 304 ps (95% of the limit) on 92 drivers, of them the
  14 ``scan_out`` ports at 0.69 to 1.86 ns, which the hook cannot swap
  since a port drives them; 70 drivers swapped to LVT;
- setup -105.4 ps, TNS -1.62 ns before; 17 cells swapped over three
  rounds, 13 kept, setup -105.4 ps, TNS -1.52 ns after;
- hold -17.7 ps, TNS -0.21 ns before; 10 cells swapped, hold -17.3 ps,
  TNS -0.17 ns after.

Run am's finish read setup -253.8 ps and hold -47.4 ps before its swaps
and 2,610 slew misses at sign-off; the repair at global route (section 4)
takes setup to -105.4 ps and the slew misses to 220 on the same checks.

6. The route mend
=================

``make top-mend`` (``flow/scripts/eco.tcl`` with ``ECO_REPAIR=0`` and the
route's report) found the six nets, took a pin of each off and back,
destroyed their wires and ran the incremental global route with the
stage's layers (``flow/rpe_top/route_layers.tcl``): 0 cells changed, 6
nets without wires. Its detailed route counted 3,941,531 violations at
60% of its first round after 12 minutes, at 33 GB, and was stopped. This
is the failure of ``make top-eco`` on run ad (runs/rpe_top_route_7.rst,
section 3.3), now with no cell changed, so the ECO's cell changes were
not its cause there; the incremental global route on a database read from
file, or the router's start from it, is left as the suspect and was not
isolated. The finish read the route stage's database, and ``make
top-mend`` stays out of the chain.

7. Sign-off of the top
======================

``signoff run signoff/rpe_top.toml -j 14`` (22:11 to 23:27 UTC)::

    SIGNOFF FAIL rpe_top (not signed off): 22 passed; failed: drc; open:
    size, routing, ir, slack, clocks, electrical, record

- drc failed only on its pending row, which matched nothing and is
  removed: the top's GDS passes DRC. LVS passes.
- slack: setup -84.2 ps at SS (27 endpoints, TNS -0.84 ns), egr_tready to
  the egress output's clock gate; hold -12.9 ps at FF, -4.5 ps at SS and
  -2.5 ps at TT.
- electrical: 85 slew pins at SS (run am 2,610).
- clocks: port skew 48.1 ps against 47.05 ps, clock slew 77.8 ps at
  u_cfg/idle_q[4] at TT.
- ir: VDD 2.3881%, VSS 2.259% (estimates).
- routing: the route's 14 violations.

8. Not run
==========

- Flat timing, the target check, the scan-shift check and the four-state
  runs were not run on this top.
- ``signoff run --record`` was not run for the top.
- No ECO of setup, hold or slew ran on the routed top; the route mend
  failed (section 6).
