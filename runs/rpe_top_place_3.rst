.. ============================================================================
.. rpe_top_place_3.rst
.. Top placement with wider channels
.. ============================================================================

=====================================================
rpe_top_place_3: top placement with wider channels
=====================================================

1. Setup
========

These runs take the top through placement on the RTL of 879964a, with its
own scan swap and stitch (29,396 flops on 14 chains), and the views of the
rebuilt slice of ``rpe_slice_final_1`` (``SLICE_VIEWS=build/slice_views_r2``).
Slack rests on the slice's abstract and the typical-only SRAM view and is an
estimate. Placement-stage repair estimates the top's signal wires on M5
(``flow/rpe_top/wire_rc.tcl``), since every net that leaves its channel
crosses a slice on M6 or M7.

2. Run o: 12 um channels
========================

Run o repeated run n of ``rpe_top_place_2`` with the M5 wire estimate. The
estimate changed little: repair still found 5,275 slew and 553 capacitance
violations and inserted 18,646 buffers (20,629 in run n). Almost all slew
misses are on the bus hops. The relay register of a column drives the three
entries of both of the column's narrows, one in each row, and the next
column's relay, so a relay net spans about 330 um upright and 235 um across:

==========================================  ===============  ==========
Nets by driver unit, half-perimeter          200 to 500 um    over 500 um
==========================================  ===============  ==========
``u_ingress`` (input and relay registers)    1,445            1,158
``u_egress`` (merge chain)                   1,068            5
``u_cfg``                                    79               48
==========================================  ===============  ==========

A flop with an INVx1 after it cannot drive such a net within the 320 ps slew
limit at any wire estimate, so the repeaters are needed. Repair places them
on the straight line of the net, and 11,937 of them lay over the slices. The
legalizer moved them into the nearest channel and then stopped::

    [INFO DPL-0034] Detailed placement failed on the following 2536 instances:
    [ERROR DPL-0036] Detailed placement failed.

Before repair the column regions were filled to 60% (gaps) and 73% (spine of
the middle and east columns). The top's cells that must stand beside the
slices' ports come to about 12,500 um2 with scan, against 15,800 um2 of spine
and gaps at 12 um, and repair adds about 2,500 um2 more. No placement at the
plan's channel width is legal, and the channel target is listed as missed in
``signoff/pending``.

3. Run p: spine 20 um, gaps 18 um
=================================

The spine was widened to 20 um and the column gaps to 18 um, and the west
strip to 28 um so that the first column's narrows have the same width as the
others. The die grew from 740 x 345.6 to 760 x 353.7 um. The region boxes and
budgets are now computed from the floorplan geometry (``regions.tcl``), and
a bump site takes VDD only when at least 4 um of its pad lies over the top's
logic, so that a VDD strap is under it (``bumps.tcl``). Fill before repair:

==========  ==========  ==========  =======  =========
Region      Cells um2   Box um2     Fill     12 um run
==========  ==========  ==========  =======  =========
narrow0     1,156       2,892       40.0%    72.0%
narrow1     1,156       2,885       40.1%    60.2%
spine0      1,612       4,497       35.8%    59.8%
spine1      1,968       4,497       43.8%    73.0%
spine2      1,965       4,497       43.7%    72.9%
==========  ==========  ==========  =======  =========

Repair inserted 18,639 buffers, 11,969 cells were moved off the slices, and
detailed placement then ended legal in 10 minutes (average displacement
2.0 um, largest 118.7 um). This is the first legal placement of the top with
its scan chains. The placed top has 99,185 instances, 18,346 um2 of standard
cells (36% of the area left beside the slices), and on ideal clocks a worst
setup slack of -1,601.7 ps with a TNS of -2,771,850 ps over 7,173 endpoints.

4. Runs q and r: cells of no region
===================================

Run q repeated run p, whose database had been lost, and gave the same
placement (18,639 buffers). Its paths, with the M5 estimate, crossed the die
although both ends stood in one column, because cells that no region lists
went to the west strip by their unit. The worst, -1,327.9 ps, ran from the
clamp-enable register of column 2 through gates of ``rpe_cfg`` at the west
edge to an idle register of column 2 and back. The scan-out ports missed by
up to 1,034 ps, at the functional period, although they carry data only in
shift, and the bus registers of column 2 missed their narrows by 588 ps.

Run r put each column's bus register at the spine end of its narrow boxes
(a region of its own, 40 um tall), let gates of no region join a column
region when most of their neighbours stood there, and timed the scan-out
ports only in shift (``scan_idle.sdc``). Placed, with the M5 estimate:

==========================================  =============  ==========
Start and end                                Worst ps        Endpoints
==========================================  =============  ==========
bus register to narrow entries, column 2     -504.9         4,096
clamp enable to narrow and idle registers    -401.9         24
column reset copy to its narrow              -236.7         142
egress reset copy to the merge chain         -187.4         111
==========================================  =============  ==========

The rule had moved only 17 gates. The inverter after a bus register's QN
output drives entries in both rows' narrows, so no single region held most
of its neighbours, and it stayed at the west edge::

    u_ingress/bus_data[1372]$_DFF_P_/QN   (bus register, column 2)
    u_ingress/wire16784 ... wire16774     (11 repeaters to the west strip)
    u_ingress/_4741_/Y   INVx4            (west strip)
    wire5853 ... wire5849                 (5 repeaters back)
    u_narrow2/g_entry[2].data[348]/D      slack -476.7 ps

The reset copies are flops, which the rule left out. Run s scores each net
by the share of its pins in each region, sums the shares by column, and
moves any cell of no region, flop or gate, to the column that holds at
least half of its nets, into that column's region with the largest share.
It moved 2,657 cells.

5. Clock tree on run r
======================

The stock tree on run r's placement built 2,034 BUFx24 buffers, 82 BUFx24
delay buffers and about 1,400 dummy loads, and legalization after it
stopped::

    [INFO DPL-0034] Detailed placement failed on the following 216 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failed cells stood at x 190 to 210 um in the spine of column 0, where
the two packers and the merge stage of the column gather at the slices'
drain pins. With a tree of BUFx4 to BUFx12, a BUFx12 root, no dummy loads
and buffers kept off the slices, 72 cells were left without a site at the
same place. Run s therefore also places at a density of 0.50 in place of
0.60.

6. Run s: cells with their column, density 0.50
===============================================

With 2,657 cells moved to the column that their nets lead to, repair had
far less to do and the placement came out legal:

==============================  ============  ============  ============
Figure                          Run p         Run r         Run s
==============================  ============  ============  ============
buffers from repair             18,639        19,643        8,697
cells moved off the slices      11,969        --            1,521
instances                       99,185        100,189       89,243
standard cell area (um2)        18,346        18,683        16,885
WNS at placement (ps)           -1,601.7      -824.5        -427.3
TNS at placement (ns)           -2,771.9      -1,979.1      -70.0
==============================  ============  ============  ============

Slack here is the flow's report on ideal clocks, with the platform's wire
estimate, and rests on the slice's abstract (estimate). The layout picture
``runs/rpe_top_place.png`` is run s.

7. Clock tree on run s
======================

The tree of BUFx4 to BUFx12 legalized on run s, but it is not usable. The
register tree is 13 to 14 buffers deep with an average sink wire of 505 um,
the gated entry clocks of the narrows add three more, and the latest flop
(``u_narrow3/in_data[118]``) is clocked 1,340 ps after the root, 838 ps
after the slices' clock pins. Setup repair on the built tree left -238.3 ps
at the narrows' clock-gate enables, and hold then missed at 24,484 endpoints
by up to 392.3 ps::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 24484 endpoints with hold violations.

The run was stopped there. The top needs the tree of the plan, built by the
project's own script: a trunk from the clock pin at the foot of the west
column gap to the spine, branches along the spine to each column, and the
slices' clock pins met at their own insertion delay (246 to 330 ps at SS in
their view), ahead of any further repair.

8. Early IR on the wider die
============================

``make ir-early`` on the floorplan of run s (no placed density, activity
0.5, estimate) read VDD 9.79%, VDD_EC 4.01% and VSS 2.14% against the 2.0%
share. The VDD drop sat at the far corner of the east strip, which now lies
east of the last bump column (x 720 um) and had no VDD bump. With a feeder
site for each row's part of the strip, as for the column gaps
(``bumps.tcl``), the run read VDD 3.77%, VDD_EC 5.50% (east edge of
``u_slice5``, whose supply sites the feeders took) and VSS 2.14%. All three
rails stay over their share, and the bump plan needs a column over each
strip.
