.. ============================================================================
.. rpe_top_hold_1.rst
.. Hold misses on the top's clock tree and scan order
.. ============================================================================

========================================================
rpe_top_hold_1: hold on the top's tree, by cause (run z)
========================================================

1. Why
======

Hold repair in the top's clock-tree stage found 17,696 endpoints on run y
and 18,589 on run z, added 20,694 buffers on run z, and still left -66 ps
(run y) and -71 ps (run z) at the fast corner. The buffers crowd the spine, where detailed routing is hardest, and
the routed top of run x read -124.9 ps of hold at sign-off, worst on a scan
link (``u_ingress/bus_index[9]`` to ``bus_index[10]/SI``) with 233 ps of
clock skew. This record sorts the hold misses before repair by endpoint and
cause, and compares three changes by the repair they leave.

2. What was run
===============

Run z's placed top (``3_place.odb`` and ``3_place.sdc``, with the working
tree's ``set_max_transition 320`` in the flow SDC) was taken through the
clock-tree stage in a separate build folder: the project's trunk, tree and
balance hooks and the setup repair of ``flow/rpe_top/clock.tcl``, stopped
before hold repair and written as a checkpoint. Each variant below then ran
the stage's hold repair, detailed placement and report from that checkpoint
in a session of its own, with clock wires estimated on M5 as in the stage.
Hold is read at the fast corner, setup at the slow corner, both on the
placement estimate. Buffer counts are instances added to the database; the
resizer's own ``RSZ-0032`` line counts only its last pass (2,164 of 21,489
on the reference). Sessions ran on one to three threads.

3. A clock gate without a clock
===============================

The tree builder dropped one of the four clock gates on the tap
``clk_tap_G0S_G5``, in run z and in this stage alike::

    [INFO CTS-0010]  Clock net "clk_tap_G0S_G5_clk" has 4 sinks.
    [INFO CTS-0098] Clock net "clk_tap_G0S_G5_clk"
    [INFO CTS-0099]  Sinks 3

The clock pin of ``u_narrow4/g_entry[2].u_gate/u_icg`` is left without a
net in run z's ``4_cts.odb``, so the 519 registers of that narrow entry have
no clock and no timing check. Run y's tree kept all four sinks.
``clock_trunk.tcl`` now keeps each tap's sinks, and ``clock.tcl`` joins any
sink left floating to the leaf net of the nearest sink of its own group,
with warning FLW-0416, ahead of the balance. Every figure below includes
these registers unless it is marked as run z's own.

4. Hold misses before repair
============================

The checkpoint had 19,409 hold endpoints under the 10 ps repair margin at
the fast corner, 7,394 of them under 0 (worst -93.4 ps). They are sorted
below by endpoint pin and by cause. An endpoint is counted as skew when it
would meet the margin if its capture clock arrived with its launch clock,
after reconvergence credit and with the 5% derates; as path when its clock
skew is zero or less; and as both otherwise. No clock-gate enable or output
port missed hold before repair.

=====================  ==========  =======  ========  ======  =====  ====
Endpoint pin           Under 10    Under 0  Worst ps  Skew    Both   Path
=====================  ==========  =======  ========  ======  =====  ====
SI (scan link)         15,472      4,949    -55.7     15,472  0      0
D from a register      3,295       1,826    -18.2     3,295   0      0
D from an input port   630         616      -93.4     237     393    0
slice input pin        12          3        -4.1      0       0      12
=====================  ==========  =======  ========  ======  =====  ====

Every scan link and every register path misses by clock skew alone. A scan
link has a median data delay of 38 ps at the fast corner, nearly all of it
the flop's clock to QN, against 5.4 ps of SI hold time and 8 ps of
uncertainty, so it meets the margin up to about 15 ps of skew and fails
outright beyond about 25 ps. Of the register paths, 3,026 lie in the egress
chain, most of them (2,493) between the registers on a column's ``G4`` gate
tap and those on its ``G5`` tap. The two taps meet at the slow corner,
where they are balanced, and part at the fast corner. The input ports are
``ing_tdata``, ``ing_tkeep`` and ``egr_tready``, into registers clocked up
to 97 ps after the mean arrival that their budget counts from. The slice
pins are the ``drn_ready`` and ``vrd_ready`` inputs, short paths against
the slice view's own hold time.

The skew of each scan link, from its launch clock to its capture clock at
the fast corner, as stitched at global placement:

==========  ======  ==========  =======
Skew ps     Links   Under 10    Under 0
==========  ======  ==========  =======
-20 to 0    121     0           0
0 to 10     10,867  0           0
10 to 20    12,406  9,603       0
20 to 30    1,669   1,537       699
30 to 40    2,617   2,569       2,513
40 to 50    1,595   1,584       1,559
50 to 75    182     173         172
75 to 100   11      6           6
over 100    1       0           0
==========  ======  ==========  =======

By where the two flops hang on the tree, the links group as follows. The
location stitch crosses a leaf net at four links in five.

=======================  ======  ==========  =======  ===============
Launch and capture       Links   Under 10    Under 0  Median skew ps
=======================  ======  ==========  =======  ===============
same leaf net            5,583   0           0        0.2
same tap, other leaf     17,951  9,812       152      14.2
other taps               5,921   5,659       4,796    36.3
chain input port         14      1           1        84.1
=======================  ======  ==========  =======  ===============

5. Changes tried
================

Three changes were measured against the reference, the stage as it stands
with the dropped gate joined again:

- (a) scan order along the tree: ``flow/scripts/scan_order.tcl`` stitches
  the fourteen chains again after the balance, in a depth-first walk of the
  built tree that takes the nearest child first, cut into equal chains.
  The heads keep their scan inputs, the tails their output buffers, and no
  chain ends on a synchronizer's first stage;
- (b) the kit's hold buffers HB1xp67 to HB4xp67 freed for the top's hold
  repair alone;
- (c) the trunk balance made at both corners: each tap padded by the mean of
  its slow-corner and fast-corner shortfalls in pads (33.0 ps and 15.4 ps a
  pad), rather than at the slow corner alone.

The figures after hold repair, detailed placement and a fresh estimate
follow. The first row is the stage as run z flew it, with the gate still
floating, and the last is the committed flow of section 6. Repair time is
the hold repair's own, with the threads it ran on.

=====================  =======  ========  ===========  ========  ============  ========
Variant                Hold     Hold WNS  FF under     Setup     Setup TNS     Repair
                       buffers  FF ps     0 / 10       WNS ps    ps (ends)     s (thr.)
=====================  =======  ========  ===========  ========  ============  ========
run z's stage          20,696   -70.6     2,199/4,791  -64.1     -742 (32)     233 (3)
reference              21,489   -70.6     2,250/4,864  -64.1     -742 (32)     302 (1)
(a) scan order         8,241    -25.0     161/724      -64.6     -908 (42)     101 (1)
(b) HB cells           17,991   -48.2     97/363       -69.3     -2,702 (106)  328 (1)
(a) and (b)            4,293    -48.6     60/231       -68.8     -4,135 (167)  94 (1)
(c) two-corner bal.    22,631   -70.3     3,560/5,616  -90.6     -2,069 (60)   395 (2)
(a) as committed       7,947    -25.0     200/944      -64.6     -556 (26)     103 (3)
=====================  =======  ========  ===========  ========  ============  ========

Scan order cut the repair's endpoints from 19,411 to 3,897 and its buffers
by 62%::

    [INFO FLW-0324] scan order: 29469 flops along the clock tree, 26403 links within a leaf net, 32 buffers removed
    [INFO RSZ-0046] Found 3897 endpoints with hold violations.

After it, 26,403 links lie within one leaf net and 3,021 between two leaves
of one tap (median skew 4.3 ps), and 31 cross taps. What the repair leaves
are 159 input-port paths into the ingress registers (worst -24.4 ps) and two
chain heads fed from their scan inputs. Two of the ten new setup misses are
also chain heads (``scan_in[20]`` and ``scan_in[30]``, -39 ps at the
functional period). The committed script therefore takes each chain in the
direction whose first flop is nearer its scan input (section 6).

The HB cells take about two BUFx2 of delay each at the fast corner, so the
count fell, and the repair reached more endpoints. They are slow at the slow
corner, though, and setup TNS grew 3.6 times (with (a), 4.6 times) on the
egress chain's register paths, which need hold buffers at the fast corner
and have little setup slack at the slow one. They are not taken.

Padding at both corners made things worse. A tap whose path is mostly pads
is early at the fast corner and a tap whose path is mostly trunk wire is
late, and pads only add delay, so every tap was padded toward the later of
the two. The registers moved from 976 ps to 1,063 ps at the slow corner,
the taps spread over 106 ps there (from 33 ps) and over 48 ps at the fast
corner, and the hold endpoints before repair rose to 21,053.

6. What changed
===============

``flow/rpe_top/clock.tcl`` joins dropped clock sinks
(``trunk_reconnect`` in ``clock_trunk.tcl``), balances the trunk and then
sources ``flow/scripts/scan_order.tcl`` ahead of setup and hold repair. The
new script takes each chain in the direction whose first flop is nearer its
scan input. The Makefile stamps it as an input of the top's clock-tree
stage. HB cells and the two-corner balance are not taken.

The committed hooks ran the whole clock-tree stage once more on run z's
placement (15.8 minutes on 3 threads, 2.6 GB), with the gate joined again::

    [WARNING FLW-0416] clock tree left u_narrow4/g_entry\[2\].u_gate/u_icg/CLK without a net, joined to clknet_1_1__leaf_clk_tap_G0S_G5_clk
    [INFO FLW-0324] scan order: 29469 flops along the clock tree, 26403 links within a leaf net, 31 buffers removed
    [INFO RSZ-0046] Found 3844 endpoints with hold violations.
    tns max -855.59
    wns max -80.42
    worst slack min -10.60

Run z's own stage ended at -846.29, -79.89 and -71.16 on the same lines.
The row "(a) as committed" above reads the written database again in a
fresh session, as the other rows do, where the port budgets are set again
from the mean clock arrival. There the worst hold is -25.0 ps, on 199
input-port paths into the ingress registers and one chain head, and the
hold buffers are 7,947 against run z's 20,694. One chain head still misses
setup at the functional period (``scan_in[20]`` to
``u_ingress/bus_data[18]/SI``, -39.5 ps). Scan input is used only in
shift, but the flow's constraints time it at the functional period.

On that database, with the slice's final database, ``make scan-shift``
traced and shifted all 32 chains (5,237 cycles, 17 minutes), with no
mismatch and no unknown::

    PASS  32 chains traced
    PASS  32 chains shifted 5237 cycles

The floorplan check on it passes every chain item and the balance (top
chains of 2,104 and 2,105 flops). Its one failing item, the channel
keep-out at 29.96 um, fails on run z's placement as well.

7. Not checked
==============

No global or detailed route, extraction or sign-off was run on any
variant, so whether fewer buffers ease detailed routing in the spine is not
measured. The egress chain's skew between gate taps and the input ports'
skew against the mean arrival remain, and both come from balancing the taps
at the slow corner alone. Padding toward the other corner does not reach
them, and the trunk itself would have to change. The new setup miss on a
chain head was not repaired. All slack rests on the placement estimate and
on the slice views, whose SRAM timing is typical only, so every figure here
is an estimate.
