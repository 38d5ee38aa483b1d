======================================
Run record: metal-only change 1 (X1)
======================================

1. Trial on release 1.4's top (X1)
==================================

Run X1 applied ``eco/eco1/eco.py`` to a copy of run C21's build, then the flow's routing, fill,
extraction and GDS steps of ``eco/eco1/eco.mk``, the change's own checks and its sign-off
configuration. The script's proofs and plan came out as follows (``eco_plan.txt``):

.. code-block:: text

   PASS _09316_ is address == STATUS (0x0005) (14 inputs)
   PASS _12935_ is !access_write & !tbl_req (2 inputs)
   PASS _09362_ is address[13:2] != 0 (14 inputs)
   PASS _13299_ is !address[1] & !address[0] (2 inputs)
   PASS net10760 & net10930 is the STATUS write that clears bit 5 (20 inputs)
   PASS net12415 is !(res_valid & res_ready) (2 inputs)
   PASS _13454_ is 0 on a STATUS register read, so an OR with bit 6 is an XOR (21 inputs)
   PASS net10543 is 0 on a VERSION register read, so an OR with bit 0 is an XOR (22 inputs)
   PASS res_data[63] comes from res_data[63]$_DFF_P_ through 1 buffer(s)
   Clusters: logic 13 at (2218.1, 1100.8) um, 84.2 um from the joined nets' centre; relay 21 at (3114.8, 1270.9) um
   Flag register spare_13_sdfrbpq_1_0: clock leaf clknet_leaf_78_clock_tap13735_regs (4 sinks),
     reset net12257 (6 pins, tree of core_reset_n), scan enable net13530 (7 pins)
   Chain link: u_ring_target.state[0]$_DFF_PN1_ -> access_write$_DFFE_PP_ (detour 15.1 um)
   spares used 12, in clusters 13 and 21
   nets made 12, nets rerouted 32

The routing step read, from ``eco_route.txt``:

.. code-block:: text

   antenna rounds            0
   router DRC markers        0
   nets with antenna misses  0
   trunk nets left without wires 0

The change took 2 min 43 s from the script to the routed database, of which the detailed route
took 1 min 26 s on 8 threads. The final stage's open-net check read
``PASS open 29848 nets with two or more pins, each one connected piece``.

**Timing.** The top's worst slacks are those of C21 at four decimals: setup +0.0585 ns at slow
(the normalizer path of review row R28), hold +0.1889 ns at slow and +0.0275 ns at fast. The new
paths' slacks and the loads on existing nets are tabled in Speckle tracker: metal-only change 1,
sections 3 and 5.

**Sign-off on X1.** Before the bench patch existed, the change's configuration passed 24 checks
on X1, among them ``equiv``, ``rtl``, ``frozen``, ``crossings``, ``slack``, ``electrical``,
``clocks``, ``drc`` and ``lvs``, and failed ``bench`` and ``gatesim`` on VERSION and the checks
that take their figures from the workload run (``power``, ``ir``, ``goals``), and ``record``, since runs/signoff.csv had no row for the configuration yet. With the bench
patch, ``bench``, ``gatesim`` (24 of 24), ``coverage`` and ``mutants`` passed on X1 in a run of
their own. The clean run C22 passes them all together (Clean runs: make signoff from a checkout,
section 22).

**Own checks on X1.** The scan flush passed 32 of 32 chains with chain 26 at 534. The top's clock
check passed: clock-pin slew 0.317 ns worst at slow, core_clk insertion 3.011 ns and skew
0.275 ns over 3,738 sinks (C21: 3,737), and all 2,968 trunk segments on Metal4 and Metal5 at
double width and the rule's spacing. ``make sizes`` counted 12 spares used and 307 left. The
four-state check on the patched RTL passed (4,412 samples, 0 unknown).

**Wires by layer.** ``make eco1-layers`` compared X1's wires with C21's, shape by shape:

.. code-block:: text

   layer        nets   added  removed
   Metal2         34     121       88
   Metal3         33     132       58
   Metal4         12      15        7
   Metal5          6      17        4
   Via1           32      45       36
   Via2           35     132       69
   Via3           12      22       11
   Via4            6      10        8
   nets with changed wires 35, on 8 layers
   PASS trunks: 0 of 366 trunk nets changed
   PASS held layers: no wire changed on TopMetal1 TopMetal2 TopVia1 TopVia2

No Metal1 wire changed: the new connections reach the cells' Metal1 pins by vias from Metal2.
The comparison fails on a moved trunk or a wire on a grid layer (``tests/test_layer_changes.py``).

**The patches.** With one context line of ``rtl/core_regs.sv`` changed in a scratch clone,
``make eco1-src`` stopped with ``eco/eco1/rtl.patch does not apply`` (exit status 2), since the
patches are applied with no fuzz.

2. What failed on the way
=========================

* The script's first function check named the ring target's ``state[0]`` and ``state[1]`` as
  the ISSUE state, but synthesis had re-encoded the state one-hot (``state[0]`` resets to 1).
  The STATUS write term is now checked against the next state of bit 5, which the design
  already clears with it, so the check needs no state code.
* The first connection stopped with ``[ERROR ODB-0369] Attempt to connect iterm of dont_touch
  instance spare_21_inv_1_6``. The spare gates are held ``dont_touch`` against repair, so the
  script lifts the hold on each used spare for its edits and sets it again.
* The walk from the flag register to its scan output first followed a buffer on a functional
  net and stopped at ``net11603``. It now searches the buffer tree of each output for a scan
  input or a scan output port.
* The first ``[frozen]`` table kept Metal1 to Metal5 and Via1 to Via4, the layers that the
  change must use, and failed on them, and it left the grid's layers unjudged (review row R31).
* The frozen bench failed all 9 runs on the patched RTL, on VERSION (``reply data 00010001 for
  the transfer to 0000, expected 00010000``), until the bench patch came in (review row R32).
* The first same-edge test located the clear's edge from RESULTS, LOADER and a START, which take
  an acceptance one edge after bit 6, and failed on a design that keeps the bit (review row R38).
* In the trial folder, whose first set-up linked C21's partition folders instead of copying
  them, a partition rebuild ran (its trigger was not traced) and rewrote C21's views through the
  link. The six rewritten views were byte-identical to C21's
  hand-off copies, which also shows the partition's flow repeating exactly.

3. Setup margin trials (X2 to X4)
=================================

C22's changed top signs off at +0.05848 ns setup at slow, 0.04 ps under release 1.4's +0.05852
ns on the same path, from ``window_1[2]`` to ``exponent_2[5]`` in the normalizer. The path's
cells and wires are untouched, and its launch clock arrives 0.04 ps later: the loads of
``clknet_1_1_1_clock_tap13735`` and ``clknet_1_1_2_clock_tap13735``, two trunk nets of the launch
branch, rise from 0.04704 to 0.04709 pF and from 0.48372 to 0.48375 pF. A comparison of the
wires finds the rerouted clock leaf ``clknet_leaf_78`` on Metal5 and the long leg
``eco1_result_flag_n_far`` on Metal3 within 5 um of a Metal4 segment of each. Three trials ran
on copies of C22's build with the change's script altered in the trial folder alone:

=====  ======================================================  ====================================
Run    Trial                                                   Worst setup at slow
=====  ======================================================  ====================================
C22    as released                                             +0.05848 ns
X2     the change routed on Metal2 and Metal3 only             stopped: GRT-0029 in global routing
X3     the clock leaf's wires kept, only its branch routed     +0.05848 ns (final report +0.058)
X4     the flag register on ``clknet_leaf_88`` (2 sinks)        +0.05851 ns
=====  ======================================================  ====================================

X4 removes the leaf's share and leaves the long leg's. None reaches 1.4's +0.05852 ns, so the
item stays open; the next try is a keep-out beside the launch branch's trunk segments for the
long leg's route, in a clean run.
