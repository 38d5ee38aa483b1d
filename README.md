# Speckle tracker

The speckle tracker is the 3D speckle-tracking engine of an ultrasound console's back-end ASIC,
on IHP SG13G2 at long-life grade. It follows up to 512 nodes through matrix-probe volumes by
normalized cross-correlation on beamformed RF, at a 135 MHz core clock (7.407 ns). Four identical
`correlator` partitions (one per beam offset, 8 lanes each) do the multiply-accumulate work. The
`tracker` top holds the tile loader, the reference broadcast, the peak fitter, the drift
integrator and the register ring on its own 25 MHz clock. The design has 15 single-port SRAMs:
two search tiles in each partition, and two kernel buffers, a score memory and four node tables
at the top.

The documents are in `doc/`: the specification (`doc/specification.rst`), the interface
datasheet (`doc/interface.rst`), the integration notes (`doc/integration.rst`), the timing with
its derates (`doc/timing.rst`), the hand-off manifest (`doc/handoff.rst`) and the design review
record (`doc/design_review.rst`). The run records are in `runs/`.

## Status

Release 1.4 (`doc/release_notes.rst`, section 9). **The design is signed off as a whole by run
C21** (`runs/clean_run.rst`, section 21): one uninterrupted `make signoff` of commit 30af953,
begun in a clean checkout with an empty `build/`, ended with exit status 0 after 1 h 50 min.
Both levels are signed off, `SIGNOFF PASS correlator: 29 passed` and `SIGNOFF PASS tracker: 30
passed`, with DRC, LVS, antennas and routing clean, and every own check passes: flat timing,
the views against flat timing, the flat clock check with its shares, the clock checks of both
levels, the scan flush (32 of 32 chains), the summed static drop, the placement drop, the
channels and the sizes. One figure of the specification that no check judges stays open: a
top register lies 2.9 um beyond the spare cells' reach (below). The release commit differs from
30af953 in documents, two document generators and one comment of the flat timing check only.

Changed since 1.3, which stays buildable from its commit (bfd1e39):

* The top's clock is balanced again on the routed tree (review row R25, `runs/routed_balance.rst`).
  Each repair round of the top reads its own extraction and gives a clock buffer to any top
  sink before the partitions' span, and the mend stage fails if a sink is left outside. The
  tree stage's estimate had put the kernel buffers' SRAM clocks 0.29 ns later than the routed
  tree did. In C21 the top's sinks lie from 2.736 to 3.011 ns, inside the partitions' 2.696 to
  3.121 ns, and the top's own skew is 0.275 ns (1.3: 0.536 ns).
* Each scan chain ends at the register nearest its `scan_out` pin and begins at the one nearest
  its `scan_in` pin, with the lengths kept (review row R26, `runs/scan_order.rst`). The
  partition's last registers lie 13.8 to 29.8 um from their pins, where they lay up to 1,498.7 um
  away.
* Flat timing keeps the partitions' coupling at their ports, which it had dropped on 192 of the
  632 boundary nets, and checks every boundary net against its two extractions (review row R24,
  `runs/boundary_net.rst`). The views were right. Their hold guard band is cut to about twice the
  residue measured against the corrected flat timing: 0.003 ns at slow and 0.007 ns at typical
  and fast on the data outputs, 0.002 ns on the scan outputs (1.3: 0.015, 0.015, 0.010 and
  0.004 ns). The typical view is now compared like the others.
* Hold repair after the partition's tree keeps 0.2 ns of setup slack on the paths it delays
  (review row R27, `runs/setup_margin.rst`). 1.3's loss of partition setup margin came from a
  hold delay cell on lane 6's carry chain, not from the spare clusters. The partition's setup
  slack is back to +0.131 ns (1.3: +0.065 ns).
* The repair rounds buffer a macro input over its slew limit beside its pin, as they did a macro
  output over its load limit (run C20, `runs/clean_run.rst`, section 20).

Closed:

* The design signed off as a whole (C21, exit status 0), both levels SIGNOFF PASS.
* The top's sinks inside the partitions' span (review row R25), the flat clock check's three
  shares passing in both modes.
* The views within 0.025 ns of flat timing at every port, in both modes at all three corners,
  and none optimistic in hold (review rows R21, R24, R26).
* The partition's setup margin recovered (review row R27).

Still open, in `signoff/pending`: the top's worst register lies 272.9 um from its nearest spare
cluster, 2.9 um beyond the 270 um reach, between the points that the spare stage samples.
Narrow, though passing: the views read `u_corr1/scan_out[4]` in mode shift at slow 0.0247 ns
pessimistic in hold, against the 0.025 ns tolerance, and 0.0019 ns of that is the scan outputs'
guard band at slow, for which no residue was measured there. The top's setup slack fell from
+0.232 to +0.059 ns on a normalizer path between two gated branches of its tree.

The figures below come from run C21 unless another run is named (`runs/index.rst`). The layout
pictures and spare maps are C21's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C21 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C21 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, C21 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C21 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C21 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C21 |
| `make signoff` as a whole | exit status 0 | 0 | C21 |
| Partition die area (goal) | 1,150,200 um2 | 1,110,041 um2 (1.3 the same) | C21 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,062,178 um2 (1.3 the same) | C21 `goals` |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.131 ns (1.3: +0.065 ns) | C21 |
| Hold, every corner, partition | 0 ns | +0.059 ns (fast; 1.3: +0.055 ns) | C21 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.853 ns, 0.378 ns (1.3: 1.857, 0.374 ns) | C21 `correlator-check-clock` |
| Partition skew share (own check) | 0.5 ns | 0.378 ns | C21 `correlator-check-clock` |
| Partition clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.128 ns worst, slow | C21 `correlator-check-clock` |
| Partition clock trunks on Metal4/Metal5 at double width and spacing (own check) | every segment | all 1,290 segments | C21 `correlator-check-clock` |
| Partition clock pin capacitance, slow view | reported | 0.0180 pF (1.3: 0.0179 pF) | C21 views |
| Partition utilization | 52% | 52.15% (1.3: 52.14%) | C21 |
| Partition DRC, LVS | clean | 0, pass | C21 |
| Partition static drop | 1% | 0.10% (VSS) | C21 |
| Partition power (workload) | reported | 40.04 mW | C21 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.059 ns (slow), +0.069 ns (fast); 1.3: +0.232, +0.064 ns | C21 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.059 ns (slow), +0.064 ns (fast); 1.3: +0.065, +0.064 ns | C21 `own-checks` |
| Boundary nets against their two extractions (own check) | 0.0001 pF | 0 of 631 beyond, every mode and corner | C21 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.121 ns (core_clk), 0.835 ns (ring_clk); 1.3: 3.134 ns | C21 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.425 ns (ring_clk 0.064 ns); 1.3: 0.538 ns | C21 `own-checks` |
| Skew shares over both levels (own check) | 0.5, 0.1, 0.0 ns | partitions 0.378 ns, among them 0.047 ns, top's sinks 0.000 ns outside the partitions' span (1.3: 0.121 ns outside) | C21 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.317 ns worst, slow (1.3: 0.286 ns) | C21 `own-checks` |
| Skew among the four partition clock pins (sink table) | 0.1 ns | 0.046 ns (1.227 to 1.272 ns at slow) | C21 `mend_span.txt` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 3.011 ns, 0.275 ns (1.3: 3.132, 0.536 ns) | C21 `tracker-check-clock` |
| Top's clock-pin slew (own check) | 0.4 ns | 0.317 ns worst, slow | C21 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | all 2,968 segments on Metal4/Metal5 at double width and the rule's spacing | C21 `tracker-check-clock` |
| Partition views against flat timing (own check) | 0.025 ns, none optimistic in hold | every port within 0.025 ns in both modes at three corners, worst -0.0247 ns (`scan_out[4]` hold, shift slow); no port optimistic in hold, the least pessimistic reading -0.0006 ns | C21 `own-checks` |
| Hand-off set built twice from the same layouts | equal SHA-256 | 34 files, equal sums | C21 `handoff-repeat` |
| Scan flush, every chain of both levels | 32 of 32 | 32 of 32 | C21 |
| Last register to `scan_out`, partition chains | reported | 13.8 to 29.8 um (1.3: 579.7 to 1,498.7 um) | C21 `scan_chains.txt` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | C21 |
| Drop estimate at placement (own check) | 1% per rail | partition 3.68 mV, top 2.63 mV of 12 mV | C21 `ir` stage |
| Static IR drop, both levels added (own check) | 2% per rail | 0.152% (VSS), 0.143% (VDD) | C21 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | C21 `own-checks` |
| Die outline | 3:2 | 3,254.88 x 2,169.72 um (1.500) | C21 floorplan |
| Spare cells, partition and top | about 1%, at most 2% of cell area | 253 (0.99%), 319 (0.99%) in 23 and 29 clusters | C21 `make sizes` |
| Worst distance from a register to its nearest spare cluster | 270 um reach | partition 213.0 um, top 272.9 um (open) | C21 `make sizes` |
| Partition size at synthesis (estimate 18,000 cells) | reported | 22,277 logic cells, 2,731 flops | C21 synthesis |
| Top's own size at synthesis (estimate 14,000 cells) | reported | 21,876 logic cells, 3,882 flops | C21 synthesis |
| Placed cells of the partition, final layout | reported | 26,282 (1.3: 26,261): 19,538 logic, 2,731 registers, 7 gates, 605 tree, 759 hold, 1,832 repair and 171 port buffers, 596 ties, 43 diodes; 423,320 um2 of cells; spares apart | C21 `make sizes` |
| Placed cells of the top, final layout | reported | 29,930 (1.3: 30,018): 17,954 logic, 3,882 registers, 40 gates, 1,120 tree, 1,425 hold, 3,664 repair and 163 port buffers, 841 ties, 841 diodes; 532,857 um2 of cells; spares apart | C21 `make sizes` |
| Placed cells of the block (estimate about 86,000) | reported | 135,058 (four partitions and the top; 1.3: 135,062), 1,331 spare cells apart, and 15 SRAMs | C21 |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run C21): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c21_routed.png)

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
lock,design,bench,coverage,mutants` on both levels, the partition's flow through global placement and
chain stitching, `signoff run --early` on both levels, and the floorplan check. `.ci/run` installs
what it needs and calls it.

## Building

    make signoff            # every level to GDS, both sign-off runs, own checks, hand-off views built twice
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
| `signoff/` | sign-off configuration, the specification's locked limits, open items |
| `doc/`, `runs/` | specification, interface datasheet, review record, run records |
| `doc/images/` | layout pictures written by the flow's place and final stages (`build/NAME/place.png`, `final.png`), reduced to 900 pixels wide |
