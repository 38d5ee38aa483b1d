=====================
Speckle tracker: runs
=====================

1. Run table
============

Each row is one run of the flow that decided something. Setup figures are at the slow corner
(1.08 V, 125 C) with the end-of-life derates and 0.22 ns of setup uncertainty. Placement rows use
ideal clocks and placement parasitics, so hold is not judged there. A dash means that the stage
was not reached.

=====  ==========  ========================  =========  =========  ========  =========  =====  ==============
Run    Level       Stage reached             WNS (ns)   TNS (ns)   Hold      Overflow   DRC    Area
=====  ==========  ========================  =========  =========  ========  =========  =====  ==============
S1     both        synthesis                 --         --         --        --         --     see sizing.rst
P1     correlator  detailed placement        -0.106     -0.252     --        --         --     43% at floorplan
P2     tracker     detailed placement        -0.432     -1.292     --        --         --     --
P3     correlator  detailed placement        +0.001     0.000      --        --         --     48.1%
P4     tracker     detailed placement        +0.182     0.000      --        --         --     78% with macros
R1     correlator  sign-off (OPEN)           -0.229     -2.318     +0.006    0          0      51.5%
T1     tracker     global route (stopped)    +0.001     --         -0.037    4,047      --     --
R2     correlator  final (slack missed)      -0.251     -0.954     +0.005    0          0      52%
R3     correlator  sign-off (FAIL)           +0.066     0.000      +0.007    0          87     51.0%
R4     correlator  sign-off (stopped)        met        0.000      met       0          --     51%
R5     correlator  sign-off (FAIL, stale)    +0.096     0.000      +0.069    0          0      51.3%
R6     correlator  sign-off (PASS)           +0.096     0.000      +0.069    0          0      51.3%
T2-T5  tracker     GDS, sign-off (FAIL)      +0.089     0.000      +0.028    0          0      79% with macros
T6     tracker     sign-off (FAIL)           +0.078     0.000      +0.068    0          0      79% with macros
T7     tracker     sign-off (FAIL, stopped)  +0.047     0.000      +0.061    0          0      79% with macros
T8     tracker     sign-off (FAIL, stopped)  +0.091     0.000      +0.049    0          0      79% with macros
T9     tracker     sign-off (PASS)           +0.048     0.000      +0.061    0          0      79% with macros
C1     both        make signoff (FAIL)       +0.049     0.000      +0.061    0          0      79% with macros
T10    tracker     mend (repair stopped)     -0.227     -1.0       -0.458    0          0      79% with macros
C2     both        both PASS, own FAIL       +0.048     0.000      +0.061    0          0      79% with macros
D1     correlator  placement drop estimate   --         --         --        --         --     4.64 mV of 12
A1     both        hand-off, abstract check  --         --         --        --         --     31 files
R7     correlator  sign-off (PASS)           +0.096     0.000      +0.069    0          0      51.3%
R8     correlator  sign-off (PASS)           +0.096     0.000      +0.069    0          0      51.3%
K1     correlator  detailed route (trials)   +0.081     --         -0.020    0          0      51%
K2     correlator  sign-off (PASS)           +0.081     0.000      +0.068    0          0      51%
T11    tracker     sign-off (FAIL, stopped)  +0.130     0.000      --        0          0      79% with macros
T12    tracker     sign-off (PASS)           +0.089     0.000      +0.068    0          0      79% with macros
K3     correlator  trunk pass (trials)       --         --         --        0          --     51%
C3     both        top sign-off FAIL         +0.149     0.000      +0.024    0          0      79% with macros
K4     tracker     trunk pass (trial)        --         --         --        0          0      79% with macros
C5     both        top sign-off FAIL         +0.148     0.000      +0.077    0          9      79% with macros
K5     tracker     keep-out route (trial)    --         --         --        0          0      79% with macros
C8     both        top sign-off FAIL         +0.169     0.000      +0.060    0          0      79% with macros
C9     both        both PASS, own FAIL       +0.169     0.000      +0.060    0          0      79% with macros
A2     correlator  views, abstract check     --         --         --        --         --     6 views
K6     tracker     trunk pass (trial)        --         --         --        0          0      79% with macros
C10    both        top trunk pass (stopped)  --         --         --        0          --     51.3%
C11    both        both PASS, own FAIL       +0.256     0.000      +0.057    0          0      79% with macros
C12    both        both PASS, own FAIL       +0.260     0.000      +0.057    0          0      79% with macros
C13    both        both PASS, own FAIL       +0.260     0.000      +0.057    0          0      79% with macros
B1     both        top final (1.0 rebuilt)   +0.189     0.000      +0.024    0          --     79% with macros
E1     both        own checks (trial)        +0.263     0.000      +0.004    0          --     79% with macros
E2     correlator  views, abstract check     --         --         --        --         --     6 views
C14    both        both PASS, own FAIL       +0.263     0.000      +0.038    0          0      79% with macros
C15    both        partition place (FAIL)    --         --         --        --         --     --
C16    both        top ECO stage (FAIL)      +0.138     0.000      +0.072    0          0      52.0%
E3     both        own checks (trial)        +0.069     0.000      +0.034    0          --     79% with macros
E4     correlator  views, abstract check     --         --         --        --         --     6 views
C17    both        make signoff PASS         +0.069     0.000      +0.072    0          0      52.0%, 79% top
G1     correlator  views, abstract check     --         --         --        --         --     6 views
G2     both        flat clock shares         --         --         --        --         --     --
P5     correlator  final (trial, spares)     -0.822     -17.515    -0.040    0          0      52%
C18    both        both PASS, own FAIL       +0.065     0.000      +0.055    0          0      52.1%, 79% top
C19    both        both PASS, own FAIL       +0.065     0.000      +0.055    0          0      52.1%, 79% top
B2     tracker     final (trial, balance)    +0.250     0.000      +0.024    0          0      79% with macros
H1     correlator  clock tree (no spares)    +0.155     --         --        --         --     52%
H2     correlator  global route (lattice)    -0.339     --         --        --         --     52%
H3     correlator  final (hold guard)        +0.137     --         +0.023    0          --     52%
V1     both        views, flat check         --         --         --        --         --     6 views
N1     correlator  views (chain order)       --         --         +0.169    --         --     52%
C20    both        part FAIL, top levels     +0.131     0.000      +0.059    0          0      52.2%, 79% top
C21    both        make signoff PASS         +0.131     0.000      +0.059    0          0      52.2%, 79% top
X1     tracker     ECO 1 trial (sign-off)    +0.058     0.000      +0.069    0          0      79% with macros
X2     tracker     ECO 1 trial (stopped)     --         --         --        --         --     79% with macros
X3     tracker     ECO 1 trial (final)       +0.058     0.000      +0.028    0          0      79% with macros
X4     tracker     ECO 1 trial (final)       +0.059     0.000      +0.028    0          0      79% with macros
C22    all three   make signoff PASS         +0.131     0.000      +0.059    0          0      52.2%, 79% top
Y1     tracker     tree stage (trial)        +0.030     0.000      --        --         --     79% with macros
Y2     tracker     tree stage (trial)        +0.030     0.000      --        --         --     79% with macros
Y3     tracker     tree stage (trial)        +0.030     0.000      --        --         --     79% with macros
Y4     tracker     tree stage (trial)        +0.030     0.000      --        --         --     79% with macros
F1     tracker     testbench, RTL copies     --         --         --        --         --     --
P6     both        spare stage (trial)       --         --         --        --         --     1.33% spares
V2     correlator  views, abstract check     --         --         --        --         --     6 views
C23    both        top repair (stopped)      -0.047     --         -0.015    0          --     52.2%, 79% top
C24    both        make signoff PASS         +0.104     0.000      +0.066    0          0      52.2%, 79% top
V3     correlator  views without band        --         --         --        --         --     6 views
C25    both        make signoff PASS         +0.220       0.000      +0.066      0          0      52.2%, 79% top
C26    both        make signoff PASS         +0.222     0.000      +0.050    0          0      52.2%, 79% top
C27    both        make signoff PASS         +0.222     0.000      +0.050    0          0      52.2%, 79% top
F2     tracker     testbench, RTL copies     --         --         --        --         --     --
=====  ==========  ========================  =========  =========  ========  =========  =====  ==============

2. Records
==========

* ``sizing.rst``: cell counts of the first synthesis and the choice of ``LANES`` (S1).
* ``placement.rst``: the first placements of both levels and the fixes that met the
  placement target (P1 to P4).
* ``correlator_route.rst``: the partition through routing, GDS and its whole sign-off runs
  (R1 to R6).
* ``tracker_route.rst``: the top's congestion, clock trunk, routing and first sign-off runs
  (T2 to T5, on the partition's views of R1).
* ``rtl_freeze.rst``: the RTL freeze and the measured outlines.
* ``own_checks.rst``: flat timing, the summed static drop and the channels.
* ``tracker_closure.rst``: the top's RTL match, the mend stage for the last slews and clock pins,
  the clock balancing, the per-clock and flat clock checks, and the skew trims on the routed top
  (T7 to T10).
* ``clean_run.rst``: ``make signoff`` from a clean checkout (C1, C2, C3, C4 to C22).
* ``drop_estimate.rst``: why the drop estimate at placement read twenty times sign-off's drop,
  and its fix (D1).
* ``handoff_views.rst``: the hand-off set and the partition's views against flat timing (A1),
  and the views over a transition grid with the derates, the shift views and the clock pin's
  opening (A2).
* ``clock_balance.rst``: the result port's ready path, the clock balance at the tree stage and the
  late gated branches in the mend stage (T11, T12).
* ``trunk_routing.rst``: the classes and cause of trunk segments off Metal4/Metal5, the
  trunk-only route (K1), the partition kept on the trunk layers through the repair stage
  (K2), the trunk pass in the repair and mend stages (K3), trunk nets without a clock-layer
  guide (K4), the router's narrowed pieces and the trunks' spacing (K5), and the clock pin's
  opening with the trunk guides moved onto the clock layers (K6).
* ``clock_entry.rst``: the partition's clock entry buffer, the top rebalanced to it, the views
  against flat timing and their output pins (E1, E2), and release 1.0 rebuilt for the sink
  arrival table (B1). C14 is in ``clean_run.rst``, section 14.
* ``spare_cells.rst``: the views' hold rule and their guard band on C17's views (G1), the skew
  shares on C17's clock arrivals (G2), the spare clusters at placement and global route (P5)
  and the own checks' bad inputs. C18 and C19 are in ``clean_run.rst``, sections 18 and 19.
* ``area_recovery.rst``: the shared tie cells, the outline that follows them at 52%, the
  partition's output buffers held at their pins, and the views against flat timing after them
  (C15, C16, E3, E4). C15 to C17 are in ``clean_run.rst``, sections 15 to 17.
* ``routed_balance.rst``: the top's clock sinks on the estimate against the routed tree, and
  the balance repeated in the repair rounds of the routed top (B2).
* ``setup_margin.rst``: the partition's setup loss with the spares in, traced to a hold delay
  cell on a carry chain, and the hold repair's setup guard (H1 to H3).
* ``boundary_net.rst``: the boundary nets' capacitance in flat timing and in the views, the
  coupling that flat timing dropped, and the guard band cut to the residue (V1).
* ``scan_order.rst``: scan chains ended at their pins, with distances and timing before and
  after (N1). C20 and C21 are in ``clean_run.rst``, sections 20 and 21.
* ``eco1.rst``: metal-only change 1 on release 1.4's top, its trial on C21's build with the
  change's proofs, wires by layer and own checks, and what failed on the way (X1), and the
  trials on the setup margin that it costs the top (X2 to X4). C22 is in
  ``clean_run.rst``, section 22.
* ``bench_merge.rst``: the testbench with STATUS bit 6 in the sources, its diff against release
  1.5's bench, the same-edge sweep at four ring phases and the hand-edited RTL copies (F1).
* ``shared_branch.rst``: the normalizer's stage gates on one shared clock branch, the tree-stage
  trials on C22's placement (Y1 to Y4), and the top's ten worst paths and the group's pairs in
  C22 and C24.
* ``spare_reach.rst``: the spare reach bounded at every row site and judged at every register,
  to the farthest cell of the cluster (P6).
* ``view_band.rst``: the scan outputs' hold reading traced to its pieces, the bands by mode and
  corner (V2), and the release run's views without a band (V3). C23 to C25 are in
  ``clean_run.rst``, sections 23 to 25.
* ``repairs_16.rst``: the rf_ready lock-out, the late write acknowledge, the node tables'
  selects under a core reset and the scan flush of the hand-off netlists, with the tests
  before and after the mends and the hand-edited copies that keep them (F2). C26 and C27 are
  in ``clean_run.rst``, sections 26 and 27.

R7 and R8 are sign-off runs of R5's partition layout against the limits with the
``die_area_um2`` goals, R7 on the RTL before the result buffer's change and R8 on the RTL after
it, which the top's ``levels`` check asks for. C3's row gives the top's figures from the flow's
final extraction, because its sign-off could not read the netlist. Its partition signed off at
+0.062 ns setup and +0.067 ns hold. The rows C5, C8 and C9 give the top's sign-off figures; C5's
DRC column counts the kit deck's markers (M4.b 3, M5.b 5, M5.e 1), all at trunk spacing places. Their partitions signed off at +0.062 ns
(C5) and +0.055 ns (C8, C9) setup and +0.067 ns hold. C4, C6 and C7 were stopped early and have
no row (``clean_run.rst``, section 9). B1 and E1 give the top's figures from the flow's final report, since
neither top was signed off, and E1's hold column is the flow's own reading at the fast corner.
P5's row gives its second version's global route (setup, TNS and hold at slow), since the
routed stages of that version are C18's. C18's and C19's rows (equal layouts) give the partition's sign-off setup and
hold, the top's being +0.232 ns and +0.064 ns and flat timing's +0.065 ns and +0.064 ns.
X3's and X4's rows give the flow's final report (setup at slow, hold at fast); X4's setup reads
+0.05851 ns at five decimals. X1's row gives the changed top's figures from its sign-off configuration, which failed there
on the bench runs that needed the bench patch, written later, and on the checks that depend on
them. C22's row gives the partition's figures, as C21's does; the changed top signed off at
+0.05848 ns setup and +0.06937 ns hold, the release 1.4 top at +0.05852 and +0.06936 ns.
C16's row gives its partition's sign-off figures, since its top stopped in the ECO stage, and E3's
row the top's figures from the flow's final report. B2's row gives the top's figures from the
flow's final report, H1's and H2's the worst setup at the stage reached, and H3's its routed
figures from the flow. N1's hold column is the partition's worst hold in mode shift after
routing. C20's and C21's rows give the partition's sign-off setup and hold (C20's sign-off
failed on one slew); the tops signed off at +0.063 and +0.038 ns (C20) and +0.059 and +0.069 ns
(C21), and C21's flat timing reads +0.059 and +0.064 ns.
* ``signoff.csv``: the figures that ``signoff run --record`` wrote.
