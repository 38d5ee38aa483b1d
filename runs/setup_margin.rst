================================================================
Runs H1 to H3: the partition's setup margin with the spares in
================================================================

The partition's setup slack at slow fell from +0.138 ns in run C17, without spares, to +0.065
ns in C18 and C19, with 23 spare clusters fixed before global placement (review row R27). The
cause is the hold repair after the clock tree, not the clusters' places. H1 to H3 ran the
partition from C18's power grid in folders of their own at four threads, and reproduced C18
byte for byte up to the tree when nothing was changed.

1. Worst paths
==============

The worst paths were read at slow in mode func, at placement on the placement estimate and on
the routed databases with their extraction.

=====================  =================================  =================================
Stage                  C17                                C18
=====================  =================================  =================================
placement              +0.336, SRAM read to               +0.439, SRAM read to
                       ``capture[5]``                     ``capture[0]``
tree, before repair    +0.099                             +0.175
tree, after repair     +0.097                             +0.063
global route           -0.598, lane 5, delay cell         -0.822, lane 6, delay cell
routed                 +0.138, SRAM read to               +0.065, lane 6 accumulate,
                       ``capture[5]``                     ``energy_product[0]`` to
                                                          ``energy_total[32]``
=====================  =================================  =================================

At placement C18 is 0.10 ns better than C17, so the loss comes in at the tree. Cell delay makes
up over 99% of every listed path, and the wire's own delay is 0.005 to 0.054 ns.

2. Cause
========

Hold repair after the tree put a delay cell (``hold8568``, ``sg13g2_dlygate4sd3_1``) on
``g_lane[6].u_lane.energy_product[0]``, to lift the hold of ``energy_total[1]`` at fast from
0.079 ns to the 0.08 ns margin. The same net starts the carry chain into ``energy_total[26]`` to
``[33]``, so the lane's setup slack at slow fell from 0.637 to 0.063 ns. At sign-off that hold
path keeps 0.468 ns at fast, so the cell is not needed there. C17 carries the same kind of cell
in lanes 0 and 5, where it also cost 0.45 to 0.6 ns but stayed off the worst path.

The table below gives each lane's delay cell on its accumulate chain, read on the tree stage's
database, with the hold at fast once the cell is taken out, and the setup at slow with and
without the cell.

=========  ============  ==================  ========================
Run, lane  Delay cell    Hold without (ns)   Setup with, without (ns)
=========  ============  ==================  ========================
C17, 5     ``hold8312``  0.075               0.269, 0.717
C17, 0     ``hold8317``  0.062               0.602, 1.214
C18, 0     ``hold8565``  0.069               0.484, 1.092
C18, 6     ``hold8568``  0.079               0.063, 0.637
=========  ============  ==================  ========================

The clusters do not lie on the path. Lane 6's nearest cluster is 21.8 um from a cell of the
path, and its cells moved 65 um on average against C17. Two controlled runs from C18's grid
moved only the spares. Both kept the accumulate loops within the 0.3 to 0.45 ns that each lane
varies by from run to run, and neither put a delay cell on an accumulate chain.

=====  ===========================================  =========  ==========  ==============
Run    Change                                       Placement  Tree        Global route
=====  ===========================================  =========  ==========  ==============
C18    as released                                  +0.439     +0.063      -0.822
H1     no spare clusters                            +0.394     +0.155      not run
H2     lattice seeded farthest-first (23 clusters,  +0.456     +0.205      -0.339
       reach 218.3 um)
=====  ===========================================  =========  ==========  ==============

A moved lattice would win the margin back only where it happened to change the lanes that fall
under the hold margin, so the lattice stays as released.

3. Fix
======

The hold repair after the tree now keeps 0.2 ns of setup slack on every path that it delays
(``CTS_HOLD_SETUP_MARGIN`` in ``flow/cts.mk``, the partition only). Hold misses that it leaves
are mended by the repair rounds on the routed layout, which read the real parasitics. H3 ran the
change from C18's placement through sign-off's parasitics.

=====================  ====================  ========================
Stage                  Setup slow (ns)       Hold slow, fast (ns)
=====================  ====================  ========================
tree                   +0.168 (C18 +0.063)   +0.060, +0.067 (C18 the same)
global route           -0.393 (C18 -0.822)   -0.040, -0.021 (C18 the same)
routed                 +0.137 (C18 +0.065)   +0.184, +0.023 (C18 +0.185, +0.021)
=====================  ====================  ========================

H3's worst routed path is the tile SRAM read into ``u_tile_control.capture[4]``, as in C17, and
lane 6 keeps +0.751 ns with no delay cell. H3 passed the open check and found nothing to repair
in its routed rounds. No clock check, view or sign-off was run on H3, and the top keeps its
stock hold repair, since no such path limits it.
