=================================================================
Shared tie cells, the outline at 52% and the partition's outputs
=================================================================

1. Tie cells
============

The kit has no flop without a reset, so every flop that the RTL leaves without one is a reset
flop whose reset input is tied high. Up to release 1.1 the floorplan stage split the ties with
``repair_tie_fanout -separation 0``, one tie cell for every pin (review row R17). The split stays,
so that global placement puts each tie beside its pin, and a stage after chain stitching
(``flow/tie_share.py``, stage ``ties``) now gathers them. Seeds are taken in bands of four rows
in alternating direction, each seed takes its nearest free pins within 40 um up to the
constraints' fanout bound of eight, and one new tie at the group's median point drives them all.
Detailed placement then legalizes the ties with the other cells. The bounds and their reasons are
written beside the settings in ``flow/place.mk``: the worst group stays under 0.1 pF against the
library's default limit of 0.3 pF, a tie has no timing arc and so no slew, its output is a drain
that protects the net's gates from antenna charge, and a tie draws leakage only.

The stage's reports of both levels in run C16, equal to C17's, with the level put in front of
each line and the field of ties on ports (0 on every line) left out:

::

   fanout bound 8 (the constraints' set_max_fanout), band 15.12 um, radius 40.00 um
   correlator  sg13g2_tiehi  ties before 2799  pins 2799  ties after 484  mean fanout 5.78  widest group 104.40 um  load 74.77 fF
   correlator  sg13g2_tielo  ties before  218  pins  218  ties after  28  mean fanout 7.79  widest group  39.35 um  load 50.34 fF
   tracker     sg13g2_tiehi  ties before 3569  pins 3569  ties after 602  mean fanout 5.93  widest group  94.37 um  load 71.30 fF
   tracker     sg13g2_tielo  ties before  841  pins  841  ties after 110  mean fanout 7.65  widest group  39.35 um  load 58.97 fF

Ties that sit alone are the flops without a neighbour of their kind within 40 um, so the mean
fanout stays under eight. The scan stitcher reads a tie on a first synchronizer stage's data
input by its master, which sharing keeps.

2. The outline
==============

The floorplan stage counts the ties as they will be shared, one for every eight pins, and the
tree and repair growth of 15% is taken on the other cells only. The stage's report of C16
against C14 (release 1.1):

=======================================  ========================  ========================
Figure                                   C14 (1.1)                 C16 (1.2)
=======================================  ========================  ========================
cell area after buffer removal           344,476.5 um2             344,476.5 um2
ties, as placed and as estimated         3,017 unshared            3,023 now, 378 shared
estimated final cell area                441,735.2 um2             419,247.9 um2
core area at 52%                         1,121,990.3 um2           1,078,745.5 um2
partition outline                        1,609.92 x 714.42 um      1,581.60 x 695.52 um
partition die area                       1,150,159 um2             1,100,034 um2
die                                      3,300.00 x 2,199.96 um    3,243.36 x 2,162.16 um
die area                                 7,259,868 um2             7,012,663 um2
plain channel between partitions         39.84 um                  39.84 um
=======================================  ========================  ========================

Pins, the top's floorplan, the trunks, both power grids and the drop analyses follow the
outline by query, and no script needed a change. Sign-off measured the partition's utilization
at 51.997% (C14: 51.3%), inside the specification's goal of 51 to 53%.

3. Output port buffers
======================

3.1 Cause
---------

``buffer_ports`` gave every partition port an ``sg13g2_buf_1``, and placement left an output's
buffer up to about 0.020 pF of the partition's own wire from its pin. At ``u_corr1/unl_energy[4]``
in C14 the buffer ``output7414`` drove 0.023 pF, and the data reached the pin at 3.407 ns flat
and 3.450 ns on the view. A Liberty pin holds that wire only as a lumped capacitance, so the top
timed on the views read the outputs up to 0.063 ns pessimistic in setup and 0.045 ns optimistic
in hold at the slow corner (review row R19).

3.2 Fix
-------

``flow/port_buffers.tcl``, sourced by the partition's placement stage, buffers the outputs first
with ``sg13g2_buf_4``, moves each buffer onto the core edge at its pin, legalizes and fixes it,
and only then buffers the inputs, which are legalized around them. The inputs keep their
``sg13g2_buf_1`` where placement puts it, since every input reading already agreed with flat
timing within 0.010 ns in C14 and none read optimistic in hold, so the rule gains nothing
there. The drive covers the
constraints' 0.040 pF and the top's own wire to the unload collector, 0.003 to 0.062 pF on the
272 partition output nets of C14's top (``final_slow.spef``). The 68 data and 6 scan outputs
fill about four rows at the pins, so the farthest buffer is 38.98 um from its pin in C16
(``scan_out[0]``), against 0.020 pF of wire before. The placement stage fails if any output has
lost its held buffer.

3.3 Run C15
-----------

The first trial also marked the held buffers dont_touch, so that no later repair would resize
them in place. Run C15, a clean ``make signoff`` of commit 314cadf, stopped in the partition's
placement stage:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output7386/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net corr_chain\[258\]
   Error: place.tcl, 49 RSZ-3006

The unload chain's last register is not at the pins, so its net to the held buffer is long and
needs repair buffers, which the resizer will not put before a dont_touch pin. Commit d947c8c
holds the buffers fixed only and checks them at the end of placement. The resizer can still
resize a fixed cell, and a resized buffer that overlapped its neighbours would fail the
placement check of a later stage. No stage of C16 resized or moved one: on the final partition
of C16 all 74 outputs are still driven by a fixed ``sg13g2_buf_4``, the farthest 38.98 um from
its pin (read by a short OpenDB script on ``final.odb``).

4. Placement and global route
=============================

Both changes were judged at placement and global route, the partition first and then the top,
before either level was routed in detail (run C16; C17 gives the same figures). Setup is at the
slow corner, at placement with ideal clocks and at global route after its repair.

========================================  ==================  ==================
Figure                                    C14 (1.1)           C16 (1.2)
========================================  ==================  ==================
partition setup at placement              +0.393 ns           +0.336 ns
partition setup, hold at global route     -0.430, -0.061 ns   -0.598, -0.086 ns
partition global route overflow           0                   0
top setup at placement                    +0.043 ns           +0.064 ns
top setup, hold at global route           -0.166, +0.008 ns   -0.472, +0.035 ns
top global route overflow                 0                   0
========================================  ==================  ==================

The partition's worst path at global route is a lane's energy accumulator
(``g_lane[5].u_lane.energy_total[30]``) and the top's the drift integrator's ``running_sum[9]``,
both of the kinds that the repair rounds on extracted parasitics closed in C14. They closed again:
the partition signed off at +0.138 ns and the top at +0.069 ns.

5. Views against flat timing
============================

5.1 Run E3
----------

E3 is run C16's folder carried on from the top's detailed route, with the trunk pass's mend in
place of the stage's route (``clean_run.rst``, section 16). Its partition and views are C16's,
and its top went through the ECO, mend, final and GDS stages of commit d947c8c. ``make
own-checks`` was run there without the top's sign-off, so ``ir_sum`` had no top report and
failed, and every other check passed:

::

   PASS abstract func slow_1p08V_125C: worst difference -0.023 ns at u_corr3/unl_energy[0] setup, 0 of 16 groups beyond 0.025 ns
   PASS abstract func fast_1p32V_m40C: worst difference -0.009 ns at u_corr3/scan_in[1] hold, 0 of 16 groups beyond 0.025 ns
   PASS abstract shift slow_1p08V_125C: worst difference -0.023 ns at u_corr3/unl_energy[0] setup, 0 of 16 groups beyond 0.025 ns
   PASS abstract shift fast_1p32V_m40C: worst difference -0.015 ns at u_corr1/scan_out[0] hold, 0 of 16 groups beyond 0.025 ns

The output groups at slow, against C14's:

=====================================  ==================  ==================
Output readings, func, slow            C14 (buf_1)         E3 (held buf_4)
=====================================  ==================  ==================
worst setup difference                 -0.063 ns           -0.023 ns
worst hold difference                  +0.045 ns           +0.009 ns
groups beyond 0.025 ns (of 16)         8                   0
=====================================  ==================  ==================

Every reading is within the tolerance. The outputs are still read late on the views by a few
picoseconds, pessimistic in setup and optimistic in hold: at slow, 217 of the 296 output hold
readings are optimistic, by at most 0.009 ns (``u_corr3/unl_energy[0]``), and at fast 267, by
at most 0.006 ns. No input reads optimistic in hold. The specification counts hold optimism
anywhere as a failure, so this is a miss, although the own check, which applies the symmetric
tolerance only, passes it.

5.2 Causes tried
----------------

Three causes were read off E3's own figures. None explains the optimism at slow.

* The wire between the buffer and its pin: the hold difference of an output does not follow the
  buffer's distance from its pin (correlation -0.13 over the 296 readings at either corner).
* The top's load on the pin: no correlation (-0.01 at slow, -0.08 at fast) with the total
  capacitance of the top's net in ``final_slow.spef``.
* The views' clock transition grid (0.05, 0.2 and 0.4 ns): run E4 wrote the views again from
  E3's partition with six clock transitions (0.05, 0.1, 0.15, 0.2, 0.3 and 0.4 ns) into a folder
  of its own and compared them with E3's top. The worst hold optimism fell from 0.0057 to
  0.0032 ns at fast and from 0.0093 to 0.0087 ns at slow, and every reading stayed within the
  tolerance. The finer grid is not part of the flow.

The item stays in ``signoff/pending`` with these figures.
