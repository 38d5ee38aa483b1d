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

The signed-off layouts are the partition of run R5 and the top of run T12. The partition was
signed off again on this RTL and against the specification's present limits, `die_area_um2`
goal included (run R8: `SIGNOFF PASS correlator: 30 passed`). T12 was built by the flow of
commit 5e00d01 on R5's partition views, with the changed result buffer. Its first sign-off run
failed only `levels`, because R7 predated the RTL change, and the run made again on the same
layout after R8 ended `SIGNOFF PASS tracker: 31 passed`. No `make signoff` from a clean
checkout has run since commit 5fc5551 (run C2, `runs/clean_run.rst`, both levels SIGNOFF PASS
with the top of T9).

This commit adds the trunk-only routing of run K2 to the detailed-routing and repair stages of
both levels, and a check for open nets after each repair round and in the final stage. K2
rebuilt the partition with it to a trunk-compliant layout (`SIGNOFF PASS correlator: 29
passed`). The top has not been built with this flow yet, so the next `make signoff` from a
clean checkout is the run that joins K2's partition and the top.

Closed since C2:

* `core_clk` skew over both levels' registers and SRAM clocks: 0.569 ns flat against 0.7 ns (T9
  1.369 ns). The tree stage now balances the top's sinks into the window of the partitions'
  registers, SRAM clocks included, and the mend stage hangs late gated branches higher up the
  tree at sign-off parasitics (`runs/clock_balance.rst`).
* The drop estimate at placement: 4.64 mV on the partition's VSS (was 25.2 mV), within a factor
  of 4 of sign-off, after the estimate took the kit's grid resistances (`runs/drop_estimate.rst`).
* The result port's ready path no longer fans out to the 64 data selects: sign-off setup
  +0.089 ns on T12 (T9 +0.048 ns), with the change proved against the frozen RTL.
* Trunk compliance of the partition: 0 of 1,354 segments off Metal4/Metal5 in K2
  (`runs/trunk_routing.rst`).

Still open, each with its figure and cause in `signoff/pending`, so `make signoff` would end with
a failure:

* Trunk compliance of the top: 1,216 of 3,680 segments off Metal4/Metal5 in T12, legs from the
  tree cells' Metal1 pins and the feeds to the partitions' Metal2 clock pins. The mend stage
  still routes moved trunk nets like any net, and the partition's clock pin has to move to
  Metal4.
* Flat timing over both levels: -0.012 ns on `res_ready` to the head result entry's clock gate,
  whose port budget is taken from a later reference register in the flat design.
* The partition's timing views read up to 0.43 ns more setup slack at the partition inputs than
  flat timing (own check `abstract`, `runs/handoff_views.rst`). Flat timing stands as the
  boundary's timing.

The RTL was frozen (`runs/rtl_freeze.rst`), with the measured outlines: the partition at
1,609.92 x 714.42 um and the die at 3,300.00 x 2,199.96 um (3:2). After the freeze the top's
synthesis keeps 21 registers apart that it had merged, and the result buffer's head entry
selects by the next entry's valid flag (`runs/clock_balance.rst`), each for a report's reason.
Line and branch coverage run in CI.

The figures below come from the runs named beside them (`runs/index.rst`). R5 ran commit
29f9751, and R8 signed its layout off at commit 5e00d01. T12 ran the flow of commit 5e00d01 and
K2 that of this commit. D1, A1 and K1 ran beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, T12 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, T12 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, R8, T12 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (R5 layout); 29 checks (K2 layout) | R8, K2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | T12 |
| Partition die area (goal) | 1,150,200 um2 | 1,150,159 um2 | R8 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,259,868 um2 | T12 floorplan |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.096 ns (K2 +0.081 ns) | R8, K2 |
| Hold, every corner, partition | 0 ns | +0.069 ns (K2 +0.068 ns) | R8, K2 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.80 ns, 0.38 ns | R5 `correlator-check-clock` |
| Clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.169 ns worst, slow | R5 `correlator-check-clock` |
| Clock trunks on Metal4/Metal5 at double width (own check) | every segment | partition: 0 of 1,354 segments off (R5: 218 of 1,471) | K2 `correlator-check-clock` |
| Partition utilization | 52% | 51.3% | R8 |
| Partition DRC, LVS | clean | 0, pass | R8, K2 |
| Partition static drop | 1% | 0.10% | R8 |
| Partition power (workload) | reported | 39.9 mW | R8, K2 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.089 ns (slow), +0.068 ns (fast) | T12 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | -0.012 ns (slow, open), +0.064 ns (fast) | T12 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.232 ns (core_clk), 0.707 ns (ring_clk) | T12 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.569 ns (ring_clk 0.045 ns) | T12 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.393 ns worst, slow | T12 `own-checks` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 3.133 ns, 0.470 ns | T12 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | 1,216 of 3,680 segments off (3,727 um of 66,925) | T12 `tracker-check-clock` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | T12 |
| Drop estimate at placement (own check) | 1% per rail | partition 4.64 mV, top 2.66 mV of 12 mV | D1, T12 `ir` stage |
| Static IR drop, both levels added (own check) | 2% per rail | 0.156% (VSS), 0.140% (VDD) | T12 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | T12 `own-checks` |
| Die outline | 3:2 | 3,300.00 x 2,199.96 um (1.500) | T12 floorplan |
| Partition size at synthesis (estimate 18,000 cells) | reported | 22,277 logic cells, 2,731 flops | R5 synthesis |
| Top's own size at synthesis (estimate 14,000 cells) | reported | 21,876 logic cells, 3,882 flops | T12 synthesis |
| Placed cells of the partition, final layout | reported | 28,544: 19,537 logic, 2,731 registers, 604 tree, 691 hold, 1,923 repair and port buffers, 3,017 ties, 34 diodes | R5 `make sizes` |
| Placed cells of the top, final layout | reported | 33,717: 17,954 logic, 3,882 registers, 40 gates, 1,142 tree, 1,592 hold, 3,823 repair and port buffers, 4,410 ties, 874 diodes | T12 `make sizes` |
| Placed cells of the block (estimate about 86,000) | reported | 147,893 (four partitions and the top), and 15 SRAMs | R5, T12 |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run T12): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_routed.png)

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
