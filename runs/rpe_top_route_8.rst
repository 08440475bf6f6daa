.. ============================================================================
.. rpe_top_route_8.rst
.. Run ae: the top rebuilt from the fixed tree stage, routed one round,
.. finished and partly signed off
.. ============================================================================

==============================================================================
rpe_top_route_8: run ae, the top rebuilt from the fixed tree stage
==============================================================================

1. Why
======

Run ad's final netlist was wrong at one register, since the tree stage's
scan order had rewired a buffer shared with a functional gate
(``runs/rpe_top_route_7.rst``, section 5). The order was fixed and the tree
stage now stops with ``FLW-0330`` if any functional input changes its
source. Run ae is the top built again from that fixed tree stage with the
committed flow, routed, finished and signed off, to learn whether the
equivalence, gate simulation, RTL and crossings misses of run ad are gone
and what the rest of the sign-off reads on a correct netlist.

The session that made run ae ended with its machine before it landed, and
its build folder did not survive: the figures below are the ones its
commands printed, copied before the end; none of its databases or reports
remain. ``runs/rpe_top_final.png`` was run ae's finished top in commit
07c91f0 (``make image BLOCK=rpe_top WORK=build/rpe_top IMAGE_STAGE=6_final
IMAGE_WIDTH=3600 IMAGE_FILE=runs/rpe_top_final.png``, placement view);
run af's has since replaced it (``runs/rpe_top_route_9.rst``).

2. Tree stage and global route
==============================

The fixed tree stage of ``runs/rpe_top_route_7.rst`` (section 5) was taken
as run ae's: same placement (``3_place.odb`` as in run ad), the committed
tree stage and global route, their stamps adopted (``make
top-global-route ADOPT=1``).
The record of that trial gives its setup as -85.72 ps at the stage's end.
The two slack lines read from the log in run ae, -297.16 and -167.86 ps,
are the trunk balance's own reports between its rounds, before the stage's
timing repair (``clock_trunk.tcl``, ``trunk_balance``), as the rebuild of
``runs/rpe_top_route_9.rst`` shows in its own log; the tree stage's figure
in ``runs/runs.rst`` stays the fix trial's row.

==================  ===================================================
Stage               Run ae
==================  ===================================================
tree stage          ``FLW-0331``: input sources of 64,652 cells kept;
                    978 hold buffers in the stage's log; setup
                    -85.72 ps and hold -3.66 ps
                    at the stage's end (the fix trial's figures)
global route        1,516 overflows: M6 845, M7 514, M5 66, M3 48, M4 39,
                    M2 4 (trial F, run ad: 1,470)
==================  ===================================================

Before routing, two sign-off checks ran on the tree stage's database with
a scratch configuration outside the repository that named ``4_cts.odb`` as
the layout: ``signoff run --only rtl`` passed, 7 of 7 items in 750 s (two
of 90,811 compare points were settled on random cycles), and ``--only
equiv`` passed. The rewiring fault of run ad is gone from the tree stage.

3. Detailed route
=================

``make top-route TOP_NUM_CORES=12``, from 04:41 UTC:

=================  ===========  ===========  ==========
Round              Run ad       Run ae       Run ae time
=================  ===========  ===========  ==========
pin access         --           --           9.7 min
0                  44,592       44,815       67m58s
1                  5,416        --           killed
=================  ===========  ===========  ==========

Round 0 left 44,815 violations, at a peak of 25.0 GB::

    Short           M2 3,293   M3 1,866   M4 1,172   M5 1,338   M6 2,571   M7 715
    eolKeepOut      M2 7,242
    Recheck         M2 4,562   M3 3,940
    CutSpcTbl       V3 553     V4 878     V5 1,006   V6 452

with 1,943,410 um of wire and 1,219,312 vias. Round 1 was killed by the
kernel's out-of-memory handler at 06:27 UTC, with the router at 26.0 GB,
when a second OpenROAD session (the ECO trial B of section 4) grew beside
it on the 48 GB machine. No second large OpenROAD session may run beside
the top's detailed route. The round-0 snapshot was taken as the route
(``make top-route-resume DETAILED_ROUTE_END_ITERATION=0``) and ``make
top-finish`` took it to GDS at 06:35 UTC. So run ae's route is one round,
not the router's whole schedule, and its layout keeps the round's
violations.

4. Why the ECO's detailed route fails
=====================================

Run ad's ECO (``runs/rpe_top_route_7.rst``, section 3.3) counted 552,323
violations a tenth into its first round. Two trials separated its causes,
each in a scratch session outside the repository:

- Trial A, on run ad's routed database: fill cells removed, the
  incremental global route started and ended with congestion allowed, no
  edit, the detailed route at 3 threads. 0 nets without wires, and 337
  violations a tenth into the round, as in run ad's own control. The
  incremental global route is not the cause; the edits are.
- Run ad's ECO markers a tenth into its round lay at x = 9 to 24 um, the
  west strip and the spine's west mouth, where the hold buffers gather.
  The likely cause, not proven, is that the ECO's new nets are routed
  through a region already full, with the wires around them held fixed.
- Trial B, the ECO without hold repair (776 cells changed, 1,245 nets to
  route), was killed before its route, with the route of section 3.

``signoff help closing`` (ECOs) notes that an ECO's detailed route on a
routed block can stop with ``DRT-1231`` on nets it did not touch, and that
destroying those nets' wires too, or every wire while keeping the guides,
let it finish. That is the next trial; the ECO stays out of the chain.

5. Targets and flat timing
==========================

``make check-targets BLOCK=rpe_top`` on run ae's finished top, with its
final SPEF: TARGETS FAIL, 5 items.

==================  ===============================  ===============================
Target              Run ae                           Run ad
==================  ===============================  ===============================
clock skew          407.7 ps at 29,549 flip-flops    415.5 ps
                    (limit 94.1 ps)
insertion           704.3 to 1,112.0 ps              712.2 to 1,127.7 ps
                    (limit 470.5 ps)
slice clock pins    31.5 ps spread (704.3 to 735.9)  31.1 ps
channels            spine 39.94 um, gaps 17.99 um    the same
                    (limit 12 um)
SLVT, pins,         pass (SLVT 0%)                   pass
regions
==================  ===============================  ===============================

``make -j2 -k flat-sta`` on run ae with the slice of that session's
build:

===========================  ====================  ====================
Figure                       Slow                  Fast
===========================  ====================  ====================
setup, func, func_off,       -326.1 ps             +67.1 ps
mbist
setup, shift                 +302.2 ps             +513.4 ps
hold, every mode             +9.0 ps               -12.5 ps
flat insertion               992.6 to 1,137.0 ps,  537.1 to 705.5 ps,
                             skew 144.4 ps         skew 168.4 ps
===========================  ====================  ====================

The worst slow path runs from ``u_reset_sync/q`` to
``output_rst_n$_DFF_P_/D`` through the wire repeaters ``wire4825``,
``wire4821`` and ``wire4820`` (BUFx24) and ``load_slew4819``, 206, 152,
294 and 150 ps, with the launching clock at 1,050.3 ps and the capturing
one at 928.5 ps: the reset synchronizer stands at the south edge and the
output stage's reset copy at the east end of the spine. At the fast
corner the slices' flip-flops are clocked 43 to 97 ps after the top's
mean.

6. Sign-off
===========

``signoff run signoff/rpe_top.toml -j 15 --out build/signoff/rpe_top``
started at 06:36 UTC. At 07:35 its DRC had 215 of 578 windows done (about
8.6 a minute); the session then ended with the machine, and the run gave
no verdict. Its results by then:

=============  ======  ==============================================================
Check          Result  Figure or first failing item
=============  ======  ==============================================================
lock           pass
design         pass    14 items
structure      pass
placement      pass
bench          pass    16 runs
coverage       pass
mutants        pass
power          pass
grid           pass
macros         pass
parasitics     pass
corners        pass    17 of 17
rebuilt,       N/A
frozen,
antenna
equiv          pass    the check failed only because its pending row still stood
                       ("nothing fails under the pending row"): run ad's fault is gone
gatesim        pass    as equiv
rtl            pass    as equiv
crossings      pass    as equiv: the scan_in entries of runs/rpe_top_route_7.rst,
                       section 4, hold
size           fail    64,504 cells against 48,000 (size/rpe_top/cells)
electrical     fail    0 of 25 items: 4,255 pins over the slew limit in func at SS,
                       the worst ``u_cfg/_2497_/B`` at 2.821 ns on the unbuffered
                       ``scan_mode`` net; 4 pins over their load limit, the worst
                       64.24 fF at a narrow's data QN; 1,378 slew misses at TT
slack          fail    54 of 72 items: setup -326.1 ps at SS (the reset path of
                       section 5; 397 endpoints, TNS -17.59 ns in func; 221
                       endpoints, -13.01 ns in func_off), -90.7 ps at TT (8
                       endpoints); hold -11.8 ps at SS (``scan_in[26]`` to the
                       egress packer's SI), -3.3 ps at TT, -28.6 ps at FF
                       (``scan_in[17]`` to ``u_slice5/scan_in[2]``, 101 endpoints,
                       TNS -0.47 ns)
ir             fail    1 of 3: VDD 2.2434% against 2.0%, 15.7 mV at
                       ``clkbuf_leaf_31_clk_tap_WN_R_clk`` (26.568, 220.32 um), the
                       spine's west mouth; VSS 2.24% at ``u_ingress/_3399_``
lvs            fail    5 of 7: 3,096 n-wells without a tap, the first at
                       x = 383.736 um, y = 316 to 325 um (run x had the same
                       count); 2,598 shorts, the route's violations
drc,           --      had not reported
routing,
clocks, sdc,
exceptions,
constrained,
levels,
goals,
faults,
record
=============  ======  ==============================================================

The slack figures rest on the typical-only SRAM view and are estimates.

7. What it settled
==================

- The fixed scan order and the tree stage's source check hold: the tree
  stage's database passes rtl and equiv alone, and the finished top passes
  equiv, gatesim, rtl and crossings in the sign-off. Their pending rows
  are removed.
- Setup at SS is still over 300 ps short, now on the reset copy of the
  output stage; the slew of ``scan_mode`` is still unrepaired in the flow
  (the resizer leaves nets under case analysis alone), and hold at FF
  misses on the ``scan_in`` inputs.
- One route round leaves tens of thousands of violations; two rounds left
  5,416 in run ad. The route needs its rounds and the machine to itself.

8. Not run
==========

The sign-off did not end, so drc, routing, clocks, sdc, exceptions,
constrained, levels, goals, faults and record have no result on run ae.
The scan shift simulation was not run on run ae. The ECO trial B was not
routed. ``make signoff`` from a clean checkout was not run.
