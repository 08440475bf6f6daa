.. ============================================================================
.. integration.rst
.. Notes for integrating Emden-RPE into the DPU
.. ============================================================================

===========================
Emden-RPE integration notes
===========================

1. Placement in the DPU
=======================

Emden-RPE is delivered as the hard block ``rpe_top``, with its six slices
inside. The ingress pins lie on the west edge, the egress and status pins on
the east edge, and the clock, reset, TAP and scan pins on the south edge. The
``clk`` pin lies at the foot of the column gap between the west and middle
columns. The block routes signals up to M7 and leaves M8 and M9 to its own
power straps, which take VDD, VDD_EC and VSS from bumps at a 50 um pitch over
the block.

2. Sender
=========

The TCP offload that drives the ingress must follow the credit rules of the
interface datasheet (section 3). The points that a sender is most likely to
miss are these.

- It presents a beat no later than two cycles after the credit pulse that
  allows it, or the east-column slices fall below the stated rate.
- It keeps four credits per slice and two for configuration, and all are
  cleared by ``rst_n``.
- It sends a PDU that depends on a configuration write only after the
  configuration credit of the beat that holds the write has returned.
- It drops all slice credits when the configuration credit returns for a
  beat that writes POWER with CLAMP = 1, and regains four per slice from the
  pulses that follow the configuration credit of the beat that releases the
  clamp.

3. Write engine
===============

The egress is an AXI4-Stream master with ``egr_tready`` back-pressure. Beats
of the six slices interleave, told apart by ``egr_tid``, and each parity strip
is one packet of 64 beats. The write engine must accept interleaved packets.
The status port has no back-pressure and gives at most one verdict per cycle.

4. Power
========

VDD_EC may be removed only after the power-down sequence of the interface
datasheet (section 7.3) has applied the clamp and set SLICE_RESET, which the
returning configuration credit shows. It must be restored before the
power-up writes. The UPF gives PD_TOP on VDD and PD_EC on VDD_EC, with the
isolation at the parent, inside ``rpe_top``.

The power intent is in ``upf/rpe_top.upf``, and in ``upf/rpe_slice.upf`` for
the partition alone, in the commands of IEEE 1801-2013 (UPF 2.1). The clamps
are already in the netlist, so the isolation strategies describe them, one
pair per column of slices on its own clamp enable, and no cell is to be
inserted. OpenROAD's ``read_upf``, the only UPF reader installed, has no
supply commands and no element lists, so it stops at the first line of
either file. ``make upf-check`` reads the files instead and matches every
slice output against its clamp cell and enable in the synthesized netlist.

The supplies come from 105 bumps on the 50 um array over the block
(specification, section 7.1). The top's floorplan writes the map and the
feed points under each pad to ``results/bumps.toml``.

5. Test
=======

``scan_mode`` is held at 1 throughout any scan test and releases the clamp,
so that the slice chains are reachable. The 32 chains run from
``scan_in[i]`` to ``scan_out[i]``, and each inverts at every stage. The TAP's
IDCODE is a parameter of ``rpe_tap``, to be set to the DPU's own value.

6. Hand-off views
=================

The block is handed over as GDS, a LEF abstract, Liberty timing views at the
slow, typical and fast corners, the final netlist, SPEF, the SDC of each mode
and the UPF. The Liberty views are written from an SDC without a driving cell
on the clock port, each in a session with one corner loaded.
