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

Run C9 (`runs/clean_run.rst`) is a `make signoff` from a clean checkout of commit 63caa18, whose
flow is this commit's. Both levels of C9 are signed off: `SIGNOFF PASS correlator: 29 passed`
and `SIGNOFF PASS tracker: 30 passed`. The design is not signed off as a whole, because
`make signoff` still ends with a non-zero status on two own checks: trunk compliance at the top and
the partition views against flat timing.

Closed:

* `core_clk` skew over both levels' registers and SRAM clocks: 0.652 ns flat on C9 (T12:
  0.569 ns) against 0.7 ns; the top's own 0.526 ns in C9. The tree stage balances the top's sinks
  into the window of the partitions' registers, SRAM clocks included (`runs/clock_balance.rst`).
* Clock-pin slew at every tree pin: 0.300 ns worst in C9, flat too (C3 and C5: 0.423 ns). The
  timer applies no clock-path limit at a tree buffer's input, so the mend stage now reads every
  tree buffer and clock gate input and buffers those over 0.36 ns.
* Flat timing over both levels: setup +0.055 ns, hold +0.060 ns in C9 (T12 missed setup by
  0.012 ns on `res_ready`).
* The trunks' spacing: the router reads existing wiring at minimum width, so the general route had
  put signal wires 0.12 um from double-width trunks (C3's and C5's sign-off markers). Keep-outs now
  hold the rule's spacing in every route, and the trunk report checks it at both levels
  (`runs/trunk_routing.rst`, K5).
* Trunk compliance of the partition: all 1,354 segments on Metal4/Metal5 at double width and the
  rule's spacing (C8, C9).
* The drop estimate at placement: 4.64 mV on the partition's VSS, within a factor of 4 of
  sign-off (`runs/drop_estimate.rst`).

Still open, each with its figure and cause in `signoff/pending`:

* Trunk compliance of the top: 5 of 2,867 segments under double width in C9, all 0.20 um pieces of
  the two partition feeds where they enter the four partition clock pins. The router narrows a
  rule's wire near an instance pin, and its access point lies 0.095 um off the pin's centre, so a
  widened piece overhangs the pin into the partition (C5) or runs too close to its edge (C8).
  Every other trunk segment of both levels is compliant.
* The partition's timing views read up to 0.40 ns more setup slack at the partition inputs in
  mode func than flat timing, and 1.66 ns on the shift-mode reset (own check `abstract`,
  `runs/handoff_views.rst`). Flat timing stands as the boundary's timing.

The RTL was frozen (`runs/rtl_freeze.rst`), with the measured outlines: the partition at
1,609.92 x 714.42 um and the die at 3,300.00 x 2,199.96 um (3:2). After the freeze the top's
synthesis keeps 21 registers apart that it had merged, and the result buffer's head entry
selects by the next entry's valid flag (`runs/clock_balance.rst`), each for a report's reason.
Line and branch coverage run in CI.

The figures below come from the runs named beside them (`runs/index.rst`). C9 ran commit
63caa18, which differs from this commit in the documents only. C8 ran commit 4e1fd91, which
differs from C9's in the trunk pass's widening guard; its sign-off timing and power equal C9's. T12 and R8 are the earlier
signed-off pair (flow of commit 5e00d01).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C9 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C9 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, C9 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C9 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C9 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C9 |
| Partition die area (goal) | 1,150,200 um2 | 1,150,159 um2 | C9 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,259,868 um2 | C9 `goals` |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.055 ns | C9 |
| Hold, every corner, partition | 0 ns | +0.067 ns (fast) | C9 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.797 ns, 0.382 ns | C9 `correlator-check-clock` |
| Partition clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.162 ns worst, slow | C9 `correlator-check-clock` |
| Partition clock trunks on Metal4/Metal5 at double width and spacing (own check) | every segment | all 1,354 segments (R5: 218 of 1,471 off) | C9 `correlator-check-clock` |
| Partition utilization | 52% | 51.3% | C9 |
| Partition DRC, LVS | clean | 0, pass | C9 |
| Partition static drop | 1% | 0.10% | C9 |
| Partition power (workload) | reported | 39.9 mW | C9 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.169 ns (slow), +0.060 ns (fast) | C9 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.055 ns (slow), +0.060 ns (fast); T12: -0.012 ns | C9 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.098 ns (core_clk), 0.726 ns (ring_clk) | C9 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.652 ns (ring_clk 0.041 ns) | C9 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.300 ns worst, slow (C3, C5: 0.423 ns) | C9 `own-checks` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 2.972 ns, 0.526 ns | C9 `tracker-check-clock` |
| Top's clock-pin slew (own check) | 0.4 ns | 0.300 ns worst, slow | C9 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | 5 of 2,867 segments under double width, at the partition clock pins (open); all on Metal4/Metal5 and at the rule's spacing | C9 `tracker-check-clock` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | C9 |
| Drop estimate at placement (own check) | 1% per rail | partition 4.64 mV, top 2.32 mV of 12 mV | C9 `ir` stage |
| Static IR drop, both levels added (own check) | 2% per rail | 0.156% (VSS), 0.140% (VDD) | C9 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | C9 `own-checks` |
| Die outline | 3:2 | 3,300.00 x 2,199.96 um (1.500) | C9 floorplan |
| Partition size at synthesis (estimate 18,000 cells) | reported | 22,275 logic cells, 2,731 flops | C9 synthesis |
| Top's own size at synthesis (estimate 14,000 cells) | reported | 21,874 logic cells, 3,882 flops | C9 synthesis |
| Placed cells of the partition, final layout | reported | 28,535: 19,537 logic, 2,731 registers, 7 gates, 604 tree, 691 hold, 1,921 repair and port buffers, 3,017 ties, 27 diodes | C9 `make sizes` |
| Placed cells of the top, final layout | reported | 33,816: 17,953 logic, 3,882 registers, 40 gates, 1,101 tree, 1,833 hold, 3,780 repair and port buffers, 4,410 ties, 817 diodes | C9 `make sizes` |
| Placed cells of the block (estimate about 86,000) | reported | 147,956 (four partitions and the top), and 15 SRAMs | C9 |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run C9): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c9_routed.png)

![Routed partition (run C9): the two search tiles on the outer edge, pins at the inner end](doc/images/correlator_c9_routed.png)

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

    make signoff            # every level to GDS, both sign-off runs, own checks, hand-off views
    make correlator         # partition: synthesis to GDS, static drop, views from the routed layout
    make tracker-gds        # top to GDS, on the partition's views
    make tracker-grt        # any level and stage: NAME-synth, -floorplan, -place, -cts, -grt, -drt, -eco, -final, -gds
                        # (the top adds -mend after -eco)
    make correlator-check-clock   # clock-pin slew, insertion, skew and trunk compliance on the final layout
    make scan-flush         # scan shift through every chain of both placed levels
    make own-checks         # flat timing and clock tree, views against flat, summed static drop, placement drop, channels
    make handoff            # GDS, LEF, Liberty, netlists, SPEF, SDC and trunk reports of each level in build/handoff
    make handoff-manifest   # doc/handoff.rst: size and SHA-256 of every hand-off file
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
