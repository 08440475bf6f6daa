.. ============================================================================
.. rpe_slice_eco_1.rst
.. Timing ECO on the routed slice, first trials
.. ============================================================================

===================================================
rpe_slice_eco_1: timing ECO on the routed slice
===================================================

1. Setup
========

``flow/scripts/eco.tcl`` repairs the routed slice in place: it loads the
routed database, extracts parasitics with OpenRCX, runs ``repair_design``
and ``repair_timing`` (setup, then hold), legalizes only the new and resized
cells, destroys the wires of every net whose pins changed, and routes those
nets again with incremental global routing and ``detailed_route``. It was
tried on a copy of the rebuilt slice of ``rpe_slice_final_1`` (section 5),
which missed setup by 83.7 ps and hold by 16.8 ps at sign-off.

2. Results
==========

The extraction read the same slack as sign-off, so the repair works on true
figures:

==============================  ============  ============
Figure                          Before        After repair
==============================  ============  ============
setup WNS, SS (ps)              -83.72        -21.96 (est.)
setup TNS, SS (ps)              -5,630        --
hold WNS (ps)                   -16.82        +10.0 (est.)
buffers added                   --            342 + 182
cells changed, nets rerouted    --            569, 1,055
==============================  ============  ============

The figures after repair rest on placement estimates for the changed nets
and were never extracted, because no trial finished routing:

========  ================================  ==========  ===========  ==========================
Trial     Edit                              Pin access  Peak memory  End
========  ================================  ==========  ===========  ==========================
1         full repair, 4,617 nets marked    --          26.5 GB      857,021 violations at 30%
                                                                     of iteration 0, stopped
2         full repair, 988 nets marked      8:26        22.0 GB      stopped at 20% of
                                                                     iteration 0 after 33 min
3         24 wires destroyed                8:06        22.3 GB      ``DRT-1231`` after 26 min
========  ================================  ==========  ===========  ==========================

3. Diagnosis
============

The detailed router of this OpenROAD (26Q2) keeps the wires of untouched
nets and routes only nets without wires, as the 18 violations of trial 3
show. Its first iteration still builds and checks every routing region of
the die, after pin access on the whole design, so even a tiny edit costs
over half an hour and 22 GB on four threads. The 857,021 violations of trial
1 most likely came from the incremental global route, which without
``-allow_congestion`` rips up every net through an overflowed cell; this was
read from the tool's source and not measured. Trial 3 stopped on a pin
without an access point on a net it had not touched, as described for this
kit in the sign-off tool's notes.

4. Decision
===========

A full ECO run would take about an hour on four threads, longer than the
global-route repair it would replace, so the ECO stage is not part of the
flow yet and the last violations of the slice are closed at global routing
instead. The options left are to hold the untouched nets fixed as special
nets while the changed nets are routed, or to retry with the wires of nets
named by ``DRT-1231`` destroyed as well.
