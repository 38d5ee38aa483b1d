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

Release 1.0. Run C13 (`runs/clean_run.rst`) is a `make signoff` from a clean checkout of commit
e32285d, whose flow is this commit's. Both levels of C13 are signed off: `SIGNOFF PASS
correlator: 29 passed` and `SIGNOFF PASS tracker: 30 passed`. The design is not signed off as a
whole, because `make signoff` still ends with a non-zero status on one own check, the partition
views against flat timing. Run C12, the same commit in a copy of the folder of the clean run C11,
gave the same layouts and figures.

Closed:

* Clock trunks of both levels: every segment on Metal4/Metal5 at double width and the trunk
  rule's spacing, 1,342 segments in the partition and 3,052 at the top (C13; C9 had 5
  narrow pieces at the partition clock pins). The partition's abstract now leaves the rule's
  spacing open beside its clock pin, so that the top's feeds enter it at full width
  (`runs/trunk_routing.rst`, K6).
* `core_clk` skew over both levels' registers and SRAM clocks: 0.581 ns flat on C13 against
  0.7 ns. C11 read 0.711 ns, because two port registers of the unload collector sat on branch
  nets of their tree, one level early. The mend stage now gives every register on a branch net a
  leaf buffer of its own.
* Clock-pin slew at every tree pin: 0.327 ns worst in C13, flat too.
* Flat timing over both levels: setup +0.051 ns, hold +0.057 ns in C13.
* The drop estimate at placement: 4.64 mV on the partition's VSS, within a factor of 4 of
  sign-off (`runs/drop_estimate.rst`).
* The partition's timing views now hold the grade change's derates in their checks and are
  tables over the transitions at its pins, with a shift view at each corner. Every partition
  input agrees with flat timing within 0.025 ns in both modes at both corners (C9's views: up to
  0.399 ns optimistic in func and 1.657 ns on the shift reset), and both fast sessions pass
  (`runs/handoff_views.rst`, A2).

Still open, with its figure and cause in `signoff/pending`:

* The partition's views read the partition outputs 0.065 ns pessimistic in setup and
  0.052 ns optimistic in hold at the slow corner (own check `abstract`, tolerance 0.025 ns).
  The views' clock pin carries the partition's clock input net as one lumped 0.149 pF, so the
  top's last feed buffer reads more delay than flat timing does, and every clock-to-output arc
  starts about 0.06 ns later. Flat timing stands as the boundary's timing.

The RTL was frozen (`runs/rtl_freeze.rst`), with the measured outlines: the partition at
1,609.92 x 714.42 um and the die at 3,300.00 x 2,199.96 um (3:2). After the freeze the top's
synthesis keeps 21 registers apart that it had merged, and the result buffer's head entry
selects by the next entry's valid flag (`runs/clock_balance.rst`), each for a report's reason.
Line and branch coverage run in CI.

The figures below come from run C13 unless another run is named (`runs/index.rst`). C13 ran
commit e32285d, which differs from this commit in the documents and in the timing tables'
generator only. The layout pictures are C12's, whose layouts equal C13's. The release notes are
in `doc/release_notes.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C13 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C13 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, C13 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C13 |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | C13 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks | C13 |
| Partition die area (goal) | 1,150,200 um2 | 1,150,159 um2 | C13 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,259,868 um2 | C13 `goals` |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.051 ns | C13 |
| Hold, every corner, partition | 0 ns | +0.067 ns (fast) | C13 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.797 ns, 0.381 ns | C13 `correlator-check-clock` |
| Partition clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.162 ns worst, slow | C13 `correlator-check-clock` |
| Partition clock trunks on Metal4/Metal5 at double width and spacing (own check) | every segment | all 1,342 segments | C13 `correlator-check-clock` |
| Partition utilization | 52% | 51.3% | C13 |
| Partition DRC, LVS | clean | 0, pass | C13 |
| Partition static drop | 1% | 0.10% | C13 |
| Partition power (workload) | reported | 39.91 mW | C13 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.260 ns (slow), +0.057 ns (fast) | C13 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.051 ns (slow), +0.057 ns (fast) | C13 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.342 ns (core_clk), 0.830 ns (ring_clk) | C13 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.581 ns (ring_clk 0.058 ns); C11: 0.711 ns | C13 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.327 ns worst, slow | C13 `own-checks` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 3.342 ns, 0.581 ns | C13 `tracker-check-clock` |
| Top's clock-pin slew (own check) | 0.4 ns | 0.327 ns worst, slow | C13 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | all 3,052 segments on Metal4/Metal5 at double width and the rule's spacing (C9: 5 narrow) | C13 `tracker-check-clock` |
| Partition views against flat timing (own check) | 0.025 ns | inputs within 0.025 ns; outputs 0.065 ns setup, 0.052 ns hold at slow (open) | C13 `own-checks` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | C13 |
| Drop estimate at placement (own check) | 1% per rail | partition 4.64 mV, top 2.32 mV of 12 mV | C13 `ir` stage |
| Static IR drop, both levels added (own check) | 2% per rail | 0.156% (VSS), 0.140% (VDD) | C13 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | C13 `own-checks` |
| Die outline | 3:2 | 3,300.00 x 2,199.96 um (1.500) | C13 floorplan |
| Partition size at synthesis (estimate 18,000 cells) | reported | 22,275 logic cells, 2,731 flops | C13 synthesis |
| Top's own size at synthesis (estimate 14,000 cells) | reported | 21,874 logic cells, 3,882 flops | C13 synthesis |
| Placed cells of the partition, final layout | reported | 28,535: 19,537 logic, 2,731 registers, 7 gates, 604 tree, 691 hold, 1,921 repair and port buffers, 3,017 ties, 27 diodes | C13 `make sizes` |
| Placed cells of the top, final layout | reported | 33,998: 17,953 logic, 3,882 registers, 40 gates, 1,133 tree, 1,942 hold, 3,829 repair and port buffers, 4,410 ties, 809 diodes | C13 `make sizes` |
| Placed cells of the block (estimate about 86,000) | reported | 148,138 (four partitions and the top), and 15 SRAMs | C13 |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run C12): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c12_routed.png)

![Routed partition (run C12): the two search tiles on the outer edge, pins at the inner end](doc/images/correlator_c12_routed.png)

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
