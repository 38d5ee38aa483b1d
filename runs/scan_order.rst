==============================================
Run N1: scan chains that end at their pins
==============================================

Up to release 1.3 the stitcher walked each clock domain's registers in serpentine bands and cut
the walk into equal slices, so a chain ended wherever its slice ended. In C19 the partition's
``scan_out[2]`` was driven from ``g_lane[6].u_lane.corr_product[7]``, 1,348 um from its pin,
over 0.765 ns of wire and two repair buffers, and the views read that port 0.030 ns pessimistic
in setup in mode shift at slow (review row R26). N1 ran both levels through placement with the
new stitcher, and the partition on to its views, in a folder of its own at four threads. Its
global placements equal C19's cell for cell, so the figures differ from C19's by the stitching
alone.

1. Order
========

Each level's scan ports lie in one cluster: the partition's on its south edge near x = 1,465 um,
the top's on its west edge from y = 725 to 786 um. The stitcher takes, for each chain, the
register nearest its ``scan_out`` pin that is not a first synchronizer stage as the last, and
the register nearest its ``scan_in`` pin as the first. The rest of the domain is cut by bearing
about the port cluster into one wedge a chain, at the widest empty sector, and each wedge is
walked out along one half and back along the other in 20 um rings. The lengths stay as before,
the ceiling of the domain's registers over its chains, with the remainder in the last chain.
``scan_chains.txt`` gives each chain's distances from its ports, pin to pin, and
``tests/scan/chain_ends.py`` reads the same from any database.

2. Distances
============

The distances are Manhattan, in um, on the stitched databases: before is C19's, after is N1's.

==========  =====  ======  ===================  ===================
Level       Chain  Flops   First to scan_in     Last to scan_out
==========  =====  ======  ===================  ===================
correlator  0      456     478.1 to 9.3         1,171.2 to 13.8
correlator  1      456     1,196.6 to 21.7      1,158.4 to 17.9
correlator  2      456     1,154.9 to 24.5      1,347.7 to 23.3
correlator  3      456     1,392.6 to 28.1      1,498.7 to 25.2
correlator  4      456     1,496.2 to 31.7      1,193.5 to 26.2
correlator  5      451     1,214.2 to 32.2      579.7 to 29.8
tracker     24     533     1,468.1 to 61.3      1,377.0 to 121.1
tracker     25     533     1,321.9 to 375.3     1,601.7 to 383.5
tracker     26     533     1,749.2 to 385.9     1,707.6 to 384.8
tracker     27     533     1,671.6 to 387.1     2,554.0 to 398.0
tracker     28     533     2,525.6 to 394.8     2,107.3 to 404.2
tracker     29     533     2,057.3 to 397.2     2,909.7 to 412.3
tracker     30     532     2,872.6 to 404.9     2,153.6 to 415.9
tracker     31     152     2,764.1 to 2,359.7   2,658.6 to 2,403.1
==========  =====  ======  ===================  ===================

The top's remaining 120 to 416 um is the distance from its west pins to its nearest ``core_clk``
registers, past the kernel buffers, and every ``ring_clk`` register of chain 31 lies at the east
edge, about 2,400 um from the pins. The chains' wire, summed over hops, went from 61.0k to 57.8k
um in the partition and from 80.4k to 86.1k um on the top's ``core_clk`` chains.

3. Timing at placement and in the views
=======================================

The scan outputs were read in mode shift at slow, on the placement estimate with ideal clocks.
The path runs from the last register's clock to the port, and the part after Q is the wire and
buffers behind the register.

=============  ===================================  ===================================
Port           before: path, after Q (ns), cells    after: path, after Q (ns), cells
=============  ===================================  ===================================
scan_out[0]    1.264, 0.821, 3                      0.665, 0.267, 1
scan_out[1]    1.353, 0.713, 2                      0.597, 0.242, 1
scan_out[2]    1.392, 0.872, 3                      0.677, 0.271, 1
scan_out[3]    1.467, 0.906, 3                      0.632, 0.254, 1
scan_out[4]    1.341, 0.711, 2                      0.580, 0.235, 1
scan_out[5]    1.095, 0.447, 1                      0.702, 0.279, 1
=============  ===================================  ===================================

The one cell left is the port's own output buffer. The top's chains 24 to 30 shortened from
1.60 to 2.25 ns of path to 0.90 to 1.41 ns, and chain 31 from 2.21 to 2.02 ns. N1 then routed
the partition and wrote its views. At sign-off parasitics, in shift at slow, the six scan
outputs read 2.30 to 2.39 ns with 0.24 to 0.29 ns after Q, where C19's ``scan_out[2]`` read
3.016 ns with 0.765 ns, and the shift view's rise arcs of the scan outputs are 0.29 to 0.64 ns
shorter. The partition's worst hold in shift after routing went from 0.185 to 0.169 ns.

4. Checks
=========

The scan flush passed on N1's placed netlists, 6 of 6 chains in the partition (2,731 registers,
23 spares left out) and 32 of 32 on the top, where the partitions are the chain model driven from
N1's partition chain report. The chain-defect script still fails the flush: a cut fails chain 2
and a swap fails chains 1 and 4 of the partition. The flow through stitching and the floorplan
checks in CI passed. The views against flat timing were not read in N1, because that needs the
top routed on the new partition. Run C21, the release's clean run, read them: the scan outputs
lie from -0.0175 to -0.0114 ns in setup in mode shift at slow, inside the tolerance, where C19's
``scan_out[2]`` read -0.030 ns.
