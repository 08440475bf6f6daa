.. ============================================================================
.. rpe_top_route_9.rst
.. Run af: both levels rebuilt from a clean checkout on a new machine, with
.. four fixes to the top's flow from run ae's sign-off
.. ============================================================================

==============================================================================
rpe_top_route_9: run af, both levels rebuilt from a clean checkout
==============================================================================

1. Why
======

The machine was replaced, and its build folder with it: no database of any
level was left. Both levels were therefore built again from the checkout,
with the commands of ``make signoff`` (``mk/signoff.mk``), each step timed,
so that the chain from committed files is shown to work on a new machine
and the time of each step is known. Before the top's stages ran, four
fixes that run ae's sign-off called for (``runs/rpe_top_route_8.rst``)
went into the top's flow (section 3).

2. Steps and times
==================

The steps are ``make signoff``'s own commands, run one at a time or side by
side by hand, on the 15-core machine; ``make signoff`` itself runs them one
after another and would not end within a session, since the top's detailed
route alone runs its whole schedule. Times are wall-clock.

======================  ==================================================  ============  ==========
Step                    Command                                             Time          Result
======================  ==================================================  ============  ==========
slice to GDS            ``make BLOCK=rpe_slice NUM_CORES=8 finish``          71.3 min      done
slice views             ``make -j1 BLOCK=rpe_slice views views-typical``     2.1 min       done
                        ``VIEW_STAGE=6_final``
slice sign-off          ``signoff run signoff/rpe_slice.toml -j 3``          36.0 min      SIGNOFF PASS
top to global route     ``make top-global-route TOP_NUM_CORES=12``           28.8 min      done
slice targets           ``make check-targets-case && make check-targets``    0.9 min       fail, the two
                        ``BLOCK=rpe_slice``                                                 known items
four-state              ``make -j3 fourstate``                               8.3 min       fail
                                                                                           (section 7)
UPF                     ``make upf-check-case && make upf-check``            1 s           pass
early IR                ``make ir-early-case && make ir-early`` at both      5.8 min       pass
                        levels
top route               ``make top-route TOP_NUM_CORES=12``, stopped after   123 min       293
                        round 16; ``make top-route-resume``                  and 50 s      violations
                        ``DETAILED_ROUTE_END_ITERATION=0``                                 (section 5.2)
top to GDS              ``make top-finish TOP_NUM_CORES=12``                 4.3 min       done
top sign-off            ``signoff run signoff/rpe_top.toml -j 12``           70.7 min      SIGNOFF OPEN
top targets             ``make check-targets BLOCK=rpe_top``                 3.2 min       fail, 5 known
                                                                                           items
flat timing             ``make -j3 flat-sta-case flat-sta``, then the        5.3 and       fail (section 5.4)
                        fast corner and slow mbist with ``-k``               12.7 min
scan shift              ``make scan-shift-levels``                           12.8 min      pass
======================  ==================================================  ============  ==========

From the empty build folder to the top's sign-off verdict took 5 hours
(07:46 to 12:47 UTC), with the route cut short; the slice's sign-off and
the checks that need only the synthesized or floorplanned top ran beside
the top's stages. ``mk/signoff.mk`` now makes each step a target, so that
``make -j4 signoff`` runs them side by side in the same way, and its top
step ends the detailed route after 16 rounds (``SIGNOFF_ROUTE_ROUNDS``),
where this run stood after two hours, so that one ``make -j4 signoff``
from an empty build folder should fit a session; that has not been run.

3. Four fixes to the top's flow
===============================

Each comes from run ae's sign-off (``runs/rpe_top_route_8.rst``, section 6).

- **Tap cells (lvs wells).** Run ae, like run x before it, read 3,096
  n-wells without a tap, the first at x = 383.7 um, inside a slice. The
  count did not change between two floorplans, so it lay in the slices. The
  sign-off's well check takes as taps only the tap masters that the top
  itself places (it lists the masters from the top's instances), and the top
  placed ``TAPCELL_ASAP7_75t_R``, its first flavor, while the slices place
  ``TAPCELL_ASAP7_75t_L``, theirs. Every slice n-well, tied by an LVT tap,
  so read as untied. The top now places the LVT tap too
  (``TAP_CELL_NAME`` in ``flow/rpe_top/config.mk``): 6,358 end caps and
  3,419 taps, as before. A tap cell has no transistor, so its flavor
  changes nothing else. The sign-off of section 6 is the first to read the
  wells after the change.
- **Reset synchronizer (setup).** Run ae's worst setup path, -326.1 ps at
  SS, ran from ``u_reset_sync/q`` at the south edge to the output stage's
  reset copy through four wire repeaters. The synchronizer is now a member
  of the middle spine's region (``flow/rpe_top/regions.tcl``); in a
  placement trial it landed at (270, 173) um, at most about 430 um from any
  of the 54 reset copies, against about 580 um from the south edge.
  ``rst_n`` is bounded to one period and has no hold relation, so its
  longer route to the first stage costs nothing.
- **scan_mode's slew (electrical).** The flow's SDC holds ``scan_mode`` at
  0, and the resizer leaves a net under case analysis alone, so
  ``scan_mode`` crossed the die unbuffered (2.821 ns at SS in run ae). A
  second design repair in the resize step now runs with that case analysis
  lifted and sets it again (``flow/rpe_top/resize_free.tcl``): it found 33
  slew and 1 capacitance violations and inserted 9 buffers.
- **scan_in hold (hold at FF).** Run ae read -28.6 ps at FF from
  ``scan_in[17]`` to slice 5's ``scan_in[2]``, and -11.8 ps at SS to an
  egress packer's SI, where the flow had seen them met with its 10 ps
  margin. The flow's SDC now repairs the scan inputs' hold against an
  arrival 40 ps earlier than the port budget's
  (``constraints/rpe_top/flow.sdc``); sign-off's modes keep the budget.

A trial on the slice's placement views (``build/trial_*``, 4 threads) took
the top from synthesis to placement in 11 minutes with all four changes,
which is where the synchronizer's place and the second repair's figures
come from. Its tree stage, on views without the slice's routed clock, read
-429 ps at the output stage's clock gate and was stopped; those views are
no basis for the top's slack.

4. The slice
============

The slice came out as run w did (``runs/rpe_slice_final_3.rst``): the
detailed route went from 18,720 violations after round 0 to 0 after round
7, the flow's final report reads WNS -7.78 ps and TNS -90.28 ps (run w:
-7.8 ps, -97.5 ps), and its sign-off ends ``SIGNOFF PASS`` with setup
+22.8 ps and hold +5.7 ps (the same figures), 44,912 cells at synthesis
and IR 2 of 2 items. ``make check-targets BLOCK=rpe_slice`` gives the two
known misses: utilization 59.9% and clock skew 112.6 ps
(``targets/rpe_slice``).

5. The top
==========

5.1 Stages to global route
--------------------------

=================  =================================================  =========
Stage              Figures                                             Time
=================  =================================================  =========
synthesis          67,154 cells (six slices among them)                1.7 min
floorplan          6,358 end caps, 3,419 LVT taps; grid and bumps     3.0 min
placement          design repair: 4,370 slew violations, 9,859         6.0 min
                   buffers; the second repair 9 buffers in 33 nets
tree stage         trunk of 78 buffers, 31 taps, 6 slice branches;     6.4 min
                   ``FLW-0331``: input sources of 64,652 cells
                   kept; setup repair to -78.7 ps (the output
                   stage's clock gate,
                   ``u_egress/u_output/u_out_gate/u_icg/ENA``); the
                   hold repair's report ``RSZ-0032``: 661 buffers
                   (run ae's log: 978); in the database 4,934 cells
                   named ``hold*``, 3,849 of them in the west strip
                   (x below 10 um); at the stage's end WNS
                   -83.06 ps, TNS -1.07 ns, hold -5.26 ps
global route       1,261 overflows (run ae: 1,516): M6 567, M7 517,    11.6 min
                   M5 91, M3 41, M4 36, M2 9; 2,153,274 um
=================  =================================================  =========

The trunk balance prints the worst slack between its rounds, before the
stage's repair: -298.78, -166.13 and -168.09 ps here. Those are the lines
that run ae's record first read as the stage's figures.

The tree stage's worst path is now the output stage's clock gate enable:
``egr_tready`` enters with the port budget's 470 ps, and the gate's clock
pin is reached well before the registers behind it, since the gate drives
533 flip-flops along 137 um of the east strip through its own subtree.
Clones of the gate, each near its registers, would let its clock come
later; that is not in this run.

5.2 Detailed route
------------------

``make top-route TOP_NUM_CORES=12`` from 09:28 UTC, beside the slice's
sign-off:

=================  ===========  ===========  ==========
Round              Run ad       Run af       Run af time
=================  ===========  ===========  ==========
pin access and 0   44,592       44,404       31.2 min
1                  5,416        5,553        29.1 min
2                  --           3,546        11.4 min
3                  --           808          5.2 min
4 to 8             --           719, 709,    1.6 to 3.2 min
                                695, 674,    each
                                651
9 to 13            --           581, 540,    1.9 to 5.0 min
                                473, 435,    each
                                396
14 to 16           --           341, 332,    3.7 to 7.8 min
                                293          each
=================  ===========  ===========  ==========

Run ac, with the configuration unit still in the west strip, had
flattened near 2,107 after round 7 (``runs/rpe_top_route_6.rst``); run af,
with it in spine 0 as in run ad, 4,934 hold buffers against run ac's
5,313 (``runs/rpe_top_route_6.rst``) and 1,261 global-route overflows, passed 808 after round 3 and still fell
by 10 to 70 a round. Which of these made the difference was not tried
apart. The route was
stopped after round 16, at 11:31 UTC, with 293 violations, to leave the
session time for a whole sign-off, and ``make top-route-resume
DETAILED_ROUTE_END_ITERATION=0`` took the round-16 snapshot as the route
(50 s; the antenna check found no violation). The times are those of the
snapshots' files. The router's own log of the call did not survive the
resume, so the kinds of the 293 are not known from it; the sign-off's
routing check of section 6 gives its own count.

5.3 What the route left
-----------------------

The router's report after round 15 (``5_route_drc.rpt-15.rpt``, 332
violations) holds 322 shorts, 8 end-of-line keep-outs and 2 spacing
violations. 283 of them name a slice instance with a top net: 139 at
``u_slice4``, 53 at ``u_slice1``, 40 at ``u_slice5``, 21 at ``u_slice2``,
20 at ``u_slice3`` and 10 at ``u_slice0``, 120 of them on M6 and the rest
spread over M2 to M5, most at the west edges of the middle and east
slices (x 240 to 280 and 480 to 520 um), where the narrows' 577-bit
entries enter the ``in_data`` pins.
So the last violations are where the top's wires reach the slices' pins
and cross their M6 band, against the abstract's obstructions; the slice's
abstract (``flow/scripts/write_views.tcl``) is where a fix would start.
This was read from the report, and not traced further. Read again in
each slice's own frame, the markers stand away from the pins and outside
the bands, and the cause is the gaps' vertical room
(``runs/rpe_top_route_10.rst``, section 5).

5.4 Finish and the project's own checks
---------------------------------------

``make top-finish TOP_NUM_CORES=12`` took 259 s to GDS (262 MB with the
slices' own). The layout picture ``runs/rpe_top_final.png`` is this
finished top (``make image``, placement view).

===============  ==========================================================
Check            Result on run af
===============  ==========================================================
top targets      TARGETS FAIL, 5 items as in run ae: channels (39.94 and
                 17.99 um against 12 um), clock skew 405.2 ps at 29,549
                 flip-flops (94.1 ps), insertion 708.7 to 1,113.9 ps
                 (470.5 ps); slice clock pins within 37.7 ps, regions, pins
                 and SLVT (0.0%) pass
flat timing      setup -142.2 ps at the slow corner in func, func_off and
                 mbist (run ae: -326.1 ps), +284.6 ps in shift; +140.8 to
                 +148.2 ps at the fast corner; hold -1.4 ps slow and
                 -29.8 ps fast in every mode; flat insertion 994.8 to
                 1,147.2 ps (skew 152.4 ps) slow, 545.2 to 714.8 ps (skew
                 169.6 ps) fast; the bad case (top SPEF missing) caught
scan shift       pass: the slice's 3 chains of 7,566 flip-flops in 67 s, the
                 top's 32 chains over 74,865 scan flip-flops in 663 s, 5,237
                 cycles each; every bad case caught
===============  ==========================================================

``make signoff``'s flat-timing step ran ``make -j3 flat-sta-case
flat-sta`` without ``-k``, so the slow corner's failures stopped it before
the fast corner; the fast runs and slow mbist were run after it
(``make -k``), and the step now has ``-k``.

The worst flat setup path runs from ``u_cfg/empty_relay[2]``, which the
regions put in spine 1, to ``u_cfg/step[0]`` in spine 0, with the launch
clocked 182 ps after the capture; the reset path of run ae no longer
leads. The worst fast hold path in func is new: the reset synchronizer's
two flip-flops, side by side at the west end of spine 1, are clocked
136 ps apart (485.3 and 621.0 ps), since they fell to two taps of the
tree; hold buffers left it at -23.1 ps.

6. Sign-off
===========

``signoff run signoff/rpe_top.toml -j 12 --out build/signoff/rpe_top``
ran from 11:36 to 12:47 UTC (4,243 s) beside the checks of section 5.4
and ended::

    SIGNOFF OPEN rpe_top (not signed off): 21 passed; open: size, routing,
    ir, drc, lvs, slack, clocks, electrical, record; not applicable: frozen,
    antenna, rebuilt, faults

It is the first whole sign-off of a top built from the present RTL and
flow, and the first whose every failure stood in ``signoff/pending``
(``SIGNOFF OPEN``). By check:

=============  ======  ==============================================================
Check          Result  Figure or first failing item
=============  ======  ==============================================================
lock, design,  pass    design 14, structure 6, bench 16, coverage 7, equiv 6,
structure,             crossings 12, gatesim 24, placement 4, mutants 2 (survivors 12
bench,                 and 22, as before), power 4, grid 9, macros 7, parasitics 3,
coverage,              corners 17, rtl 7, exceptions 3, constrained 33, sdc 39,
equiv,                 levels 1, goals 2 items
crossings,
gatesim,
placement,
mutants,
power, grid,
macros,
parasitics,
corners, rtl,
exceptions,
constrained,
sdc, levels,
goals
size           open    64,504 cells against 48,000
electrical     open    0 of 25: 4,241 pins over the slew limit in func at SS, the
                       worst 1.189 ns (run ae: 2.821 ns on ``scan_mode``, now
                       buffered); 4 pins over their load limit (67.55 fF); 1,343
                       slew misses at TT and 1,039 at FF
slack          open    57 of 72: setup -142.2 ps at SS in func (169 endpoints, TNS
                       -5.60 ns), func_off (155, -5.17 ns) and mbist, from
                       ``u_cfg/empty_relay[2]`` to ``u_cfg/step[0]``; hold -1.4 ps
                       at SS (3 endpoints), -13.8 ps at TT (51) and -30.2 ps at FF
                       (122 in func, the worst from ``egr_tready`` to the output
                       stage's select registers; one ``scan_in`` path left, at
                       -8.8 ps, where run ae read -28.6 ps)
ir             open    1 of 3: VDD 2.2764% (15.9 mV at a wire repeater at the
                       spine's west mouth, 26.3, 224.6 um), VSS 2.2006% (at slice
                       4), against 2.0%; VDD_EC passes (estimates)
lvs            open    6 of 7: the n-wells now pass (run ae: 3,096 without a tap);
                       one short, joining VDD_EC, VSS, ``bus_data[1040]`` and
                       ``in_data[134]``
clocks         open    28 of 32: a clock slew of 191.6 ps at two TAP synchronizer
                       clock pins at TT, in every mode; the port-register skew
                       passes
drc            open    3 of 4: 29 markers of M6.AUX.3 (M6 may not bend) at x
                       252 um in gap 0, beside the slices; 997,259 markers in the
                       18 rules that stock blocks break too, not judged
routing        open    4 of 11: shorts of top nets with the slices on M2 to M6 (46,
                       47, 48, 50 and 129), 6 M6 end-of-line keep-outs, and 32
                       shorts of signal nets to VDD_EC or VSS on M6 and V6 at the
                       slices' edges
record         open    ``runs/signoff.csv`` has no row for the top (to be written
                       with ``--record`` from a run that passes the rest)
=============  ======  ==============================================================

The run's figures: 67,148 cells at synthesis, 18,257 um2 of cells on a
283,420 um2 core, 1,939,500 um of wire, 581.06 mW, 218,480 timed endpoints,
20 exceptions. The slack and IR figures rest on the typical-only SRAM view
and are estimates.

Against run ae: setup at SS from -326.1 to -142.2 ps and its failing
endpoints in func from 397 to 169, the n-wells closed, the ``scan_mode``
slew gone, the port-register skew closed, the route from 44,815 to 293
violations. Hold at FF is about the same (-28.6 against -30.2 ps), on other
paths.

7. The four-state gate run
==========================

``make fourstate`` passes its bad case, both rtl runs and the gates
control run; the gates acceptance run fails::

    STEP cycle 2684: VDD_EC on
    STEP cycle 2790: clamp released
    ERROR cycle 5536: unknown egr_tdata
    ERROR cycle 5537: wrong parity data
    FOURSTATE FAIL acceptance: 10 errors

The run was last seen passing on 2026-12-25, before the reset copies and
the skid gate's enable changed the RTL; it had not run on a netlist of the
present RTL until now. Four scratch runs outside the repository found where
the unknowns come from:

- Printed, the first failing beat holds the right low word and unknown
  upper words; the next beats are wholly unknown.
- The synthesized top with the rtl slice passes the whole acceptance run
  (13,405 cycles, two power-ups); the rtl top with the synthesized slice
  fails as the gates run does. The unknowns come from the synthesized slice.
- A check in a copy of the SRAM model printed each write with an unknown
  address: slice 1 writes its stage buffer at an unknown address about
  1,650 cycles after the clamp's release, on a PDU's third word.
- A dump of slice 1 around that write, traced back through the netlist by a
  script, shows the fill address's bits 1 to 6 turning unknown at the
  PDU's first word, when ``fill_first`` is 1 and the RTL loads the address
  with 1 whatever it held. Evaluated by the same script for every
  two-valued assignment of the unknown flip-flops in their cones (9 to 14:
  the fill address's own bits and the input buffer's unwritten entries),
  each of those next-state bits is 0, the right value. The unknowns
  reconverge in the synthesized incrementer, which four-state simulation
  cannot resolve.

So the failure is a pessimism of four-state gate simulation, on the
evidence of that one word, and not a fault of the netlist, which the
sign-off's equivalence proves equal to the RTL. The run stays failing and
listed (``fourstate/gates`` in ``signoff/pending``); resetting the stage's
fill address, or any netlist change that removes the reconvergence, would
let it pass.

8. Open
=======

- The last route violations: shorts where the top's wires reach the
  slices' pins and cross their M6 band (section 5.3), and the one short of
  the sign-off's lvs; the abstract's obstructions beside the pins are the
  first place to look, and the route was still falling when stopped.
- Setup at SS: the configuration relays that the regions put in spine 1
  feed ``u_cfg`` in spine 0 with the launch clocked 182 ps late, and the
  output stage's clock gate enable (section 5.1), which gate clones near
  their registers would relieve.
- Hold at FF: ``egr_tready`` into the output stage's select registers, the
  TAP's synchronizers, the egress and narrow 3; and the reset
  synchronizer's two flip-flops on two taps of the tree, which the tree
  stage should keep on one.
- Slew on routed nets (4,241 pins at SS), which no stage after global
  routing repairs while the ECO's route does not work.
- The four-state gate run (section 7), the channel widths, cell count,
  clock skew and insertion of the target check, and ``make signoff`` as
  one command from an empty build folder.

9. Not run
==========

``make signoff`` was not run as one command; its steps were run by hand as
section 2 lists, and the top's route was stopped after round 16 rather
than run to the end of its schedule. The ECO was not run on run af. The
trial of section 3 was stopped in its tree stage.
