======================================================
Run V1: the boundary nets' capacitance, flat and views
======================================================

Release 1.3's views read the output ``u_corr3/unl_energy[0]`` with 0.0133 pF of wire between
the partition's pin and the top's net, where flat timing read 0.0090 pF for the joined net
(run G1, review row R24). V1 read C19's hand-off set (netlists, SPEFs and views of both levels)
in sessions of its own, to find which side is wrong. The hand-off's SPEFs scale capacitance by
1.12 at slow and 0.88 at fast through ``C_UNIT``, and every figure below carries that scale.

1. Parts of three boundary nets
===============================

Three partition outputs were read at slow: ``u_corr3/unl_energy[0]`` (the worst in G1),
``u_corr1/unl_corr[19]`` (no coupling at its port) and ``u_corr1/scan_out[2]`` (the shift miss).
Each is driven by an ``sg13g2_buf_4``, whose output pin has no capacitance. Capacitance is in
pF.

=============================================  ==============  ==============  ==============
Part                                           unl_energy[0]   unl_corr[19]    scan_out[2]
=============================================  ==============  ==============  ==============
partition SPEF, net total                      0.00725         0.00526         0.00870
partition SPEF, ground                         0.00267         0.00425         0.00316
partition SPEF, coupling                       0.00458         0.00101         0.00555
partition SPEF, coupling on the port node      0.00458         0               0.00555
partition SPEF, resistance (ohm)               73.6            155.9           75.8
top SPEF, net total                            0.03738         0.02752         0.07858
top SPEF, coupling                             0.01636         0.00777         0.04477
top SPEF, resistance (ohm)                     192.5           231.0           399.4
port node, ground (partition + top)            0.00134 +       0.00003 +       0.00140 +
                                               0.00211         0.00033         0.00039
flat session, wire, as released                0.04005         0.03279         0.08173
flat session, wire, coupling kept              0.04463         0.03279         0.08728
view, pin capacitance                          0.0073          0.0053          0.0087
=============================================  ==============  ==============  ==============

The flat session reads the top's SPEF and then each partition's with ``read_spef -path``, which
merges the partition's port net into the top's net. The port node is one node, and both sides'
ground capacitance lands on it. When the reader grounds a coupling capacitor it keeps it only if
the node belongs to the partition's own net, and the port node belongs to the top's, so every
coupling capacitor on the port node was dropped. Over all 632 boundary nets the released
reading equals the two SPEFs' totals less the partition's port-node coupling, to within
6e-7 pF. That coupling is 0.384 pF over 192 nets, all outputs, and up to 0.0061 pF on one net.
No capacitance was counted twice.

2. Which side was wrong
=======================

Flat timing under-counted. At ``unl_energy[0]`` it read 0.04005 pF of wire against the two
SPEFs' 0.04463 pF, short by the partition's 0.00458 pF of port-node coupling, the same shape as
G1's 0.0043 pF on C17. The views are right. The view's output arc is the pin's arrival plus the
buffer's delay at the load less its delay at the partition's own load, so the arc's load axis is
the buffer's whole load, and the view's pin capacitance equals the partition net's SPEF total
within 0.00005 pF on all 74 outputs at every corner. The partition's wire is counted once, but
lumped at the driver with none of its resistance in front, which puts about 0.0017 pF more
effective load on the buffer than flat timing does. Coupling between top wires and partition
wires is in neither extraction, and neither session can count it.

3. Fix
======

``tests/flat/flat_timing.tcl`` reads both SPEFs with ``-keep_capacitive_coupling``, and
``tests/flat/boundary_caps.tcl`` holds every boundary net's wire to the sum of its two SPEFs'
net totals within 0.0001 pF, and fails the flat check otherwise. On the released reading it
failed at every mode and corner, at slow with 192 of 632 nets beyond 0.0001 pF and the worst
0.00614 pF short, and with the fix every net passes. The flat and views checks now also run at
the typical corner, from the hand-off's typical SPEFs, so the typical view is compared like the
others. Flat setup and hold at slow and fast and the flat clock reports did not change, since
internal paths set the worst slacks: func slow setup +0.065 ns, hold +0.185 ns, func fast hold
+0.064 ns, flat ``core_clk`` skew 0.538 ns.

4. Guard band
=============

With flat timing corrected, the views were read again without a band (regenerated from C19's
routed partition, one corner a session, and equal byte for byte to C19's views without their
band). The residue is small, and it is the lumped wire of section 2.

=====================  ==================================  ==================================
Session                worst hold optimism, data outputs   worst hold optimism, scan outputs
=====================  ==================================  ==================================
slow                   +0.0014                             none
typical                +0.0033                             none
fast                   +0.0034                             +0.0003
=====================  ==================================  ==================================

Release 1.4 keeps a band of about twice the residue: 0.003 ns at slow and 0.007 ns at typical
and fast on the data outputs, and 0.002 ns on the scan outputs at every corner, where 1.3 had
0.015, 0.015 and 0.010 ns and 0.004 ns. The band is a cell delay, so the cell derate scales it:
it lifts a port's hold reading by 0.95 times the band and moves its setup reading, in the
optimistic sense, by up to 1.12 times the band at slow, 0.0034 ns there and 0.0074 ns at
typical and fast. With residue-sized bands on C19 (0.003, 0.005 and 0.005 ns) every session
passed, the worst reading -0.022 ns in setup at ``u_corr1/scan_out[2]`` in shift at slow, with
no port optimistic in hold. The release's bands were first read in run C21, the clean run of
release 1.4, where every port lies within 0.025 ns in all six sessions and none reads
optimistic in hold. The worst reading there is -0.0247 ns in hold at ``u_corr1/scan_out[4]`` in
shift at slow, pessimistic, and 0.0019 ns of it is the scan outputs' band at slow, which no
measured residue asked for.

5. Early and late libraries
===========================

The timer can read an early and a late library for a corner (``read_liberty -min`` and
``-max``), which would let a hold band sit in the early view alone. Every reader of the views
would then have to load both files, and a session that read only one would use it for both
without a warning, which is how the flow's own sessions and sign-off read a corner. With a
setup effect of at most 0.0074 ns the hand-off keeps one view per corner and mode, read for both
early and late paths.
