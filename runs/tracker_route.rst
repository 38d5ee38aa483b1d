=========================================================
Runs T2 to T5: top level routed to GDS and first sign-off
=========================================================

1. Result
=========

The top now routes. Global routing ends with no overflow, detailed routing with no DRC marker,
and the flow writes the GDS. The ``core_clk`` tree follows the planned trunk from the south-west
pin to a root at the die centre. The first whole sign-off run without the DRC deck ended
``SIGNOFF FAIL`` on the layout of run T4, and section 6 lists what failed. The runs were made in
``build/topwork`` on a copy of the partition's views of run R1, one OpenROAD job at a time.

The table compares run T1 with the routed runs. Setup is at the slow corner and hold at the fast
corner, from each stage's own report.

==============================  ==================  ==================  ==================
Figure                          T1                  T4                  T5
==============================  ==================  ==================  ==================
global-route overflow           4,047, stopped      0                   0
setup after the tree            +0.001 ns           +0.087 ns           +0.087 ns
hold after the tree             -0.037 ns           +0.006 ns           +0.066 ns
setup after global routing      not reached         -0.022 ns           -0.022 ns
router DRC markers              not reached         0                   0
setup, routed and extracted     not reached         +0.193 ns           +0.089 ns
hold, routed and extracted      not reached         -0.019 ns           +0.028 ns
==============================  ==================  ==================  ==================

2. Congestion
=============

Run T1's floorplan was first routed again without the clock tree (clock nets left out, five
congestion iterations), which gave 4,657 overflows, 3,508 of them on Metal4. Almost all were
vertical overflows in grid cells of no capacity over the two middle node tables, which block
Metal2 to Metal4 (their Metal4 obstructions and supply pins leave no track). The listed nets
were the tables' write data and read data:

::

   violation type: Vertical congestion
       srcs: net:u_fit_engine.u_drift_integrator.gen_table\[1\].u_table.wdata\[20\]
       comment: capacity:0 usage:1 overflow:1

The cause was the pairing. Tables 0 and 2 share their write data, mask and read-out word, and
so do tables 1 and 3, but each pin channel held one table of each kind, so about 250 nets had to
cross the middle pair. The rest was horizontal overflow at the mouth of the upper channel, where
the 66 result pins meet the tables' nets.

The floorplan of the top is now set by ``flow/top_floorplan.py`` after the shared floorplan
script, so that the partition's floorplan stage keeps its inputs.

* Run T2: the even tables face each other in the lower channel and the odd ones in the upper.
  The outer tables keep only their halo (20 um) from the partitions, and the middle ones one halo
  between their backs, which widens both channels from 100 to 113 um. Overflow fell to 1,565.
* Run T3: the column moved 40 um west, leaving a corridor without rows along the east edge. The
  ring read-back still takes all four tables, and the corridor gives the east half of its bits a
  way between the channels. Overflow fell to 366 in the same test, and the full global route of
  the flow (50 iterations) with the new tree ended with none:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal4          454195         51760           11.40%             0 /  0 /  0
   Metal5          543947         69690           12.81%             0 /  0 /  0
   Total          1506948        288159           19.12%             0 /  0 /  0

The die (3,254.88 x 2,169.72 um), the partition outline and the 40 um channels between the
partitions are unchanged, and the floorplan check passes on the placed top. Setup at placement
is +0.028 ns.

3. Clock trunk
==============

``flow/top_clock.tcl`` builds the trunk before the tree builder runs. An ``sg13g2_buf_16`` at the
west end of the spine (40, 730 um) is fed from the ``core_clk`` pin up the west channel. Three
repeaters follow along the spine's south edge, about 465 um apart, to the root at (1,628, 998 um),
87 um below the die centre, because the score memory holds the centre. The root drives one
buffer for the two north partition clock pins, one for the two south ones, and a tap for the
top's own 741 sinks. The tree builder is given only the tap, the 40 gated clock nets and
``ring_clk``, so the trunk stays as placed and ``ring_clk`` gets a tree of its own. Every trunk
net carries ``clock_trunk``.

The tree builder skips a net whose driver it takes for one of its own buffers (CTS-0105), and
the first try left the 741 sinks unbuffered on the tap for that reason. The trunk buffers are now
marked as netlist cells.

The table gives the arrivals of run T4 at the slow corner with global-route parasitics. The
partition's register arrivals add the view's clock-tree delay (1.16 to 1.50 ns, rise) to the
pin arrival.

=================================  ===================
Sinks                              Arrival (ns)
=================================  ===================
partition clock pins               1.14 to 1.17
partition registers (with view)    2.30 to 2.67
top SRAM clock pins                1.87 to 1.96
top registers, 10% to 90%          2.42 to 2.84
top registers, latest              3.31
=================================  ===================

The latest top registers are the unload collector's port registers behind their clock gate
(272 sinks), which the tree builder does not balance against the other branches.

4. Antennas and repair at global routing
========================================

``flow/top_antennas.tcl`` puts an ``sg13g2_antennanp`` beside each of the 404 partition input
pins and beside each of the 296 top gate inputs that a partition output drives, then connects
the supplies and legalizes, ahead of global routing.

Run T3's global route showed setup at -0.585 ns and 231 slew violations up to 1.58 ns, on nets
that leave one table channel for the other and run round the column. Run T4 repairs slew, load,
setup and hold on the global-route parasitics (``flow/top_route_repair.tcl``), and routes the
changes incrementally:

::

   before repair   setup slow  -0.596  fast   1.944   hold slow   0.066  fast  -0.019
   after repair    setup slow  -0.022  fast   1.976   hold slow   0.165  fast   0.033

5. Detailed routing, final and GDS
==================================

Run T4 routed in 1,530 s with no DRC marker and one antenna round. The shared repair after
routing then read setup at -0.059 ns and hold at -0.032 ns, and the final stage +0.193 ns and
-0.019 ns (scan data into ``ld_data[132]``). The worst setup path ends at the result buffer's
clock gate enable. Utilization is 79% of the core with the macros.

Run T5 is run T4 again from the tree, after the shared hold margin was raised to 0.08 ns for the
partition. It routed in 1,596 s with no DRC marker. Its repair after routing was stopped from
outside once and run again, and rerouted 393 nets with no marker. The final stage reads
+0.089 ns of setup and +0.028 ns of hold.

The GDS of run T4 placed the three mirrored partitions one outline off. The partition's abstract
has no ``ORIGIN``, and KLayout's DEF reader then misplaces the flipped copies (``u_corr2`` at
``m0 35.04,3.78`` in place of ``35.04,703.08``). The top's GDS stage now streams with a copy of
the abstract that states ``ORIGIN 0 0``, and a stream of the T4 layout with it placed all four
partitions right. The layout picture is ``doc/images/tracker_routed.png``.

6. Sign-off
===========

``signoff run build/topwork/tracker.toml --only function,logic,layout,lvs,timing,project --out
build/so_tracker`` on the T4 layout ended ``SIGNOFF FAIL``. Most failures are rows of
``signoff/pending`` that no longer fail (structure, equiv, placement, macros, grid, antenna,
corners, slack, sdc, constrained, exceptions and gatesim). Setup, hold and the other slack items
passed at every corner. The items that failed on the layout are these.

* routing: 65 clock nets of the tree builder are open (a buffer input on Metal1 not reached),
  with 117 Metal4 and Metal5 minimum-area markers and one Metal4 spacing marker, all on clock
  nets. The router reported none of them. The same 65 nets have no parasitics (parasitics).
* electrical: 46 data pins over the 0.8 ns slew limit, worst 1.297 ns (``_37605_/A2``), on the
  nets between the table channels.
* clocks: one clock pin at 161.8 ps against 150 ps at the typical corner
  (``u_unload_collector.selected[3]``).
* lvs: the misplaced partitions of section 5, so the connections were not compared.
* rtl: 250 of 3,881 registers of the unload collector differ from the RTL in the random
  comparison. Equivalence of the final and synthesised netlists passed.
* crossings: two reset crossings (``u_core_reset.released`` to the ring's reset synchronizer and
  back) have no entry.
* levels, power, ir: the partition's own sign-off report is missing from ``build/so``.

``signoff run build/topwork/tracker.toml --only lvs,routing,parasitics,electrical,clocks,slack,drc
--out build/so_tracker_t5`` on the T5 layout, streamed with the corrected abstract, passed every
item of drc, lvs, routing, parasitics and slack (setup +0.103 ns, hold +0.064 ns), and left only
the missing partition report open for drc and lvs. Electrical kept 21 pins over the slew limit
(worst 1.201 ns) and one SRAM output at 65.8 fF against 64 fF, and clocks one pin at 153 ps
against 150 ps at the typical corner.

7. Clock checks
===============

``make tracker-check-clock`` on the T4 layout gave these results. It was not run on T5.

* slew: pass, worst 0.396 ns at the slow corner.
* insertion: pass, 3.09 ns against 5.1 ns.
* skew: fail, 2.515 ns. The check takes both clocks and the partition pins together, so the
  earliest sink is a ``ring_clk`` register (0.575 ns). Section 3 gives the skew by kind.
* trunk: fail, 1,250 of 3,021 segments of the 338 rule nets off Metal4 and Metal5. Of the
  3,833 um of the planned trunk, 474 um runs on Metal2 and Metal3, mostly at pins and on the two
  short partition feeds.

8. Not run or open
==================

* The stricter antenna deck of the kit notes has not run on the top's GDS, and the function,
  logic and project groups have not run on the T5 layout.
* Flat timing across both levels and the static drop of both levels together were not run.
* The slew misses need buffers on the routed nets between the table channels, which the shared
  repair after routing does not add.
* The skew limit of 0.7 ns is not met at the top: the gated branches are not balanced.

9. Run T6: the top on the partition's final views
=================================================

Run T6 rebuilt the top in ``build/`` from its floorplan, with the views of the partition's
signed-off layout (R5, outline 1,609.92 x 714.42 um) and the flow of commit 29f9751: the die
grew to 3,300.00 x 2,199.96 um, and the repair on the routed layout ran in up to three rounds,
each extracted at sign-off's RC in a session of its own. The table gives each stage's figures
from its report in ``build/tracker/``.

=====================  ==========  ==========  ========  ==========  ========
T6 stage               Setup (ns)  Hold (ns)   Overflow  Router DRC  Time (s)
=====================  ==========  ==========  ========  ==========  ========
placement              +0.032      --          --        --          65
cts, after repair      -0.006      +0.068      --        --          154
grt, after repair      -0.524      +0.052      0         --          579
drt                    -0.977      +0.027      0         0           1,540
repair round 1         -0.018      +0.030      0         0           --
repair round 2         -0.011      +0.037      0         0           --
repair round 3, final  -0.011      +0.037      0         0           2,121 (all rounds)
=====================  ==========  ==========  ========  ==========  ========

Setup and hold are at the slow and fast corners at sign-off's RC once routed, with the scan
enable free in the repair rounds. The routed layout missed by 0.977 ns on the ring read-back,
from ``tbl_node[8]`` through a ``sg13g2_buf_2`` that drove 442 fF at a 1.40 ns slew to
``ack_rdata[14]``. The first round's slew repair and sizing mended it, and the last miss left is
``res_data[45]`` at -0.011 ns. A fourth round was not run. The layout picture is
``doc/images/tracker_routed.png``.

The whole sign-off run on this layout (``signoff run signoff/tracker.toml --record --out
build/so/tracker -j 8``) ended as follows. DRC took 3,873 s.

::

   PASS  slack        39 of 39 items passed
   FAIL  electrical   15 of 19 items passed
           fail slew/func/slow_1p08V_125C: 14 pins over; worst place12472/A 0.9174 ns (at most 0.8)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst ...gen_table[1].u_table.u_macro/A_DOUT[17] 65.94 fF (at most 64)
   OPEN  rtl          5 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF FAIL tracker (not signed off): 28 passed; failed: electrical; open: rtl
