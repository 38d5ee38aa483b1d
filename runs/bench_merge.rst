======================================================
Run F1: the testbench with STATUS bit 6 in the sources
======================================================

Release 1.6 holds STATUS bit 6 in the RTL (review row R39), so the testbench that release 1.5
built from its patch moves into ``tb/`` and ``model/``. The bench stays 1.5's, changed where the
merge needs it and where review rows R41 and R42 ask for more. F1 is the bench on the merged
sources, the same-edge sweep at four ring phases and the four hand-edited RTL copies of review
row R40, run on commit 2a186c6's sources.

1. The merge
============

The baseline is the bench that release 1.5's make built (commit a334df4's ``tb/`` and ``model/``
with its bench patch applied). The merged bench differs from it as below.

==========================  =======  =========  ===================================================
File                        Added    Removed    Change
==========================  =======  =========  ===================================================
``tb/tracker_tb.sv``        122      83         VERSION 0x00010002; cases read under their own names
                                                (no ``+vectors=``); the edge sweep's tasks replaced
                                                by ``edge_set``, ``edge_read``, ``edge_clear``,
                                                ``edge_start``, ``edge_cut`` and ``edge_loader``; a
                                                single-beat mode of the RF source
``model/make_cases.py``     83       44         case prefix and shared scripts removed; the sweep's
                                                expected values written by the model at each phase
``model/tracker_model.py``  1        1          VERSION 0x00010002
==========================  =======  =========  ===================================================

The nine older cases differ from release 1.5's ``eco1_*`` scripts only in their VERSION reads,
and the ``confidence`` and ``confidence_reset`` cases are byte for byte release 1.5's. Every case
is written by ``model/make_cases.py`` and says so. The model's own tests pass (20 passed, 1
expected failure).

2. Same-edge sweep and LOADER
=============================

The sweep no longer searches for the performing edge on the RTL. The model works it out: a
locked frame's bits arrive on the next 56 ring edges, the frame executes on the 57th, the
request rises on the 58th and the core side performs the access four ``core_clk`` edges later,
so the performing edge is P = floor((58 x 40 + phase) / 7.407) + 4. At each phase the script
holds the exact value expected at each step, from two edges before P to two after. The table
gives the readings of the unedited RTL, which match the model at every step. The offsets are
the acceptance edge less P.

==========  ===  ==============  ======================  ====================================  ============
Phase ns    P    RESULTS -2/-1   STATUS -2, -1, 0, +1    LOADER -2, -1, 0, +1                  Clear -2..+2
==========  ===  ==============  ======================  ====================================  ============
0.9         317  1 / 0           42, 41, 01, 01          10040001, 10040000, 30040000,         02, 02, 42,
                                                         10040000                              42, 42
2.8         317  same            same                    same                                  same
4.6         317  same            same                    same                                  same
6.5         318  same            same                    same                                  same
==========  ===  ==============  ======================  ====================================  ============

LOADER takes an accepted RF beat one edge after it is transferred, so its edge test offers one
beat at a chosen edge and reads LOADER at that edge and the edges around it (interface
datasheet, section 6.2). The ``rf_ready`` bit is masked in that read. The simulator runs
``core_clk`` at 7.408 ns (1 ps rounding), and the phases are chosen so that 7.406 to 7.408 ns
gives the same P, with at least 0.39 ns to spare. The run takes about 4.7 s, so it runs with
``+watchdog_us=8000``.

3. Hand-edited copies
=====================

``make bench-faults`` copies ``rtl/`` to ``build/bench_faults/NAME/``, applies one patch from
``tests/cases/bench_faults/`` and runs the twelve bench runs with Verilator (``--binary
--timing``). Each copy must fail. The copies are not design sources. The table gives the runs
that failed and one failing line of each.

=====================  ============  ===============================================================
Copy                   Runs failed   Failing line
=====================  ============  ===============================================================
``set_untaken``        3 of 12       ``STATUS read 00000041: bit 6 is 1, but the results accepted
                                     say 0`` (confidence, confidence_edge, confidence_reset)
``clear_wins``         1 of 12       ``phase 0.900 ns, clear with the result taken at edge 317,
                                     STATUS 00000002, expected 00000042`` (confidence_edge, at all
                                     four phases)
``ring_reset_clears``  3 of 12       ``STATUS read 00000022: bit 6 is 0, but the results accepted
                                     say 1`` (confidence_edge, confidence_reset, reset_ring)
``not_sticky``         11 of 12      ``STATUS read 00000002: bit 6 is 0, but the results accepted
                                     say 1`` (every run but reset_both)
=====================  ============  ===============================================================

The unedited RTL fails no run (``tests/bench_faults/run.sh --reference``). The script was seen
to fail on a patch that does not apply (exit 2) and on a copy whose edit changes nothing (exit
1). Only the same-edge steps of ``confidence_edge`` catch ``clear_wins``.

4. Sign-off of the bench
========================

``signoff run --only lock,design,bench,coverage,mutants`` on the merged sources, each in its own
folder, passed every check that it ran.

==============  ==========  ===================  =============================
Level           Bench       Mutants (all, ctl)   Coverage (line, branch)
==============  ==========  ===================  =============================
``correlator``  12 of 12    29 of 30, 16 of 20   100% (124/124), 100% (26/26)
``tracker``     16 of 16    27 of 30, 16 of 20   100% (1132/1132), 100% (476/476)
==============  ==========  ===================  =============================

The top's seven surviving mutants are the ones that survived on release 1.5's changed top, so
no test needed a change. The default draw still places no mutant in the flag's terms, which the
hand-edited copies stand in for.
