.. ============================================================================
.. design_review.rst
.. Review findings of the plan and their coverage
.. ============================================================================

=====================
Emden-RPE plan review
=====================

1. Findings
===========

The plan was reviewed before design work by reviewers who had no part in it.
Each finding below gives the failing case, its severity, the fix now in the
specification and the test or run that covers it. Serious findings are marked
S, minor ones M. Bench runs are named as ``bench:RUN`` (slice bench) or
``top:RUN`` (top bench), flow runs by their record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 4 30 31

   * - ID
     - Failing case
     - Sev
     - Fix
     - Test or run
   * - R1
     - The kit's SRAM model ORs each write into the old word, so the banks
       cannot be cleared, staging holds the OR of two PDUs and March C- fails.
     - S
     - ``rpe_sram`` is simulated with the project's model, which writes
       plainly and gives unknown read data whenever no read was issued.
     - ``tests/sram`` (overwrite, unknown read when not enabled, and a failure
       on the kit's model); every bench run uses the model.
   * - R2
     - A drain read overtakes an in-flight update when a slot counts its last
       byte at issue.
     - S
     - Bytes are counted at each update's write-back.
     - ``bench:test=forward`` (a completing one-word PDU on the first word
       that the drain reads).
   * - R3
     - Drain sharing the update read select is starved to one word in 8
       cycles, and the slice settles near 410 cycles per PDU.
     - S
     - Drain has its own read select and a read that has waited 7 cycles takes
       priority.
     - ``bench:test=workload`` and ``bench:test=rate_k2`` measure
       ``pdu_cycles`` with drain running.
   * - R4
     - At k = 1 each data word makes two parity words, beyond the drain port.
     - S
     - Rates are stated for k from 2 to 10. At k = 1 the slice is drain-bound
       at 512 cycles per PDU.
     - ``bench:test=rate_k1`` measures the drain-bound rate;
       ``top:test=workload`` runs at k = 2 for the line rate.
   * - R5
     - A scanned clamp bit forces every slice ``scan_out`` to 0 in shift.
     - S
     - POWER is on no chain and the clamp is released while ``scan_mode`` is 1.
     - Scan shift simulation through every chain (``make scan-shift``), with
       ones and zeros in every position: passes on the final slice and on a
       placed top with its 32 chains; its bad case with unforced clamps fails
       on all 18 slice chains. The ``shift`` mode holds the clamp enable at 0.
   * - R6
     - Leaving MBIST leaves March data in the parity banks.
     - S
     - The end of MBIST, for any cause, clears the slot table and the
       first-write map, and ``in_ready`` is 0 until the clear ends.
     - ``bench:test=mbist`` (open a stripe, run MBIST, check the next stripe's
       parity) and ``top:test=mbist`` and ``top:test=reset_tap`` (``trst_n`` during
       MBIST).
   * - R7
     - A ``rst_n`` pulse with the slices off opens the clamps or returns
       credits to unpowered slices.
     - S
     - POWER resets to 0x3, ``ing_credit[5:0]`` stays 0 while clamped, and
       four credits per slice return at each clamp release.
     - ``top:test=reset_core`` (core reset alone with slices on and off),
       ``top:test=reset_min`` and ``top:test=reset_sweep``, and the four-state
       acceptance run of ``make fourstate``: it passes on the RTL and fails
       on the synthesized netlists of run af (``runs/rpe_top_route_9.rst``,
       a listed miss, ``fourstate/gates`` in ``signoff/pending``), where
       the synthesized slice's stage fill address takes unknown bits after
       power-up.
   * - R8
     - The top's registers do not fit the 12 um spine alone.
     - S
     - Narrows and packers also use the column gaps, the strips widen to about
       20 um, and each region has a cell-area limit. This was not enough: at
       12 um no placement with the bus repeaters was legal, and the spine is
       now 40 um and the gaps 18 um (a miss against the 12 um target): at
       20 um and 30 um the spine overflowed global routing
       (``runs/rpe_top_route_5.rst``).
     - The floorplan check in CI, and the placed area per region in
       ``runs/rpe_top_place_3.rst``.
   * - R9
     - The top's instance estimate is below its own register count.
     - S
     - The top is estimated from its registers, and the chains are split three
       per slice and fourteen in the top.
     - Cell count at first synthesis in ``runs/``, chain lengths from the
       floorplan check.
   * - R10
     - A single-cycle egress merge at the east edge exceeds both the M6 band
       and the period.
     - S
     - A merge chain with one flow-controlled register stage per column and a
       weighted per-beat choice.
     - Placed timing of the chain in ``runs/``, and ``top:test=fairness``.
   * - R11
     - The slice logic band fed over 53 um of M5 drops about 1.7%.
     - S
     - The slice's M6 straps continue through the band at their normal pitch.
     - The early IR run on the slice grid (``make ir-early``): 0.21% on VDD
       and 0.19% on VSS against 0.4% (estimate). Sign-off on the routed
       slice: 0.395% in run w (``runs/rpe_slice_final_3.rst``, estimate;
       0.351% in ``runs/rpe_slice_final_2.rst``).
   * - R12
     - Shared bump array spacing gives about 3.0% at the top.
     - S
     - Bump map drawn with the floorplan, wide M8 and M9 straps fed under each
       pad, shares of 0.4% and 2.0%.
     - Early IR run on the grid alone (``make ir-early``): on the present
       grid and the 40 um spine 1.58% on VDD, 1.74% on VDD_EC and 1.93% on
       VSS against 2.0% (``runs/rpe_top_route_5.rst``; 1.79%, 1.72% and
       1.88% on the 30 um spine, ``runs/rpe_top_ir_1.rst``; estimates at an
       assumed activity); the grid before it gave 3.02%, 5.18% and 2.44%. Sign-off's IR check on
       the routed top of run x, built on the grid before it, misses with
       2.18%, 3.46% and 2.75% (``runs/rpe_top_route_4.rst``, estimate);
       on the present grid, run ac's routed round-4 snapshot reads 2.27%
       on VDD and 1.97% on VSS, and no slice current reached VDD_EC in that
       run (``runs/rpe_top_route_6.rst``, estimate, a run of some checks);
       run af's whole sign-off reads 2.28% on VDD and 2.20% on VSS, both
       misses, and passes VDD_EC (``runs/rpe_top_route_9.rst``,
       estimate); run ai's, with one VSS strap on M7 in each column gap,
       2.237% and 2.199% (``runs/rpe_top_route_11.rst``, estimate).
   * - R13
     - The clamp enable's paths were timed in no mode.
     - M
     - ``func`` leaves the clamp enable free.
     - The ``func`` timing report lists the clamp paths.
   * - R14
     - Holding ``scan_en`` in the flow leaves shift hold unrepaired.
     - M
     - The flow's SDC leaves ``scan_en`` free, and sign-off's ``shift`` holds
       it.
     - Shift-mode hold at FF in sign-off: passes on the routed slice, by
       5.7 ps in run w (``runs/rpe_slice_final_3.rst``). The first routed
       top (run x, ``runs/rpe_top_route_4.rst``) misses shift hold by up to
       124.9 ps at FF, the worst on a scan stitch in ``u_ingress`` between
       flip-flops whose clocks arrive 233 ps apart on the routed tree. Run
       af's routed top misses hold by 30.2 ps at FF in ``func``; its one
       scan path left misses by 8.8 ps, on ``scan_in``
       (``runs/rpe_top_route_9.rst``, ``hold/rpe_top`` in
       ``signoff/pending``). Run ai's misses by 28.2 ps at FF in ``func``
       and by 25.6 ps in ``shift``, both between registers or a port and
       registers whose clocks arrive 110 to 140 ps apart on two taps
       (``runs/rpe_top_route_11.rst``).
   * - R15
     - Waiting for ``idle`` while clamped ended at once.
     - M
     - ``rpe_cfg`` releases the clamp only 64 cycles after SLICE_RESET clears.
     - ``top:test=power`` sends a PDU in the first cycle the clamp allows.
   * - R16
     - The clock could not enter at the south centre, under the middle slice.
     - M
     - The clock enters at the foot of the west column gap.
     - Pin placement in the floorplan check (``make check-targets`` on the
       placed top: pins west, east and south pass); the trunk of
       ``flow/rpe_top/clock_trunk.tcl`` climbs the west gap from the pin
       and balances 32 taps and the slices' pins within 31 ps at SS
       (``runs/rpe_top_clock_1.rst``, ``runs/rpe_top_route_1.rst`` run u);
       on the routed top of run x the six slice pins lie within 93.4 ps,
       and on run af's within 37.7 ps (``make check-targets``,
       ``runs/rpe_top_route_9.rst``), on run ai's within 35.0 ps; the
       top's registers are clocked 996.5 to 1,126.5 ps after the pin in
       run ai (skew 130.0 ps, ``runs/rpe_top_route_11.rst``), open against
       470.5 ps and 94.1 ps.

2. Cases of the second review
=============================

A second reading of the plan found the cases below. Each held for the plan as
written and is now settled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 30 4 30 31

   * - ID
     - Failing case
     - Sev
     - Fix
     - Test or run
   * - C1
     - A PDU accepted for a slot before an abort is still read back after the
       abort's clear, and lands in the slot's next stripe.
     - S
     - Each slot gives a cancel pulse at an abort. Every staged, read-back or
       in-flight update carries a cancelled bit, which every register that
       holds or takes the update sets on its slot's pulse, and is dropped
       where the bit is set. The clear is the first-write map, so the slot is
       free at once.
     - ``bench:test=abort`` (abort during read-back, then reopen with a new
       TTAG and check its parity, and 15 to 33 abort and open pairs while a
       PDU waits).
   * - C2
     - Nothing reports that a requested clamp has been applied, yet slice
       reset, credits and power removal depend on it.
     - S
     - The configuration credit of the beat that requests the clamp returns
       only once the clamp is applied, SLICE_RESET can be set only while the
       clamp is applied, and the sender drops its credits at that credit.
     - ``top:test=power``.
   * - C3
     - A PDU overtakes the configuration write that opens its slot.
     - S
     - A configuration credit returns only after every write of its beat has
       taken effect in the slices. A dependent PDU waits for it.
     - ``top:test=config``.
   * - C4
     - Valid/ready ports registered on both sides had no agreed transfer rule,
       so beats in flight when ready falls could be lost.
     - S
     - Every valid beat is a transfer, ready is an advance stop with two beats
       of lateness, and each receiver reserves three entries.
     - Both benches drive their senders at the greatest lateness allowed, and
       assertions check the senders' side.
   * - C5
     - Three entries do not cover the 13-cycle credit loop to the east column.
     - S
     - Four entries and credits per slice, and a sender credit response of at
       most two cycles.
     - ``top:test=workload`` measures ``pdu_cycles`` on an east-column slice.
