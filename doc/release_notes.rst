=====================================
Speckle tracker: release notes
=====================================

1. Release 1.0
==============

Release 1.0 hands off the speckle tracker, the ``tracker`` top with its four ``correlator``
partitions, on IHP SG13G2 at long-life grade. The release is the commit that adds these notes.
The repository carries no tags, so it is named by that commit. Its flow, constraints and RTL are
those of commit e32285d, and the commits after e32285d change the documents and the timing
tables' generator only.

The release was built by run C13 (Clean runs: make signoff from a checkout, section 13), a ``make
signoff`` from a clean checkout of commit e32285d. Run C12, the same commit in a copy of the
folder of the clean run C11, gave the same layouts. Both levels are signed off in C13, ``SIGNOFF
PASS correlator: 29 passed`` and ``SIGNOFF PASS tracker: 30 passed``. ``make signoff`` ended with
a non-zero status on one own check, the partition views against flat timing, which is open
(section 4).

2. Hand-off set
===============

``make handoff`` writes the set into ``build/handoff/LEVEL/``, and Speckle tracker: hand-off set
lists every file with its level, corner or mode, generator, size and SHA-256 from run C13.
For each level the set holds the GDS, the netlist with and without supply pins, the parasitics
at the slow, typical and fast corners, the constraints of each mode and corner as the timer read
them, and the trunk-compliance report. The partition adds its abstract LEF and its Liberty views,
func and shift at each corner. The set is built, never committed, and the manifest says how to
rebuild it from the release commit.

3. Results
==========

The table below gives the main figures of run C13. Speckle tracker: timing gives setup and hold
by level, mode and corner with the derates in effect, and the README gives every target.

==========================================  ===================  ====================
Item                                        Limit                Run C13
==========================================  ===================  ====================
partition setup (slow), hold (fast)         0 ns                 +0.051, +0.067 ns
top setup (slow), hold (fast)               0 ns                 +0.260, +0.057 ns
flat setup (slow), hold (fast)              0 ns                 +0.051, +0.057 ns
flat core_clk skew, insertion               0.7 ns, 5.1 ns       0.581, 3.342 ns
clock-pin slew, every tree pin              0.4 ns               0.327 ns
clock trunks off Metal4/Metal5 or narrow    none                 none of 4,394
static drop, both levels added              2% per rail          0.156% (VSS)
power, partition and top (workload)         reported             39.91, 177.42 mW
placed cells, block                         about 86,000         148,138
==========================================  ===================  ====================

4. Open items
=============

One item is open, listed in ``signoff/pending`` with its figure and cause.

=====================================  ===========================================================
Item                                   Figure and cause
=====================================  ===========================================================
partition views against flat timing    At the slow corner the views read the partition outputs
                                       0.065 ns pessimistic in setup and 0.052 ns
                                       optimistic in hold, against a tolerance of 0.025 ns. The
                                       views' clock pin carries the partition's clock input net as
                                       one lumped capacitance, so the top's last feed buffer reads
                                       more delay than in flat timing. Every input agrees within
                                       0.025 ns, and both fast sessions pass. Flat timing passes
                                       and stands as the boundary's timing.
=====================================  ===========================================================

The sizes are reported beside the requirements' estimates and are not an open item: the block
places 148,138 cells, against an estimate of about 86,000, with each level's count by kind in the
README.

5. Rebuilding
=============

The release rebuilds from a checkout of its commit with the installed tools and the IHP SG13G2
kit::

    make signoff

``make signoff`` takes about two and a half hours on 15 cores (2 h 38 min in run C17).
``build/`` starts empty in a clean checkout.

6. Release 1.1
==============

Release 1.1 changes the layout of both levels and no RTL. The release is the last commit that
changes this file, named by that commit, since the repository carries no tags. Its flow,
constraints and RTL are those of commit 6fcb12f, whose build inputs equal those of commit
5524230. Release 1.0 stays buildable from its commit, 84e9a5c.

The release was built by run C14 (Clean runs: make signoff from a checkout, section 14), a
``make signoff`` of commit 5524230 begun in a clean checkout, stopped in the top's repair stage
and resumed in the same folder at commit 6fcb12f. Both levels are signed off in C14, ``SIGNOFF PASS correlator: 29 passed``
and ``SIGNOFF PASS tracker: 30 passed``, with DRC, LVS, antennas and routing clean. The own
check of the partition views against flat timing fails at the slow corner, and C14's ``make
signoff`` ended with exit status 2 on that check alone (section 14 of Clean runs gives the
steps, and ``signoff/pending`` the item).

Changes:

* A clock entry buffer beside the partition's clock pin (review row R16). The pin's
  capacitance on the slow view fell from 0.1488 to 0.0178 pF, and the views' clock tree paths
  grew by 0.146 ns. The top's tree stage balances to them as before.
* Macro outputs over their load limit at sign-off parasitics are buffered in the repair rounds.
* The top's repair at global-route parasitics runs with the non-default rules off (GRT-0229 in
  the router's incremental mode), and trunk nets that a repair route leaves without wires are
  routed again by the trunk pass.
* The hand-off GDS, SPEF and SDC files carry no time of writing, and ``make signoff`` builds the
  set a second time from the same layouts and compares the sums (review row R18).

Results of run C14, against release 1.0's run C13:

==========================================  ===================  ====================  ====================
Item                                        Limit                Run C13 (1.0)         Run C14 (1.1)
==========================================  ===================  ====================  ====================
partition setup (slow), hold (fast)         0 ns                 +0.051, +0.067 ns     +0.098, +0.070 ns
top setup (slow), hold (fast)               0 ns                 +0.260, +0.057 ns     +0.263, +0.038 ns
flat setup (slow), hold (fast)              0 ns                 +0.051, +0.057 ns     +0.098, +0.038 ns
flat core_clk skew, insertion               0.7 ns, 5.1 ns       0.581, 3.342 ns       0.481, 2.920 ns
clock-pin slew, every tree pin              0.4 ns               0.327 ns              0.220 ns
partition clock pin, slow view              reported             0.1488 pF             0.0178 pF
clock trunks off Metal4/Metal5 or narrow    none                 none of 4,394         none of 4,366
views against flat, worst at slow           0.025 ns             -0.065 ns             -0.063 ns
views against flat, inputs                  0.025 ns             0.025 ns              0.010 ns
static drop, both levels added              2% per rail          0.156% (VSS)          0.156% (VSS)
power, partition and top (workload)         reported             39.91, 177.42 mW      39.93, 176.54 mW
placed cells, block                         about 86,000         148,138               147,612
hand-off set built twice, equal sums        34 of 34             not built twice       34 of 34
==========================================  ===================  ====================  ====================

Open items: the partition views against flat timing stay open (``signoff/pending``), at the
slow corner up to 0.063 ns pessimistic in setup and 0.045 ns optimistic in hold on the
partition outputs, after three attempts (A2, E1 and E2, Clock entry buffer, the top rebalanced
and release 1.1's runs). Review row R17, one tie cell for every flop without a reset (3,017 of
the partition's placed cells and 4,410 of the top's), is area recovery after this release and
is not changed in it.

7. Release 1.2
==============

Release 1.2 changes the layout of both levels and no RTL, and the testbench is the released
one. The release is the last commit that changes this file. Its flow, constraints and RTL are
those of commit 987711c, and the commits after it change documents only. Release 1.1 stays
buildable from its commit, f91622a.

The release was built by run C17 (Clean runs: make signoff from a checkout, section 17), one
uninterrupted ``make signoff`` of commit 987711c begun in a clean checkout, which ended with
exit status 0 after 2 h 38 min. Both levels are signed off in C17, ``SIGNOFF PASS
correlator: 29 passed`` and ``SIGNOFF PASS tracker: 30 passed``, with DRC, LVS, antennas and
routing clean, and every own check passes.

Changes:

* Tie cells are shared among nearby pins, up to the constraints' fanout bound of eight within
  40 um, by a stage after chain stitching (review row R17).
* The floorplan counts the ties as they are shared, and the partition's outline and the die
  follow at 52% utilization.
* Each partition output leaves through an ``sg13g2_buf_4`` placed and fixed on the rows at its
  pin (review row R19).
* Trunk nets that the detailed-routing stage's antenna round leaves without wires are routed
  again by the trunk pass.

Results of run C17, against release 1.1's run C14:

==========================================  ===================  ====================  ====================
Item                                        Limit                Run C14 (1.1)         Run C17 (1.2)
==========================================  ===================  ====================  ====================
partition outline                           52% utilization      1,609.92 x 714.42 um  1,581.60 x 695.52 um
die                                         3:2                  3,300.00 x 2,199.96   3,243.36 x 2,162.16
die area, partition and top (um2)           at most 1,150,200    1,150,159, 7,259,868  1,100,034, 7,012,663
partition utilization                       51 to 53%            51.3%                 52.0%
partition setup (slow), hold (fast)         0 ns                 +0.098, +0.070 ns     +0.138, +0.072 ns
top setup (slow), hold (fast)               0 ns                 +0.263, +0.038 ns     +0.069, +0.083 ns
flat setup (slow), hold (fast)              0 ns                 +0.098, +0.038 ns     +0.069, +0.072 ns
flat core_clk skew, insertion               0.7 ns, 5.1 ns       0.481, 2.920 ns       0.473, 3.240 ns
clock-pin slew, every tree pin              0.4 ns               0.220 ns              0.285 ns
clock trunks off Metal4/Metal5 or narrow    none                 none of 4,366         none of 4,428
views against flat, worst setup at slow     0.025 ns             -0.063 ns             -0.023 ns
views against flat, hold optimism           none                 0.045 ns              0.009 ns (open)
static drop, both levels added              2% per rail          0.156% (VSS)          0.141% (VSS)
power, partition and top (workload)         reported             39.93, 176.54 mW      39.86, 176.80 mW
tie cells, partition and top                reported             3,017, 4,410          512, 712
placed cells, partition and top             reported             28,528, 33,500        26,038, 29,560
placed cells, block                         about 86,000         147,612               133,712
hand-off set built twice, equal sums        34 of 34             34 of 34              34 of 34
==========================================  ===================  ====================  ====================

The changes and their trials are recorded in Shared tie cells, the outline at 52% and the
partition's outputs, and the runs C15 to C17 in Clean runs, sections 15 to 17.

Open items: the views read the partition outputs up to 0.009 ns optimistic in hold at slow and
0.006 ns at fast, within the own check's tolerance, which the rule for the views (Speckle
tracker: integration notes, section 10) counts as a failure (``signoff/pending``; Shared tie cells, the outline at 52% and the
partition's outputs, section 5).

8. Release 1.3
==============

Release 1.3 changes the layout of both levels and no RTL, and the testbench is the released
one. The release is the last commit that changes this file. Its flow, constraints and RTL are
those of commit 2bd0dd8, and the commits after it change documents and two document generators
(``flow/timing_table.py``, ``flow/spare_map.py``) only. Release 1.2 stays buildable from its
commit, 5fdb404.

The release was built by run C19 (Clean runs: make signoff from a checkout, section 19), one
uninterrupted ``make signoff`` of commit 2bd0dd8 begun in a clean checkout. Both levels are
signed off in C19, ``SIGNOFF PASS correlator: 29 passed`` and ``SIGNOFF PASS tracker: 30
passed``, with DRC, LVS, antennas and routing clean, and the scan flush passes 32 of 32 chains.
``make signoff`` ended at 13:02:25 UTC after 2 h 32 min with exit status 2, because two own checks
fail (below), so the design is not signed off as a whole. Run C18, the same flow a commit earlier, gave the same layouts, byte for
byte in both levels' DEF and GDS, and failed also on the scan flush's count, which commit
2bd0dd8 corrects. The figures below are read from C18's reports, which C19's equal.

Changes:

* Spare cells for metal-only changes in both levels (review row R22): clusters of eleven cells,
  1.0% of each level's cell area, fixed on the rows before global placement, spread evenly over
  them within the 270 um reach of a metal-only change, inputs held through the shared ties,
  outputs open, joined to no chain, and counted apart by ``make sizes``.
* The floorplan counts the spares, and the partition's outline and the die follow at 52%.
* The views' own check fails on any hold reading above flat timing's (review row R21), and the
  views' output arcs carry a hold guard band from release 1.2's worst optimism with a margin.
* The skew limit is shared again from measured figures (review row R23), and the clock checks
  judge the shares.

Results of run C19, against release 1.2's run C17:

==========================================  ===================  ====================  ====================
Item                                        Limit                Run C17 (1.2)         Run C19 (1.3)
==========================================  ===================  ====================  ====================
partition outline                           52% utilization      1,581.60 x 695.52 um  1,587.36 x 699.30 um
die                                         3:2                  3,243.36 x 2,162.16   3,254.88 x 2,169.72
die area, partition and top (um2)           at most 1,150,200    1,100,034, 7,012,663  1,110,041, 7,062,178
partition utilization                       51 to 53%            52.0%                 52.1%
partition setup (slow), hold (fast)         0 ns                 +0.138, +0.072 ns     +0.065, +0.055 ns
top setup (slow), hold (fast)               0 ns                 +0.069, +0.083 ns     +0.232, +0.064 ns
flat setup (slow), hold (fast)              0 ns                 +0.069, +0.072 ns     +0.065, +0.064 ns
flat core_clk skew, insertion               0.7 ns, 5.1 ns       0.473, 3.240 ns       0.538, 3.134 ns
partition's own skew (share)                0.3 ns, then 0.5 ns  0.432 ns              0.374 ns
top's sinks outside the partitions' span    0 ns (share)         0.000 ns              0.121 ns (open)
clock-pin slew, every tree pin              0.4 ns               0.285 ns              0.286 ns
views against flat, hold optimism           none                 0.009 ns              none
views against flat, worst difference        0.025 ns             -0.023 ns             -0.030 ns (open)
static drop, both levels added              2% per rail          0.141% (VSS)          0.149% (VSS)
power, partition and top (workload)         reported             39.86, 176.80 mW      40.11, 177.31 mW
spare clusters, partition and top           about 1% of cells    none                  23, 29
spare cells, block                          reported             none                  1,331 (21,954.2 um2)
worst register to cluster, partition, top   270 um reach         --                    213.0, 267.2 um
placed cells, partition and top             reported             26,038, 29,560        26,261, 30,018
placed cells, block, spares apart           about 86,000         133,712               135,062
hand-off set built twice, equal sums        34 of 34             34 of 34              34 of 34
==========================================  ===================  ====================  ====================

The changes and their trials are recorded in Spare cells, the views' hold rule and the
partition's skew share, and the runs C18 and C19 in Clean runs, sections 18 and 19.

Open items (``signoff/pending``):

* The views read the scan outputs in mode shift at slow up to 0.030 ns pessimistic in setup
  (``u_corr1/scan_out[2]``), beyond the 0.025 ns tolerance: the chain's last register lies far
  from its pin, and the views take the cell derate on that path's wire. No port reads optimistic
  in hold.
* The top's kernel buffer SRAM clock pins arrive 0.121 ns before the partitions' earliest
  register, against the top's share of none; the flat skew, 0.538 ns, meets the 0.7 ns limit.

9. Release 1.4
==============

Release 1.4 changes the flow and the layout of both levels and no RTL, and the testbench is the
released one. The release is the last commit that changes this file. Its flow, constraints and
RTL are those of commit 30af953, and the commits after it change documents, two document
generators (``flow/timing_table.py``, which now passes over the flat check's boundary reports,
and ``flow/handoff_manifest.py``, which now says how the models are read) and one comment of
``tests/flat/flat_timing.tcl`` only. Release 1.3 stays buildable from its
commit, bfd1e39.

The release was built by run C21 (Clean runs: make signoff from a checkout, section 21), one
uninterrupted ``make signoff`` of commit 30af953 begun in a clean checkout with an empty
``build/``, from 15:31:53 to 17:22:20 UTC (1 h 50 min), with exit status 0. Both levels are
signed off, ``SIGNOFF PASS correlator: 29 passed`` and ``SIGNOFF PASS tracker: 30 passed``, with
DRC, LVS, antennas and routing clean, and every own check passes, so the design is signed off
as a whole. Run C20, one commit earlier, failed the partition's sign-off on one SRAM input's
slew, which commit 30af953 mends in the repair rounds.

Changes:

* The top's clock is balanced again on the routed tree (review row R25). Each repair round of
  the top reads its extraction and gives one clock buffer to any top sink before the
  partitions' span, narrowed by 0.020 ns, and the mend stage fails if a top sink is left
  outside the span on its last extraction.
* The scan chains end at the registers nearest their ``scan_out`` pins and begin at those
  nearest their ``scan_in`` pins, with the chain lengths kept (review row R26).
* Flat timing keeps the partitions' coupling capacitance on their port nodes, which the
  reader had dropped on 192 of 632 boundary nets, and checks every boundary net against its two
  extractions (review row R24). The flat and views checks run at the typical corner as well.
* The views' hold guard band is cut to about twice the residue that C19's views read against
  the corrected flat timing: 0.003 ns at slow and 0.007 ns at typical and fast on the data
  outputs, 0.002 ns on the scan outputs at every corner.
* Hold repair after the partition's tree keeps 0.2 ns of setup slack on every path it delays
  (review row R27).
* The repair rounds give a macro input over its slew limit at sign-off parasitics a buffer
  beside its pin.

Results of run C21, against release 1.3's run C19:

==========================================  ===================  ====================  ====================
Item                                        Limit                Run C19 (1.3)         Run C21 (1.4)
==========================================  ===================  ====================  ====================
``make signoff``                            exit status 0        2                     0
partition outline                           52% utilization      1,587.36 x 699.30 um  1,587.36 x 699.30 um
die area, partition and top (um2)           at most 1,150,200    1,110,041, 7,062,178  1,110,041, 7,062,178
partition utilization                       51 to 53%            52.14%                52.15%
partition setup (slow), hold (fast)         0 ns                 +0.065, +0.055 ns     +0.131, +0.059 ns
top setup (slow), hold (fast)               0 ns                 +0.232, +0.064 ns     +0.059, +0.069 ns
flat setup (slow), hold (fast)              0 ns                 +0.065, +0.064 ns     +0.059, +0.064 ns
flat core_clk skew, insertion               0.7 ns, 5.1 ns       0.538, 3.134 ns       0.425, 3.121 ns
partition's own skew (share)                0.5 ns               0.374 ns              0.378 ns
partitions' earliest registers (share)      0.1 ns               0.044 ns              0.047 ns
top's sinks outside the partitions' span    0 ns (share)         0.121 ns              0.000 ns
top's own skew                              0.7 ns               0.536 ns              0.275 ns
partition clock pins, among them            0.1 ns               0.043 ns              0.046 ns
clock-pin slew, every tree pin              0.4 ns               0.286 ns              0.317 ns
views against flat, hold optimism           none                 none                  none
views against flat, worst difference        0.025 ns             -0.030 ns             -0.0247 ns
boundary nets against their extractions     0.0001 pF            not checked           0 of 631 beyond
last register to scan_out, partition        reported             579.7 to 1,498.7 um   13.8 to 29.8 um
static drop, both levels added              2% per rail          0.149% (VSS)          0.152% (VSS)
power, partition and top (workload)         reported             40.11, 177.31 mW      40.04, 177.21 mW
spare cells, block                          about 1% of cells    1,331                 1,331
worst register to cluster, partition, top   270 um reach         213.0, 267.2 um       213.0, 272.9 um
placed cells, partition and top             reported             26,261, 30,018        26,282, 29,930
placed cells, block, spares apart           about 86,000         135,062               135,058
hand-off set built twice, equal sums        34 of 34             34 of 34              34 of 34
==========================================  ===================  ====================  ====================

The changes and their trials are recorded in the run records B2 (the top's balance on the
routed tree), N1 (the chain order), V1 (the boundary nets), H1 to H3 (the partition's setup
margin) and in Clean runs, sections 20 and 21.

Open items (``signoff/pending``):

* The top's worst register lies 272.9 um from its nearest spare cluster, 2.9 um beyond the
  270 um reach. The spare stage judges the reach on points sampled every 10 um on every third
  row, whose worst is 268.8 um, and the register lies between them.

Known narrow margins, though passing:

* The views read ``u_corr1/scan_out[4]`` in mode shift at slow 0.0247 ns pessimistic in hold,
  against the 0.025 ns tolerance, and 0.0019 ns of that is the scan outputs' guard band at
  slow, for which C19's views showed no residue.
* The top's setup slack at slow is +0.059 ns, on the normalizer's path from ``window_1[2]`` to
  ``exponent_2[5]``, which its stage gates 1 and 2 clock 0.58 ns apart against it.

10. Release 1.5
===============

Release 1.5 is the release 1.4 die with one functional change made in metal and vias alone, on
release 1.4's routed top, with spare cells that the top has carried since release 1.3 (Speckle
tracker: metal-only change 1). STATUS bit 6, "low confidence seen", is a sticky flag that a
result with bit 63 set sets when it is accepted at the result port, and VERSION reads
0x00010001 (interface datasheet, sections 6.2 and 6.5). The partition, the top's base layers,
its placement and its clock tree's cells are release 1.4's. Release 1.4's RTL, model, testbench,
bench data, constraints and flow scripts are unchanged, so that make still builds 1.4's
databases, and 1.4 also stays buildable from its own commit, 5df3b3b. The release is the last
commit that changes this file. Its build inputs are those of commit 0f0c413, and the commits after it
add documents, the change's wire comparison and map (``make eco1-layers``, ``make eco1-map``,
with their test) and an option of the timing document's generator, none of which
``make signoff`` runs.

The release was built by run C22 (Clean runs: make signoff from a checkout, section 22), one
uninterrupted ``make signoff`` of commit 0f0c413 begun in a clean checkout with an empty
``build/``, from 19:19:31 to 21:26:20 UTC (2 h 07 min), with exit status 0. All three
configurations are signed off: ``SIGNOFF PASS correlator: 29 passed``, ``SIGNOFF PASS tracker:
30 passed`` (release 1.4's top, rebuilt byte for byte) and ``SIGNOFF PASS tracker_eco1: 31
passed`` (the changed top, with ``frozen``, ``equiv`` against the patched RTL and ``rtl``). Every
own check passes on the changed top, and on release 1.4's. CI (``.ci/run`` with an empty home
folder) passed on commit 0f0c413 in 787 s and on the documents commit 43c21b7 in 922 s, with the
change's patches applied and its configuration's lock, design, bench, coverage, mutants and
early checks passing.

Changes:

* STATUS bit 6 and VERSION 0x00010001, as a patch of the RTL (``eco/eco1/rtl.patch``) and of the
  testbench and model (``eco/eco1/bench.patch``), which make applies to a copy. The bench
  gains three runs for the new bit and keeps release 1.4's nine.
* The change as a script on the routed top (``eco/eco1/eco.py``), which proves each design net
  that it joins by enumeration before any edit, uses 12 spares of clusters 13 and 21, joins the
  flag register to a leaf of the register block's tree and to chain 26, and hands the database
  to the flow's own routing, fill, extraction and GDS steps with no diode.
* A sign-off configuration of its own (``signoff/tracker_eco1.toml``) with the same limits, a
  ``[frozen]`` table on release 1.4's top and goals of no cell added, removed or moved.
* ``make signoff`` builds and signs off the change after release 1.4's levels and runs the own
  checks on the changed top, and ``make signoff-eco1`` does the change alone. The scan flush
  takes the change's chain report, and ``make sizes`` counts the used spares apart.
* CI applies the patches and runs the change's configuration through lock, design, bench,
  coverage, mutants and the early checks.
* The datasheet states that an access reads the values held before its edge, and that RESULTS,
  running and done take an acceptance one edge after bit 6 (review row R38).

Results of run C22, against release 1.4's run C21:

==========================================  ===================  ====================  ====================
Item                                        Limit                Run C21 (1.4)         Run C22 (1.5)
==========================================  ===================  ====================  ====================
``make signoff``                            exit status 0        0                     0
configurations signed off                   SIGNOFF PASS         2 of 2                3 of 3
cells added, removed, moved, resized        0                    --                    0, 0, 0, 0
nets rerouted                               recorded             --                    35 (12 made)
layers changed                              grid's held          --                    Metal2 to Metal5, Via1 to Via4
trunk nets changed                          0                    --                    0 of 366
top setup (slow), hold (fast)               1.4's, positive      +0.05852, +0.06936    +0.05848, +0.06937 ns
flat setup (slow), hold (fast)              0 ns                 +0.059, +0.064 ns     +0.058, +0.064 ns
flat core_clk skew, insertion               0.7 ns, 5.1 ns       0.425, 3.121 ns       0.425, 3.121 ns
top's own skew, clock-pin slew              0.7 ns, 0.4 ns       0.275, 0.317 ns       0.275, 0.317 ns
views against flat, worst difference        0.025 ns             -0.0247 ns            -0.022 ns
static drop, both levels added              2%                   0.152%                0.152%
scan flush                                  every chain          32 of 32              32 of 32 (chain 26 at 534)
bench runs of the top                       pass                 9 of 9                12 of 12
mutants caught, top (all, control)          26 of 30, 14 of 20   27, 16                27, 16
spare cells left, top                       reported             319                   307 (12 used)
hand-off set built twice, equal sums        34 of 34             34 of 34              34 of 34
==========================================  ===================  ====================  ====================

The plan and its review are in Speckle tracker: metal-only change 1 and the design review record
(rows R31 to R38, all fixed), and the trial in the run record X1. Review rows R28 to R30 lie in
the base layers or in the partition's views and stay open for the next release that lays either
level out again.

Open items (``signoff/pending``):

* The changed top's setup slack at slow is 0.04 ps under release 1.4's (+0.05848 against
  +0.05852 ns) on the same normalizer path. The change's long leg and its rerouted clock leaf pass
  within 5 um of two trunk nets of the path's launch branch and add 0.03 and 0.05 fF to them.
  Three trials did not recover it (run record X1, section 3): the change's routing held to Metal2
  and Metal3 (the global router refuses the range), the clock leaf's wires kept with only its new
  branch routed, and the register block's other leaf with room, which came closest at +0.05851 ns.
* The top's worst register lies 272.9 um from its nearest spare cluster, 2.9 um beyond the
  270 um reach (review row R29).

Known weaknesses, though passing:

* Five nets that the change joins, driven by small design gates 150 to 290 um from the cluster,
  reach 0.505 to 0.592 ns of transition at slow, within the 0.8 ns limit and above the 0.4 ns that
  sizes the reach.
* The top's core_clk chains are 533 x 5, 534 and 532, a spread of 2, where release 1.4's was 1.
* No mutant of the default draw lands in the new logic, so the mutant figures say nothing
  direct about it. The same-edge test rests on one ring phase, and the datasheet gives no edge
  for LOADER's beat count, which the bench measured one edge after the beat is taken.

11. Release 1.6
===============

Release 1.6 is the next base-layer revision. Both levels are laid out again from the sources,
which now hold release 1.5's function: STATUS bit 6, "low confidence seen", as a synthesized
register, with VERSION 0x00010002 (interface datasheet, sections 6.2 and 6.5). The 1.5 and 1.6
dies share one register map and its timing. The release is the last commit that changes this
file. Its build inputs are those of commit 5c3437c, and the commits after it change documents
(one commit took 5c3437c's setting back while C25 ran and the next restored it). Release 1.4 builds from commit 30af953 (run C21) and release 1.5 from commit
0f0c413 (run C22).

The release was built by run C25 (Clean runs: make signoff from a checkout, section 25), one
uninterrupted ``make signoff`` of commit 5c3437c begun in a clean checkout with an empty
``build/``, from 01:35:37 to 04:01:44 UTC (2 h 26 min), with exit status 0. Run C24 (section 24), of
commit b246386, is the same flow with the top's repair rounds at 0.05 ns, and passed as well. Both levels are
signed off, ``SIGNOFF PASS correlator: 29 passed`` and ``SIGNOFF PASS tracker: 30 passed``, with
DRC, LVS, antennas and routing clean, and every own check passes. CI (``.ci/run`` with an empty
home folder) passed on commit 07f4b76 in 613 s and on commit 329029c in 574 s, whose build
inputs are b246386's, and on 272ca73 in 706 s, whose build inputs are 5c3437c's.

Changes:

* STATUS bit 6 and VERSION 0x00010002 in ``rtl/`` (review row R39). The flag's set term is one
  AND of the result buffer's acceptance and bit 63. The metal-only change's patches, script and
  configuration leave ``make signoff`` and CI.
* The testbench is release 1.5's patched bench under the cases' own names, with the same-edge
  sweep at four ring phases (R41) and LOADER read at the edge of an RF acceptance (R42). Eight
  hand-edited RTL copies each fail it (``make bench-faults``, R40 and R46).
* The score normalizer's eleven stage gates hang from one shared clock buffer after the tree
  builder, and the balance passes no longer raise one of them alone (R28, runs Y1 to Y4).
* The spare stage bounds the reach at every row site that can hold a register, measured to the
  farthest cell of the nearest cluster, and the place stage and ``make sizes`` fail on any
  register beyond it (R29, R47, run P6). The top takes 39 clusters.
* The views' hold guard band is set per mode and corner where its residue was read, and the
  ``abstract`` check references an output's budget on the path's own side (R30, runs V2 and V3).
* The trunk pass of each repair round ends after eight iterations, since it cannot move the
  routed nets that it keeps (run C23).
* The top's repair rounds after routing aim at 0.20 ns of setup slack, since repair stops at
  its margin and left C24's top at +0.1037 ns.

Results of run C25, against release 1.4's run C21:

==========================================  ===================  ====================  ====================
Item                                        Limit                Run C21 (1.4)         Run C25 (1.6)
==========================================  ===================  ====================  ====================
``make signoff``                            exit status 0        0                     0
levels signed off                           SIGNOFF PASS         2 of 2                2 of 2
partition setup (slow), hold (fast)         0 ns                 +0.131, +0.059 ns     +0.131, +0.059 ns
top setup (slow), hold (fast)               0 ns                 +0.0585, +0.0694 ns   +0.2200, +0.0659 ns
top hold (slow)                             0 ns                 +0.1889 ns            +0.1657 ns
flat setup (slow), hold (fast)              0 ns                 +0.059, +0.064 ns     +0.131, +0.064 ns
flat core_clk skew, insertion               0.7 ns, 5.1 ns       0.425, 3.121 ns       0.414, 3.120 ns
top's own skew, clock-pin slew              0.7 ns, 0.4 ns       0.275, 0.317 ns       0.358, 0.300 ns
views against flat, worst difference        0.025 ns             -0.0247 ns            +0.010 ns
static drop, both levels added              2%                   0.152%                0.152%
scan flush                                  every chain          32 of 32              32 of 32
bench runs of the top                       pass                 9 of 9                12 of 12
mutants caught, top (all, control)          26 of 30, 14 of 20   27, 16                27, 16
mutants caught, partition                   26 of 30, 14 of 20   29, 16                29, 16
spare cells, top                            1%, at most 2%       319, 0.99%            429, 1.32%
worst register to its spare cluster         270 um               272.9 um (centre)     251.3 um (farthest
                                                                                       cell)
placed cells, block                         reported             135,058               135,098
die area                                    outline              7,062,178 um2         7,062,178 um2
hand-off set built twice, equal sums        34 of 34             34 of 34              34 of 34
==========================================  ===================  ====================  ====================

The plan and its review are in the specification, section 10, and the design review record
(rows R44 to R51, all fixed). Review rows R28 to R30 and R39 to R43 are closed.

Open items (``signoff/pending``):

* The top's hold slack at fast is +0.0659 ns, under release 1.4's +0.0694 ns, on the drift integrator's ``running_sum[37]`` into the node table ``gen_table[1]``'s ``A_DIN[15]``,
  left by the new placement above the repair rounds' 0.02 ns margin. Flat hold reads +0.064 ns.

The top's setup slack at slow, +0.2200 ns, meets the +0.15 ns aimed at, and flat setup reads
+0.131 ns, the partition's own worst path. C24's top, at +0.1037 ns with the 0.05 ns margin,
is in the run record.

Known weaknesses, though passing:

* The scan outputs' band at shift typical is 1.25 times the residue that the release's views
  read without it (+0.0016 against 0.002 ns), and the released reading keeps 0.0003 ns from the
  hold rule on C24's top (run V3).
* The paths into the normalizer's first stage lost 0.046 ns of hold at fast (+0.0512 ns),
  because their launch registers no longer share the gates' old branch.
* Row slivers narrower than a register are not bounded by the spare reach, and no check holds
  the spare share to the final cell area beyond the stage's cap of twice the floorplan's count.
* The default mutant draw still places no mutant in the flag's terms; the hand-edited copies
  stand in for it.

12. Release 1.6, second layout
==============================

The release 1.6 die is laid out a second time, with three repairs in the top's RTL and one in
the flow. It replaces the first 1.6 layout (commit 0babb64, run C25). The partition's RTL does
not change, and neither do the register map, its timing or VERSION 0x00010002. The release is
the last commit that changes this file, and its build inputs are those of commit 4b54a13.

The release was built by run C27 (Clean runs: make signoff from a checkout, section 27), one
uninterrupted ``make signoff`` of commit 4b54a13 begun in a clean checkout with an empty
``build/``, with exit status 0. Run C26 (section 26) built the same inputs as a trial and gave
the same layouts. Both levels are signed off, ``SIGNOFF PASS correlator: 29 passed`` and
``SIGNOFF PASS tracker: 30 passed``, with DRC, LVS, antennas and routing clean, and every own
check passes. CI (``.ci/run`` with an empty home folder) passed on commit 4b54a13 in 682 s.

Changes (review rows R52 to R55, Speckle tracker: repairs of the release 1.6 top):

* ``rf_ready`` and the kernel pace follow the acceptance (``rf_valid`` and ``rf_ready``), so a
  beat that is offered but not taken no longer drops ``rf_ready``. A source offering one cycle
  in four, or the run's last beat one cycle in two, was locked out before.
* A ring write to a node table is acknowledged in the cycle whose ending edge writes the
  macro, so a core reset between the write and its acknowledge can no longer reply a
  performed write as dropped.
* A core reset drops only the node tables' enables. The selects of their address, data and
  mask carry no reset, and the fit pointer is cleared at a clock edge.
* ``make signoff`` flushes every scan chain of each level's hand-off netlist, which the stages
  after placement still edit, instead of the placed database's.
* The testbench checks the ``rf_ready`` rule on every offered beat and holds new sections in
  ``backpressure`` (sources at every phase) and ``reset_core`` (a reply sweep against a
  read-back). Two more hand-edited RTL copies fail it. A unit test holds the node tables' pins
  through a late core reset.

Results of run C27, against the first 1.6 layout's run C25:

==========================================  ===================  ====================  ====================
Item                                        Limit                Run C25               Run C27
==========================================  ===================  ====================  ====================
``make signoff``                            exit status 0        0                     0
levels signed off                           SIGNOFF PASS         2 of 2                2 of 2
partition setup (slow), hold (fast)         0 ns                 +0.131, +0.059 ns     +0.131, +0.059 ns
top setup (slow), hold (fast)               0 ns                 +0.2200, +0.0659 ns   +0.2225, +0.0497 ns
top hold (slow)                             0 ns                 +0.1657 ns            +0.0961 ns
``rf_valid`` to ``rf_ready`` setup (slow)   0 ns                 --                    +1.704 ns
flat setup (slow), hold (fast)              0 ns                 +0.131, +0.064 ns     +0.131, +0.050 ns
flat core_clk skew, insertion               0.7 ns, 5.1 ns       0.414, 3.120 ns       0.434, 3.025 ns
top's own skew, clock-pin slew              0.7 ns, 0.4 ns       0.358, 0.300 ns       0.370, 0.275 ns
views against flat, worst difference        0.025 ns             +0.010 ns             +0.009 ns
scan flush                                  every chain          32 of 32 (placed)     32 of 32 (hand-off)
bench runs of the top                       pass                 12 of 12              12 of 12
hand-edited RTL copies failing the bench    every copy           8 of 8                10 of 10
spare cells, top                            1%, at most 2%       429, 1.32%            429, 1.34%
worst register to its spare cluster         270 um               251.3 um              255.2 um
placed cells, block                         reported             135,098               134,736
hand-off set built twice, equal sums        34 of 34             34 of 34              34 of 34
==========================================  ===================  ====================  ====================

Open items (``signoff/pending``):

* The top's hold slack at fast is +0.0497 ns, under release 1.4's +0.0694 ns, on the drift
  integrator's ``running_sum[0]`` into the node table ``gen_table[2]``'s ``A_DIN[0]``, left by
  the new placement above the repair rounds' 0.02 ns margin. Flat hold reads +0.050 ns.

Known weaknesses, though passing:

* The testbench cannot see the loader's buffers, so it judges ``rf_ready`` only while at most
  one loaded node has no result. The reply sweep runs with no tracking run active.
* The unit test's enable lag (0.5 ns) and reset lead (0.3 ns) are chosen values, not read from
  the layout.
* The scan outputs' band at shift typical is narrow (run V3), and row slivers narrower than a
  register are not bounded by the spare reach.
