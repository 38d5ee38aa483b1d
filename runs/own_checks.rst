===================================================
Own checks: flat timing, summed drop and channels
===================================================

1. Checks
=========

The tracker is signed off level by level, and the top is timed on the partition's timing model.
Three targets of the specification lie between the levels, where sign-off does not measure them,
and the clock tree's limits hold over both levels' registers. ``make own-checks`` runs the scripts
below on the routed layouts and writes one line for each
to ``build/own/summary.txt``. It fails when any check misses its limit or cannot run (a missing
file, a tool error, an unread report or a time-out of 25 minutes).

=============  ======================================  ====================================================  ===========
Check          Script                                  Measured                                              Limit
=============  ======================================  ====================================================  ===========
flat_timing    ``tests/flat/run.sh``                   setup and hold of the top with ``u_corr0`` to         0 ns
               (``flat_timing.tcl`` in ``sta``)        ``u_corr3`` as one netlist, func and shift modes,
                                                       slow and fast corners
ir_sum         ``tests/ir_sum.py``                     worst static drop of the partition plus the top's     2% of 1.2 V
                                                       drop at the partitions' supply pins, per rail         (24 mV)
channels       ``tests/check_floorplan.py --final``    plain channel between the two partitions of each      40 um
                                                       row, on the top's routed database
flat_clock     ``tests/flat/flat_clock.tcl`` (in the   slew on every clock pin, and per clock the insertion  0.4 ns,
               flat timing session)                    delay and skew over every register and macro clock    5.1 ns,
                                                       pin of both levels, slow corner for the last two      0.7 ns
place_ir       the ``ir`` stage of each level          static drop estimate of the placed level, vectorless  1% of 1.2 V
                                                       at 0.1 input activity                                 (early)
=============  ======================================  ====================================================  ===========

Flat timing reads the final netlists and the extracted parasitics that ``make handoff`` writes
from each level's routed database. The partition netlist is linked under each instance, and its
parasitics are read there with ``read_spef -path``. No timing model of the partition is loaded.
Extraction uses sign-off's cut resistances (Cont 22, Via1 to Via4 20, TopVia1 4 and TopVia2
2.2 ohm) and the nominal rules, and the slow and fast parasitics carry ``C_UNIT`` 1.12 and
0.88 pF. On the partition these files are equal to sign-off's own, byte for byte apart from the
date line. Each session loads one corner, reads the top's SDC of one mode with the sign-off
mode, corner and role variables, and propagates the clocks. Beside each result,
``MODE_CORNER_derates.txt`` holds the derates in effect as the timer writes them back.

The summed drop takes the partition's figure from its sign-off ``ir/`` folder (or the flow's
``build/correlator/ir.txt``) and the top's figure from the voltage at the ``VDD`` and ``VSS`` pins
of the four instances in the top's sign-off ``ir/`` folder. A report that holds only the worst
drop of the whole top is refused, because that figure lies elsewhere on the die. The analysis
gives one voltage for each supply pin of an instance.

2. Bad inputs
=============

Each check was run on a bad input and failed, as the following table shows.

===========  ===============================================================  ================================================
Check        Input                                                            Result
===========  ===============================================================  ================================================
flat_timing  ``tests/cases/flat_wrong_partition.v`` as the partition netlist  FAIL, ``linked as black boxes ... correlator``
flat_timing  ``make own-checks`` with no routed top                           FAIL, ``missing .../build/tracker/final.odb``
ir_sum       ``tests/cases/ir_sum_over/``                                     FAIL, VDD 13.00 + 11.50 = 24.50 mV of 24.00
ir_sum       the flow's ``build/tracker/ir.txt`` as the top's report          FAIL, holds the worst drop of the whole top only
channels     ``tests/cases/channel_wide.py`` (``u_corr1`` 20 um east)         FAIL, ``channel/u_corr0-u_corr1 59.84 um``
flat_clock   the hand-off views of run T6 (node-table clocks 1.1 ns early)    FAIL, ``core_clk 1.132 ns (limit 0.70)``
place_ir     ``tests/cases/vss_straps_removed.py`` (4 of 21 VSS straps kept)  FAIL, ``VSS drops 19.40 mV``
===========  ===============================================================  ================================================

The flat_clock input was not made for the test: it is a layout of the design on which the check
misses its limit. The place_ir case is the partition's placement with most VSS straps removed
(run D1, ``runs/drop_estimate.rst``).

3. Runs on the present layouts
==============================

The partition is the routed layout of run R1 (``build/correlator/final.odb``, SHA-256
``b3fb81631a95...``). The top is not routed. It was taken at its clock-tree stage
(``build/tracker/cts.odb``, SHA-256 ``5db99f034338...``, the tree of run T1) with the placement
estimate of its wires, by ``make own-checks`` with ``tracker_FINAL_DIR`` on that database and
``tracker_PARASITICS=placement``. The top's figures are therefore estimates, and none of them is
a verdict on the design.

The flat timing gave the following slack.

=====  ======  ==============  ==========  =============  =========
Mode   Corner  Setup WNS (ns)  Setup ends  Hold WNS (ns)  Hold ends
=====  ======  ==============  ==========  =============  =========
func   slow    -0.293          169         +0.051         0
func   fast    +1.995          0           -0.073         6
shift  slow    +14.143         0           -2.615         48
shift  fast    +17.636         0           -1.285         54
=====  ======  ==============  ==========  =============  =========

* Setup at the slow corner misses on the lanes' 34-bit accumulate inside every partition
  (``u_corr1/g_lane[4].u_lane.corr_total[33]``), 64 ps worse than the partition's own sign-off
  (-0.229 ns). The worst path across a boundary is ``scan_in[0]`` to
  ``u_corr0/g_lane[4].u_lane.energy_total[33]`` at -0.099 ns, whose input budget counts from the
  mean arrival over all registers of both levels.
* Hold at the fast corner misses across the boundary, from the top's tile loader
  (``ld_address[11]``) into ``u_corr1/u_tile_control.write_address[3]`` by 73 ps. The partition's
  timing model does not show it.
* Hold in shift mode misses inside the top, from the ring clock's registers to the core clock's
  (``u_ring_target.u_req_sync.meta`` by 2.615 ns), since both shift clocks are timed together.

The derates in effect at the slow corner were ``-early 0.95``, ``-cell_delay -late 1.1235``
and ``-net_delay -late 1.05``, and at the fast corner ``-early 0.95`` and ``-late 1.05``.

For the summed drop, ``tests/ir_sum.py`` read the partition's sign-off ``ir/`` folder of R1 and
the pin voltages of a vectorless analysis (0.1 activity) of the placed top, made as in the
flow's ``ir`` stage with the flow's partition power and the voltage files written out. The
result is given below.

====  =========  ===============  =======  ======
Rail  Partition  Top at the pins  Sum      Share
====  =========  ===============  =======  ======
VDD   1.34 mV    0.43 mV          1.77 mV  0.148%
VSS   1.28 mV    0.51 mV          1.79 mV  0.149%
====  =========  ===============  =======  ======

The channels of the clock-tree database are 39.84 um in both rows, within 40 um.

``make own-checks`` with its defaults, which name the routed top and both sign-off runs under
``build/so/``, ends with three FAIL lines, because none of those exists yet.

4. Targets judged by sign-off
=============================

TopMetal2 spacing (the kit's TM2.bR, 5 um between lines wider than 5 um that run side by side
for over 50 um) is part of the kit's main deck, which sign-off's drc check runs with the
recommended rules over the whole GDS, supply straps and rings included, and allows no marker.
The log of R1's run shows ``Executing rule TM2.bR``. The partition has no TopMetal2, and the
top's grid keeps its 8 um straps 6 um apart. No own script repeats the rule.

The partition's utilization is sign-off's figure ``utilisation_pct`` on the final layout
(51.46% in R1), judged by a goal of 51% to 53% in the partition's configuration.

5. Runs on the routed layouts
=============================

``make own-checks`` ran on the partition's layout of run R5 and the top's layout of run T6, with
the hand-off netlists and parasitics written from them. Flat timing and the channels passed.

=====  ======  ==============  =============
Mode   Corner  Setup WNS (ns)  Hold WNS (ns)
=====  ======  ==============  =============
func   slow    +0.094          +0.115
func   fast    +2.077          +0.064
shift  slow    +13.887         +0.115
shift  fast    +17.707         +0.064
=====  ======  ==============  =============

The channels of the top's final database are 39.84 um in both rows. The summed drop was run by
``tests/ir_sum.py`` on the two sign-off runs' ``ir/`` folders once the top's run had written its
own, and passed.

====  =========  ===============  =======  ======
Rail  Partition  Top at the pins  Sum      Share
====  =========  ===============  =======  ======
VDD   1.05 mV    0.63 mV          1.68 mV  0.140%
VSS   1.20 mV    0.68 mV          1.88 mV  0.156%
====  =========  ===============  =======  ======

6. Runs on the layouts of T9
============================

``make own-checks`` ran in the build folder of run T9 (the partition's layout of R5 and the top's
layout of T9, with the hand-off netlists and parasitics written from them, and both levels'
sign-off ``ir/`` folders). Flat timing, the summed drop and the channels passed. The flat clock
check and the placement drop estimate failed.

=====  ======  ==============  =============
Mode   Corner  Setup WNS (ns)  Hold WNS (ns)
=====  ======  ==============  =============
func   slow    +0.015          +0.172
func   fast    +2.198          +0.061
shift  slow    +14.589         +0.172
shift  fast    +17.895         +0.061
=====  ======  ==============  =============

The flat clock check gave the following figures in both modes.

========  ================================  ===========================================  ========
Clock     Figure                            Measured                                     Verdict
========  ================================  ===========================================  ========
all       slew on 21,938 clock pins         0.397 ns slow, 0.318 ns fast, at             PASS
                                            ``clkbuf_leaf_105_clock_tap13949_regs/A``
core_clk  insertion over 14,669 sinks       3.156 ns                                     PASS
core_clk  skew                              1.369 ns, earliest 1.787 ns at the score     FAIL
                                            memory's ``A_CLK``
ring_clk  insertion over 152 sinks          0.691 ns                                     PASS
ring_clk  skew                              0.042 ns                                     PASS
========  ================================  ===========================================  ========

The summed drop was 1.68 mV on VDD (0.140%) and 1.88 mV on VSS (0.156%), and the channels 39.84 um.
``make scan-flush`` on the placed levels of the same runs flushed 32 of 32 chains.
