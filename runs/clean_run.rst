==========================================
Run C1: make signoff from a clean checkout
==========================================

1. Run
======

Commit b7f04e3 was cloned into an empty folder, with no ``build/`` link, and ``make signoff`` was
started there. It built both levels from the RTL to GDS, signed off the partition, and was stopped
by a process kill meant for another sign-off run that had the same command line, just as the top's
sign-off run began. ``make signoff`` was then started again in the same folder. Every layout stage
found its inputs' content unchanged and was kept, and every sign-off step, check and view ran
again to its verdict. The step summary (``build/so/summary.txt``) of the second invocation is
given in section 3.

2. Reproduction
===============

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

3. Verdicts
===========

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
