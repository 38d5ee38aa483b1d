=========================================
Clean runs: make signoff from a checkout
=========================================

1. Run C2
=========

Commit 5fc5551 was cloned into an empty folder beside the main checkout, with no ``build/`` link,
and one ``make signoff`` was run there to its end, from 14:02 to 18:25 UTC. It built both levels
from the RTL to GDS, ran ``signoff`` on each, the per-level clock checks, the scan flush, the own
checks and the hand-off views. The locked limits lay beside the clone, so ``lock`` ran at both
levels and passed. The flow and the partition views of this commit are those of T9, and
``runs/signoff.csv`` came out of both ``--record`` runs unchanged.

2. C2 reproduction
==================

The partition's final database is byte for byte that of R5 and C1 (SHA-256 ``7af0be8d...``), and
the top's ``eco.odb`` that of T7 and C1 (``d74fbd2f...``). The mend stage then wrote the same
report as in T9, and the top's ``final.def``, ``final_report.txt`` and extracted parasitics equal
T9's, apart from the date line of the SPEF. The two ``mend.odb`` files differ in their bytes only.

==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
Level       synth  place  cts    grt    drt     eco     mend    final  gds
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
correlator  28 s   36 s   85 s   234 s  1072 s  844 s   --      47 s   9 s
tracker     46 s   52 s   106 s  300 s  1926 s  2230 s  1692 s  49 s   14 s
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====

The partition's layout took 42 minutes and the top's 109. The sign-off runs took 30 minutes for
the partition and 67 for the top, whose DRC alone took 4,008 s. The machine also ran the trial of
run T10 during the top's routing stages.

3. C2 verdicts
==============

The step summary (``build/so/summary.txt``), with the clock and own-check lines abridged from
``build/NAME/check_clock.txt`` and ``build/own/summary.txt``:

::

   PASS  layout-correlator  == correlator gds
   PASS  layout-tracker     == tracker gds
   PASS  signoff-correlator SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  signoff-tracker    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL  clock-correlator   trunk: 218 of 1471 segments of 158 trunk nets off Metal4/Metal5
   FAIL  clock-tracker      core_clk skew 1.369 ns (limit 0.70); trunk 1083 of 3354 segments off
   PASS  scan-flush         SCAN PASS: 32 of 32 chains flush
   FAIL  own-checks         flat_clock (core_clk skew 1.369 ns) and place_ir (VSS 25.20 mV);
                            flat_timing, ir_sum (0.156%) and channels passed
   PASS  handoff

Both levels are signed off. The top's figures are T9's: setup +0.048 ns at the slow corner
(``res_ready`` to ``res_data[34]``), hold +0.061 ns, 175.48 mW, and the partition's R5's. The four
failed lines are the own items of ``signoff/pending`` (``clock_tree`` and ``place_ir``), each with
its figure and cause there. The per-level clock slews passed (0.397 ns worst at the top, 0.169 ns
in the partition), as did insertion delay (3.156 ns flat) and the flat clock-pin slew.


4. Run C1
=========

Commit b7f04e3 was cloned into an empty folder, with no ``build/`` link, and ``make signoff`` was
started there. It built both levels from the RTL to GDS, signed off the partition, and was stopped
by a process kill meant for another sign-off run that had the same command line, just as the top's
sign-off run began. ``make signoff`` was then started again in the same folder. Every layout stage
found its inputs' content unchanged and was kept, and every sign-off step, check and view ran
again to its verdict. The step summary (``build/so/summary.txt``) of the second invocation is
given in section 3.

5. C1 reproduction
==================

The partition's final database of C1 is byte for byte the one of run R5 (SHA-256 ``7af0be8d...``),
and its sign-off figures are R5's (setup +0.096 ns, hold +0.069 ns, 39.926 mW). The top's
database after the repair rounds (``eco.odb``, SHA-256 ``d74fbd2f...``) is byte for byte the one of
run T7, from which run T9's mend stage started. The GDS files differ in their time stamps only.

==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
Level       synth  place  cts    grt    drt     eco     mend    final  gds
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
correlator  20 s   36 s   91 s   239 s  1383 s  1037 s  --      59 s   12 s
tracker     53 s   104 s  164 s  415 s  2102 s  2168 s  --      49 s   13 s
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====

The stage times are those of the first invocation, with the partition's flow and the own work of
this session sharing the machine's 15 cores. Commit b7f04e3 has no mend stage, so C1's top is T7's
layout before the mend.

6. C1 verdicts
==============

::

   PASS  layout-correlator
   PASS  layout-tracker
   PASS  signoff-correlator SIGNOFF PASS correlator: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   FAIL  signoff-tracker    SIGNOFF FAIL tracker (not signed off): 27 passed; failed: clocks; open: electrical; ...
   FAIL  clock-correlator   trunk: 218 of 1471 segments off Metal4/Metal5
   FAIL  clock-tracker      slew 0.430 ns on 3 pins, core_clk skew 1.369 ns, trunk 1086 of 3362 segments off
   PASS  scan-flush         SCAN PASS: 32 of 32 chains flush
   FAIL  own-checks         flat_clock (core_clk skew 1.369 ns) and place_ir (VSS 25.20 mV); flat_timing,
                            ir_sum and channels passed
   PASS  handoff

The two clock lines are abridged from ``build/NAME/check_clock.txt``, and the own checks from
``build/own/summary.txt``. The top's per-level clock slew (0.430 ns at
``clkbuf_leaf_105_clock_tap13949_regs/A``) comes from the same branch net as the clocks failure,
and after the mend stage of T9 it reads 0.397 ns.

The partition's run ended ``SIGNOFF PASS correlator: 28 passed``. Its ``lock`` check had nothing to
compare in the cloned folder, which has no locked copy of the limits beside it, and was counted as
not applicable. The top's run failed on two checks that later commits mend:

* ``electrical``: pins over the slew limit after the last repair round, which the ``mend`` stage
  of commit 5385489 buffers. The row ``tracker:electrical`` was still in ``signoff/pending`` at
  b7f04e3, so the check counts as open.
* ``clocks``: two register clock pins at 355 ps at the typical corner (at most 150 ps), which the
  mend stage of commit 877495d gives a leaf buffer each.


7. Run C3
=========

Commit 40a625f was cloned into an empty folder beside the main checkout, with no ``build/`` link,
and ``make signoff`` was started there at 02:19 UTC. It is the first clean run with the trunk
pass at the top, the partition's clock pin on Metal4 (run K3), the mend stage split like the
repair rounds, and the partition's sign-off beside the top's layout. The partition was built
from the RTL to GDS in 42 minutes. The top's detailed-routing stage then stopped in its trunk
pass:

::

   [ERROR DRT-0255] Maze Route cannot find path of net ring_clk in worker of routeBox ( 3276000 907200 ) ( 3300000 957600 ).
   Error: trunk_route.tcl, 90 DRT-0255

The pass routes on Metal4 and Metal5 only, and ``ring_clk``'s pin was on Metal3 at the east edge
of the die. Commit 4423791 moves the top's two clock pins, in place, onto the trunk layer that
runs across their edge (``core_clk`` to Metal4, ``ring_clk`` to Metal5), in the top-only
floorplan script. The checkout was brought to that commit and ``make signoff`` was started again
in the same folder at 03:41 UTC, as in C1. Every partition stage found its inputs unchanged and
was kept. The partition was signed off again, and the top was rebuilt from its floorplan.

==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
Level       synth  place  cts    grt    drt     eco     mend    final  gds
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
correlator  35 s   45 s   129 s  417 s  1142 s  491 s   --      51 s   10 s
tracker     48 s   89 s   323 s  608 s  2039 s  1915 s  1249 s  81 s   19 s
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====

The top's layout took 113 minutes, while the partition's sign-off ran beside it. The routed top
below is the final stage's picture (``build/tracker/final.png``), reduced to 900 pixels wide.

.. image:: ../doc/images/tracker_c3_routed.png
   :alt: Routed top of run C3

8. C3 verdicts
==============

The partition passes: ``SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt,
levels, faults, record``, with setup +0.062 ns at the slow corner, hold +0.067 ns and 39.92 mW.
Its clock check passes, trunks included:

::

   PASS insertion func  slow core_clk 1.798 ns (limit 5.10) over 2733 sinks
   PASS skew    func  slow core_clk 0.380 ns (limit 0.70), earliest sink 1.418 ns
   PASS trunk   1354 segments of 158 trunk nets, 36033 um, all on Metal4/Metal5 at double width

The top's layout routed with no router marker in any stage, no open net in any repair round, and
the flow's final timing at +0.149 ns setup (slow) and +0.024 ns hold (fast). Its trunks went from
1,216 segments off Metal4/Metal5 in T12 to the following.

::

   FAIL trunk   29 of 3015 segments of 396 trunk nets off Metal4/Metal5 or under double width
        39 of 68404 um off the trunk layers, longest segment 4.52 um

``flow/trunk_classes.py`` puts the 25 segments off the trunk layers in one class, ``pin_pin``, on
seven nets that join a clock gate to its first tree buffer inside one routing cell
(``u_fit_engine.u_peak_fitter.u_beam_divider.gated_clk`` and six more). Global routing gives such
a net guides on Metal1 and Metal2 only. The trunk pass deletes every guide off the clock layers,
so it skips the net, and the general route then joins the two pins on Metal2. The other four
segments are 0.20 um wide on Metal4, where two partition feeds enter the partitions'
minimum-width Metal4 clock pins.

The top's sign-off run failed. Its netlist held a buffer and a net of one name
(``clock_balance14024``), because ``flow/top_balance.tcl`` gave both the same prefix and
``insert_buffer`` numbers each from its own counter. The reader refused the netlist:

::

   ERROR rtl          0 of 1 items passed, 14 s
           error run: yosys exited with 1: .../final.v:94611: ERROR: Cannot add cell `\clock_balance14024' because a signal with the same name was already created at .../final.v:31670.7-31670.25!
   FAIL  parasitics   0 of 3 items passed, 274 s
           fail slow_1p08V_125C: 23 of 33816 loaded nets have no or partial parasitics (unrouted or open?): clock_balance14024, ...

``rtl``, ``structure``, ``equiv``, ``crossings``, ``power`` and ``ir`` stopped on the same error,
and ``parasitics`` failed on the 23 nets. ``electrical``, ``slack``, ``clocks``, ``sdc``,
``constrained``, ``exceptions``, ``placement``, ``grid``, ``antenna``, ``macros`` and ``lvs``
passed. ``routing`` failed on 13 spacing markers on Metal4 and Metal5 at seven places, each
between a clock net's wiring and another net (for example
``clknet_0_u_search_engine.u_tile_loader.input_clk`` and
``u_search_engine.kernel_write_data[20]``), which no router stage of the flow had reported.
Sign-off notes that it holds nets with a non-default rule to the LEF's spacing. The wiring of
the clock nets and of three of the other nets there is the same in the detailed-routing stage's
database as in the final one, so the markers come from the general route around the fixed
trunks, not from the repair or mend stages. The cause inside the router was not traced. Commit 7734006 gives the balance nets a prefix of their own. It has not been through a
run.

The top's own clock check also fails on clock-pin slew at the slow corner: 0.423 ns at
``clkbuf_leaf_1_clock_tap13939/A`` (3 of 6,291 pins over 0.4 ns, T12 0.393 ns). The net above
it, ``clknet_1_0_2_clock_tap13939``, is driven by one ``sg13g2_buf_16`` and spans about 1.4 mm
to 8 loads, with 0.40 pF of wire. Insertion (3.308 ns) and skew (0.384 ns) pass, and over both
levels the flat check reads 3.448 ns and 0.524 ns.

The own checks were run in the same folder while the top's sign-off ran. Flat timing reported
positive slack, but on parasitics that 23 drivers read only in part, through the same name
clash, so it is no result. ``tests/flat/flat_timing.tcl`` now fails on any driver with partial
parasitics, and it fails on C3's hand-off set. The abstract comparison fails as in A1 (worst
+0.391 ns at ``u_corr1/bc_address[6]``, func slow, and +1.624 ns on ``core_rst_n`` in shift).
The scan flush passes (32 of 32 chains), as do the placement drop estimate and the channels.
The summed static drop was not read, because the top's sign-off wrote no drop report.

The top's ``drc`` step had not ended after 60 minutes when this record was written, so the
``make signoff`` of C3 did not reach its own clock, scan, own-check and hand-off steps. The
figures of those steps above come from the same targets run by hand in the same folder while the
sign-off ran.

The signed-off pair therefore stays the partition of R5 and the top of T12, with C3's partition
signed off on its own, and no ``make signoff`` has ended with exit status 0.


9. Runs C4 to C7
================

The build folders of the earlier runs were not kept, so every figure below comes from the runs of
this section. Each run was a ``make signoff`` in a fresh clone beside the main
checkout, with no ``build/`` link; all but C5 were stopped once a fault of their commit was known.

* C4 (commit ee63db0, the flow of C3 with the balance-net prefix and K4's guides) was stopped in
  the partition's placement, before anything was judged, to make room for C5.
* C5 (commit 57a40fc: the partition's clock pin at double width, narrowed trunk pieces widened,
  and tree pins over 0.36 ns listed in the mend stage) ran to its end on both levels. Its routed
  databases are where K5 (``runs/trunk_routing.rst``) found the cause of C3's spacing markers.
* C6 (commit 1ba5ba7, the trunk keep-outs) was stopped in the top's global route once C5's
  databases showed that the mend stage's list never held the tree pins.
* C7 (commit 288392a, the mend stage reading tree pins one by one) was stopped in the partition's
  detailed route once C5's top sign-off showed the shorts of the widened pieces.

C5's stage times on this machine, in seconds:

==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
Level       synth  place  cts    grt    drt     eco     mend    final  gds
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
correlator  19     22     58     174    568     243     --      27     5
tracker     30     47     176    275    1066    980     463     43     8
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====

C5's verdicts, from ``build/so/summary.txt`` and the logs beside it:

::

   PASS  signoff-correlator SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   FAIL  signoff-tracker    SIGNOFF FAIL tracker (not signed off): 28 passed; failed: routing, drc; not applicable: frozen, rebuilt, faults, record
   PASS  clock-correlator   PASS trunk   1354 segments of 158 trunk nets, 36033 um, all on Metal4/Metal5 at double width
   FAIL  clock-tracker      slew 0.423 ns at clkbuf_leaf_1_clock_tap13939/A (3 of 6291 pins over 0.40 ns)

The top's sign-off passed every other check, the netlist reader, parasitics, LVS, antennas,
electrical and slack among them (setup +0.148 ns, hold +0.077 ns, 177.63 mW). Its ``routing``
check failed on 15 Metal4/Metal5 spacing places beside trunks and on five Metal4 shorts between
the partition feeds and the partitions' obstructions, and its ``drc`` check on the same spacing
places (M4.b, M5.b, M5.e). The top's own clock check passed insertion (3.307 ns) and skew
(0.381 ns), and its trunks for the first time: ``PASS trunk 2996 segments of 396 trunk nets,
68412 um, all on Metal4/Metal5 at double width``. The widened pieces that gave that pass are the
ones that made the shorts: the router's access point lay 0.095 um off the centre of the
double-width clock pin, and the widened piece overhung the pin into the partition. The slew miss
is the one of C3, at the same pin: the timer applies no clock-path limit at a tree buffer's
input, so the mend stage's list never held it.

Commits 1ba5ba7 (keep-outs), 288392a (tree pins read one by one in the mend stage) and 4e1fd91
(no widening within the minimum spacing of a hardened block) answer these three faults. A mend
session of 288392a on C5's repaired top listed the leaf buffer (0.423 ns) and the two clock
gates on its net (0.413 and 0.412 ns) and put one ``sg13g2_buf_16`` half-way along the net for
its five far loads. The trunk pass of 4e1fd91 on C5's global route widened two pieces and left
four 0.20 um pieces, one at each partition clock pin.


10. Run C8
==========

Commit 4e1fd91 was cloned into an empty folder and ``make signoff`` was started at 08:32 UTC. It
carries everything of C5 together with the trunk keep-outs, the mend stage's pin-by-pin reading
of the tree and the widening held clear of the partitions. Its stage times, in seconds:

==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
Level       synth  place  cts    grt    drt     eco     mend    final  gds
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
correlator  15     21     47     145    472     196     --      23     4
tracker     19     39     114    245    646     1446    701     33     7
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====

The partition's keep-outs changed its routing and so its views, and the top's tree came out with
346 trunk nets (C5: 396). The partition passes (``SIGNOFF PASS correlator: 29 passed``, setup
+0.055 ns, hold +0.067 ns, 39.91 mW), and its trunk report passes on width, layers and the rule's
spacing:

::

   PASS trunk   1354 segments of 158 trunk nets, 36033 um, all on Metal4/Metal5 at double width
   PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets

The top's mend stage listed one tree pin over 0.36 ns, ``clkbuf_0_u_search_engine.u_unload_collector.port_clk/A``
at 0.423 ns behind the unload collector's port gate, and put an ``sg13g2_buf_16`` at the gate's
output. The top's clock check then passed slew, insertion and skew (per-level, by hand in the
same folder while the sign-off ran, and again by ``make signoff``):

::

   PASS slew    func  slow worst 0.300 ns (limit 0.40) at u_search_engine.u_tile_loader.g_partition[2].u_write_gate.u_cell/CLK, 0 of 6181 pins over
   PASS insertion func  slow core_clk 2.972 ns (limit 5.10) over 3737 sinks
   PASS skew    func  slow core_clk 0.526 ns (limit 0.70), earliest sink 2.446 ns
   FAIL trunk   4 of 2867 segments of 346 trunk nets off Metal4/Metal5 or under double width
   PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets

The four trunk pieces are those of K5, one at each partition clock pin. The top's sign-off
failed only ``routing``, on one marker:

::

   SIGNOFF FAIL tracker (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, faults, record
   Metal Spacing/Metal4: clock_feed_net13932 and inst:u_corr0 at 1620.528 1481.650 um

A widened piece of the feed ran 1.26 um along the partition's edge at 0.22 um, where the
technology LEF's table asks 0.24 um for a wire 0.39 um wide or more over a run of 1 um or more;
the widening guard of 4e1fd91 had asked only the minimum spacing. DRC, LVS, antennas, electrical,
slack (setup +0.169 ns, hold +0.060 ns) and power (176.69 mW) passed. Commit 63caa18 asks the
layer's spacing table for the piece's run length, and the trunk pass on C5's global route then
widened one piece and left five narrow. C8 was left to finish its own checks and hand-off while
C9 ran. They ended as follows (``build/own/summary.txt``, abridged):

::

   PASS  flat_timing  setup and hold met in both modes at both corners
   FAIL  abstract     4 of 4 sessions beyond the tolerance, worst +1.657 ns at u_corr1/core_rst_n setup, shift slow_1p08V_125C
   PASS  flat_clock   slew 0.300 ns, insertion 3.098 ns, core_clk skew 0.652 ns (limit 0.70), both modes
   PASS  ir_sum       worst rail 0.156% of 1.2 V (at most 2%)
   PASS  place_ir     build/tracker/ir.txt:PASS static drop at placement within 1.0% on both rails
   PASS  channels     check_floorplan: tracker passed
   PASS  scan-flush   SCAN PASS: 32 of 32 chains flush
   PASS  handoff

Flat timing over both levels reads setup +0.055 ns at the slow corner and hold +0.060 ns at the
fast corner in mode func, with no partially annotated driver (C5: +0.062 ns and +0.063 ns; T12
missed setup by 0.012 ns). The flat core_clk skew rose from 0.522 ns in C5 to 0.652 ns. Its
earliest sinks are the unload collector's port registers (2.446 ns, C5: 2.927 ns), behind the port
gate where the mend stage put the new buffer; C8's tree differs from C5's throughout, and the rise
was not traced further.


11. Run C9
==========

Commit 63caa18 was cloned into an empty folder beside the main checkout, with no ``build/`` link,
and one ``make signoff`` was run there to its end, from 09:56 to 11:55 UTC, beside the end of C8's
own checks. Its stage times, in seconds:

==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
Level       synth  place  cts    grt    drt     eco     mend    final  gds
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====
correlator  17     23     49     135    423     187     --      22     5
tracker     25     39     128    275    702     1534    792     39     9
==========  =====  =====  =====  =====  ======  ======  ======  =====  =====

The partition's sign-off figures equal C8's, whose partition flow differs only in the widening
guard, which widened nothing there. The step summary (``build/so/summary.txt``), with the clock
and own-check lines abridged from ``build/NAME/check_clock.txt`` and ``build/own/summary.txt``:

::

   PASS  layout-correlator  == correlator gds
   PASS  signoff-correlator SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  layout-tracker     == tracker gds
   PASS  signoff-tracker    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  clock-correlator   slew 0.162 ns, insertion 1.797 ns, skew 0.382 ns; trunk 1354 segments compliant, spacing held
   FAIL  clock-tracker      slew 0.300 ns, insertion 2.972 ns, skew 0.526 ns pass; trunk 5 of 2867 segments under double width
   PASS  scan-flush         SCAN PASS: 32 of 32 chains flush
   FAIL  own-checks         abstract (worst +1.657 ns, shift, u_corr1/core_rst_n); flat_timing, flat_clock,
                            ir_sum, place_ir and channels passed
   PASS  handoff            == tracker handoff constraints shift fast

Both levels are signed off: the partition at setup +0.055 ns (slow), hold +0.067 ns (fast) and
39.91 mW, the top at setup +0.169 ns, hold +0.060 ns, 176.69 mW, with DRC, LVS, antennas and the
routing check clean at both. Flat timing over both levels passes (setup +0.055 ns at slow, hold
+0.060 ns at fast, no partly annotated driver), as do the flat clock checks (core_clk skew
0.652 ns, insertion 3.098 ns, slew 0.300 ns), the summed static drop (0.156% on VSS) and the
placement drop estimate (4.64 mV and 2.32 mV of 12 mV).

``make signoff`` ended with a non-zero status on the two failed lines, both in
``signoff/pending``. The top's trunk report reads:

::

   FAIL trunk   5 of 2867 segments of 346 trunk nets off Metal4/Metal5 or under double width
        0 of 67631 um off the trunk layers, longest segment 0.00 um
   PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets

The five pieces are 0.20 um wide on Metal4, on the two partition feeds where they enter the four
partition clock pins (K5). The abstract check fails as in A1 and C3.

The routed top is ``doc/images/tracker_c9_routed.png`` and the routed partition
``doc/images/correlator_c9_routed.png``, each the final stage's ``final.png`` reduced to 900
pixels wide. ``doc/timing.rst`` (``make doc-timing RUN=C9``) and ``doc/handoff.rst``
(``make handoff-manifest``) were written in C9's folder from its sign-off runs and hand-off set,
which holds 31 files.

.. image:: ../doc/images/tracker_c9_routed.png
   :alt: Routed top of run C9


12. Runs C10 and C11
====================

C10 is a ``make signoff`` in a clean clone of commit 909d042, the first with the partition views
over a transition grid and the opening beside the partition's clock pin (``runs/handoff_views.rst``,
A2). A clone of 936776d, started before it, was stopped after the partition's route, because its
views wrote the clock pin's tree paths as tables, which the top's tree stage reads as scalars.
C10 built the partition and stopped in the top's trunk pass on DRT-0218, on a result-buffer branch
that global routing had guided along Metal3 (``runs/trunk_routing.rst``, section 8). Commit
bcb5bec moves such guides onto the clock layers.

C11 is a ``make signoff`` in a clean clone of commit 99c74a4, from 13:16 to 15:19 UTC. Its stage
times, in seconds:

==========  =====  =====  =====  =====  ======  ======  ======  =====  ========  =====
Level       synth  place  cts    grt    drt     eco     mend    final  abstract  gds
==========  =====  =====  =====  =====  ======  ======  ======  =====  ========  =====
correlator  18     27     54     164    461     217     --      24     255       4
tracker     21     37     134    244    794     925     939     37     --        10
==========  =====  =====  =====  =====  ======  ======  ======  =====  ========  =====

The views stage now writes six views of twelve points each and takes 255 s. The step summary
(``build/so/summary.txt``), with the clock and own-check lines abridged from
``build/NAME/check_clock.txt`` and ``build/own/summary.txt``:

::

   PASS  layout-correlator  == correlator gds
   PASS  signoff-correlator SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  layout-tracker     == tracker gds
   PASS  signoff-tracker    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  clock-correlator   slew 0.162 ns, insertion 1.797 ns, skew 0.381 ns; trunk 1342 segments compliant, spacing held
   FAIL  clock-tracker      skew core_clk 0.711 ns (limit 0.70); slew 0.327 ns, insertion 3.341 ns,
                            trunk 3044 segments compliant, spacing held
   PASS  scan-flush         SCAN PASS: 32 of 32 chains flush
   FAIL  own-checks         flat_clock (core_clk skew 0.711 ns), abstract (worst -0.065 ns, func slow,
                            u_corr0/unl_energy[0]); flat_timing, ir_sum, place_ir and channels passed
   PASS  handoff            == tracker handoff constraints shift fast

Both levels are signed off: the partition at setup +0.051 ns (slow), hold +0.067 ns (fast) and
39.91 mW, the top at setup +0.256 ns, hold +0.057 ns and 177.39 mW, with DRC, LVS, antennas and
the routing check clean at both. Both levels' trunk reports pass on layers, width and spacing,
the top's for the first time: the feeds' pieces at the partition clock pins were widened into
the opening, and sign-off's DRC found nothing there. Flat timing passes (setup +0.051 ns at slow,
hold +0.057 ns at fast).

The top's core_clk skew rose to 0.711 ns, 11 ps over the limit (C9: 0.652 ns flat). The latest
sinks are the peak fitter's ``cand_energy`` registers at 3.341 ns. The earliest are two port
registers of the unload collector, ``corr_port[61]`` at 2.630 ns and ``energy_port[2]`` at
2.636 ns, ahead of the rest of their branch, whose next register is at 2.755 ns. Each sits on a
branch net of the port clock's tree, next to four or five clock buffers, and so one level above
its neighbours. The mend stage had moved the port gate up the tree by an estimated 0.381 ns,
and the branch came out about 0.6 ns earlier once routed (its report: branch 3.231 to 3.505 ns
before the move). Without the two registers the skew would be 0.586 ns. The repaired top of C11
has eight registers on branch nets. Commit e32285d gives each of them a leaf buffer of its own in
the mend stage, whatever its slew (section 13).

The abstract check reads every partition input within 0.025 ns and passes both fast sessions;
at slow it fails at the outputs (-0.065 ns setup, +0.051 ns hold), as in A2.


13. Runs C12 and C13
====================

Commit e32285d gives every register on a clock branch net a leaf buffer of its own in the top's
mend stage. C12 runs it in a copy of C11's folder, from 15:21 to 16:33 UTC: ``make signoff`` there
ran again only the stages whose inputs had changed, the top from its mend stage on (1,411 s beside
C13's early stages), then both sign-off runs, the clock, scan and own checks and the hand-off
set. The mend report lists the eight registers:

::

   u_fit_engine.result_data[59]$_DFFE_PP_/CLK                       clock slew 0.073, own leaf buffer mend_clock16216
   u_fit_engine.u_drift_integrator.closure_operand[0]$_DFFE_PP_/CLK clock slew 0.057, own leaf buffer mend_clock16217
   u_fit_engine.u_drift_integrator.gen_table[0].u_capture_gate.enable$_DFF_PN0_/CLK clock slew 0.145, own leaf buffer mend_clock16218
   u_fit_engine.u_drift_integrator.running_sum[19]$_DFFE_PP_/CLK    clock slew 0.063, own leaf buffer mend_clock16219
   u_fit_engine.u_drift_integrator.running_sum[40]$_DFFE_PP_/CLK    clock slew 0.061, own leaf buffer mend_clock16220
   u_search_engine.u_tile_loader.operand[1]$_DFF_P_/CLK             clock slew 0.079, own leaf buffer mend_clock16221
   u_search_engine.u_unload_collector.corr_port[61]$_DFF_P_/CLK     clock slew 0.058, own leaf buffer mend_clock16222
   u_search_engine.u_unload_collector.energy_port[2]$_DFF_P_/CLK    clock slew 0.064, own leaf buffer mend_clock16223
   register clock pins given a leaf buffer 8

Its step summary, with the clock and own-check lines abridged as above:

::

   PASS  layout-correlator  (nothing to rebuild)
   PASS  signoff-correlator SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  layout-tracker     == tracker gds
   PASS  signoff-tracker    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  clock-correlator   slew 0.162 ns, insertion 1.797 ns, skew 0.381 ns; trunk 1342 segments compliant, spacing held
   PASS  clock-tracker      slew 0.327 ns, insertion 3.342 ns, skew 0.581 ns; trunk 3052 segments compliant, spacing held
   PASS  scan-flush         SCAN PASS: 32 of 32 chains flush
   FAIL  own-checks         abstract (worst -0.065 ns, func slow, u_corr0/unl_energy[0]); flat_timing,
                            flat_clock, ir_sum, place_ir and channels passed

The core_clk skew fell from 0.711 to 0.581 ns, flat as at the top, with the two port registers
now at 2.761 ns and the latest sink still ``cand_energy[22]`` at 3.342 ns. The top's sign-off
reads setup +0.260 ns, hold +0.057 ns and 177.42 mW, with DRC, LVS, antennas and routing clean,
and 33,998 placed cells (C11: 33,989). The eight leaf buffers count among the repair buffers,
and the rerouted nets took one hold buffer fewer and two antenna diodes more. Flat timing
passes at setup +0.051 ns (slow) and hold +0.057 ns (fast). The partition is C11's.

``make signoff`` ended with a non-zero status on the abstract check alone, whose figures equal
C11's (``runs/handoff_views.rst``, A2).

C13 is a ``make signoff`` in a clean clone of commit e32285d, from 15:21 to 17:44 UTC, started
beside C12 and slowed by it in its early stages. Its final layouts equal C12's: the DEF files of
both levels written by the final stage are identical, line for line. The GDS files differ only in
the time stamps of their headers. Its step summary:

::

   PASS  layout-correlator  == correlator gds
   PASS  signoff-correlator SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  layout-tracker     == tracker gds
   PASS  signoff-tracker    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  clock-correlator   slew 0.162 ns, insertion 1.797 ns, skew 0.381 ns; trunk 1342 segments compliant, spacing held
   PASS  clock-tracker      slew 0.327 ns, insertion 3.342 ns, skew 0.581 ns; trunk 3052 segments compliant, spacing held
   PASS  scan-flush         SCAN PASS: 32 of 32 chains flush
   FAIL  own-checks         abstract (worst -0.065 ns, func slow, u_corr0/unl_energy[0]); flat_timing,
                            flat_clock, ir_sum, place_ir and channels passed
   PASS  handoff            == tracker handoff constraints shift fast

Its sign-off, clock and own-check figures are C12's, and the hand-off manifest
(``doc/handoff.rst``), the timing tables (``doc/timing.rst``) and ``runs/signoff.csv`` are
written from C13's folder. ``make signoff`` ended with a non-zero status on the abstract check
alone.


14. Run C14
===========

C14 is a ``make signoff`` of commit 5524230 in a clean clone, begun at 22:57 UTC. It was stopped
at 00:02 in the top's repair stage, while run E2 tried the views' output pins without
capacitance (``runs/clock_entry.rst``, section 6), and resumed at 00:10 in the same folder at
commit 6fcb12f. The two commits' build inputs are equal: the commits between them add
documents and ``flow/sink_summary.py``, and change ``flow/liberty_grid.py`` and change it back.
The resumed ``make signoff`` therefore rebuilt nothing of the partition and went on with the
top's repair stage. The partition's final DEF and slow view equal run E1's, byte for byte.

The top's layout took the same course as E1's, and its final report equals E1's: setup
+0.263 ns at slow and hold +0.004 ns at fast at the flow's own extraction. Its mend stage lost
the same two ``ring_clk`` trunks in its general route and routed them again by the trunk pass:

::

   trunk nets left without wires 2 clknet_4_10_0_ring_clk clknet_2_2_0_ring_clk
   trunk nets routed again by the trunk pass 2

While the top's sign-off ran, the clock checks, the scan flush, the sink table, the own checks,
the hand-off set and its second build were run in the same folder by their make targets
(``correlator-check-clock``, ``tracker-check-clock``, ``scan-flush``, ``tracker-clock-sinks``,
``own-checks``, ``handoff``, ``handoff-repeat``, ``sizes``). Their verdicts:

::

   PASS trunk   1350 segments of 159 trunk nets, 36046 um, all on Metal4/Metal5 at double width
   PASS trunk   3016 segments of 365 trunk nets, 69711 um, all on Metal4/Metal5 at double width
   PASS insertion func  slow core_clk 1.856 ns (limit 5.10) over 2733 sinks
   PASS skew    func  slow core_clk 0.381 ns (limit 0.70), earliest sink 1.476 ns
   PASS insertion func  slow core_clk 2.863 ns (limit 5.10) over 3737 sinks
   PASS skew    func  slow core_clk 0.424 ns (limit 0.70), earliest sink 2.439 ns
   SCAN PASS: 32 of 32 chains flush
   PASS  flat_timing  setup and hold met in both modes at both corners
   FAIL  abstract     2 of 4 sessions beyond the tolerance, worst -0.063 ns at u_corr1/unl_energy[4] setup, func slow_1p08V_125C
   PASS  flat_clock   PASS flat clock skew shift slow_1p08V_125C ring_clk 0.056 ns (limit 0.70), earliest 0.771 ns at req_write$_DFFE_PP_/CLK
   PASS  ir_sum       worst rail 0.156% of 1.2 V (at most 2%)
   PASS  place_ir     build/tracker/ir.txt:PASS static drop at placement within 1.0% on both rails
   PASS  channels     check_floorplan: tracker passed
   PASS handoff repeat: 34 files, equal SHA-256 sums in build/handoff and build/handoff_repeat

The abstract check's four sessions:

::

   FAIL abstract func slow_1p08V_125C: worst difference -0.063 ns at u_corr1/unl_energy[4] setup, 8 of 16 groups beyond 0.025 ns
   PASS abstract func fast_1p32V_m40C: worst difference -0.020 ns at u_corr2/unl_energy[4] setup, 0 of 16 groups beyond 0.025 ns
   FAIL abstract shift slow_1p08V_125C: worst difference -0.063 ns at u_corr1/unl_energy[4] setup, 8 of 16 groups beyond 0.025 ns
   PASS abstract shift fast_1p32V_m40C: worst difference -0.020 ns at u_corr2/unl_energy[4] setup, 0 of 16 groups beyond 0.025 ns

The eight groups beyond the tolerance at slow are the setup and hold readings of the four
partitions' outputs; every input group is within 0.010 ns. The partition's views are E1's, and
the figures equal E1's.

The second build of the hand-off set copies each level's GDS from the gds stage, as the first
does, so its equal GDS sums show nothing about the streamer. Both GDS files were therefore
streamed a second time from the final DEFs by the gds stage's command into a folder of their own,
and compared: the partition's GDS reads ``dd7df296...`` and the top's ``dbe8fd1d...`` in both
streams. The SPEF and SDC files of the two builds were written by two sessions
each, and their sums are equal.

The top's sign-off took about 40 minutes and ended ``SIGNOFF PASS tracker: 30 passed; not
applicable: frozen, rebuilt, faults, record``: setup +0.263 ns at slow (``fit_pointer`` to the
drift integrator's ``running_sum[14]``), hold +0.038 ns at fast (the unload collector's
``energy_port[11]``), 176.54 mW, static drop 0.067%, DRC (862 rules), LVS, antennas and routing
clean, 27 of 30 and 16 of 20 mutants caught, and line and branch coverage at 100%. The
partition's sign-off ended ``SIGNOFF PASS correlator: 29 passed``, with setup +0.098 ns, hold
+0.070 ns and 39.93 mW. ``make signoff`` ended at 02:00 UTC with exit status 2, on the own checks alone. Its step
summary:

::

   PASS  layout-correlator
   PASS  signoff-correlator SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  layout-tracker     == tracker gds
   PASS  signoff-tracker    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  clock-correlator   PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets
   PASS  clock-tracker      PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets
   PASS  scan-flush         SCAN PASS: 32 of 32 chains flush
   FAIL  own-checks         make[1]: *** [flow/signoff.mk:156: own-checks] Error 1
   PASS  handoff            == correlator handoff constraints shift fast
   PASS  handoff-repeat     34 files, equal SHA-256 sums in build/handoff and build/handoff_repeat

Its own checks read as those run beside the top's sign-off: every check passes but
``abstract``, with the same figures. Its hand-off step wrote the partition's constraints again,
and the manifest written from the set afterwards equals the one written before, sum for sum.

The hand-off manifest (``doc/handoff.rst``), the timing tables (``doc/timing.rst``) and
``runs/signoff.csv`` are written from C14's folder, and the layout pictures are its final
stage's.


15. Run C15
===========

C15 is a ``make signoff`` of commit 314cadf in a clean clone, begun at 02:32 UTC, the first
run with shared tie cells and the partition's output buffers held at their pins. It stopped at
02:36 in the partition's placement stage, because the held buffers were also marked dont_touch
and the resizer will not buffer a net before a dont_touch pin:

::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output7386/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net corr_chain\[258\]

Commit d947c8c holds the buffers fixed only (``runs/area_recovery.rst``, section 3.3).


16. Run C16
===========

C16 is a ``make signoff`` of commit d947c8c in a clean clone, begun at 02:37 UTC and ended at
03:53 with exit status 2. The partition was signed off, ``SIGNOFF PASS correlator: 29 passed``,
with setup +0.138 ns at slow, hold +0.072 ns, 39.86 mW and a utilization of 51.997%. The
top's ECO stage stopped at its first extraction:

::

   FAIL open   0 nets open, 9 of 29455 nets not extracted
        ring_clk: not extracted (no wire)
        clknet_0_ring_clk: not extracted (no wire)
        clock_balance_net13722: not extracted (no wire)

The detailed-routing stage's antenna round had put 18 diodes on nets that included these nine
trunk nets, which took their wires away, and the router then left the fixed trunks unrouted.
The trunk pass database of the stage still held their wires. Commit 987711c counts such nets at
the end of the stage and routes them again by the trunk pass (``flow/trunk_mend.sh``), as the
top's mend stage already did. On C16's routed top the pass took 14 minutes and rewired all nine:

::

   trunk pass: 9 trunk nets on Metal4 Metal5 (9 with guides moved up), 29446 routed nets kept, 4 nets held back
   trunk nets routed again by the trunk pass 9

Every step that needed the top's layout failed after the stage, and the scan flush passed
(32 of 32 chains). The folder was then carried on as run E3, with the mended route in place of
the stage's, to read the top's later stages and the views against flat timing before the
release run C17 reached them (``runs/area_recovery.rst``, section 5).


17. Run C17
===========

C17 is one uninterrupted ``make signoff`` of commit 987711c in a clean clone with an empty
``build/``, begun at 04:09:50 UTC and ended at 06:47:48 UTC (2 h 38 min) with exit status 0.
The partition's layout stages took 32 minutes and the top's 71, of which 30 went to the top's
detailed routing with the trunk pass's mend. Nothing was stopped, resumed or edited in its
folder while it ran, and the trials E3 and E4 ran in run C16's folder. Its step summary:

::

   PASS  layout-correlator  == correlator gds
   PASS  signoff-correlator SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  layout-tracker     == tracker gds
   PASS  signoff-tracker    SIGNOFF PASS tracker: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  clock-correlator   PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets
   PASS  clock-tracker      PASS trunk   every trunk segment on Metal4/Metal5 keeps the clock_trunk rule's spacing from other nets
   PASS  scan-flush         SCAN PASS: 32 of 32 chains flush
   PASS  own-checks         tracker passed
   PASS  handoff            == tracker handoff constraints shift fast
   PASS  handoff-repeat     34 files, equal SHA-256 sums in build/handoff and build/handoff_repeat

The top's detailed-routing stage lost the same nine trunk nets as C16's, and the trunk pass
routed them again within the stage:

::

   trunk nets left without wires 9 ring_clk u_fit_engine.u_peak_fitter.u_normalizer.gen_stage_gate\[1\].u_gate.gated_clk ...
   trunk nets routed again by the trunk pass 9

The partition's sign-off equals C16's figure for figure: setup +0.138 ns at slow, hold
+0.072 ns at fast, 39.86 mW, static drop 0.09%, utilization 51.997% and die area
1,100,034 um2, 29 of 30 and 16 of 20 mutants caught. The top's sign-off gives setup +0.069 ns at
slow (the drift integrator's ``running_sum[9]``; C14: +0.263 ns at ``running_sum[14]``), hold
+0.083 ns at fast, 176.80 mW, static drop 0.083%, DRC (862 rules), LVS, antennas and routing
clean, die area 7,012,663 um2, 27 of 30 and 16 of 20 mutants caught, and line and branch
coverage at 100%. Its top is E3's: the final reports of the two are equal.

The own checks and clock checks:

::

   PASS trunk   1325 segments of 157 trunk nets, 33973 um, all on Metal4/Metal5 at double width
   PASS trunk   3103 segments of 387 trunk nets, 70804 um, all on Metal4/Metal5 at double width
   PASS skew    func  slow core_clk 0.432 ns (limit 0.70), earliest sink 1.441 ns
   PASS skew    func  slow core_clk 0.321 ns (limit 0.70), earliest sink 2.816 ns
   PASS  flat_timing  setup and hold met in both modes at both corners
   PASS  abstract     every port within the tolerance in both modes at both corners, worst -0.023 ns at u_corr3/unl_energy[0] setup, func slow_1p08V_125C
   PASS  flat_clock   PASS flat clock skew shift slow_1p08V_125C ring_clk 0.045 ns (limit 0.70), earliest 0.669 ns at req_wdata[14]$_DFFE_PP_/CLK
   PASS  ir_sum       worst rail 0.141% of 1.2 V (at most 2%)
   PASS  place_ir     build/tracker/ir.txt:PASS static drop at placement within 1.0% on both rails
   PASS  channels     check_floorplan: tracker passed

Flat timing gives setup +0.069 ns at slow and hold +0.072 ns at fast, ``core_clk`` skew 0.473 ns
over 14,669 sinks, insertion 3.240 ns and clock-pin slew 0.285 ns worst (C14: 0.481, 2.920 and
0.220 ns). The four sessions of the abstract check and the hold readings are E3's (section 5 of
Shared tie cells, the outline at 52% and the partition's outputs): every reading within 0.025 ns,
and the outputs up to 0.009 ns optimistic in hold at slow and 0.006 ns at fast, which stays open
in ``signoff/pending``.

After the run, ``make tracker-clock-sinks``, ``make sizes``, ``make handoff-manifest`` and ``make
doc-timing RUN=C17`` were run in the same folder. The four partition clock pins arrive from
1.331 to 1.371 ns at slow, 0.040 ns apart. The placed cells by kind, before (C14, counted on its
final layouts with the same script) and after:

=====================  ===========  ===========  ===========  ===========
Kind                   C14 part.    C17 part.    C14 top      C17 top
=====================  ===========  ===========  ===========  ===========
logic                  19,538       19,537       17,954       17,958
registers              2,731        2,731        3,882        3,882
clock gates            7            7            40           40
clock tree             605          599          1,122        1,142
hold                   674          681          1,438        1,220
repair                 1,750        1,765        3,651        3,610
port buffers           171          171          163          163
tie cells              3,017        512          4,410        712
antenna diodes         35           35           840          833
placed cells           28,528       26,038       33,500       29,560
cell area (um2)        438,315.5    420,630.5    559,907.5    529,031.9
=====================  ===========  ===========  ===========  ===========

The block holds 133,712 placed cells (four partitions and the top; C14: 147,612). The
hand-off set holds 34 files, each with the same SHA-256 sum in its second build. The two GDS
files of the manifest:

::

   correlator.gds  28,356,612  f20346d11cf953d1b1b5a03138dfbbaf92fa70365f56b1fe725fe09c395ab8d9
   tracker.gds     69,371,972  e283ef715ca4f24728a1f65a38b2715018751e3ada1d3e9ec9a61f3450d571ae

The hand-off manifest (``doc/handoff.rst``), the timing tables (``doc/timing.rst``),
``runs/signoff.csv`` and the integration notes' pin tables are written from C17's folder, and
the layout pictures are its final stage's.
