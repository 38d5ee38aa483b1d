=====================================================================
Spare cells, the views' hold rule and the partition's skew share
=====================================================================

Release 1.3 changes the layout of both levels and no RTL. This record holds the trials behind it:
G1 read the views of run C17 against its flat timing, G2 read C17's clock arrivals against the
new skew shares, and P5 and P6 placed and routed the partition and the top with the spares in a
folder of their own. The release's clean run, C18, is in ``clean_run.rst``, section 18.

1. The views' hold rule (run G1)
================================

1.1 The check
-------------

The ``abstract`` own check (``tests/flat/abstract_compare.tcl``) compared each port's setup and
hold slack on the views with flat timing's within the symmetric tolerance of 0.025 ns only. It
now also fails on any hold reading of a view above flat timing's, at the slack files' resolution
of 0.0001 ns, and prints how many of the hold readings are optimistic (review row R21). Its bad
input is C17's own views, which release 1.2 passed. Run on C17's hand-off set and flat reports,
the check now fails in all four sessions:

::

   FAIL abstract func slow_1p08V_125C: worst difference -0.023 ns at u_corr3/unl_energy[0] setup, 0 of 16 groups beyond 0.025 ns, 217 of 656 hold readings optimistic (worst +0.0093 ns at u_corr3/unl_energy[0])
   FAIL abstract func fast_1p32V_m40C: worst difference -0.009 ns at u_corr3/scan_in[1] hold, 0 of 16 groups beyond 0.025 ns, 267 of 656 hold readings optimistic (worst +0.0057 ns at u_corr2/unl_corr[30])
   FAIL abstract shift slow_1p08V_125C: worst difference -0.023 ns at u_corr3/unl_energy[0] setup, 0 of 16 groups beyond 0.025 ns, 217 of 676 hold readings optimistic (worst +0.0093 ns at u_corr3/unl_energy[0])
   FAIL abstract shift fast_1p32V_m40C: worst difference -0.015 ns at u_corr1/scan_out[0] hold, 0 of 16 groups beyond 0.025 ns, 268 of 676 hold readings optimistic (worst +0.0058 ns at u_corr3/unl_energy[0])
   FAIL abstract: 4 of 4 sessions beyond the tolerance or optimistic in hold, worst -0.023 ns at u_corr3/unl_energy[0] setup, func slow_1p08V_125C

The hold readings counted there are those of every input and output reading of the four
partitions (656 in func mode, 676 in shift mode with the scan ports).

1.2 The readings by port class
------------------------------

The differences (view minus flat, in ns, positive when the view is optimistic) by direction,
read from C17's port reports:

========================  =======  =================  =================
Ports, check              Count    slow min / max     fast min / max
========================  =======  =================  =================
inputs, setup (func)      384      +0.0007 / +0.0097  +0.0028 / +0.0085
inputs, hold (func)       384      -0.0105 / -0.0007  -0.0089 / -0.0022
outputs, setup (func)     272      -0.0231 / -0.0060  -0.0067 / +0.0010
outputs, hold (func)      272      -0.0035 / +0.0093  -0.0018 / +0.0057
scan outputs, hold        24       -0.0144 / -0.0003  -0.0146 / +0.0008
========================  =======  =================  =================

No input is optimistic in hold. The data outputs read late on the views in setup and in hold;
the scan outputs read late in hold only slightly, and pessimistic by up to 0.015 ns.

1.3 The cause, as far as it was followed
----------------------------------------

Hypothesis: the views load the output arc's driver with more capacitance than flat timing does,
so the view's clock-to-output arrival comes late. At the worst port, ``u_corr3/unl_energy[0]``
at slow, one path read in both sessions (the hold path to
``u_search_engine.u_unload_collector.energy_port[102]``):

=====================================================  ==========  ==========
Item                                                   flat        view
=====================================================  ==========  ==========
clock at the partition's pin (ns)                      1.1369      1.1356
pin to the output buffer's output (ns)                 1.9561      1.9654
load on the buffer, or on the view's pin (pF)          0.0115      0.0166
arrival at the top register's data pin (ns)            3.6899      3.6992
=====================================================  ==========  ==========

The clock reaches the pin 1.3 ps earlier on the view, so the top's side is not the cause, and the
whole 9.3 ps lies in the output arc. The view's pin carries a capacitance of 0.0074 pF (the
writer's figure for the partition's wire behind the pin, coupling capacitance included), the
top's net 0.0059 pF and two loads 0.0025 pF. Flat timing reads the whole boundary net as one
net of 0.0090 pF of wire and 0.0025 pF of pins. The 0.0051 pF between the two, at the
``sg13g2_buf_4``'s slope of about 1.1 to 1.3 ns/pF, is 6 to 7 ps of the 9.3 ps. How the flat
session folds the partition's and the top's parasitics of the one net into 0.0090 pF was not
settled, so the cause is not fixed at its source.

1.4 A guard band on the output arcs
-----------------------------------

A second, parallel clock-to-output arc with delays less by a band was tried first, so that a
timer would take the earlier arc for hold and the later one for setup. The timer kept the first
arc of the two: every reading of C17's views came out unchanged (func slow, outputs' hold still
-0.0035 to +0.0093 ns). A Liberty arc has one delay table for early and late paths alike, so the
band lessens the arc's delays, and setup readings move by the same amount in the optimistic
sense, which the tolerance must then hold.

The band is taken from C17's worst hold optimism with a margin, and bounded by the pessimism
that the tolerance allows:

============================  ===============  =========  ==============  =====================
Outputs, corner               Worst optimism   Band       Margin          Worst pessimism after
============================  ===============  =========  ==============  =====================
data outputs, slow            0.0093           0.015      0.0057 (61%)    0.0186
data outputs, fast            0.0058           0.010      0.0042 (72%)    0.0119
scan outputs, slow            none (-0.0003)   0.004      0.0043          0.0184
scan outputs, fast            0.0008           0.004      0.0032          0.0186
============================  ===============  =========  ==============  =====================

The typical view, which no check compared in release 1.3, takes the slow bands (from release 1.4
it is compared like the others, ``boundary_net.rst``). ``flow/hold_guard.py`` applies
the bands in the abstract stage, after the grid is joined, and fails on an output that no band
names. On C17's views with the bands (the same views, guarded by the script), the check passes
in all four sessions:

::

   PASS abstract func slow_1p08V_125C: worst difference -0.018 ns at u_corr1/unl_corr[19] hold, 0 of 16 groups beyond 0.025 ns
   PASS abstract func fast_1p32V_m40C: worst difference +0.011 ns at u_corr1/unl_corr[23] setup, 0 of 16 groups beyond 0.025 ns
   PASS abstract shift slow_1p08V_125C: worst difference -0.018 ns at u_corr1/scan_out[0] hold, 0 of 16 groups beyond 0.025 ns
   PASS abstract shift fast_1p32V_m40C: worst difference -0.018 ns at u_corr1/scan_out[0] hold, 0 of 16 groups beyond 0.025 ns
   PASS abstract: every port within the tolerance and none optimistic in hold, in both modes at both corners, worst -0.018 ns at u_corr1/unl_corr[19] hold, func slow_1p08V_125C

The outputs' setup readings move to -0.0081 to +0.0090 ns at slow and +0.0033 to +0.0110 ns at
fast, within the tolerance. A chip that times the block on the views then reads the partition's
output paths up to 0.011 ns optimistic in setup, where C17's flat timing keeps at least 4.36 ns of
setup slack on them at slow; flat timing over both levels stays an own check of its own. A new
layout's margins are read again in its clean run, since the bands stay as set.

2. The skew shares (run G2)
===========================

The partition's own ``core_clk`` skew was 0.432 ns in C17 (0.381 ns in C14) against its 0.3 ns
share of the 0.7 ns limit (review row R23). C17's partition, its register clock pins read at the
slow corner on the final layout by groups of the register names (ns):

=====================================  =======  ========  ========
Group                                  Pins     Earliest  Latest
=====================================  =======  ========  ========
lanes (``g_lane``)                     1,790    1.441     1.729
unload chain registers                 476      1.502     1.688
tile control, its flops                227      1.584     1.766
tile control, the two SRAM clock pins  2        1.872     1.873
window (``u_window``)                  134      1.599     1.814
control and port registers             104      1.589     1.680
=====================================  =======  ========  ========

Of the 2,731 registers, 98% lie between 1.577 and 1.808 ns (the 1st and 99th percentiles); the spread is between the gated
branches that the tree builder balances coarsely and the SRAM clock pins. The specification
shares the limit again from these figures (its clock tree section): 0.5 ns inside a partition,
0.1 ns among the partitions' earliest registers, the top's own registers inside the span of the
partitions' registers, and 0.1 ns in reserve. Over both levels of C17, flat at the slow corner,
the partitions' registers lie from 2.767 to 3.240 ns (each partition 0.432 ns), and the top's
3,737 own sinks from 2.816 to 3.137 ns.

The flat clock check (``tests/flat/flat_clock.tcl``) now judges the three shares, and the
partition's clock check (``flow/check_clock.tcl``) judges the partition's share. On C17's hand-off
set at slow in func mode:

::

   PASS flat clock share func  slow_1p08V_125C core_clk partition registers within 0.432 ns (share 0.50)
   PASS flat clock share func  slow_1p08V_125C core_clk partitions' earliest registers within 0.040 ns of each other (share 0.10)
   PASS flat clock share func  slow_1p08V_125C core_clk top registers 2.816 to 3.137 ns, partitions' 2.767 to 3.240 ns, 0.000 ns outside (share 0.00)

Its bad inputs are the same arrivals against tighter shares, given in the environment: release
1.2's partition share of 0.3 ns, a pin share of 0.03 ns, and a top share of -0.05 ns (the top's
registers 0.05 ns inside the span):

::

   FAIL flat clock share func  slow_1p08V_125C core_clk partition registers within 0.432 ns (share 0.30)
   FAIL flat clock share func  slow_1p08V_125C core_clk partitions' earliest registers within 0.040 ns of each other (share 0.03)
   FAIL flat clock share func  slow_1p08V_125C core_clk top registers 2.816 to 3.137 ns, partitions' 2.767 to 3.240 ns, 0.000 ns outside (share -0.05)

3. Spare cells at placement and global route (run P5)
=====================================================

P5 built the partition with the spares in a folder of its own, from synthesis to the routed
partition, twice: first with the clusters on a tiling of the core, then with the clusters
spread over the rows as the release does. The floorplan stage's report against C17's:

::

   C17  final cell area (um2)           419247.9
   C17  partition outline (um)        1581.60 x 695.52
   P5   design cell area (um2)          419247.9
   P5   spare clusters, area (um2)          23       4173.1
   P5   spare ties, area (um2)             115        834.6
   P5   final cell area (um2)           424255.6
   P5   partition outline (um)        1587.36 x 699.30

3.1 Clusters on a tiling
------------------------

The first version tiled the core into columns x lines and put a cluster at the free slot
nearest each tile's centre. For the partition it took a 9 x 3 tiling, 27 clusters for the
floorplan's 23, with a worst distance of 206.2 um from a row site to its nearest cluster, and
then, once the count was held nearest to the floorplan's, 7 x 4 with five slots under the tiles
(23 clusters, 226.1 um). At the top the tiling failed: the top's rows lie in the spine and in a
10 um strip along the west edge, so most tiles fell on the partitions, and the stage stopped:

::

   spares: a row site lies 1074.1 um from its nearest cluster, beyond the reach of 270.0 um

The partition of this version was routed through the final stage: placement +0.328 ns, global
route -0.474 ns (TNS -9.445 ns) with no overflow, and the flow's final report +0.078 ns setup at
slow and +0.034 ns hold at fast.

3.2 Clusters spread over the rows
---------------------------------

The stage now spreads the clusters over the rows that can hold one: sample points every 10 um
along every third row, farthest-first from the rows' centroid, then Lloyd's iterations to a
centroidal tessellation, each centre then on its nearest free slot. Where a point of the rows
stays beyond the reach, it adds clusters, up to twice the floorplan's count. The stage's reports
of both levels (the top's from the partition of section 3.1, whose outline is the same):

::

   correlator  clusters 23 (floorplan's count 23), 253 cells, 4173.1 um2, 181.44 um2 a cluster
   correlator  mean pitch 199.9 um (the square root of the row area a cluster), nearest two clusters 201.5 um apart (reach 270 um)
   correlator  worst distance from a row site to its nearest cluster 217.7 um (rows that hold a cluster, every 10 um on every third row)
   tracker     clusters 29 (floorplan's count 26), 319 cells, 5261.8 um2, 181.44 um2 a cluster
   tracker     mean pitch 232.7 um (the square root of the row area a cluster), nearest two clusters 210.7 um apart (reach 270 um)
   tracker     worst distance from a row site to its nearest cluster 268.8 um (rows that hold a cluster, every 10 um on every third row)

The top takes three clusters more than the floorplan's count, because the spine's rows are
broken by seven macros; its outline does not follow its own cells (the die follows the
partition), so the extra 544 um2 move no outline.

The partition of this version, at its stages in P5 (and, identically, in C18):

==========================  ==========  ==========  ==========
Stage                       C17         P5, tiling  P5, spread
==========================  ==========  ==========  ==========
placement, setup (ns)       +0.336      +0.328      +0.439
clock tree, setup (ns)      +0.097      --          +0.063
global route, setup (ns)    -0.598      -0.474      -0.822
global route, TNS (ns)      -9.690      -9.445      -17.515
global route, overflow      0           0           0
==========================  ==========  ==========  ==========

The global route's worst path is the lane energy sum (``g_lane[6].u_lane.energy_total[30]``),
the partition's usual worst path. The placement's congestion map shows the spares in no hot
spot, and the only warm band is the one below the tiles' pins that C17 has too. With no overflow
and the setup of C17's order, the routed stages went on.

3.3 The top
-----------

The top with the spares was judged on run C18's own placement and global route, which its
partition, equal to P5's second version stage for stage, reached with the same figures. The
placement picture shows the clusters on the spine's rows, around the logic and in the rows
between the macros that hold no logic, and the congestion map shows them in no hot spot:

==========================  ==========  ==========
Stage                       C17         C18
==========================  ==========  ==========
placement, setup (ns)       +0.064      +0.215
clock tree, setup (ns)      +0.031      +0.004
global route, setup (ns)    -0.472      -0.288
global route, TNS (ns)      -0.989      -2.122
global route, overflow      0           0
==========================  ==========  ==========

With no overflow and setup better than C17's at the same stage, the run went on to detailed
routing. ``flow/spare_map.py`` draws each level's clusters over its registers and macros from the
final layout (``doc/images/correlator_c18_spares.svg``, ``doc/images/tracker_c18_spares.svg``).

4. The checks' bad inputs
=========================

The stage checks (``flow/check_stage.tcl``) count the spare registers' unclocked pins apart.
Run on P5's stitched partition with a spare prefix that matches nothing, so that the spare
registers count as the design's, they fail; with the flow's prefix they pass:

::

   FAIL 23 unclocked register(s)
   PASS constraints, macros and supplies

``make sizes`` (``flow/cell_count.py``) fails on a spare nearer a strap than its clearance. Run on
P5's placed partition with a clearance of 4.0 um in place of 3.0 um:

::

   spare inputs routed on their tie nets 0 of 621; nearest TopMetal1 strap 3.42 um, nearest clock trunk cell None
   FAIL spare a spare lies 3.42 um from a strap
   FAIL 1 spare pin(s) or place(s) not as built

The routed count is 0 there because the placed layout has no wires yet. The floorplan check
(``tests/check_floorplan.py``) first failed on P5's placed partition, since it counted the spare
registers among the flops that a chain must hold (``FAIL chain/all 2731 of 2754 scan flops on a
chain``); it now leaves the spares out, and passes with 2,731 of 2,731.

5. What run C18 left open
=========================

5.1 The scan outputs in the views
---------------------------------

In mode shift at slow the views read ``scan_out[2]`` of every partition 0.029 to 0.030 ns
pessimistic in setup, beyond the 0.025 ns tolerance (section 18.2 of Clean runs). The chain that
ends there leaves the lane register ``g_lane[6].u_lane.corr_product[7]`` through the repair
buffers ``wire7648`` and ``wire7647`` to the output buffer at the pin, 0.765 ns of path at slow,
and the views take the cell derate of the slow corner (1.1235) on that path's wire where flat
timing takes the net derate (1.05). The stitcher walks the registers in bands of rows and cuts the
walk into chains of equal length, so a chain's last register lies wherever its slice ends;
in C17 it lay nearer, and the scan outputs read at most 0.022 ns so. The hold guard band takes
0.004 ns of the 0.034 ns. Nothing was changed for it in release 1.3: the next step is to end each
chain at the register nearest its ``scan_out`` pin (the stitcher's last band walked towards the
pins), which shortens the path behind the output buffer, and to read the views again at P5's
placement before routing.

5.2 The top's kernel buffers in the skew shares
-----------------------------------------------

The top's balance stage, at the clock tree with placement parasitics, brought every top sink
into the window of the partitions' registers in C18 as in C17 (its log, last pass):

::

   C17  top_balance: partitions' registers 2.949 to 3.394 ns, top sinks 2.997 to 3.254 ns (3.248 at 99.5%), window 2.994 to 3.349 ns
   C18  top_balance: partitions' registers 2.886 to 3.271 ns, top sinks 2.877 to 3.305 ns (3.297 at 99.5%), window 2.871 to 3.286 ns

On the routed and extracted top, C18's kernel buffer SRAM clock pins arrive at 2.595 to 2.731 ns
and the partitions' registers from 2.716 ns (flat, slow), so those two pins came some 0.28 ns
earlier against the partitions than the balance stage read them; in C17 they stayed inside
(2.816 ns against 2.767 ns). The kernel buffers sit at the spine's west end, nearest the clock's
entry, where the routed trunk is faster than the placement estimate. The next step is a balance
pass on the routed top with extracted parasitics, for the macro clock pins as for the registers,
ahead of the repair rounds.
