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

The RTL was frozen at commit 745ce4e. It has changed since only where a
test failed, and each change has a check that fails without it:

- An abort in the cycle that completes its stripe wins, and the stripe is
  freed without a drain (slice bench `test=abort`).
- Every update in flight carries a sticky cancelled bit in place of a 4-bit
  slot generation, so that an abort cancels it after any number of later
  aborts, opens and drain ends (SPEC 2.4, slice bench `test=abort`).
- The parity banks serve write-backs, then drain reads, then update reads.
  An update is held where its write-back would meet the drain, and a first
  write takes no bank read. With 8 lanes an update that has waited a
  cycle no longer waits for its write-back to miss the drain, which gives
  up that cycle. The slice built with 8 lanes reads 512 cycles per 4 KiB
  PDU at k = 1, 2 and 10, every cycle counted over PDUs 16 to 47 at k = 2
  and 10 (`make -C tests/unit lanes8`, in CI).
- The clamp is applied only when no beat for a slice is between the
  ingress register and the slices. A beat for a clamped slice is dropped
  whole at the ingress register, and the four release credits per slice
  follow the release's configuration credit (IF 3.1, 7.2 and 7.3, top
  bench `test=power`).
- A slice's MBIST starts only at a PDU boundary. Its narrow in the top
  sends no new PDU while the slice's MBIST_CTRL bit is set, and raises
  `mbist_start` once no PDU is open and the slice is idle, so a PDU that
  meets the start of MBIST is answered before it, or after the clear with a
  fail; before, the slice's reset cut it and read its tail as a PDU (IF
  11.2, top bench `test=mbist`). The slice's RTL did not change.

Sign-off's shift mode holds `scan_mode` and leaves `scan_en` free, so that
the registers behind the clock gates are timed in shift (SPEC 4.3). Both
levels take the power for IR drop from a workload at full rate with the
drain running at k = 2, over its steady part: the slice bench's
`test=rate_k2` and the line-rate phase of the top bench's `test=workload`
(`[power]` in `signoff/rpe_slice.toml` and `signoff/rpe_top.toml`).

The slice was laid out from this RTL in run an (runs/rpe_top_route_15.rst,
picture above), and again, with the same result, in run ap
(runs/rpe_top_route_17.rst). Its whole `signoff run` ends `SIGNOFF PASS`
(29 checks in run ap, every figure equal to `runs/signoff.csv`): setup
+26.9 ps and hold +0.08 ps in every mode and corner, shift included, IR
0.39% on VDD against 0.4% at 88.4 mW on the k = 2 workload (estimate), and
equivalence, the RTL comparison, gate simulation, electrical, DRC, LVS and
routing all pass. Its hold margin at FF is thin: flat timing of both levels
has read hold inside a block some picoseconds worse than the block alone.
Outside the sign-off command, its utilization in the project's target
check is 59.7% against 45% to 55%, which stands in `signoff/pending`; its
clock skew of 80.0 ps passes.

The top is not signed off. Its last layout is run ar's
(runs/rpe_top_route_19.rst, picture `runs/rpe_top_final.png`), of the
present RTL. The top's global-route stage now ends with a guide mend
(`flow/scripts/guide_mend.py`): the global route, which may end with
overflow, stepped out of the column gaps into the slices' edges where the
gaps ran out of upright room, and the detailed route left those nets
shorted against the slices (run aq, runs/rpe_top_route_18.rst: 21
violations and an LVS short that joined VDD_EC, VSS and `net5542`). The
mend takes every guide cell of a top net off the slices' blocked layers
and joins the guides again around them; on run ar's global route it
mended 229 nets. The detailed route then read no violation after its
tenth round, and sign-off's `lvs` passes. Its whole `signoff run` ended
SIGNOFF FAIL: open under `signoff/pending` were size, slack, clocks,
electrical, ir and record, and `lvs` and `routing` failed only on the
pending rows of the shorts and of the route's violations, under which
nothing failed any more. Those rows are removed, and `--only lvs` and
`--only routing` without them pass. DRC passes (3 of 3, on 578 of the
die's 2,888 windows that the check draws), as do 21 other checks, among
them crossings, equivalence, the RTL comparison, gate simulation and
power. Setup misses by 73.4 ps at SS on the input port `egr_tready` to
the egress output's select registers, hold by 41.6 ps at
FF on `egr_tready` too, 49 pins miss the slew limit, one TAP synchronizer's
clock pin reads a clock slew of 99.3 ps against 60 ps at TT, and IR drop
reads 2.435% on VDD and 2.259% on VSS against 2.0% (estimates). The port
skew, open in run an's top, passes. The cell count (64,794 against 48,000)
and the record are open as well. The whole sign-off before it was run
an's, of commit e831d8e (runs/rpe_top_route_15.rst).

The top's floorplan has channels wider than the plan's 12 um (a 40 um
spine and 18 um gaps, die 760 x 373.7 um), since no placement at 12 um was
legal (runs/rpe_top_place_3.rst) and the buses that cross every column
beside the spine overflowed global routing on narrower spines
(runs/rpe_top_route_5.rst). Its clock tree is the plan's: a trunk built by
`flow/rpe_top/clock_trunk.tcl` climbs the west gap from the clock pin and
runs along the spine, pad buffers balance its taps and the six slices'
clock pins, repeater chains reach the test clock's far registers, and the
scan chains are stitched again along the built tree. The top's finish
stage, like the slice's, swaps cells between threshold-voltage flavours on
the routed wires for slew, setup and hold, which moves no wire. The top's
timing ECO (`make top-eco`) is outside the chain: it extracts the routed
top in a session of its own, since an extraction in the router's session
broke every earlier ECO route, moves two register clock pins of run an's
layout (`flow/rpe_top/eco_edits.tcl`), repairs slew, load, setup and hold
and routes again the nets that changed. It runs at commit e831d8e's layout
(run an) with the scripts of commit 2b0f016, and there its detailed route
stopped in its third round with DRT-1231, a scan pin left without an
access point (runs/rpe_top_route_16.rst).

The RTL freeze of commit 745ce4e covers the top's die of 760 x 373.7 um
and core of (0.216, 0.27) to (759.78, 373.43) um, and the slice's die of
225.18 x 160.38 um and core of (1.08, 1.08) to (224.10, 159.30) um.
`make -j4 signoff` rebuilds both levels from an empty build folder and
runs every check; it ran as one command in 4 h 34 min on an earlier,
faster machine (run ag, runs/rpe_top_route_10.rst), and takes longer than
a session on the present one, where the slice alone takes 133 minutes to
GDS.

The table gives each target against the measured result and the run that
gave it. Slack, power and IR figures rest on the typical-only SRAM view
and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `pdu_cycles`, slice, k = 10 | 272 at most | 266 | slice bench `test=workload` |
| `pdu_cycles`, slice, k = 2 | 272 at most | 266 | slice bench `test=rate_k2` |
| `pdu_cycles`, k = 1 (drain-bound) | 512 | 512 at 16 lanes, 512 at 8 lanes | slice bench `test=rate_k1`, `make -C tests/unit lanes8` |
| `pdu_cycles`, 8 lanes, k = 2 and 10 | 512 | 512.00 and 512.00 (PDUs 16 to 47) | `make -C tests/unit lanes8` (`test=rate_exact_k2`, `test=rate_exact_k10`) |
| `pdu_cycles`, top, east slice, k = 2 | 272 at most | 259 | top bench `test=workload` |
| `line_bytes_per_cycle`, top | 47.1 at least | 63.57 | top bench `test=workload` |
| digest verdict latency | 6 cycles | 6 | slice bench `test=workload` |
| parity read issue to write-back | 6 cycles | 3 | `rtl/rpe_parity.sv` |
| coverage, slice | 90% lines and branches | 100%, 100% | `signoff run --only coverage` on the present RTL |
| coverage, top | 90% lines and branches | 99.85%, 99.83% | `signoff run --only coverage` on the present RTL |
| mutants, slice | 85% and 70% | 96.7% (29 of 30), 95% (19 of 20) | `signoff run --only mutants` on the present RTL |
| mutants, top | 85% and 70% | 90% (27 of 30), 95% (19 of 20) | `signoff run --only mutants` on the present RTL |
| slice setup and hold, every mode and corner | 0 ps or better | +26.9 ps setup (SS), +0.08 ps hold (FF), shift included | run an, `runs/rpe_top_route_15.rst` (sign-off) |
| slice DRC, LVS, routing, electrical | clean | pass | run an (sign-off) |
| slice IR drop, k = 2 workload | 0.4% | 0.39% VDD, 0.26% VSS at 88.4 mW (estimate, typical SRAM power) | run an (sign-off) |
| slice gate simulation | every run | 22 of 22 | run an (sign-off) |
| slice utilization | 45% to 55% | 59.7% (open) | run an, `make check-targets` |
| slice clock skew | 94.1 ps | 80.0 ps, insertion 329.2 to 409.2 ps | run an, `make check-targets` |
| SLVT share | 25% at most | 8.4% (slice, run an); 0% (top, run am) | `make check-targets` |
| slice cells at synthesis | 52,000 planned | 44,692 | run an |
| top cells at synthesis | 32,000 planned | 67,227 (open) | run al |
| top early IR, grid alone | 2.0% | 1.58% VDD, 1.74% VDD_EC, 1.93% VSS (estimate) | `make ir-early`, run al |
| top placed WNS, SS, OCV | -47 ps or better | -32.2 ps (TNS -37.5 ps) on ideal clocks | `runs/rpe_top_route_5.rst`, trial C |
| top global route | no overflow | 323 overflows (open); the guide mend took 396 guide cells of 229 nets off the slices' blocked layers | run ar, `runs/rpe_top_route_19.rst` |
| top detailed route | no violation | none after 10 rounds | run ar, `runs/rpe_top_route_19.rst` |
| top LVS | clean | pass | run ar (sign-off) |
| top setup and hold, every mode and corner | 0 ps or better | setup -73.4 ps at SS (32 endpoints, TNS -0.93 ns), hold -41.6 ps at FF, -27.9 ps at TT, -0.14 ps at SS (open) | run ar (sign-off) |
| top IR drop, sign-off, k = 2 workload | 2.0% | 2.435% VDD, 2.259% VSS, VDD_EC passes (open; estimate, typical SRAM power) | run ar (sign-off) |
| top clock tree | balanced trunk from the south pin | slice pins within 67.9 ps, top flip-flops 978.8 to 1,105.7 ps after the pin, skew 126.9 ps (open against 470.5 ps and 94.1 ps) | run am, `make check-targets` |
| flat timing across the hierarchy | 0 ps or better | setup -210.4 ps at SS, hold -35.6 ps at FF (open) | run am, `make flat-sta` |
| four-state acceptance and control runs | pass | rtl acceptance and control, gates control and the bad case pass; the gates acceptance run fails on unknowns that the synthesized slice's fill-address incrementer keeps after power-up (open, `signoff/pending` fourstate/gates) | `make fourstate`, run al |
| scan shift through every chain | pass | slice 3 chains over 7,481 flip-flops, top 32 chains over 74,352, 5,181 cycles each | run am, `make scan-shift-levels` |
| scan chains | 3 per slice, 14 top | 3 of 2,493 to 2,494 (slice, CI placement of the present RTL) | `make ci-floorplan` |
| channels | 12 um at most | spine 39.94 um, gaps 17.99 um (open) | `runs/rpe_top_place_3.rst`, `runs/rpe_top_route_5.rst` |

Open, each in `signoff/pending` with its figure: the slice's utilization
in the project's target check, and at the top the channel width, the cell
count, the insertion delay and skew, setup, hold and slew, the clock slew,
IR drop and the four-state gates acceptance run. The top is not signed
off.

`runs/signoff.csv` holds the slice's main figures as written by `signoff
run --record` in run an.

The mutant check leaves survivors that no test allowed by the
specification can show; the arguments for the earlier ones are in
`runs/mutants_1.rst`. The present RTL leaves these survivors, which the
bars allow and no test catches:

- slice, `rtl/rpe_parity.sv`: `upd_cancelled` stuck at 0 in `upd_live`.
  Stage 1 still drops the update by its own bit, so only the arbiter's
  timing and `idle` change, by a cycle after a cancel.
- `rtl/rpe_mbist.sv`: `!request` stuck at 1 in the clear condition (the
  slice's check in run ap), and `port_ce` on the request's fall (the top's
  check on the present RTL).
- top, `rtl/rpe_parity.sv`: `write_meets_refused` inverted, and the first
  write's known map bit stuck at 0 in `upd_read`. Both change only when an
  update takes a bank, which costs rate, never data, and no run at 16
  lanes is bound by it.
- top, `rtl/rpe_clock_gate.sv`: a clock gate's test enable stuck at 1.

Outside the mutant check, three hand-made changes to the narrows' MBIST
start gate (`rtl/rpe_narrow.sv`) were run on the top bench's `test=mbist`
and `test=mbist_traffic` (runs/rpe_top_route_17.rst). Without the `idle`
term the bench fails. Two pass, and stand as weaknesses of the bench:

- without the seven-cycle hold after the request falls. It matters only
  when the slice turns idle in the last cycles of a request, so that MBIST
  starts for a cycle or two; no case of the bench places the request's fall
  there.
- without the four-cycle wait after the last sub-beat. A PDU has at least
  three sub-beats, and the slice's `idle` reaches the narrow three cycles
  after the first one is sent, so for legal input the wait is a margin and
  no test can show it.

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, OpenROAD-flow-scripts
with its ASAP7 platform in `$FLOW_HOME`, Verilator 5 and Icarus Verilog.
Only `SIGNOFF PASS` from `signoff run` counts as signed off.

## Commands

The test command, which `.ci/run` calls, is:

    make -j2 ci NUM_CORES=4

It runs `signoff run --only lock,design,bench,mutants,coverage` on both levels, the
slice bench built at 8 lanes, which must read 512 cycles per 4 KiB PDU at
k = 1, 2 and 10 (`make -C tests/unit lanes8`), the slice flow through global placement (which fails on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected
supply), `signoff run --early` on both levels, and the floorplan check, which
must also reject the bad case in `tests/cases/`, and the guide mend's case
(`make check-guide-mend-case`, `tests/cases/guide_mend`).

Other targets:

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan and placement of `rpe_slice` in `build/rpe_slice` |
| `make top-place` | the same for `rpe_top` in `build/rpe_top`, after `make views` of the slice |
| `make views` | the slice's LEF abstract and Liberty views, one corner a session |
| `make image`, `make top-image` | the layout picture of a placed level |
| `make check-floorplan` | the floorplan and scan check of the placed levels |
| `make finish`, `make top-finish` | a level through routing to GDS; the finish of each level swaps cells between threshold-voltage flavours for slew, setup and hold before its final report (`flow/rpe_slice/final.tcl`, `flow/rpe_top/final.tcl`) |
| `make top-guide-check` | the top's global route judged by the guide mend's check alone (`flow/scripts/guide_mend.py --check`): status 1 when a guide cell of a top net stands on a slice's blocked layers; `make top-global-route` ends with the mend itself |
| `make top-route-resume` | the top's detailed route, on from the router's newest snapshot after a stop (`DETAILED_ROUTE_END_ITERATION=0` takes the snapshot as it is) |
| `make top-eco` | outside the chain and CI: the timing ECO on the routed top, extraction in a session of its own (`flow/scripts/eco_extract.tcl`), then `flow/scripts/eco.tcl`: the clock-pin moves of `flow/rpe_top/eco_edits.tcl` (registers of run an's layout, commit e831d8e), slew, load, setup and hold repair against the functional mode, legalization of the changed cells and a detailed route of their nets and of the nets that the route stage's violation report names (`TOP_ECO_END_ITER` rounds), written as `5_4_eco.odb`; it stopped with DRT-1231 on run an (`runs/rpe_top_route_16.rst`); `make eco` runs it on a level's own settings |
| `make ... DRY=1` | which stages of a target would run again, with nothing changed |
| `make -j4 signoff` | both levels rebuilt to GDS, `signoff run` on both, and the project's own checks, each step a target, so that the slice's sign-off and the checks that need only the top's synthesis or floorplan run beside the top's route, which ends after `SIGNOFF_ROUTE_ROUNDS` (24) rounds, and the top's sign-off waits for the slice's; a summary in `build/signoff/summary.txt` (on a build folder that matches the checkout, the rebuild steps only check their stamps: empty `build/` to rebuild) |
| `make scan-shift BLOCK=...` | scan shift simulation through every chain |
| `make fourstate` | the four-state acceptance and control simulations (Icarus) |
| `make check-targets BLOCK=...`, `make flat-sta` | targets that sign-off does not measure, and flat timing across the hierarchy |
| `make ir-early BLOCK=...`, `make upf-check` | early IR on the grid alone, and the UPF against the netlist |
| `make -C tests/unit all` | the designers' unit tests |
| `make -C tests/unit/top bench-cases` | the top bench on two faults of `rtl/rpe_cfg.sv` (`tests/cases/cfg_*.patch`), each of which one bench run must end with BENCH FAIL (`doc/test.rst`, section 10) |
| `tests/sram/run.sh` | the SRAM model test (overwrite, unknown read) |
