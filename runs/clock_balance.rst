=====================================================================
Runs T11 and T12: the result port and the clock balance at the tree
=====================================================================

T11 and T12 rebuilt the top from synthesis on the partition's views of R5, after the change of
section 1. T11 kept the flow of T9. T12 added the balancing of section 2 at the tree stage and
the gate move of section 3 in the mend stage. Both ran side by side at eight threads each, with
other work on the machine, so their stage times are longer than those of C2.

1. The result port's ready path
===============================

In T9's sign-off report ``res_ready`` to ``res_data[34]`` held +0.048 ns, the top's worst path,
and T10 broke it (-0.227 ns) when the port budget's reference register moved 0.2 ns later. The
report shows where the path spends its time.

============================================================  ==========
Part of the path (T9, slow corner)                            Delay (ns)
============================================================  ==========
reference register's clock, plus the 3.7 ns budget            6.361
port wire across the spine (``input12973``, 277 fF)           0.197
accept and load logic (``result_accepted``, ``load_result``)  0.668
fan-out to the 64 data selects of the head entry              0.660
select and the last wire (``place11153``, 292 fF, 0.53 ns)    0.628
setup at a 0.53 ns slew                                       0.489
capture clock earlier than the reference                      0.353
============================================================  ==========

The 64 selects and the wire behind them are the cause. Whenever an entry's clock gate is open,
the next entry's valid flag equals the inverse of ``load_result``, because the valid flags stay
contiguous, so ``rtl/result_buffer.sv`` now selects by that flag. ``res_ready`` then reaches
only the two clock gates, the valid flags and the reservation count. The change was proved
against the frozen buffer of commit 6cfaba2 (``tests/cases/result_select/run.sh``: k-induction
on smtbmc z3, clock gates taken as load enables), which fails when the select reads the entry's
own flag. The bench, coverage and mutants passed on the changed RTL, with node_cycles 2,304,
result_latency 71 cycles, 100% of lines and branches, and 27 of 30 and 16 of 20 mutants caught.

2. Balance at the tree stage
============================

2.1 Estimate
------------

The balancing reads the tree at placement parasitics. On run T7's routed layout the platform's
clock wire setting put every class of sink behind its extracted arrival, and apart by class.
Clock wires estimated as Metal4 put the classes together, as the following table shows (mean of
the estimate minus the extraction, ns, slow corner).

================================  =========  =======
Sinks                             platform   Metal4
================================  =========  =======
SRAM clocks (7)                   +0.647     +0.175
partition clock pins (4)          +0.443     +0.140
top registers (3,730)             +0.571     +0.144
================================  =========  =======

Thirteen registers behind two leaf buffers, whose feed the estimate put at a 0.98 ns slew
against 0.37 ns extracted, came out up to 0.63 ns late in the estimate. The balancing therefore
takes the top's latest register at the 99.5th percentile.

2.2 Steps
---------

``flow/top_balance.tcl`` runs right after the tree builder. Each pass estimates the arrivals,
takes the partitions' registers as each clock pin plus the slow view's clock tree paths (times
the grade's 1.1235), and sets a window 0.40 ns on either side of them. It then takes one step:

* a gated branch that ends after the window is hung from the tree net above its leaf buffer;
* while the top's registers end after the window, both partition feeds get one trunk buffer;
* otherwise early branches get a clock buffer at their root, and early sinks on a mixed net a
  buffer of their own, as long as the branch's latest sink stays inside.

On T12 it moved four gates in the first pass (the context queue's two entries, the drift
integrator's update gate and the result buffer's head entry), delayed the partition feeds by
three buffers (0.32 ns), and then added 73 buffers to early branches, the seven SRAM clocks
among them:

::

   top_balance: partitions' registers 2.582 to 2.976 ns, top sinks 2.111 to 3.265 ns (3.256 at 99.5%), window 2.576 to 2.982 ns
   top_balance: partitions' registers 2.905 to 3.293 ns, top sinks 2.904 to 3.300 ns (3.291 at 99.5%), window 2.893 to 3.305 ns
   top_balance: 79 balance buffers

The repair after the tree put 1,479 hold buffers on T12 and 1,553 on T11, whose tree is T9's,
so the later SRAM clocks cost no extra hold buffers there.

3. Late gated branches at sign-off parasitics
=============================================

Routed, T12's sinks spread 0.690 ns, because the unload collector's port registers ended at
3.355 ns, 0.18 ns after the partitions' latest register, where the tree stage's estimate had
them inside. ``flow/mend_gates.tcl`` now runs in the mend stage, on the extracted layout. A gate
whose registers end after the partitions' latest register is moved up the tree to the net that
leaves the smallest spread over all sinks, directly where the net has room under the fanout
limit of 8, or through a clock buffer of its own. On T12:

::

   partitions' latest register 3.184 ns, earliest top sink 2.663 ns
   u_search_engine.u_unload_collector.u_port_gate.u_cell  branch 3.115 to 3.333 ns,
        moved from clknet_leaf_5_clock_tap14065 to clknet_1_1_1_clock_tap14065 (buffered),
        about 0.314 ns earlier, spread 0.521 ns

4. Sink arrivals
================

``flow/clock_sinks.tcl`` tabulates the ``core_clk`` sinks of the top by class at the slow corner
on the extracted layout, with the partitions' registers taken as above. The table below gives
T9 and T12 (ns).

===========================================  ============  ============
Sinks                                        T9            T12
===========================================  ============  ============
score memory                                 1.787         2.806
node tables                                  1.841-1.914   2.880-2.949
kernel buffers                               1.882-1.936   2.663-2.768
top registers, ungated                       2.450-2.708   2.735-3.002
unload collector's port registers (272)      2.905-3.156   2.719-2.937
partition clock pins                         1.123-1.175   1.452-1.505
partition registers (pin + view paths)       2.428-2.855   2.756-3.184
all sinks                                    1.787-3.156   2.663-3.184
spread                                       1.369         0.521
===========================================  ============  ============

The four partition clock pins lie within 0.053 ns of each other. At the fast corner the same
table (``make tracker-clock-sinks``, the fast view's clock tree paths derated by 1.05) spreads
0.271 ns, from 1.124 to 1.395 ns. The partitions' own registers still spread 0.37 ns behind
their pins at the slow corner, over the plan's budget of 0.3 ns, which the partition's layout
(R5) sets, and the clock-pin slew at the unload collector's port gate is 0.393 ns, within the
0.4 ns limit but without margin.

5. Stages
=========

The figures of each stage are given below (ns, slow-corner setup and fast-corner hold, from the
stage reports).

=====================================  ================  ================
Stage                                  T11               T12
=====================================  ================  ================
tree, placement parasitics             +0.032, +0.053    +0.032, +0.047
global route                           -0.059, +0.017    -0.037, +0.066
detailed route, extracted              -0.057, +0.068    +0.089, -0.009
after the repair rounds                +0.167, +0.060    +0.088, +0.024
after the mend stage (final)           +0.035, +0.027    +0.126, +0.021
=====================================  ================  ================

Both routed with no global-route overflow and no router marker, and without antenna misses.

6. T11: opens after the mend stage
==================================

T11's mend stage gave two registers a leaf buffer and rerouted 23 nets, and its router reported
no marker. Its sign-off failed on 97 clock nets left open, for example
``clknet_3_4__leaf_u_fit_engine.u_drift_integrator.u_update_gate.gated_clk``:

::

   FAIL  parasitics   0 of 3 items passed
   FAIL  routing      4 of 8 items passed
         fail opens: 97 of 33542 signal nets open
         fail rules/Min_Area/Metal4: 55
   FAIL  lvs          12 of 13 items passed

The flow's own extraction of the mend stage's first round shows the same 97 nets with pins that
the wiring does not reach, and every earlier round shows none, so the second detailed route of
the mend stage opened them, as a repair round did on R3. T12's mend stage rerouted 476 nets
with no open, and T9's none. The stage checks only the router's markers, so sign-off is where
such opens are caught. T11 was stopped there and is not kept. Its setup on the ready path was
+0.130 ns at sign-off (``res_ready`` to the head entry's clock gate).

7. T12 sign-off and own checks
==============================

T12's sign-off took 67 minutes, DRC 3,989 s of it. It passed timing at every corner and mode
(setup +0.089 ns at the slow corner, hold +0.068 ns at the fast one), electrical limits, clocks,
DRC, LVS, routing, antennas, parasitics, power (176.9 mW), static drop (0.069%), the goals, RTL
comparison, equivalence, gate simulation, crossings, coverage and mutants, and failed one check:

::

   FAIL  levels       0 of 1 items passed
         fail correlator: build/so/correlator/report.json says PASS, but changed since: rtl/result_buffer.sv
   SIGNOFF FAIL tracker (not signed off): 29 passed; failed: levels; not applicable: lock, frozen, rebuilt, faults

The partition's run R7 had read the RTL files before the result buffer changed, although the
partition holds none of it. Run R8 signed the partition off again on this commit's RTL, and the
top's sign-off was run again on the same layout (section 8).

T12's flat checks over both levels (``make own-checks`` on its hand-off views) read:

::

   PASS flat clock skew func  slow_1p08V_125C core_clk 0.569 ns (limit 0.70), earliest 2.663 ns at
        u_search_engine.u_reference_broadcast.g_buffer[0].u_kernel.u_macro/A_CLK
   PASS flat clock insertion func  slow_1p08V_125C core_clk 3.232 ns (limit 5.10) over 14669 sinks
   PASS flat clock slew func  slow_1p08V_125C worst 0.393 ns (limit 0.40) at
        clkbuf_0_u_search_engine.u_unload_collector.port_clk/A, 0 of 22081 pins over
   FAIL flat timing func slow_1p08V_125C: setup -0.012 ns

The per-level clock check of the top passes slew, insertion (3.133 ns) and skew (0.470 ns over
the top's own sinks), and fails trunk compliance (``runs/trunk_routing.rst``). The scan flush
passed on 32 of 32 chains.

The flat miss is the ready path again, now ending at the head entry's clock gate:
``res_ready`` arrives 3.7 ns after the port budget's reference register, which in the flat
design is a partition register at 3.003 ns (``u_corr1/corr_chain[176]``), against a top
register at 2.901 ns in the top's own sign-off, where the path holds +0.089 ns. The gate itself
was hung about 0.4 ns higher up the tree by the balancing, and the ready input still crosses the
spine and four gates (1.78 ns) to reach it. Placing the result stage by the east-edge ports, or
keeping the gate on its leaf, is the next step. The item stands in ``signoff/pending``.

8. T12 sign-off again
=====================

After R8, the top's sign-off was run again on the same layout, in the main checkout with the
locked limits beside it:

::

   PASS  levels       1 of 1 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS tracker: 31 passed; not applicable: frozen, rebuilt, faults

Setup +0.089 ns at the slow corner, hold +0.068 ns at the fast one and 176.9 mW, as in the first
run. The summed static drop of both levels is 0.156% on VSS and 0.140% on VDD, and the channel
check passed (39.84 um). The own check ``abstract`` fails on T12 as on T9 (worst +0.432 ns in
func at the slow corner, +1.622 ns on ``core_rst_n`` in shift).
