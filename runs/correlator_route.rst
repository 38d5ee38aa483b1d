=====================================================
Run R1: partition through routing and first sign-off
=====================================================

1. Flow
=======

The partition was taken from its detailed placement through the clock tree, global and detailed
routing, fill and GDS by ``make correlator`` stages ``cts``, ``grt``, ``drt``, ``final`` and ``gds``
(8 threads). The table gives each stage's figures from its report in ``build/correlator/``.
Setup is at the slow corner, hold at the fast corner.

=====================  ==========  ==========  ========  ==========  ========
Stage                  Setup (ns)  Hold (ns)   Overflow  Router DRC  Time (s)
=====================  ==========  ==========  ========  ==========  ========
cts, before repair     -0.237      -0.487      --        --          --
cts, after repair      -0.008      +0.005      --        --          110
grt                    -0.988      -0.015      0         --          221
drt and final          -0.015      -0.036      0         0           734
=====================  ==========  ==========  ========  ==========  ========

Repair after the tree removed 168 chained rebuffer cells that setup repair had strung on side
paths, as the kit notes warn, and repaired setup again without new buffers. Global routing read
about 1 ns worse than the tree stage, and the extracted layout recovered to -0.015 ns.

2. Sign-off
===========

``signoff run signoff/correlator.toml --out build/so_correlator -j 8`` on this layout ended
``SIGNOFF OPEN``. Every check passed or is on the pending list. The checks that passed include
gatesim, equiv, rtl, crossings, placement, macros, grid, routing, antenna, power, ir, drc, lvs,
corners, parasitics, clocks, sdc, constrained and exceptions. The open items are these.

* slack: ``-0.22902 ns (at least 0), g_lane[4].u_lane.corr_product[0]$_DFF_P_/Q to
  g_lane[4].u_lane.corr_total[33]$_DFF_P_/D; 27 of 5391 endpoints miss, by 2.318 ns in all``.
  The flow's own extraction read -0.015 ns on the same path, so sign-off's parasitics are about
  0.2 ns heavier on the lanes' 34-bit accumulate.
* electrical: two tile read outputs drive up to 82.4 fF against the SRAM's 64 fF, one tile write
  enable has a 0.63 ns slew against 0.60 ns, one clock buffer of the window's gated clock drives
  32 sinks against the kit's fanout limit of 8, and 128 partition ports meet logic with no buffer
  between.
* structure: ``bc_align[1:0]`` is unread at 8 lanes, because every lag group then starts word
  aligned.
* record: ``runs/signoff.csv`` has no row yet.

After the run, ``bc_align`` was listed under ``[[allow]]`` with its reason, and
``signoff run signoff/correlator.toml --only structure`` on the same layout passed
(``7 of 7 items passed``).

The figures of the run are given in the following table.

==========================  ====================
Figure                      Value
==========================  ====================
setup slack, slow           -0.229 ns
hold slack, worst corner    +0.006 ns (fast)
clock latency (slow)        1.52 ns
clock skew                  0.28 ns
clock-pin slew (typical)    74 ps
utilization                 51.5%
outline                     1,587.36 x 699.30 um
router violations           0
DRC violations              0
static drop                 1.34 mV (0.11%)
power (workload)            38.1 mW
mutants caught              29 of 30, 16 of 20
line, branch coverage       100%, 100%
==========================  ====================

3. Runs R2 and R3: sign-off parasitics in the flow, wider carries, kept lane registers
======================================================================================

R1's flow read -0.015 ns where sign-off read -0.229 ns. Sign-off extracts with cut resistances
that the platform's LEF leaves out (Via1 to Via4 at 20 ohm, Cont 22, TopVia1 4, TopVia2 2.2) and
scales the nominal capacitance by 1.12 and 0.88 for the slow and fast corners. The flow now does
the same (``flow/extract.tcl``). Read back on R1's routed layout, it gave -0.229 ns, the sign-off
figure to the picosecond.

The failing path was a 34-bit ripple carry of 34 ``nand3`` stages, from ``corr_product[0]`` to
``corr_total[33]``. A trial on the lane alone gave these arrival times at the slow corner, without
wires or derates.

==========================================  ===========  ==============
Synthesis of ``corr_lane``                  Arrival      Area (um2)
==========================================  ===========  ==============
stock carries (Brent-Kung, then ABC)        4.96 ns      35,917
Kogge-Stone on every adder                  4.15 ns      37,481
Kogge-Stone on adders of 30 bits and more   4.32 ns      37,525
==========================================  ===========  ==============

Only the partition's 30-bit and wider adders, which are the lane accumulators, were given
Kogge-Stone carries (``correlator_PREFIX_ADDER_WIDTH``). That added 1,596 logic cells, and the
outline followed the area to 1,598.40 x 706.86 um. The same run added a buffer at every port
(97 inputs, 74 outputs), raised the slew and load margins of repair to 20% and 30%, split any
tree net above the fanout limit after the tree (none was left this time), and added the
extraction stage ``rcx`` and a repair stage ``eco`` on the routed layout.

R2 was routed with +0.008 ns of setup at sign-off's parasitics. Its repair stage then inserted a
fanout buffer (``sg13g2_buf_1``) that drove 130 fF of real wire at a 0.82 ns slew, which the timer
could not see, because new nets have no extracted parasitics. The final layout read -0.251 ns on
``g_lane[4].u_lane.corr_low[16]``, from ``g_lane[0].u_lane.reference_q[5]``. Synthesis had merged
the eight lanes' copies of the reference operand register into one flop, which fed the
multipliers of all eight lanes across the partition. The copies, and the lanes' pass flags, are
now kept apart (``correlator_KEEP_REGISTERS``, 98 flops more, 2,731 in all), and the repair
stage mends setup by sizing only.

R3 (outline 1,609.92 x 714.42 um) read +0.064 ns of setup and -0.014 ns of hold at the fast
corner after routing, with the scan enable free. The repair stage inserted 9 hold buffers and
routed again with no marker. Its whole sign-off run (``build/so/correlator``) passed setup and
hold at every corner, the port buffers, the fanout limit and DRC. It failed on these.

* parasitics and lvs: ``38 opens: core_clk is in 2 pieces, the smallest with
  clkbuf_0_core_clk/A``. The second detailed route of the repair stage rewrote the trunk nets
  (``core_clk`` went from 10 segments to 7), and left 38 of them open with no router marker.
* electrical: ``u_tile_control.g_tile[1].u_tile.u_macro/A_DIN[46] 0.6125 ns (at most 0.5952)``,
  behind a hold buffer of the repair stage.

The repair stage now keeps the routed layout whenever it finds nothing to repair, and hold is
repaired after the tree with 0.08 ns in hand instead of 0.03 ns, to cover the 14 ps that the
routed scan data paths lacked. Whether the repair stage's second route can keep the trunks
intact is not known, and it is listed as a weakness.

4. Runs R4 and R5: trunks routed afresh, repair in rounds
=========================================================

R4 repaired hold after the tree with 0.08 ns in hand. Its routed layout read +0.093 ns of setup
and -0.021 ns of hold at the fast corner with the scan enable free, and a port buffer
(``input7318``) whose net reached a 0.89 ns slew. The repair stage now also routes the trunk nets again from their guides, and
runs ``repair_design`` at no margin. After its round, sign-off passed routing, parasitics and LVS
(the 38 opens of R3 were gone), and setup and hold at every corner. Electrical still failed on one
net: ``fanout7750/A 1.016 ns (at most 0.8)``, 9 pins of the net behind ``fanout8692``, whose route
the repair round had lengthened.

R5 runs the repair in rounds (``flow/eco_rounds.sh``, ``ECO_ROUNDS`` 3), each extracting the
layout of the round before in a session of its own. The table gives the flow's figures at
sign-off's parasitics, with the scan enable free.

=====================  ==========  ==========  ============  ==========
R5 stage               Setup (ns)  Hold (ns)   Nets routed   Router DRC
=====================  ==========  ==========  ============  ==========
cts, after repair      +0.219      +0.069      --            --
grt                    -0.447      -0.033      --            0 overflow
drt                    +0.093      -0.021      all           0
repair round 1         +0.096      +0.023      172           0
repair round 2         +0.096      +0.023      163           0
repair round 3         kept        kept        none          --
=====================  ==========  ==========  ============  ==========

The first whole sign-off run on this layout (``signoff run signoff/correlator.toml --record --out
build/so/correlator -j 8``) passed every check but one, the pending row of the utilization goal,
which the layout now met (51.29% against at least 51). With the row removed, the same command
on the same layout (run R6) ended as follows.

::

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ====================
Figure (R6)                 Value
==========================  ====================
setup slack, slow           +0.096 ns
hold slack, worst corner    +0.069 ns
clock latency (slow)        1.51 ns
clock skew                  0.30 ns
clock-pin slew (typical)    63 ps
utilization                 51.3%
outline                     1,609.92 x 714.42 um
static drop                 0.10%
power (workload)            39.9 mW
==========================  ====================

5. Next
=======

The outline is sized with 15% of growth for scan, the tree and repair, and the routed partition
came out at 51.0% utilization instead of 52%. The next outline takes the growth that these runs
measured. The own trunk-compliance report still fails (see ``signoff/pending``), because the
router reaches the tree buffers' Metal1 pins on Metal2 and Metal3.
