=================================================
Run V2: the scan outputs' hold reading and band
=================================================

In runs C21 and C22 the views read ``u_corr1/scan_out[4]`` 0.0247 and 0.0225 ns pessimistic in
hold in mode shift at slow, against flat timing, close to the 0.025 ns tolerance of the
``abstract`` check (review row R30). The guard band on the scan outputs (0.002 ns at every
corner and mode) had been set from a residue read at fast alone. V2 read the path piece by
piece on copies of C22's routed partition, views, hand-off and flat reports, regenerated the
views with the stage's own command, and reran the check against C22's flat reports.

1. Residues by mode and corner
==============================

Run V1's unbanded views (C19) read the buffered data outputs 0.0014, 0.0033 and 0.0034 ns
optimistic in hold at slow, typical and fast, equal in both modes. The scan outputs are timed in
mode shift alone, since func holds ``scan_en`` at 0, and V1 read them optimistic only at fast
(0.0003 ns).

2. The path
===========

Both sessions time the path from ``u_corr1/unload_shift_q`` through the partition's port buffer
to the top port ``scan_out[10]``. The table compares its pieces at slow in mode shift, hold.

=====================================  =========================  ==========================
Piece                                  Flat                       View
=====================================  =========================  ==========================
port buffer output, load               0.2540 pF, slew 0.3405     0.2539 pF, slew 0.3404
boundary net to ``place12651/A``       0.1175 ns, slew 0.4141     0.0891 ns, slew 0.3853
``place12651`` (``sg13g2_buf_4``)      0.3210 ns                  0.3141 ns
arrival at ``scan_out[10]``            4.1108 ns                  4.0976 ns
required (early reference + 0.05)      2.5263 ns                  2.4860 ns
hold slack                             1.5845 ns                  1.6116 ns
=====================================  =========================  ==========================

The check reported 1.5620 ns for the view, 0.0225 ns below flat. Three pieces make it up.

* **The check, 0.0093 ns.** A path to a top port takes the port's budget from a reference
  register's clock, which the two sessions choose differently (flat ``u_corr0/energy_chain[248]``
  at 2.9069 / 2.4763 ns late and early, the views ``u_context_queue.entry[81]`` at 2.8573 /
  2.4360 ns). The check moves the view's reading onto flat's reference. For an output it took
  the late difference (0.0496 ns) on a hold path and the early one on a setup path, but the
  timer's required time uses the early arrival on hold paths and the late one on setup paths
  (0.0403 ns here). Corrected, the port's setup reads +0.0001 ns.
* **The band, 0.0019 ns** (0.002 ns scaled by the early derate).
* **The view, 0.0113 ns.** The partition's port wire has 116.6 ohm (0.0079 pF at slow), which
  a Liberty pin cannot carry, so the top sees the buffer's own slew at the port and no
  resistance in front of its 0.246 pF. The slew at the top's first buffer is 0.3853 against
  0.4141 ns, which takes 0.0069 ns off that buffer's delay, and the boundary net arrives 0.0040
  ns early.

The load (0.2539 against 0.2540 pF) and the derates (0.95 early on cells and nets alike) are
not the cause. The arc's table is linear in load, and the clock slew at the pin (0.043 ns) lies
below the first grid point (0.05 ns), so about 0.004 ns is read along the table's slope.

3. Fix
======

The check moves an output's reading by the late difference on a setup path and by the early
one on a hold path (``tests/flat/abstract_compare.tcl``). Read so, the unbanded scan outputs are
pessimistic at slow (-0.0005 ns at best) and 0.0010 and 0.0019 ns optimistic at typical and
fast, which the old reading had hidden. The bands are therefore set per mode and corner: the data
outputs keep 0.003, 0.007 and 0.007 ns in both modes, and the scan outputs take none in func or
at shift slow, 0.002 ns at shift typical and 0.004 ns at shift fast. With the shift-typical
band at 0 the corrected check fails, 12 of 676 hold readings optimistic, worst +0.0010 ns at
``u_corr2/scan_out[0]``.

The table gives the worst reading (view less flat) of each session on C22's files.

======  ======  ==================================  ==================================
Mode    Corner  C22 as released                     V2
======  ======  ==================================  ==================================
func    slow    +0.0091 ``bc_address[2]`` setup      +0.0091, the same
func    typ     +0.0091 ``ld_data[20]`` setup        +0.0091, the same
func    fast    -0.0084 ``ld_data[31]`` hold         -0.0084, the same
shift   slow    -0.0225 ``scan_out[4]`` hold         -0.0113 ``scan_out[4]`` hold
shift   typ     -0.0184 ``scan_out[4]`` hold         +0.0155 ``scan_out[4]`` setup
shift   fast    -0.0158 ``scan_out[4]`` hold         +0.0168 ``scan_out[4]`` setup
======  ======  ==================================  ==================================

No port is optimistic in hold. The least pessimistic hold readings are -0.0006, -0.0033,
-0.0031, -0.0005, -0.0009 and -0.0019 ns in the order of the table.

4. Not done
===========

The flat side was C22's own reports, not rerun, since the change does not touch it. The 0.0113
ns of the port wire stays, because a view that carried the wire's effect on slew would need a
model that Liberty does not offer. The scan outputs' setup readings now lean optimistic in
shift, by up to 0.0168 ns at fast (0.0042 ns of it the band), inside the tolerance and against a
40 ns shift period. The next clean run reads the views of its own partition.

5. Run V3: the release run's views without a band
=================================================

V3 wrote C24's six views again with every band at 0, from C24's routed partition with the
stage's own command, and ran the ``abstract`` comparison against C24's top hand-off and its own
flat reports. Banding those views again gives C24's released views byte for byte, and the
comparison on the released views reproduces C24's own check. The table gives the worst hold
optimism without a band (model less flat, positive is optimistic), the band that the release
applies, and the released reading.

======  ======  ==========  ==================================  ========  ==========  ==================================  ========
Mode    Corner  Data band   Data, no band                       Released  Scan band   Scan, no band                       Released
======  ======  ==========  ==================================  ========  ==========  ==================================  ========
func    slow    0.003       +0.0014 ``u_corr3/unl_energy[33]``  -0.0015   0           not timed                           --
func    typ     0.007       +0.0033 ``u_corr0/unl_energy[33]``  -0.0034   0           not timed                           --
func    fast    0.007       +0.0034 ``u_corr0/unl_energy[33]``  -0.0032   0           not timed                           --
shift   slow    0.003       +0.0014 ``u_corr3/unl_energy[29]``  -0.0015   0           -0.0010 ``u_corr1/scan_out[0]``     -0.0010
shift   typ     0.007       +0.0033 ``u_corr3/unl_energy[33]``  -0.0034   0.002       +0.0016 ``u_corr1/scan_out[5]``     -0.0003
shift   fast    0.007       +0.0034 ``u_corr0/unl_energy[33]``  -0.0033   0.004       +0.0018 ``u_corr2/scan_out[0]``     -0.0020
======  ======  ==========  ==================================  ========  ==========  ==================================  ========

No port's residue exceeds its band in any session. The narrowest is the scan outputs at shift
typical, whose residue grew from +0.0010 ns on C22's top to +0.0016 ns on C24's, so their band
is 1.25 times the residue where the others are about twice it, and the released reading keeps
0.0003 ns from the hold rule. The band values were left as they are.
