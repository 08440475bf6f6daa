<!-- ======================================================================== -->
<!-- README.md                                                                 -->
<!-- Emden-RPE block overview, status and commands                            -->
<!-- ======================================================================== -->

# Emden-RPE

Emden-RPE is the erasure-coding receive placement engine of a storage-target
DPU. It takes NVMe/TCP H2CData PDUs on a 512-bit AXI4-Stream, checks each
PDU's CRC32C data digest, and accumulates Reed-Solomon P and Q parity
(GF(2^8), polynomial 0x11D) for up to four open stripes of up to ten 4 KiB
strips in each of six slices. Completed parity strips leave on a second
512-bit AXI4-Stream. The block is built in ASAP7 at 1.0625 GHz (941 ps) as
six hardened `rpe_slice` partitions, each with ten 256x128 SRAMs, under the
top `rpe_top`.

![Routed rpe_slice](runs/rpe_slice_final.png)

The specification is in `doc/`: `specification.rst` (the plan, with its
floorplan, clocking, power and test, and the derived budgets),
`interface.rst` (ports, packets, registers and sequences), `units.rst` (unit
boundaries), `integration.rst`, `design_review.rst` and `test.rst` (the
project's own checks).

## Status

The slice has had four full passes to GDS and a whole `signoff run`. The
fourth (run w, runs/rpe_slice_final_3.rst), built again from the checkout
on a new machine with a two-level scan-enable tree and a slew hook ahead of
the final report, ends `SIGNOFF PASS`: setup +22.8 ps and hold +5.7 ps in
every mode and corner, IR 0.395% against 0.4% (estimate), and equivalence,
the RTL comparison, electrical, DRC, LVS and routing all pass. Outside the
sign-off command, its clock skew in the project's target check is 112.6 ps
against 94.1 ps and its utilization 60% against 50%; both stand in
`signoff/pending`.

The top is placed at full size with its scan chains on channels wider than
the plan's 12 um (a 40 um spine and 18 um gaps, die 760 x 373.7 um), since
no placement at 12 um was legal (runs/rpe_top_place_3.rst), and the
ingress bus, the egress chain and the middle packers, which cross the
middle column beside the spine, overflowed the global route on a 30 um
spine once M2 to M5 were derated as detailed routing needs (13,142
overflows; 1,345 at 40 um, at the west strip and the mouth of gap 0;
runs/rpe_top_route_5.rst). At a placement density of 0.40 the spines and
the west strip spread out (run ac, runs/rpe_top_route_6.rst), and its
detailed route, one call with a snapshot after each round, fell from
50,065 violations after round 0 to 8,296 after round 1 (run x: 21,131)
and 2,107 after round 7, when it was stopped; most of the rest stand at
the west mouth of the spine, where the ingress registers, the
configuration unit, the relays of column 0 and 2,710 hold buffers on the
ingress inputs crowd together. Placed, on ideal clocks at the slow corner, the
top reads -32.2 ps on the 40 um spine (trial C) and -10.6 ps on the 30 um
spine (run aa). Its clock tree is the plan's: a trunk built
by `flow/rpe_top/clock_trunk.tcl` climbs the west gap from the clock pin
and runs along the spine, pad buffers balance its taps and the six slices'
clock pins, and the scan chains are stitched again along the built tree,
which cut the hold buffers on run z's placement from 20,694 to 7,947
(runs/rpe_top_hold_1.rst).

Run af (runs/rpe_top_route_9.rst) built both levels again from a clean
checkout on a new machine, with four fixes from run ae's sign-off in the
top's flow: the slices' LVT tap cell at the top, so that sign-off's well
check sees the slices' taps; the reset synchronizer in the middle spine;
a design repair of the nets that the flow's case analysis holds
(`scan_mode`); and 40 ps of flow hold margin on `scan_in`. The slice came
out as run w and signs off again (`SIGNOFF PASS`). The top's tree stage
read -83.1 ps, its global route 1,261 overflows, and its detailed route
fell to 293 violations after round 16, still falling, when it was stopped
for the sign-off; they are shorts at the slices' east and west edges beside
the column gaps, away from the pins and outside the bands, where the gaps'
vertical room beside the narrows runs out (runs/rpe_top_route_10.rst,
section 5: with one VSS M7 strap left in each gap, a trial's global route
fell from 1,261 to 748 overflows at the same early drop). Its whole sign-off ends `SIGNOFF OPEN`, the first
of a top whose every failure stands in `signoff/pending`: setup -142.2 ps
at SS (run ae: -326.1 ps), hold -30.2 ps at FF, IR 2.28% on VDD, 4,241
slew misses on routed nets, what the stopped route left (routing's
shorts, one short in lvs, 29 M6 bends in drc), two TAP clock pins' slew at
TT and the cell count; equivalence, the RTL comparison, gate simulation,
crossings and the n-wells pass. The top is not signed off. The timing ECO on the
routed top (`make top-eco`, runs/rpe_top_route_7.rst) repairs setup on
estimates, but its detailed route does not work yet, so it is not part of
the chain. Earlier tops: run x (runs/rpe_top_route_4.rst), the first whole
sign-off; runs ad and ae (runs/rpe_top_route_7.rst,
runs/rpe_top_route_8.rst), whose scan-order fault and its fix were shown
by the RTL comparison and equivalence.

RTL freeze was declared in commit 745ce4e: the RTL in `rtl/` as of that
commit, with the top's die of 760 x 373.7 um and core of
(0.216, 0.27) to (759.78, 373.43) um, and the slice's die of 225.18 x
160.38 um and core of (1.08, 1.08) to (224.10, 159.30) um. Later RTL
changes need a reason from a report, a review or a failing test. The last change before it, the clock-gate enable
of the egress skid register, came from the placed timing of run y
(runs/rpe_top_route_5.rst). `make -j4 signoff` has run as one
command on a clean clone of commit f91199c with an empty build folder
(run ag, runs/rpe_top_route_10.rst): it rebuilt both levels to GDS, ran
`signoff run` on both and the project's checks in 4 h 34 min, and every figure came
out as in run af: the slice `SIGNOFF PASS`, the top `SIGNOFF OPEN` with
the same open items, and the target itself fails on its four steps with
listed misses (flat timing, four-state, and the target check at both
levels).

Runs ah and ai (runs/rpe_top_route_11.rst) followed that diagnosis. The
top's grid now keeps one VSS strap on M7 in each column gap (run ah on
commit 1a25bb5): global routing fell from 1,261 to 748 overflows and the
detailed route from 293 to 118 violations after `make signoff`'s 16
rounds, still at the slices' edges beside the gaps, now about 25 nets.
The top's finish stage now swaps cells between threshold-voltage flavours
on the routed wires, which moves no wire: slew drivers and the cells of
setup-failing paths to LVT, then hold-failing paths' cells to RVT where
setup leaves 40 ps (run ai on commit ed77733, the finish and every
sign-off step on run ah's route). Its sign-off ends `SIGNOFF OPEN` with
the same nine open items: setup -85.4 ps at SS (was -142.2 ps), hold
-28.2 ps at FF, 2,177 slew misses at SS (was 4,241), IR 2.237% on VDD and
2.199% on VSS, one lvs short and 10 M6 bends in drc where the route
stopped. What is left of setup and hold is clock skew: the port budget of
`egr_tready` counts from the register of mean arrival, clocked 123 ps
after the output stage's, and the worst hold joins two taps 139 ps apart,
on a tree about 1 ns long from its pin at SS. The project's clock target
check had counted the slices' six clock pins as flip-flops of the top;
without them the top's skew reads 130.0 ps (405.2 ps before; run af
119.1 ps). A balanced tree along the spine (trial t1) took the balance
pads from 324 to 131 but read worse at global route and was not adopted.
`make signoff` now runs the top's sign-off after the slice's, whose
report it reads: run ai's first top sign-off began while the slice's was
running and failed its levels check for it, and passed once run again
alone; `make -j4 signoff` on commit 84651e1 (run aj, 82 min on run ai's
build folder) then ran every check again in that order, and its summary
fails only on the listed misses (flat timing, four-state, the target
checks).

Run ak (runs/rpe_top_route_12.rst) is `make -j4 signoff` on commit
7814f8f from an empty build folder on a new machine. The top's tree now
lays repeater chains to the test clock's far registers, the cause of the
TAP synchronizers' 171.5 ps clock slew (a buffer that drove them over
about 200 um), and the global route keeps 15% of M3 and none of M5 (25%
and 10% before), since run ah's overflows and final route markers stood
where the route had stepped out of the gaps' upright room into the slices'
edges. Every slice figure repeated runs af and ag to the digit (`SIGNOFF
PASS`); the top's global route fell from 748 to 172 overflows, with the
worst tck clock-pin slew at 44.9 ps, and setup and hold 24 ps and 10 ps
worse than run ah's (-124.7 ps, -27.1 ps), estimates on its parasitics.
This machine ran at about half the speed of the earlier one, and
the session's stop ended run ak in the top's detailed route after round 1
(5,424 violations, against run ah's 4,788), before the top's finish and
sign-off, so the top's open items keep run ai's figures.

The table gives each target against the measured result and the run that gave
it. Slack figures rest on the typical-only SRAM view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `pdu_cycles`, slice, k = 10 | 272 at most | 266 | slice bench `test=workload` |
| `pdu_cycles`, slice, k = 2 | 272 at most | 266 | slice bench `test=rate_k2` |
| `pdu_cycles`, k = 1 (drain-bound) | 512 | 512 | slice bench `test=rate_k1` |
| `pdu_cycles`, top, east slice, k = 2 | 272 at most | 259 | top bench `test=workload` |
| `line_bytes_per_cycle`, top | 47.1 at least | 63.57 | top bench `test=workload` |
| digest verdict latency | 6 cycles | 6 | slice bench `test=workload` |
| parity read issue to write-back | 6 cycles | 3 | `rtl/rpe_parity.sv` |
| coverage, slice | 90% lines and branches | 100%, 99.7% | `signoff run --only coverage`, 2026-12-25 |
| coverage, top | 90% lines and branches | 99.8%, 99.6% | `signoff run --only coverage`, 2026-12-25 |
| slice setup and hold, every mode and corner | 0 ps or better | +22.8 ps setup (func, SS), +5.7 ps hold (FF), in run w and again in run af's rebuild | `runs/rpe_slice_final_3.rst`, `runs/rpe_top_route_9.rst` (sign-off) |
| slice DRC, LVS, routing, electrical | clean | pass (runs w and af) | `runs/rpe_slice_final_3.rst`, `runs/rpe_top_route_9.rst` (sign-off) |
| slice IR drop | 0.4% | 0.395% (estimate, typical SRAM power) | `runs/rpe_slice_final_3.rst`, run w (sign-off) |
| top early IR, grid alone | 2.0% | 1.58% VDD, 1.74% VDD_EC, 1.93% VSS on the 40 um spine (estimate); 1.79%, 1.72%, 1.88% on the 30 um spine; 3.02%, 5.18%, 2.44% on the grid of runs v to x | `make ir-early`, `runs/rpe_top_route_5.rst`, `runs/rpe_top_ir_1.rst` |
| top IR drop, sign-off | 2.0% | 2.237% VDD, 2.199% VSS on run ai (`runs/rpe_top_route_11.rst`); 2.28% VDD, 2.20% VSS on run af (`runs/rpe_top_route_9.rst`); 2.24% VDD, 2.24% VSS on run ae (`runs/rpe_top_route_8.rst`); 2.27% VDD, 1.97% VSS on run ac's round-4 snapshot, the first routed top on the present grid (`--only` run; VDD_EC carried no slice current there); 2.18%, 3.46%, 2.75% on run x, grid before `runs/rpe_top_ir_1.rst` (open, estimate) | `runs/rpe_top_route_6.rst`, `runs/rpe_top_route_4.rst` |
| slice gate simulation | every run | 22 of 22 | `runs/rpe_slice_final_3.rst`, run w (sign-off) |
| four-state acceptance and control runs | pass | rtl acceptance and control, gates control and the bad case pass; the gates acceptance run fails on unknowns that the synthesized slice's fill-address incrementer keeps after power-up, a simulation pessimism by a two-valued evaluation of its cone (open, `signoff/pending` fourstate/gates) | `make fourstate`, `runs/rpe_top_route_9.rst` |
| scan shift through every chain | pass | pass: slice 3 chains over 7,566 flip-flops, top 32 chains over 74,865, on the finished levels of run af | `make scan-shift-levels`, doc/test.rst, `runs/rpe_top_route_9.rst` |
| top placed WNS, SS, OCV | -47 ps or better | -32.2 ps (TNS -37.5 ps) on the 40 um spine (trial C) and -10.6 ps (TNS -81.5 ps) on the 30 um spine (run aa), on ideal clocks with the M5 wire estimate; -57.7 ps in run z, on the scan_in[21] wire that only shift uses, whose setup the flow SDC now leaves out | `runs/rpe_top_route_5.rst`, trial C and run aa (placement) |
| top clock tree | balanced trunk from the south pin | 6 slice pins within 35.0 ps, the top's flip-flops clocked 996.5 to 1,126.5 ps after the pin, skew 130.0 ps, on the finished top of run ai (open against 470.5 ps and 94.1 ps); run af 37.7 ps, 994.8 to 1,113.9 ps and 119.1 ps, read again without the slices' pins (its 405.2 ps counted them, `runs/rpe_top_route_11.rst`, section 4) | `make check-targets`, `runs/rpe_top_route_11.rst`, `runs/rpe_top_route_9.rst` |
| top global route | no overflow | 172 overflows in run ak, with 15% of M3 and none of M5 held back (`runs/rpe_top_route_12.rst`); 150 in trial V2 and 103 in trial V1 on run ah's tree; 748 overflows in run ah, with one VSS M7 strap in each gap (`runs/rpe_top_route_11.rst`); 699 with trial t1's clock tree; 1,261 in runs af and ag (M6 567, M7 517); 748 in a trial on run af's tree with one VSS M7 strap left in each gap (ag-s1, `runs/rpe_top_route_10.rst`); 1,470 overflows with the configuration unit in spine 0 (trial F, run ad), 84 upright at the west mouth; 2,150 at a density of 0.40 in run ac; 13,142 on the 30 um spine (run z) (open) | `runs/rpe_top_route_9.rst`, `runs/rpe_top_route_6.rst`, `runs/rpe_top_route_5.rst` |
| top detailed route | no violation | 49,369 violations after round 0 and 5,424 after round 1 of run ak, where the session's stop ended it (run ah: 42,670 and 4,788) (`runs/rpe_top_route_12.rst`); 118 violations after round 16 of run ah, still falling, 117 of them at the slices' east and west edges beside the gaps (`runs/rpe_top_route_11.rst`); 293 after round 16 of run af and again of run ag (`make signoff`'s 16 rounds), still falling, all of them at the slices' east and west edges beside the gaps, outside the bands (`runs/rpe_top_route_10.rst`); 44,815 violations after round 0 of run ae (round 1 killed for memory); 5,416 after round 1 of run ad (stopped there); 2,107 after round 7 of run ac (8,296 after round 1); 21,131 after two rounds on the 30 um spine (run x) (open) | `runs/rpe_top_route_9.rst`, `runs/rpe_top_route_8.rst`, `runs/rpe_top_route_7.rst`, `runs/rpe_top_route_6.rst` |
| top setup and hold, every mode and corner | 0 ps or better | setup -85.4 ps at SS (71 endpoints in func, TNS -2.75 ns), hold -28.2 ps at FF (142 endpoints) in run ai's sign-off, after the finish stage's swaps (`runs/rpe_top_route_11.rst`); setup -142.2 ps at SS (169 endpoints in func, TNS -5.60 ns), hold -30.2 ps at FF (122 endpoints) in run af's sign-off (`runs/rpe_top_route_9.rst`); setup -326.1 ps at SS (397 endpoints in func), hold -28.6 ps at FF on run ae, from its unfinished sign-off's slack check (`runs/rpe_top_route_8.rst`); setup -316.8 ps at SS (382 endpoints in func), hold -30.2 ps at FF on run ad, from its unfinished sign-off's timing reports; -542.4 ps and -27.3 ps on run ac's round-4 snapshot; -776.6 ps and -124.9 ps in run x's whole sign-off (open) | `runs/rpe_top_route_7.rst`, `runs/rpe_top_route_6.rst`, `runs/rpe_top_route_4.rst` |
| flat timing across the hierarchy | 0 ps or better | setup -117.7 ps at the slow corner, hold -28.2 ps at the fast, run ai (`runs/rpe_top_route_11.rst`); -142.2 ps and -29.8 ps in run af; -326.1 ps and -12.5 ps in run ae; -1,342.9 ps and -124.9 ps in run x (open) | `make flat-sta`, `runs/rpe_top_route_9.rst`, `runs/rpe_top_route_8.rst` |
| slice utilization | 50% | 60.3% (open) | `runs/rpe_slice_final_3.rst`, run w (sign-off) |
| SLVT share | 25% at most | 6.0% (slice, final); 0% (top, runs af and ai) | `make check-targets`, runs w, af and ai |
| slice cells at synthesis | 52,000 planned | 44,922 | `runs/rpe_slice_final_3.rst` |
| top cells at synthesis | 32,000 planned | 72,178 at the first synthesis, 66,945 at runs u and w, 67,154 in run af (open) | `runs/rpe_top_place_1.rst`, `runs/rpe_top_route_3.rst` |
| scan chains | 3 per slice, 14 top | 2,522 each (slice, final); 2,102 to 2,103 (top, run w) | floorplan check, `runs/rpe_top_route_3.rst` |
| channels | 12 um at most | spine 39.94 um, gaps 17.99 um (open) | `runs/rpe_top_place_3.rst`, `runs/rpe_top_route_5.rst` |
| mutants, slice | 85% and 70% | 30 of 30, 19 of 20 | `signoff run --only mutants` |
| mutants, top | 85% and 70% | 28 of 30, 20 of 20 | `signoff run --only mutants` |

Closed: the specification and review table, the full RTL with both benches,
coverage and mutants in CI, constraints for every mode, the slice through
GDS with `SIGNOFF PASS`, the top's placement within the placed slack
target, its scan swap, stitch and order along the tree, its clock tree, a
routed top built from the present RTL and flow with its GDS and a whole
sign-off run that ends `SIGNOFF OPEN` (run af), the n-wells' taps, the
top's grid within its drop share on the grid alone, the project's own
checks (scan shift, targets, flat timing, early IR, UPF, and the four-state
runs but the gates acceptance run), `make -j4 signoff` as one command from
an empty build folder (run ag), threshold-voltage swaps on the routed top
(run ai), and the RTL freeze.
Open: the slice's utilization and clock skew in the project's target
check, and at the top the channel width, cell count, insertion delay and
skew, setup, hold and slew, IR drop, a complete detailed route (the
shorts at the slices' east and west edges beside the gaps), the ECO's
detailed route, and the four-state gates acceptance run. Each open item
stands in `signoff/pending` with its figure.

`runs/signoff.csv` holds the slice's main figures as written by
`signoff run --record` on the slice of `runs/rpe_slice_final_3.rst` (run w).

The mutant check leaves survivors that no test allowed by the specification
can show; the arguments are in `runs/mutants_1.rst`.

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, Verilator 5 and Icarus Verilog.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

The test command, which `.ci/run` calls, is:

    make -j2 ci NUM_CORES=4

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
slice bench built at 8 lanes, whose drain-bound rate at k = 1 must read 512
cycles (`make -C tests/unit lanes8`), the slice flow through global placement (which fails on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected
supply), `signoff run --early` on both levels, and the floorplan check, which
must also reject the bad case in `tests/cases/`.

Other targets:

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan and placement of `rpe_slice` in `build/rpe_slice` |
| `make top-place` | the same for `rpe_top` in `build/rpe_top`, after `make views` of the slice |
| `make views` | the slice's LEF abstract and Liberty views, one corner a session |
| `make image`, `make top-image` | the layout picture of a placed level |
| `make check-floorplan` | the floorplan and scan check of the placed levels |
| `make finish`, `make top-finish` | a level through routing to GDS; the top's finish swaps cells between threshold-voltage flavours for slew, setup and hold before its final report (`flow/rpe_top/final.tcl`) |
| `make top-route-resume` | the top's detailed route, on from the router's newest snapshot after a stop (`DETAILED_ROUTE_END_ITERATION=0` takes the snapshot as it is) |
| `make top-eco` | the timing ECO on the routed top: extraction, repair against the functional mode, legalization of the changed cells and a detailed route of their nets (`TOP_ECO_END_ITER` rounds), written as `5_4_eco.odb`; not yet part of the chain, since its detailed route did not work on run ad (`runs/rpe_top_route_7.rst`); `make eco` runs it on a level's own settings |
| `make ... DRY=1` | which stages of a target would run again, with nothing changed |
| `make -j4 signoff` | both levels rebuilt to GDS, `signoff run` on both, and the project's own checks, each step a target, so that the slice's sign-off and the checks that need only the top's synthesis or floorplan run beside the top's route, which ends after `SIGNOFF_ROUTE_ROUNDS` (24) rounds, and the top's sign-off waits for the slice's; a summary in `build/signoff/summary.txt` (4 h 34 min from an empty build folder in run ag, `runs/rpe_top_route_10.rst`; on the machine of run ak, which ran at about half that speed, the slice alone took 127 min and the run did not end within a session, `runs/rpe_top_route_12.rst`) (on a build folder that matches the checkout, the rebuild steps only check their stamps: empty `build/` to rebuild) |
| `make scan-shift BLOCK=...` | scan shift simulation through every chain |
| `make fourstate` | the four-state acceptance and control simulations (Icarus) |
| `make check-targets BLOCK=...`, `make flat-sta` | targets that sign-off does not measure, and flat timing across the hierarchy |
| `make ir-early BLOCK=...`, `make upf-check` | early IR on the grid alone, and the UPF against the netlist |
| `make -C tests/unit all` | the designers' unit tests |
| `tests/sram/run.sh` | the SRAM model test (overwrite, unknown read) |
