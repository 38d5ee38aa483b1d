=================================
Speckle tracker: specification
=================================

1. Design
=========

The speckle tracker follows up to 512 nodes through matrix-probe volumes by normalized
cross-correlation on beamformed RF. It is built on IHP SG13G2 at long-life grade with a
135 MHz core clock. For each node and frame it receives a kernel of 3 beams x 3 elevations x
32 depth samples and a search volume of 6 x 6 x 48 samples, all of 12 bits. It scores 256
candidate displacements (4 beam x 4 elevation x 16 depth), finds the peak, fits a parabola on
each axis for the sub-sample offset and advances the node's position. A forward pass over the
cardiac cycle measures each node's closure error, and a backward pass removes it in proportion
to the elapsed frames.

The design has two levels. Four identical correlator partitions do the multiply and accumulate
work, one per beam offset. The top holds the tile loader, the reference broadcast, the peak
fitter, the drift integrator and the register ring. The names below are fixed.

================================  ==============================================================
Item                              Name
================================  ==============================================================
top level                         ``tracker``
partition                         ``correlator``, instances ``u_corr0`` to ``u_corr3`` (beam
                                  offset 0 to 3), placed directly in ``tracker``
package                           ``tracker_pkg``
clocks                            ``core_clk`` 7.407 ns, ``ring_clk`` 40 ns, asynchronous
modes                             ``func``, and ``shift`` (both clocks at 40 ns, ``scan_en`` and
                                  ``test_mode`` at 1)
resets                            ``core_rst_n``, ``ring_rst_n``, asserted asynchronously,
                                  released through a synchronizer in their own domain
================================  ==============================================================

The ports, the RF stream, the result word, the register ring, the registers and the resets are
specified in the Speckle tracker interface datasheet.

2. Sizing constants
===================

The package ``tracker_pkg`` holds the sizing constants. No instance overrides a parameter.

=======================  ===========================  =========================================
Constant                 Value at 8 lanes             Definition
=======================  ===========================  =========================================
LANES                    8                            lanes per partition, 6 to 10 legal
GROUPS                   2                            ceil(16 / LANES)
NODE_PASSES              8                            4 x GROUPS
NODE_CYCLES              2,304                        288 x NODE_PASSES
RESULT_DEPTH             2                            result buffer entries
FIRST_PRODUCT_DELAY      16                           section 3.4
LAST_PRODUCT_DELAY       2,319                        FIRST_PRODUCT_DELAY + NODE_CYCLES - 1
CORR_SCAN_CHAINS         6                            scan chains per partition
TOP_SCAN_CHAINS          8                            7 on ``core_clk``, 1 on ``ring_clk``
RING_STATION             8'h5A                        station address on the ring
VERSION                  32'h0001_0002                VERSION register (interface datasheet, 6.5)
=======================  ===========================  =========================================

3. Processing schedule
======================

3.1 Passes
----------

A node is searched in NODE_PASSES passes of 288 cycles. The passes are taken in the order
(e, g), with the elevation offset e from 0 to 3 outside and the lag group g from 0 to
GROUPS - 1 inside. Each pass streams the whole kernel once, rows (i, j) with i major and depth t
from 0 to 31 in each row, one reference sample K[i][j][t] per cycle to every lane of every
partition.

In pass (e, g), lane l of partition b serves the candidate (b, e, d) with d = LANES x g + l. It
multiplies each reference sample by the search sample S[b+i][e+j][t+d] and accumulates the
product, and it accumulates the square of the same search sample. At the end of the pass it
holds C(b, e, d) and Es(b, e, d) (section 5.1) and copies them to its hold register. Lanes with
d > 15 hold no candidate and are not unloaded. The hold registers of a partition shift out as a
chain during the next pass, LANES candidates per partition, the partitions in turn.

3.2 Node time
-------------

The node time follows from the pass count. At 8 lanes it is 4 x 2 x 288 = 2,304 cycles, or
2,304 x 7.407 ns = 17.07 us, so a frame of 512 nodes takes 8.74 ms and the tracker keeps up
with 114 frames per second at full node count.

==========  ======  ===========  ============================
LANES       GROUPS  Node cycles  Lanes unused in the last group
==========  ======  ===========  ============================
6, 7        3       3,456        2, 5
8           2       2,304        0
9, 10       2       2,304        2, 4
==========  ======  ===========  ============================

3.3 Node boundary
-----------------

The commit check is made 38 cycles before the current node's last reference sample is
multiplied. The next node starts without a bubble if its last RF beat is accepted at least 39
cycles, and the result that frees its entry at least 38 cycles, before that product. Otherwise
it starts 4 cycles after the boundary at the earliest. The commit needs the next node's kernel
and all four of its tiles loaded, and an unreserved entry in the result buffer. From the commit
on, the window owns the next node's tiles and prefetches their first row, so the next node
starts in the cycle after the last reference sample of the current one, with no bubble. If the
commit check fails, the search engine finishes the current node and waits at the boundary,
never inside a node.

At commit each node takes its context, which travels with it to the result: node index, pass,
first frame (f = 1), last frame (f = N), the frame ratio (section 5.8), the kernel energy Ek and
THRESHOLD. A node's last pass is normalized and its position updated while the next node,
possibly of the next frame or pass, is already searched, so none of these values may be read
from shared registers.

The result buffer has RESULT_DEPTH = 2 entries. The commit reserves an entry, and the acceptance
of the result at the port frees it. A stalled result port therefore stops the search at a node
boundary before any result could be lost.

3.4 Result latency
------------------

The result of a node must be valid at most 96 cycles after its last correlation product, with
no bubble between nodes. For an isolated node (engine idle, result port ready, run started), the
first reference sample is multiplied exactly FIRST_PRODUCT_DELAY = 16 cycles after the cycle in
which the node's last RF beat is accepted. The search engine waits if it could start earlier.
The last product then falls LAST_PRODUCT_DELAY = 2,319 cycles after that beat, and the testbench
measures

  result_latency = (first rising edge of ``core_clk`` at which ``res_valid`` is sampled high) -
  (edge at which the last beat is accepted) - 2,319.

Only the last pass lies on this path, because the candidates of each earlier pass are unloaded
and normalized during the following pass (288 cycles for at most 32 candidates). The budget is
split between the two engines as follows.

===================================================  =======  ==========  ===========
Step                                                 Cycles   Engine      Engine limit
===================================================  =======  ==========  ===========
last accumulate and copy to the hold registers       3        search
unload of 32 candidates, port registers both sides   36       search
subtotal, last product to ``cand_last``              39       search      48
normalizer pipeline                                  8        fit
score memory write and running peak                  2        fit
six neighbour reads from the score memory            7        fit
three parabola divisions in parallel                 10       fit
drift integrator update and correction               4        fit
result register                                      1        fit
subtotal, ``cand_last`` to ``res_valid``             32       fit         40
total                                                71                   96
===================================================  =======  ==========  ===========

The budget leaves 25 cycles of margin, 9 of them in the search engine and 8 in the fit engine.
The RTL takes 37 cycles from the last product to ``cand_last`` and 34 from ``cand_last`` to
``res_valid``, because the normalizer has 11 stages to keep each stage within the cycle. The
testbench's workload run measures a result latency of 71 cycles.

4. Units
========

4.1 Partition
-------------

The partition (``correlator``) contains the following units.

=====================  ======================  ==========================================================
Unit                   Module                  Function
=====================  ======================  ==========================================================
lane (x LANES)         ``corr_lane``           registered reference and search sample, 12 x 12 multiply
                                               in two stages, 34-bit correlation accumulate, 12 x 12
                                               square and 34-bit energy accumulate, hold registers that
                                               shift as the unload chain
window                 ``corr_window``         shift register of LANES + 3 search samples fed 4 samples
                                               a word, prefetch buffer for the next row, so a row
                                               change costs no cycle
tile control           ``corr_tile_control``   tiles A and B in ping-pong, one read by the window and
                                               one written by the loader, read capture at the pins
=====================  ======================  ==========================================================

4.2 Top
-------

The top contains the following units. The search engine (``search_engine``) groups the loader,
sequencer, broadcast, unload and ratio units, and the fit engine (``fit_engine``) groups the
fitter, integrator and result buffer.

=======================  ========================  ===========================================================
Unit                     Module                    Function
=======================  ========================  ===========================================================
tile loader              ``tile_loader``           unpacks the RF stream, writes the kernel buffers and each
                                                   partition's tile, computes Ek with one squarer, keeps the
                                                   beat, node, frame and pass counters
sequencer                ``node_sequencer``        node and pass counters, commit, window control
node context             ``node_context``          context of each loaded node, taken at commit
context queue            ``context_queue``         contexts in the fit engine from commit to result
broadcast                ``reference_broadcast``   kernel buffers, reference sample register at the spine centre
unload collector         ``unload_collector``      collects the partitions' unload chains into the candidate
                                                   stream
frame ratio              ``frame_ratio``           sequential divider for floor(f x 65536 / N), once per frame
peak fitter              ``peak_fitter``           normalizer, score memory, running peak, neighbour reads,
                                                   parabola divisions, no-match rule
normalizer               ``score_normalizer``      section 5.2, with ``rsqrt_table``
parabola divider         ``parabola_divider``      restoring radix-2 division, 8 quotient bits
drift integrator         ``drift_integrator``      node tables, read-modify-write update, ring access
result buffer            ``result_buffer``         RESULT_DEPTH entries with reservation, result port
ring node                ``ring_node``             ``ring_clk`` station, pass-through, reply, request side
ring target              ``ring_target``           ``core_clk`` end of the crossing
register block           ``core_regs``             register map, START, status, node table access
=======================  ========================  ===========================================================

SRAMs, clock gates and synchronizers are used only through the wrappers ``sram_256x48``,
``sram_256x16``, ``sram_256x64``, ``clock_gate``, ``sync_bit`` and ``reset_sync``. Clock gates
are ``sg13g2_slgcp_1`` with the test enable driven by ``scan_en`` or ``test_mode``.

4.3 Candidate and context streams
---------------------------------

The search engine sends the fit engine one context per committed node and then the node's 256
candidates, each exactly once and in any order.

=====================  ======  =====  ==============================================================
Signal                 To      Width  Content
=====================  ======  =====  ==============================================================
``ctx_valid``          fit     1      one-cycle pulse at commit, also reserves a result entry
``ctx_node``           fit     9      node index
``ctx_pass``           fit     1      1 in the backward pass
``ctx_first``          fit     1      f = 1
``ctx_last``           fit     1      f = N
``ctx_ratio``          fit     17     floor(f x 65536 / N)
``ctx_energy``         fit     31     Ek
``ctx_threshold``      fit     16     THRESHOLD at commit
``res_room``           search  1      an unreserved result entry exists
``cand_valid``         fit     1      candidate valid
``cand_index``         fit     8      b x 64 + e x 16 + d
``cand_corr``          fit     34     C, signed
``cand_energy``        fit     34     Es, unsigned
``cand_last``          fit     1      last candidate of the node
=====================  ======  =====  ==============================================================

5. Arithmetic
=============

5.1 Formats and sums
--------------------

The design uses the following number formats.

==========================  =====  ===========================  =================================
Quantity                    Bits   Format                       Range used
==========================  =====  ===========================  =================================
sample K, S                 12     two's complement             -2048 to 2047
correlation C               34     two's complement             abs(C) <= 288 x 2^22 < 2^31
window energy Es            34     unsigned                     <= 288 x 2^22 < 2^31
kernel energy Ek            31     unsigned                     < 2^31
score                       16     Q2.14 two's complement       +1.0 = 16384
displacement, position      14     Q9.5 two's complement        -256.0 to +255.97 steps
frame ratio                 17     unsigned, f / N x 65536      0 to 65536
==========================  =====  ===========================  =================================

The candidate (b, e, d) has b the beam offset (0 to 3, the partition), e the elevation offset
(0 to 3) and d the depth offset (0 to 15). Its index is b x 64 + e x 16 + d, and its
displacement in steps is (d - 8, b - 2, e - 2) for depth, beam and elevation. With i, j from 0
to 2 and t from 0 to 31,

* C(b, e, d) = sum of K[i][j][t] x S[b+i][e+j][t+d],
* Es(b, e, d) = sum of S[b+i][e+j][t+d]^2 over the same 288 positions,
* Ek = sum of K[i][j][t]^2 over the kernel.

5.2 Normalizer
--------------

The score is 16384 x C / sqrt(Ek x Es), computed without a divider from C, Ek and Es as
follows. All shifts of unsigned values truncate.

1. If Ek = 0 or Es = 0, the score is 0.
2. lk is the position of the leading one of Ek (bit 0 = position 0). The mantissa mk is
   Ek << (15 - lk) when lk <= 15, else Ek >> (lk - 15), so that 2^15 <= mk < 2^16. ls and ms are
   formed from Es in the same way.
3. m = mk x ms (32 bits, 2^30 <= m < 2^32) and E = lk + ls.
4. The mantissa product is brought to zq with 2^14 <= zq < 2^16 and an exponent k.

   =============================  ===========  ==============
   Case                           zq           k
   =============================  ===========  ==============
   E even                         m >> 16      E / 2
   E odd, m < 2^31                m >> 15      (E - 1) / 2
   E odd, m >= 2^31               m >> 17      (E + 1) / 2
   =============================  ===========  ==============

   With z = zq / 2^14 in [1, 4), Ek x Es is close to z x 4^k.
5. The reciprocal square root r, close to 2^16 / sqrt(z), comes from a table with linear
   interpolation. With n = (zq - 2^14) >> 10 (0 to 47) and f = (zq - 2^14) & 1023,
   r = T[n] - (((T[n] - T[n+1]) x f) >> 10), where T[n] = round(65536 / sqrt(1 + n / 16)) for
   n = 0 to 48. T has 49 entries of 17 bits (T[0] = 65536, T[48] = 32768).
6. score = sat16((C x r + 2^(k+1)) >>> (k + 2)). C x r is a 51-bit signed product, the shift is
   arithmetic with rounding half up, and sat16 clamps to [-32768, 32767].

Step 6 holds because 16384 x C / sqrt(Ek x Es) = 2^14 x C / (sqrt(z) x 2^k) = C x r / 2^(k+2).
Two integer bits let the score hold +1.0 exactly, which a clipped full-scale input reaches.

5.3 Normalizer error
--------------------

The error of the score against the double-precision value 16384 x C / sqrt(Ek x Es) was
measured by the reference model over 294,500 random and corner inputs (C within the
Cauchy-Schwarz bound, energies over their whole exponent range, and matched windows at exactly
+1.0 and -1.0).

=================  ==================
Figure             Error (Q2.14 LSB)
=================  ==================
maximum            7.000
RMS                1.289
=================  ==================

5.4 Peak and tie rule
---------------------

The peak is the candidate with the largest score. Equal scores go to the candidate with the
smallest distance to zero displacement, abs(b - 2) + abs(e - 2) + abs(d - 8), and then to the
lower index. This is the only tie rule. A flat score field, from a zero or clipped input, then
keeps the node in place instead of walking it to a corner.

5.5 No-match
------------

A node is a no-match when Ek = 0, or when the peak score is less than THRESHOLD (signed
compare). On a no-match the frame displacement is 0 on every axis and the low-confidence flag
is set. Fractions and edge flags are not used.

5.6 Parabola fit
----------------

The fit is made on each axis (depth, beam, elevation) separately. s0 is the peak score, and s-
and s+ are the scores of the neighbours at index -1 and +1 on that axis with the other indices
equal (index steps of 1 for depth, 64 for beam and 16 for elevation).

* If the peak index is 0 or the last index on the axis (0 or 3 for beam and elevation, 0 or 15
  for depth), the axis is an edge, its fraction is 0 and the low-confidence flag is set.
* Otherwise num = s- - s+ (signed) and den2 = 2 x (2 x s0 - s- - s+), which is not negative at
  the peak. If den2 = 0 the fraction is 0.
* Otherwise q = floor(abs(num) x 256 / den2), formed by a restoring radix-2 division with 8
  quotient bits (q <= 128 because abs(num) <= den2 / 2 at the peak), and mag = (q + 4) >> 3
  (0 to 16). The fraction is -mag when num > 0 and +mag otherwise, in units of 1/32 step.

The frame displacement on an axis is (index - centre) x 32 + fraction in Q9.5, with centre 8 for
depth and 2 for beam and elevation. The fraction approximates the vertex offset
(s- - s+) / (2 x (s- - 2 x s0 + s+)), which lies within half a step.

5.7 Result fields
-----------------

The low-confidence flag is set on a no-match or when the peak lies on an edge of any axis. The
peak score field is (score < 0 ? 0 : score) >> 3 on 12 bits. The displacement fields are the
outputs of the drift integrator (section 5.8). The bit positions are given in the interface
datasheet, section 4.2.

5.8 Drift integrator
--------------------

Each node has a state of 126 bits, {start, closure, running}, with each field a position of
42 bits {depth, beam, elevation} in Q9.5. The running field is the displacement accumulated
since frame 1 of the current pass. The start position never enters the sum and is stored only
for the console, so a node that starts near the coordinate limit cannot saturate falsely.

A run of START_PASS = 0 is a forward pass over frames f = 1 to N followed by a backward pass over
f = 1 to N, and a run of START_PASS = 1 is a backward pass alone that uses the stored closure
(N = CYCLE_FRAMES). Each frame processes nodes 0 to NODE_COUNT - 1. For each node with frame
displacement D (0 on a no-match), per axis:

1. If f = 1, running is set to 0 first, also on a no-match.
2. running = sat14(running + D), where sat14 clamps to [-8192, 8191].
3. Forward pass: if f = N, closure = running, also on a no-match. The output is running.
4. Backward pass: ratio = floor(f x 65536 / N) (65536 when f = N), computed once per frame.
   corr = (closure x ratio + 32768) >>> 16 (arithmetic). The output is sat14(running - corr).
5. running, and closure at frame N of the forward pass, are written back to the node tables.

For example, with N = 4, frame displacements of 1.25, 2.25, 3.25 and 1.25 steps in the forward
pass give a closure of 8.0 steps. The same displacements in the backward pass give outputs of
1.25 - 2.0 = -0.75, 3.5 - 4.0 = -0.5, 6.75 - 6.0 = 0.75 and 8.0 - 8.0 = 0 steps.

6. Memories
===========

6.1 Macros
----------

The design uses fifteen single-port SRAMs of the kit. Every wrapper ties the BIST inputs to 0
and A_DLY to 1, and drives A_REN with enable and not write.

====================  =================================  =====  ================  =====================
Memory                Macro                              Count  Size (um)         Place
====================  =================================  =====  ================  =====================
search tile           RM_IHPSG13_1P_256x48_c2_bm_bist    8      596.48 x 118.78   2 per partition, north
kernel buffer         RM_IHPSG13_1P_256x48_c2_bm_bist    2      596.48 x 118.78   top, spine west end
candidate scores      RM_IHPSG13_1P_256x16_c2_bm_bist    1      236.80 x 118.78   top, spine centre
node table            RM_IHPSG13_1P_256x64_c2_bm_bist    4      784.48 x 118.78   top, spine east end
====================  =================================  =====  ================  =====================

A tile holds the search rows of beams b to b+2 of its partition, 216 words, where word w holds
search beat 72 x b + w of the node. A kernel buffer holds the 72 kernel beats of one node at
addresses 0 to 71. The score memory holds the score of candidate i at address i. Node n lives in
the table pair p = n[8] at address n[7:0]. Table 2p holds state bits 63:0, and table 2p + 1 holds
{2'b00, state bits 125:64}.

6.2 Read timing
---------------

A read leaves little of the cycle at the slow corner, so every SRAM output is captured by a
register placed at the macro pins with no logic in between, and the SRAM clock is taken from the
tree no later than those registers. The figures below are read from the kit's slow Liberty
(1.08 V, 125 C), with a clock transition of 0.4 ns (the limit) at the macro, a load of 5 fF on
A_DOUT and a data transition of 0.07 ns at the capture flop.

==========================================================  ===========
Item (256x48, the slowest macro)                            ns
==========================================================  ===========
clock period                                                7.407
setup uncertainty                                           -0.220
A_CLK to A_DOUT, 5.392 x 1.1235 (end-of-life late derate)   -6.058
setup of the capture flop (sg13g2_sdfrbpq_1, D)             -0.262
clock path not shared, 0.15 x (1.1235 - 0.95)               -0.026
wire from A_DOUT to the flop                                -0.010
slack                                                       0.831
==========================================================  ===========

With a clock transition of 0.2 ns the access is 5.336 ns and the slack 0.894 ns. The 256x64 and
256x16 macros are 0.107 ns and 0.265 ns faster before the derate. A single gate between a macro
and its capture flop would take most of the slack, which is why the capture flop has to sit at
the pins.

The macros also need a long input hold at the slow corner, up to 0.849 ns on A_ADDR and
1.079 ns on A_DIN and A_BM at small transitions. With a launch clock-to-output of about 0.28 ns
(early derate 0.95) and 0.05 ns of hold uncertainty, each registered address, data and mask
input needs about 1.079 + 0.05 - 0.28 = 0.85 ns of added delay, one or two
``sg13g2_dlygate4sd3_1`` cells (0.66 ns each at light load). The pin channels of the macros are
sized for these cells (section 7.3).

7. Floorplan
============

7.1 Partition area
------------------

Utilization is the standard-cell area plus the macro area over the partition's core area,
measured on the final layout, and must not exceed 52%. The partition is therefore sized from
its scanned and repaired area.

======================================================================  ===========
Item                                                                    um2
======================================================================  ===========
2,600 flops, sg13g2_sdfrbpq_1 at 63.504 um2                             165,100
15,000 logic cells at about 11.0 um2 (gates 7.3 to 9.1, XOR 14.5)       165,000
clock tree, hold and repair buffers, 12% of the above                   39,600
standard cells                                                          369,700
two tiles, 2 x 596.48 x 118.78                                          141,700
total placed area                                                       511,400
core area at 52%, 511,400 / 0.52                                        983,500
======================================================================  ===========

The width must hold the two tiles side by side with their halos, at least
20 + 596.48 + 40 + 596.48 + 20 = 1,273 um. The die fixes the aspect ratio (section 7.2), which
gives an outline of about 1,520 x 650 um (988,000 um2, 51.8% at the estimated area). The outline
is corrected at RTL freeze from the first full pass, where 10,000 um2 of cell area more or less
moves the core area by 19,200 um2.

The first synthesis (run S1) gives 20,460 logic cells and 2,633 flops, 328,400 um2 of cells
before scan. With 38,200 um2 for scan replacement and 15% for the tree and repair, the cells
take 421,600 um2, and with the tiles the core needs 1,083,300 um2 at 52%. The implemented
outline is therefore 1,587.36 x 699.30 um, and the die follows from it in section 7.2. Both are
measured again on the routed partition at RTL freeze.

The kit has no flop without a reset, so each of the 2,701 flops that the RTL leaves without one
has its reset input tied high. The placement flow shares one tie cell among up to eight such
pins (the constraints' fanout bound) within 40 um, and the floorplan counts the ties as they will
be shared, one for every eight pins. From release 1.2 the cells after the buffer removal take
344,500 um2, of which the 3,023 unshared ties are 21,900 um2 and their 378 shared ones 2,700 um2.
With 39,600 um2 for scan replacement and 15% growth on the rest, the cells take 419,200 um2, and
with the tiles the core needs 1,078,700 um2 at 52%. The outline is 1,581.60 x 695.52 um
(release 1.1: 1,609.92 x 714.42 um, with every tie unshared).

From release 1.3 the floorplan also counts the spare clusters of section 7.5 and their ties:
23 clusters of 181.44 um2 (4,173.1 um2, 1.0% of the 419,248 um2 that the design's cells are
estimated to take) and their 115 shared ties (834.6 um2). The cells then take 424,256 um2, the
core needs 1,088,376 um2 at 52%, and the outline is 1,587.36 x 699.30 um (release 1.2:
1,581.60 x 695.52 um).

The tiles sit side by side along the outer (north) edge in orientation R0, pins facing south,
with 20 um halos. The window sits below them, the lanes run as LANES columns across the width and
the unload chain runs along the south edge. Every signal pin and the clock pin is on the south
edge at the inner (east) end, on Metal2 and Metal4. The clock pin is on Metal4, at the east end,
so that the top's clock trunk reaches it on a trunk layer. Away from the tiles the cell density is
369,700 / (988,000 - 2 x 636.48 x 158.78) = 47%.

7.2 Die
-------

The partitions are placed in two rows with a horizontal spine of the top between them:
``u_corr0`` north-west (R0), ``u_corr1`` north-east (MY), ``u_corr2`` south-west (MX) and
``u_corr3`` south-east (R180). The mirroring brings the four pin groups and clock pins to the die
centre, and the tiles face the die edges. The die size follows from the partition outline, the
spine and the channels.

=================================================================  ===========
Item                                                               um
=================================================================  ===========
spine: 2 x (118.78 + 100 + 118.78) + 40 + 2 x 20, rounded          760
die height: 10 + 650 + 760 + 650 + 10                              2,080
die width: 30 (west clock channel) + 1,520 + 40 + 1,520 + 10       3,120
=================================================================  ===========

The die is 3,120 x 2,080 um, exactly 3:2, at the estimated area. With the implemented outline of
section 7.1 and a spine of 763.56 um the die is 3,243.36 x 2,162.16 um, again 3:2 (release 1.1:
3,300.00 x 2,199.96 um). The spine height comes from the node table column, two back-to-back
pairs each around a 100 um pin channel, 40 um apart, with 20 um halos top and bottom. The plain
channel between the two partitions of a row is 39.84 um, the largest multiple of the site width
within 40 um.

7.3 Spine
---------

The spine holds the top's logic and seven macros.

* West end: the RF pins on the west edge, the tile loader and the two kernel buffers back to back
  around a shared 100 um pin channel.
* East end: the four node tables in one column of two back-to-back pairs, each pair around a
  100 um pin channel, 40 um between the pairs. The result and ring pins on the east edge reach
  the logic through these channels.
* Centre: the score memory, the broadcast register, the clock tree root, the normalizer, the
  fitter, the integrator and the ring logic. The centre has no other macro.

A 100 um pin channel leaves 60 um of rows after the two halos, enough for the capture flops, the
hold delay cells of section 6.2 and the tie cells of two macros. The top's own cells, about
14,000 and estimated at 350,000 um2 after repair, fill about 24% of the 1.46 mm2 of spine that
the macros and their halos leave free.

A 30 um channel along the west edge carries the clock from the ``core_clk`` pin at the
south-west corner to the spine.

7.4 Layers and power
--------------------

Both levels route signals on Metal1 to Metal5. The partition's power grid is on Metal5 and
TopMetal1 with its supply pins on TopMetal1, and Metal5 stripes cross the SRAM supply pins on
Metal4. Metal5 carries only these SRAM grids at both levels, because Metal5 stripes over the
standard-cell rows stopped the grid generator (PDN-0179). The rows reach TopMetal1 through via
stacks. The top's grid is on Metal5, TopMetal1 and TopMetal2, and its TopMetal2 straps cross the
partitions and join their TopMetal1 pins. TopMetal2 lines wider than 5 um keep 5 um apart where
they run side by side for more than 50 um, in straps and rings too. The static IR-drop limit of
2% per rail is shared as 1% for the top and 1% for the partition, because the drops add.

7.5 Spare cells
---------------

Both levels carry clusters of spare cells, so that a functional fix found after the base layers
are frozen can be made in metal alone. The flow's ``spares`` stage puts them in after the power
grid and before global placement; the RTL has none. Every spare is named
``spare_<cluster>_<cell>_<position>``, so that a later change's ``[frozen]`` setting can name
them as ``spare_*``.

**Mix.** A cluster holds the cells that a late fix of this block is likely to need:

========================  =====  ==========  ========================================================
Cell                      Count  Area um2    Fix it serves
========================  =====  ==========  ========================================================
``sg13g2_sdfrbpq_1``      1      63.50       a register bit of the design's own kind (scan, reset)
``sg13g2_mux2_1``         2      36.29       the register's enable (recirculation) and a 2:1 select
``sg13g2_xor2_1``         1      14.52       a compare bit, or a sum bit corrected (a rounding fix)
``sg13g2_xnor2_1``        1      14.52       a compare bit of the other sense
``sg13g2_nand2_1``        1      7.26        NAND
``sg13g2_nor2_1``         1      7.26        NOR
``sg13g2_nand3_1``        1      9.07        a handshake that needs one more qualifier
``sg13g2_a21oi_1``        1      9.07        a qualifier and a select term in one gate
``sg13g2_inv_1``          1      5.44        inversion
``sg13g2_buf_4``          1      14.52       middle drive, for a leg longer than a small spare drives
cluster                   11     181.44
========================  =====  ==========  ========================================================

The cells stand abutted in two rows, 26.40 and 21.60 um long, so a cluster takes
26.40 x 7.56 um and fits between the top's TopMetal1 strap pairs (50.4 um pitch, 6.4 um a pair)
with its clearance.

**Amount.** The clusters take 1% of the level's final cell area as the floorplan stage estimates
it (the design's cells with scan, growth and shared ties): clusters = round(0.01 x area /
181.44 um2). Their held inputs, 26 low and one high a cluster, take five shared ties each at the
fanout bound of eight. The floorplan adds both to its estimate, so the outline still follows at
52% (section 7.1). The spares are not logic added to reach a size, and the planned sizes of
section 2 do not grow by them.

=========================================  =============  =============
Item                                       Partition      Top
=========================================  =============  =============
design cells, floorplan estimate (um2)     419,248        476,185
clusters, floorplan's count                23             26
clusters placed (section below)            23             29
spare cells, area (um2)                    253, 4,173.1   319, 5,261.8
their ties at the floorplan, area (um2)    115, 834.6     130, 943.5
=========================================  =============  =============

**Reach and pitch.** A metal-only fix joins a spare to design cells near it, so the spares must
lie within the reach of a leg that the slow corner's transition limit allows. A leg from a design
cell to a cluster is driven by the design's weakest common drive, the scan flop
``sg13g2_sdfrbpq_1``, whose output transition at the slow corner rises about 6.2 ns/pF: it
reaches 0.4 ns, half the grade's 0.8 ns limit, at 0.060 pF, which leaves about 0.048 pF for new
wire beside the register's own loads of about 0.012 pF, or 277 um at the platform's
0.173 fF/um. A leg from a spare to its load is driven through the cluster's ``sg13g2_buf_4``
(1.55 ns/pF, 0.4 ns at about 0.17 pF, some 900 um); the weakest spares, ``sg13g2_xor2_1`` and
``sg13g2_nor2_1`` rising at 12.6 ns/pF, reach 0.4 ns at about 0.029 pF (130 um) and drive the
buffer beside them for a longer leg. The reach is therefore 270 um. At that length a leg adds
about 0.3 ns (the register's leg) to 0.5 ns (a spare through the buffer) at the slow corner. A
fix of one spare has a leg out and a leg back, about 0.8 ns before the spare's own delay, so it
fits a path that keeps about 1.0 ns of slack. A cluster holds one register, one buffer and one
cell of each gate but the multiplexer, so a fix that needs two of one kind takes the second from
another cluster, which the reach does not bound.
The worst distance from any point of the rows to the farthest cell of its nearest cluster must
not exceed the reach (section 10.3), and the spare stage fails if it does.

**Placement.** The stage spreads the clusters evenly over the rows that can hold one: it samples
them every 10 um along every third row, places the first centre at the sample nearest the rows'
centroid and each next one at the sample farthest from those placed, moves every centre to the
mean of the samples nearest to it until none moves by a site (a centroidal tessellation of the
rows), and puts each cluster on the free slot nearest its centre. Where a sample stays beyond
the reach, it adds a cluster and spreads them again. It then bounds the reach at every site of
every row piece that can hold a register and adds a cluster at the worst site until the bound
is met, without moving a placed cluster (section 10.3), up to twice the floorplan's count (2% of
the cell area) in all. A slot is free where two adjacent rows hold
the whole cluster, so that no spare lies under a macro or in a halo (rows there are cut), at least
3 um from every upright TopMetal1 strap, whose via stacks reach Metal1, 45 um from the die edge,
where the pins and the held port buffers are, and 80 um from a clock pin, beside which the
partition's abstract leaves the trunk rule's spacing open. The spares are fixed before global
placement rather than legalized into it afterwards: the lattice then stays exact, the placer
spreads the design around the clusters, and no design cell is moved afterwards to make room.
Fixed cells keep their places through every later repair, and the spare gates are also held
``dont_touch`` from the placement stage on, so that no repair resizes them. The spare register is
not held so, since a held register stops the tree builder; it is fixed and no repair reaches it.
The clock trunks run on Metal4 and Metal5 and the spares' pins are on Metal1, and every spare
input is routed to its tie, which shows that the router reached it.

=========================================  =============  =============
Item (run C18)                             Partition      Top
=========================================  =============  =============
mean pitch (um)                            199.9          232.7
nearest two clusters (um)                  201.5          210.7
worst distance, row site to cluster (um)   217.7          268.8
worst distance, register to cluster (um)   213.0          267.2
=========================================  =============  =============

Run C21 kept C18's clusters, and its top's placement put one register
(``u_reference_broadcast.capture[12]``) 272.9 um from its nearest cluster, 2.9 um beyond the
reach, between the points that the stage sampled. Release 1.6 bounds every site and judges
every register after placement and on the final layout (section 10.3).

The mean pitch is the square root of the row area that one cluster serves. The top takes three
clusters more than its floorplan's count, since its rows lie in the spine between seven macros
and 26 clusters left a point of them 293 um from its nearest cluster; its outline follows the
partitions, not its own cells, so the three move no outline.

**Ties and chains.** Every spare input is held low except the register's reset (``RESET_B``),
which is held high: the register's clock, data, scan enable and scan input are low and its reset
is inactive. The ties stage shares these pins with the design's ties, within its fanout bound of
eight and its 40 um radius. Outputs are left open. The spare register joins no scan chain: the
stitching stage leaves out every ``spare_*`` register, so the 32 chains hold the design's
registers alone, and a fix that uses a spare register joins it to a chain or holds its scan pins
as they are.
The stage checks list the spare registers' unclocked pins apart from the design's.

**Use.** Release 1.5's change (Speckle tracker: metal-only change 1) used 12 of the top's
spares on the 1.4 base layers. Release 1.6 holds that function in the RTL, so every cluster is
whole again on the 1.6 die.

**Counting.** ``make sizes`` counts the spares apart from the design's cells, gives their share
of the placed cells' area and the worst distance from a design register to the farthest cell of
its nearest cluster, and fails if a register lies beyond the reach, if a spare is not fixed, if an input is not held by a tie cell or
routed to it, if an output drives a net, or if a spare lies nearer a strap than its clearance.

8. Clocks and timing
====================

8.1 Grade change
----------------

The long-life grade is applied by script from the installed kit at build time, and only
tightens the kit's views.

======================================  ===================================================
Item                                    Value
======================================  ===================================================
late derate, cells, slow corner         1.1235 (1.05 on-chip variation x 1.07 end of life)
late derate, cells, other corners       1.05
late derate, nets                       1.05
early derate, cells and nets            0.95 at every corner
maximum transition                      0.8 ns on data pins, 0.4 ns on clock pins
clock tree cells                        sg13g2_buf_1, buf_2, inv_1 and inv_2 barred
clock trunks                            Metal4 and Metal5 at twice minimum width and spacing
======================================  ===================================================

The derates apply to the SRAM macros as well. Setup is checked at the slow corner, and hold at
the slow and fast corners, with 0.22 ns of setup and 0.05 ns of hold uncertainty.

8.2 Stage budget
----------------

Every register-to-register stage must fit one cycle at the slow corner after scan, clock gating
and derates. With a clock-to-output of 0.41 x 1.1235 = 0.46 ns, the scan register's setup of
0.44 ns (``sg13g2_sdfrbpq_1`` as the timer reads it at slow) and 0.30 ns for local skew and
variation on the clock, a stage has 7.407 - 0.22 - 0.46 - 0.44 - 0.30 = 5.99 ns of derated
logic and wire, or about 5.3 ns of logic at the Liberty's own delays. The first plan took the
setup at 0.30 ns and the stage at 6.13 ns. A 12 x 12 multiply takes two stages, a 17 x 17 multiply at least two
and a 34 x 17 multiply three or four. The reference broadcast is registered at the spine centre,
at the partition port and at each lane.

8.3 Clock tree
--------------

The ``core_clk`` tree runs from the corner pin up the west channel and along the spine to a root
at the die centre, then in short branches to the four partition clock pins and as an H-tree to
the top's clusters. The top's registers are balanced to the partition registers. The budgets
below are for the slow corner with the derates. A trunk stage is an ``sg13g2_buf_16`` driving
600 um of double-width Metal5 and the next buffer, 82 fF in all. The wire is taken at
0.34 ohm/um, half the platform's single-width figure, and at an assumed 0.11 fF/um against
its 0.086 fF/um. The Liberty gives 0.23 ns for the buffer and the wire adds 10 ps, so a stage costs about
0.27 ns after the derate, with an output transition of 0.07 ns.

=================================================  ==========  ========  ============  ========
Segment                                            Length um   Stages    Estimate ns   Budget ns
=================================================  ==========  ========  ============  ========
pin to root: west channel and half the spine       2,600       5         1.35
root to the partition clock pins                   200         2         0.54
top, pin to partition pin                                                1.9           2.6
partition trunk from its inner end                 1,520       3         0.81
clock gate (sg13g2_slgcp_1, 30 fF)                 local       1         0.36
leaf buffers                                       local       2         0.54
partition, pin to register                                               1.7           2.0
total insertion                                                          3.6           4.6
=================================================  ==========  ========  ============  ========

The 4.6 ns budget leaves 0.5 ns against the 5.1 ns insertion limit. A clock gate drives at most
about 30 fF, which keeps its output transition near 0.2 ns, and a larger gated net is buffered
after the gate. The 0.7 ns skew limit holds over all registers, partitions included. Up to
release 1.2 it was shared as 0.3 ns inside a partition, 0.3 ns in the top (including the match
between the partition pins and the top's clusters) and 0.1 ns in reserve. Release 1.3 shares it
again from the measured figures of run C17:

=======================================================  ==========  =================
Share                                                    ns          C17 (slow, func)
=======================================================  ==========  =================
a partition's own registers, earliest to latest           0.5         0.432
the four partitions' earliest registers, among them       0.1         0.040
the top's own registers, outside the partitions' span     0.0         0.000
reserve                                                   0.1
flat skew, all registers                                  0.7 limit   0.473
=======================================================  ==========  =================

The reason is the partition's tree. The tree builder balances the seven gated branches against
the free ones coarsely, and the spread lies between whole branches, not between registers that
exchange data: in C17 the lanes' registers take 1.441 to 1.729 ns, the window's 1.599 to
1.814 ns and the tiles' clock pins 1.872 ns, with 98% of the registers between 1.577 and
1.808 ns. Hold and setup are timed on the real arrivals at both levels, so the spread costs
only the margin that the budget keeps. The top's tree is balanced to the partitions' registers by
the flow's clock balance stage, so the top's own sinks are to fall inside the span
of the partitions' registers and take no share of their own beyond it: in C17 they lie from
2.816 to 3.137 ns, inside 2.767 to 3.240 ns. The shares add to 0.6 ns, which leaves the 0.1 ns
reserve. The partition's clock check judges its own share, and the flat clock check all three.
The tree stage balances the top on a placement estimate, which on C18's routed top put the
kernel buffers' SRAM clocks 0.29 ns later than the extraction did and the other sinks 0.08 to
0.15 ns later, so the kernel buffers came 0.121 ns before the partitions' span. Each repair
round of the routed top therefore reads the sinks at its own extraction and gives one clock
buffer to any top sink before the span, narrowed by 0.020 ns at each end, and the mend stage
fails if a top sink lies outside the span on its last extraction. In run C21 the partition's
registers span 0.378 ns, the partitions' earliest registers lie within 0.047 ns of each other,
and the top's sinks lie from 2.736 to 3.011 ns, inside the partitions' 2.696 to 3.121 ns, so
the top takes no share of its own. The flat skew is 0.425 ns.
Insertion, skew, clock pin transition and trunk layers are measured flat by the project's own
scripts.

The ``ring_clk`` tree serves only the ring node and the ring end of the crossing, near the east
edge. Its insertion, estimated at about 1 ns, is small against the 20 ns port budgets.

8.4 Port budgets
----------------

The top's port budgets are given in the interface datasheet, section 2.2. Every partition data
input and output is registered at the partition boundary, so the period is split as below,
against the mean clock arrival. Each partition output leaves through an ``sg13g2_buf_4`` that is
placed and fixed on the rows at its pin, so that no partition wire lies between the last cell
and the pin, where the Liberty view could show it only as a lumped capacitance. The drive covers
the constraints' 0.040 pF and the top's wire to the unload collector, up to 0.062 pF.

=========================================  ===========  ==============================================
Partition ports                            Outside ns   Use of the outside share
=========================================  ===========  ==============================================
``bc_``, ``ld_``, ``unl_shift`` inputs     4.44 (60%)   top register, up to 1.5 mm of repeated spine
                                                        route from the loader, skew
``unl_corr``, ``unl_energy`` outputs       4.44 (60%)   route to the unload collector, setup, skew
``core_rst_n`` input                       3.70 (50%)   top synchronizer, route to four partitions
=========================================  ===========  ==============================================

A data port needs about 1.1 ns inside the partition (a buffer, the setup or the clock-to-output,
and half the skew) and about 2.1 ns in the top (a launch of 0.5 ns, 1.2 ns of repeated route and
half the skew). The 60% split gives each side about twice its need. The synchronized core reset
reaches every control register of the partition and needs a tree of its own, about 1.7 ns inside
(four repeater levels, recovery, uncertainty and skew), so the period is split evenly for it.

8.5 Clock domain crossings
--------------------------

The only crossings are the register ring handshake and the reset synchronizers. The request
and acknowledge each pass a two-flop synchronizer, and the request's address, write flag and
data are held stable from request to acknowledge, so they need no synchronizer. Every first
synchronizer stage feeds only its second stage.

9. Test
=======

The design has full scan with clock gating. Chains stay in one clock domain, without lockup
latches, and hold at most 600 flops each. Each partition has 6 chains, about 2,600 / 6 = 433
flops each. The top has 7 ``core_clk`` chains, room for 4,200 flops, and one ``ring_clk`` chain.
The chains map to the scan ports as given in the interface datasheet, section 10. In mode shift
both clocks run at 40 ns with ``scan_en`` and ``test_mode`` held at 1 by case analysis.

Chains are ordered by placement. Each chain ends at the register nearest its ``scan_out`` pin
that is not a first synchronizer stage, and begins at the register nearest its ``scan_in`` pin.
The other registers of a clock domain are cut by bearing about the level's scan ports into one
group a chain and walked out and back in 20 um rings, so that the chain returns to its pins. A
domain's chains have equal lengths, the remainder in the last. The scan outputs then leave
through their port buffers alone, and the views and flat timing read the same short wire.

On the 1.5 die the metal-only change joined its flag register to ``core_clk`` chain 26 in
metal (Speckle tracker: metal-only change 1, section 7). On the 1.6 die the flag is a
synthesized register and the stitching stage chains it like any other.

10. Release 1.6
===============

Release 1.6 lays both levels out again from the sources. Its one change of function is release
1.5's STATUS bit 6, which moves from the metal-only change into the RTL. The layout changes
close three items that lie in the base layers or in the partition's views: the normalizer's
clock structure, the spare reach and the views' guard band. The outline, the limits, the
schedule and every other structure stay as in release 1.4. The top's chains take the new flag
register, and the spare registers stay off the chains.

10.1 STATUS bit 6 in the sources
--------------------------------

``core_regs`` holds the flag ``low_confidence`` as an ordinary register of the core domain. Its
next value is the set term ``result_accepted & res_data[63]`` or the held term ``low_confidence
& !(status_write & access_wdata[6])``, so an acceptance at the edge of a clearing write wins. The
acceptance is the result buffer's own ``res_valid & res_ready``, taken without a register, so
the flag is set at the edge that transfers the result, as on the 1.5 die, and RESULTS, running
and done take the acceptance one edge later, as LOADER does an RF beat's (interface datasheet,
section 6.2). The core
reset clears the flag, and the ring reset and START keep it. VERSION reads 0x00010002.

``res_ready`` arrives 3.7 ns after the edge, so the set term is one AND gate behind it, and the
flag's D input sees the port, its input buffer, the result buffer's acceptance gate, the AND
and the OR of the held term. The budget is 7.407 - 3.7 - 0.22 (uncertainty) - 0.44 (setup of
``sg13g2_sdfrbpq_1``, section 8.2) - 0.12 (the flow's input margin) = 2.93 ns for about four gates and the
wire from the east edge to the register block. On the 1.5 die the flag's D input met setup at
slow with +1.796 ns (run C22). The result counter keeps its registered acceptance.

The testbench is release 1.5's patched bench under the cases' own names. It keeps the twelve
runs, and the same-edge test sweeps the acceptance from two edges before to two after a clear
at four or more phases of ``ring_clk`` against ``core_clk``, spread over one ``core_clk``
period, because the clear crosses the ring crossing's synchronizer. Four hand-edited copies of
the RTL (a set by a presented but untaken result, a clear that wins over a same-edge acceptance,
a ring reset that clears the bit, a bit that is not sticky) must each fail the bench.

10.2 Shared clock branches
--------------------------

The score normalizer is an eleven-stage pipeline, and each stage's registers sit behind a clock
gate of their own that passes data to the next stage's. The tree builder clusters the top's
sinks by place alone. In runs C21 and C22 it hung stage gates 1 and 11 from the east half of the
tap's H-tree and gates 2 to 10 from the west half, though the gates lie within an area of about
310 x 165 um, so that the branches of stage 1 and stage 2 share only the tap and the first H-tree
buffer. Their path then carries the late derate on about 1.9 ns of launch clock and the early
derate on about 1.4 ns of capture clock below that buffer, and the pessimism credit gives back
only the 0.229 ns of the shared part. At the tree stage of C22 (placement parasitics, slow) the
path from ``window_1[3]`` to ``exponent_2[5]`` reads +0.101 ns, and on the routed top it is the
worst path at +0.0585 ns.

The clock stage therefore moves every stage gate of the normalizer, after the tree builder, to
one tree buffer ``clock_shared_normalizer`` placed at the gates' centre. It takes its clock
from the tree net that most of the gates hung from, two tree stages above them, so the gates
keep the builder's depth. Eleven gates exceed the fanout limit of eight, so the shared buffer
drives two group buffers, stage gates 1 to 6 and 7 to 11. The balance passes raise a gate whose
branch ends after the top's window by one tree stage. A gate on a shared branch stays, because a
single raised gate puts its stage one buffer ahead of the next, and a late group is brought
inside the window by the partition feeds' delay, as any late top register is. Raising the whole
group instead moved it a full tree stage before the feeds' delay had widened the window (run
Y4). Once the passes are done, a gate whose branch ends later
than the group's median by more than its group buffer's delay moves to the shared buffer's net.
On C22's placement, at the tree stage, that is gate 1, whose gated tree has 108 registers in
three levels behind a gate output of 0.27 ns transition, and whose branch ended 0.145 ns after
the median. The pairs 1 to 2 and 6 to 7 then split at the shared buffer and every other pair at
a group buffer. The move is decided on the tree stage's estimate, whose error spreads the sinks
by about 0.07 ns, so a gate within that of the threshold can fall either way.

The paths at the group's edges change their shared clock too. The registers that feed stage 1
(the score path of the peak fitter) and those that stage 11 feeds (``normal_score``) no longer
share the gates' old H-tree halves with them. The run record therefore gives, at the tree stage
and routed, the worst setup path at slow and the worst hold paths at slow and fast into stage 1,
from stage 1 to 2, from stage 6 to 7 and out of stage 11, with their shared point and credit.
The routed repair rounds give a clock buffer to a top sink that lies before the partitions'
span (section 8.3). The group's registers arrive in the late half of the top's sinks (3.3 to
3.5 ns at the tree stage of C22, against the top's window from 2.87 ns), so no such buffer is
expected inside the group, and the run record counts any. A group that ends after the span on
the routed top fails the mend stage's span check.

The estimate of this structure on C22's placement (runs S1 to S3) is below. The pessimism credit
of the stage 1 to 2 path is the late and early delay difference of every buffer that the two
branches share.

=====================================================  ==========  ==========
Item at the tree stage, C22 placement, slow             C22         S3
=====================================================  ==========  ==========
stage 1 to 2 path slack (ns)                            +0.101      +0.249
its pessimism credit (ns)                               0.229       0.342
stage 7 to 8 path slack (ns)                            +0.213      +0.218
top's worst path (ns), ``fit_pointer`` to               +0.028      +0.030
``running_sum[12]``
=====================================================  ==========  ==========

Other pairs of gated branches are treated the same way where their paths come within 0.2 ns of
the worst at placement. At the tree stage of C22 the paths within 0.2 ns of the worst are the
normalizer's and the drift integrator's ``fit_pointer`` to ``running_sum`` paths. The latter
launch from an ungated register of the context queue and capture behind the drift integrator's
update gate; they are limited by the pointer's fan-out to 41 sum bits, which the repair stages
buffer, and do not appear among the ten worst paths of the routed top. The clock stage names
each shared group in its settings, and the run record gives the ten worst paths of the top at
slow, at the tree stage and routed, with their launch and capture arrivals, the shared clock
path and the derates' share.

The target is +0.15 ns of setup slack at slow at the top and in flat timing, and never less than
release 1.4's +0.059 ns. The top's own skew, the flat skew limit of 0.7 ns, its shares
(section 8.3) and trunk compliance stay as they are, because the shared buffer and its group
buffers are tree buffers of the tap's tree and every balance and share check reads them as such.

10.3 Spare reach
----------------

A metal-only fix may need any spare of the nearest cluster, so the reach is measured from a
register's centre to the farthest corner of the box that holds its cluster's fixed cells, as a
Manhattan distance, and the nearest cluster is the one that gives the least such distance. The
box is 26.40 x 7.56 um, so the reach to a cluster's centre is 17 um less than to its farthest
cell. Tie cells are left out of the box, because legalization moves them.

The spare stage spreads its clusters on the sampled lattice of section 7.5 with this measure. It
then bounds the reach at every site of every row piece wide enough to hold a register, at the
site pitch (0.48 um) with half a site added, and adds a cluster at the worst site until the
bound is within 270 um, up to twice the floorplan's count. Clusters never move once placed.
After placement the place stage measures every sequential cell that is not a spare, writes the
worst in its check report, and fails on any cell beyond the reach. ``make sizes`` makes the same
measurement on each level's final layout and fails in the same way.

On C22's power grid databases (run P6) the partition keeps its 23 clusters exactly, with a bound
of 241.7 um. The top gets 39 clusters, 36 spread and 3 added in pockets that the samples missed
(the channel between the kernel buffers and the band below ``u_corr0``), with a bound of 269.8
um; C22's own 29 clusters would leave 11 of its registers beyond the reach, the worst at 290.6
um. The top's spares rise from 319 to 429 cells, 1.33% of its cell area, inside the 2% cap.
Every cluster is whole on the 1.6 die, the 12 spares of the 1.5 die included.

10.4 Views' guard band
----------------------

The partition's views carry a hold guard band on their output arcs, which lessens the arcs'
delays by about twice the hold optimism that the views showed without a band against flat
timing (the integration notes, section 10). Each band is applied only at the corners and modes
where its residue was read: the data outputs in both modes at every corner, and the scan outputs
in mode shift alone, since func holds ``scan_en`` at 0. The scan outputs' hold reading in mode
shift at slow, 0.0225 ns pessimistic in C22, is traced to its pieces (the check's reading, the
band, the load, the port's slew, the arc's table) and each piece is fixed or stated with its
figures. A pessimistic reading may stand with its cause, and an optimistic hold reading never.

A band fitted to the residue of one run's views and applied to another run's could hide a
larger residue only if the check did not judge the banded views, which it does: the ``abstract``
check compares the released, banded views with flat timing at every port, mode and corner, fails
beyond 0.025 ns, and fails on any hold optimism at all, so a residue above its band fails the
release run. The run record also gives the residue of the release run's views without a band,
port by port, against the band.

10.5 Figures held
-----------------

Every figure below must stay within its limit and be no worse than release 1.4's (run C21), or
the run record names the path and the cause and the item stays open until a clean run restores
it. The partition's outline is sized to 52% utilization, and its cells have filled it to
52.15% since release 1.3. Flat timing holds the partition's own paths, whose worst is the
partition's +0.131 ns, and release 1.6 does not change the partition's timing, so the flat aim
is +0.131 ns and the top's is +0.15 ns.

=============================================  ===================  ====================
Figure                                         Release 1.4 (C21)    Limit
=============================================  ===================  ====================
partition setup, slow / hold, fast (ns)        +0.131 / +0.059      0 / 0
top setup, slow / hold, fast (ns)              +0.059 / +0.069      +0.15 aimed / 0
flat setup / hold (ns)                         +0.059 / +0.064      +0.131 aimed / 0
hold at slow, both modes, every level          met                  0
setup and hold in mode shift, every level      met                  0
partition utilization                          52.15%               52% (sized to it)
die area (um2)                                 7,062,178            outline
plain channel (um)                             39.84                40
flat ``core_clk`` skew / insertion (ns)        0.425 / 3.121        0.7 / 5.1
clock pin transition (ns)                      below 0.4            0.4
node cycles / result latency (cycles)          2,304 / within 96    2,304 / 96
hand-off set                                   34 files, equal      34, equal sums
                                               sums
=============================================  ===================  ====================
