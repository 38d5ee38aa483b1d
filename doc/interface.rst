==========================================
Speckle tracker: interface datasheet
==========================================

1. Design
=========

The tracker (module ``tracker``) receives beamformed RF for up to 512 nodes per frame,
correlates each node's kernel against its search volume and returns one 64-bit result per
node and frame. It has two clock domains. The core domain (``core_clk``, 7.407 ns) holds the
RF input, the search and fit datapath, the node tables and the register block. The ring
domain (``ring_clk``, 40 ns, asynchronous to ``core_clk``) holds the register ring node. A
four-phase handshake carries each register transfer between the two.

The arithmetic behind the result word is given in the Speckle tracker specification,
section 5. This datasheet gives what is seen at the ports and in the registers.

2. Top ports
============

2.1 Port list
-------------

The top level has the following ports. All are active high unless the name ends in ``_n``.

===============  =====  =====  ==========  ==========================================================
Port             Dir    Width  Clock       Function
===============  =====  =====  ==========  ==========================================================
``core_clk``     in     1      own         Core clock, 135 MHz (7.407 ns)
``core_rst_n``   in     1      async       Core reset, active low
``rf_valid``     in     1      core_clk    RF beat valid
``rf_ready``     out    1      core_clk    RF beat accepted when ``rf_valid`` is also high
``rf_data``      in     48     core_clk    Four 12-bit samples (section 3)
``res_valid``    out    1      core_clk    Result valid
``res_ready``    in     1      core_clk    Result accepted when ``res_valid`` is also high
``res_data``     out    64     core_clk    Result word (section 4)
``ring_clk``     in     1      own         Ring clock, 25 MHz (40 ns), asynchronous
``ring_rst_n``   in     1      async       Ring reset, active low
``ring_din``     in     1      ring_clk    Serial frame data
``ring_fin``     in     1      ring_clk    Frame strobe
``ring_dout``    out    1      ring_clk    Serial frame data to the next ring node
``ring_fout``    out    1      ring_clk    Frame strobe to the next ring node
``scan_en``      in     1      static      Scan shift enable
``test_mode``    in     1      static      Test mode, enables every clock gate
``scan_in``      in     32     shift only  Scan chain inputs (section 10)
``scan_out``     out    32     shift only  Scan chain outputs (section 10)
===============  =====  =====  ==========  ==========================================================

Every input is sampled and every output changes on the rising edge of its clock. No output
depends combinationally on an input. In functional mode ``scan_en`` and ``test_mode`` must be
held at 0.

2.2 Port timing and placement
-----------------------------

The external budgets below are taken from the mean arrival of ``core_clk`` at the core
registers, and from the ``ring_clk`` pin for the ring ports. The handshake returns carry the
same budget as the data that they pace.

==================================  ===========  ==========  =========
Ports                               Budget       Reference   Die edge
==================================  ===========  ==========  =========
``rf_valid``, ``rf_data``           input 2.96   core_clk    west
``rf_ready``                        output 2.96  core_clk    west
``res_valid``, ``res_data``         output 3.70  core_clk    east
``res_ready``                       input 3.70   core_clk    east
``ring_din``, ``ring_fin``          input 20.0   ring_clk    east
``ring_dout``, ``ring_fout``        output 20.0  ring_clk    east
``ring_clk``, ``ring_rst_n``        none         none        east
``core_clk``                        none         none        south-west corner
==================================  ===========  ==========  =========

Budgets are in ns. The resets are asynchronous and have no budget.

3. RF input
===========

3.1 Handshake
-------------

A beat is accepted at a rising edge of ``core_clk`` at which ``rf_valid`` and ``rf_ready`` are
both high. The source may raise or drop ``rf_valid`` in any cycle, and ``rf_data`` is ignored
when no beat is accepted. The tracker raises ``rf_ready`` only while a run is active, beats of
that run remain to be loaded and a kernel and tile buffer is free for them. After each accepted
kernel beat ``rf_ready`` is low for 3 cycles, because one squarer computes the kernel energy
from the four samples in turn. Apart from these 3 cycles and a core reset, ``rf_ready`` stays
high until a beat is accepted. A node therefore needs at least 72 x 4 + 432 = 720 cycles of
input, well within its 2,304-cycle search time.

3.2 Beat format
---------------

A beat carries four consecutive depth samples, 12-bit two's complement, of one row.

=======  ====================
Bits     Sample
=======  ====================
11:0     depth t
23:12    depth t+1
35:24    depth t+2
47:36    depth t+3
=======  ====================

3.3 Stream order
----------------

Each node takes 504 beats, the kernel first and then the search volume. Rows are sent beam
major, and each row is sent from depth 0 upwards.

=============  =====  ==========  ============  ========  ======  =============
Part           Beats  Beam        Elevation     Depth     Beats   Notation
                                                          / row
=============  =====  ==========  ============  ========  ======  =============
Kernel         72     i = 0..2    j = 0..2      t 0..31   8       K[i][j][t]
Search volume  432    B = 0..5    E = 0..5      u 0..47   12      S[B][E][u]
=============  =====  ==========  ============  ========  ======  =============

For example, beat 8 is the first beat of kernel row (i, j) = (0, 1), and beat 72 + 12 x 7 = 156
is the first beat of search row (B, E) = (1, 1).

The stream has no framing. Nodes follow each other in order 0 to NODE_COUNT - 1, then the
next frame starts at node 0. A run of START_PASS = 0 takes 2 x CYCLE_FRAMES frames (forward,
then backward), and a run of START_PASS = 1 takes CYCLE_FRAMES frames. The source must begin
every run with node 0 of frame 1 and send every node of every frame of the run exactly once.
Beats are counted from the START command, so a source that loses its place can only
realign through a core reset and a new START (section 8).

4. Result output
================

4.1 Handshake
-------------

A result is transferred at a rising edge of ``core_clk`` at which ``res_valid`` and
``res_ready`` are both high. Once ``res_valid`` is high, it stays high and ``res_data`` stays
unchanged until the result is accepted. ``res_ready`` may change in any cycle.

Results leave in the order in which their nodes were loaded, one per node and frame. Every
node that the tracker has loaded delivers its result, however long ``res_ready`` is held low.
While the results are stalled, ``rf_ready`` falls once the buffers are full (section 9.4).

4.2 Result word
---------------

The result word contains the following fields.

=======  =======================  ===========================================================
Bits     Field                    Content
=======  =======================  ===========================================================
63       low confidence           1 on a no-match, or when the peak lies on a search edge of
                                  any axis
62:54    node                     node index 0..511
53:40    depth                    depth displacement, Q9.5 two's complement (steps)
39:26    beam                     beam displacement, Q9.5 two's complement (steps)
25:12    elevation                elevation displacement, Q9.5 two's complement (steps)
11:0     peak score               peak score clamped at 0, Q2.14 shifted right by 3
=======  =======================  ===========================================================

A displacement of +1.0 steps reads 32 (14'h0020). In the forward pass each displacement is
the running displacement of the node from its start position since frame 1 of the pass. In
the backward pass the closure correction for the frame has been subtracted. A peak score of
+1.0 reads 2048 (12'h800).

5. Register ring
================

5.1 Frame format
----------------

A frame is 56 bits, sent most significant bit first, one bit per ``ring_clk`` cycle.
``ring_fin`` is high on exactly the 56 bits of a frame, and at least 16 cycles with
``ring_fin`` low separate two frames. A frame contains the following fields.

=======  =========  ==============================================================
Bits     Field      Content
=======  =========  ==============================================================
55:48    station    8'h5A for this tracker
47       write      1 write, 0 read
46       reply      1 if the previous transfer to this station was completed
45:32    address    register address (section 6)
31:0     data       write data, replaced on the way out (section 5.2)
=======  =========  ==============================================================

5.2 Pass-through and reply
--------------------------

Every frame leaves on ``ring_dout`` and ``ring_fout`` exactly one ``ring_clk`` cycle after it
arrives, whether or not it is addressed here. A frame whose station field is not 8'h5A leaves
unchanged. A frame addressed here leaves with its station, write and address fields unchanged.
Its bit 46 and bits 31:0 are replaced as they pass, and describe the previous transfer
addressed to this station as it stands when bit 46 passes.

===================================  ===========  ======================
Previous transfer                    Bit 46       Bits 31:0
===================================  ===========  ======================
read, completed                      1            read data
write, completed                     1            0
dropped                              0            0
still in flight                      0            0
none since the ring reset            0            0
===================================  ===========  ======================

The console therefore learns the outcome of a transfer from the next frame that it sends to the
station. The reply bit of an incoming frame is not read. A frame whose strobe falls before its
56th bit, or stays high after it, is passed on but never executed. It is not a transfer, so
the next frame to the station reports the transfer before it.

5.3 Execution
-------------

A frame addressed here is executed in the cycle after its last bit, when its strobe has fallen. The ring end registers the write flag,
address and data and raises its request toward the core domain. The core end performs the
access and acknowledges, and the four-phase handshake then returns to idle. The handshake must
return to idle within the 16-cycle gap between frames, which holds for every register and for
a node table access that waits for the integrator (section 9.1). ``ring_clk`` may stop once
the handshake has returned to idle, and must run while a frame passes and during every reset
(section 8.5).

A frame addressed here is dropped, and never performed, in the following cases:

* the previous transfer to this station is still in flight when its bit 46 passes,
* the previous handshake has not returned to idle when its last bit arrives,
* the core domain, or the ring end's copy of the core reset, is in reset when its last bit
  arrives (section 8).

A dropped frame counts as a transfer, so the next frame to the station reports it with bit 46
at 0. The request's write flag, address and data registers are held from the request until the
acknowledge. A transfer is performed at most once, and only with its own address and data.

6. Registers
============

6.1 Register map
----------------

The register block is in the core domain. Addresses are 14 bits and data 32 bits. Undefined
addresses read 0 and ignore writes, and unused bits of a defined register read 0.

===================  ============  =======  ==========  ===================================================
Address              Name          Access   Reset       Content
===================  ============  =======  ==========  ===================================================
0x0000               VERSION       R        0x00010002  design version (section 6.5)
0x0001               CONTROL       W, R     0           bit 0 START (command, reads 0), bit 1 START_PASS
0x0002               NODE_COUNT    RW       1           bits 9:0, nodes per frame, 1..512
0x0003               CYCLE_FRAMES  RW       1           bits 9:0, frames per cardiac cycle N, 1..1023
0x0004               THRESHOLD     RW       0           bits 15:0, no-match threshold, Q2.14 signed
0x0005               STATUS        R, W1C   0           section 6.2
0x0006               LOADER        R        0           section 6.3
0x0007               RESULTS       R        0           results accepted since the last START, wraps
0x2000 + 4n + k      NODE_STATE    RW       none        slice k of the state of node n (section 6.4)
===================  ============  =======  ==========  ===================================================

NODE_COUNT and CYCLE_FRAMES store all 10 written bits, out-of-range values included, and are
checked only by START. Both are sampled when a START is accepted, so a write during a run
takes effect at the next run. THRESHOLD is sampled when each node is committed to the search
engine (section 9.3). Every write to CONTROL stores bit 1 as START_PASS, and a write with bit 0
set is a START command that uses the START_PASS value written with it.

6.2 STATUS
----------

Bits 2 to 6 are sticky and are cleared by writing 1. An event in the same cycle as the clear
wins, so no event is lost. Writes to bits 0 and 1 are ignored.

=====  ===================  =============================================================
Bit    Name                 Set when
=====  ===================  =============================================================
0      running              a START is accepted, until the last result of the run is
                            accepted
1      done                 the last result of a run is accepted, and cleared by an
                            accepted START
2      start ignored        a START arrives while running
3      config error         a START arrives, not running, with NODE_COUNT outside 1..512 or
                            CYCLE_FRAMES outside 1..1023, and the START is ignored
4      cut after perform    a ring reset reaches the core end while it holds a transfer
                            that it has performed (section 8.2)
5      cut before perform   a ring reset reaches the core end while it holds a request that
                            it has not performed, which is then discarded (section 8.2)
6      low confidence seen  a result whose bit 63 is 1 is accepted at the result port
=====  ===================  =============================================================

Bit 6 lets the console find out whether any result of a frame came back with low confidence
(section 4.2) without reading every result word. It is set at the rising edge of ``core_clk``
at which ``res_valid``, ``res_ready`` and ``res_data[63]`` are all high, which is the edge that
transfers the result (section 4.1). A result that is presented but not accepted, and an
accepted result with bit 63 at 0, leave the bit as it is. A write with bit 6 set clears it at
the edge at which the write is performed, unless a low-confidence result is accepted at that
same edge, in which case the bit stays set. A STATUS read performed at any later edge reads 1.
The core reset clears the bit, a ring reset alone leaves it as it is, and a START does not
clear it.

A register access reads the values held before the edge at which it is performed. Bit 6 counts
an acceptance at the edge that transfers the result, and RESULTS and the running and done bits
one edge later, because the result counter and the run's end register the acceptance first. A
read performed at the edge after the acceptance therefore already reads bit 6 set, and RESULTS
and done change for a read performed one edge after that. A START performed at the edge after
the run's last acceptance is still ignored as arriving while running. LOADER lags in the same
way on the RF input, because the beat field counts an accepted beat one edge after the edge
that transfers it (section 3.1). A LOADER read performed at the edge after the beat's transfer
still reads the old beat, and one performed an edge later reads the new one.

6.3 LOADER
----------

LOADER gives the position in the RF stream of the next beat that the tracker expects.

=======  ===========  ====================================================================
Bits     Field        Content
=======  ===========  ====================================================================
8:0      beat         beat within the node, 0..503
17:9     node         node index
27:18    frame        frame within the pass, 1..N (0 before the first START)
28       pass         0 forward, 1 backward
29       rf_ready     current value of ``rf_ready``
=======  ===========  ====================================================================

An accepted START sets beat 0, node 0, frame 1 and the pass from START_PASS. After the last
beat of a run has been accepted the beat, node, frame and pass fields are not specified until
the next START, and ``rf_ready`` reads 0.

6.4 NODE_STATE
--------------

The state of node n is 126 bits, made of three positions of 42 bits, each holding depth, beam
and elevation in Q9.5 (bits 41:28, 27:14 and 13:0 of the position).

=========  =============  ============================================================
Bits       Field          Content
=========  =============  ============================================================
125:84     start          start position, kept for the console only
83:42      closure        closure error stored at frame N of the forward pass
41:0       running        displacement since frame 1 of the current pass
=========  =============  ============================================================

Slice k at address 0x2000 + 4n + k holds state bits 32k + 31 to 32k. Slice 3 holds bits 125:96
in its bits 29:0, and its bits 31:30 read 0. The node tables are memories and are not cleared
by either reset.

6.5 Die versions
----------------

This datasheet describes the 1.6 die. Each die reads its own VERSION, as the following table
shows.

=======  ==========  ==========================
Release  VERSION     STATUS bit 6
=======  ==========  ==========================
1.4      0x00010000  reads 0 and ignores writes
1.5      0x00010001  as in section 6.2
1.6      0x00010002  as in section 6.2
=======  ==========  ==========================

The 1.5 and 1.6 dies have the same register map and timing. The 1.4 die differs from them only
in STATUS bit 6.

7. Runs
=======

A START is accepted when the tracker is not running and NODE_COUNT and CYCLE_FRAMES are in
range. It samples both, clears RESULTS and done, sets running and opens the RF input at
node 0 of frame 1 of the first pass. A run with START_PASS = 0 delivers
2 x NODE_COUNT x CYCLE_FRAMES results (forward pass, then backward pass). A run with
START_PASS = 1 delivers NODE_COUNT x CYCLE_FRAMES results of a backward pass that uses the
closure errors already in the node tables. When the last result of the run is accepted,
running falls and done rises, and the RF input stays closed until the next START.

8. Resets
=========

8.1 Core reset
--------------

``core_rst_n`` is asserted asynchronously. It is released through a two-flop synchronizer in
``core_clk``, so the core domain leaves reset at the second rising edge of ``core_clk`` at
which ``core_rst_n`` is sampled high. While the core domain is in reset:

* ``rf_ready`` and ``res_valid`` are 0,
* every node being loaded, searched or fitted, and every result not yet accepted, is lost,
* the registers take their reset values, and the node tables keep their contents,
* the ring keeps passing frames, and every transfer addressed to the station is dropped.

After the core reset ``rf_ready`` stays 0 until a START is accepted. The RF source must then
begin at node 0 of frame 1 of the pass selected by START_PASS. A core reset asserted while a
node table word is being written can leave that word undefined, and every other word keeps
its content.

8.2 Ring reset
--------------

``ring_rst_n`` is asserted asynchronously and released through a two-flop synchronizer in
``ring_clk``. While the ring domain is in reset, ``ring_dout`` and ``ring_fout`` are 0 and no
frame is received or passed on. A frame in progress is cut, and a frame that starts before
the ring domain leaves reset is not executed. The core domain keeps running, and the RF
input, the search and the result output are not affected.

A transfer that was in flight is resolved as follows. Its reply is always lost, because the
ring end forgets it. An acknowledge that fell within the last 3 ``core_clk`` cycles still
counts as part of the handshake.

=======================================================  ===========  ===========
Core end when the ring reset reaches it                  Performed    STATUS
=======================================================  ===========  ===========
idle, no request seen                                    no           unchanged
idle, handshake finished                                 yes          unchanged
request seen but not yet issued to the registers         no           bit 5 set
transfer performed, acknowledge still high               yes          bit 4 set
node table access waiting (section 9.1)                  yes          bit 4 set
=======================================================  ===========  ===========

A node table access that is waiting for the table is completed before the core end is
cleared. When no STATUS bit is set, the console can tell whether a write took effect only by
reading the register back.

8.3 The crossing under reset
----------------------------

Each reset also reaches the other domain's end of the crossing. It is passed through a
two-flop synchronizer in the other clock that synchronizes both assertion and release, and
the synchronized reset ends any transfer at that end at a clock edge. A reset never clears
asynchronously a flop that feeds running logic in the other domain. During a core reset the
ring end waits 2 more ``ring_clk`` cycles for an acknowledge already on its way, and reports
the transfer as completed if it arrives and as dropped if not. The request's write flag,
address and data registers have no reset. The core acts only on a rising request that it sees after its own
reset and the synchronized ring reset have both been released, so a request left high by a
reset is never taken as new. An end of the crossing resumes when its own reset and the
synchronized foreign reset have both been released.

8.4 Both resets
---------------

When both resets are asserted together, every flop with a reset is cleared, and the tracker is
in the same state as after a power-up reset. The order of release is free. Each domain and
each end of the crossing resumes as in sections 8.1 to 8.3.

8.5 Minimum reset length
------------------------

Each reset must be held low for at least 320 ns (8 ``ring_clk`` cycles), with both clocks
running. A reset of this length is certain to be captured by the foreign synchronizer, and the
foreign end has ended any transfer that the reset cut before the reset is released. The own domain
is cleared at once by the asynchronous assertion, and every pipeline in the core domain has a
valid or request flag with a reset, so no flush is needed there. The crossing needs the
following steps, counted in the clock of the end that acts, at 40 ns for ``ring_clk`` and in
mode shift for ``core_clk``.

=======================================================  ==============  ==============
Step                                                     Core reset      Ring reset
=======================================================  ==============  ==============
first sampling edge of the foreign synchronizer          1               1
two synchronizer stages                                  2               2
ring end waits for an acknowledge on its way             2               0
request or acknowledge dropped                           1               1
acknowledge low through the ring end's synchronizer      0               2
total cycles of 40 ns                                    6 (240 ns)      6 (240 ns)
=======================================================  ==============  ==============

The 320 ns minimum covers the 240 ns with 2 cycles of margin. In functional mode the ring
reset needs only 4 x 7.4 ns + 80 ns = 110 ns. The handshake then returns to idle within about
3 more ``ring_clk`` cycles, long before the last bit of any frame that begins after the
release. A shorter reset is not supported.

8.6 First access after a reset
------------------------------

The ring domain leaves reset at the second rising edge of ``ring_clk`` at which ``ring_rst_n``
is sampled high. A frame whose first bit is sampled at that second edge, or earlier, is not
received. A frame whose first bit is sampled at the next rising edge is received and executed
normally.

After a core reset the ring end of the crossing is released two or three ``ring_clk`` cycles
after ``core_rst_n`` rises. A frame whose first bit arrives 4 or more ``ring_clk`` cycles after
``core_rst_n`` rises is executed. A frame that is already passing when the reset ends may be
dropped. The
core end is ready from its first cycle out of reset, which always comes before the ring end is
released. On the RF input no beat is accepted before a START, however early the source
presents it.

9. Concurrent requests
======================

9.1 Node table access against the integrator
--------------------------------------------

The drift integrator updates a node by a read-modify-write of its two 64-bit table words, which
it writes before the node's result becomes valid. A ring access to NODE_STATE is performed
between two such updates and is atomic against them. When both address the same node the order
is free. A ring write either precedes the update and is used by it, or follows it and
overwrites it. A ring read returns the state either before or after the update, never a mix.
The four slices of a node are separate transfers, so a node read slice by slice during a run
can mix states of two frames. The integrator writes back only running and, at frame N of the
forward pass, closure. It never writes start. The ring waits at most one node update (a few
cycles) for the table.

9.2 START while running
-----------------------

A START that arrives while running is ignored and sets STATUS bit 2. The run in progress is
not disturbed. The START_PASS bit written with it is stored and used by the next accepted START.

9.3 Register writes during a run
--------------------------------

A write to THRESHOLD takes effect from the next node committed to the search engine. Nodes
already committed keep the threshold they were committed with. NODE_COUNT, CYCLE_FRAMES and
START_PASS take effect at the next START. A write to STATUS clears only sticky bits. A write to
a read-only register has no effect.

9.4 Back-pressure at a node boundary
------------------------------------

The result buffer holds two results. A node is committed to the search engine only when a
result entry is unreserved. The commit reserves the entry, and the acceptance of the result
at the port frees it. With ``res_ready`` low, at most two nodes are committed but not
delivered. The search engine then waits at the next node boundary (never inside a node), and
once the kernel and tile buffers are full ``rf_ready`` falls. When ``res_ready`` rises,
results leave in order, the waiting node is committed and the RF input reopens. No result
is lost, duplicated or reordered.

9.5 Starvation at a node boundary
---------------------------------

When ``rf_valid`` is low the loader waits at whatever beat it has reached. A node is committed
only when all 504 of its beats have been accepted. If that is not the case at the commit check
(Speckle tracker specification, section 3.3), the search engine finishes the current node and
waits at the boundary. With the engine idle and the result port ready, a node starts a fixed
number of cycles after its last beat is accepted, as given in the Speckle tracker
specification, section 3.4. Starvation delays results but never changes them.

10. Scan
========

The tracker has full scan, inserted by the implementation flow, with 32 chains. Each chain
stays within one clock domain. In the RTL ``scan_out`` is tied to 0 and ``scan_in`` is not
read.

===========  ========================================================
Bits         Chain
===========  ========================================================
6b + c       chain c (0..5) of partition ``u_corr``\ b (b = 0..3)
24..30       core_clk chains of the top
31           ring_clk chain of the top
===========  ========================================================

In mode shift both clocks run at 40 ns with ``scan_en`` and ``test_mode`` at 1, and the resets
must be held high.

11. Partition ports
===================

The correlator partition (module ``correlator``) is placed four times, as ``u_corr0`` to
``u_corr3`` for beam offsets 0 to 3. The four copies are identical. A partition learns its beam
offset only from the search rows that the loader writes into its tiles. Every partition input
is registered at the port, and every output is driven directly by a register. The broadcast
(``bc_``) and unload shift inputs are shared by the four partitions, and the tile write inputs
(``ld_``) and unload outputs (``unl_``) are separate for each.

===============  =====  =====  ===============================================================
Port             Dir    Width  Function
===============  =====  =====  ===============================================================
``core_clk``     in     1      core clock
``core_rst_n``   in     1      core reset of the top, already synchronized, timed as a
                               synchronous input
``scan_en``      in     1      scan shift enable
``test_mode``    in     1      test mode
``scan_in``      in     6      scan chain inputs, top bits 6b+5..6b
``scan_out``     out    6      scan chain outputs, top bits 6b+5..6b (0 in the RTL)
``bc_valid``     in     1      reference sample valid, the lanes accumulate
``bc_sample``    in     12     reference sample K[i][j][t]
``bc_first``     in     1      first sample of a pass, the accumulators restart
``bc_last``      in     1      last sample of a pass, the hold registers load
``bc_shift``     in     1      the window advances by one depth sample
``bc_load``      in     1      the window loads the next row from the prefetch buffer
``bc_align``     in     2      sample offset of the row start within its word, for the load
``bc_read``      in     1      tile read
``bc_tile``      in     1      tile read (0 tile A, 1 tile B)
``bc_address``   in     8      tile read address
``bc_prefetch``  in     1      the read word goes to the prefetch buffer, else to the window
``bc_slot``      in     2      prefetch buffer slot for the read word
``ld_write``     in     1      tile write
``ld_tile``      in     1      tile written (0 tile A, 1 tile B)
``ld_address``   in     8      tile write address
``ld_data``      in     48     four search samples, as in the RF beat
``unl_shift``    in     1      the unload chain advances by one lane
``unl_corr``     out    34     correlation C of the lane at the head of the unload chain
``unl_energy``   out    34     window energy Es of the lane at the head of the unload chain
===============  =====  =====  ===============================================================

The search engine never writes the tile that the window is reading, so a read and a write
share a cycle only on different tiles.
