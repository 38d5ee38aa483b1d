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

Release 1.3 (`doc/release_notes.rst`, section 8). Run C19 (`runs/clean_run.rst`, section 19)
is one uninterrupted `make signoff` of commit 2bd0dd8, begun in a clean checkout, and the release
commit differs from 2bd0dd8 in documents and two document generators only. Both levels of C19
are signed off, `SIGNOFF PASS correlator: 29 passed` and `SIGNOFF PASS tracker: 30 passed`, with
DRC, LVS, antennas and routing clean, and the scan flush passes 32 of 32 chains. **The design is
not signed off as a whole:** C19's `make signoff` ended with exit status 2, because two own
checks fail, and both items are open in `signoff/pending`:

* `abstract`: the partition views read the scan outputs in mode shift at the slow corner up to
  0.030 ns pessimistic in setup (`u_corr1/scan_out[2]`), beyond the 0.025 ns tolerance. The
  chain's last register lies far from its pin, about 0.76 ns of path through two repair
  buffers, on which the views take the cell derate where flat timing takes the net derate. No
  port of any view reads optimistic in hold.
* `flat_clock`: the top's kernel buffer SRAM clock pins arrive 0.121 ns before the partitions'
  earliest register (2.595 against 2.716 ns at slow), against the top's share of none. The flat
  `core_clk` skew, 0.538 ns, meets the 0.7 ns limit.

Changed since 1.2, which stays buildable from its commit (5fdb404):

* Spare cells for metal-only changes in both levels (review row R22): clusters of eleven cells
  (a scan register, two 2:1 selects, XOR, XNOR, NAND, NOR, NAND3, AOI, inverter, `sg13g2_buf_4`)
  fixed on the rows before global placement and spread evenly over them, within the 270 um
  reach of a metal-only change at 7.407 ns. Inputs are held through the shared ties, outputs
  are open, and the spare registers join no chain. The partition has 23 clusters (253 cells,
  4,173.1 um2) and the top 29 (319 cells, 5,261.8 um2), each 0.99% of its level's cell area;
  the worst distance from a register to its nearest cluster is 213.0 um in the partition and
  267.2 um at the top. `make sizes` counts them apart (`doc/integration.rst`, section 11;
  maps in `doc/images/*_c18_spares.svg`).
* The floorplan counts the spares, and the outline follows at 52%: the partition from
  1,581.60 x 695.52 um to 1,587.36 x 699.30 um (1,100,034 to 1,110,041 um2), the die from
  3,243.36 x 2,162.16 um to 3,254.88 x 2,169.72 um (7,012,663 to 7,062,178 um2). The plain
  channel stays at 39.84 um.
* The views' own check applies the rule that a view never reads a port optimistic in hold
  (review row R21), and fails on release 1.2's views. The views' output arcs carry a hold guard
  band from 1.2's worst optimism with a margin: 0.015 ns at slow and 0.010 ns at fast on the
  data outputs, 0.004 ns on the scan outputs (`runs/spare_cells.rst`, section 1).
* The skew limit is shared again from measured figures (review row R23): 0.5 ns inside a
  partition, 0.1 ns among the partitions, the top's sinks inside the partitions' span and 0.1 ns
  in reserve. The partition's own skew is 0.374 ns (C17: 0.432 ns).

Closed:

* Both levels signed off with the spares in, with DRC, LVS, antennas and routing clean.
* Flat timing over both levels: setup +0.065 ns, hold +0.064 ns.
* No port of the views optimistic in hold, in either mode at either corner (review row R21).
* The partition's skew within its share, 0.374 ns against 0.5 ns (review row R23).
* Spare cells in both levels (review row R22).
* Scan flush 32 of 32 chains; clock trunks of both levels on Metal4/Metal5 at double width and
  the trunk rule's spacing, 1,279 segments in the partition and 2,986 at the top.

Still open, with figures and causes in `signoff/pending`: the two own checks above.

The figures below come from run C18, whose layouts C19 rebuilt byte for byte from the same
layout inputs (`runs/clean_run.rst`, sections 18 and 19), unless another run is named
(`runs/index.rst`). The layout pictures are C18's, and so C19's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C18 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C18 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, C18 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C18 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C18 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C18 |
| `make signoff` as a whole | exit status 0 | 2: own checks `abstract` and `flat_clock` fail (open) | C19 |
| Partition die area (goal) | 1,150,200 um2 | 1,110,041 um2 (1.2: 1,100,034) | C18 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,062,178 um2 (1.2: 7,012,663) | C18 `goals` |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.065 ns (1.2: +0.138 ns) | C18 |
| Hold, every corner, partition | 0 ns | +0.055 ns (fast) | C18 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.857 ns, 0.374 ns (1.2: 1.873, 0.432 ns) | C18 `correlator-check-clock` |
| Partition skew share (own check) | 0.5 ns | 0.374 ns | C18 `correlator-check-clock` |
| Partition clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.131 ns worst, slow | C18 `correlator-check-clock` |
| Partition clock trunks on Metal4/Metal5 at double width and spacing (own check) | every segment | all 1,279 segments | C18 `correlator-check-clock` |
| Partition clock pin capacitance, slow view | reported | 0.0179 pF (1.2: 0.0181 pF) | C18 views |
| Partition utilization | 52% | 52.1% (1.2: 52.0%) | C18 |
| Partition DRC, LVS | clean | 0, pass | C18 |
| Partition static drop | 1% | 0.09% | C18 |
| Partition power (workload) | reported | 40.11 mW | C18 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.232 ns (slow), +0.064 ns (fast); 1.2: +0.069, +0.083 ns | C18 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.065 ns (slow), +0.064 ns (fast); 1.2: +0.069, +0.072 ns | C18 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.134 ns (core_clk), 0.831 ns (ring_clk); 1.2: 3.240 ns | C18 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.538 ns (ring_clk 0.060 ns); 1.2: 0.473 ns | C18 `own-checks` |
| Skew shares over both levels (own check) | 0.5, 0.1, 0.0 ns | partitions 0.374 ns, among them 0.044 ns; top's sinks 0.121 ns outside the partitions' span (open) | C18 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.286 ns worst, slow (1.2: 0.285 ns) | C18 `own-checks` |
| Skew among the four partition clock pins (sink table) | 0.1 ns | 0.043 ns (1.239 to 1.282 ns at slow) | C18 `tracker-clock-sinks` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 3.132 ns, 0.536 ns (1.2: 3.137, 0.321 ns) | C18 `tracker-check-clock` |
| Top's clock-pin slew (own check) | 0.4 ns | 0.286 ns worst, slow | C18 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | all 2,986 segments on Metal4/Metal5 at double width and the rule's spacing | C18 `tracker-check-clock` |
| Partition views against flat timing (own check) | 0.025 ns, none optimistic in hold | no port optimistic in hold; every port within 0.025 ns but `scan_out[2]` in shift at slow, -0.030 ns in setup (open); worst in func -0.017 ns (hold, slow) | C18 `own-checks` |
| Hand-off set built twice from the same layouts | equal SHA-256 | 34 files, equal sums | C18 `handoff-repeat` |
| Scan flush, every chain of both levels | 32 of 32 | 32 of 32 (C18's step failed on its count, corrected in 2bd0dd8) | C19 |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | C18 |
| Drop estimate at placement (own check) | 1% per rail | partition 3.26 mV, top 2.68 mV of 12 mV | C18 `ir` stage |
| Static IR drop, both levels added (own check) | 2% per rail | 0.149% (VSS), 0.143% (VDD) | C18 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | C18 `own-checks` |
| Die outline | 3:2 | 3,254.88 x 2,169.72 um (1.500) | C18 floorplan |
| Spare cells, partition and top | about 1%, at most 2% of cell area | 253 (0.99%), 319 (0.99%) in 23 and 29 clusters | C18 `make sizes` |
| Worst distance from a register to its nearest spare cluster | 270 um reach | partition 213.0 um, top 267.2 um | C18 `make sizes` |
| Partition size at synthesis (estimate 18,000 cells) | reported | 22,277 logic cells, 2,731 flops | C18 synthesis |
| Top's own size at synthesis (estimate 14,000 cells) | reported | 21,876 logic cells, 3,882 flops | C18 synthesis |
| Placed cells of the partition, final layout | reported | 26,261 (1.2: 26,038): 19,537 logic, 2,731 registers, 7 gates, 606 tree, 731 hold, 1,844 repair and 171 port buffers, 596 ties, 38 diodes; 423,194 um2 of cells; spares apart | C18 `make sizes` |
| Placed cells of the top, final layout | reported | 30,018 (1.2: 29,560): 17,955 logic, 3,882 registers, 40 gates, 1,103 tree, 1,551 hold, 3,645 repair and 163 port buffers, 849 ties, 830 diodes; 533,951 um2 of cells; spares apart | C18 `make sizes` |
| Placed cells of the block (estimate about 86,000) | reported | 135,062 (four partitions and the top; 1.2: 133,712), 1,331 spare cells apart, and 15 SRAMs | C18 |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run C18): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c18_routed.png)

![Spare clusters of the top (run C18, red) over its registers (blue) and macros (grey)](doc/images/tracker_c18_spares.svg)

![Routed partition (run C18): the two search tiles on the outer edge, pins at the inner end, the clock entry buffer and the held output buffers at the south-east corner](doc/images/correlator_c18_routed.png)

![Spare clusters of the partition (run C18, red) over its registers (blue) and tiles (grey)](doc/images/correlator_c18_spares.svg)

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
