===============================================================
Runs A1 and A2: the hand-off set and the abstract against flat
===============================================================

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

5. Run A2: views over a transition grid, with the derates
=========================================================

A2 writes the partition's views again from C9's routed partition (commit 63caa18) with the flow
of commits 936776d to 43ebbf9, and times C9's top on them. It works on the three causes of
section 2, in the views and not in the top.

* ``flow/views.tcl`` writes one view at each of twelve points, data transitions of 0.05, 0.2,
  0.4 and 0.8 ns against clock transitions of 0.05, 0.2 and 0.4 ns (the grade change's limits
  close the grid). At each point it reads every input's setup and hold slack with the grade
  change's derates and without them. ``flow/liberty_grid.py`` joins the points into tables,
  checks on constrained and related pin transition, clock-to-output arcs on clock transition
  and load, and adds to each check the slack that the derates take. The writer itself ignores
  derates, as A1 found.
* Each corner gets a shift view as well, written from the shift constraints. There the reset's
  check is read as the top bounds it, by one shift period with the clock's latency ignored.
* The top's port budgets are set against the register nearest the mean clock arrival
  (``at_mean_arrival``). Flat timing picks ``u_corr0/energy_chain[258]`` (2.875 ns late at
  slow), the top on the views ``u_fit_engine.fit_beam[3]`` (2.776 ns), so that every path
  between a top port and a partition port read 0.10 ns apart. The comparison now reads those
  paths against the flat run's reference arrival, which flat timing writes beside its port
  slack.

For ``bc_sample[6]`` at slow the setup check moved from -0.264 ns (C9's view) to -0.100 ns at
0.05 ns transitions, and to +0.007 ns at 0.4 ns data and 0.2 ns clock. Per session, with C9's
flat run repeated by this commit's scripts (it passes, as in C9):

=========  ======  ===============================  ===============================
Mode       Corner  C9's views (worst, at port)      A2 (worst, at port)
=========  ======  ===============================  ===============================
func       slow    +0.399 ``bc_sample[6]`` setup    -0.065 ``unl_energy[0]`` setup
func       fast    +0.113 ``scan_in[1]`` setup      -0.012 ``unl_energy[0]`` setup
shift      slow    +1.657 ``core_rst_n`` setup      -0.065 ``unl_energy[0]`` setup
shift      fast    +0.706 ``core_rst_n`` setup      -0.012 ``unl_energy[0]`` setup
=========  ======  ===============================  ===============================

Every input of the four partitions now agrees within 0.025 ns in both modes at both corners,
and both fast sessions pass. At slow the outputs still read -0.065 ns of setup (the views are
pessimistic) and +0.051 ns of hold (optimistic), so the check fails there. The path through
``u_corr0/unl_energy[0]`` shows the cause. The view's clock pin carries the partition's clock
input net as one lumped 0.149 pF, and the top's last feed buffer (``clock_feed14006``) then
reads 0.182 ns on the views against 0.159 ns flat, where the net's resistance inside the
partition shields part of that capacitance. The pin's arrival is 0.057 ns later on the views
(1.373 against 1.316 ns), and every clock-to-output arc starts from it. A Liberty pin can hold no
resistance, so the offset stays. The outputs have 3.2 ns of setup slack and 1.5 ns of hold
slack at slow in flat timing.

The opening in the abstract's Metal4 obstruction beside the clock pin (section 6) was checked on
a bad input: ``tests/cases/notch_intruder.py`` adds a VSS stub 0.22 um west of the pin, and
``flow/clock_pin_notch.py`` stops with ``1 shapes beside the clock pin: net VSS on Metal4``
and leaves the LEF as it was.

6. The clock pin's opening
==========================

``write_abstract_lef -bloat_occupied_layers`` covers each occupied layer of the partition with
one rectangle, the clock pin included. The top's feed then meets the obstruction wherever its
access point lies off the pin's centre, and the detailed router narrows it to the minimum width
there (runs C3 to C9). ``flow/clock_pin_notch.py`` opens the Metal4 obstruction by the trunk
rule's spacing (0.42 um) on both sides of the pin, for the pin's length, after checking that no
other net, port or cell of the partition has metal inside the opening. On C9's partition the
obstruction became three rectangles around an opening from x = 1,584.34 to 1,585.58 um and
y = 0 to 1 um. ``flow/trunk_wiring.py`` now holds a widened piece clear of the blocks'
obstructions and of other nets' pins, by the spacing table, instead of the blocks' outlines.
