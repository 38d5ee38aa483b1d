=========================================
Run P6: the spare reach at every register
=========================================

In run C21 the top's register ``u_search_engine.u_reference_broadcast.capture[12]`` lay 272.9
um from its nearest spare cluster, beyond the specification's 270 um reach (review row R29).
The spare stage sampled the rows every 10 um on every third row and read its worst point at
268.8 um, so the register lay between the sampled points, and ``make sizes`` printed the figure
without judging it. P6 ran the new stage and checks on copies of C22's power grid, placement
and final databases of both levels.

1. Change
=========

* The stage still spreads the lattice on the sampled points, so a level whose clusters already
  meet the reach keeps them exactly. It then bounds the reach at every site (0.48 um) of every
  row piece wide enough for a register, with half a site added, and adds a cluster at the worst
  site until the bound is within the reach, up to twice the floorplan's count. Placed clusters
  never move. Moving the nearest cluster instead of adding one was tried, still needed three
  moves on the top and took about 30 s, and was dropped.
* The place stage measures every sequential cell that is not a spare to the centre of its
  nearest cluster, writes the worst in its check report and fails on any cell beyond the reach.
* ``make sizes`` does the same on each level's final layout.
* A cluster's centre is that of its fixed cells, leaving out its tie cells, which legalization
  moves. The old ``make sizes`` averaged every cell of the cluster, so C22's worst register reads
  273.6 um now where it read 272.9 um.

2. Figures
==========

The table gives both levels on C22's databases. The new clusters' distances to C22's registers
are an estimate, because three added clusters move the top's placement.

=================================================  ======================  ==========================
Item                                               Partition               Top
=================================================  ======================  ==========================
clusters, before and after                         23, 23                  29, 32 (3 added)
spare cells, area (um2)                            253, 4,173.1            319 to 352, 5,261.8 to
                                                                           5,806.1
share of C22's placed cell area                    0.99%                   0.99% to 1.09%
worst sampled point, old lattice (um)              217.7                   268.8
worst site, bound before adding (um)               224.7                   279.3, at (4.8, 1113.2)
worst site, bound after adding (um)                224.7                   268.3
worst register, C22 placement, old clusters (um)   213.6                   273.6 (``capture[12]``)
worst register, C22 placement, new clusters (um)   213.6                   253.2 (``ld_data[60]``)
=================================================  ======================  ==========================

The samples missed three pockets of the top: two in the channel between the kernel-buffer
SRAMs and one in the band below ``u_corr0``. Two of the top's clusters now stand 24.6 um apart in
that channel, one spread and one added.

3. Checks on bad inputs
=======================

Each new check was seen to fail:

* place check on C22's top placement: ``FAIL
  u_search_engine.u_reference_broadcast.capture\[12\]$_DFF_P_ lies 273.6 um from its nearest
  spare cluster, beyond the reach of 270 um``;
* ``make sizes`` on C22's final top: ``FAIL 1 sequential cell(s) beyond the spare reach of 270
  um``;
* the stage with a reach of 150 um (``tests/cases/spare_reach_short.mk``): ``spares: 46
  clusters leave the row site at (479.52, 5.67) up to 164.6 um from its nearest cluster, beyond
  the reach of 150 um``;
* place check and ``make sizes`` on the partition with cluster 11 taken out
  (``tests/cases/spare_cluster_removed.py``): 14 cells beyond, the worst ``u_tile_control.capture[0]``
  at 312.6 um.

4. The farthest cell
====================

The plan's review found that the reach was taken to a cluster's centre, though a fix may need
any of its spares, and the farthest cell lies 17 um beyond the centre of the 26.40 x 7.56 um
box, while the 270 um reach was derived from 277 um of wire. The stage, the place check and
``make sizes`` now measure to the farthest corner of the box around the cluster's fixed cells.
The table repeats section 2 with this measure, on the same C22 databases.

=================================================  ======================  ==========================
Item                                               Partition               Top
=================================================  ======================  ==========================
clusters, before and after                         23, 23                  29, 39 (36 spread, 3
                                                                           added)
spare cells, area (um2)                            253, 4,173.1            429, 7,076.2
share of C22's placed cell area                    0.99%                   1.33%
worst site, bound before adding (um)               241.7                   276.0
worst site, bound after adding (um)                241.7                   269.8, at (2178.24, 727.65)
worst register, C22 placement, old clusters (um)   230.6                   290.6 (``capture[12]``),
                                                                           11 beyond
worst register, C22 placement, new clusters (um)   230.6                   254.9 (``ld_data[2]``)
=================================================  ======================  ==========================

The top's clusters are spread afresh at 36, so none of C22's places is kept. Keeping C22's 29
and only adding clusters left a bound of 296.3 um and needed 11 added clusters, 40 in all, so
the spread was preferred. The box overstates the farthest cell by up to 3.78 um for a register
beyond the cluster's shorter row. The checks fail on the same bad inputs as before, now naming
the farthest cell (the place check on C22's top: 11 cells beyond, the worst at 290.6 um).

The release run C24 placed the top's 39 clusters and the partition's 23 and measured every
register on the final layouts: at most 251.3 um (top, ``u_context_queue.gen_entry[1]``'s gate)
and 230.6 um (partition) from the farthest cell of the nearest cluster, with 429 and 253 spare
cells, 1.32% and 0.99% of the placed cells' area. ``flow/spare_map.py`` draws the clusters (red)
over the registers (blue) and macros (grey).

.. image:: ../doc/images/tracker_c24_spares.svg

.. image:: ../doc/images/correlator_c24_spares.svg

5. Not checked
==============

The row pieces of the top's west edge beside the partitions, 10 um wide, are left out of the
bound, since no register fits there (the narrowest is 16.8 um). A clock gate (8.16 um) could,
and the place check would then judge it on its place. The 2% cap is held by the stage's limit
of twice the floorplan's count, and no check measures the share against the final cell area;
``make sizes`` prints it.
