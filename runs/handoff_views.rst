=======================================================
Run A1: the hand-off set and the abstract against flat
=======================================================

1. Set
======

``make handoff`` wrote 31 files from the final layouts of R5 (partition) and of T9 (top, rebuilt
through the mend stage with the same ``final.def``). The set now also holds each level's netlist
with supply pins (``LEVEL.pg.v``) and its trunk-compliance report (``LEVEL_trunk.txt``), which
goes out as it reads: FAIL at both levels (218 of 1,471 and 1,083 of 3,354 segments off the trunk
layers). ``make handoff-manifest`` writes ``doc/handoff.rst`` with the size and SHA-256 of every
file. The GDS files carry the final stage's filler cells and no density fill.

The partition's Liberty views carry ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``core_clk`` at every corner (slow 1.161 and 1.609 ns), scalar setup and hold constraints, and
output arcs indexed on load only. They carry no ``max_transition``: the top's constraints set the
grade's 0.8 ns and 0.4 ns limits on every pin, the partition's pins included, but a user of the
views alone does not see them.

2. The abstract against flat timing
===================================

The new own check ``abstract`` times the top on the partition's views and compares, port by port
of each ``u_corrN``, its worst setup and hold slack with the flat run's, at the slow and fast
corners of both modes. The tolerance is 25 ps, which covers the cell derate that the views' delay
arcs take on the partition's own wires. The check fails, as the following lines show.

::

   FAIL abstract func slow_1p08V_125C: worst difference +0.423 ns at u_corr1/bc_prefetch setup, 16 of 16 groups beyond 0.025 ns
   FAIL abstract func fast_1p32V_m40C: worst difference +0.121 ns at u_corr3/bc_sample[7] setup, 8 of 16 groups beyond 0.025 ns
   FAIL abstract shift slow_1p08V_125C: worst difference +1.638 ns at u_corr2/core_rst_n setup, 16 of 16 groups beyond 0.025 ns
   FAIL abstract shift fast_1p32V_m40C: worst difference +0.706 ns at u_corr2/core_rst_n setup, 8 of 16 groups beyond 0.025 ns

The outputs of the partition agree within 0.048 ns at slow and 0.021 ns at fast. The inputs are
optimistic in the views, for three causes.

* In mode ``shift`` the test multiplexer sends ``core_rst_n`` straight to the partitions under a
  ``set_max_delay -ignore_clock_latency``. The func view's constraint already subtracts the
  partition's internal clock latency of about 1.5 ns, which the option cannot take back. Shift is
  timed on func-mode views.
* The views are written with ideal input edges, while the top drives some inputs at 0.77 ns
  (``bc_address[0]`` on a 0.24 pF spine net, whose first stage inside then takes 0.83 ns). This is
  worth about 0.22 ns of setup at slow.
* The grade's derates reach the views' delay arcs but not their constraint arcs, which hold the
  partition's 1.2 to 1.6 ns clock tree and its input paths: 0.22 ns at slow and 0.055 ns at fast.
  Writing the views with the derates in effect gave byte-identical files, because the model writer
  ignores them.

Flat timing over both levels passes (func setup +0.015 ns at slow, hold +0.061 ns at fast) and
stands as the timing of the partition boundary. The item is listed in ``signoff/pending`` with
these figures. The fixes that remain open are views written with the top's input transitions, a
shift-mode view, and port uncertainty at the top for the rest.

3. Bad input
============

``make -f Makefile -f tests/cases/abstract_wrong_corner.mk abstract-compare`` uses the slow view
at the fast corner and fails with ``worst difference -1.327 ns at u_corr1/unl_energy[12] setup,
16 of 16 groups beyond 0.025 ns``. Because the right views fail too, this shows only that the
check reacts to a wrong corner. The manifest generator failed on a set without
``tracker_func_fast.sdc``.

4. Not run
==========

The comparison was not run at the typical corner, and the hand-off LEF was not compared with the
GDS. ``doc/handoff.rst`` holds the checksums of this set and is written again by the release run.
