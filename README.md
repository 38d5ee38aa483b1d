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
datasheet (`doc/interface.rst`), the design review record (`doc/design_review.rst`) and the run
records (`runs/`).

## Status

The design is **not signed off** as a whole. The partition `correlator` is: its whole sign-off
run on the layout of run R5 ended `SIGNOFF PASS correlator: 29 passed` (run R6), with timing at
every corner and mode, electrical limits, DRC, LVS, antennas, static drop, equivalence, gate
simulation, crossings, coverage and mutants. The first run on that layout failed only on a stale
row of `signoff/pending` (the utilization goal, met at 51.3%). The top `tracker` is routed to
GDS on the partition's final views (run T6), with no global-route overflow and no router DRC
marker. Its whole sign-off run (T6) ended `SIGNOFF FAIL tracker: 28 passed; failed: electrical; open: rtl`, with DRC, LVS, routing, static drop (power 175.5 mW), mutants and the levels check (on the partition's passing run) passed; electrical failed because its row was added to `signoff/pending` after the run had read the list. Setup and hold pass at every corner and mode
at the top (sign-off, on the partition's timing views) and flat over both levels (own check). Still
open at the top: 14 pins over the slew limit and one SRAM output over its load limit after the
last repair round, the RTL comparison of the top's netlist, the own trunk-compliance report and
the skew over both levels' registers. Every open item stands in `signoff/pending` with its figure
and cause.

`make signoff` builds every level, runs both sign-off runs, the clock checks, the scan flush, the
own checks and the hand-off views, and fails at the end if any step failed. It has not yet been
run as one command from a clean checkout: the figures here come from the same stages, run one
level at a time in this build folder.

The RTL is frozen (`runs/rtl_freeze.rst`), with the measured outlines: the partition at
1,609.92 x 714.42 um and the die at 3,300.00 x 2,199.96 um (3:2). Line and branch coverage run in
CI from the freeze on.

The figures below come from the runs named beside them (`runs/index.rst`). R5, R6 and T6 are runs of
commit 29f9751.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload` |
| Last correlation product to result | 96 cycles | 71 | bench `workload` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants` |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R6 |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.096 ns | R5 sign-off |
| Hold, every corner, partition | 0 ns | +0.069 ns | R5 sign-off |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.80 ns, 0.38 ns | R5 `correlator-check-clock` |
| Clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.169 ns worst, slow | R5 `correlator-check-clock` |
| Clock trunks on Metal4/Metal5 at double width (own check) | every segment | partition: 218 of 1,471 segments off (551 um of 36,113) | R5 `correlator-check-clock` |
| Partition utilization | 52% | 51.3% | R5 sign-off |
| Partition DRC, LVS | clean | 0, pass | R5 sign-off |
| Partition static drop | 1% | 0.10% | R5 sign-off |
| Partition power (workload) | reported | 39.9 mW | R5 sign-off |
| Setup, hold at the top, every corner and mode | 0 ns | +0.078 ns (slow), +0.068 ns (fast) | T6 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.094 ns (slow), +0.064 ns (fast) | T6 `own-checks` |
| Top insertion delay over both levels (own check) | 5.1 ns | 3.09 ns | T6 `tracker-check-clock` |
| Skew over both levels' registers (own check) | 0.7 ns | 2.43 ns | T6 `tracker-check-clock` |
| Clock-pin slew at the top (own check) | 0.4 ns | 0.232 ns worst, slow | T6 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | 1,106 of 3,561 segments off (3,201 um of 68,303) | T6 `tracker-check-clock` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC and LVS pass | T6 |
| Static IR drop, both levels added (own check) | 2% per rail | 0.156% (VSS), 0.140% (VDD) | T6 `tests/ir_sum.py` |
| Plain channel between partitions | 40 um | 39.84 um | T6 floorplan |
| Die outline | 3:2 | 3,300.00 x 2,199.96 um (1.500) | T6 floorplan |
| Partition size (estimate 18,000 cells) | reported | 22,277 logic cells, 2,731 flops | R5 synthesis |
| Top's own size (estimate 14,000 cells) | reported | 22,084 logic cells, 3,861 flops | T6 synthesis |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run T6): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_routed.png)

![Routed partition (run R5): the two search tiles on the outer edge, pins at the inner end](doc/images/correlator_routed.png)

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
    make correlator-check-clock   # clock-pin slew, insertion, skew and trunk compliance on the final layout
    make scan-flush         # scan shift through every chain of both placed levels
    make own-checks         # flat timing, summed static drop and channels on the final layouts
    make handoff            # GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff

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
