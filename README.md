# Speckle tracker

The speckle tracker is the 3D speckle-tracking engine of an ultrasound console's back-end ASIC,
on IHP SG13G2 at long-life grade. It follows up to 512 nodes through matrix-probe volumes by
normalized cross-correlation on beamformed RF, at a 135 MHz core clock (7.407 ns). Four identical
`correlator` partitions (one per beam offset, 8 lanes each) do the multiply-accumulate work. The
`tracker` top holds the tile loader, the reference broadcast, the peak fitter, the drift
integrator and the register ring on its own 25 MHz clock. The design has 15 single-port SRAMs:
two search tiles in each partition, and two kernel buffers, a score memory and four node tables
at the top.

![Routed top, run C27: four partitions around the spine, kernel buffers west, node tables east](doc/images/tracker_c27_routed_small.png)

## Status

The product is the release 1.6 die (`doc/release_notes.rst`, section 12), laid out a second time
with three repairs in the top's RTL and one in the flow. VERSION stays 0x00010002. This layout
replaces the first 1.6 layout (commit 0babb64, run C25).
**Both levels are signed off, and so is the design as a whole, by run C27** (`runs/clean_run.rst`,
section 27): one uninterrupted `make signoff` of commit 4b54a13 in a clean checkout with an
empty `build/`, exit status 0. `SIGNOFF PASS correlator: 29 passed` and `SIGNOFF PASS tracker:
30 passed`, DRC, LVS, antennas and routing clean, and every own check passes (flat timing, the
views against flat timing, the flat clock check with its shares, both clock checks, the scan
flush of every chain of the hand-off netlists, the summed static drop, the channels and the
sizes with the spare reach). The four-state reset check and the node tables' unit test run in
CI, which passed on commit 4b54a13 in 682 s. The figures below come from C27 unless another run is named, and the release commit's
build inputs equal 4b54a13's. Run C26 (section 26) built the same inputs as a trial and gave the
same layouts.

Changed since the first 1.6 layout (`runs/repairs_16.rst`):

* `rf_ready` follows the acceptance. Apart from the 3 cycles after a kernel beat it stays high
  until a beat is accepted, so a source that offers at any phase is served.
* A ring write to a node table is acknowledged at the edge at which the table takes it, so a
  core reset can no longer reply a performed write as dropped.
* A core reset drops only the node tables' enables. Their address, data and mask stay put
  until the next clock edge.
* `make signoff` flushes every scan chain of each level's hand-off netlist, written from the
  final database, instead of the placed one.

The testbench checks the `rf_ready` rule on every offered beat and sweeps a core reset over a
NODE_STATE write, and ten hand-edited RTL copies each fail it (`make bench-faults`). Release
1.4 builds from commit 30af953 (run C21) and release 1.5 from commit 0f0c413 (run C22), each
with `make signoff` in a clean checkout of that commit. Release 1.5's metal-only change keeps
its scripts and patches in `eco/eco1`, which run at 0f0c413 and are outside this commit's build
and CI.

Open, in `signoff/pending`:

* The top's hold slack at fast is +0.0497 ns, under release 1.4's +0.0694 ns, on the drift
  integrator's `running_sum[0]` into the node table `gen_table[2]`'s `A_DIN[0]`, which the new
  placement left above the repair rounds' 0.02 ns margin. Flat hold reads +0.050 ns (release
  1.4: +0.064 ns).

The top's setup slack at slow is +0.2225 ns, above the +0.15 ns aimed at, and the new path from
`rf_valid` into `rf_ready`'s register has +1.704 ns. Flat setup reads +0.131 ns, the
partition's own worst path.

Narrow, though passing: the scan outputs' band at shift typical leaves little to the hold rule
(run V3); row slivers narrower than a register are not bounded by the spare reach; the
testbench judges `rf_ready` only while at most one loaded node has no result.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Node time (sustained, just-in-time source) | 2,304 cycles | 2,304 | bench `workload`, C27 |
| Last correlation product to result | 96 cycles | 71 | bench `workload`, C27 |
| RF source offering at any phase (datasheet, section 3.1) | node loaded in 720 cycles | 720 (721 where the source holds the last beat a cycle) | bench `backpressure`, C27 |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | partition 29, 16; top 27, 16 | signoff `mutants`, C27 |
| Line and branch coverage | 90% | 100%, 100% | signoff `coverage`, C27 |
| Testbench on hand-edited RTL copies | every copy fails | 10 of 10 fail (1 to 11 of 12 runs) | `make bench-faults`, F2 |
| Partition and top sign-off | SIGNOFF PASS | 29 and 30 checks passed | C27 |
| `make signoff` as a whole | exit status 0 | 0 | C27 |
| Setup, slow corner with end-of-life derates | 0 ns | partition +0.131, top +0.2225 (1.4: +0.0585; +0.15 aimed at) | C27 sign-off |
| Hold, every corner and mode | 0 ns | partition +0.059, top +0.0497 (fast; 1.4: +0.0694, open) | C27 sign-off |
| Flat setup, hold over both levels (own check) | 0 ns | +0.131 ns, +0.050 ns | C27 `own-checks` |
| Insertion delay, skew over both levels (own check) | 5.1 ns, 0.7 ns | 3.025 ns, 0.434 ns (core_clk) | C27 `own-checks` |
| Skew shares: partition, among partitions, top outside their span | 0.5, 0.1, 0.0 ns | 0.378, 0.056, 0.000 ns | C27 `own-checks` |
| Clock-pin slew, every corner and mode (own check) | 0.4 ns | 0.275 ns worst, slow | C27 `own-checks` |
| Clock trunks on Metal4/Metal5 at double width and spacing | every segment | all, both levels (top 2,791 segments) | C27 clock checks |
| Partition views against flat timing (own check) | 0.025 ns, none optimistic in hold | worst +0.009 ns; no port optimistic in hold | C27 `own-checks` |
| Static IR drop, both levels added | 2% per rail | 0.152% (VSS) | C27 `own-checks` |
| Partition utilization | 52% | 52.15% | C27 |
| Plain channel between partitions | 40 um | 39.84 um | C27 `own-checks` |
| Die outline | 3:2 | 3,254.88 x 2,169.72 um | C27 |
| Scan flush of the hand-off netlists, every chain | 32 of 32 | 32 of 32 (top core_clk 533 x 7) | C27 |
| Spare cells, share of cell area | about 1%, at most 2% | partition 0.99%, top 1.34% | C27 `make sizes` |
| Register to the farthest cell of its nearest spare cluster | 270 um | partition 230.6 um, top 255.2 um | C27 `make sizes` |
| Hand-off set built twice | equal SHA-256 | 34 files, equal sums | C27 `handoff-repeat` |
| Placed cells of the block (estimate about 86,000) | reported | 134,736 (partition 26,282 x 4, top 29,608), spares apart | C27 `make sizes` |
| Partition and top at synthesis (estimates 18,000 and 14,000 cells) | reported | 22,277 and 21,695 logic cells, 2,731 and 3,883 flops | C27 synthesis |

The derates are recorded beside the timing results in `doc/timing.rst`. TopMetal2 spacing (the
kit's TM2.bR) is judged by sign-off's own DRC deck on the whole GDS.

## Tools

The project needs the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with
pytest, GNU make, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow's platform files
in `$FLOW_HOME/platforms/ihp-sg13g2`, both read in place.

## Test command

    make ci

It runs the model's tests, the four-state reset check and the node tables' unit test under a late core reset, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow through global
placement and chain stitching, `signoff run --early` on both levels, and the floorplan check.
`.ci/run` installs what it needs and calls it.

## Building

    make signoff            # both levels to GDS, both sign-off runs, own checks, hand-off built twice
    make correlator         # partition: synthesis to GDS, static drop, views from the routed layout
    make tracker-gds        # top to GDS, on the partition's views
    make tracker-grt        # any level and stage: NAME-synth, -floorplan, -spares, -place, -cts, -grt, -drt, -eco, -final, -gds (the top adds -mend)
    make scan-flush         # scan shift through every chain of both levels' hand-off netlists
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
| `eco/` | release 1.5's metal-only change, scripts and patches, run at commit 0f0c413 and outside this commit's build and CI |
| `doc/`, `runs/` | specification, interface datasheet, integration notes, review record, release notes, run records |
