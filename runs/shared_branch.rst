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

At the tree stage of C22 (``cts.odb``, placement parasitics, propagated tree) the same report
reads as below.

====  =======  =======  =======  =========  =======  =======  =======  ==========================================
Rank  Slack    Launch   Capture  Shared at  Credit   Share    Plain    Path
====  =======  =======  =======  =========  =======  =======  =======  ==========================================
1     +0.0279  3.4620   2.9860   1.4568     0.2017   0.2743   -0.0237  ``fit_pointer`` to ``running_sum[12]``
2     +0.0451  3.4620   2.9858   1.4568     0.2017   0.2745   -0.0235  ``fit_pointer`` to ``running_sum[4]``
3     +0.0791  3.4620   2.9974   1.4568     0.2017   0.2629   -0.0358  ``fit_pointer`` to ``running_sum[11]``
4     +0.0803  3.4620   2.9762   1.4568     0.2017   0.2841   -0.0135  ``fit_pointer`` to ``running_sum[28]``
5     +0.1006  3.5977   2.8166   1.6421     0.2285   0.5526   0.2835   ``window_1[3]`` to ``exponent_2[5]``
6     +0.1068  3.4620   2.9762   1.4568     0.2017   0.2841   -0.0134  ``fit_pointer`` to ``running_sum[35]``
7     +0.1237  3.4620   2.9768   1.4568     0.2017   0.2835   -0.0141  ``fit_pointer`` to ``running_sum[31]``
8     +0.1405  3.4620   2.9860   1.4568     0.2017   0.2743   -0.0238  ``fit_pointer`` to ``running_sum[22]``
9     +0.1440  3.4620   2.9771   1.4568     0.2017   0.2832   -0.0144  ``fit_pointer`` to ``running_sum[29]``
10    +0.1444  3.4620   2.9859   1.4568     0.2017   0.2744   -0.0236  ``fit_pointer`` to ``running_sum[18]``
====  =======  =======  =======  =========  =======  =======  =======  ==========================================

On the routed worst path the launch clock arrives 0.5833 ns after the capture clock, the credit gives
back 0.1746 ns, and of the 0.4087 ns left 0.2588 ns is derate and 0.1499 ns real skew. The
shared pin is ``clkbuf_0_clock_tap13735``, 290 um east of the two gates, which lie 57 um apart.
The launch branch runs east to x = 2,264 um and back through 12 cell stages that the capture
branch does not share. The worst report's slack equals sign-off's to four decimals, on the
flow's extraction and on sign-off's own. At the tree stage the same path is fifth at +0.1006 ns
with 0.2691 ns of derate share, and the others are the ``fit_pointer`` to ``running_sum``
paths, from an ungated register of the context queue to the drift integrator's update gate,
whose data the repair stages later shorten.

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

4. The release run
==================

Run C24 built the change from the sources (Clean runs: make signoff from a checkout, section
24). Its tree stage moved no gate after the balance passes, because the new placement left no
branch a group buffer's delay after the median:

::

   shared_branch: normalizer, 11 gates from clknet_1_0_2_clock_tap13522 through clock_shared_normalizer at (1410.8, 989.4) um in 2 groups

The table gives the ten worst setup paths at slow at the tree stage (``cts.odb``, placement
parasitics, propagated tree) and on the routed top (``final.odb`` with ``final_slow.spef``). The
tree stage's database is byte for byte C23's.

====  ===========  =======  =======  =======  =========  =======  =======  ======================================
Rank  Stage        Slack    Launch   Capture  Shared at  Credit   Derate   Path
====  ===========  =======  =======  =======  =========  =======  =======  ======================================
1     tree         +0.0108  3.3244   2.7988   2.5945     0.3665   0.1086   ``shift_10[0]`` to ``normal_score[12]``
2     tree         +0.0185  3.3244   2.7993   2.5945     0.3665   0.1087   ``shift_10[0]`` to ``normal_score[7]``
3     tree         +0.0315  3.3244   2.8023   2.5945     0.3665   0.1088   ``shift_10[0]`` to ``normal_score[9]``
4     tree         +0.0418  3.4311   2.9533   1.4513     0.2013   0.2945   ``fit_pointer`` to ``running_sum[26]``
5     tree         +0.0608  3.4311   2.9423   1.4513     0.2013   0.2939   ``fit_pointer`` to ``running_sum[15]``
6     tree         +0.0637  3.3244   2.8024   2.5945     0.3665   0.1087   ``shift_10[0]`` to ``normal_score[13]``
7     tree         +0.0789  3.4311   2.9584   1.4513     0.2013   0.2947   ``fit_pointer`` to ``running_sum[6]``
8     tree         +0.0876  3.4311   2.9583   1.4513     0.2013   0.2947   ``fit_pointer`` to ``running_sum[17]``
9     tree         +0.0943  3.4311   2.9422   1.4513     0.2013   0.2939   ``fit_pointer`` to ``running_sum[18]``
10    tree         +0.1035  3.3244   2.8012   2.5945     0.3665   0.1087   ``shift_10[0]`` to ``normal_score[8]``
1     routed       +0.1037  2.9125   2.5367   1.0363     0.1508   0.2848   ``fit_pointer`` to ``running_sum[6]``
2     routed       +0.1043  2.9125   2.5368   1.0363     0.1508   0.2848   ``fit_pointer`` to ``running_sum[11]``
3     routed       +0.1344  2.9125   2.5335   1.0363     0.1508   0.2847   ``fit_pointer`` to ``running_sum[10]``
4     routed       +0.1599  2.9125   2.5368   1.0363     0.1508   0.2848   ``fit_pointer`` to ``running_sum[9]``
5     routed       +0.1670  port     1.8680   --         0        --       ``res_ready`` to the head entry's gate
6     routed       +0.2104  2.9125   2.5301   1.0363     0.1508   0.2844   ``fit_pointer`` to ``running_sum[4]``
7     routed       +0.2162  2.9125   2.5405   1.0363     0.1508   0.2850   ``fit_pointer`` to ``running_sum[0]``
8     routed       +0.2284  2.9125   2.5376   1.0363     0.1508   0.2849   ``fit_pointer`` to ``running_sum[13]``
9     routed       +0.2406  2.9125   2.5406   1.0363     0.1508   0.2851   ``fit_pointer`` to ``running_sum[3]``
10    routed       +0.2548  2.9125   2.5366   1.0363     0.1508   0.2849   ``fit_pointer`` to ``running_sum[7]``
====  ===========  =======  =======  =======  =========  =======  =======  ======================================

The normalizer's worst path left the list. Its stage pairs and edges, read by ``make
tracker-group-paths`` on the routed tops of C22 and C24 (setup at slow, hold at fast, and the
setup path's pessimism credit), are below.

===============  ===========================  ===========================
Pair             C22 setup / hold (credit)    C24 setup / hold (credit)
===============  ===========================  ===========================
into stage 1     +3.4952 / +0.0969 (0.1497)   +4.2645 / +0.0512 (0.1508)
stage 1 to 2     +0.0585 / +0.0738 (0.1746)   +0.2680 / +0.1139 (0.3086)
stage 2 to 3     +0.7072 / +0.1233 (0.2450)   +1.0639 / +0.1290 (0.3086)
stage 3 to 4     +1.3256 / +0.0847 (0.2450)   +1.6283 / +0.1622 (0.3086)
stage 4 to 5     +2.3300 / +0.0973 (0.2450)   +2.2499 / +0.1153 (0.3086)
stage 5 to 6     +0.8638 / +0.1283 (0.2981)   +0.7978 / +0.1290 (0.3086)
stage 6 to 7     +1.7675 / +0.0847 (0.2450)   +1.8901 / +0.1076 (0.2868)
stage 7 to 8     +0.7503 / +0.0613 (0.3132)   +0.6353 / +0.0977 (0.3088)
stage 8 to 9     +1.1124 / +0.1245 (0.2450)   +1.1188 / +0.1121 (0.3088)
stage 9 to 10    +1.1770 / +0.1367 (0.2981)   +1.1123 / +0.1365 (0.3088)
stage 10 to 11   +0.3510 / +0.2111 (0.1746)   +0.3102 / +0.1557 (0.3088)
out of stage 11  +4.7827 / +0.1185 (0.3208)   +4.6223 / +0.1116 (0.2476)
===============  ===========================  ===========================

The stage 1 to 2 path gains 0.210 ns, its credit rising from 0.1746 to 0.3086 ns, and every
pair inside the group keeps at least 0.0977 ns of hold at fast. The paths into stage 1 lose
0.046 ns of hold at fast (``cand_index[3]`` to stage 1, +0.0512 ns), because their launch
registers no longer share the gates' old branch, as the plan's review expected (review row R44).
The top's worst setup path is now the ``fit_pointer`` group, from an ungated register of the
context queue to the drift integrator's update gate, sharing only the tap (credit 0.1508 ns,
derate share 0.285 ns). It is not a pair of gated branches, and at the tree stage it was
within 0.2 ns of the worst, so it is the next candidate for the same treatment.

The routed repair rounds gave five clock balance buffers to early top sinks, all in the first
round and none below the shared buffer, and the mend stage's span check passed with the top's
sinks from 2.741 to 3.099 ns inside the partitions' 2.719 to 3.133 ns (review row R45). The
top's own skew is 0.358 ns (release 1.4: 0.275 ns) and the flat skew 0.414 ns, with the shares
at 0.378, 0.036 and 0.000 ns.

Run C25 repaired the routed top to 0.20 ns instead of 0.05 ns (Clean runs: make signoff from a
checkout, section 25). Its worst setup paths are the same ``fit_pointer`` group at +0.2200 ns
(routed, the flow's extraction), with the same shared pin, credit (0.1508 ns) and derate share
(0.285 ns), so the repair took the margin from their data paths. The normalizer's stage 1 to 2
path reads +0.2693 ns and its edge and pair readings equal C24's to 0.002 ns.
