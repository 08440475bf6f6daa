.. ============================================================================
.. rpe_top_route_16.rst
.. Run ao: the timing ECO on run an's routed top, with the cause of its
.. detailed route's explosion
.. ============================================================================

==============================================================================
rpe_top_route_16: run ao, the timing ECO on run an's routed top
==============================================================================

1. Why
======

Run an's top (runs/rpe_top_route_15.rst) was routed, finished and signed
off from the final RTL with DRC and LVS clean, but with 14 router
violations at the slices' edges, 85 slew misses, 40 hold misses at FF, a
register 1 ps over the port-skew limit and two clock pins over the clock
slew limit. Each of these can be mended on the routed database, but every
detailed route of an ECO on the routed top so far had run into hundreds of
thousands of violations in its first round (run ad's ``make top-eco``, run
an's ``make top-mend``), and the cause was not found. This run finds the
cause, moves the extraction out of the ECO's session, and runs the ECO on
run an's routed database (``5_3_fillcell.odb``, as the route stage left
it), which finish and sign-off then take.

2. The cause of the ECO route's violations
==========================================

Each trial below called the detailed router on a routed database in a new
session, with one or more nets' wires destroyed, and was stopped once its
first round (round 0) had reported a tenth of the die. Round 0 on a routed
database routes only nets without wires; every other net keeps its wires.

================================================  =======  ===========================
Trial (database, what came before the router)     threads  violations at 10% of round 0
================================================  =======  ===========================
slice, run an's ``5_route.odb``, one net's wire   7        0 (and 0 at 20%)
slice, the same with every other net's guides     7        0 (and 0 at 20%)
cleared
top, run an's ``5_route.odb``, one net's wire     12       0
top, the same after ``remove_fillers``            6        0
top, the same after ``extract_parasitics``        6        626,757
top, ``eco.tcl`` with no repair and no            14       626,632 (3,012,309 at 40%)
incremental global route, six nets' wires
(the nets of the route stage's violations)
top, ``make top-mend`` of run an (the same with   14       626,632 (3,941,531 at 60%)
the incremental global route)
================================================  =======  ===========================

The extraction is the cause: the only difference between the third and the
fifth trial is ``define_process_corner`` and ``extract_parasitics``, and
``eco.tcl`` extracted in its own session ahead of the repair. The
incremental global route, the removal of fill cells and the router's
arguments make no difference. The ECO therefore now extracts the routed
database in a session of its own (``flow/scripts/eco_extract.tcl``), reads
that SPEF for every corner, and extracts its own result only after it has
written its databases.

3. Commands
===========

::

    make top-eco TOP_NUM_CORES=14       # extraction 03:00 to 03:03 UTC
    bash (the second command of make -n top-eco-run, 14 threads)
                                        # ECO 03:24 UTC, stopped about 04:45

The first ``make top-eco`` stopped in ``eco_edits.tcl``, which named the
registers without the database's escaped brackets, and the second in
``repair_design`` (EST-0104, "inconsistent parasitics state"), since the
edits had left two nets' parasitics out of date; ``eco.tcl`` now reads the
parasitics again after the edits. The third ran the ECO's own session on
the extraction that the first had written (commit 2b0f016).

4. The ECO
==========

On the functional mode's sign-off constraints (``eco.sdc``) and the route
stage's extraction, before any change: setup -105.41 ps (TNS -1.70 ns),
hold -15.95 ps.

- Edits (``flow/rpe_top/eco_edits.tcl``): ``u_ingress/config_data[425]``
  moved from ``clknet_3_1__leaf_clk_tap_WN_R_clk`` to the leaf buffer
  ``clkbuf_leaf_0_clk_tap_WN_R_clk``, 2.5 um away; ``u_cfg/idle_q[4]``
  from ``clknet_leaf_54_clk_tap_C1M_R_clk`` to
  ``clkbuf_leaf_53_clk_tap_C1M_R_clk``, 10.0 um away.
- Slew and load repair, with ``scan_en`` and ``scan_mode`` set free, at
  20% margins: 390 slew misses found, 310 buffers in 316 nets, 96 cells
  resized.
- Setup repair, 58 endpoints: 1 buffer, 24 cells resized (7 up, 17 to a faster
  threshold voltage); it ends at -111.7 ps (TNS -3.01 ns) on placement
  estimates for the changed nets, still at the egress output's clock gate
  (RSZ-0062).
- Hold repair: 687 endpoints under the 10 ps margin, 612 buffers; it ends
  at -6.1 ps against the margin at ``u_egress/u_output/g_group[16].select[1]``
  (RSZ-0064).
- Legalization of the new and resized cells only; 1,162 cells changed,
  2,239 nets to route again, with the six nets of the route stage's report;
  2,266 nets without wires before the detailed route.

5. The ECO's detailed route
===========================

Each round took about 22 minutes at 14 threads and about 30 GB.

=====  ===========  ==============================================
Round  Violations   Note
=====  ===========  ==============================================
0      20,115       all 2,266 nets without wires routed
1      768
2      575 at 60%   stopped: ``[ERROR DRT-1231] Pin
                    u_egress/g_packer[0].u_packer/g_slot[1].data[89]$_DFF_P_/SI
                    does not have access point``
=====  ===========  ==============================================

The router stopped the session in ``eco.tcl`` at its ``detailed_route``
call, so no database was written. The ECO's legalization moved cells next
to that scan flip-flop, and its SI pin lost every access point that the
router had computed for the route stage; the router does not compute access
points again for a pin whose net still has wires. This is the trap that
'signoff help closing' names: the wires of the nets on such pins must be
destroyed too before the router runs again. That is not done yet.

6. Result and what was not run
==============================

- The ECO gave no database, so run an's routed top, finish and sign-off
  (runs/rpe_top_route_15.rst) stay the top's last finished layout and
  sign-off, from the RTL of commit e831d8e.
- ``make top-eco`` stays outside the chain: ``top-finish`` reads the route
  stage's database.
- Not run: an ECO with the nets of the moved cells' pins destroyed, and any
  finish or sign-off of an ECO result.
