# Speckle tracker

The speckle tracker is the 3D speckle-tracking engine of an ultrasound console's back-end ASIC,
on IHP SG13G2 at long-life grade. It follows up to 512 nodes through matrix-probe volumes by
normalized cross-correlation on beamformed RF, at a 135 MHz core clock (7.407 ns). Four identical
`correlator` partitions (one per beam offset, 8 lanes each) do the multiply-accumulate work. The
`tracker` top holds the tile loader, the reference broadcast, the peak fitter, the drift
integrator and the register ring on its own 25 MHz clock. The design has 15 single-port SRAMs:
two search tiles in each partition, and two kernel buffers, a score memory and four node tables
at the top.

![Routed top, run C25: four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c25_routed_small.png)

## Status

The product is the release 1.6 die (`doc/release_notes.rst`, section 11), laid out again from
the sources with release 1.5's STATUS bit 6 in the RTL and VERSION 0x00010002.
**Both levels are signed off, and so is the design as a whole, by run C25** (`runs/clean_run.rst`,
section 25): one uninterrupted `make signoff` of commit 5c3437c in a clean checkout with an
empty `build/`, 2 h 26 min, exit status 0. `SIGNOFF PASS correlator: 29 passed` and `SIGNOFF
PASS tracker: 30 passed`, DRC, LVS, antennas and routing clean, and every own check passes
(flat timing, the views against flat timing, the flat clock check with its shares, both clock
checks, the scan flush of every chain, the summed static drop, the channels and the sizes with
the spare reach). The four-state reset check runs in CI, which passed on commit 272ca73 (706 s), whose build inputs are 5c3437c's.
The figures below come from C25 unless another run is named, and the release commit's build
inputs equal 5c3437c's. Run C24 (section 24) is the same flow with the top's repair rounds at
0.05 ns.

Changed since release 1.5:

* STATUS bit 6 ("low confidence seen") is a synthesized register of the register block, with
  the testbench, model and cases under their own names; the metal-only change's patches and
  configuration are gone from the build. Eight hand-edited RTL copies each fail the testbench
  (`make bench-faults`).
* The score normalizer's eleven stage gates hang from one shared clock buffer, so that the
  top's worst path no longer carries derate on two separate halves of the tree
  (`runs/shared_branch.rst`).
* The spare reach is bounded at every row site and judged at every register, to the farthest
  cell of its nearest cluster, after placement and on the final layout (`runs/spare_reach.rst`).
* The views' hold guard band is set per mode and corner where a residue was read, and the
  views' own check references an output's budget on the path's own side (`runs/view_band.rst`).
* The top's repair rounds after routing aim at 0.20 ns of setup slack, since repair stops at
  its margin (`runs/clean_run.rst`, sections 24 and 25).

Release 1.4 builds from commit 30af953 (run C21) and release 1.5 from commit 0f0c413 (run
C22), each with `make signoff` in a clean checkout of that commit.

Open, in `signoff/pending`:

* The top's hold slack at fast is +0.0659 ns, under release 1.4's +0.0694 ns, on the drift integrator's `running_sum[37]` into the node table `gen_table[1]`'s `A_DIN[15]`,
  which the new placement left above the repair rounds' 0.02 ns margin. Flat hold reads
  +0.064 ns (release 1.4: +0.064 ns).

Closed in this release: the top's setup slack at slow is +0.2200 ns, above the +0.15 ns aimed
at (release 1.4: +0.0585 ns), and flat setup reads +0.131 ns, the partition's own worst path.

Narrow, though passing: the scan outputs' band at shift typical is 1.25 times its residue and
leaves 0.0003 ns to the hold rule on C24's top (run V3); the paths into the normalizer's first stage lost
0.046 ns of hold at fast; row slivers narrower than a register are not bounded by the spare
reach.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C25 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C25 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, C25 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C25 |
| Testbench on hand-edited RTL copies | every copy fails | 8 of 8 fail (1 to 11 of 12 runs) | `make bench-faults`, F1 |
| Partition and top sign-off | SIGNOFF PASS | 29 and 30 checks passed | C25 |
| `make signoff` as a whole | exit status 0 | 0 | C25 |
| Setup, slow corner with end-of-life derates | 0 ns | partition +0.131, top +0.2200 (1.4: +0.0585; +0.15 aimed at) | C25 sign-off |
| Hold, every corner and mode | 0 ns | partition +0.059, top +0.0659 (fast; 1.4: +0.0694, open) | C25 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.131 ns, +0.064 ns | C25 `own-checks` |
| Insertion delay, skew over both levels (own check) | 5.1 ns, 0.7 ns | 3.120 ns, 0.414 ns (core_clk) | C25 `own-checks` |
| Skew shares: partition, among partitions, top outside their span | 0.5, 0.1, 0.0 ns | 0.378, 0.036, 0.000 ns | C25 `own-checks` |
| Clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.300 ns worst, slow | C25 `own-checks` |
| Clock trunks on Metal4/Metal5 at double width and spacing | every segment | all, both levels (top 3,159 segments) | C25 clock checks |
| Partition views against flat timing (own check) | 0.025 ns, none optimistic in hold | worst +0.010 ns; no port optimistic in hold | C25 `own-checks` |
| Static IR drop, both levels added | 2% per rail | 0.152% (VSS) | C25 `own-checks` |
| Partition utilization | 52% | 52.15% | C25 |
| Plain channel between partitions | 40 um | 39.84 um | C25 `own-checks` |
| Die outline | 3:2 | 3,254.88 x 2,169.72 um | C25 |
| Scan flush, every chain | 32 of 32 | 32 of 32 (top core_clk 533 x 7) | C25 |
| Spare cells, share of cell area | about 1%, at most 2% | partition 0.99%, top 1.32% | C25 `make sizes` |
| Register to the farthest cell of its nearest spare cluster | 270 um | partition 230.6 um, top 251.3 um | C25 `make sizes` |
| Hand-off set built twice | equal SHA-256 | 34 files, equal sums | C25 `handoff-repeat` |
| Placed cells of the block (estimate about 86,000) | reported | 135,098 (partition 26,282 x 4, top 29,970), spares apart | C25 `make sizes` |
| Partition and top at synthesis (estimates 18,000 and 14,000 cells) | reported | 22,277 and 21,746 logic cells, 2,731 and 3,883 flops | C25 synthesis |

The derates are recorded beside the timing results in `doc/timing.rst`. TopMetal2 spacing (the
kit's TM2.bR) is judged by sign-off's own DRC deck on the whole GDS.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files
in `$FLOW_HOME/platforms/ihp-sg13g2`, both read in place.

## Test command

    make ci

It runs the model's tests and the four-state reset check, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow through global
placement and chain stitching, `signoff run --early` on both levels, and the floorplan check.
`.ci/run` installs what it needs and calls it.

## Building

    make signoff            # both levels to GDS, both sign-off runs, own checks, hand-off built twice
    make correlator         # partition: synthesis to GDS, static drop, views from the routed layout
    make tracker-gds        # top to GDS, on the partition's views
    make tracker-grt        # any level and stage: NAME-synth, -floorplan, -spares, -place, -cts, -grt, -drt, -eco, -final, -gds (the top adds -mend)
    make scan-flush         # scan shift through every chain of both placed levels
    make own-checks         # flat timing and clock tree, views against flat, summed static drop, placement drop, channels
    make sizes              # placed cells of each final layout by kind, spares apart, spare reach judged
    make bench-faults       # the testbench on hand-edited RTL copies, each of which must fail it
    make tracker-clock-paths    # the top's ten worst setup paths with their shared clock and derate share
    make tracker-group-paths    # the normalizer's stage pairs and edges, setup and hold
    make handoff            # GDS, LEF, Liberty, netlists, SPEF, SDC and trunk reports in build/handoff
    make handoff-repeat     # the hand-off set built again, sums compared
    make doc-timing RUN=NAME  # doc/timing.rst from the sign-off runs and the flat check

`build/` holds every output. It is never committed, and a stage reruns when the content of its
inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `tracker_pkg.sv` holds `LANES` and the sizes |
| `tb/`, `tests/` | self-checking testbench, model tests, generated cases, hand-edited RTL copies, four-state check, scan flush, flat checks |
| `model/` | bit-exact reference model and the case generator |
| `constraints/` | SDC by level and mode, the grade change, clock-tree rules |
| `flow/` | synthesis, floorplan, scan, power grid, spares, placement, clock tree, routing, repair and reports |
| `signoff/` | sign-off configurations, the specification's locked limits, open items |
| `designs/` | design file of the partition |
| `doc/`, `runs/` | specification, interface datasheet, integration notes, review record, release notes, run records |
