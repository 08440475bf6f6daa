.. ============================================================================
.. interface.rst
.. Emden-RPE ports, packets, registers and sequences
.. ============================================================================

=============================
Emden-RPE interface datasheet
=============================

1. Overview
===========

Emden-RPE accepts NVMe/TCP H2CData PDUs on one 512-bit AXI4-Stream ingress
port, checks each PDU's data digest, and accumulates Reed-Solomon P and Q
parity for up to four open stripes in each of six slices. Completed parity
strips leave on a 512-bit AXI4-Stream egress port, and one verdict per PDU
leaves on the status port. This document gives every rule that is seen at the
top ports, at the slice ports and in the registers. All multi-byte fields are
little-endian, and byte ``i`` of a stream beat is carried on
``tdata[8i+7:8i]``.

The design has two clocks. ``clk`` runs the engine at 941 ps (1.0625 GHz) in
function and MBIST and at 10 ns in scan shift. ``tck`` runs the TAP at 20 ns
and is asynchronous to ``clk``.

2. Top ports
============

The top ports are listed below by edge of the die. Every input except
``rst_n`` and ``trst_n`` is sampled on the rising edge of its clock, and every
output except ``tdo`` is launched on the rising edge of ``clk``.

===================  ===  =====  ======  =============================================
Port                 Dir  Width  Clock   Function
===================  ===  =====  ======  =============================================
``clk``              in   1      --      core clock
``rst_n``            in   1      async   core reset, active low, synchronized inside
``ing_tvalid``       in   1      clk     ingress beat valid
``ing_tdata``        in   512    clk     ingress beat data
``ing_tkeep``        in   64     clk     ingress byte enables
``ing_tlast``        in   1      clk     last beat of a packet
``ing_tdest``        in   3      clk     destination: slice 0 to 5, 6 drop, 7 config
``ing_credit``       out  7      clk     credit return pulses, bit 6 is configuration
``egr_tvalid``       out  1      clk     egress beat valid
``egr_tready``       in   1      clk     egress beat ready
``egr_tdata``        out  512    clk     four parity words, word 0 in bits 127:0
``egr_tlast``        out  1      clk     last beat of a parity strip
``egr_tid``          out  3      clk     slice that produced the beat
``egr_tuser``        out  17     clk     bit 16 parity (0 P, 1 Q), bits 15:0 TTAG
``egr_sts_valid``    out  1      clk     verdict valid, one cycle per verdict
``egr_sts_pass``     out  1      clk     1 when the PDU was accepted into parity
``egr_sts_slice``    out  3      clk     slice that received the PDU
``egr_sts_ttag``     out  16     clk     TTAG of the PDU
``egr_sts_datao``    out  16     clk     DATAO bits 15:0 of the PDU
``tck``              in   1      --      TAP clock
``trst_n``           in   1      async   TAP reset, active low
``tms``              in   1      tck     TAP mode select, sampled on rising ``tck``
``tdi``              in   1      tck     TAP data in, sampled on rising ``tck``
``tdo``              out  1      tck     TAP data out, launched on falling ``tck``
``scan_en``          in   1      clk     scan shift enable
``scan_mode``        in   1      clk     scan test mode, static during test
``scan_in``          in   32     clk     scan chain inputs
``scan_out``         out  32     clk     scan chain outputs
===================  ===  =====  ======  =============================================

3. Ingress
==========

3.1 Beats and credits
---------------------

A beat is transferred in every cycle in which ``ing_tvalid`` is 1. The port has
no ready signal. The sender owns credits for each destination and sends a beat
to slice ``d`` (``ing_tdest`` = ``d``) only while it holds a credit for ``d``,
and a configuration beat (``ing_tdest`` = 7) only while it holds a
configuration credit. One sent beat spends one credit. Beats with
``ing_tdest`` = 6 need no credit and are dropped and counted.

Each cycle in which ``ing_credit[d]`` is 1 returns one credit for destination
``d`` (bit 6 for configuration). The credit budget is given below.

====================================  =========  =======================================
Item                                  Value      Note
====================================  =========  =======================================
credits per slice                     4          one 512-bit entry each in ``rpe_narrow``
configuration credits                 2          one beat buffer each in ``rpe_cfg``
sender credit response                2 cycles   pulse on ``ing_credit`` to reuse on ``ing_tvalid``, at most
credit loop, east column              13 cycles  beat to reuse of its credit
====================================  =========  =======================================

The sender must be able to present a beat no later than the second cycle after
the credit pulse that allows it, so that four credits cover the loop to the
east column at one beat every four cycles (13 / 4 < 4). Section 9 of the
specification derives the loop.

``rst_n`` also clears the sender's credits and packet state. After the reset
ends, the top returns the two configuration credits and no slice credit, since
the slices are clamped.

The clamp changes the slice credits by one rule. The sender drops all its
slice credits when the configuration credit returns for a beat that holds a
POWER write with CLAMP = 1. After the configuration credit of a beat that
ends with the clamp released, where the clamp was applied at the beat's start
or by one of its writes (section 7.2), the top returns four credits to each
slice, as a pulse on every bit of ``ing_credit[5:0]`` in each of four
consecutive cycles, the first of them two cycles after that configuration
credit. The rule leaves the sender with four credits per slice after every
sequence of POWER writes that ends with the clamp released, in one beat or in
several. A release by ``scan_mode`` returns no credit (section 7.1).

A beat for a slice is taken or dropped whole in the ingress register, one
cycle after it is at the pins. It is dropped when the clamp is applied in that
cycle, and also after a release, up to and including the cycle after the
release's configuration credit is on ``ing_credit[6]``. Dropped beats are
counted in DROP_COUNT (section 11.1). The sender may therefore send beats to a
slice without a credit from the configuration credit of the beat that applies
the clamp up to and including the cycle of the configuration credit of the
beat that releases it. A beat sent on a credit that the sender held before the
clamp either reaches its slice whole or is dropped whole, and the entry that
it used is free at the release.

3.2 Packets
-----------

A packet is the sequence of beats of one destination up to and including the
beat with ``ing_tlast`` = 1. Beats of different destinations may interleave in
any order. ``ing_tkeep`` is all ones on every beat but the last of a packet,
where it is contiguous from byte 0 and not zero. A packet to a slice carries
exactly one PDU. A configuration packet carries one or more configuration
beats.

3.3 PDU subset
--------------

A slice accepts H2CData PDUs with a data digest (NVM Express TCP Transport
Specification, H2CData PDU). The header fields are these.

======  =====  ==========  =====================================================
Byte    Size   Field       Required value
======  =====  ==========  =====================================================
0       1      PDU-Type    0x06
1       1      FLAGS       bit 1 (DDGSTF) set, and the other bits are ignored
2       1      HLEN        24
3       1      PDO         multiple of 16, from 32 to 240
4       4      PLEN        PDO + DATAL + 4, and equal to the packet's length
8       2      CCCID       any
10      2      TTAG        matches a slot of the destination slice in state OPEN
12      4      DATAO       multiple of 16, DATAO / 4096 below the slot's k
16      4      DATAL       1 to 4096, with (DATAO mod 4096) + DATAL at most 4096
20      4      reserved    any
======  =====  ==========  =====================================================

The data starts at byte PDO and is followed by the 4-byte data digest DDGST,
which is CRC32C (Castagnoli, reflected, initial value and final XOR
0xFFFFFFFF) of the DATAL data bytes, stored little-endian. A header digest,
when HDGSTF is set, lies in bytes 24 to 27 and is not checked, since the TCP
offload checks it. Bytes between the header and PDO are ignored.

DATAO / 4096 gives the strip index ``i`` of the data, and DATAO bits 11:4 the
first 16-byte word ``w``. Data byte ``j`` of the PDU belongs to word
``w + j / 16``, byte lane ``j mod 16``. The lanes after the last data byte of
the last word are zero.

A PDU passes when every header rule above holds and its digest matches. A PDU
that passes is accumulated into its slot's parity. Every other PDU is dropped
after it has been received, with no effect on any slot. Each PDU gives exactly
one verdict, in the order the PDUs arrived at the slice.

=======================================  =======================================
Case                                     Outcome
=======================================  =======================================
good header, digest matches              verdict pass, data accumulated
good header, digest differs              verdict fail, data dropped
PDU-Type, FLAGS, HLEN or PDO wrong       verdict fail, data dropped
PLEN differs from the packet length      verdict fail, data dropped
DATAL 0, over 4096, or crossing a strip  verdict fail, data dropped
DATAO not a multiple of 16               verdict fail, data dropped
strip index at or above the slot's k     verdict fail, data dropped
TTAG in no OPEN slot                     verdict fail, data dropped
slot aborted after the header arrived    verdict as by the digest, data dropped
packet shorter than 32 bytes             verdict fail with TTAG and DATAO 0
=======================================  =======================================

A PDU's TTAG is looked up in the cycle after its second sub-beat is at the
slice pins, and its header has arrived from then on.

The verdict's TTAG and DATAO are the header's fields, with DATAO bits 15:0.

4. Configuration packets
========================

4.1 Commands
------------

A configuration beat holds eight 64-bit commands. Command ``c`` occupies bytes
``8c`` to ``8c+7``, and is present only when all eight of its bytes are kept.
A command with bit 63 clear is skipped.

========  ============  ====================================================
Bits      Field         Meaning
========  ============  ====================================================
63        valid         1 to execute the command
58:56     target        0 to 5 one slice, 6 all six slices, 7 the top
47:40     addr          register address within the target
31:0      data          value written
others    reserved      ignored
========  ============  ====================================================

``rpe_cfg`` executes the commands of a beat in order, one per cycle, and the
beats in arrival order. A command to the top may wait (section 7), and later
commands wait behind it. The configuration credit of a beat returns only after
every command of that beat has taken effect: a slice write has been applied in
every slice that it targets, or lost in a slice that is in reset or MBIST
(section 6.3), and a power register write has completed the steps of section 7.
A PDU that depends on a configuration write is sent only after the credit of
the beat that holds the write has returned. A PDU sent earlier may meet the old
value.

4.2 Top registers
-----------------

The top has one register, which is always on.

=======  ============  ========  =========================================
Address  Name          Reset     Fields
=======  ============  ========  =========================================
0x00     POWER         0x3       bit 0 CLAMP, bit 1 SLICE_RESET
=======  ============  ========  =========================================

Writes to other top addresses are ignored.

4.3 Slice registers
-------------------

A slice write reaches the slice on ``cfg_valid``, ``cfg_addr`` and
``cfg_data``. Writes to unlisted addresses are ignored. The slice registers are
write-only, and a slice reset returns them to their reset values.

==============  ==========  ===================  ========================================
Address         Name        Reset                Fields
==============  ==========  ===================  ========================================
0x00 to 0x09    COEF[i]     P 0x01, Q 2^i        bits 7:0 P coefficient, 15:8 Q coefficient of strip i
0x10 to 0x13    SLOT[s]     free                 bits 15:0 TTAG, 19:16 k, 31 OPEN (1 open, 0 abort)
==============  ==========  ===================  ========================================

The Q reset values are 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40, 0x80, 0x1D and
0x3A, the powers of 2 in GF(2^8) with polynomial 0x11D. For every data byte
``d`` of strip ``i`` at word ``w`` and lane ``b``, the slot's P word ``w`` lane
``b`` is XORed with ``COEF[i].P * d`` and its Q word with ``COEF[i].Q * d``,
both products in GF(2^8) with polynomial 0x11D.

5. Slots and parity
===================

5.1 Slot states
---------------

Each slice has four slots. A slot holds a TTAG, its data strip count ``k``
(1 to 10) and the count of bytes accumulated. Its state is FREE, OPEN or DRAIN.

==========  ======================  ===========================================
State       Write SLOT[s] OPEN=1    Write SLOT[s] OPEN=0 (abort)
==========  ======================  ===========================================
FREE        opens with TTAG and k,  ignored
            parity all zero
OPEN        ignored                 slot becomes FREE at once, its parity is
                                    zero again, and every PDU already accepted
                                    for it is cancelled
DRAIN       ignored                 ignored, the drain completes
==========  ======================  ===========================================

A write that opens a slot with ``k`` of 0 or above 10 is ignored. An abort is
carried out whatever its ``k``. When two OPEN slots hold the same TTAG, a PDU
goes to the lower-numbered slot. Software keeps TTAGs unique.

An abort that meets the completion of its stripe either wins, and the slot
becomes FREE with no drain, or is ignored, and the whole stripe drains under
its TTAG. A stripe never drains in part.

A slot counts the data bytes of each passing PDU word as that word's parity
update is written to its bank. When the count reaches ``k`` x 4096 the slot
enters DRAIN. Counting at write-back means that every update of the stripe has
reached its bank before the slot completes, so the drain never reads a word
that an update still has to write. A PDU that would carry the count past
``k`` x 4096 (data sent twice) is accumulated and the excess is not detected.

An abort cancels, in every stage, each update of the slot that was accepted
before the abort: PDUs waiting in staging, the one being read back, and the
updates in the parity pipeline. None of them changes any slot afterwards, even
after the slot is opened again.

5.2 Update ordering
-------------------

Updates of one parity word take effect in the order of their PDUs, and
back-to-back updates of one word lose nothing, at any distance between them.
An update and a drain read of the same bank in the same cycle do not meet,
because a slot is drained only after all its updates have been written.

5.3 Drain
---------

Slots in DRAIN are drained one at a time, in the order in which they completed.
A drain sends the P strip, words 0 to 255, then the Q strip, words 0 to 255,
with ``drn_last`` on word 255 of each strip. When the last Q word has been read
from its bank the slot becomes FREE with zero parity, and a write that opens
it again takes effect from then on. At ``k`` = 1 a slice needs 512 drain cycles
for each 4 KiB PDU, so its rate is bound by the drain at one PDU per 512
cycles.

6. Slice ports
==============

6.1 Port list
-------------

Every slice port is registered on both sides of the boundary. The slice ports
all face the spine.

==================  ===  =====  ==========================================
Port                Dir  Width  Function
==================  ===  =====  ==========================================
``clk``             in   1      core clock
``rst_n``           in   1      slice reset, active low, synchronous
``in_valid``        in   1      input sub-beat valid
``in_ready``        out  1      input advance stop
``in_data``         in   128    input sub-beat, byte 0 in bits 7:0
``in_keep``         in   16     input byte enables
``in_last``         in   1      last sub-beat of a PDU
``cfg_valid``       in   1      register write
``cfg_addr``        in   8      register address
``cfg_data``        in   32     register data
``drn_valid``       out  1      drain word valid
``drn_ready``       in   1      drain advance stop
``drn_data``        out  128    parity word
``drn_last``        out  1      word 255 of a strip
``drn_parity``      out  1      0 P, 1 Q
``drn_ttag``        out  16     TTAG of the slot
``vrd_valid``       out  1      verdict valid
``vrd_ready``       in   1      verdict advance stop
``vrd_pass``        out  1      verdict result
``vrd_ttag``        out  16     TTAG of the PDU
``vrd_datao``       out  16     DATAO bits 15:0 of the PDU
``idle``            out  1      nothing in flight and no slot in DRAIN
``mbist_start``     in   1      MBIST run request, a level (rises as in 11.2)
``mbist_done``      out  1      MBIST finished, a level
``mbist_fail``      out  10     MBIST failure per SRAM, a level
``scan_en``         in   1      scan shift enable
``scan_mode``       in   1      scan test mode
``scan_in``         in   3      scan chain inputs
``scan_out``        out  3      scan chain outputs
==================  ===  =====  ==========================================

6.2 Transfer rule
-----------------

The input, drain and verdict ports follow one rule. A transfer takes place in
every cycle in which valid is 1 at the receiver's pins, whatever the state of
ready. Ready is an advance stop. When ready falls at the pins in cycle ``r``,
the sender may still present a beat in cycles ``r`` and ``r + 1``, and presents
none from cycle ``r + 2`` until the first cycle in which ready is 1 at the pins
again, in which it may present a beat. The receiver therefore lowers ready
while it still has room for three more beats: the two that may follow and the
one that its own output register adds. Each receiver reserves these entries.

=========  ================  ==========================================
Port       Sender, receiver  Reserved entries at the receiver
=========  ================  ==========================================
input      top, slice        3 in the slice's input buffer
drain      slice, top        3 in the top's drain word buffer
verdict    slice, top        3 in the top's verdict buffer
=========  ================  ==========================================

``in_ready`` is 0 while the slice is in reset, while MBIST runs, and until the
slice has cleared its slot table after either. ``in_ready``, ``drn_valid`` and
``vrd_valid`` are 0 from the fourth rising edge of ``clk`` that samples
``rst_n`` at 0. ``in_keep`` is all ones on every sub-beat but the last of a PDU,
where it is contiguous from byte 0 and not zero. ``in_last`` marks the last
non-empty sub-beat of a PDU.

6.3 Configuration
-----------------

``cfg_valid`` carries one write in each cycle in which it is 1. A write takes
effect in the slice no later than four cycles after it is presented at the
slice pins. ``rpe_cfg`` counts that time before it returns a configuration
credit. After a reset or MBIST the slice takes writes from the cycle after the
one in which ``in_ready`` is first 1 again, which is also the first cycle in
which a sub-beat can arrive. A write presented earlier may be lost.

7. Power register and sequencing
================================

7.1 Fields
----------

CLAMP holds every slice output at its clamp value, given in section 8.
SLICE_RESET holds every slice in reset. Both reset to 1 on ``rst_n``, so after
reset the slices are clamped and in reset. ``scan_mode`` = 1 releases the clamp
while it is 1, so that scan shift reaches the slice chains. It does not change
the register and returns no credits.

7.2 Writes
----------

A write to POWER with CLAMP value ``c`` and SLICE_RESET value ``r`` is carried
out in these steps, in order. The command waits at a step until that step is
done, and the commands behind it wait too.

1. If ``c`` = 1 and the clamp is released, the clamp is requested. It is
   applied once no beat for a slice is between the ingress register and the
   slices and every slice reports ``idle``. A beat sent before the beat that
   holds the write therefore reaches its slice whole and its PDU is answered
   before the clamp. A beat sent after it either reaches its slice whole or is
   dropped and counted (section 3.1). Software quiesces traffic first,
   otherwise the command waits.
2. If ``r`` = 1 and the clamp is applied, SLICE_RESET is set. With the clamp
   released, ``r`` = 1 is ignored.
3. If ``r`` = 0 and SLICE_RESET is set, it is cleared once it has been set for
   at least 16 cycles.
4. If ``c`` = 0 and the clamp is applied, the clamp is released once
   SLICE_RESET has been clear for 64 cycles. With SLICE_RESET set, ``c`` = 0 is
   ignored.

The 64 cycles cover the slice reset pipeline (section 10) and the slot table
clear, so that a slice accepts a sub-beat in the first cycle after the clamp
is released.

7.3 Sequences
-------------

Power-down is: stop sending PDUs and wait until every parity strip has left
the egress, write POWER = 0x3, wait for the configuration credit of that beat,
drop every slice credit, then remove VDD_EC. Power-up is: restore VDD_EC, write
POWER = 0x1, then POWER = 0x0, in one beat or two. The top returns the
configuration credit of the beat that releases the clamp first, and then four
credits to each slice (section 3.1). A beat that applies and releases the
clamp, such as POWER = 0x1 then 0x0 or POWER = 0x3 then 0x0, returns its
credits in the same order.

8. Clamps
=========

While the clamp is applied, the slice outputs are replaced in the top by these
values, through instances of the kit's AND2 and OR2 cells.

========================================================  ===========
Slice output                                              Clamp value
========================================================  ===========
``in_ready``, ``drn_valid``, ``vrd_valid``                0
``drn_data``, ``drn_last``, ``drn_parity``, ``drn_ttag``  0
``vrd_pass``, ``vrd_ttag``, ``vrd_datao``                 0
``scan_out``                                              0
``idle``, ``mbist_done``, ``mbist_fail``                  1
========================================================  ===========

An unpowered slice therefore reads as idle, and as finished but failed by
MBIST.

9. Egress
=========

9.1 Parity beats
----------------

A beat is transferred in each cycle in which ``egr_tvalid`` and ``egr_tready``
are both 1. ``egr_tvalid`` stays 1, and the beat unchanged, until it is
transferred. Each parity strip is one packet of 64 beats, words ``4j`` to
``4j + 3`` in beat ``j``, with ``egr_tlast`` on beat 63. Beats of different
slices interleave. The beats of one slice keep their order, so each slice's P
strip precedes its Q strip.

When several slices have beats ready, the egress merge serves them in turn. A
stage of the merge chain gives its upstream input a weight equal to the number
of slices behind it and each of its own packers a weight of one, so that while
all six slices wait each receives one beat in six, within one beat over any
window of twelve.

9.2 Verdict status
------------------

The status port has no ready. ``egr_sts_valid`` is 1 for one cycle per verdict.
When several slices have verdicts ready, they are served in turn, one per
cycle. Verdicts of one slice keep their order.

10. Resets
==========

10.1 Minimum lengths
--------------------

Each reset must be held at least as long as the table below gives.

==================  =============  =================================================
Reset               Minimum        Reason
==================  =============  =================================================
``rst_n``           8 ``clk``      2-stage synchronizer, 1 distribution register,
                    cycles         slice boundary register, 1 slice distribution
                                   register, and the synchronous clear
``trst_n``          1 ``tck``      asynchronous clear of the TAP
                    period
SLICE_RESET         16 ``clk``     enforced by ``rpe_cfg`` (section 7.2)
                    cycles
==================  =============  =================================================

``rst_n`` reaches the top's registers through the synchronizer, so the ports
follow it a few cycles late. From the fifth rising edge of ``clk`` after
``rst_n`` falls, and for as long as it stays low, the top returns no credit,
``egr_tvalid`` and ``egr_sts_valid`` are 0, and every beat at the ingress is
ignored. The edges before it cover the synchronizer's uncertain first
sample, its two stages and the distribution register, and the fifth edge
clears the registers. The sender is reset by the same ``rst_n`` and sends
nothing before credits return.

10.2 One domain alone
---------------------

A ``rst_n`` pulse alone clears every ``clk`` register: credits, entries, the
egress chain, slot tables and parity. It sets POWER to 0x3, so the slices are
clamped and held in reset. It leaves the TAP as it is. If a TAP MBIST request
is still set after the reset, MBIST runs again once the slices leave reset.

A ``trst_n`` pulse alone puts the TAP in Test-Logic-Reset, loads IDCODE and
clears the MBIST request. A slice in MBIST leaves it and clears its slot table
and parity. A slice not in MBIST is not affected.

SLICE_RESET alone clears the slices and leaves the top. Since it can be set
only while the clamp is applied, no beat is in flight across a slice port.

11. Test access
===============

11.1 TAP
--------

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures
0b0001. It has no boundary-scan register, so EXTEST, SAMPLE and PRELOAD are not
provided.

===========  ======  ======  ========================================================
Instruction  Code    Length  Data register
===========  ======  ======  ========================================================
IDCODE       0b0001  32      identification, loaded in Test-Logic-Reset
MBIST_CTRL   0b1000  6       bit ``s`` requests MBIST of slice ``s``
MBIST_STAT   0b1001  66      bits 5:0 done per slice, bits 65:6 fail, 10 per slice
DROP_COUNT   0b1010  32      bits 15:0 beats with destination 6, 31:16 beats for clamped slices
BYPASS       0b1111  1       bypass, also every unlisted code
===========  ======  ======  ========================================================

A DR scan of MBIST_CTRL captures its present value.

The IDCODE value is 0x1E0C0001 by default, a parameter of ``rpe_tap`` that the
integrator sets. The data registers shift least significant bit first. TDO
changes on the falling edge of ``tck``.

11.2 MBIST
----------

Setting bit ``s`` of MBIST_CTRL starts March C- on the ten SRAMs of slice ``s``
in parallel, at ``clk`` speed, first with an all-zero background and then with
a checkerboard. ``mbist_done`` rises at the end and stays 1, and
``mbist_fail[m]`` is 1 when SRAM ``m`` (0 and 1 staging, 2 to 5 P banks, 6 to 9
Q banks) read a wrong value. A fail bit is 0 until its SRAM first reads a wrong
value and stays 1 from then on, in every cycle of the run and not only at the
end. Clearing bit ``s`` ends MBIST, clears done and fail, and clears the
slice's slot table and parity, and leaves COEF as they are. ``in_ready`` is 0
from the start of MBIST until that clear is done. Traffic to a slice in MBIST
is held back by ``in_ready``, and an open stripe is lost, so MBIST is run with
the slice quiet. MBIST resets the slice's receive unit, so the top raises the
slice's ``mbist_start`` only at a PDU boundary: once bit ``s`` is set, no new
PDU is sent to the slice, and MBIST starts when the PDU being sent has been
sent whole and the slice's ``idle`` is 1. A PDU that meets the start of MBIST
is therefore answered before it, or is held back and answered after the
clear, which has closed its slot, with a fail. The MBIST request, done and fail cross
between ``tck`` and ``clk`` as levels through two-stage synchronizers. The drop counters are read
through two-stage synchronizers too, and are read correctly only while they are
not counting.

11.3 Scan
---------

Each slice has three scan chains and the top fourteen. Slice ``s`` takes
``scan_in[3s+2:3s]`` and drives ``scan_out[3s+2:3s]``, and the top's chains
use bits 31:18. ``scan_mode`` is held at 1 for every scan test. The TAP and the
POWER register are not on any chain. ``scan_out`` carries chain data only
while ``scan_en`` is 1, and its value is undefined in the functional and
MBIST modes, where it is not sampled.
