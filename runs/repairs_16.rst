=================================================
Speckle tracker: repairs of the release 1.6 top
=================================================

1. Faults and mends
===================

Three faults of the top's RTL and one of the flow were found by simulation and by reading the
sources after release 1.6 (design review rows R52 to R55). The partition's RTL does not change.
The table gives each fault, its mend and the test that covers it.

=====  ====================================================  =======================================  ==============================
Row    Fault                                                 Mend                                     Test
=====  ====================================================  =======================================  ==============================
R52    ``rf_ready`` fell after any cycle in which it was      next ``rf_ready`` and ``pace`` chosen    bench ``backpressure``, and
       high, taken or not, so a source that offered at        from ``rf_valid && rf_ready`` in         the rule checked on every
       another phase was locked out                           ``tile_loader``                          offer of every run
R53    a NODE_STATE write was acknowledged two edges after    ``tbl_ack`` of a write raised in         bench ``reset_core``, reply
       the macro took it, so a core reset between them        RING_ACCESS, whose ending edge writes    sweep against a read-back
       replied a performed write as dropped                   the macro
R54    a core reset cleared the selects of the tables'        ``ring_port``, ``ring_upper`` and        ``tests/node_table``
       address, data and mask with their enables              ``store_closure`` without reset,
                                                              ``fit_pointer`` cleared at an edge
R55    the scan flush simulated the placed netlist            ``scan-flush`` reads each level's        the release run's flush
                                                              hand-off netlist
=====  ====================================================  =======================================  ==============================

2. Tests before and after the mends
===================================

The testbench's new sections and the unit test were written from the datasheet and run on the
RTL of release 1.6 (commit 0babb64) and on the mended RTL. ``signoff run --only
lock,design,bench`` on the release 1.6 RTL failed 13 of 16 bench items. Lines from the failing
runs:

.. code-block:: text

   BENCH FAIL backpressure: rf_ready low for an offered beat: stream node 0 beat 0, 1 cycles after the run opened
   BENCH FAIL backpressure: timeout: 0 of 2 results after 13824 cycles (0 of 2 nodes loaded)
   BENCH FAIL backpressure: rf_ready low for an offered beat: stream node 1 beat 503, 1440 cycles after the run opened, 2 after the last beat taken
   BENCH FAIL reset_core: reply sweep: core reset 130.0 ns after the write's last bit: reply 0, word 6d00001c (old 6c000000, written 6d00001c)
   reply sweep: 195 core resets: 109 completed with the new word, 80 dropped with the old, 6 dropped with the new, 0 completed with the old, 0 other
   BENCH FAIL workload: rf_ready low for an offered beat: stream node 1 beat 49 ... 167 offered beats refused

Kernel beats offered one cycle in four passed at one of the four phases and locked the run
out at the other three. The existing core sweep of ``reset_core`` caught the late acknowledge
too, at step 25 (129.8 ns after the last bit). The unit test failed in both of its cases:

.. code-block:: text

   77.400 ns table 0: A_ADDR moved from 5 to 16 with its write enabled at reset
   77.700 ns ...gen_table[0].u_table.u_macro: word 16 written while word 5 was being written
   8358.000 ns table 1: A_ADDR moved from 17 to 16 with its write enabled at reset
   NODE TABLE FAIL: case 1 (NODE_STATE write of node 5), 5 fault(s); case 2 (write-back of node 17), 7 fault(s)

Its table model takes the enables 0.5 ns after the address, data and mask, and the reset is
asserted 0.3 ns before the edge that ends the write cycle. Putting back any one of the removed
resets (``fit_pointer``, ``store_closure`` or ``ring_upper``) failed it again.

On the mended RTL (commit 4b54a13) every bench run passes, the reply sweep gives 115 writes
completed with the new word and 80 dropped with the old, all six one-node runs load their node
in 720 cycles (721 where the source itself holds the last beat a cycle), and the unit test
prints ``NODE TABLE PASS``. ``signoff run --only lock,design,bench,coverage,mutants`` on the
top passed every check that it ran: bench 16 of 16, coverage 7 of 7 and mutants. Run C27's
sign-off gives 27 of 30 and 16 of 20 at the top (Clean runs: make signoff from a checkout,
section 27). Two hand-edited copies keep the bench's view of R52 and R53 (``make bench-faults``):

.. code-block:: text

   ready_from_offer: FAIL test=backpressure (rf_ready low for an offered beat ... timeout: 0 of 2 results)
   ready_from_offer: 2 of 12 runs failed
   late_write_ack: FAIL test=reset_core (core sweep step 25 ... write reported dropped but performed)
   late_write_ack: 1 of 12 runs failed

Run F2 is ``make bench-faults`` on commit 4b54a13's RTL with all ten copies. Each fails at
least one run, while the unedited RTL passes every bench run in C27's sign-off:

==================  ===================
Copy                Runs failed (of 12)
==================  ===================
clear_any_write     3
clear_wins          1
late_write_ack      1
not_sticky          11
ready_from_offer    2
registered_accept   2
ring_reset_clears   3
set_ignores_flag    3
set_untaken         3
start_clears        5
==================  ===================

3. Limits of the tests
======================

The bench cannot see the loader's buffers, so its rule check counts a buffer as free only
while at most one loaded node has no result, and refusals with two results pending are not
judged. The reply sweep runs with no tracking run active, and the ring-to-core phase is not
set per trial. Its pass rule also fails a word that is neither the old nor the new one, which
the datasheet allows for a reset during the write (section 8.1); none was seen. The unit test's
0.5 ns and 0.3 ns are chosen values, not read from the layout, and it covers one NODE_STATE
write and one write-back. The design check of ``signoff`` allows 12 bench runs, so the new
sections extend ``backpressure`` and ``reset_core`` rather than adding runs.
