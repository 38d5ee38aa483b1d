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

Release 1.1 (`doc/release_notes.rst`, section 6). Run C14 (`runs/clean_run.rst`, section 14)
is a `make signoff` of commit 5524230, begun in a clean checkout and resumed in the same folder
at commit 6fcb12f, whose build inputs equal 5524230's. Both levels of C14 are signed off:
`SIGNOFF PASS correlator: 29 passed` and `SIGNOFF PASS tracker: 30 passed`. The design is not
signed off as a whole: one own check, the partition views against flat timing, fails in C14,
and its `make signoff` ended with exit status 2 on that check alone. It stays open after three
attempts (below).

Changed since 1.0, which stays buildable from its commit (84e9a5c):

* A clock entry buffer (`sg13g2_buf_16`) beside the partition's clock pin drives the 1.2 mm
  trunk to the tree's root (review row R16). The pin's capacitance on the views fell from
  0.1488 to 0.0178 pF at slow (typical 0.1385 to 0.0188, fast 0.1286 to 0.0199 pF), and the
  views' clock tree paths grew by 0.146 ns (`runs/clock_entry.rst`).
* The top's tree balances to the longer paths by its own stage: flat `core_clk` skew 0.481 ns
  (1.0: 0.581 ns), insertion 2.920 ns (1.0: 3.342 ns), the four partition clock pins within
  0.040 ns of each other.
* The repair rounds buffer a macro output over its load limit at sign-off parasitics (an
  SRAM's `A_DOUT[16]` read 65.35 fF against 64 fF in run E1's first partition sign-off).
* The top's repair at global-route parasitics runs with the non-default rules off, because
  the router's incremental mode stopped on them (GRT-0229), and a trunk net that a repair
  route leaves without wires is routed again by the trunk pass.
* The hand-off files carry no time of writing, and `make signoff` builds the set twice and
  compares the sums (review row R18): in C14 all 34 files of the second build
  (`make handoff-repeat`) have the first's SHA-256 sums.

Closed:

* Clock trunks of both levels: every segment on Metal4/Metal5 at double width and the trunk
  rule's spacing, 1,350 segments in the partition and 3,016 at the top (C14).
* `core_clk` skew over both levels' registers and SRAM clocks: 0.481 ns flat against 0.7 ns.
* Clock-pin slew at every tree pin: 0.220 ns worst, flat.
* Flat timing over both levels: setup +0.098 ns, hold +0.038 ns.
* The drop estimate at placement: within a factor of 4 of sign-off (`runs/drop_estimate.rst`).
* Every partition input agrees with flat timing within 0.010 ns in both modes at both
  corners, and both fast sessions pass.

Still open, with its figure and cause in `signoff/pending`:

* The partition's views read the partition outputs up to 0.063 ns pessimistic in setup and
  0.045 ns optimistic in hold at the slow corner (own check `abstract`, tolerance 0.025 ns,
  `u_corr1/unl_energy[4]`). The entry buffer took away the clock pin's share, and the
  outputs' mean difference in setup fell from 0.024 to 0.035 ns (run A2) to 0.009 to
  0.014 ns (E1). What is left is the partition's own wire between each output buffer and its
  pin, which a Liberty pin holds only as a lumped capacitance (up to 0.020 pF), while flat
  timing sees it through its resistance. Written without that capacitance (run E2), the views
  read the outputs up to 0.148 ns optimistic. The three attempts were A2, E1 and E2
  (`runs/clock_entry.rst`); output buffers of a larger drive placed at their pins are the next
  one, not run. Flat timing stands as the boundary's timing.
* Review row R17, area recovery after 1.1: one tie cell for every flop without a reset,
  3,017 of the partition's placed cells and 4,410 of the top's, not changed in this release.

The RTL was frozen (`runs/rtl_freeze.rst`), with the measured outlines: the partition at
1,609.92 x 714.42 um and the die at 3,300.00 x 2,199.96 um (3:2). Line and branch coverage run
in CI.

The figures below come from run C14 unless another run is named (`runs/index.rst`). C14 ran
commits 5524230 and 6fcb12f, whose build inputs are equal and differ from this commit in the
documents only. The layout pictures are C14's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C14 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C14 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, C14 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C14 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C14 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C14 |
| Partition die area (goal) | 1,150,200 um2 | 1,150,159 um2 | C14 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,259,868 um2 | C14 `goals` |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.098 ns (1.0: +0.051 ns) | C14 |
| Hold, every corner, partition | 0 ns | +0.070 ns (fast) | C14 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.856 ns, 0.381 ns (1.0: 1.797, 0.381 ns) | C14 `correlator-check-clock` |
| Partition clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.133 ns worst, slow | C14 `correlator-check-clock` |
| Partition clock trunks on Metal4/Metal5 at double width and spacing (own check) | every segment | all 1,350 segments | C14 `correlator-check-clock` |
| Partition clock pin capacitance, slow view | reported | 0.0178 pF (1.0: 0.1488 pF) | C14 views |
| Partition utilization | 52% | 51.3% | C14 |
| Partition DRC, LVS | clean | 0, pass | C14 |
| Partition static drop | 1% | 0.10% | C14 |
| Partition power (workload) | reported | 39.93 mW | C14 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.263 ns (slow), +0.038 ns (fast); 1.0: +0.260, +0.057 ns | C14 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.098 ns (slow), +0.038 ns (fast); 1.0: +0.051, +0.057 ns | C14 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 2.920 ns (core_clk), 0.827 ns (ring_clk); 1.0: 3.342 ns | C14 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.481 ns (ring_clk 0.056 ns); 1.0: 0.581 ns | C14 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.220 ns worst, slow (1.0: 0.327 ns) | C14 `own-checks` |
| Skew among the four partition clock pins (sink table) | 0.1 ns | 0.040 ns (1.027 to 1.067 ns at slow) | C14 `tracker-clock-sinks` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 2.863 ns, 0.424 ns | C14 `tracker-check-clock` |
| Top's clock-pin slew (own check) | 0.4 ns | 0.220 ns worst, slow | C14 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | all 3,016 segments on Metal4/Metal5 at double width and the rule's spacing | C14 `tracker-check-clock` |
| Partition views against flat timing (own check) | 0.025 ns | inputs within 0.010 ns; outputs 0.063 ns setup, 0.045 ns hold at slow (open); fast sessions within 0.020 ns | C14 `own-checks` |
| Hand-off set built twice from the same layouts | equal SHA-256 | 34 files, equal sums; both GDS streamed a second time from the final DEFs equal too | C14 `handoff-repeat` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | C14 |
| Drop estimate at placement (own check) | 1% per rail | partition 4.64 mV, top 2.42 mV of 12 mV | C14 `ir` stage |
| Static IR drop, both levels added (own check) | 2% per rail | 0.156% (VSS), 0.140% (VDD) | C14 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | C14 `own-checks` |
| Die outline | 3:2 | 3,300.00 x 2,199.96 um (1.500) | C14 floorplan |
| Partition size at synthesis (estimate 18,000 cells) | reported | 22,277 logic cells, 2,731 flops | C14 synthesis |
| Top's own size at synthesis (estimate 14,000 cells) | reported | 21,876 logic cells, 3,882 flops | C14 synthesis |
| Placed cells of the partition, final layout | reported | 28,528: 19,538 logic, 2,731 registers, 7 gates, 605 tree (the entry buffer included), 674 hold, 1,750 repair and 171 port buffers, 3,017 ties, 35 diodes | C14 `make sizes` |
| Placed cells of the top, final layout | reported | 33,500: 17,954 logic, 3,882 registers, 40 gates, 1,122 tree, 1,438 hold, 3,651 repair and 163 port buffers, 4,410 ties, 840 diodes | C14 `make sizes` |
| Placed cells of the block (estimate about 86,000) | reported | 147,612 (four partitions and the top; 1.0: 148,138), and 15 SRAMs | C14 |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run C14): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c14_routed.png)

![Routed partition (run C14): the two search tiles on the outer edge, pins at the inner end, the clock entry buffer at the south-east clock pin](doc/images/correlator_c14_routed.png)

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
