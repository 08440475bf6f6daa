.. ============================================================================
.. rpe_top_clock_1.rst
.. Top clock trunk built by script
.. ============================================================================

======================================
rpe_top_clock_1: the top's clock trunk
======================================

1. Setup
========

The stock tree on the placed top reached 1.34 ns of latency and clocked the
narrows 838 ps after the slices' clock pins (``rpe_top_place_3``, section 7).
``flow/rpe_top/clock_trunk.tcl`` now builds the tree of the specification
(section Clocking) ahead of the tree builder, as the PRE_CTS hook:

- a climb of BUFx16f repeaters, one every 70 um, from the ``clk`` pin at the
  foot of the west column gap to the middle line of the spine;
- a backbone of the same repeaters along the spine, east to the east strip
  and west to the west strip;
- a leaf tap (BUFx12f) for each zone of the top's clock sinks, reached from
  the nearest backbone repeater through its channel: the west strip, both
  column gaps and the east strip each north, south and on the spine, and each
  column's spine;
- a branch buffer beside each slice's ``clk`` pin, at the middle of its spine
  edge.

Every register, clock gate and slice pin moves from the port's net to its
tap. The builder then builds only below the taps and the clock gates
(``clock_tree_synthesis -clk_nets``, with ``-balance_levels``). After the
tree, ``clock.tcl`` balances the taps and the slice branches with BUFx4 pad
buffers ahead of each, until the mean clock arrival of a tap's registers,
and a slice's pin arrival plus its own insertion delay, meet the latest one.
A slice's insertion delay is the middle of the rising min and max clock tree
paths of its slow view (288.1 ps).

2. Trial on run s
=================

The trial took run s's placement (``rpe_top_place_3``, slice views of
``rpe_slice_final_1``) through the CTS stage with the balance but without
timing repair. Arrivals are at the slow corner on the placement estimate,
with clock wires at M5's resistance.

The trunk had 58 buffers and 15 taps. A trunk stage of 70 um took about
50 ps (BUFx16f, 38 to 58 ps of input slew), and the latest tap (east strip,
south) saw 650 ps at its input and 923 ps at its registers. The unpadded
mean arrivals spread from 343 ps (the spine tap of the west gap, beside the
climb) to 923 ps, and the slices' registers from 660 to 826 ps.

The first balance assumed 20 ps a pad. A BUFx4 into a BUFx4 takes 33.2 ps
here, so the first round overshot, and each later round padded every other
tap after it (605 pads, registers at 1,586 ps). With 33 ps a pad:

=========================  =====================  =============
Measured                   Arrivals (ps)          Pads added
=========================  =====================  =============
before round 1             343 to 923             141
before round 2             908 to 946             16
before round 3             934 to 962             5
=========================  =====================  =============

Before the last round all 15 taps and the six slices stood within 28 ps of
each other, and the balance used 162 pad buffers. Setup on the tree, before any repair, was -396.9 ps, against
-417.1 ps on ideal clocks, and hold -126.4 ps (no hold repair yet).
``report_clock_skew`` counts a slice's pin and not its registers, so its
figure (384.6 ps) does not describe the slice paths.

3. Placed paths on the trial tree
=================================

The failing endpoints, grouped by start and end, are not clock problems:

=====================================================  =========  ==========
Start and end                                          Worst ps   Endpoints
=====================================================  =========  ==========
``u_ingress/bus_valid[2]`` to narrow 2 gate enables    -422.6     4
``egress_rst_n`` to egress chain gate enables          -372.5     2
``egress_rst_n`` to output stage selects               -322.7     34
``egress_rst_n`` to chain stage selects                -302.2     118
``narrow_rst_n[2]`` to narrow 2 selects                -177.7     64
``u_cfg`` idle and empty relays                        -131.0     4
=====================================================  =========  ==========

A single reset copy drives the whole egress, over the spine of all three
columns and the east strip, and the valid bit of a narrow's bus register
belongs to no placement region, so it stood far from its narrow.

4. Run t: hold on the first balanced tree
=========================================

Run t placed the top from synthesis on the slice views of
``rpe_slice_final_2`` with the settings of run s (89,220 instances after
placement repair, -425.9 ps on ideal clocks). The CTS stage built the same
trunk (58 buffers, 15 taps, 162 pads, registers at 961.8 ps, slice
insertion 292.0 ps). Setup repair on the tree took the worst slack from
-407.7 ps to -107.4 ps (TNS -1.55 ns, 344 endpoints left), but hold repair
then stopped the stage::

    [INFO RSZ-0046] Found 20289 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 18593 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The worst hold path of the trial tree shows the cause. Its two registers
both belong to the egress output stage, but the launching select register
hung on the east strip's south tap directly, 711.7 ps after the clock port,
while the capturing data register sat behind the stage's clock gate, whose
tree added three more buffers, at 977.5 ps. A tap's mean arrival mixed
registers and gated registers, and the balance could not see the 265 ps
between them.

Each zone now has a tap for its registers and one for each size of clock
gate tree (rounded to a power of four), fed from the zone's branch, 33 taps
in all, and the balance treats each alone.

5. Run t: taps by zone and class
================================

With separate taps for registers and for each size of clock gate tree, run
t's CTS stage built 76 trunk buffers and 33 taps, and the balance added 253
pads. Before the last round the 33 taps and six slices stood between
870.6 ps and 902.5 ps at the slow corner (slice insertion 292.0 ps).

=================================  =============  ==============
Figure (slow corner, estimate)     First tree     Taps by class
=================================  =============  ==============
pad buffers                        162            253
register arrival, latest (ps)      961.8          902.5
setup WNS after repair (ps)        -107.4         -147.0
setup TNS after repair (ns)        -1.55          -1.61
hold endpoints before repair       20,289         19,138
hold buffers                       18,593, stop   21,401
hold WNS after repair (ps)         --             -63.1
hold TNS after repair (ns)         --             -28.7
=================================  =============  ==============

The remaining hold misses are port paths into the ingress registers. The
balance works on slow-corner arrivals, and at the fast corner the taps part
again: ``u_ingress/config_data[464]`` on the west strip's north register tap
is clocked at 524.8 ps there, 91 ps after the mean arrival that its input
budget counts from (433.6 ps). The pads are cells alone, while the trunk is
mostly wire, and the two scale differently between the corners. The next
step is to pad with trunk stages (a buffer and its length of wire) rather
than with BUFx4 pads, so that every tap's path has the same make-up, and to
judge the balance at both corners.

6. Trials for a shorter insertion delay
=======================================

Three trials took run u's placement through the CTS stage with the balance
and without timing repair, and read each tap's mean register arrival at both
corners after the last round (``w0`` is run u's own tree):

=====  ======================================  ======  =============  =============
Trial  Change                                  Pads    Taps, SS (ps)  Taps, FF (ps)
=====  ======================================  ======  =============  =============
w0     BUFx16f every 70 um (as committed)      274     900 to 931     424 to 464
w1     BUFx24 every 100 um                     315     961 to 993     453 to 511
w2     leaf clusters of 30 sinks within 60 um  284     latest 917     --
       and BUFx8 to BUFx16f in the leaf trees
=====  ======================================  ======  =============  =============

Neither change shortened the tree. The latest registers are those behind
the clock gates of the middle and east columns' spine, about 590 ps of
trunk from the clock pin at the foot of the west gap and 290 ps of gate and
leaf tree below their tap, and every other tap is padded to meet them.
After balancing at the slow corner the taps spread over 40 ps at the fast
corner.
