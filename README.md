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

The signed-off pair is the partition of run R5 (signed off again as R8) and the top of run T12,
which was built on R5's views. The partition of run C3, with its clock pin on Metal4, is signed
off too, but no top built on it is. The design is not signed off as a whole: no `make signoff`
has yet ended with exit status 0.

C3 (`runs/clean_run.rst`) is the last `make signoff` from a clean checkout, at commit 4423791. It
built the partition with its clock pin on Metal4 and its trunks routed alone on Metal4/Metal5,
and signed it off (`SIGNOFF PASS correlator: 29 passed`, setup +0.062 ns, hold +0.067 ns). It
then built the top with the trunk pass in every routing stage. The flow's routers left no
marker at the top, and 29 of 3,015 trunk segments were off the trunk layers or under double
width (T12: 1,216 of 3,680). The top's sign-off run failed. Its netlist held a buffer and a net
of one name, which the netlist reader refused, and 23 nets went unannotated. Commit 7734006 gives those nets a prefix of their own,
and no run has been made with it. T12 (`SIGNOFF PASS tracker: 31 passed`, built by the flow of
commit 5e00d01 on R5's partition views) therefore stays the signed-off top.

Closed:

* `core_clk` skew over both levels' registers and SRAM clocks: 0.569 ns flat on T12 (0.524 ns on
  C3) against 0.7 ns. The tree stage balances the top's sinks into the window of the partitions'
  registers, SRAM clocks included (`runs/clock_balance.rst`).
* The drop estimate at placement: 4.64 mV on the partition's VSS, within a factor of 4 of
  sign-off (`runs/drop_estimate.rst`).
* Trunk compliance of the partition: 0 of 1,354 segments off Metal4/Metal5 in K2 and C3
  (`runs/trunk_routing.rst`).

Still open, each with its figure and cause in `signoff/pending`:

* Trunk compliance of the top: 29 segments in C3, on seven nets from a clock gate to its first
  buffer inside one routing cell, which the trunk pass skipped for want of a Metal4 guide, and on
  two partition feeds at the partitions' minimum-width clock pins. The pass now guides those
  nets on Metal4, which left only the four feed pieces on C3's global route (trial K4).
* Clock-pin slew of the top in C3: 0.423 ns at one leaf buffer input (limit 0.4 ns), behind a
  tree net of 1.4 mm. T12 reads 0.393 ns.
* Flat timing over both levels: T12 misses by 0.012 ns on `res_ready` to the head result entry's
  clock gate. The top's repair now works to a 0.12 ns tighter input budget, but C3's flat result
  rests on partial parasitics and does not count.
* The partition's timing views read up to 0.43 ns more setup slack at the partition inputs than
  flat timing (own check `abstract`, `runs/handoff_views.rst`). Flat timing stands as the
  boundary's timing.
* The top's sign-off on a layout built with commit 7734006 or later. C3's top sign-off also
  failed `routing` on 13 spacing markers between clock wiring and other nets, at seven places,
  which the flow's routers had not reported (`runs/clean_run.rst`).

The RTL was frozen (`runs/rtl_freeze.rst`), with the measured outlines: the partition at
1,609.92 x 714.42 um and the die at 3,300.00 x 2,199.96 um (3:2). After the freeze the top's
synthesis keeps 21 registers apart that it had merged, and the result buffer's head entry
selects by the next entry's valid flag (`runs/clock_balance.rst`), each for a report's reason.
Line and branch coverage run in CI.

The figures below come from the runs named beside them (`runs/index.rst`). R5 ran commit
29f9751, and R8 signed its layout off at commit 5e00d01. T12 ran the flow of commit 5e00d01. C3
ran commit 40a625f for the partition and 4423791 for the top, which differ from this commit in
the top's balance-net names, the trunk pass's guides for gate-to-buffer nets (trial K4), the flat
check's annotation test and the documents. D1, A1 and K1 to K4 ran beside them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, T12 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, T12 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, R8, T12 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (R5 layout); 29 checks (K2 and C3 layouts) | R8, K2, C3 |
| Top sign-off | SIGNOFF PASS | SIGNOFF PASS, 31 checks | T12 |
| Partition die area (goal) | 1,150,200 um2 | 1,150,159 um2 | R8 `goals` |
| Top die area (goal) | 7,260,000 um2 | 7,259,868 um2 | T12 floorplan |
| Setup, slow corner with end-of-life derates, partition | 0 ns | +0.096 ns (K2 +0.081 ns, C3 +0.062 ns) | R8, K2, C3 |
| Hold, every corner, partition | 0 ns | +0.069 ns (K2 +0.068 ns, C3 +0.067 ns) | R8, K2, C3 |
| Partition insertion delay, skew (own check) | 5.1 ns, 0.7 ns | 1.80 ns, 0.38 ns | R5 `correlator-check-clock` |
| Clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.169 ns worst, slow | R5 `correlator-check-clock` |
| Clock trunks on Metal4/Metal5 at double width (own check) | every segment | partition: 0 of 1,354 segments off (R5: 218 of 1,471) | K2, C3 `correlator-check-clock` |
| Partition utilization | 52% | 51.3% | R8 |
| Partition DRC, LVS | clean | 0, pass | R8, K2 |
| Partition static drop | 1% | 0.10% | R8 |
| Partition power (workload) | reported | 39.9 mW | R8, K2 |
| Setup, hold at the top, every corner and mode | 0 ns | +0.089 ns (slow), +0.068 ns (fast) | T12 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | -0.012 ns (slow, open), +0.064 ns (fast) | T12 `own-checks` |
| Insertion delay over both levels (own check) | 5.1 ns | 3.232 ns (core_clk), 0.707 ns (ring_clk) | T12 `own-checks` |
| Skew over both levels' registers, core_clk (own check) | 0.7 ns | 0.569 ns (ring_clk 0.045 ns); C3 0.524 ns | T12, C3 `own-checks` |
| Clock-pin slew over both levels (own check) | 0.4 ns | 0.393 ns worst, slow (C3: 0.423 ns, open) | T12, C3 `own-checks` |
| Top's own insertion delay and skew (own check) | 5.1 ns, 0.7 ns | 3.133 ns, 0.470 ns | T12 `tracker-check-clock` |
| Clock trunks at the top (own check) | every segment | 29 of 3,015 segments off or narrow (39 um of 68,404); T12: 1,216 of 3,680 | C3, T12 `tracker-check-clock` |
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
