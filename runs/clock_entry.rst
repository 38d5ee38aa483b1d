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

5. The views against flat timing, E1
====================================

``make own-checks`` on E1's layouts (the partition's static-drop result taken from its trial
sign-off, the top's missing, so ``ir_sum`` and ``place_ir`` could not run there) passed flat
timing and the flat clock checks, and failed the abstract check at the slow corner: ``2 of 4
sessions beyond the tolerance, worst -0.063 ns at u_corr1/unl_energy[4] setup, func
slow_1p08V_125C``. Every input agrees within 0.010 ns (A2, on C9's layouts: up to 0.025 ns). The outputs'
setup difference, averaged over each partition's 68 output ports, fell from -0.024 to
-0.035 ns (A2) to -0.009 to -0.014 ns, which is the share of the clock pin. 57 of the 272
output readings at slow stay beyond 0.025 ns in setup and 22 in hold, the ``unl_energy`` and
``unl_corr`` ports of all four partitions alike, so the cause lies inside the partition.

The path through ``u_corr1/unl_energy[4]`` at slow shows it. In flat timing the boundary
register's clock-to-output and the output buffer ``output7414`` (``sg13g2_buf_1``) bring the
data to the pin at 3.407 ns, the buffer loaded by 0.023 pF. On the view the pin's arrival is
3.450 ns at 0.031 pF: the view gives the output pin the capacitance of the partition's wire
behind it (0.0107 pF), and the timer adds it to the top's load when it looks the arc up.

6. Run E2: output pins without capacitance
==========================================

E2 (commit 4f7949b) wrote the views with every output pin at 0 pF and repeated the abstract
check on E1's layouts. ``u_corr1/unl_energy[4]`` then arrived at 3.403 ns (flat 3.407 ns), but
the check failed the other way: ``worst difference +0.148 ns at u_corr1/unl_corr[17] setup, 8
of 16 groups beyond 0.025 ns``, with the error growing with the pin's former capacitance
(0.0201 pF there). The arcs therefore leave out the delay of the wire between the output buffer
and the pin, and the lumped capacitance stood in for it, too much on a short wire and too
little on a long one. Commit 6fcb12f put the capacitance back. A Liberty pin can hold no
resistance, so the views meet the tolerance only when that wire is short beside the buffer's
drive: output buffers of a larger drive placed at their pins, the next attempt, which was not
run.

7. Sink arrivals before and after
=================================

``make tracker-clock-sinks`` on the final top of release 1.0 (run B1) and of release 1.1 (run
C14), by ``flow/sink_summary.py`` (ns; first and last arrival of each class, with the number of
sinks; a partition's registers are its pin's arrival plus the view's clock tree paths, derated
like any cell of the top):

======================================  ==================  ==================  ==================  ==================
Sinks                                   1.0 slow (B1)       1.1 slow (C14)      1.0 fast (B1)       1.1 fast (C14)
======================================  ==================  ==================  ==================  ==================
score memory                            3.082-3.082 (1)     2.605-2.605 (1)     1.342-1.342 (1)     1.103-1.103 (1)
node tables                             2.884-3.016 (4)     2.531-2.683 (4)     1.227-1.314 (4)     1.059-1.150 (4)
kernel buffers                          2.838-2.950 (2)     2.559-2.610 (2)     1.226-1.278 (2)     1.106-1.122 (2)
top registers behind clock gates        2.761-3.342 (3034)  2.439-2.863 (3034)  1.172-1.437 (3034)  1.038-1.214 (3034)
unload collector's port registers       2.761-2.909 (272)   2.439-2.606 (272)   1.172-1.278 (272)   1.038-1.144 (272)
top registers, ungated                  2.891-3.103 (696)   2.522-2.737 (696)   1.234-1.354 (696)   1.077-1.179 (696)
partition clock pins                    1.557-1.597 (4)     1.027-1.067 (4)     0.657-0.692 (4)     0.433-0.469 (4)
partition registers (pin + view paths)  2.877-3.297 (4)     2.511-2.931 (4)     1.243-1.442 (4)     1.087-1.287 (4)
all sinks                               2.761-3.342         2.439-2.931         1.172-1.442         1.038-1.287
spread                                  0.581               0.492               0.271               0.249
======================================  ==================  ==================  ==================  ==================

At the slow corner the four partition clock pins lie within 0.040 ns of each other (1.0: 0.040
ns), inside the plan's 0.1 ns. The pins are reached 0.53 ns earlier than in 1.0, since the
feed buffers no longer drive the partitions' trunks, and the partitions' registers, 0.146 ns
further behind their pins, lie 0.37 ns earlier than in 1.0. The top's tree stage delayed the
partition feeds less for it, so the whole tree came out earlier: flat insertion 2.920 ns
against 3.342 ns, and flat skew 0.481 ns against 0.581 ns. The SRAM clocks (score memory, node
tables, kernel buffers) lie inside the partitions' register window, and their input hold is
left to the repair's delay cells, as in 1.0. The unload collector's 272 port registers start 0.072 ns before
the partitions' earliest register (1.0: 0.116 ns), as the mend stage's gate move left them.
