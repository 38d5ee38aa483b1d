=====================================================
Top closure: RTL match, last slews and clock balance
=====================================================

1. RTL comparison of the top
============================

In run T6 the ``rtl`` check found 250 of 3,881 registers of the top whose next state differed
from the RTL, while ``equiv`` (synthesis netlist against the layout) and gate simulation of the
whole bench passed. The difference was therefore already in the synthesis netlist. A Yosys run
with ``debug`` showed that ``opt_merge`` had merged 21 flops holding the same value:

::

   Cell `$driver$u_fit_engine.u_peak_fitter.score_valid' is identical to cell
     `$driver$u_fit_engine.u_peak_fitter.memory_write'.
   Redirecting output \Q: \u_search_engine.u_reference_broadcast.bc_last =
     \u_search_engine.u_unload_collector.start_delay [0]
   Redirecting output \Q: \u_fit_engine.u_peak_fitter.fit_elevation [11] =
     \u_fit_engine.u_peak_fitter.fit_elevation [12]   (and 18 more sign bits)

Each merged RTL register starts from its own state in the proof, so it lost its partner, and every
register fed by it failed in turn: from ``fit_step`` through the dividers and ``fit_valid`` to the
drift integrator, and from ``start_delay`` to the unload collector's ``active``, ``lane`` and
``partition``. The registers are now kept apart (``tracker_KEEP_REGISTERS`` in
``flow/synth.mk``). The keep hook also missed registers with an asynchronous reset, which the
frontend leaves as ``$aldff`` until ``opt_dff`` runs, so ``flow/synth.tcl`` matches that type too.
The partition's netlist came out byte for byte the same.

On an OpenROAD database of the new netlist, ``signoff run --only rtl`` proved all 3,890 registers
and all 68 outputs, and ``points.txt`` listed only the four unused ``captured[62]`` and
``captured[63]`` bits as removed. The synthesis figures moved as follows.

======================================  ============  ============
Synthesis of the top                    T6            T7, T8
======================================  ============  ============
cells                                   23,377        23,098
logic cells (buffers and macros apart)  22,084        21,844
flops                                   3,861         3,882
area with macros (um2)                  909,914       908,579
======================================  ============  ============

2. Last slew and load misses
============================

After T6's third repair round, 14 pins stayed over the 0.8 ns slew limit and one node-table read
output over its 64 fF load limit. Their nets run between the two pin channels of the node-table
column, round the tables or through the east corridor. ``net13287`` (worst pin ``place12472/A``,
0.917 ns) had a ``sg13g2_buf_8`` driver at 0.224 ns and 2.4 mm of route for a 750 um Steiner
tree, so the resizer, which buffers against its Steiner estimate, saw nothing to do: the third
round found eight slew misses and inserted no buffer. In the other nets the driver itself was
weak (a ``sg13g2_sdfrbpq_2`` at 0.881 ns, a ``sg13g2_a21oi_2`` at 0.802 ns).

The top therefore gets a ``mend`` stage after the repair rounds (``flow/mend.tcl``). It extracts the
routed layout in a session of its own, lists every pin over 0.76 ns or over its load limit at
sign-off's RC, and gives each such net one ``sg13g2_buf_8``:

* at the macro pin, for a node-table or kernel-buffer input;
* at the driver, driving the whole net, for a macro output or a driver whose own slew is at
  least three quarters of the pin's;
* half-way along the net's route guides, for the far loads, where the wire causes the slew.

The new and changed nets are routed incrementally, with antenna repair, and two more repair rounds
follow on fresh extraction. Run on T6's repaired layout as a trial, it inserted 20 buffers and
routed them with no DRC marker and no antenna miss. In run T7 it inserted 10 (worst pin
``_37160_/A2`` at 1.001 ns, driver at 0.957 ns) and in run T8 13, and in both the next repair round
found no slew or load miss. ``signoff run --only electrical,slack,rtl,equiv`` on T7's final layout
passed all four (setup +0.047 ns, hold +0.061 ns).

T7's whole sign-off run then failed the ``clocks`` check on two register clock pins:

::

   fail slew/func/typ_1p20V_25C: 355.07 ps (at most 150), u_search_engine.u_tile_loader.step_first[2]$_DFF_P_/CLK; 2 of 3882 pins over

The tree builder had left ``step_first[2]`` and ``ld_write[0]`` on a branch net, whose
``sg13g2_buf_16`` stands at (560, 1295) and drives five leaf buffers and the two registers 1.1 to
1.2 mm east through 246 fF of wire (0.406 ns at the slow corner). The mend stage now also gives
every register clock pin over 0.17 ns at the slow corner (150 ps at the typical one, by T7's ratio
of 0.406 to 0.355 ns) that sits on such a branch net a ``sg13g2_buf_8`` of its own beside it. Pins
on leaf nets are reported and left alone: four ``res_data`` registers at 0.184 to 0.187 ns, which
passed sign-off at the typical corner.

3. Clock skew over both levels
==============================

The per-level clock check of T6 reported 2.43 ns of skew at the top. It had taken ``core_clk``
and ``ring_clk`` sinks together and counted the partitions' clock pins as registers. Skew is now
judged per clock. A flat check in the flat timing session (``tests/flat/flat_clock.tcl``) links
both levels' netlists with their parasitics and measures slew on every clock pin, and insertion
delay and skew over every register of both levels. On T6's final views it gave:

::

   PASS flat clock insertion func  slow_1p08V_125C core_clk 3.088 ns (limit 5.10) over 14648 sinks
   FAIL flat clock skew func  slow_1p08V_125C core_clk 1.132 ns (limit 0.70), earliest 1.955 ns at
        u_fit_engine.u_drift_integrator.gen_table[3].u_table.u_macro/A_CLK
   PASS flat clock skew func  slow_1p08V_125C ring_clk 0.112 ns (limit 0.70)

The sinks of T6 at the slow corner were spread as follows (routed, sign-off RC).

==========================================  ==============
Sinks of core_clk                           Arrival (ns)
==========================================  ==============
node-table and score-memory clocks          1.96 to 2.03
top registers                               2.31 to 3.09
partition clock pins                        1.11 to 1.19
partition registers (pin + own tree)        2.54 to 2.99
==========================================  ==============

The tree builder balances each listed net on its own, so the gated branches, the macro clocks and
the partition feeds are not balanced against each other. For run T8, ``flow/top_clock.tcl``
balanced them right after the builder (commit 4ffb9d5, taken out again in 003d836). Each pass
timed the tree at placement parasitics, took each partition pin with its view's clock tree path (``min_clock_tree_path`` and ``max_clock_tree_path`` of the
slow view, times the late cell derate of the grade), and walked down from the root. A branch whose
sinks all came more than 0.55 ns before the latest got one buffer of its driver's drive at its
root, as long as its own latest sink stayed 0.25 ns clear of the latest. Early sinks on mixed leaf
nets got a buffer of their own. On T6's tree it stopped after seven passes with 47 buffers and
the sinks from 3.06 to 3.66 ns at placement parasitics (from 2.48 to 3.69 before), held by the
partitions' own 0.37 ns spread. In run T8 it added 61 buffers. Routed and extracted, the flat
check then read:

::

   PASS flat clock slew func  slow_1p08V_125C worst 0.393 ns (limit 0.40) at
        clkbuf_0_u_search_engine.u_unload_collector.port_clk/A, 0 of 22057 pins over
   PASS flat clock insertion func  slow_1p08V_125C core_clk 3.166 ns (limit 5.10) over 14669 sinks
   FAIL flat clock skew func  slow_1p08V_125C core_clk 0.792 ns (limit 0.70), earliest 2.374 ns at
        u_fit_engine.u_drift_integrator.gen_table[2].u_table.u_macro/A_CLK

The skew fell from 1.369 ns (T7, same netlist without the balancing) to 0.792 ns. The node-table
clocks still come first: their routed arrival is about 0.2 ns earlier against the rest than the
placement estimate that the balancing reads. The balancing also moved the node-table reads later,
which cost setup at global routing (-0.286 ns on the drift integrator's ``running_sum``, against
+0.004 ns in T7), and the repair rounds recovered it.

T8's sign-off run failed the clocks check on the same two registers as T7's (301 ps at the typical
corner), and it was stopped there. The balancing was taken out of the flow on that result, before
T7's run showed the same failure without it. The cause is the branch net of section 2, not the
balancing. T8's database was not kept, and there was no time for a run with both the balancing and
the clock-pin mend, so the top's result below is T7's tree, with 1.369 ns of skew. A first version that buffered every early leaf net added 533
buffers, and the incremental global route after the repair that followed overflowed.

4. Drop estimate at placement
=============================

The partition's drop estimate at placement reads 25.2 mV on VSS, at the rail of the port buffers
in the south-east corner, where sign-off's analysis of the routed partition reads 0.6 mV at the
same cells and 1.2 mV at worst (run R6). The estimate no longer stops the flow. It is judged among
the own checks (``place_ir``) and stands in ``signoff/pending``.

5. Runs T7 and T8
=================

T7 rebuilt the top in ``build/`` from synthesis with the kept registers and the mend stage, on the
partition's views of R5 (commit 5385489, whose flow it ran). T8 ran the same from the clock tree
on, with the balancing (commit 4ffb9d5), in a separate checkout whose ``build/`` held copies of the
partition and of T7's placement. Setup and hold are at the slow and fast corners, from each stage's
report, at sign-off's RC once routed.

=====================  ==================  ==================
Stage                  T7 setup, hold      T8 setup, hold
=====================  ==================  ==================
placement              +0.063, --          same database
grt, after repair      -0.001, +0.080      -0.286, +0.080
drt, repair round 1    -0.071, +0.024      -0.172, -0.106
repair round 2         +0.120, +0.026      +0.091, +0.034
repair round 3         +0.120, +0.026      +0.091, +0.034
mend, then round 1     +0.019, -0.001      +0.010, -0.021
mend round 2, final    +0.120, +0.031      +0.091, +0.049
=====================  ==================  ==================

Both routed with no global-route overflow and no router DRC marker. T8's final congestion at
global routing, and its worst setup and hold endpoints in the final report:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          184932         57633           31.16%             0 /  0 /  0
   Metal3          332826        110396           33.17%             0 /  0 /  0
   Metal4          461234         51520           11.17%             0 /  0 /  0
   Metal5          551753         72328           13.11%             0 /  0 /  0

   u_fit_engine.u_peak_fitter.u_normalizer.window_mantissa_2[4]$_DFF_P_/D    9.371    9.279    0.091 (MET)
   u_fit_engine.u_peak_fitter.u_normalizer.index_5[4]$_DFF_P_/SCD            2.607    2.776    0.169 (MET)

The layout picture ``doc/images/tracker_routed.png`` is T9's ``final.png`` from
``flow/final.tcl``, scaled to 900 pixels with ImageMagick's ``convert``.

6. Run T9: sign-off of the top
==============================

T9 took T7's database after the repair rounds and ran the mend stage of commit 877495d on it
(``make -o build/tracker/eco.odb build/tracker/final.gds`` in a second checkout holding copies of
the partition and of T7's stages). The stage placed 10 data buffers and two clock buffers, rerouted
with no router marker and no antenna miss, and its second repair round found nothing to mend
(setup +0.120 ns, hold +0.031 ns). Run C1 later rebuilt T7's ``eco.odb`` byte for byte from a clean
checkout. The whole sign-off run (``signoff run signoff/tracker.toml --record --out
build/so/tracker -j 6``) ended as follows, DRC taking 3,540 s.

::

   PASS  clocks       16 of 16 items passed
           slew/func/typ_1p20V_25C pass 146.89 ps (at most 150), res_data[63]$_DFF_P_/CLK; 0 of 3882 pins over
   PASS  electrical   19 of 19 items passed
           slew/func/slow_1p08V_125C pass 0 pins over; worst _37407_/A2 0.7737 ns (at most 0.8)
   PASS  slack        39 of 39 items passed
           setup/func/slow_1p08V_125C pass 0.047555 ns (at least 0), res_ready to res_data[34]$_DFF_P_/D
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed (27 of 30, 16 of 20 control)
   PASS  drc          3 of 3 items passed
   PASS  lvs          13 of 13 items passed
   PASS  routing      6 of 6 items passed (0 of 33366 signal nets open)
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS tracker: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

The second checkout has no locked copy of the limits beside it, so ``lock`` was not applicable
there. ``signoff run --only lock`` in the main checkout passed (2 of 2 items). The slowest register
clock pin at the typical corner, ``res_data[63]``, is 3 ps inside the bar. It sits on a leaf net,
which the mend stage leaves alone.

7. Run T10: skew trims on the routed top
========================================

T10 tried the skew again on the routed layout, at sign-off parasitics, where the balancing of T8
had worked on placement estimates. The flat check of T9 placed the seven top SRAM clocks at 1.79
to 1.94 ns, every register from 2.31 to 2.92 ns except the unload collector's port registers, and
those at up to 3.16 ns, all on one gated branch. A flat session on T9's hand-off netlists and
parasitics of both levels gave the following slacks at the top's SRAMs (ns, ``read`` from the SRAM
clock, ``input`` to its A pins).

===============================================  ==========  ==========  ==========
SRAM                                             read setup  input hold  input hold
                                                 slow        slow        fast
===============================================  ==========  ==========  ==========
node tables (``gen_table[0]`` to ``[3]``)        1.55-1.61   0.67-0.72   0.23-0.26
score memory                                     1.58        0.30        0.14
kernel buffers (``g_buffer[0]``, ``[1]``)        0.98, 1.11  0.24, 0.33  0.16, 0.16
===============================================  ==========  ==========  ==========

The early SRAM clocks therefore carry the macros' hold time. A trial section in the mend stage
(branch ``skew-trims``, not merged) timed every ``core_clk`` sink after extraction, moved the
clock pin of each gated branch that ended after the partitions' latest register up the tree, and
gave each sink more than 0.62 ns ahead of the new latest a chain of ``buf_8`` clock buffers at its
pin. Its report on T9's repaired layout:

::

   partitions' registers from 1.305 to 1.679 ns behind their clock pins, latest 2.855 ns
   u_search_engine.u_unload_collector.u_port_gate.u_cell  branch ends at 3.156 ns,
        moved from clknet_leaf_5_clock_tap13949 to clknet_1_1_1_clock_tap13949, about 0.281 ns earlier
   u_fit_engine.u_peak_fitter.u_normalizer.gen_stage_gate\[3\].u_gate.u_cell  branch ends at 2.915 ns,
        moved from clknet_leaf_0_clock_tap13949 to clknet_1_0_1_clock_tap13949, about 0.346 ns earlier
   core_clk sinks to lie from 2.255 to 2.875 ns after the moves
   clknet_leaf_9_clock_tap13949  1 early of 4 loads from 1.787 ns, 5 delay buffers at the loads,
        then 2.318 ns before routing
   router DRC markers        0

The 29 changed nets routed clean, but the first repair round found the layout far off:

::

   routed         setup slow  -0.227  fast   2.025   hold slow  -0.458  fast  -0.226
   [INFO RSZ-0046] Found 176 endpoints with hold violations.
   u_search_engine.u_reference_broadcast.g_buffer[0].u_kernel.u_macro/A_DIN[4]  -0.458
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_fit_engine.u_peak_fitter.memory_addr\[3\]$_DFF_P_/Q'.

Three causes stand behind it. The SRAM clocks, 0.4 to 0.5 ns later, left 176 SRAM input pins
short of hold at both corners. The top's worst path, ``res_ready`` to ``res_data[34]`` (+0.048 ns
in T9), is timed from the port budget's reference register, the sink closest to the mean arrival,
which moved from ``u_normalizer.index_9[0]`` (2.577 ns) to the unload collector's
``corr_port[102]`` (2.784 ns), and sizing recovered only 0.046 ns of the 0.227 ns. Hold repair then
stopped inside the resizer (RSZ-3009, after RSZ-3015 "no loads specified"). An earlier
try of the same round stopped on ODB-0359 while sizing the locked port buffer of ``res_ready``.
No flat skew was measured on T10, since its layout never met timing, and the trial was not kept.

T7/T9, T8 and T10 are three different attempts at the 0.7 ns skew, all missed. The best measured
figure stays T8's 0.792 ns and the figure of the signed-off layout T9's 1.369 ns. A next attempt
needs the SRAM input hold and the port budgets in hand before the tree moves: the balancing at the
tree stage, where hold buffers are cheap, judged on extracted clock wires rather than placement
estimates.
