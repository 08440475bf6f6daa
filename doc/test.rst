.. ============================================================================
.. test.rst
.. Scan shift, four-state simulation and bench race checks
.. ============================================================================

======================
Emden-RPE test checks
======================

1. Scan chains
==============

Every ``clk`` flip-flop of both levels is a scan flip-flop on one of 32
chains, except the TAP registers and the POWER register with its age count.
Slice ``s`` has three chains, from ``scan_in[3s+2:3s]`` to
``scan_out[3s+2:3s]`` at the top, and the top has its own fourteen on bits
31:18 (interface datasheet, section 11.3). The flip-flops are swapped for
ASAP7's SDFH scan flip-flop and stitched by location in the flow, and the
top's chains are stitched again along its clock tree once it is built. SDFH
has only an inverted output, so each stage inverts.

In shift, ``scan_en`` = 1 selects the scan input of every flip-flop and holds
every ICGx1 clock gate open through its SE pin. ``scan_mode`` = 1 forces the
clamp enable off, whatever the POWER register holds, so the slice chains
reach ``scan_out`` through the clamp AND cells.

2. Check
========

The sign-off command does not trace chains, so ``make scan-shift`` does. It
writes the Verilog netlist of the level's database with OpenROAD and runs
``scripts/scan/scan_shift.sh`` on it. At the top it also writes the slice
netlist, which serves every ``u_slice`` instance. The script works from the
netlists alone, in the steps below.

===========  ========  ============================================================
Step         Tool      Work
===========  ========  ============================================================
cell models  Yosys     Verilog models of the kit's cells from its TT Liberty files
trace        OpenSTA   each chain, walked back from ``scan_out[i]`` to a scan input
compile      Icarus    testbench, cell models, SRAM model and netlists
shift        Icarus    four-state shift of a known pattern through every chain
===========  ========  ============================================================

``read_liberty`` leaves out the ICGx1 clock gate, whose Liberty is a state
table, so its model is written by hand in ``scripts/scan/clock_gate_cells.v``.
The SRAMs use the project's model ``sim/fakeram_256x128.sv``.

2.1 Trace
---------

The trace starts at ``scan_out[i]`` and follows the driver of each net. At a
scan flip-flop it counts one stage and goes on from SI, and an inverted output
(QN) adds an inversion. A buffer or inverter is passed, and the inverter adds
an inversion. At a gate with several inputs, such as a clamp AND cell at the
top, it takes the one input that buffers and inverters lead back to a scan
flip-flop or a ``scan_in`` port, and the gate's function must pass that input
with the same polarity in every state of the others. Slice instances are
crossed like any other hierarchy. The trace fails on any of these faults.

- The level has other than 3 (slice) or 32 (top) chains.
- A net on the way is undriven, has several drivers, is tied, or is driven by
  a cell without a model or a flip-flop without a scan input.
- A gate has no single chain input, or a function that does not pass it.
- The chain loops, holds no flip-flop, or starts at ``scan_in[j]`` with ``j``
  other than ``i``.
- A flip-flop sits on two chains, or a scan flip-flop sits on none.
- The chain ends on the first stage of an ``rpe_sync`` synchronizer (a flop
  named ``meta``), which the crossing check of sign-off rejects.

Each chain's length, parity and end flip-flops are printed. The length and
parity set the expected output of the shift.

The trace then holds ``scan_en`` and ``scan_mode`` at 0, as the functional
and MBIST modes do, and reads the timer's constant propagation on the
netlist. It fails if any scan flip-flop's SE is then other than 0, or if a
``scan_in`` bit reaches, through logic that is not held constant, any timing
endpoint other than an SI pin (a D pin, another register or macro input, or
an output port). Passing, it proves that no ``scan_in`` value reaches a
register's next state outside shift, which is the reason for the top's
``set_false_path -setup -from [get_ports scan_in*]`` in those modes
(``constraints/rpe_top/scan_idle.sdc``).

2.2 Shift
---------

The testbench holds ``scan_en`` and ``scan_mode`` at 1 and every other input
at 0, pulses ``rst_n`` low for the first 16 cycles, and clocks at the shift
period of 10 ns. All chains shift at once. Each takes its own input stream in
three parts.

======  ====================  =================================================
Part    Length                Purpose
======  ====================  =================================================
ones    longest chain + 1     flushes the initial unknowns, fills every flop
random  128 bits              rising and falling changes, neighbours that differ
zeros   longest chain + 64    carries the random bits out, 64 zeros observed
======  ====================  =================================================

Every flop therefore holds a one and a zero, and each chain's random stream
differs from the others, so crossed chains cannot match. From cycle ``n`` on,
where ``n`` is the chain's length, ``scan_out[i]`` must equal the bit driven
``n`` cycles earlier, inverted when the parity is odd. The shift fails on any
mismatch or any unknown or floating value, and on a chain that shows only
ones or only zeros.

3. Running
==========

The targets are these.

====================================  ============================================
Target                                Action
====================================  ============================================
``make scan-shift BLOCK=rpe_slice``   slice database at ``SCAN_STAGE``
``make scan-shift BLOCK=rpe_top``     top at ``SCAN_STAGE``, slice at ``SCAN_SLICE_STAGE``
``make scan-shift-case``              the bad cases of section 5
``make signoff``                      the bad cases, then both levels
====================================  ============================================

``SCAN_STAGE`` and ``SCAN_SLICE_STAGE`` default to ``6_final``. A missing
database, tool or library fails, and so does a trace or shift that ends
without its PASS line.
Results are in ``build/scan/BLOCK`` (``trace.log``, ``shift.log``).

4. Results
==========

The runs so far gave these figures. Times are wall-clock, on one core of a
shared machine. The first top databases had their own chains stitched but were not yet
routed; run x is the first finished top.

=====  =========================  ======  =====================  ======  ======
Level  Databases                  Chains  Lengths                Result  Time
=====  =========================  ======  =====================  ======  ======
slice  ``5_1_grt``                3       2,454 2,454 2,455      pass    97 s
slice  ``6_final``                3       2,454 2,454 2,455      pass    77 s
top    ``3_3_place_gp``, slice    32      slice chains as        pass    886 s
       ``5_1_grt``                        above, 14 top chains
                                          of 2,099 to 2,100
top    ``3_3_place_gp``, slice    32      as above               pass    760 s
       ``6_final``
slice  ``6_final`` of             3       2,522 2,522 2,522      pass    130 s
       ``rpe_slice_final_2``
slice  ``6_final`` of run w       3       2,522 2,522 2,522      pass    208 s
top    ``5_1_grt`` of run w,      32      slice chains 2,522,    pass    978 s
       slice ``6_final``                  14 top chains of
                                          2,102 to 2,103
top    ``6_final`` of run x,      32      as above               pass    995 s
       slice ``6_final``
=====  =========================  ======  =====================  ======  ======

At the top, 73,574 scan flip-flops (74,837 in run w) are on the chains and 367 other
sequential cells (the TAP registers with their synchronizers, and the POWER
register with its age count) are on none. In the run of an earlier top the
trace, compile and shift took 40, 62 and 655 s; in run w the shift alone
took about 820 s.

5. Coverage
===========

The check shows that every chain is connected from its own ``scan_in`` bit to
its own ``scan_out`` bit in the netlist, with the length and inversion that
the trace found, that both values pass every flop, that the clock gates pass
the clock in shift whatever their functional enable, that no unknown reaches
an output once the chains are flushed, and that the clamp does not block the
slice chains while ``scan_mode`` is 1, whatever state the chains shift
through.

It does not show timing. The models have no delay, so shift hold and setup at
10 ns, and the spread of the scan enable, rest on sign-off's ``shift`` mode.
Capture (``scan_en`` = 0) is not simulated, and the coverage of any pattern
set is not tested; the constant check of section 2.1 covers only the
``scan_in`` paths outside shift.
The netlist is the database's connectivity, not the layout, which LVS
covers. At the top the slices are taken from the slice database named by
``SCAN_SLICE_STAGE``, which must be the one the top was built from.

6. Bad inputs
=============

``make scan-shift-case`` runs four small netlists that must fail, and fails
itself if any passes or fails for another reason.

==============================  ===============================================
Case                            Expected result
==============================  ===============================================
``scan_slice_faults.v``         Traces. Chain 0 shifts through a clock gate
                                held open by ``scan_en`` alone and passes.
                                Chain 1 passes a gate held by a flop without
                                reset and shows unknowns. Chain 2 passes a
                                clamp whose register samples chain 0 and is
                                not forced off by ``scan_mode``, and
                                mismatches.
``scan_slice_breaks.v``         Fails the trace. Chain 0 ends on a
                                synchronizer's first stage, chain 1 has a link
                                tied low, and chain 2 starts at
                                ``scan_in[1]``.
``scan_slice_functional.v``     Traces three chains of one flip-flop, and
                                fails the constant check: ``scan_in[1]`` also
                                feeds a D pin through a buffer, and one
                                flip-flop's SE is tied high.
``scan_top_unforced_clamp.v``   Traces 32 chains. The clamp gates on the slice
                                outputs follow a clamp register that never
                                resets and ignores ``scan_mode``, so the 18
                                slice chains show unknowns and the 14 top
                                chains pass.
==============================  ===============================================

7. Four-state simulations
=========================

Two Icarus simulations check the switched domain with unknown values. In the
acceptance run every slice output is unknown while VDD_EC is off, every top
output must stay known, and the engine must work again after power-up. The
control run is short and checks that no control output is unknown after
reset. One testbench, ``tests/fourstate/fourstate_tb.sv``, serves both. It is
written from the interface datasheet and shares no code with the sign-off
bench.

7.1 Netlists
------------

Icarus reads neither the packed array parameters of ``rpe_crc32c`` and
``rpe_slots`` nor the concurrent assertions, so each run simulates one of two
netlist pairs of the top and the slice.

=========  ==================================================  =============================
Netlists   Source                                              Cells
=========  ==================================================  =============================
``rtl``    RTL written by Yosys (``read_slang``, memories to   clamp AND2 and OR2, ICGx1
           registers, no technology mapping)
``gates``  synthesized netlists ``1_2_yosys.v`` of both        every kit cell of the netlists
           levels, or those named by ``FOURSTATE_TOP_GATES``
           and ``FOURSTATE_SLICE_GATES``
=========  ==================================================  =============================

In the ``rtl`` netlists, register enables and synchronous resets stay
multiplexers in front of plain registers, and parallel multiplexers become
trees. An unknown select, enable or reset then makes the result unknown, as
in gates. In RTL simulation an ``if`` on an unknown condition would take its
``else`` branch and hide the unknown. The assertions of the RTL stay in the
netlist, and one that fails fails the run. Every kit cell is modelled at build time from the kit's TT Liberty files:
combinational cells from their function, flip-flops from their ``ff`` group
and the clock gate from its state table, so an unknown clock-gate enable
gives an unknown clock. Every SRAM is ``sim/fakeram_256x128.sv``.

7.2 Switched rail
-----------------

The testbench drives VDD_EC. Each slice instance is the slice netlist behind
a supply model (``tests/fourstate/slice_supply.sv``). While VDD_EC is off,
every output of the slice is unknown and its clock is stopped. When VDD_EC
falls, every register, SRAM word and clock-gate latch of the slice is set
unknown, so a slice powers up from an unknown state, as after a real loss of
supply. The list of state elements is written from the slice netlist at
build time.

7.3 Runs
--------

The two runs differ in the state of VDD_EC at reset and in the outputs that
they check.

==============  ================  ============================================
Run             VDD_EC at reset   Traffic
==============  ================  ============================================
acceptance      off               one stripe (k = 2) per slice after each of
                                  two power-ups
control         on                one 64-byte PDU per slice
==============  ================  ============================================

The acceptance run takes these steps.

1. ``rst_n`` and ``trst_n`` are applied with VDD_EC off.
2. Beats to destination 6 and a configuration beat with a slice write are
   sent while the slices are clamped. MBIST_STAT and DROP_COUNT are read
   through the TAP.
3. VDD_EC is switched on, and one beat writes POWER = 0x1, then 0x0.
4. One beat writes COEF[1] of every slice and opens a slot in each with
   k = 2. Each slice then receives strip 0 in one PDU and strip 1 in two,
   with a PDU with a wrong digest between them.
5. POWER = 0x3 is written and VDD_EC is switched off.
6. ``rst_n`` alone is applied while VDD_EC is off, and the TAP registers
   are read again.
7. Steps 3 and 4 are repeated with other TTAGs and coefficients.

The control run applies both resets with VDD_EC on, so that the slices
start from an unknown state behind the clamps, and then takes steps 3 and 4
with a single PDU into an open slot of k = 1.

Each run checks the outputs in the middle of every cycle. The control
outputs are checked from the fifth rising edge of ``clk`` after ``rst_n``
first falls, from which they are specified (interface datasheet, section
10.1). Every other output is checked from the eighth, the minimum length of
``rst_n``, by which every ``clk`` register has been cleared. The control
run checks the control outputs alone, and the acceptance run every output.

============================================  =======  ==========================================
Outputs                                       Control  Reason
============================================  =======  ==========================================
``ing_credit[6:0]``                           yes      credit pulses
``egr_tvalid``, ``egr_sts_valid``             yes      valids
``egr_tlast``                                 yes      packet boundary
``tdo``                                       yes      the top has no TDO enable, and ``tdo``
                                                       is driven 0 outside the shift states
``egr_tdata``, ``egr_tid``, ``egr_tuser``     no       qualified by ``egr_tvalid``
``egr_sts_pass``, ``egr_sts_slice``,          no       qualified by ``egr_sts_valid``
``egr_sts_ttag``, ``egr_sts_datao``
``scan_out``                                  no       scan data
============================================  =======  ==========================================

The top has no ready output, since ``egr_tready`` is an input. The runs also
check the following, and fail on any difference or on a time-out of a step
or of the run.

- While VDD_EC is off, every output of every slice is unknown.
- No slice credit returns while the clamp is applied, four return to each
  slice after the configuration credit of each clamp release, and two
  configuration credits after each reset.
- Each PDU gives its verdict, with pass, slice, TTAG and DATAO, in order per
  slice.
- Every egress beat matches P and Q computed by the testbench, with
  ``egr_tlast`` on beat 63 and ``egr_tuser`` as {parity, TTAG}.
- MBIST_STAT reads all ones while the slices are clamped and all zeros after
  power-up, and DROP_COUNT counts the beats to destination 6 since the last
  reset.

``egr_tready`` is held low in one cycle in four, at random.

7.4 Results
-----------

``make fourstate`` runs the bad case of section 7.5, then the four runs
below, and passes only if each ends with its pass line, status 0 and no
error line. The figures are from one ``make -j3 fourstate`` from an empty
build folder, which took 30 minutes. Each run takes one core. The ``gates``
runs used the synthesized netlists that were in ``build/rpe_top`` and
``build/rpe_slice`` at the time, which were not rebuilt for the run.

==============  =========  ======  ========================  =======
Run             Netlists   Cycles  Checked                   Time
==============  =========  ======  ========================  =======
acceptance      ``rtl``    13,405  48 verdicts, 1,536 beats  141 s
control         ``rtl``    300     6 verdicts                4 s
acceptance      ``gates``  13,405  48 verdicts, 1,536 beats  1,744 s
control         ``gates``  300     6 verdicts                99 s
==============  =========  ======  ========================  =======

Every run passed. In the acceptance run every output of every slice was
unknown in 7,185 of the 13,401 samples.

Those figures are from the netlists of 2026-12-25, before the last RTL
changes. On the netlists of the present RTL, rebuilt from a clean checkout
(``runs/rpe_top_route_9.rst``, section 7), the bad case, both ``rtl`` runs
and the ``gates`` control run pass, and the ``gates`` acceptance run fails
from cycle 5,536 (unknown ``egr_tdata``, then wrong parity data). The
unknowns come from the synthesized slice: after a power-up, its stage
buffer's fill address takes unknown bits at a PDU's first word, which every
two-valued assignment of the unknown flip-flops in their cones sets right,
so they are a pessimism of four-state gate simulation. The run stays
failing and is listed in ``signoff/pending`` (``fourstate/gates``).

7.5 Bad input
-------------

``tests/cases/fourstate_clamp_leak.vh`` replaces the clamp AND cell of
``vrd_valid`` of slice 2 with a wire. ``make fourstate-case`` builds the
testbench with it (define ``FOURSTATE_CASE``) on the ``rtl`` netlists, and
passes only if the acceptance run ends with status 1 and reports
``egr_sts_valid`` unknown. It does so in cycle 16, while the slices are off.

7.6 Coverage
------------

The runs show that the clamps and the POWER sequencing keep every unknown
slice output away from the top outputs, through a power-up, a power-down and
a core reset with the slices off, and that a slice recovers from a fully
unknown state through the slice reset alone. They show that the control
outputs are known from the fifth rising edge of ``clk`` after ``rst_n``
falls, with the slices powered or not.

They do not show these.

- Timing and glitches. The models have no delay, so the order in which the
  columns' clamp enables and slice resets change within a cycle is not seen.
- The electrical side of isolation. The clamps are ordinary AND2 and OR2
  cells, and their inputs float while VDD_EC is off. The UPF is not read.
- Scan and MBIST. ``scan_mode`` and ``scan_en`` are 0 throughout, so the
  clamp release in shift is not exercised with VDD_EC off, and no MBIST runs.
- The final netlists. The ``gates`` runs take the synthesized netlists,
  before scan insertion, placement repair and clock tree. A routed netlist
  named by the variables has not been tried.
- Traffic beyond one stripe per slice per power-up, and ``trst_n`` alone.

8. Bench races
==============

The sign-off benches of the slice and the top run the cases below, in which
a configuration write meets a PDU or a stripe in flight. Each case is part of
an existing run and reports one error line when it fails.

===========  ==============================================================
Run          Case and expected outcome
===========  ==============================================================
slice        SLOT[0] holds words 0 to 254 of TTAG 0x3A12, and a one-word PDU
``abort``    for word 255 completes it. Its abort comes 0 to 40 cycles after
             that PDU's last sub-beat, and an open with a new TTAG in the
             next cycle. Either no drain of 0x3A12 leaves and the open is
             taken, or the whole parity drains and both writes are ignored.
             The new stripe then drains its own parity and frees the slot.
slice        SLOT[1] is aborted and opened again 15, 16, 17, 31, 32 and 33
``abort``    times, one write per cycle, while a 4 KiB PDU of its first TTAG
             arrives. That PDU is judged by its digest and counts nowhere, and
             the last stripe (TTAG 0xB000) drains its own PDU alone.
top          A one-beat PDU and a beat that writes POWER = 0x3 or 0x1 are
``power``    sent 1 to 3 cycles apart, in either order, to slices of every
             column. A PDU sent before the POWER beat reaches its slice whole
             and passes. One sent after it passes or is counted in
             DROP_COUNT[31:16]. The release returns four credits to each
             slice.
top          POWER = 0x1 or 0x3, then 0x0, in one beat and in two. The
``power``    sender drops its slice credits at the configuration credit of
             the beat that applies the clamp. It never holds more than four
             per slice, holds four after the release, and a PDU sent then to
             every slice is answered.
===========  ==============================================================

9. Rate at 8 lanes
==================

The sign-off benches build the slice with 16 lanes. ``make -C tests/unit
lanes8`` builds the slice bench with ``LANES`` = 8 and runs three cases with
``drn_ready`` and ``vrd_ready`` held at 1, four slots open, 4 KiB PDUs of the
oldest open stripe sent whenever ``in_ready`` allows, and each slot opened
again once its drain's last word has left.

====================  =======================================================
Run                   Expected outcome
====================  =======================================================
``rate_k1``           k = 1: 512 cycles per PDU, mean of the rounded spacing
                      of the verdicts, and each stripe's drain within 512
                      cycles.
``rate_exact_k2``     k = 2: the verdicts of PDUs 16 and 47 are at most
                      31 x 512 cycles apart, so a single lost cycle fails.
``rate_exact_k10``    k = 10: as for k = 2.
====================  =======================================================

10. POWER writes and resets in the top bench
============================================

Two cases of the top bench hold rules of the POWER register and of the
configuration credits that the cases of section 8 do not reach. Each is
part of an existing run and reports an error line when it fails.

===============  ==========================================================
Run              Case and expected outcome
===============  ==========================================================
top ``power``    A slot is opened in every slice, then one beat writes
                 POWER = 0x2 with the clamp released, then one beat POWER =
                 0x0, then one beat POWER = 0x1 and 0x0. SLICE_RESET is
                 never set (interface datasheet, section 7.2, steps 2 and
                 3), so after each beat every slice takes a k = 1 stripe
                 into the slot opened before it, and every PDU passes.
top              ``rst_n`` falls 0 to 23 cycles after a beat of eight
``reset_sweep``  commands to unused top addresses goes out, so that it
                 meets each command and each cycle before the beat's
                 configuration credit. After each reset the top returns its
                 two configuration credits and no more (section 3.1), and
                 the power-up beat queued at the reset's end completes.
===============  ==========================================================

``make -C tests/unit/top bench-cases`` shows that each case catches one
fault of ``rtl/rpe_cfg.sv``. It patches a copy of the RTL with a case of
``tests/cases/``, builds the top bench on it with the sign-off's Verilator
options, and requires BENCH FAIL from one run:

===============================  ==========================================
Case                             Run that must fail
===============================  ==========================================
``cfg_reset_unrequested.patch``  ``test=power`` seed 2: any POWER write
                                 sets SLICE_RESET while it is clear, so
                                 POWER = 0x2 holds the slices in reset with
                                 the clamp released and their stripes never
                                 finish.
``cfg_phase_unreset.patch``      ``test=reset_sweep`` seed 9: ``rst_n``
                                 leaves the command sequencer's phase as it
                                 was, so after a reset that meets a beat's
                                 last cycles the sequencer releases an
                                 empty buffer, reads the other one from
                                 then on, and the power-up beat's credit
                                 never returns.
===============================  ==========================================
