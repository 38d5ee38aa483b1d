# Speckle tracker

The speckle tracker is the 3D speckle-tracking engine of an ultrasound console's back-end ASIC,
on IHP SG13G2 at long-life grade. It follows up to 512 nodes through matrix-probe volumes by
normalized cross-correlation on beamformed RF, at a 135 MHz core clock (7.407 ns). Four identical
`correlator` partitions (one per beam offset, 8 lanes each) do the multiply-accumulate work. The
`tracker` top holds the tile loader, the reference broadcast, the peak fitter, the drift
integrator and the register ring on its own 25 MHz clock. The design has 15 single-port SRAMs:
two search tiles in each partition, and two kernel buffers, a score memory and four node tables
at the top.

The product is release 1.5: the release 1.4 die with one functional change made in metal and
vias alone, STATUS bit 6 ("low confidence seen") and VERSION 0x00010001, wired from spare cells
on 1.4's routed top.

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface
datasheet (`doc/interface.rst`), the metal-only change's plan (`doc/eco1.rst`), the integration
notes (`doc/integration.rst`), the timing with its derates (`doc/timing.rst`), the hand-off
manifest (`doc/handoff.rst`) and the design review record (`doc/design_review.rst`). The run
records are in `runs/`.

## Status

Release 1.5 (`doc/release_notes.rst`, section 10). **The design is signed off as a whole by run
C22** (`runs/clean_run.rst`, section 22): one uninterrupted `make signoff` of commit 0f0c413,
begun in a clean checkout with an empty `build/`, ended with exit status 0 after 2 h 07 min.
All three configurations are signed off: `SIGNOFF PASS correlator: 29 passed`, `SIGNOFF PASS
tracker: 30 passed` (release 1.4's top, rebuilt byte for byte) and `SIGNOFF PASS tracker_eco1:
31 passed` (the changed top, with `frozen` against 1.4's routed top, `equiv` against the
patched RTL synthesized by the flow's own script, and `rtl`). Every own check passes on the
changed top: flat timing, the views against flat timing, the flat clock check with its shares,
the top's clock check, the scan flush of every chain (32 of 32, chain 26 at 534), the four-state
reset check on the patched RTL, the summed static drop and the sizes with the used spares
apart. The release commit differs from 0f0c413 in documents, the change's wire comparison and
map, and one option of the timing document's generator, none of which `make signoff` runs.

Changed since 1.4, which stays buildable from its commit (5df3b3b), and whose databases this
commit's make still builds from the unchanged sources:

* STATUS bit 6 is set when a result with bit 63 set is accepted at the result port, cleared by
  writing 1 to it (an acceptance at the same edge wins) and by the core reset, and kept through
  a ring reset and a START. VERSION reads 0x00010001. The RTL, testbench and model changes are
  patches in `eco/eco1/`, which make applies to a copy under `build/eco1/src`.
* `eco/eco1/eco.py` makes the change on release 1.4's routed top: it proves the function of each decode
  and read term that it joins by enumerating its support, uses 12 spares (10 of cluster 13 beside the
  register block, the inverter and buffer of cluster 21 at the result port), joins the flag
  register to a leaf of the register block's tree, to the core reset and to chain 26, and hands
  the database to the flow's routing, fill, extraction and GDS with no diode. No cell is added,
  removed, moved or resized; 35 nets are rerouted on Metal2 to Metal5 and Via1 to Via4, no trunk
  net and nothing on the grid's layers.
* `signoff/tracker_eco1.toml` signs the change off with the top's locked limits, a `[frozen]`
  table and its own goals, and `make signoff` builds and signs it off after 1.4's levels.

Closed:

* The changed die signed off as a whole (C22, exit status 0), all three configurations SIGNOFF
  PASS, every own check passing on the changed top.
* The change's plan reviewed (rows R31 to R38 of the review record, all fixed).
* The new paths keep at least +1.343 ns of setup at slow and +0.1415 ns of hold at fast, and the
  flag register's clock pin sees 0.038 ns of transition.

Still open, in `signoff/pending`:

* The changed top's setup slack at slow is +0.05848 ns, 0.04 ps under release 1.4's +0.05852 ns
  on the same normalizer path: the change's long leg and its rerouted clock leaf add 0.03 and
  0.05 fF to two trunk nets of the path's launch branch. Three trials did not recover it, the
  best at +0.05851 ns (`runs/eco1.rst`, section 3).
* The top's worst register lies 272.9 um from its nearest spare cluster, 2.9 um beyond the
  270 um reach, between the points that the spare stage samples (review row R29).

Review rows R28 to R30 (the top's setup margin resting on where two stage gates split from the
tree, the spare reach, and the scan outputs' guard band at slow) lie in the base layers or the
partition's views and stay open for the next release that lays either level out. Narrow,
though passing: five nets that the change joins reach 0.505 to 0.592 ns of transition at slow
(limit 0.8 ns); the top's core_clk chains are 533 x 5, 534 and 532; no mutant of the default
draw lands in the new logic.

The figures below come from run C22 unless another run is named (`runs/index.rst`). The top's
rows are the changed top's. The partition's figures equal C21's, since C22 rebuilt it byte for
byte, and the spare maps are C21's, whose clusters C22 keeps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C22 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C22 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16; changed top 27, 16 | signoff `mutants`, C22 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C22 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C22 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C22 |
| Changed top sign-off (`tracker_eco1`) | SIGNOFF PASS | SIGNOFF PASS, 31 checks | C22 |
| Cells added, removed, moved, resized by the change | 0 | 0, 0, 0, 0 | C22 `frozen` |
| Nets rerouted by the change | recorded | 35 (12 new nets, 3 rerouted by the router alone) | C22 `frozen` |
| Layers changed, grid and trunks held | TopVia1 to TopMetal2 and trunks unchanged | Metal2 to Metal5, Via1 to Via4; 0 of 366 trunk nets changed, nothing on the grid's layers | C22 `eco1-layers` |
| New paths' slacks (setup slow, hold fast) | 0 ns | at least +1.343 ns, +0.1415 ns | X1 (C22's layout is X1's) |
| `make signoff` as a whole | exit status 0 | 0 | C22 |
| Partition die area (goal) | 1,150,200 um2 | 1,110,041 um2 (1.4 the same) | C22 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,062,178 um2 (1.4 the same) | C22 `goals` |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.131 ns (1.4 the same) | C22 |
| Hold, every corner, partition | 0 ns | +0.059 ns (fast; 1.4 the same | C22 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.853 ns, 0.378 ns (1.4 the same) | C22 `correlator-check-clock` |
| Partition skew share (own check) | 0.5 ns | 0.378 ns | C22 `correlator-check-clock` |
| Partition clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.128 ns worst, slow | C22 `correlator-check-clock` |
| Partition clock trunks on Metal4/Metal5 at double width and spacing (own check) | every segment | all 1,290 segments | C22 `correlator-check-clock` |
| Partition clock pin capacitance, slow view | reported | 0.0180 pF (1.4 the same) | C22 views |
| Partition utilization | 52% | 52.15% (1.4 the same) | C22 |
| Partition DRC, LVS | clean | 0, pass | C22 |
| Partition static drop | 1% | 0.10% (VSS) | C22 |
| Partition power (workload) | reported | 40.04 mW | C22 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.05848 ns (slow), +0.06937 ns (fast); 1.4: +0.05852, +0.06936 ns (open: 0.04 ps under 1.4) | C22 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.058 ns (slow), +0.064 ns (fast); 1.4: +0.059, +0.064 ns | C22 `own-checks` |
| Boundary nets against their two extractions (own check) | 0.0001 pF | 0 of 631 beyond, every mode and corner | C22 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.121 ns (core_clk), 0.835 ns (ring_clk); 1.4 the same | C22 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.425 ns (ring_clk 0.064 ns); 1.4 the same | C22 `own-checks` |
| Skew shares over both levels (own check) | 0.5, 0.1, 0.0 ns | partitions 0.378 ns, among them 0.047 ns, top's sinks 0.000 ns outside the partitions' span (1.4 the same) | C22 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.317 ns worst, slow (1.4 the same) | C22 `own-checks` |
| Skew among the four partition clock pins (sink table) | 0.1 ns | 0.046 ns (1.227 to 1.272 ns at slow) | C22 `mend_span.txt` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 3.011 ns, 0.275 ns over 3,738 sinks (1.4: 3,737) | C22 `tracker_eco1-check-clock` |
| Top's clock-pin slew (own check) | 0.4 ns | 0.317 ns worst, slow | C22 `tracker_eco1-check-clock` |
| Clock trunks at the top (own check) | every segment | all 2,968 segments on Metal4/Metal5 at double width and the rule's spacing | C22 `tracker_eco1-check-clock` |
| Partition views against flat timing (own check) | 0.025 ns, none optimistic in hold | every port within 0.025 ns in both modes at three corners, worst -0.022 ns (`scan_out[4]` hold, shift slow; 1.4: -0.0247 ns); no port optimistic in hold | C22 `own-checks` |
| Hand-off set built twice from the same layouts | equal SHA-256 | 34 files, equal sums; the partition's files, the top's LEF and trunk report equal 1.4's | C22 `handoff-repeat` |
| Scan flush, every chain of both levels | 32 of 32 | 32 of 32, chain 26 at 534 (1.4: 533) | C22 |
| Last register to `scan_out`, partition chains | reported | 13.8 to 29.8 um (1.4 the same) | C22 `scan_chains.txt` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | C22 |
| Drop estimate at placement (own check) | 1% per rail | partition 3.68 mV, top 2.63 mV of 12 mV | C22 `ir` stage |
| Static IR drop, both levels added (own check) | 2% per rail | 0.152% (VSS), 0.143% (VDD) | C22 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | C22 `own-checks` |
| Die outline | 3:2 | 3,254.88 x 2,169.72 um (1.500) | C22 floorplan |
| Spare cells, partition and top | about 1%, at most 2% of cell area | 253 (0.99%) and 319 (0.99%) in 23 and 29 clusters; the change uses 12 of the top's, 307 left | C22 `make sizes` |
| Worst distance from a register to its nearest spare cluster | 270 um reach | partition 213.0 um, top 272.9 um (open) | C22 `make sizes` |
| Partition size at synthesis (estimate 18,000 cells) | reported | 22,277 logic cells, 2,731 flops | C22 synthesis |
| Top's own size at synthesis (estimate 14,000 cells) | reported | 21,876 logic cells, 3,882 flops | C22 synthesis |
| Placed cells of the partition, final layout | reported | 26,282 (1.4 the same): 19,538 logic, 2,731 registers, 7 gates, 605 tree, 759 hold, 1,832 repair and 171 port buffers, 596 ties, 43 diodes; 423,320 um2 of cells; spares apart | C22 `make sizes` |
| Placed cells of the top, final layout | reported | 29,930 (1.4 the same): 17,954 logic, 3,882 registers, 40 gates, 1,120 tree, 1,425 hold, 3,664 repair and 163 port buffers, 841 ties, 841 diodes; 532,857 um2 of cells; spares apart | C22 `make sizes` |
| Placed cells of the block (estimate about 86,000) | reported | 135,058 (four partitions and the top; 1.4 the same) | C22 |


TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed changed top (run C22): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c22_eco1_routed.png)

![Change 1 on the top (run C22): its wires added (red) and removed (blue), the spares used (black) and left (grey)](doc/images/tracker_eco1_c22.svg)

![Spare clusters of the top (run C21, red) over its registers (blue) and macros (grey)](doc/images/tracker_c21_spares.svg)

![Routed partition (run C21): the two search tiles on the outer edge, pins at the inner end, the clock entry buffer and the held output buffers at the south-east corner](doc/images/correlator_c21_routed.png)

![Spare clusters of the partition (run C21, red) over its registers (blue) and tiles (grey)](doc/images/correlator_c21_spares.svg)

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files
in `$FLOW_HOME/platforms/ihp-sg13g2`, both read in place.

## Test command

    make ci

It runs the model's tests and the four-state reset check, `signoff run --only
lock,design,bench,coverage,mutants` on both levels and, after applying the change's patches, on
the change's configuration, the partition's flow through global placement and chain stitching,
`signoff run --early` on the three configurations, and the floorplan check. `.ci/run` installs
what it needs and calls it.

## Building

    make signoff            # both levels and the change to GDS, three sign-off runs, own checks, hand-off built twice
    make signoff-eco1       # the metal-only change alone on a built top: layout, sign-off, its own checks
    make eco1               # the patched sources, their synthesis, the change on 1.4's routed top, routing, GDS
    make eco1-layers        # the change's wires by layer against 1.4's top; fails on a trunk or grid wire
    make eco1-map RUN=NAME  # doc/images map of the change's wires and spares
    make eco1-scan-flush    # every chain of the changed top, with the change's chain report
    make correlator         # partition: synthesis to GDS, static drop, views from the routed layout
    make tracker-gds        # top to GDS, on the partition's views
    make tracker-grt        # any level and stage: NAME-synth, -floorplan, -spares, -place, -cts, -grt, -drt, -eco, -final, -gds
                        # (the top adds -mend after -eco)
    make correlator-check-clock   # clock-pin slew, insertion, skew and trunk compliance on the final layout
    make scan-flush         # scan shift through every chain of both placed levels
    make own-checks         # flat timing and clock tree, views against flat, summed static drop, placement drop, channels
    make handoff            # GDS, LEF, Liberty, netlists, SPEF, SDC and trunk reports of each level in build/handoff
    make handoff-repeat     # the hand-off set built again in build/handoff_repeat, sums compared
    make handoff-manifest   # doc/handoff.rst: size and SHA-256 of every hand-off file
    make tracker-clock-sinks  # core_clk sink arrivals of the top by class, slow and fast
    make doc-timing RUN=NAME  # doc/timing.rst from the sign-off runs and the flat check
    make sizes              # placed cells of each final layout by kind, spares apart, and their checks

`build/` holds every output. It is never committed, and a stage reruns when the content of its
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tracker_pkg.sv` holds `LANES` and the sizes |
| `tb/`, `tests/` | self-checking testbench, model tests, generated cases, four-state check, floorplan check |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC by level and mode, the grade change, clock-tree rules |
| `flow/` | synthesis, floorplan, scan, power grid, placement and later stages |
| `signoff/` | sign-off configurations (the change's is `tracker_eco1.toml`), the specification's locked limits, open items |
| `eco/eco1/` | the metal-only change: RTL and bench patches, the script on the routed top, its make rules and own checks |
| `designs/` | design files of the partition and of the change's patched sources |
| `doc/`, `runs/` | specification, interface datasheet, review record, run records |
| `doc/images/` | layout pictures written by the flow's place and final stages (`build/NAME/place.png`, `final.png`), reduced to 900 pixels wide |
