=======================================
Speckle tracker: design review record
=======================================

1. Findings
===========

The architecture was reviewed against the requirements alone, in two rounds. The first round (rows R) worked ordinary operation, limits and mode
changes, and the budgets through concrete cases. The second round (rows S) reviewed the
corrected architecture in the same way. A third round (rows R11 to R15) read the layouts and run
records of the first full pass, and its last column names the runs. A fourth round (rows R16 to
R18) read release 1.0 at its release commit, with one ``make signoff`` from a clean checkout of
that commit, a fifth (rows R19 and R20) read release 1.1's documents and records, a sixth (rows R21
to R23) read release 1.2's, a seventh (rows R24 to R27) read release 1.3's, and an eighth (rows R28 to R30) read release
1.4's. Rows R31 to R38 come from the review of metal-only change 1's plan, and from its bench.
Every fault below was shown with its failing case. R28 to R30 lie in the base layers or in the
partition's views, so they stay open through a metal-only change and go to the next release
that lays either level out again; every other fault is fixed in the specification, the
interface datasheet or the change's plan. The last column names the testbench run
(``+test=NAME``) or the flow check that covers it. The ``long512`` run is too long for CI and is
run by make outside it.

+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| Row   | Failing case                                 | Severity | Fix                                          | Covered by                     |
+=======+==============================================+==========+==============================================+================================+
| R1    | The 2x2 node-table block (784.48 um macros,  | high     | Node tables as one column of two back-to-    | Floorplan check (macro places, |
|       | 20 um halos) is 1,589 um wide and reaches    |          | back pairs at the east end, spanning a 760   | orientations, pin sides,       |
|       | over the spine centre, where the broadcast   |          | um spine. Kernel pair at the west end, only  | centre keep-out). Global route |
|       | register and clock root belong, and in front |          | the score memory at the centre. Partition    | overflow of the top.           |
|       | of the pins of u_corr1 and u_corr3.          |          | pins at each inner end, so the mirrored      |                                |
|       |                                              |          | copies meet at the die centre.               |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R2    | An outline of 1,250 x 570 um leaves 228,800  | high     | Size the partition from its scanned and      | Utilization script on the      |
|       | um2 for cells at 52%, while the scan flops   |          | repaired area: 0.98 mm2, about 1,520 x 650   | final partition layout, die    |
|       | alone take about 163,000 um2, so the         |          | um, die 3,120 x 2,080 um. The outline is     | area goal at freeze.           |
|       | partition lands at 58 to 64% before the tree |          | corrected at RTL freeze from the first full  |                                |
|       | and repair.                                  |          | pass.                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R3    | Node N's last pass is normalized while node  | high     | Each node carries its own context (node,     | +test=drift (back-to-back      |
|       | N+2's kernel energy already fills the shared |          | pass, first and last frame, ratio, kernel    | kernel energies, node count 1  |
|       | register, so its scores come out 2.7 times   |          | energy, threshold) from commit to result.    | across the pass change).       |
|       | too large. Node 511's update runs into the   |          |                                              | +test=long512 outside CI.      |
|       | next frame and takes its frame values, so no |          |                                              |                                |
|       | closure is stored.                           |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R4    | A ring reset after the core's first          | high     | Each reset reaches the other end of the      | +test=reset_core,              |
|       | synchronizer stage took a request lets the   |          | crossing through a synchronizer. The core    | +test=reset_ring,              |
|       | core write 0 to address 0. A core reset      |          | acts only on a request edge seen after its   | +test=reset_both (each phase   |
|       | after the acknowledge leaves the request     |          | reset. Request address and data have no      | of a transfer, access in the   |
|       | high, and a START runs twice.                |          | reset and are held to the acknowledge. A cut | first cycle after reset).      |
|       |                                              |          | transfer is done once or dropped, and STATUS |                                |
|       |                                              |          | and the reply bit tell which.                |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R5    | After a core reset at beat 300 of node 7 the | high     | rf_ready stays low after a core reset until  | +test=reset_core (no beat      |
|       | source keeps beat 301 valid, the loader      |          | START. The loader counters are readable on   | before START, results match    |
|       | takes it as beat 0 of a kernel, and every    |          | the ring.                                    | the model after restart).      |
|       | later result is shifted while it looks       |          |                                              |                                |
|       | valid.                                       |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R6    | The next node's tiles stay with the loader   | medium   | Commit the next node at the start of the     | +test=workload with a just-in- |
|       | until the boundary and the partition learns  |          | current node's last kernel row, with its     | time source, FIGURE            |
|       | of the start 3 cycles late, so the first     |          | tiles loaded. The window owns them from the  | node_cycles 2,304.             |
|       | samples reach the lanes at least 2 cycles    |          | commit.                                      |                                |
|       | late.                                        |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R7    | With 4 frames of true depths 0, 2, 3, 1 and  | medium   | Both passes start from the start position.   | +test=drift (biased cycle,     |
|       | a +0.25 step bias, a closure taken at frame  |          | The closure is taken after N frames, and the | exact backward results).       |
|       | 3 is 1.75 and the backward output 0.44       |          | output is running less closure x f / N, f    |                                |
|       | against 1. A backward pass that continues    |          | counted from the pass start.                 |                                |
|       | from the forward end is off by a further     |          |                                              |                                |
|       | 1.0.                                         |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R8    | A zero kernel or clipped full-scale data     | medium   | Ties go to the candidate nearest zero        | +test=flat (zero kernel,       |
|       | gives 256 equal scores, the first index wins |          | displacement. Zero kernel energy or a peak   | clipped data, exact ties).     |
|       | and the node walks (-2, -2, -8) every frame  |          | below THRESHOLD is a no-match. Scores are    |                                |
|       | until it saturates. A score without an       |          | Q2.14.                                       |                                |
|       | integer bit cannot hold +1.0.                |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R9    | A 60 um SRAM pin channel with 20 um halos    | medium   | 100 um shared pin channels, 60 um of rows    | Placement density and global   |
|       | leaves a 20 um strip for 96 capture flops    |          | after the halos.                             | route overflow around each     |
|       | and hold buffers on 118 inputs, 69% local    |          |                                              | SRAM pair, in the run records. |
|       | density and about 540 pin connections.       |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R10   | An early derate of 1.05 hides about 0.27 ns  | medium   | Early 0.95 on cells and nets at every        | Derate report beside the       |
|       | of hold on a top-to-partition path with 2.7  |          | corner. Late 1.05 on nets, and on cells      | timing results, sign-off sdc   |
|       | ns of clock not shared, against 50 ps of     |          | 1.1235 at the slow corner and 1.05           | check.                         |
|       | uncertainty. Nets had no derate.             |          | elsewhere.                                   |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S1    | The commit check counted free result entries | high     | A result entry is reserved at commit and     | +test=backpressure (res_ready  |
|       | but not the node still being searched. With  |          | freed when the port accepts the result. A    | low for three node times,      |
|       | res_ready held low, a third result had no    |          | node is committed only while an entry is     | every committed node delivers  |
|       | entry and was lost.                          |          | unreserved. Two entries.                     | in order).                     |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S2    | Each reset cleared crossing flops of the     | high     | The foreign reset passes a synchronizer of   | +test=reset_core,              |
|       | other domain asynchronously, while they fed  |          | assertion and release and ends the transfer  | +test=reset_ring,              |
|       | running logic there, so that logic could see |          | at that end at a clock edge. Address and     | +test=reset_both (minimum      |
|       | a partial or metastable change and start a   |          | data are held. Its time is part of the 320   | length, random start state).   |
|       | false transfer.                              |          | ns minimum reset.                            |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S3    | After a core reset the source could restart  | high     | After a core reset the source restarts at    | +test=reset_core (core reset   |
|       | at any node boundary, but the loader counts  |          | node 0 of frame 1 of a pass. START sets      | in mid-node, restart at node   |
|       | from node 0, so node numbers shifted.        |          | node, frame and pass.                        | 0).                            |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S4    | Running positions held as absolute           | medium   | The running position is held as a            | +test=coordinates (start       |
|       | coordinates saturated near the coordinate    |          | displacement from the start position, zeroed | positions at the limits with   |
|       | limit although the displacement was in       |          | at frame 1 of each pass.                     | motion). +test=drift.          |
|       | range.                                       |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S5    | A no-match in frame 1 of the backward pass   | medium   | At frame 1 of either pass the running        | +test=coordinates (no-match in |
|       | left the running position at the forward     |          | displacement is set to 0, also on a no-      | backward frame 1).             |
|       | pass's end.                                  |          | match. The closure is stored at frame N on a | +test=drift.                   |
|       |                                              |          | no-match too.                                |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| S6    | Two different tie rules were given, first    | medium   | One rule: nearest zero displacement, then    | +test=flat (exact ties on each |
|       | index and nearest zero displacement, so the  |          | lower index.                                 | axis, distance before index).  |
|       | model and the RTL could disagree.            |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R11   | Skew held by early SRAM clocks and           | high     | Balance at the tree stage against the window | Flat clock check: 0.569 ns on  |
|       | unbalanced gated branches: T9 put the top's  |          | of the partitions' registers (their views'   | T12, 0.652 ns on C9, 0.711 ns  |
|       | SRAM clocks at 1.79 to 1.94 ns and the       |          | clock tree paths), SRAM clocks inside it     | on C11 (two registers on       |
|       | unload collector's port registers at 3.16    |          | with their input hold met by hold buffers,   | branch nets), 0.581 ns on C12  |
|       | ns, 1.369 ns of flat core_clk skew against   |          | and late gated branches hung higher up the   | and C13; slew 0.327 ns on C13. |
|       | 0.7 ns.                                      |          | tree at sign-off parasitics. The mend stage  | Sink arrival table             |
|       |                                              |          | reads every tree buffer and clock gate input | (clock_balance.rst).           |
|       |                                              |          | and buffers those over 0.36 ns, and gives    |                                |
|       |                                              |          | every register on a branch net a leaf buffer |                                |
|       |                                              |          | of its own.                                  |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R12   | res_ready to res_data[34] is the top's worst | medium   | The head entry selects by the next entry's   | Flat timing setup +0.062 ns    |
|       | path (+0.048 ns in T9, -0.227 ns in T10),    |          | valid flag, so res_ready reaches only the    | (C5) and +0.055 ns (C9), was   |
|       | through the 64 data selects of the head      |          | clock gates and the valid flags. Proved      | -0.012 ns on T12.              |
|       | result entry.                                |          | against the frozen buffer. The top's repair  | result_select proof, bench     |
|       |                                              |          | works to a 0.12 ns tighter input budget.     | workload (71 cycles).          |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R13   | Clock trunks leave Metal4 and Metal5 at tree | high     | Trunk nets routed alone on Metal4 and Metal5 | Trunk-compliance report with   |
|       | cell pins and detours: 218 of 1,471 segments |          | in every routing stage, their guides below   | spacing, both levels. C12 and  |
|       | in the partition and 1,083 of 3,354 at the   |          | those layers moved onto them, and fixed      | C13: both pass in full (1,342  |
|       | top.                                         |          | before the other nets, held at the rule's    | and 3,052 segments). K5, K6,   |
|       |                                              |          | spacing by keep-outs in every later route;   | C9, C11, C12, C13.             |
|       |                                              |          | clock pins of both levels on the trunk       |                                |
|       |                                              |          | layers; the partition's clock pin at double  |                                |
|       |                                              |          | width, with the rule's spacing left open     |                                |
|       |                                              |          | beside it in its abstract.                   |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R14   | The drop estimate at placement read 25.2 mV  | medium   | The estimate solved the grid with the        | place_ir own check, failed by  |
|       | on VSS where sign-off reads 0.6 mV at the    |          | platform's signal-wire resistances. It now   | a grid with 17 of 21 VSS       |
|       | same cells.                                  |          | takes the technology LEF's, and predicts     | straps removed. Run D1.        |
|       |                                              |          | sign-off within a factor of 4.               |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R15   | The sizes are above the requirements'        | low      | The measured sizes are reported from the     | make sizes on the final        |
|       | estimates of about 86,000 placed cells.      |          | final layouts, nothing padded or cut         | layouts (README).              |
|       |                                              |          | (README, make sizes).                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R16   | The partition's clock pin drove its clock    | high     | A clock entry buffer (sg13g2_buf_16, the     | Views against flat timing: the |
|       | input trunk, 1.2 mm to the tree's root, as   |          | tree's root drive) beside the clock pin      | inputs within 0.010 ns (C14,   |
|       | one lumped 0.149 pF on the views, so the     |          | drives the trunk; the pin reads 0.018 pF on  | C17). The outputs' share is    |
|       | views read the outputs 0.065 ns pessimistic  |          | the slow view. The top's tree is balanced to | R19's. Sink arrival table      |
|       | in setup and 0.052 ns optimistic in hold at  |          | the views' longer tree paths by the same     | (clock_entry.rst).             |
|       | slow, and make signoff ended non-zero.       |          | stage as before.                             |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R17   | One tie cell for every flop without a reset: | low      | A stage after chain stitching shares each    | make sizes before and after:   |
|       | 3,017 of the partition's 28,535 placed cells |          | tie among up to eight pins (the constraints' | partition ties 3,017 to 512,   |
|       | and 4,410 of the top's 33,998 (release 1.0), |          | fanout bound) within 40 um. The floorplan    | top 4,410 to 712 (C14 to C17). |
|       | about 16,500 of the block's 148,138.         |          | counts the ties as shared, and the outline   | Partition sign-off, scan flush |
|       |                                              |          | follows at 52%: 1,581.60 x 695.52 um, die    | and own checks (C17).          |
|       |                                              |          | 3,243.36 x 2,162.16 um.                      |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R18   | The hand-off checksums did not repeat: 20 of | low      | The GDS is streamed with zero header dates,  | make handoff-repeat, the last  |
|       | 34 files (both GDS, six SPEF, twelve SDC)    |          | the SPEF's DATE and the SDC writer's dated   | step of make signoff: two      |
|       | carry the time of the run in their headers.  |          | line are written as fixed text, and the      | builds of the set from the     |
|       |                                              |          | manifest says how the sums were made.        | same layouts, equal sums (C14).|
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R19   | The partition's outputs left through an      | medium   | Every output leaves through an sg13g2_buf_4  | Views against flat timing:     |
|       | sg13g2_buf_1 up to 0.020 pF of its own wire  |          | that placement puts on the rows at its pin   | every port within 0.025 ns at  |
|       | from the pin, which a Liberty pin holds only |          | and fixes there, at most 38.98 um away. The  | both corners and modes (E3,    |
|       | as a lumped capacitance: the views read the  |          | drive covers the constraints' 0.040 pF and   | C17). Open: the outputs stay   |
|       | outputs 0.063 ns pessimistic in setup and    |          | up to 0.062 pF of the top's wire.            | up to 0.009 ns optimistic in   |
|       | 0.045 ns optimistic in hold at slow (C14).   |          |                                              | hold (E4, signoff/pending).    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R20   | Release 1.1's figures came from a run that   | low      | A release's figures come from one            | Run C17, a make signoff of the |
|       | was stopped and resumed across two commits   |          | uninterrupted make signoff of its build      | release's build inputs in a    |
|       | of equal build inputs.                       |          | inputs in a clean checkout, and trials run   | clean clone, and runs C15 and  |
|       |                                              |          | in folders of their own.                     | C16 in folders of their own.   |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R21   | The views' own check applied only the        | medium   | The check fails on any hold reading of a     | The check failing on C17's     |
|       | symmetric 0.025 ns tolerance, so it passed   |          | view above flat timing's. The output arcs    | views (run G1). C18: no port   |
|       | views that read 217 of 296 output hold       |          | carry a hold guard band from C17's worst     | optimistic in hold, scan       |
|       | readings at slow optimistic, by up to 0.009  |          | optimism with a margin: 0.015 ns at slow and | outputs 0.030 ns pessimistic   |
|       | ns (C17).                                    |          | 0.010 ns at fast on the data outputs, 0.004  | in setup in shift at slow.     |
|       |                                              |          | ns on the scan outputs.                      | C21: every port within 0.025   |
|       |                                              |          |                                              | ns and none optimistic in hold |
|       |                                              |          |                                              | (R24, R26).                    |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R22   | The block had no spare cells, so a late      | medium   | A flow stage fixes clusters of 11 spare      | make sizes, the register to    |
|       | functional fix would need a new placement    |          | cells (1.0% of the cell area) spread over    | cluster distance and sign-off  |
|       | and full closure of a level.                 |          | each level's rows within the 270 um reach,   | with the spares in (C18: 213.0 |
|       |                                              |          | inputs tied through the shared ties, outputs | and 267.2 um, both levels      |
|       |                                              |          | open.                                        | SIGNOFF PASS). C21: top 272.9  |
|       |                                              |          |                                              | um, 2.9 um beyond the reach    |
|       |                                              |          |                                              | (signoff/pending).             |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R23   | The partition's own skew, 0.432 ns (C17),    | low      | The specification shares the 0.7 ns again    | The clock checks' shares (G2   |
|       | was over its 0.3 ns share of the limit.      |          | from measured figures: 0.5 ns in a           | on C17, and C18: partition     |
|       |                                              |          | partition, 0.1 ns among the partitions, the  | 0.374 ns, the top's kernel     |
|       |                                              |          | top's registers inside the partitions' span, | SRAM clocks 0.121 ns before    |
|       |                                              |          | 0.1 ns in reserve.                           | the span). C21: all three      |
|       |                                              |          |                                              | shares pass (R25).             |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R24   | At u_corr3/unl_energy[0] at slow the view's  | medium   | Flat timing was wrong: it dropped the        | The boundary-net check failing |
|       | pin and the top's net held 0.0133 pF of wire |          | partition's coupling on the port node of 192 | on C19's reading (V1). C21: 0  |
|       | and flat timing read 0.0090 pF, and release  |          | of 632 boundary nets (run V1). It keeps      | of 631 nets beyond 0.0001 pF,  |
|       | 1.3 covered the difference with a hold guard |          | coupling and checks every boundary net       | every port within 0.025 ns at  |
|       | band that also moved every output's setup    |          | against its two extractions. The band is cut | three corners, none optimistic |
|       | reading by 0.015 ns.                         |          | to about twice the measured residue. The     | in hold.                       |
|       |                                              |          | typical view is compared too.                |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R25   | The top's balance was judged on a placement  | medium   | Each repair round of the routed top reads    | The span check failing on      |
|       | estimate, and on the routed top of C18 the   |          | its extraction and adds a clock buffer to    | C19's routed top (B2). C21:    |
|       | kernel buffers' SRAM clocks arrived 0.121 ns |          | any top sink before the span; the mend stage | top sinks inside the span, the |
|       | before the partitions' span; the top's own   |          | fails if one is left outside. The estimate   | flat shares passing, top skew  |
|       | skew rose to 0.536 ns.                       |          | against routed arrivals is tabled in run B2. | 0.275 ns, flat skew 0.425 ns.  |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R26   | Chains ended wherever their slice of the     | low      | Each chain ends at the register nearest its  | N1's distances. C21: last      |
|       | walk ended, and C18's scan_out[2] was        |          | scan_out pin and begins at the one nearest   | registers 13.8 to 29.8 um from |
|       | reached over 0.76 ns of path from a register |          | its scan_in pin, with lengths kept (run N1). | their pins, scan flush 32 of   |
|       | 1,348 um away, 0.030 ns pessimistic in the   |          |                                              | 32, scan outputs -0.0175 ns at |
|       | views in shift at slow.                      |          |                                              | worst in setup in shift at     |
|       |                                              |          |                                              | slow.                          |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R27   | The partition's setup slack fell from +0.138 | low      | The cause was a hold delay cell on lane 6's  | H3 (+0.137 ns routed). C21:    |
|       | ns (C17) to +0.065 ns (C18) with the spares  |          | carry chain, put in at the tree for 0.001 ns | the partition's sign-off setup |
|       | in, and no record named the cause.           |          | of hold, and not the clusters (runs H1 to    | +0.131 ns.                     |
|       |                                              |          | H3). Hold repair after the partition's tree  |                                |
|       |                                              |          | keeps 0.2 ns of setup slack on the paths it  |                                |
|       |                                              |          | delays.                                      |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R28   | The top's setup margin rests on where the    | medium   | Open: it lies in the base layers. The next   | Open. Release 1.5 keeps the    |
|       | normalizer's stage gates split from the      |          | release that lays the top out again hangs    | path, at +0.05848 ns in C22    |
|       | tree. C21 signs off at +0.059 ns against     |          | the stage gates that exchange data from one  | (1.4: +0.05852 ns).            |
|       | +0.232 ns in C19 on the same logic: the      |          | tree buffer, or gives the capture branch     |                                |
|       | worst path runs from window_1[2] behind      |          | useful skew after the tree, and reports the  |                                |
|       | stage gate 1 to exponent_2[5] behind stage   |          | common clock path and the derate's share of  |                                |
|       | gate 2, with 0.584 ns of clock against it,   |          | the worst path.                              |                                |
|       | most of it derate on clock path that the two |          |                                              |                                |
|       | branches do not share.                       |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R29   | One top register,                            | low      | Open: it lies in the base layers. The next   | Open, in signoff/pending as    |
|       | u_reference_broadcast.capture[12], lies      |          | base-layer release measures from every       | spare_reach.                   |
|       | 272.9 um from its nearest spare cluster in   |          | register's place, adds a cluster where one   |                                |
|       | C21, 2.9 um beyond the 270 um reach, between |          | lies beyond the reach and lets the stage     |                                |
|       | the points that the spare stage samples.     |          | fail on it.                                  |                                |
|       | make sizes prints the figure and judges      |          |                                              |                                |
|       | nothing.                                     |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R30   | The views read u_corr1/scan_out[4] 0.0247 ns | low      | Open: it lies in the partition's views. The  | Open. The abstract check in    |
|       | pessimistic in hold in mode shift at slow,   |          | next release that writes them applies each   | mode shift at slow in the next |
|       | 0.0003 ns inside the tolerance, and 0.0019   |          | band only where its residue was measured and | release that writes the views. |
|       | ns of it is the scan outputs' 0.002 ns band  |          | finds the cause of the scan outputs' hold    |                                |
|       | at slow, where no residue was measured. The  |          | pessimism at slow.                           |                                |
|       | other 0.0228 ns has no recorded cause.       |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R31   | The change's [frozen] table listed Metal1 to | high     | The kept layers are TopVia1, TopMetal1,      | frozen on X1: 0 changes on the |
|       | Metal5 and Via1 to Via4 as layers to keep    |          | TopVia2 and TopMetal2, and the top's clock   | four layers, cells added,      |
|       | and left the grid's layers out, so run X1    |          | check compares trunk compliance on the       | removed and moved 0. The clean |
|       | failed frozen on the routing layers that a   |          | changed top.                                 | run's frozen and clock checks. |
|       | metal-only change must use, while TopMetal1  |          |                                              |                                |
|       | and TopMetal2 went unjudged.                 |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R32   | The bench patch did not exist, and the       | high     | eco/eco1/bench.patch tests the change from   | The ECO bench's 12 runs,       |
|       | frozen bench failed all 9 runs on the        |          | the datasheet's text, with the release 1.4   | coverage and mutants in the    |
|       | patched RTL, since its cases expect VERSION  |          | runs kept, and the make rule names both      | clean run.                     |
|       | 0x00010000. No run tested bit 6. The patch   |          | patches, so that a missing one stops the     |                                |
|       | list used a wildcard, so a missing bench     |          | build.                                       |                                |
|       | patch was dropped silently.                  |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R33   | make signoff built and signed off only       | high     | make signoff builds the change after 1.4's   | The clean run's step summary.  |
|       | release 1.4's levels, and its scan flush,    |          | levels, signs off tracker_eco1 beside        |                                |
|       | clock checks, own checks and hand-off ran on |          | tracker, runs the own checks on the changed  |                                |
|       | 1.4's top.                                   |          | top and hands the changed top off. make      |                                |
|       |                                              |          | signoff-eco1 does the change alone.          |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R34   | The scan flush read 1.4's chain report and   | high     | The change writes its own chain report, with | Scan flush 32 of 32 with chain |
|       | failed chain 26 (533 expected, 534 on the    |          | chain 26 at 534 and 3,883 registers on       | 26 at 534 on X2 and in the     |
|       | die), and counted no spare register on a     |          | chains. The flush takes that report and      | clean run.                     |
|       | chain. The integration notes gave chain 26   |          | counts a spare register that it lists as     |                                |
|       | as 533, so a tester program built from them  |          | joined. The integration notes give the 1.5   |                                |
|       | would fail it.                               |          | die's lengths.                               |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R35   | The loads that the change adds to existing   | medium   | The plan tables every joined net's           | Run X2's table. Sign-off's     |
|       | nets were not tabled, and the plan's claim   |          | transition and worst setup and hold slack    | electrical and slack checks.   |
|       | that the flag's slack equals result_taken's  |          | before and after. All stay within the 0.8 ns |                                |
|       | held only against 1.4. The res_ready path    |          | limit and positive. No fix in the layout:    |                                |
|       | into the head entry's clock gate lost 34 ps  |          | the drivers are weak design gates 150 to 290 |                                |
|       | (+0.384 to +0.350 ns), and the transitions   |          | um from the cluster, and a spare buffer      |                                |
|       | on _13299_, _09316_ and _09362_ rose to      |          | beside the cluster would not shorten their   |                                |
|       | 0.592, 0.537 and 0.505 ns.                   |          | legs.                                        |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R36   | except = ["spare_*"] excused any placement   | low      | except names the flag register alone, with   | frozen's listed item (no name  |
|       | or tree change to every spare, where one     |          | its reason.                                  | that matches no change).       |
|       | change needed it.                            |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R37   | The router rerouted three nets that the      | low      | The plan and the run record give 35 nets and | frozen's nets_rerouted figure. |
|       | script never touched (35 nets, not 32), X1   |          | name the three. The datasheet states that an | runs/eco1.rst.                 |
|       | had no run record, and the datasheet did not |          | access reads the values held before its      |                                |
|       | say what a STATUS read at the same edge as a |          | edge.                                        |                                |
|       | low-confidence acceptance returns.           |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R38   | The datasheet did not say that RESULTS,      | medium   | The datasheet states the one-edge            | +test=eco1_confidence_edge.    |
|       | running and done take an acceptance one edge |          | difference. The test places the access's     |                                |
|       | later than bit 6, and the bench's same-edge  |          | edge by the datasheet's rules from RESULTS,  |                                |
|       | test, which located the clear's edge from    |          | STATUS and START readings, which agree, and  |                                |
|       | them, placed it one edge early and failed on |          | sweeps a low-confidence result from two      |                                |
|       | a design that keeps the bit.                 |          | edges before the clear to two after, each    |                                |
|       |                                              |          | outcome checked exactly.                     |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+

2. Budgets rechecked
====================

The first round also recomputed the SRAM read at the slow corner with the end-of-life derate, the
96-cycle result path and the clock insertion, and found all three within their limits. The
specification derives them again, in sections 6.2, 3.4 and 8.3.
