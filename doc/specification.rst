.. ============================================================================
.. specification.rst
.. Emden-RPE specification and implementation plan
.. ============================================================================

=======================
Emden-RPE specification
=======================

1. Design
=========

Emden-RPE is the erasure-coding receive placement engine of a storage-target
DPU. It receives NVMe/TCP H2CData PDUs from the TCP offload on one 512-bit
AXI4-Stream, checks each PDU's data digest, and accumulates Reed-Solomon P and
Q parity for stripes of up to ten 4 KiB data strips, which arrive in any
order. Completed parity strips leave on a second 512-bit AXI4-Stream to the
NoC write engine. The DPU has two 400 GbE ports, each with one engine.

The engine is built in ASAP7 at 1.0625 GHz as two levels. The partition
``rpe_slice`` is hardened once and placed six times (``u_slice0`` to
``u_slice5``) under the top ``rpe_top``. The slices are powered from the
switched rail VDD_EC and the top from VDD. The ports, packets, registers and
sequences are specified in the interface datasheet (``doc/interface.rst``),
and the unit boundaries in ``doc/units.rst``.

The main figures are these.

==============================  ==========================  ==========================
Item                            Target                      Source
==============================  ==========================  ==========================
core clock                      941 ps at SS 0.63 V 100 C   requirements
TAP clock                       20 ns, asynchronous         requirements
scan shift clock                10 ns                       requirements
slice rate, 4 KiB PDU           272 cycles at most          k from 2 to 10
line rate                       47.1 bytes per cycle        400 Gb/s at 1.0625 GHz
digest verdict                  6 cycles after last beat    at the slice port
parity read issue to write      6 cycles at most            3 in this design
instances                       about 172,000               26,000 per slice, top rest
SRAM macros                     60                          ten per slice
SLVT share                      25% of instances at most    requirements
static IR drop                  3% at 1.25 times peak       0.4% slice, 2.0% top
==============================  ==========================  ==========================

2. Data flow
============

2.1 Top
-------

Every ingress beat carries ``ing_tdest``. ``rpe_ingress`` registers the beat at
the west edge and sends it east on a bus that is registered once in each
column. Each slice has an ``rpe_narrow`` with four 512-bit entries, which
turns a beat into up to four 128-bit sub-beats for its slice and skips empty
ones. Configuration beats go to ``rpe_cfg``, which executes their commands and
keeps the always-on POWER register. Each slice's drain words are packed into
512-bit beats in ``rpe_egress``, whose merge chain has one flow-controlled
register stage per column and ends in the output and skid registers at the
east edge. The verdicts of the six slices are merged onto the status port.
``rpe_clamp`` holds every slice output at its clamp value while the slices are
off, and ``rpe_tap`` gives IEEE 1149.1 access to MBIST.

2.2 Slice
---------

``rpe_rx`` registers the sub-beats, parses the header and looks the TTAG up in
the slot table of ``rpe_slots``. The data words go to ``rpe_crc32c``, which
checks the digest and folds the last partial word in stages of 8, 4, 2 and 1
bytes, and to ``rpe_stage``, which writes the PDU into one of two staging
SRAMs. A PDU that passes is read back one word per cycle and multiplied in
``rpe_gf_mul`` by the P and Q coefficients of its strip, in ``LANES`` byte
lanes (16, so one word per cycle). ``rpe_parity`` adds the products into the
parity banks by read-modify-write. When a slot has accumulated ``k`` x 4096
bytes, ``rpe_drain`` reads its P and Q strips out on the drain port.
``rpe_mbist`` runs March C- on all ten SRAMs.

2.3 Parity banks
----------------

P word ``w`` of slot ``s`` lies in bank ``w mod 4`` at address ``64s + w/4``,
and Q word ``w`` in bank ``4 + (w mod 4)`` at the same address. A streaming PDU
therefore visits each bank once in four cycles for a read and once for a
write, which leaves half of every bank's cycles free.

The read-modify-write pipeline has four stages.

=======  ===========================================================
Stage    Action
=======  ===========================================================
0        bank read issue, first-write map lookup, forwarding compare
1        read data captured through the 4:1 bank select
2        XOR with the product into the result register
3        bank write
=======  ===========================================================

Read issue to write-back is 3 cycles, against the 6 allowed. An update of a
word that is still in the pipeline takes the in-flight value in place of the
bank's data: at distance 1 from the result register, at distance 2 from the
write register. At distance 3 the update's read would meet the earlier
update's write on the same bank, and the arbiter, which serves write-backs
first, delays the read by one cycle so that it reads the written word. The
distance-1 loop is the register, a 2:1 multiplexer and the XOR, because its
select is computed one cycle early and registered per byte lane.

A first-write map of one bit per slot and word marks the words that have been
written since the slot was opened. An update of a word whose bit is clear
takes zero in place of the bank's data, and a drain read of such a word
returns zero. A slot is thus cleared by clearing its 256 bits in one cycle,
with no clear writes to the banks. This is the alternative that the plan
allows in place of the clear sweep, and it also makes the cleanup after reset
and MBIST immediate.

2.4 Cancelling updates
----------------------

Every update carries a cancelled bit from the header's lookup to its write in
the banks. ``rpe_slots`` gives each slot a cancel pulse in every cycle in which
the slot is freed: an abort of an OPEN slot, the end of its drain, and the
first cycle of a clear. Every register that holds an update, in ``rpe_rx``,
``rpe_stage``, ``rpe_gf_mul`` and the parity pipeline, takes the bit ORed with
the pulse of the update's slot, both while the update waits there and as it
moves on from the register before, so no pulse is missed. A header looked up
in a pulse cycle starts with the bit set. An update whose bit is set writes
nothing, counts no bytes and is not a forwarding source. An abort therefore
cancels every update that was accepted for the slot before it, and the slot
is FREE in the next cycle. The bit is sticky, so the cancel holds for any
number of aborts, opens and drain ends while an update is in flight, and for
as long as the update waits.

3. Interfaces
=============

The top and slice ports, packet formats, registers and sequences are given in
the interface datasheet. The slice ports all face the spine, and every slice
port is registered on both sides of the boundary, so that no path crosses the
boundary without a register at each end.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

The clocks are listed below with the modes in which each period applies.

=========  ========  ===========================  ================================
Clock      Period    Modes                        Note
=========  ========  ===========================  ================================
``clk``    0.941 ns  ``func``, ``func_off``,      SS 0.63 V 100 C with 5% OCV,
                     ``mbist``                    hold also at FF
``clk``    10 ns     ``shift``                    scan shift on the same port
``tck``    20 ns     every mode                   asynchronous to ``clk``
=========  ========  ===========================  ================================

Uncertainty is 28 ps for setup and 8 ps for hold on every clock. The
fakeram_256x128 macro has a typical view only, so its delays are derated by
10% instead of 5%.

4.2 Resets
----------

``rst_n`` is synchronized in the top by two flip-flops and distributed through
one register to the top's logic and, combined with SLICE_RESET, to each slice's
``rst_n`` pin. Each slice registers its ``rst_n`` once more and uses it as a
synchronous reset. The top's distribution register is copied for every block
that the floorplan places on its own, and each copy loads the synchronizer
output, so every top register sees the same latency and no copy has to reach
across the die. Every ``clk`` register has a synchronous reset or none, because
no ASAP7 scan flip-flop has an asynchronous reset. The TAP registers use
``trst_n`` asynchronously and are not scanned.

The minimum lengths follow from these paths. ``rst_n`` passes the 2-stage
synchronizer, the distribution register, the slice boundary register and the
slice distribution register, so it reaches the slice logic 5 cycles after it
is sampled, and a synchronous clear needs one edge there. Eight cycles cover
the synchronizer's uncertain first sample with three cycles of margin.
SLICE_RESET is held for at least 16 cycles by ``rpe_cfg``, four times the
4-cycle path from POWER to the slice logic. ``trst_n`` clears the TAP
asynchronously, and one ``tck`` period satisfies its recovery. The MBIST
request that it clears reaches ``clk`` as a level, so its length does not
matter there.

4.3 Modes
---------

Each mode holds these signals by case analysis.

============  =============================================================
Mode          Held
============  =============================================================
``func``      ``scan_en`` 0, ``scan_mode`` 0, MBIST select 0, clamp enable
              free so that its paths are timed
``func_off``  as ``func``, clamp enable 1, so slice outputs are constant
``shift``     ``scan_mode`` 1, clamp enable 0, ``scan_en`` free
``mbist``     ``scan_en`` 0, ``scan_mode`` 0, clamp enable 0, MBIST select 1
============  =============================================================

Every clock gate takes ``scan_en`` on its SE pin, and OpenSTA passes no clock
through an ICG cell whose SE pin is held at 1. The shift mode therefore leaves
``scan_en`` free, so that the registers behind the clock gates keep their
clocks, and it times the shift and capture paths together. The flow's own
constraints leave ``scan_en`` free too, so that shift paths through clock gates
get hold repair.

5. Switched domain
==================

The slices share VDD_EC, which the board regulator removes when the DPU runs
replication only. The top stays on VDD. The POWER register and its sequencing
are given in the interface datasheet (section 7). The clamps are instances of
the kit's AND2 and OR2 cells behind ``rpe_and_cell`` and ``rpe_or_cell`` in
``rpe_clamp``, 197 per slice and 1,182 in all. The UPF describes PD_TOP on VDD
and PD_EC on VDD_EC, with the isolation at the parent.

6. Floorplan
============

6.1 Die
-------

The die is a rectangle near 2:1 of 760 x 373.7 um. The slices stand in two
rows of three. The south row is the north row mirrored about the x axis, so
every slice's ports face the horizontal spine between the rows. The spine is
40 um and the two column gaps 18 um wide. The spine was 20 um until the
first global routes of the top: the ingress bus and the egress merge chain
both cross every column beside the spine, and with the spine's own nets
they needed about a quarter more horizontal tracks than a 20 um spine and
the slices' two M6 bands hold (``runs/rpe_top_route_2.rst``). At 30 um, with
M2 to M5 derated as far as detailed routing needs, the global route still
overflowed in the middle column, through which the bus, the chain and the
middle packers pass, and at 40 um it no longer did
(``runs/rpe_top_route_5.rst``). The narrows and packers of a column
use the spine at that column and the column gaps beside it. The west strip,
28 um, holds ``rpe_ingress`` in its outer 10 um and the first column's
narrows in the rest; ``rpe_cfg`` stands at the west end of the spine of
column 0, since in the west strip it crowded the spine's mouth, where the
detailed route kept most of its last violations
(``runs/rpe_top_route_6.rst``); the east strip, about 20 um, the egress output
and skid registers, and the south strip, 12 um, the TAP and the reset
synchronizer. Each copy of the reset distribution register stands in the
region of the block that it clears, and the copy for the egress output in
the spine of column 2 beside the east strip.

The plan's 12 um channels are not met. With them, the top's logic beside the
slices' ports filled the spine and gaps to 60% to 73% before any repair, the
repeaters of the 512-bit bus hops had no room beside it, and no placement was
legal (``runs/rpe_top_place_2.rst``, runs g to o). The channels were widened
to the least that leaves the column regions near 40% before repair.

6.2 Slice
---------

Each slice is about 225 x 160 um at 50% utilization of cells and macros over
its core. The ten macros stand in one row along the edge away from the spine,
in five pairs that face each other across a 10 um pin channel, FN on the left
and N on the right. The staging pair is in the middle, flanked by the P and Q
bank pairs, so every bank lies within about 110 um of the parity datapath.
The logic band next to the spine holds the ports, parser, CRC, multipliers
and the parity pipeline.

6.3 Layers
----------

The slice routes signals on M1 to M6 and keeps M6 signal tracks free over the
band of one third of its height next to the spine. Its M6 power straps
continue through that band at their normal pitch. The top's ingress bus runs
east on M6 over the north row's band, and the egress chain over the south
row's band, with a register stage at each column. M7 carries the top's
signals across the spine and the power drops. M8 and M9 carry power only.
Inside a slice's outline a top net uses only M7, the band's M6 tracks and
the slice's own pins that it connects to: the top's global-route stage ends
with a mend that takes every guide cell of a top net off the slices' blocked
layers and joins the guides again around them, and stops when one stays
(``flow/scripts/guide_mend.py``). Without it, the global route stepped out
of the column gaps into the slices' edges where the gaps ran out of upright
room, and the detailed route left those nets shorted against the slices
(``runs/rpe_top_route_18.rst``, ``runs/rpe_top_route_19.rst``).

6.4 Clock
---------

The clock enters on the south edge at the foot of the column gap between the
west and middle columns, climbs that gap to the spine, and branches east and
west along it. Each slice's ``clk`` pin sits at the middle of its spine edge.

The trunk is built by ``flow/rpe_top/clock_trunk.tcl`` ahead of the tree
builder. BUFx16f repeaters stand every 70 um up the gap and along the middle
of the spine. Each zone of the top's registers (the west strip, each gap and
the east strip, north, south and on the spine, and each column's spine) has
a branch from the nearest repeater, ending in one tap for its registers and
one for each size of its clock gates' trees. Each slice's pin has a branch
buffer of its own. The tree builder then builds only below the taps and the
clock gates.

After the tree, BUFx4 pad buffers ahead of each tap and slice branch bring
the mean clock arrival of every tap's registers, and every slice's pin
arrival plus the slice's own insertion delay, to the latest one. The slice's
insertion delay is the middle of the min and max clock tree paths in its
slow view (292.0 ps for the views of ``runs/rpe_slice_final_2.rst``).

===============================  ===========================================
Figure (placement estimate)      Value (tree of run u, before repair)
===============================  ===========================================
trunk buffers and taps           75 and 32
pad buffers                      274
tap means, SS                    900 to 931 ps
tap means, FF                    424 to 464 ps
===============================  ===========================================

Run u is recorded in ``runs/rpe_top_route_1.rst``. These figures are
estimates. The insertion delay of about 0.9 ns misses the target of half
the period.

7. Power and IR
===============

Each rail has its own bumps on one 50 um array: VDD_EC over the slices, VDD
on the spine row, and VSS on every other site. M8 and M9 carry the three
rails as wide straps fed under each pad, with VDD as a mesh over the whole
die. The top's M7 joins the slices' M6 straps.

Static drop must stay within 3% at 1.25 times the peak workload power, which
is 2.4% at the peak power itself. Since the drops of the two levels add, the
limit is shared as 0.4% inside a slice and 2.0% from the bumps to the slice
pins and to the top cells, with 0.0% held back. The peak workload runs every
slice at full rate with drain, and each SRAM counts 2.5 mW (estimate) on top
of its Liberty power.

7.1 Grid and bumps
------------------

The slice grid runs from M1 to M6, and its M6 straps are its pins. Its M5
strap pairs stand 2.16 um apart, and a row end that the SRAM halo leaves
further than 0.92 um from a pair, as in the pin channels, gets a pair of its
own beside its end cap. At the top, M7 straps of all three rails land on those
pins in the order VDD_EC, VSS, VDD_EC, VSS, VDD at a pitch of 7.68 um, and
take 44% of the M7 tracks. M8 and M9 carry straps of 1.6 um at a pitch of
2.6 um, which cover 62% of each layer, in groups of eight: four supply, three
VSS and one VDD mesh strap. A supply strap carries VDD_EC over the slices and
VDD over the spine, the column gaps and the strips, and is cut where it
passes from one region into the other, with 1 um between the pieces. Every
second M8 supply strap keeps VDD_EC across the column gaps, so that the six
slices share one VDD_EC net. The mesh straps are not cut, so VDD reaches the
strips, the gaps and the south edge from the spine bumps. A VSS strap that
lies wholly in the west, east or south strip carries VDD instead, since the
cells there take VSS from the straps that cross the strip.

The array starts at x 33.8 um and y 42.4 um, so that its outer columns stand
over the outer slice edges and its middle row over the spine. Sites alternate
between a supply and VSS, and a supply site takes VDD on the spine row and
VDD_EC elsewhere. The map then holds these bumps.

======  =====  ======================================================
Rail    Bumps  Sites
======  =====  ======================================================
VDD     8      supply sites of the spine row
VDD_EC  44     every other site over the slices
VSS     53     every other site
======  =====  ======================================================

Each bump feeds every M9 strap of its rail under its 16 um pad, every 3.2 um
along the pad. The top's floorplan writes these feed points to
``results/bumps.toml``, and they are the power sources of the top's sign-off
configuration.

7.2 Early IR run
----------------

``make ir-early BLOCK=rpe_slice`` and ``BLOCK=rpe_top`` load the level's
floorplan, put current sources for the peak workload on the bare grid and
report each net's worst static drop as a share of 0.63 V. The top is fed from
its bumps alone, each rail from its own, and the slice over its M6 pins. Each
slice and each SRAM draws its power at its pins. The cells' power is spread
over the rows in the cell density of a placed database of the level. A net
over its share, or one that cannot be analysed, fails the run, and
``make ir-early-case`` shows it failing on a bump map without VDD_EC.

The peak power is an estimate from ``report_power`` at TT (``make
ir-estimate``), with an activity of 0.5 on the data ports, on a slice after
its clock tree and on a top after placement. An activity of 0.2 gives 3%
less. The placed top had no clock tree yet, so its 21 mW are raised by the slice's tree
power per flip-flop (1 uW) over the top's 29,000 flip-flops. The SRAM power
rests on the typical-only view. Currents are drawn at 0.63 V.

==========================  ==========  ====================================
Load                        Power       Source
==========================  ==========  ====================================
slice cells                 118 mW      report_power, slice after the tree
SRAM                        5.53 mW     3.03 mW Liberty and 2.5 mW added
slice                       173.3 mW    cells and ten SRAMs
top cells                   50 mW       21 mW placed and 29 mW clock tree
engine                      1,090 mW    six slices and the top
==========================  ==========  ====================================

The runs on floorplans built with this grid (commit e42cab5), with the cell
density of a placed slice after its clock tree and of a placed top of
24 December (``IR_PLACED``), gave these drops (estimates).

=======  ======  =======  =========  ======  =======================================
Level    Net     Drop     Share      Limit   Worst point
=======  ======  =======  =========  ======  =======================================
slice    VDD     1.30 mV  0.21%      0.4%    logic band at the spine edge
slice    VSS     1.22 mV  0.19%      0.4%    logic band at the spine edge
top      VDD     15.8 mV  2.51%      2.0%    south strip beside the west gap
top      VDD_EC  28.8 mV  4.57%      2.0%    ``u_slice3`` by the spine and west strip
top      VSS     14.1 mV  2.24%      2.0%    spine beside the west gap
=======  ======  =======  =========  ======  =======================================

On the 760 x 353.7 um floorplan with a 20 um spine (run s of
``runs/rpe_top_place_3.rst``, without ``IR_PLACED``), the top gave these
drops (estimates).

=======  ======  =======  =========  ======  =======================================
Level    Net     Drop     Share      Limit   Worst point
=======  ======  =======  =========  ======  =======================================
top      VDD     23.8 mV  3.77%      2.0%    north-east corner of the east strip
top      VDD_EC  34.7 mV  5.50%      2.0%    east edge of ``u_slice5``
top      VSS     13.5 mV  2.14%      2.0%    north-east corner of ``u_slice2``
=======  ======  =======  =========  ======  =======================================

The east strip lies east of the last bump column (x 720 um). Fed along the
M8 and M9 straps from the spine alone, its far corner dropped 9.79% on VDD,
so the supply site nearest to the middle of each row's strip takes VDD and
feeds the strip through a feeder box, as for the column gaps. The two
sites are taken from VDD_EC over the east slices, whose drop rose from
4.01% to 5.50%.

The slice is within its share. At the top every net is over its share, so
the split of the plan does not hold at this estimate, and the misses stand
open. The estimated density over the slices, 4.8 W/mm2, is 2.5 times the
1.9 W/mm2 on which the share of the bump array was set (design review, R12),
and sign-off gives M8 and M9 the 0.40 ohm a square of M7. VDD_EC is worst at
the corner of a slice by the spine and a strip, whose nearest VDD_EC bump is
about 100 um away, because the spine row and the edge columns are VDD sites.
VDD is worst in the south strip, which is fed from the corner bumps and the
feet of the gaps only. A trial map that gave VDD_EC the middle sites of the
edge columns and the outer four sites of the spine row lowered VDD_EC to
3.20%, but raised VDD to 7.70% at the ends of the spine, so the grid keeps
the planned map.

The grid of 7.1 replaced the one above (``runs/rpe_top_ir_1.rst``). The
feeder sites and the array's old origin (first column in the west strip, top
row 40 um below the north slice edge) left the slice corners up to 100 um
from their rail's bumps, and most of the drop lay along the M8 and M9
straps. On the floorplan with the 40 um spine, without ``IR_PLACED``, the
run gives these drops (estimates; ``runs/rpe_top_route_5.rst``). The first
top routed on this grid, run ac's round-4 snapshot, read 2.27% on VDD and
1.97% on VSS in sign-off's IR check (``runs/rpe_top_route_6.rst``,
estimates; VDD_EC carried no slice current in that run).

=======  ======  =========  ======  =======================================
Level    Net     Share      Limit   Worst point
=======  ======  =========  ======  =======================================
top      VDD     1.58%      2.0%    south-east corner of the die
top      VDD_EC  1.74%      2.0%    ``u_slice3`` by the south strip and
                                    west strip
top      VSS     1.93%      2.0%    south strip
=======  ======  =========  ======  =======================================

On the 30 um spine the same grid gave 1.79%, 1.72% and 1.88%
(``runs/rpe_top_ir_1.rst``).

A block's power drawn at its instance is taken by the solver through one
node joined to the middle of each of its pin straps. The run therefore
spreads each slice's power over carriers along its M6 pins, and each SRAM's
along its M4 pins. Drawn at the instances instead, as sign-off's own ir check
draws them, the same grid gives 6.13% on VDD_EC and 4.93% on VSS.

8. Test
=======

Each slice has three scan chains and the top fourteen, so that all 32 come out
on ``scan_in`` and ``scan_out``. The flip-flops are swapped for scan
flip-flops and stitched by location by the project's own scripts, since the
flow's scan insertion fails on ASAP7. Once the top's clock tree is built, its
chains are stitched again in the order of the tree, so that consecutive
flip-flops share a leaf of the tree wherever they can. ASAP7's scan flip-flop
has only an inverted output, so each chain inverts at every stage. No chain ends on a
synchronizer's first stage. At both levels the scan enable reaches the
flip-flops through a two-level buffer tree that the swap script builds, one
leaf buffer for each group of flip-flops taken in name order (32 in a slice,
48 in the top), so that each leaf net stays within one unit. Each slice runs
March C- on its ten SRAMs at
``clk`` speed, with all-zero and checkerboard backgrounds, started and read
through the TAP.

9. Budgets
==========

9.1 Credit loop and narrow entries
----------------------------------

A slice consumes one 128-bit sub-beat per cycle, so it needs one 512-bit beat
every four cycles. The loop from a beat to the reuse of its credit is longest
for the east column, three hops from the west edge.

=====  =====================================================
Cycle  Step
=====  =====================================================
0      beat on the ingress pins
1      ingress input register at the west edge
2 - 4  bus registers of columns 0, 1 and 2
5      beat held in its ``rpe_narrow`` entry
6 - 9  four sub-beats at the slice pins
8      last sub-beat chosen, entry free
9      credit in the narrow's register in column 2
10     credit in the relay register of column 1
11     pulse on ``ing_credit``
13     the sender, with registered input and output, reuses the credit
=====  =====================================================

With ``E`` entries a slice receives ``E`` beats every 13 cycles. Three give
one beat in 4.33 cycles, 282 cycles for a 4 KiB PDU of 65 beats, above the
272 allowed. Four give one beat in 3.25 cycles, so the slice, not the credit
loop, sets the rate. The west column's loop is about 10 cycles. Every slice
has four entries, so that the sender keeps one rule for all.

9.2 Slice rate
--------------

A 4 KiB PDU is 32 header bytes, 4096 data bytes and a 4-byte digest, or 4,132
bytes. That is 65 ingress beats and 259 sub-beats, since the last beat holds
36 bytes in three sub-beats. The slice receives one sub-beat per cycle and
reads a passing PDU back from staging at one word per cycle while the next PDU
arrives in the other staging SRAM, so one PDU retires about every 259 cycles,
within the 272 allowed.

9.3 Bank cycles
---------------

Each bank is single-ported and does one read or one write per cycle.

=====================  ====================  =====================================
Use                    Share of each bank    Note
=====================  ====================  =====================================
update reads           up to 25%             none for a first write
update write-backs     25%                   three cycles after each read
drain reads            up to 25%             one word per cycle over four banks
clear writes           0%                    replaced by the first-write map
total                  up to 75%
=====================  ====================  =====================================

A slot of ``k`` strips takes ``256k`` update cycles to fill and 512 drain
cycles to empty, so drain needs ``2/k`` of the drain port. At ``k`` = 2 the
drain runs at the port's full rate, and at ``k`` = 1 the slice is bound by the
drain to one PDU in 512 cycles. Without the first-write map, clear writes
would take the last 25% of each bank and drain would keep pace at ``k`` = 2
only when phased exactly against the update stream.

9.4 Line rate
-------------

400 Gb/s at 1.0625 GHz is 47.1 bytes per cycle, within the ingress's 64. The
six slices together can take about 95 bytes per cycle, so the ingress sets the
top's rate. Parity leaves at ``2/k`` of the data rate: 47.1 bytes per cycle at
``k`` = 2, within the egress's 64, and 94 at ``k`` = 1, beyond it.

9.5 Latencies
-------------

==========================================  =========  =========
Path                                        Budget     Design
==========================================  =========  =========
last sub-beat at slice pin to verdict       6 cycles   6
parity read issue to write-back             6 cycles   3
pending write forwarded to a read           1 cycle    1
configuration write, slice pin to effect    --         4 at most
==========================================  =========  =========

9.6 Instances and scan chains
-----------------------------

The plan sized each slice at about 26,000 instances and the top at 26,000 to
30,000, of which about 17,500 registers. The locked limits give 52,000 cells
for the slice and 32,000 for the top. The first syntheses measured these
counts (``runs/rpe_slice_place_1.rst``, ``runs/rpe_top_place_1.rst``).

=========  ========  ==========  ==========================================
Level      Cells     Flip-flops  Chains
=========  ========  ==========  ==========================================
slice      48,796    7,481       3 of 2,454 to 2,455 (at 7,363 flip-flops)
top        72,178    29,032      14 of about 2,100 (not yet stitched)
=========  ========  ==========  ==========================================

The slice is within its limit with ``LANES`` = 16 (``runs/rpe_slice_lanes.rst``).
The top is over its limit. Its flip-flops are the four entries of each narrow
(about 12,500), the packers (about 7,300), the merge stages (about 3,700) and
the ingress (about 2,200), and every flip-flop maps to a cell with an inverted
output, which brings about 15,000 inverters. Reducing both is open work.

10. Risks
=========

The forwarding loop and the bank read multiplexers sit beside eight macros
whose pins crowd M4 to M6 at their channels, and each SRAM input needs hold
buffers at FF. The top's registers crowd the spine and gaps, and its 512-bit
buses must cross the die in the reserved M6 band while M8 and M9 carry two
grids. The top's clock tree must meet the slices' own insertion delay at
their ``clk`` pins, which only flat timing shows.
