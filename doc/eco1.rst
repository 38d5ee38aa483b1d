==============================================
Speckle tracker: metal-only change 1 (ECO 1)
==============================================

1. Change
=========

Release 1.5 adds STATUS bit 6, "low confidence seen", and reads VERSION 0x00010001, as the
interface datasheet gives in sections 6.2 and 6.5. This document is the record of that change.
Its patches, script, make rules and sign-off configuration named below are those of commit
0f0c413, from which release 1.5 builds (run C22); release 1.6 holds the function in its sources
and no longer builds the change. The change is made on release 1.4's routed
top in metal and vias alone, with spare cells that the top has carried since release 1.3. The
partition, the base layers, the clock tree's cells and every cell's place stay as released.

Release 1.4's RTL, model, testbench, bench data, constraints and flow scripts stay unchanged,
so that make still builds 1.4's databases. The RTL change is ``eco/eco1/rtl.patch`` and the
testbench and model change is ``eco/eco1/bench.patch``, which make applies to a copy under
``build/eco1/src``. The change itself is ``eco/eco1/eco.py``, which runs on
``build/tracker/final.odb`` and hands the edited database to the flow's own routing, fill,
extraction and GDS steps (``eco/eco1/eco.mk``). Its sign-off configuration is
``signoff/tracker_eco1.toml``.

2. RTL
======

The register block gains one register and one input. ``result_flag`` is ``res_data[63]``, the
head result entry's bit 63, which the result port drives from a flop.

.. code-block:: systemverilog

   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
       low_confidence <= 1'b0;
     end else begin
       low_confidence <= (result_accepted && result_flag)
                      || (low_confidence && !(status_write && access_wdata[6]));
     end
   end

STATUS reads ``{25'd0, low_confidence, cut_before, cut_after, config_error, start_ignored,
done, running}``, and the package's ``VERSION`` becomes ``32'h0001_0001``. Nothing else
changes.

3. Where the acceptance is taken
================================

``res_ready`` is an input with a 3.7 ns budget, and the result counter registers the acceptance
before its 32-bit increment for that reason. The flag needs only an AND and the sticky term,
so it takes the acceptance as the result buffer forms it, ``!(res_valid & res_ready)`` on the
``sg13g2_buf_8`` that already fans it out to the entries (net ``net12415``), and bit 63 from the
head entry's register. The flag is then set at the edge that transfers the result, as the
datasheet states, with no second register. RESULTS, which registers the acceptance first, counts
the same result one edge later (interface datasheet, section 6.2).

Bit 63 is registered at the result port on the east edge, about 1 mm from the register block.
It is inverted by the spare inverter of the cluster nearest that register and driven across by
that cluster's ``sg13g2_buf_4``. The following table gives the new paths' slacks on run X1
(section 9), extracted, with the grade change's derates.

==================================================  ========  ========  ========  ========
Endpoint (start)                                    Setup     Setup     Hold      Hold
                                                    slow      fast      slow      fast
==================================================  ========  ========  ========  ========
flag register D (``res_ready``)                     +1.796    +2.781    +0.437    +0.142
flag register SCD (``u_ring_target.state[0]``)      +6.386    +6.858    +0.473    +0.166
``access_write`` SCD (flag register)                +6.360    +6.861    +0.500    +0.163
``ack_rdata[6]`` D (``tbl_node[8]``, own Q)         +1.421    +5.028    +0.741    +0.267
``ack_rdata[0]`` D (``tbl_node[8]``, own Q)         +1.343    +5.055    +0.705    +0.256
==================================================  ========  ========  ========  ========

The flag's setup slack equals release 1.4's figure for ``result_taken``, the counter's register,
because both are limited by the same input. The long leg reaches the ``sg13g2_nor2_1`` with
0.395 ns of transition at the slow corner, under the 0.8 ns limit.

The change also loads existing nets. The following table gives, for each, the worst transition on
its pins at the slow corner and the worst slack of the paths through its driver (setup at slow,
hold at fast), on release 1.4 (run C21) and with the change (run X1).

================================================  =========  =========  =========  =========  =========  =========
Net                                               C21 slew   C21 setup  C21 hold   X1 slew    X1 setup   X1 hold
================================================  =========  =========  =========  =========  =========  =========
``_09316_`` (address == STATUS)                   0.122      +2.748     +0.585     0.537      +1.896     +0.463
``_12935_`` (read qualifier)                      0.285      +4.030     +0.443     0.395      +3.763     +0.459
``_09362_`` (address[13:2] != 0)                  0.154      +2.969     +0.395     0.505      +2.191     +0.490
``_13299_`` (address[1:0] == 0)                   0.132      +4.016     +0.454     0.592      +3.322     +0.534
``net10930`` (STATUS write qualifier)             0.438      +3.289     +0.477     0.508      +3.211     +0.496
``net12415`` (not accepted)                       0.095      +0.384     +0.140     0.108      +0.350     +0.142
``_13454_`` (bit 6 read term)                     0.370      +3.418     +0.413     0.586      +2.626     +0.547
``net10543`` (bit 0 read term)                    0.156      +3.020     +0.408     0.372      +1.896     +0.556
``access_wdata[6]``                               0.095      +5.788     +0.162     0.199      +5.608     +0.196
``entry_data[63]`` (``res_data[63]``'s register)  0.086      +2.631     +0.172     0.166      +2.502     +0.199
``net12257`` (core reset)                         0.276      +2.146     +1.521     0.449      +1.944     +1.571
``net13530`` (scan enable)                        0.286      --         --         0.335      --         --
``_00472_`` (chain link)                          0.119      +3.477     +0.189     0.115      +3.473     +0.166
================================================  =========  =========  =========  =========  =========  =========

The tightest is the acceptance, whose path from ``res_ready`` into the head entry's clock gate
loses 34 ps and keeps +0.350 ns. Five nets driven by small design gates 150 to 290 um from the
cluster rise to between 0.505 and 0.592 ns of transition, above the 0.4 ns that section 7.5 of
the specification uses to size the reach and within the 0.8 ns limit. A spare buffer beside
the cluster would not shorten those legs, so none is used. The top's worst setup path, in the
normalizer, does not pass through any of these nets and keeps its slack.

4. Gates
========

The function maps to eleven gates and the spare register. The design nets that the gates read
are release 1.4's, named in the script, and each is proved first by enumerating every
assignment of its support (table in section 6).

========================  ===================  ==============================================
Spare                     Output               Function
========================  ===================  ==============================================
``spare_21_inv_1_6``      result_flag_n        ``!res_data[63]``
``spare_21_buf_4_7``      result_flag_n_far    the same, driven 1.08 mm west
``spare_13_nor2_1_3``     low_confidence_set   ``res_valid & res_ready & res_data[63]``
``spare_13_nand3_1_4``    low_confidence_keep  ``!(STATUS write & access_wdata[6])``
``spare_13_a21oi_1_5``    ..._next_n           ``!(set | low_confidence & keep)``
``spare_13_inv_1_6``      ..._next             the flag register's D
``spare_13_sdfrbpq_1_0``  low_confidence       the flag register
``spare_13_nand2_1_2``    status_flag_n        ``!(address == STATUS & low_confidence)``
``spare_13_mux2_1_1``     status_bit6          ``!access_write & !tbl_req & address == 5 & flag``
``spare_13_xor2_1_0``     status_read6         the register read term of bit 6, joined
``spare_13_mux2_1_2``     version_select_n     ``!(address == 0)``
``spare_13_xnor2_1_1``    version_read0        the register read term of bit 0, joined
========================  ===================  ==============================================

The acknowledge data register ``ack_rdata[k]`` loads ``access_rdata[k]`` through its
recirculation select. Bit 6's register read term (``_13454_``) and bit 0's (``net10543``) each
feed one gate inside that select, so a new term joined to them is taken only when a register
read is acknowledged, and never for a node table read or a write, which the read qualifier
``!access_write & !tbl_req`` excludes. Both terms read 0 for the address that gains the new bit
(STATUS bit 6 and VERSION bit 0 read 0 on release 1.4), so the OR with the new term is an XOR,
and a spare XOR and XNOR serve. The VERSION select is taken in its inverted sense,
``low-address-clear ? high-address-set : 1``, from a 2:1 select with one input on a tie-high,
so that the XNOR gives the OR.

5. Clusters and nets
====================

The logic takes cluster 13 at (2218.1, 1100.8) um, the cluster nearest the joined nets' centre
(84.2 um from it), and uses 10 of its 11 cells. Cluster 21 at (3114.8, 1270.9) um, 120.7 um from
the result flag register, gives the inverter and the buffer. Distances from each spare to what it
drives on run X1, as the script reports them:

========================  =====================================================  ========
Spare                     Drives                                                  um
========================  =====================================================  ========
``spare_13_sdfrbpq_1_0``  ``spare_13_nand2_1_2/B``, ``spare_13_a21oi_1_5/A1``,    4, 11, 20
                          ``access_write$_DFFE_PP_/SCD``
``spare_13_xor2_1_0``     ``_37416_/A2`` (bit 6's select)                         97.2
``spare_13_xnor2_1_1``    ``_37507_/A`` (bit 0's select)                          109.6
``spare_21_buf_4_7``      ``spare_13_nor2_1_3/B``                                 1,075.9
others                    gates of their own cluster                              2 to 22
========================  =====================================================  ========

The script breaks and makes these connections. Every spare input that it uses leaves its tie
net, and the tie nets keep their other pins.

=======================================  ==============================  ====================================
Pin                                      Was on                          Now on
=======================================  ==============================  ====================================
``_37416_/A2``                           ``_13454_``                     ``eco1_status_read6``
``_37507_/A``                            ``net10543``                    ``eco1_version_read0``
``access_write$_DFFE_PP_/SCD``           ``_00472_`` (state[0]'s Q)      ``eco1_low_confidence``
flag register CLK                        tie low                         ``clknet_leaf_78_clock_tap13735_regs``
flag register RESET_B                    tie high                        ``net12257`` (core reset tree)
flag register SCE                        tie low                         ``net13530`` (scan enable tree)
flag register SCD                        tie low                         ``_00472_``
``spare_13_mux2_1_2/A0``                 tie low                         ``tie_tiehi_310_net``
other inputs of the used spares         tie low                         the new nets and the joined nets
=======================================  ==============================  ====================================

**Clock.** The flag register hangs on ``clknet_leaf_78_clock_tap13735_regs``, a leaf of the
register block's tree that clocks ``threshold[11:14]``. It had 4 sinks, so it keeps within the
fanout limit of 8. The script takes the nearest leaf of the register block with room, and the
leaves that clock the register block's own status and counter registers already have 8. Its pin sees
0.038 ns of transition at the slow corner against the 0.4 ns limit. The leaf is the only tree
net that changes, and no tree cell is added, moved or resized.

**Reset and scan enable.** The register takes the synchronized core reset from the nearest net
of its buffer tree with room (``net12257``, 6 pins before), and the scan enable from the nearest
scan-enable net with room (``net13530``, 7 pins before). Every joined net stays within the
fanout limit of 8; the fullest are ``net12415``, ``net13530`` and ``net10930`` at 8, 8 and 7.

6. Proofs in the script
=======================

The script stops before any edit unless each design net carries the function that the change
needs. Each is enumerated over every assignment of its support, with the cells' functions from
the slow Liberty. Register outputs go by the register's name.

==============================================================  =======
Net and function                                                Inputs
==============================================================  =======
``_09316_`` is address == 0x0005 (STATUS)                       14
``_12935_`` is ``!access_write & !tbl_req``                     2
``_09362_`` is address[13:2] != 0                               14
``_13299_`` is ``!address[1] & !address[0]``                    2
``net10760 & net10930`` is the STATUS write that clears bit 5   20
``net12415`` is ``!(res_valid & res_ready)``                    2
``_13454_`` is 0 on a register read of STATUS                   21
``net10543`` is 0 on a register read of VERSION                 22
``res_data[63]`` is driven from ``res_data[63]$_DFF_P_``        --
==============================================================  =======

The STATUS write is checked against the next state of bit 5, so the new bit's clear is the same
term as that of bits 2 to 5. The whole change is then proved by sign-off's ``equiv`` against the
patched RTL synthesized by the flow's own script, register by register, and by ``rtl`` against
the patched RTL.

7. Scan
=======

The flag register joins core_clk chain 26 between ``u_ring_target.state[0]`` and
``access_write``, the chain link nearest the cluster (a detour of 15.1 um). The chain grows
from 533 to 534 registers, and the top's core_clk chains become 533 x 5, 534 and 532, a spread
of 2 against the partition's 5. Chain 30, the one with 532, passes no nearer than 606 um to the
cluster, and a detour of 1.2 mm from a ``sg13g2_sdfrbpq_1`` was not taken for one shift cycle.
The scan flush runs every chain with the lengths of the ECO's own chain report.

8. What the checks compare
==========================

``[frozen]`` starts from ``build/tracker/final.odb``, release 1.4's routed top, and keeps
ports, pins and their order, outline, placement, base layers and the clock tree. Only the flag
register stands under ``except``, as the clock tree's new sink. The kept layers are TopVia1,
TopMetal1, TopVia2 and TopMetal2, the grid's, and the change's wires lie on Metal1 to Metal5 and
Via1 to Via4. The trunks are judged by the top's clock check on the changed top, which holds
every trunk segment to Metal4 and Metal5 at the trunk rule's width and spacing.
``equiv`` compares the final netlist with ``files.synth``, the patched RTL synthesized by
``flow/synth.tcl``, and ``rtl`` with the patched RTL of ``designs/tracker_eco1.json``. Scan is
compared in functional mode, as at release 1.4.

9. Runs
=======

Run X1 is the change on a copy of run C21's build, through routing, fill, extraction and GDS,
with the change's own checks and its sign-off configuration. The router left no DRC marker and
no antenna miss, and the extraction found every net in one piece. The script touches 32 nets,
and the router rerouted three more that it did not touch (``_12690_``, ``net13475`` and
``net13725``), so ``frozen`` counts 35. The top's worst setup slack at the slow corner is
+0.0585 ns and hold at the fast corner +0.0275 ns, equal to C21's at four decimals. The clean
run C22 rebuilt release 1.4's top byte for byte and repeated the change line for line. Its
sign-off of ``tracker_eco1`` passed with +0.05848 ns setup at slow, 0.04 ps under release 1.4's
+0.05852 ns on the same normalizer path, because the long leg and the rerouted clock leaf pass
within 5 um of two trunk nets of that path's launch branch and add 0.03 and 0.05 fF to them.
That item stays open (Speckle tracker: release notes, section 10).
