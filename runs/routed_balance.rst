==========================================================
Run B2: the top's clock balanced on the routed tree
==========================================================

The top's clock is balanced twice. The tree stage hangs every top sink inside the span of the
partitions' registers on a placement estimate, and each repair round of the routed top now
checks the sinks at that round's extraction and adds a clock buffer where one still comes early
(review row R25). B2 ran the new repair rounds, the mend stage and the final stage of the top on
run C19's routed database (``route.odb``), with C19's partition views, in a folder of its own.

1. Estimate against routed arrivals
===================================

``flow/clock_sinks.tcl`` read C19's top at the slow corner twice: on the tree stage's database
with the balance stage's own estimate (placement parasitics, clock wires as minimum-width
Metal4), and on the final database with its extraction. The partition registers are each clock
pin's arrival plus the view's clock tree paths, derated by 1.1235. C18 and C19 have equal
layouts, so the table holds for both.

==============================  ===================  ===================  ================
Sink group                      Estimate (ns)        Routed (ns)          Routed less
                                                                          estimate, first
==============================  ===================  ===================  ================
kernel buffers (2 SRAMs)        2.884 to 2.952       2.595 to 2.731       -0.289
score memory                    2.961                2.853                -0.108
node tables (4 SRAMs)           2.862 to 2.935       2.787 to 2.888       -0.075
top registers (3,726)           2.843 to 3.192       2.717 to 3.132       -0.126
``u_corr0`` clock pin           1.397                1.282                -0.115
``u_corr1`` clock pin           1.396                1.281                -0.115
``u_corr2`` clock pin           1.385                1.239                -0.146
``u_corr3`` clock pin           1.384                1.239                -0.145
partitions' registers           2.875 to 3.261       2.730 to 3.146       -0.145
==============================  ===================  ===================  ================

Every group arrives earlier on the routed tree, by 0.08 to 0.15 ns. The trunk runs at twice
Metal4's minimum width, and each of its buffer stages reads about 0.02 ns faster than in the
estimate (0.122 against 0.139 ns on the four entry stages). The kernel buffer ``g_buffer[0]`` parts
from the rest by another 0.14 ns. Its clock pin is driven by the last of four balance buffers
that the tree stage chained behind one leaf buffer, and the estimate read that buffer's wire to the
SRAM's pin as 0.195 pF and 0.164 ns, where the extraction found 0.115 pF and 0.034 ns. The
estimate also put the pin's slew at 0.465 ns against the routed 0.125 ns, which slowed the last
stage further.

2. Fix
======

A corrected wire resistance and capacitance in the estimate would remove the common shift but
not the error on single nets such as the kernel buffer's, whose route the estimate cannot
foresee, and every setting would have needed a full rebuild of the top to judge. The balance was
therefore repeated on the routed and extracted top, where the arrivals are those that sign-off
reads. ``flow/eco.tcl`` sources the balance stage's procedures at the start of each repair
round of the top, before any repair. The window is the partitions' span narrowed by 0.020 ns at
each end, for the rerouting of the touched nets. A branch or sink before it gets one clock
buffer of its driver's drive in that round, and a net that then drives tree buffers alone takes
the trunk rule, so that the trunk pass routes it. The next round's extraction reads the result.
The rounds of the mend stage do the same, and that stage fails when a top sink lies outside the
span on its last extraction (``mend_span.txt``). The check read C19's routed top as a miss:

.. code-block:: text

   FAIL top sinks 2.595 to 3.132 ns, partitions' registers 2.730 to 3.146 ns, 0.135 ns outside

3. Rounds
=========

The balance added six buffers in two rounds, and the third round and both mend rounds found
every top sink inside the window.

=======  =================  ==============  ========================================================
Round    Top sinks (ns)     Buffers added   Where
=======  =================  ==============  ========================================================
1        2.596 to 3.132     5               kernel buffer ``g_buffer[0]``, the tile loader's energy
                                            gate, the elevation divider's gate, two leaf nets
2        2.708 to 3.132     1               kernel buffer ``g_buffer[0]``
3        2.751 to 3.132     0               --
mend     2.750 to 3.131     0               --
=======  =================  ==============  ========================================================

4. Results
==========

The routed figures of B2 are compared below with C19's, from the top's clock check and the flat
clock check at the slow corner.

=========================================  ==========  ==========
Figure                                     C19         B2
=========================================  ==========  ==========
top's own skew                             0.536 ns    0.380 ns
top's earliest sink                        2.595 ns    2.750 ns
flat ``core_clk`` skew                     0.538 ns    0.418 ns
flat insertion                             3.134 ns    3.134 ns
top sinks outside the partitions' span     0.121 ns    0.000 ns
partition clock pins apart                 0.043 ns    0.043 ns
worst clock pin slew                       0.286 ns    0.285 ns
trunk segments on Metal4/Metal5            2,986       3,007
=========================================  ==========  ==========

The top's own skew stays above release 1.2's 0.321 ns, because the top's sinks now fill the
partitions' span from its start. The span is 0.416 ns wide, and the top's latest sinks, the
unload collector's port registers at 3.131 ns, sit near its end beside the partitions' port
registers that they exchange data with. Pulling them earlier would gain nothing that the checks
or the timing need. The repair rounds read setup and hold as before: after the second round
+0.166 ns and +0.013 ns at the routed extraction against C19's +0.197 ns and +0.025 ns, and the
later rounds mended what the new buffers moved. B2's layout is not the release's, since the
partition changes in the same release, and the release's clean run gives the final figures.
