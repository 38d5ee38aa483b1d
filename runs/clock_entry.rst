==============================================================
Clock entry buffer, the top rebalanced and release 1.1's runs
==============================================================

1. Cause
========

In release 1.0 the partition's ``core_clk`` pin drove the tree's first level over one net: the
tree builder put its root buffer ``clkbuf_0_core_clk`` at the partition's centre, (798.7,
404.5) um, and its other first-level branch ``delaybuf_24_core_clk`` at (1,399.2, 75.6) um,
both fed straight from the pin at (1,584.96, 0.5) um, about 1.2 mm of trunk (read from a
partition database of run C9's flow). The views carried that net as one lumped capacitance on
the pin, 0.1488 pF at slow, and the top's feed buffer drove it on the views without the wire's
resistance (``runs/handoff_views.rst``, section 5; review row R16).

2. The entry buffer
===================

``flow/clock_entry.tcl``, sourced by the partition's tree stage right after the tree builder,
puts one ``sg13g2_buf_16`` (the largest clock drive, the tree's root drive) beside the pin,
moves every cell input of the pin's net onto the buffer's output and holds the buffer in
place after legalization. The trunk rule is then given to both nets by the tree stage's own
pass, so the trunk from the pin to the buffer and from the buffer to the root lie on Metal4
and Metal5 at double width and spacing, and the trunk check reads them with the others. The
tree stage's log of run E1:

::

   clock_entry: core_clk drives clock_entry7995 (sg13g2_buf_16) at 1584.96 3.78 um, which drives 2 loads on core_clk_entry7921
   clock_entry: clock_entry7995 legalized at 1584.96 3.78 um and held

The pin's capacitance on the views and the clock pin's tree paths at the slow corner (0.05 ns
clock transition, without derates), release 1.0 (run B1, equal to C13) against the entry
buffer (run E1):

=========================================  ===============  ===============
Figure                                     1.0 (B1)         entry (E1)
=========================================  ===============  ===============
core_clk pin capacitance, slow view        0.1488 pF        0.0178 pF
core_clk pin capacitance, typical view     0.1385 pF        0.0188 pF
core_clk pin capacitance, fast view        0.1286 pF        0.0199 pF
min_clock_tree_path, slow view             1.175 ns         1.321 ns
max_clock_tree_path, slow view             1.513 ns         1.659 ns
partition latency, flow's final report     1.208-1.797 ns   1.255-1.856 ns
partition setup, hold (flow's final)       +0.051, +0.021   +0.098, +0.025
=========================================  ===============  ===============

The views' tree paths grow by 0.146 ns, the buffer's delay with the trunk's wire delay now
inside the view. The latency of the partition's own report, timed from an ideal pin, grows by
0.06 ns, since in 1.0 the pin itself drove the trunk there.

3. Run E1
=========

E1 is the trial of the entry buffer in the main folder, from commit c6ca5d0 on, with each
failure read and mended before the next step. It found three faults that the clean run
would otherwise have met.

* The partition's first sign-off (``signoff run`` into a folder of its own) failed one check:
  ``fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
  u_tile_control.g_tile[0].u_tile.u_macro/A_DOUT[16] 65.35 fF (at most 64)``. The flow's
  own final report showed the same pin; its repair rounds read it on every round and left it,
  because the resizer reads the load on its own wire estimate. The repair rounds now buffer a
  macro output over its load limit at sign-off parasitics beside the macro
  (``flow/eco.tcl``). In E1's first round: ``macro output over its load limit:
  u_tile_control.g_tile[0].u_tile.u_macro/A_DOUT[16], buffer eco_macro_buffer8674
  (sg13g2_buf_8) at (378.8 591.9)``, and the partition's final report then lists no pin over
  its load limit.
* The top's global-route stage stopped in its repair at global-route parasitics with
  ``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (325, 131) usage=65535
  limit=2800``, at timing repair's first move. 65535 is an unsigned count gone below zero. It
  stopped the same way with slew and timing repaired in two incremental sessions. Global
  routing without the trunk rule, in a trial session on the same database, let the repair run
  to its end. The stage now takes the non-default rules off for the repair and puts them back
  for one more global route of the whole design, whose guides the detailed router uses
  (``flow/top_route_repair.tcl``). E1's stage report: before the repair -0.676 ns setup at
  slow; after it -0.166 ns, with no overflow (1.0's flow, run B1: -0.878 and -0.028 ns).
* The top's mend stage left two ``ring_clk`` trunk nets without any wire,
  ``clknet_4_10_0_ring_clk`` and ``clknet_2_2_0_ring_clk``, and the extraction of its first
  repair round stopped the stage: ``FAIL open 0 nets open, 2 of 33410 nets not extracted``.
  The nets had their wires after the mend stage's trunk pass and lost them in its general
  route (``flow/eco_route.tcl``), next to a new buffer at an SRAM input at (2,586.4, 970.3)
  um, without a router marker. The general route now counts trunk nets left without wires,
  and ``flow/trunk_mend.sh`` then routes them by the trunk pass, in the mend stage and in every
  repair round. It stops when the count is missing from the round's report, which was seen
  on a report without it (exit status 1).

4. Run B1
=========

B1 rebuilds release 1.0 (commit 84e9a5c) in a clean clone to the top's final layout, for the
sink arrival table before the change. Its partition's final report equals C13's (setup +0.051
ns, latency 1.208 to 1.797 ns), and its flat sink table spreads 0.581 ns from 2.761 to 3.342
ns at slow, as C13's own checks read.
