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

Both levels are signed off, and one `make signoff` from a clean checkout of commit 5fc5551 (run
C2, `runs/clean_run.rst`) rebuilt them from the RTL to GDS and ended with `SIGNOFF PASS
correlator: 29 passed` and `SIGNOFF PASS tracker: 30 passed`, the `lock` check included. The
partition's final database came out byte for byte that of run R5, and the top's layout and
extraction equal those of run T9. The top passes timing at every corner and mode (setup +0.048 ns,
hold +0.061 ns), electrical limits, register clock-pin slew, DRC, LVS, routing, antennas, static
drop, power (175.5 mW), RTL comparison, equivalence, gate simulation, crossings, coverage, mutants
and the levels check. T9 is T7's repaired layout finished by the `mend` stage, which buffers the
last slew and load misses and gives two registers left on a branch clock net a leaf buffer each
(`runs/tracker_closure.rst`). In C2 the scan flush (32 of 32 chains), flat timing, the summed
static drop, the channel check and the hand-off views passed as well.

Still open, each with its figure and cause in `signoff/pending`, are three own checks, which make
`make signoff` end with a failure: the skew of `core_clk` over both levels' registers and SRAM
clocks (1.369 ns against 0.7 ns), the trunk-compliance report of both levels (the router reaches
the tree buffers' Metal1 pins on Metal2 and Metal3), and the drop estimate at placement (25.2 mV on
the partition's VSS, where sign-off reads 1.2 mV at worst on the routed partition). Three attempts
at the skew missed it: the tree builder alone (T9), a balancing after the tree on placement
estimates (T8, 0.792 ns, taken out), and trims on the routed top (T10), whose later SRAM clocks
left 176 SRAM input pins short of hold and broke the `res_ready` port budget, so it was not kept
(`runs/tracker_closure.rst`, branch `skew-trims`). The early SRAM clocks carry the SRAMs' input
hold, so a next attempt has to balance at the tree stage, with hold buffers still cheap.

The RTL is frozen (`runs/rtl_freeze.rst`), with the measured outlines: the partition at
1,609.92 x 714.42 um and the die at 3,300.00 x 2,199.96 um (3:2). After the freeze the top's
synthesis keeps 21 registers apart that it had merged, because the rtl check failed on them (a
report's reason, `runs/tracker_closure.rst`). Line and branch coverage run in CI.

The figures below come from the runs named beside them (`runs/index.rst`). R5 and R6 are runs of
commit 29f9751, T9 ran the flow of commit 877495d, and C2 rebuilt both levels at commit 5fc5551
with the same figures. Later commits change records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload` |
| Last correlation product to result | 96 cycles | 71 | bench `workload` |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants` |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | R6, C2 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks (30 with `lock` in C2) | T9, C2 |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.096 ns | R5 sign-off |
| Hold, every corner, partition | 0 ns | +0.069 ns | R5 sign-off |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.80 ns, 0.38 ns | R5 `correlator-check-clock` |
| Clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.169 ns worst, slow | R5 `correlator-check-clock` |
| Clock trunks on Metal4/Metal5 at double width (own check) | every segment | partition: 218 of 1,471 segments off (551 um of 36,113) | R5 `correlator-check-clock` |
| Partition utilization | 52% | 51.3% | R5 sign-off |
| Partition DRC, LVS | clean | 0, pass | R5 sign-off |
| Partition static drop | 1% | 0.10% | R5 sign-off |
| Partition power (workload) | reported | 39.9 mW | R5 sign-off |
| Setup, hold at the top, every corner and mode | 0 ns | +0.048 ns (slow), +0.061 ns | T9 sign-off |
| Register clock-pin slew at the typical corner (sign-off) | 150 ps | passed, 16 of 16 items | T9 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.015 ns (slow), +0.061 ns (fast) | T9 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.156 ns (core_clk), 0.691 ns (ring_clk) | T9 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 1.369 ns (ring_clk 0.042 ns) | T9 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.397 ns worst, slow | T9 `own-checks` |
| Clock trunks at the top (own check) | every segment | 1,083 of 3,354 segments off (3,556 um of 69,608) | T9 `tracker-check-clock` |
| Top routing | no overflow, no DRC | 0 overflow, 0 router markers, DRC, LVS and routing pass | T9 |
| Static IR drop, both levels added (own check) | 2% per rail | 0.156% (VSS), 0.140% (VDD) | T9 `own-checks` |
| Plain channel between partitions | 40 um | 39.84 um | T9 `own-checks` |
| Die outline | 3:2 | 3,300.00 x 2,199.96 um (1.500) | T9 floorplan |
| Partition size (estimate 18,000 cells) | reported | 22,277 logic cells, 2,731 flops | R5 synthesis |
| Top's own size (estimate 14,000 cells) | reported | 21,844 logic cells, 3,882 flops | T7 synthesis |

TopMetal2 spacing (the kit's TM2.bR, straps and rings included) is judged by sign-off's own DRC
deck, which runs the rule on the whole GDS, so no script of the project repeats it.

![Routed top (run T9): four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_routed.png)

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
    make own-checks         # flat timing and clock tree, summed static drop, placement drop, channels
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
