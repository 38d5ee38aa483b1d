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

Release 1.2 (`doc/release_notes.rst`, section 7). Run C17 (`runs/clean_run.rst`, section 17)
is one uninterrupted `make signoff` of commit 987711c, begun in a clean checkout, and the
release commit differs from 987711c in documents only. Both levels of C17 are signed off,
`SIGNOFF PASS correlator: 29 passed` and `SIGNOFF PASS tracker: 30 passed`, every own check
passes, and `make signoff` ended with exit status 0, so the design is signed off by C17.
One item stays open in `signoff/pending`: the partition views read the outputs up to 0.009 ns
optimistic in hold at slow (0.006 ns at fast). That is within the own check's 0.025 ns
tolerance but breaks the rule that a view must never read a port optimistic in hold
(`doc/integration.rst`, section 10), which the check does not apply.

Changed since 1.1, which stays buildable from its commit (f91622a):

* Tie cells are shared among nearby pins by a stage after chain stitching, up to the
  constraints' fanout bound of eight within 40 um (review row R17): the partition's ties fell
  from 3,017 to 512 and the top's from 4,410 to 712 (`runs/area_recovery.rst`).
* The floorplan counts the ties as they are shared, and the outline follows at 52%: the
  partition from 1,609.92 x 714.42 um to 1,581.60 x 695.52 um (1,150,159 to 1,100,034 um2),
  the die from 3,300.00 x 2,199.96 um to 3,243.36 x 2,162.16 um (7,259,868 to 7,012,663 um2).
  Pins, the top's floorplan, trunks, power grids and the drop follow by query.
* Each partition output leaves through an `sg13g2_buf_4` held on the rows at its pin, at most
  38.98 um away (review row R19). The views now read every port within the tolerance: the
  outputs' worst setup difference at slow fell from -0.063 to -0.023 ns and their hold
  optimism from 0.045 to 0.009 ns.
* Trunk nets that the detailed-routing stage's antenna round leaves without wires are routed
  again by the trunk pass; the top lost nine so in run C16 (`runs/clean_run.rst`, section 16).
* The release's figures come from one uninterrupted `make signoff` in a clean checkout, with
  the trials in folders of their own (review row R20).

Closed:

* Both levels signed off in one `make signoff`, with DRC, LVS, antennas and routing clean.
* The partition views against flat timing, within 0.025 ns in both modes at both corners.
* Clock trunks of both levels: every segment on Metal4/Metal5 at double width and the trunk
  rule's spacing, 1,325 segments in the partition and 3,103 at the top.
* `core_clk` skew over both levels' registers and SRAM clocks: 0.473 ns flat against 0.7 ns.
* Flat timing over both levels: setup +0.069 ns, hold +0.072 ns.
* Review row R17: the tie cells shared, with the outline at 52%.

Still open, with its figure and cause in `signoff/pending`:

* The views read the partition outputs up to 0.009 ns optimistic in hold at slow
  (`u_corr3/unl_energy[0]`) and 0.006 ns at fast, and no input is optimistic. The held output
  buffers took this from 0.045 ns. Neither the buffers' distance from their pins nor the top's
  load explains what is left, and a finer clock transition grid in the views (run E4) brought
  the fast figure to 0.003 ns and the slow one to 0.0087 ns only. Flat timing stands as the
  boundary's timing for hold.

The partition's own `core_clk` skew is 0.432 ns against the architecture's share of 0.3 ns
(C14: 0.381 ns). The requirements' limit is the flat figure over both levels, 0.473 ns
against 0.7 ns, which is met, so this is not a sign-off item.

The figures below come from run C17 unless another run is named (`runs/index.rst`). C17 ran
commit 987711c, whose build inputs equal this commit's. The layout pictures are C17's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C17 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C17 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, C17 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C17 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C17 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C17 |
| Partition die area (goal) | 1,150,200 um2 | 1,100,034 um2 (1.1: 1,150,159) | C17 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,012,663 um2 (1.1: 7,259,868) | C17 `goals` |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.138 ns (1.1: +0.098 ns) | C17 |
| Hold, every corner, partition | 0 ns | +0.072 ns (fast) | C17 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.873 ns, 0.432 ns (1.1: 1.856, 0.381 ns) | C17 `correlator-check-clock` |
| Partition clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.132 ns worst, slow | C17 `correlator-check-clock` |
| Partition clock trunks on Metal4/Metal5 at double width and spacing (own check) | every segment | all 1,325 segments | C17 `correlator-check-clock` |
| Partition clock pin capacitance, slow view | reported | 0.0181 pF (1.1: 0.0178 pF) | C17 views |
| Partition utilization | 52% | 52.0% (1.1: 51.3%) | C17 |
| Partition DRC, LVS | clean | 0, pass | C17 |
| Partition static drop | 1% | 0.09% | C17 |
| Partition power (workload) | reported | 39.86 mW | C17 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.069 ns (slow), +0.083 ns (fast); 1.1: +0.263, +0.038 ns | C17 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.069 ns (slow), +0.072 ns (fast); 1.1: +0.098, +0.038 ns | C17 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.240 ns (core_clk), 0.714 ns (ring_clk); 1.1: 2.920 ns | C17 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.473 ns (ring_clk 0.045 ns); 1.1: 0.481 ns | C17 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.285 ns worst, slow (1.1: 0.220 ns) | C17 `own-checks` |
| Skew among the four partition clock pins (sink table) | 0.1 ns | 0.040 ns (1.331 to 1.371 ns at slow) | C17 `tracker-clock-sinks` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 3.137 ns, 0.321 ns | C17 `tracker-check-clock` |
| Top's clock-pin slew (own check) | 0.4 ns | 0.285 ns worst, slow | C17 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | all 3,103 segments on Metal4/Metal5 at double width and the rule's spacing | C17 `tracker-check-clock` |
| Partition views against flat timing (own check) | 0.025 ns | every port within 0.025 ns, worst -0.023 ns (setup, `u_corr3/unl_energy[0]`, slow); 1.1: -0.063 ns; hold optimism up to 0.009 ns at slow, 0.006 ns at fast (open) | C17 `own-checks` |
| Hand-off set built twice from the same layouts | equal SHA-256 | 34 files, equal sums (1.1: 34) | C17 `handoff-repeat` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | C17 |
| Drop estimate at placement (own check) | 1% per rail | partition 2.16 mV, top 2.56 mV of 12 mV | C17 `ir` stage |
| Static IR drop, both levels added (own check) | 2% per rail | 0.141% (VSS), 0.137% (VDD) | C17 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | C17 `own-checks` |
| Die outline | 3:2 | 3,243.36 x 2,162.16 um (1.500) | C17 floorplan |
| Partition size at synthesis (estimate 18,000 cells) | reported | 22,277 logic cells, 2,731 flops | C17 synthesis |
| Top's own size at synthesis (estimate 14,000 cells) | reported | 21,876 logic cells, 3,882 flops | C17 synthesis |
| Placed cells of the partition, final layout | reported | 26,038 (1.1: 28,528): 19,537 logic, 2,731 registers, 7 gates, 599 tree, 681 hold, 1,765 repair and 171 port buffers, 512 ties (1.1: 3,017), 35 diodes; 420,631 um2 of cells (1.1: 438,316) | C17 `make sizes` |
| Placed cells of the top, final layout | reported | 29,560 (1.1: 33,500): 17,958 logic, 3,882 registers, 40 gates, 1,142 tree, 1,220 hold, 3,610 repair and 163 port buffers, 712 ties (1.1: 4,410), 833 diodes; 529,032 um2 of cells (1.1: 559,908) | C17 `make sizes` |
| Placed cells of the block (estimate about 86,000) | reported | 133,712 (four partitions and the top; 1.1: 147,612), and 15 SRAMs | C17 |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run C17): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c17_routed.png)

![Routed partition (run C17): the two search tiles on the outer edge, pins at the inner end, the clock entry buffer and the held output buffers at the south-east corner](doc/images/correlator_c17_routed.png)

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
    make tracker-grt        # any level and stage: NAME-synth, -floorplan, -place, -cts, -grt, -drt, -eco, -final, -gds
                        # (the top adds -mend after -eco)
    make correlator-check-clock   # clock-pin slew, insertion, skew and trunk compliance on the final layout
    make scan-flush         # scan shift through every chain of both placed levels
    make own-checks         # flat timing and clock tree, views against flat, summed static drop, placement drop, channels
    make handoff            # GDS, LEF, Liberty, netlists, SPEF, SDC and trunk reports of each level in build/handoff
    make handoff-repeat     # the hand-off set built again in build/handoff_repeat, sums compared
    make handoff-manifest   # doc/handoff.rst: size and SHA-256 of every hand-off file
    make tracker-clock-sinks  # core_clk sink arrivals of the top by class, slow and fast
    make doc-timing RUN=NAME  # doc/timing.rst from the sign-off runs and the flat check
    make sizes              # placed cells of each final layout by kind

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
