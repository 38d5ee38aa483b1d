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
A ninth round (rows R39 to R43) read release 1.5 at its release commit, and rows R44 to R51
come from the review of release 1.6's plan (Speckle tracker: specification, section 10). Rows
R52 to R55 are faults of the release 1.6 RTL and flow, shown by simulation and by reading the
flow, and fixed in the repaired 1.6 layout. Every
fault below was shown with its failing case. R28 to R30 lay in the base layers or in the
partition's views, so they stayed open through the metal-only change and were closed by
release 1.6, which lays both levels out again; every other fault is fixed in the
specification, the interface datasheet, the change's plan or the flow. The last column names the testbench run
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
| R28   | The top's setup margin rests on where the    | medium   | Release 1.6 hangs the normalizer's eleven    | Y1 to Y4. C24: the top's ten   |
|       | normalizer's stage gates split from the      |          | stage gates from one shared tree buffer at   | worst paths at the tree stage  |
|       | tree. C21 signs off at +0.059 ns against     |          | their centre (two group buffers under the    | and routed, and its setup      |
|       | +0.232 ns in C19 on the same logic: the      |          | fanout limit), keeps them off the balance    | slack                          |
|       | worst path runs from window_1[2] behind      |          | passes' single raises, and moves a gate      | (runs/shared_branch.rst).      |
|       | stage gate 1 to exponent_2[5] behind stage   |          | whose branch ends a group buffer's delay     |                                |
|       | gate 2, with 0.584 ns of clock against it,   |          | after the median to the shared buffer's net  |                                |
|       | most of it derate on clock path that the two |          | (runs Y1 to Y4). make tracker-clock-paths    |                                |
|       | branches do not share.                       |          | reports the ten worst paths with their       |                                |
|       |                                              |          | shared clock and derate share.               |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R29   | One top register,                            | low      | The stage bounds the reach at every site of  | P6 on C22's databases. C24:    |
|       | u_reference_broadcast.capture[12], lies      |          | every row piece that can hold a register and | the place check and make sizes |
|       | 272.9 um from its nearest spare cluster in   |          | adds clusters until the bound is met; the    | at both levels.                |
|       | C21, 2.9 um beyond the 270 um reach, between |          | place stage and make sizes measure every     |                                |
|       | the points that the spare stage samples.     |          | sequential cell and fail beyond the reach    |                                |
|       | make sizes prints the figure and judges      |          | (to the farthest cell of its cluster, R47).  |                                |
|       | nothing.                                     |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R30   | The views read u_corr1/scan_out[4] 0.0247 ns | low      | Run V2 traced it: 0.0093 ns was the abstract | V2 on C22's files (-0.0225 to  |
|       | pessimistic in hold in mode shift at slow,   |          | check referencing an output's budget on the  | -0.0113 ns). C24's abstract    |
|       | 0.0003 ns inside the tolerance, and 0.0019   |          | wrong side (fixed: late on setup, early on   | check and V3.                  |
|       | ns of it is the scan outputs' 0.002 ns band  |          | hold), 0.0019 ns the band, 0.0113 ns the     |                                |
|       | at slow, where no residue was measured. The  |          | port wire's 116.6 ohm, which a Liberty pin   |                                |
|       | other 0.0228 ns has no recorded cause.       |          | cannot carry. Bands are set per mode and     |                                |
|       |                                              |          | corner where a residue was read (scan        |                                |
|       |                                              |          | outputs: none in func or at shift slow,      |                                |
|       |                                              |          | 0.002 and 0.004 ns at shift typical and      |                                |
|       |                                              |          | fast).                                       |                                |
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
| R39   | Main's RTL, model and testbench described    | medium   | The 1.6 sources hold the flag as a           | Run F1 (bench on the merged    |
|       | the 1.4 die, and STATUS bit 6 with VERSION   |          | synthesized register in core_regs (set term  | sources). C24: equiv, bench,   |
|       | 0x00010001 lived only in the metal-only      |          | one AND behind res_ready) with VERSION       | gatesim and the clean run.     |
|       | change's patches, so a release that laid     |          | 0x00010002, and the bench, model and cases   |                                |
|       | either level out again from main would lose  |          | under their own names. make signoff and CI   |                                |
|       | the function, and each later metal change    |          | no longer build the metal-only change. 1.4   |                                |
|       | would stack one more patch on the same copy. |          | builds from 5df3b3b (run C21), 1.5 from      |                                |
|       |                                              |          | 0f0c413 (run C22).                           |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R40   | The default mutant draw placed no mutant in  | low      | make bench-faults runs the bench on          | Run F1: every copy fails, 1 to |
|       | the flag's set, clear or reset terms, so a   |          | hand-edited RTL copies that must each fail   | 11 of 12 runs; the unedited    |
|       | bench that never read bit 6 after a          |          | it: a set by an untaken result, a clear that | RTL passes 12 of 12.           |
|       | same-edge clear or after a ring reset alone  |          | wins over a same-edge acceptance, a ring     |                                |
|       | would pass as well.                          |          | reset that clears the bit, a bit that is not |                                |
|       |                                              |          | sticky (and the four of R46).                |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R41   | The same-edge test locked every access to    | low      | The model works out the performing edge at   | +test=confidence_edge (F1: all |
|       | one phase of ring_clk, while the clear       |          | each phase, and the sweep runs at 0.9, 2.8,  | four phases pass; clear_wins   |
|       | crosses the ring synchronizer, so the edge   |          | 4.6 and 6.5 ns of ring phase against         | fails at all four).            |
|       | at which it acts moves with the phase.       |          | core_clk, each step checked exactly.         |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R42   | The datasheet left out that LOADER, like     | low      | Interface datasheet 6.2 states that LOADER's | +test=confidence_edge (F1).    |
|       | RESULTS, running and done, registers what it |          | beat field takes an accepted RF beat one     |                                |
|       | counts one edge late, so a bench written     |          | edge after its transfer. The edge test       |                                |
|       | from it could mis-time a LOADER read.        |          | offers one beat at a chosen edge and reads   |                                |
|       |                                              |          | LOADER from two edges before to one after.   |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R43   | The README was 16 KB with five pictures,     | low      | The README keeps what the design is, one     | Reading the README at the      |
|       | where a block's README opens with what the   |          | small picture of the routed top, the status, | release commit.                |
|       | design is, one small layout picture and the  |          | the targets table of the release run, what   |                                |
|       | targets table.                               |          | changed, what is open and the build commits; |                                |
|       |                                              |          | the other pictures moved to the documents    |                                |
|       |                                              |          | that discuss them.                           |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R44   | Moving the normalizer's gates changes the    | medium   | The plan names the pairs that split at the   | runs/shared_branch.rst: C22    |
|       | shared clock of the paths at the group's     |          | shared buffer (1 to 2 and 6 to 7), and make  | and C24 at the tree stage and  |
|       | edges: the registers that feed stage 1 and   |          | tracker-group-paths reports the worst setup  | routed.                        |
|       | those behind stage 11 no longer share the    |          | at slow and hold at slow and fast of every   |                                |
|       | gates' old H-tree halves, and once gate 1    |          | stage pair and of the paths into stage 1 and |                                |
|       | moves to the shared buffer's net the pair 1  |          | out of stage 11, with the pessimism credit,  |                                |
|       | to 2 also splits there, which the plan did   |          | at the tree stage and routed.                |                                |
|       | not say or measure.                          |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R45   | The balance passes exempt a shared group's   | medium   | A late group is brought inside the window by | C24: balance buffers inside    |
|       | gates, the routed repair rounds buffer early |          | the partition feeds' delay, like any late    | the group, the mend stage's    |
|       | top sinks one by one, and a late group had   |          | top register. Raising the whole group was    | span check and the flat clock  |
|       | no remedy, so the group could come apart     |          | tried and lost 0.04 ns (run Y4). The group's | shares.                        |
|       | again or end after the window with nothing   |          | registers lie in the late half of the top's  |                                |
|       | to fix it.                                   |          | sinks, so the repair rounds are not expected |                                |
|       |                                              |          | to buffer them; the run record counts any    |                                |
|       |                                              |          | such buffer, and the mend stage fails on a   |                                |
|       |                                              |          | sink outside the span.                       |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R46   | The hand-edited copies missed the likeliest  | medium   | Four more copies in tests/cases/bench_faults | make bench-faults: the four    |
|       | mistakes: a set taken from the registered    |          | (registered_accept, start_clears,            | fail 2, 5, 3 and 3 of 12 runs; |
|       | acceptance (differs only at the edge after   |          | clear_any_write, set_ignores_flag). The      | the bench is unchanged.        |
|       | the acceptance), a START that clears the     |          | sweep is tied to the core edge at which the  |                                |
|       | bit, a clear taken from any STATUS write,    |          | write is performed, which the model          |                                |
|       | and a set that ignores bit 63.               |          | computes.                                    |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R47   | The reach was measured to a cluster's        | medium   | The stage's bound, the place check and make  | P6 on C22's databases. C24:    |
|       | centre, though a fix may need any of its     |          | sizes measure the Manhattan distance from a  | the place check and make sizes |
|       | spares and the farthest cell lies 17 um      |          | register's centre to the farthest corner of  | at both levels.                |
|       | beyond it, while the 270 um reach was        |          | its nearest cluster's fixed cells. The top   |                                |
|       | derived from 277 um of wire, so a register   |          | takes 39 clusters (1.33% of its cell area),  |                                |
|       | at 268 um from a centre could be 285 um from |          | the partition keeps its 23. Combinational    |                                |
|       | its spare.                                   |          | cells in row slivers too narrow for a        |                                |
|       |                                              |          | register stay unbounded, since the reach is  |                                |
|       |                                              |          | defined from registers.                      |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R48   | The reach's derivation said a fix of one or  | low      | The specification (section 7.5) gives about  | None needed (a correction of   |
|       | two spares fits a path with a tenth of the   |          | 1.0 ns of slack for a one-spare fix and      | the text).                     |
|       | period as slack, but a one-spare fix has a   |          | states that the reach does not bound a       |                                |
|       | leg out and a leg back (about 0.8 ns) before |          | second cluster.                              |                                |
|       | the spare's own delay, and a second spare of |          |                                              |                                |
|       | one kind comes from another cluster, beyond  |          |                                              |                                |
|       | the reach.                                   |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R49   | A band fitted to one run's residue and       | medium   | The abstract check judges the released,      | C24's abstract check. Run V3   |
|       | judged by the same comparison can look       |          | banded views against independent flat timing | (C24's views without a band).  |
|       | circular, the plan let the scan outputs'     |          | and fails on any hold optimism, so a residue |                                |
|       | hold reading be stated rather than fixed     |          | above its band fails the release run. A      |                                |
|       | beside a rule that no port is optimistic,    |          | pessimistic reading may stand with its       |                                |
|       | and a band from an older run's residue need  |          | cause, an optimistic one never. The run      |                                |
|       | not describe new views.                      |          | record gives the release run's residues      |                                |
|       |                                              |          | without a band, port by port.                |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R50   | The plan's figures-held table gave hold at   | medium   | The table adds hold at slow and both modes,  | C24's sign-off, both modes at  |
|       | fast only and no shift mode, its baseline    |          | states that the outline is sized to 52% and  | three corners, and the flat    |
|       | utilization of 52.15% read as over a 52%     |          | the cells fill it to 52.15%, and sets the    | check.                         |
|       | limit, and a flat +0.15 ns aim cannot be met |          | flat aim at the partition's +0.131 ns, the   |                                |
|       | while the partition's own worst path (+0.131 |          | top's at +0.15 ns.                           |                                |
|       | ns) lies inside flat timing.                 |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R51   | The plan said the chains stay as in 1.4 and  | low      | The chains hold the design's registers, the  | C24's scan flush of every      |
|       | the specification that they hold release     |          | flag included, and the spares stay off them. | chain.                         |
|       | 1.2's registers, though the new flag is a    |          | Both budgets take the scan register's setup  |                                |
|       | chain register, and the flag's budget took   |          | at 0.44 ns as the timer reads it at slow;    |                                |
|       | 0.4 ns of setup where the stage budget took  |          | the stage budget is 5.99 ns.                 |                                |
|       | 0.30 ns for the same cell.                   |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R52   | rf_ready fell after every cycle in which it  | high     | The next rf_ready and the kernel pace are    | Bench run backpressure (four   |
|       | was high, taken or not, so a source offering |          | chosen from the acceptance (rf_valid and     | phases, both last-beat phases) |
|       | kernel beats one cycle in four at another    |          | rf_ready). The datasheet states that         | and the rule checked on every  |
|       | phase, or the run's last beat one cycle in   |          | rf_ready otherwise stays high until a beat   | offer of every run; fault copy |
|       | two, was never served and the run hung.      |          | is accepted.                                 | ready_from_offer.              |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R53   | A NODE_STATE write was acknowledged two      | medium   | A write's acknowledge is raised in the cycle | Bench run reset_core (reply    |
|       | edges after the macro took it, so a core     |          | whose ending edge writes the macro. Register | sweep against a read-back);    |
|       | reset between the two replied a performed    |          | writes already acknowledge at their own      | fault copy late_write_ack.     |
|       | write as dropped (6 of 195 resets).          |          | edge, and reads have no effect.              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R54   | A core reset cleared the selects of the node | medium   | Those selects carry no reset, and            | Unit test tests/node_table,    |
|       | tables' address, data and mask (ring_port,   |          | fit_pointer is cleared at a clock edge, so a | run in CI.                     |
|       | ring_upper, store_closure, fit_pointer) at   |          | reset drops only the enables.                |                                |
|       | the same moment as their enables, so a write |          |                                              |                                |
|       | cut by the reset could land in another       |          |                                              |                                |
|       | node's word.                                 |          |                                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+
| R55   | The scan flush read each level's placed      | medium   | make signoff flushes every chain of each     | The scan flush of the release  |
|       | database, though every later stage edits the |          | level's hand-off netlist, written from the   | run.                           |
|       | netlist that carries the chains.             |          | final database.                              |                                |
+-------+----------------------------------------------+----------+----------------------------------------------+--------------------------------+

2. Budgets rechecked
====================

The first round also recomputed the SRAM read at the slow corner with the end-of-life derate, the
96-cycle result path and the clock insertion, and found all three within their limits. The
specification derives them again, in sections 6.2, 3.4 and 8.3.
