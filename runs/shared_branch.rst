=========================================================
Runs Y1 to Y4: the normalizer's stage gates on one branch
=========================================================

In runs C21 and C22 the top's worst setup path at slow ran from ``window_1[2]``, behind the score
normalizer's stage gate 1, to ``exponent_2[5]``, behind stage gate 2, at +0.0585 ns (review row
R28). The tree builder had hung gate 1 from the east half of the tap's H-tree and gate 2 from the
west half, so the two branches shared only the tap and the first H-tree buffer, and most of the
clock against the path was derate on tree stages that they did not share. Y1 to Y4 ran the
tree stage (``flow/cts.tcl``) on a copy of C22's top placement with the changed scripts, in a
folder of their own, and read the paths at slow on placement parasitics. The release run C23
then built the change from the sources.

1. The path in C22
==================

``make tracker-clock-paths`` reads the top's ten worst setup paths at slow with their clock
arrivals, the last pin that the launch and capture clock paths share, the timer's pessimism
credit, and the same quantities again with the derates unset. The share is launch less capture
less the credit, and the derate's share is its part that goes with the derates. The routed top
of C22 (``final.odb`` with ``final_slow.spef``) gives:

====  =======  =======  =======  =========  =======  =======  =======  ==========================================
Rank  Slack    Launch   Capture  Shared at  Credit   Share    Plain    Path
====  =======  =======  =======  =========  =======  =======  =======  ==========================================
1     +0.0585  2.9887   2.4054   1.1976     0.1746   0.4087   0.1499   ``window_1[2]`` to ``exponent_2[5]``
2     +0.1560  2.9887   2.4121   1.1976     0.1746   0.4020   0.1428   ``window_1[2]`` to ``exponent_2[3]``
3     +0.1826  2.9510   2.5209   2.4782     0.3659   0.0642   -0.0069  drift ``correction[0][29]`` to
                                                                       ``result_data[18]``
4     +0.1859  port     1.5597   --         0        --       --       ``res_ready`` to the head entry's gate
5     +0.2145  2.8920   2.5188   1.0292     0.1497   0.2235   -0.0595  ``fit_pointer`` to ``running_sum[4]``
6     +0.2510  2.8920   2.5185   1.0292     0.1497   0.2238   -0.0593  ``fit_pointer`` to ``running_sum[3]``
7     +0.2569  2.8920   2.5188   1.0292     0.1497   0.2235   -0.0595  ``fit_pointer`` to ``running_sum[18]``
8     +0.2571  2.8920   2.5191   1.0292     0.1497   0.2232   -0.0599  ``fit_pointer`` to ``running_sum[12]``
9     +0.2672  2.9887   2.4051   1.1976     0.1746   0.4090   0.1502   ``window_1[2]`` to ``exponent_2[4]``
10    +0.3121  2.8920   2.5085   1.0292     0.1497   0.2338   -0.0487  ``fit_pointer`` to ``running_sum[28]``
====  =======  =======  =======  =========  =======  =======  =======  ==========================================

On the worst path the launch clock arrives 0.5833 ns after the capture clock, the credit gives
back 0.1746 ns, and of the 0.4087 ns left 0.2588 ns is derate and 0.1499 ns real skew. The
shared pin is ``clkbuf_0_clock_tap13735``, 290 um east of the two gates, which lie 57 um apart.
The launch branch runs east to x = 2,264 um and back through 12 cell stages that the capture
branch does not share. The worst report's slack equals sign-off's to four decimals, on the
flow's extraction and on sign-off's own. At the tree stage of C22 (``cts.odb``, placement
parasitics) the same path is fifth at +0.1006 ns with 0.2691 ns of derate share, and the four
worst are the ``fit_pointer`` to ``running_sum`` paths, from an ungated register of the context
queue to the drift integrator's update gate, at +0.0279 to +0.0803 ns, whose data the repair
stages later shorten.

2. Change
=========

After the tree builder, ``flow/shared_branch.tcl`` moves every stage gate of the normalizer to
one tree buffer ``clock_shared_normalizer`` at the gates' centre. The buffer takes its clock from
the tree net that most of the gates hung from, two tree stages above them, and drives two group
buffers (gates 1 to 6 and 7 to 11) under the fanout limit of eight. The balance passes leave a
gate on a shared branch in place, and after them a gate whose branch ends later than the group's
median by more than its group buffer's delay moves to the shared buffer's net
(``level_shared_branches``). The group is named in ``flow/cts.mk`` (``SHARED_CLOCK_BRANCHES``).

3. Trials on C22's placement
============================

Each trial ran the tree stage with its repairs on C22's ``place.odb``. The slacks are at slow
on placement parasitics after the tree stage's repairs.

=====  =============================================  ===========  =======  ===========  =============
Run    Rule                                           Stage 1 to   Credit   Stage 7 to   Top's worst
                                                      2 (ns)                8 (ns)       (ns)
=====  =============================================  ===========  =======  ===========  =============
C22    no shared branch                               +0.101       0.229    +0.213       +0.028
Y1     shared branch, the balance passes raise its    +0.248       --       +0.083       +0.030
       gates one at a time
Y2     shared branch, its gates never raised          +0.138       0.362    +0.218       +0.030
Y3     as Y2, and a late gate moved to the shared     +0.249       0.342    +0.218       +0.030
       buffer's net after the passes
Y4     as Y3, and a late gate raising the whole       +0.212       --       +0.218       +0.030
       group
=====  =============================================  ===========  =======  ===========  =============

In Y1 the first balance pass raised gates 1, 3 and 8 one tree stage each, because their branches
ended after the window (3.121, 3.095 and 3.073 against 3.062 ns), before the feeds' delay had
widened it. Gate 8 then came one buffer ahead of gate 7, and the stage 7 to 8 paths lost 0.13 ns
(+0.213 to +0.083 ns). Y2 keeps every gate on its group buffer, and the stage 1 to 2 path gains
only 0.037 ns, because stage 1's 108 registers in three levels behind a gate output of 0.27 ns
transition arrive 0.2 ns after stage 2's. Y3 moves that gate alone, as the tool's line shows:

::

   shared_branch: normalizer, 11 gates from clknet_1_0_2_clock_tap13735 through clock_shared_normalizer at (1418.2, 983.1) um in 2 groups
   shared_branch: u_fit_engine.u_peak_fitter.u_normalizer.gen_stage_gate\[1\].u_gate.u_cell branch ends at 3.121 ns, 0.145 after the normalizer median, moved above clock_shared_normalizer_0

Y4 was the plan review's rule that a late shared gate raise the whole group (review row R45). The
first pass raised it a full tree stage, stage 4 then came 0.1 ns ahead of its neighbours, the
stage 1 to 2 path lost 0.037 ns against Y3, and the fast corner's hold after the tree stage fell
from +0.070 to +0.032 ns, so Y4 was dropped and a late group is left to the feeds' delay. The
release takes Y3. The top's worst path at the tree stage stays the ``fit_pointer`` path in
every trial.
