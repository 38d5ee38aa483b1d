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
