.. ============================================================================
.. units.rst
.. Emden-RPE unit boundaries and internal ports
.. ============================================================================

==========================
Emden-RPE unit boundaries
==========================

1. Conventions
==============

Every unit is a SystemVerilog module in ``rtl/``, one module per file, named as
the file. Every ``clk`` register has a synchronous reset or none. Unit ports
``clk`` and ``rst_n`` are the clock and the synchronous active-low reset. Some
top units take further copies of the reset on input ports ending in ``_rst_n``
(section 4.5). SRAM, clock-gate, synchronizer and clamp cells are reached only
through the wrappers ``rpe_sram``, ``rpe_clock_gate``, ``rpe_sync``,
``rpe_and_cell`` and ``rpe_or_cell``. ``rpe_slice`` has one parameter,
``LANES`` (8 or 16, default 16), and ``rpe_top`` instantiates it with no
override.

2. Wrappers
===========

The wrappers hold one kit cell or macro each, except ``rpe_sync``, which holds
the two flip-flops of a synchronizer.

==================  ===============================================  ==============================================================
Wrapper             Ports                                            Content
==================  ===============================================  ==============================================================
``rpe_sram``        ``clk ce we addr[7:0] wd[127:0] rd[127:0]``      ``fakeram_256x128`` (``clk ce_in we_in addr_in wd_in rd_out``)
``rpe_clock_gate``  ``clk enable test_enable gated_clk``             ``ICGx1_ASAP7_75t_R`` (``CLK ENA SE GCLK``)
``rpe_sync``        ``clk d q``                                      two flip-flops in series, no reset
``rpe_and_cell``    ``a b y``                                        ``AND2x2_ASAP7_75t_R`` (``A B Y``)
``rpe_or_cell``     ``a b y``                                        ``OR2x2_ASAP7_75t_R`` (``A B Y``)
==================  ===============================================  ==============================================================

``rd`` is valid in the cycle after a read (``ce`` 1, ``we`` 0) and is captured
in that cycle. Every simulation uses the project's model of
``fakeram_256x128`` in ``sim/fakeram_256x128.sv``: a write stores ``wd``, and
``rd`` is unknown in every cycle after one in which ``ce`` was 0 or ``we`` was
1.

3. Slice units
==============

3.1 Data flow
-------------

``rpe_rx`` registers the input port, parses the header, looks the TTAG up in
``rpe_slots``, and passes the data words to ``rpe_crc32c`` and ``rpe_stage``.
``rpe_crc32c`` gives the verdict, which ``rpe_rx`` sends on the verdict port.
``rpe_stage`` writes each PDU into one of two staging SRAMs and reads back those
that pass, as the read-back stream. ``rpe_gf_mul`` multiplies each word by the
strip's P and Q coefficients and gives the update stream. ``rpe_parity`` runs
the read-modify-write pipeline on the eight banks, counts bytes into
``rpe_slots`` at write-back, and serves the drain reads of ``rpe_drain``.
``rpe_mbist`` takes over all ten SRAMs while MBIST runs, through multiplexers
in ``rpe_slice``.

3.2 Slot lookup
---------------

``rpe_slots`` looks a TTAG up combinationally from its registers.

=========================  ============  ======================================
Signal                     Direction     Meaning
=========================  ============  ======================================
``lkp_ttag[15:0]``         rx to slots   TTAG of the header being parsed
``lkp_hit``                slots to rx   an OPEN slot holds the TTAG
``lkp_slot[1:0]``          slots to rx   lowest such slot
``lkp_k[3:0]``             slots to rx   its k
``lkp_cancel``             slots to rx   that slot's cancel pulse
``slot_cancel[3:0]``       slots out     cancel pulse of every slot
=========================  ============  ======================================

``slot_cancel`` is 1 for a slot in the cycle of an abort of it while OPEN, in
the cycle of ``drain_done`` for it, and in the first cycle of ``clear``. Each
update carries a ``cancelled`` bit. ``rpe_rx`` loads it from ``lkp_cancel``
with the lookup, and from then on every register that holds the update, or
takes it from the register before, stores the old bit ORed with
``slot_cancel`` of the update's slot in that cycle. These registers are listed
below. ``rpe_parity`` treats an update whose bit is set as dead in every stage,
and it counts no bytes. The pulse at the end of a drain cancels any update of a
PDU that carried the count past ``k`` x 4096, so such an update cannot reach
the slot after it is opened again.

=======================  ==================================================
Unit                     Registers with a ``cancelled`` bit
=======================  ==================================================
``rpe_rx``               lookup result, end token stages 2 and 3, ``pdu_*``
``rpe_stage``            ten verdict entries, two read-back metadata entries,
                         three read-back output entries
``rpe_gf_mul``           head and spare entry, ``upd_*``
``rpe_parity``           stages 1, 2 and 3
=======================  ==================================================

3.3 Read-back and update streams
--------------------------------

Both streams are valid/ready handshakes inside the slice: a word moves in a
cycle in which valid and ready are both 1.

=====================  =================================================
Read-back signal       Meaning
=====================  =================================================
``rb_valid rb_ready``  handshake, ``rpe_stage`` to ``rpe_gf_mul``
``rb_slot[1:0]``       slot
``rb_cancelled``       the update is cancelled
``rb_strip[3:0]``      strip index, DATAO / 4096
``rb_word[7:0]``       parity word, DATAO bits 11:4 plus the word's offset
``rb_bytes[4:0]``      data bytes in this word, 1 to 16
``rb_data[127:0]``     data, lanes past ``rb_bytes`` zero
=====================  =================================================

The update stream from ``rpe_gf_mul`` to ``rpe_parity`` carries the same
fields, with ``upd_p[127:0]`` and ``upd_q[127:0]`` in place of the data, under
the names ``upd_valid upd_ready upd_slot upd_cancelled upd_word upd_bytes``. With
``LANES`` = 16 ``rpe_gf_mul`` takes one word per cycle, and with 8 one word
every two cycles.

3.4 Parity, slots and drain
---------------------------

=========================  ===================  ==========================================================
Signal                     Direction            Meaning
=========================  ===================  ==========================================================
``coef_p[9:0][7:0]``       slots to gf_mul      P coefficient of each strip
``coef_q[9:0][7:0]``       slots to gf_mul      Q coefficient of each strip
``wb_valid``               parity to slots      a live update was written back
``wb_slot[1:0]``           parity to slots      its slot
``wb_bytes[4:0]``          parity to slots      its byte count
``slot_drain[3:0]``        slots out            one-hot, the slot in DRAIN that completed first, 0 if none
``slot_ttag[3:0][15:0]``   slots out            TTAG of each slot
``drain_done``             drain to slots       the slot being drained has had its last word read
``drain_slot[1:0]``        drain to slots       that slot
``map_clear[3:0]``         slots to parity      clear the first-write map of a slot (abort, drain end, clear)
``clear``                  slice to slots,      clear slot table and maps (MBIST end), a pulse or a level
                           drain
``pipe_idle``              parity to drain      no word on the update stream or in the pipeline
``parity_idle``            drain out            ``pipe_idle``, no slot in DRAIN, no drain word in flight
=========================  ===================  ==========================================================

The slots in DRAIN form a queue in the order in which they completed, and
``slot_drain`` shows its head. A slot enters DRAIN and the queue together, from
one signal, so the two never disagree. When the write-back that completes a
stripe is counted in the cycle in which an abort of the slot is carried out,
the abort wins: the slot becomes FREE, its map is cleared, and it is neither
queued nor drained. ``drain_done`` is a single-cycle pulse in the
cycle in which the read of Q word 255 is granted. During the pulse
``slot_drain`` already shows the next slot in the drain order, so
``rpe_drain`` takes it over in the same cycle and the reads of consecutive
drains follow without a gap. The finished slot is FREE from the next cycle, and
its map is cleared one cycle later, after the last read has captured its map
bits. The slice's ``idle`` is ``parity_idle`` and
the idle state of the receive, staging and MBIST units.

``rpe_parity`` keeps a first-write map of one bit per slot and word (4 x 256).
An update whose word has its bit clear treats the bank's word as zero, and a
drain read of such a word returns zero, so a slot starts from zero without a
clear write to the banks. Clearing a slot clears its 256 bits in one cycle.
This takes the place of the plan's clear sweep, which the plan allows.

The banks serve the write-back of stage 3 first, then drain reads, then
update reads. A write-back takes its bank pair three cycles after its read and
never waits. An update waits while a write-back holds its banks, while its
read would take the drain's bank, or while its write-back would meet the
drain. The write-backs of the next three cycles are already in stages 1 to 3,
so while ``dr_req`` stays 1 the drain's bank at an update's write-back is
known exactly, and a drain that keeps requesting is never refused. Only the
write-backs in flight when ``dr_req`` rises can take a drain read's bank,
which costs a drain a few cycles at its start. The drain waits for nothing but
write-backs, so it always moves on, and an update waits only until the drain
has passed its bank.

An update whose first-write bit is clear takes zero for the bank's word, so it
needs no bank read and leaves that bank to the drain. With ``LANES`` = 8 an
update comes every two cycles, so its read and its write-back meet the drain
at every bank offset in turn. At ``k`` = 1, where both must run at full rate,
every update is a first write. The bit is looked up one cycle ahead of the
update's issue.

With ``LANES`` = 8 the multiplier absorbs a wait of one cycle but not of two,
and an update whose read would take the drain's bank would otherwise wait a
second cycle for its write-back to miss the drain. An update that has waited
one cycle therefore issues without regard to where its write-back meets the
drain, and that write-back refuses the drain one cycle. An update then waits
a second cycle only while its read would still take the drain's bank, and
the drain, which runs faster than it needs to at ``k`` of 2 or more, gives up
the cycles. A first write waits at most one cycle for a drain that
keeps its rate, so at ``k`` = 1 the drain keeps every cycle. With ``LANES`` =
16 every wait costs the stream a cycle, and this rule is not built.

The drain read port of ``rpe_parity``, used by ``rpe_drain``:

=========================  ==================================================
Signal                     Meaning
=========================  ==================================================
``dr_req``                 ``rpe_drain`` asks for a read
``dr_slot[1:0]``           slot
``dr_parity``              0 P, 1 Q
``dr_word[7:0]``           word
``dr_grant``               the read is issued this cycle
``dr_rvalid``              read data valid, a fixed two cycles after the grant
``dr_rdata[127:0]``        the word, zero where the first-write map is clear
=========================  ==================================================

3.5 SRAM ports
--------------

``rpe_parity`` drives the eight banks, P words in banks 0 to 3 and Q words in
banks 4 to 7, with ``bank_ce[7:0] bank_we[7:0] bank_addr[7:0][7:0]
bank_wd[7:0][127:0]`` out and ``bank_rd[7:0][127:0]`` in. P word ``w`` of slot
``s`` is in bank ``w mod 4`` at address ``64s + w / 4``, and Q word ``w`` in
bank ``4 + (w mod 4)`` at the same address. ``rpe_stage`` drives the two
staging SRAMs as ``stg_ce[1:0] stg_we[1:0] stg_addr[1:0][7:0]
stg_wd[1:0][127:0]`` out and ``stg_rd[1:0][127:0]`` in. ``rpe_mbist`` drives all
ten as ``mb_ce[9:0] mb_we[9:0] mb_addr[9:0][7:0] mb_wd[9:0][127:0]`` out and
``mb_rd[9:0][127:0]`` in, with SRAM ``m`` numbered as MBIST_STAT gives it
(0 and 1 staging, 2 to 9 banks 0 to 7). ``rpe_slice`` selects ``rpe_mbist``
while ``mb_active`` is 1.

3.6 Parity unit ports
---------------------

The four parity units have these ports, besides ``clk`` and ``rst_n``.
``rpe_slice`` connects each port to the signal of the same name.

================  ==========================================================================
Unit              Ports
================  ==========================================================================
``rpe_slots``     ``clear cfg_valid cfg_addr cfg_data lkp_ttag lkp_hit lkp_slot lkp_k
                  lkp_cancel slot_cancel coef_p coef_q wb_valid wb_slot wb_bytes
                  slot_drain slot_ttag drain_done drain_slot map_clear``
``rpe_gf_mul``    parameter ``LANES``, ``rb_valid rb_ready rb_slot rb_cancelled rb_strip
                  rb_word rb_bytes rb_data coef_p coef_q slot_cancel upd_valid upd_ready
                  upd_slot upd_cancelled upd_word upd_bytes upd_p upd_q``
``rpe_parity``    ``upd_valid upd_ready upd_slot upd_cancelled upd_word upd_bytes upd_p upd_q
                  slot_cancel map_clear wb_valid wb_slot wb_bytes dr_req dr_slot dr_parity
                  dr_word dr_grant dr_rvalid dr_rdata bank_ce bank_we bank_addr bank_wd
                  bank_rd pipe_idle``
``rpe_drain``     ``clear slot_drain slot_ttag dr_req dr_slot dr_parity dr_word dr_grant
                  dr_rvalid dr_rdata drain_done drain_slot drn_valid drn_ready drn_data
                  drn_last drn_parity drn_ttag pipe_idle parity_idle``
================  ==========================================================================

Two slice ports have their boundary register inside a parity unit.
``rpe_slots`` registers ``cfg_valid``, ``cfg_addr`` and ``cfg_data`` once, and
``rpe_slice`` connects them from the pins with no register of its own. A write
presented at the pins in cycle ``c`` is in that register in ``c + 1`` and in
the slot table from ``c + 2``. The drain outputs ``drn_valid``, ``drn_data``,
``drn_last``, ``drn_parity`` and ``drn_ttag`` are registers of ``rpe_drain``
and go to the pins with no further register. ``drn_ready`` reaches
``rpe_drain`` through exactly one register in ``rpe_slice``. ``rpe_drain``
loads a new word into its output registers only in a cycle in which that
register is 1. When ``drn_ready`` falls at the pins in cycle ``r``, the last
new word is at the pins in cycle ``r + 1``, as the transfer rule of the
interface datasheet (section 6.2) allows.

3.7 Receive and staging ports
-----------------------------

``rpe_rx`` parses every sub-beat in the cycle after it reaches the slice pins,
so a verdict never waits for a staging SRAM. Only the data words wait, in an
eight-word input buffer in front of ``rpe_stage``. ``in_ready`` falls while
five words can still arrive (the word register, the input register and the
three sub-beats that the transfer rule admits after the ready register), and
while fewer than four entries of the eight-entry verdict buffer are free. The
units exchange these signals, besides ``clk`` and ``rst_n``.

=========================  ==================  ===================================================
Signal                     Direction           Meaning
=========================  ==================  ===================================================
``word_valid``             rx to crc32c        data word of a PDU, from the word register
``word_first``             rx to crc32c        first data word of the PDU
``word_last``              rx to crc32c        last data word of the PDU
``word_data[127:0]``       rx to crc32c        the word, lanes past the last data byte zero
``word_pad[3:0]``          rx to crc32c        zero lanes at the end of the last word
``check_valid``            rx to crc32c        end of a packet, in or after the cycle of its last word
``check_digest[31:0]``     rx to crc32c        DDGST of the packet
``result_valid``           crc32c to rx        three cycles after ``check_valid``
``result_match``           crc32c to rx        the digest matches the CRC32C of the data
``fill_valid fill_ready``  rx to stage         handshake of the input buffer head
``fill_first fill_last``   rx to stage         first and last data word of a PDU
``fill_data[127:0]``       rx to stage         the word
``pdu_valid``              rx to stage         verdict of a PDU that sent data words, in order
``pdu_pass``               rx to stage         the PDU passed
``pdu_slot``               rx to stage         slot found at the header
``pdu_cancelled``          rx to stage         the PDU's updates are cancelled
``pdu_strip pdu_word``     rx to stage         DATAO bits 15:12 and 11:4
``pdu_last[7:0]``          rx to stage         staging address of the last word
``pdu_bytes[4:0]``         rx to stage         data bytes in the last word, 1 to 16
=========================  ==================  ===================================================

A verdict can reach ``rpe_stage`` before the words of its PDU have left the
input buffer. ``rpe_stage`` keeps verdicts in a ten-entry queue and takes one
only when its buffer holds the whole PDU. A failing PDU's buffer is then freed,
and a passing one is read back in verdict order. A buffer is free again in the
cycle after its last read is issued, and the next PDU's first word waits for
it, so a write and a read never meet in one staging SRAM.

4. Top units
============

``rpe_top`` holds ``rpe_ingress``, six ``rpe_narrow``, ``rpe_cfg``,
``rpe_egress``, ``rpe_clamp``, ``rpe_tap`` and the slices ``u_slice0`` to
``u_slice5``. Slices 0 to 2 form the north row from west to east, and 3 to 5
the south row, so column ``c`` holds slices ``c`` and ``c + 3``. The ingress
bus is registered once at the west edge and once at each column. The egress
merge chain has one flow-controlled register stage per column, from west to
east, followed by the output and skid registers at the east edge.

4.1 Ingress and narrows
-----------------------

``rpe_ingress`` registers every ingress port at the west edge and drives the
column bus. Each beat carries the index of its last kept byte in place of
``ing_tkeep``, which is enough because ``ing_tkeep`` is contiguous from byte 0.
A narrow takes the bus of its own column.

The ingress register decides for every beat to a slice whether it is taken or
dropped, from POWER.CLAMP and a hold register that stays set after a release
until the release's configuration credit has gone out. Only taken beats enter
the column bus, so no narrow sees a beat after the clamp, and the drop counter
counts at the west edge. A count of the beats taken and not yet returned as
credits, and any beat for a slice in the ingress register, give
``beats_clear``. It is 1 only once the count has also been 0 in the three
cycles before, since a slice's ``idle`` reaches ``rpe_cfg`` three cycles after
the credit of its last entry reaches the west edge. The slice credits are
registered once before the count takes them.

=========================  ==================  =================================================
Signal                     Direction           Meaning
=========================  ==================  =================================================
``bus_valid[5:0]``         ingress to narrow   beat for slice ``s``, from the register of its column
``bus_data[2:0][511:0]``   ingress to narrow   beat data, one register per column
``bus_index[2:0][5:0]``    ingress to narrow   index of the last kept byte
``bus_last[2:0]``          ingress to narrow   last beat of a packet
``narrow_credit[5:0]``     narrow to ingress   an entry was freed, one pulse per credit
``beats_clear``            ingress to cfg      no slice beat from ingress register to slices
``config_valid``           ingress to cfg      configuration beat in the west register
``config_data[511:0]``     ingress to cfg      its data
``config_present[7:0]``    ingress to cfg      command ``c`` has all eight bytes kept
``config_credit``          cfg to ingress      a configuration beat has been carried out
``dest_drops[15:0]``       ingress to tap      beats with destination 6, saturating
``clamp_drops[15:0]``      ingress to tap      beats for slices dropped by the clamp, saturating
=========================  ==================  =================================================

A narrow sends sub-beat ``j`` of its oldest entry while its registered copy of
``in_ready`` is 1, and frees the entry with its last non-empty sub-beat. The
credit pulses of the east column pass one relay register in column 1 on their
way to the ``ing_credit`` register.

A narrow also starts its slice's MBIST. It takes the slice's MBIST_CTRL bit
through ``rpe_sync`` and, while the bit is 1, sends no first sub-beat of a
PDU. ``mbist_start`` rises once no PDU is open, four cycles have passed since
the last sub-beat, so that the slice's ``idle`` past the clamp counts it, and
that ``idle`` is 1. It falls with the bit, and the narrow sends again seven
cycles later, when the slice has lowered ``in_ready`` for its MBIST and the
clear after it. Beats that wait keep their entries, so their credits wait too.

=========================  ==================  =================================================
Signal                     Direction           Meaning
=========================  ==================  =================================================
``mbist_request[5:0]``     tap to narrow       MBIST_CTRL, a level in the ``tck`` domain
``idle[5:0]``              clamp to narrow     ``idle`` past the clamp cells
``mbist_start[5:0]``       narrow to slice     MBIST run request on ``clk``
=========================  ==================  =================================================

4.2 Configuration and clamps
----------------------------

``rpe_cfg`` keeps a copy of CLAMP and of SLICE_RESET in each column, passed
from column to column, so column ``c`` follows the POWER register ``c + 1``
cycles late. The CLAMP copy drives the clamp cells of the column, and the
SLICE_RESET copy is the ``rst_n`` register of the column's two slices. The
clamp enable is the CLAMP copy forced to 0 while ``scan_mode`` is 1. Slice
writes leave through one register per column, shared by the column's two
slices. The ``idle`` flags are registered at their column, and those of the
east column pass a relay register in column 1. A POWER write sets CLAMP only
in a cycle in which ``beats_clear`` and every registered ``idle`` flag are 1,
so the clamp cells close on empty narrows and idle slice ports.

=========================  ==================  =================================================
Signal                     Direction           Meaning
=========================  ==================  =================================================
``clamp``                  cfg to ingress      POWER.CLAMP, for drops and credit return
``clamp_enable[2:0]``      cfg to clamp        column copy of CLAMP and not ``scan_mode``
``slice_rst_n[5:0]``       cfg to slice        core reset and not the column's SLICE_RESET copy
``cfg_valid[5:0]``         cfg to slice        write to slice ``s``
``cfg_addr[2:0][7:0]``     cfg to slice        address, one register per column
``cfg_data[2:0][31:0]``    cfg to slice        data, one register per column
``slice_idle[5:0]``        clamp to cfg        ``idle`` past the clamp cells
=========================  ==================  =================================================

``rpe_clamp`` is placed once per slice. It holds 185 ``rpe_and_cell`` and 12
``rpe_or_cell`` instances and has no register.

4.3 Egress
----------

``rpe_egress`` holds one ``rpe_packer`` and one ``rpe_verdict_buffer`` per
slice, and two chains of ``rpe_merge_stage``, one for parity beats and one for
verdicts. A beat on the parity chain is 533 bits: ``egr_tdata`` in bits 511:0,
``egr_tuser`` in 528:512, ``egr_tlast`` in 529 and ``egr_tid`` in 532:530. A
verdict is 36 bits: slice, pass, TTAG and DATAO from the top down.

=========================  ==================  =================================================
Signal                     Direction           Meaning
=========================  ==================  =================================================
``beat_valid``             packer to stage     a complete 512-bit beat is held
``beat_valid_next``        packer to stage     ``beat_valid`` of the next cycle
``beat[532:0]``            packer to stage     the beat with its tags
``beat_take``              stage to packer     the stage loads the beat in this cycle
``head_valid``             buffer to stage     the verdict buffer is not empty
``head_valid_next``        buffer to stage     ``head_valid`` of the next cycle
``head[35:0]``             buffer to stage     its oldest verdict
``head_take``              stage to buffer     the stage loads the verdict in this cycle
``up_valid``, ``up_data``  stage to stage      output register of the stage to the west
``up_valid_next``          stage to stage      ``up_valid`` of the next cycle
``up_ready``               stage to stage      the skid register is empty, a register output
=========================  ==================  =================================================

A packer has a four-word assembly register and a beat register, and word 3 of
a beat goes straight to the beat register when that is free. It keeps
``drn_ready`` high while at most four words are held after the current cycle,
counting its port register, which leaves room for the three words that may
follow a fall. A verdict buffer has four entries and keeps ``vrd_ready`` high
only while it will be empty. A merge stage loads its output register from the
skid register, the upstream input or one of its two local inputs. The upstream
input has ``UPSTREAM_WEIGHT`` turns in each round (0, 2 and 4 for columns 0, 1
and 2) and each local input one, and a turn whose source is empty passes to
the next source that has a beat. The east output and skid registers are a
stage with no local inputs, whose output register drives ``egr_*``. The skid
data register takes every upstream beat that arrives while it is empty,
whether or not the beat also passes on in that cycle, and its contents count
only while its valid bit is set. Its clock gate therefore does not wait for
``out_ready``, which at the east stage is the ``egr_tready`` port.

A stage computes the grant of the next cycle from the ``_next`` valids and
its own next state, and registers it as a one-hot source select, with one
copy per 32 bits of the output register. The wide output multiplexer is
therefore selected from registers only, and the grants, takes and turns are
those of a stage that decides in the cycle of the load. The packer selects
word 3 of its beat register, and the narrow the sub-beat of its oldest entry,
the same way, so no control register of the top drives more than 32 bits of
a data path.

4.4 TAP
-------

``rpe_tap`` registers ``mbist_done`` and ``mbist_fail`` of every slice on
``clk`` past the clamp cells, then takes them and both drop counters into the
``tck`` domain through ``rpe_sync``. Its ``mbist_start`` outputs come straight
from the MBIST_CTRL update register, which Test-Logic-Reset and ``trst_n``
clear, and go to the narrows (section 4.1). The
instruction and data registers are updated on the rising edge of ``tck`` that
leaves Update-IR or Update-DR.

4.5 Reset distribution
----------------------

``rpe_top`` registers the synchronized ``rst_n`` once for distribution, in one
``(* keep *)`` register per block that the floorplan places on its own. Every
copy loads the synchronizer output directly, so every register of the top is
cleared the same number of cycles after ``rst_n``, and the keep attribute
stops synthesis from merging the copies. The units take them on these ports.

==========  ===========================  ======  ====================================================
Unit        Port                         Copies  Registers reset
==========  ===========================  ======  ====================================================
ingress     ``rst_n``                    1       west edge registers, credit return, beat count, drops
ingress     ``column_rst_n[2:0]``        3       valid register of column ``c`` and its ``bus_valid``
cfg         ``rst_n``                    1       every register of ``rpe_cfg``
narrow      ``rst_n``                    6       pointers, count and slice port registers
narrow      ``group_rst_n[3:0]``         24      select register of group ``g``
egress      ``packer_rst_n[5:0]``        6       packer of slice ``s``
egress      ``verdict_rst_n[5:0]``       6       verdict buffer of slice ``s``
egress      ``chain_rst_n[2:0]``         3       parity merge stage of column ``c``
egress      ``status_rst_n[2:0]``        3       status merge stage of column ``c``
egress      ``output_rst_n``             1       east output stage and ``egr_sts_valid``
==========  ===========================  ======  ====================================================

The narrow copies are counted over the six narrows. All 54 copies are stages
of the top's scan chains, and each is placed in the floorplan region of the
block that it clears.
