--- a/tb/tracker_tb.sv
+++ b/tb/tracker_tb.sv
@@ -29,6 +29,8 @@
   localparam logic [13:0] ADDR_LOADER     = 14'h0006;
   localparam logic [13:0] ADDR_RESULTS    = 14'h0007;
   localparam logic [13:0] ADDR_NODE_STATE = 14'h2000;
+  localparam logic [31:0] DIE_VERSION     = 32'h0001_0001;
+  localparam logic [31:0] STATUS_LOW      = 32'h0000_0040;
 
   // script operations
   localparam int OP_END           = 'h00;
@@ -53,6 +55,11 @@
   localparam int OP_LATE_BEAT     = 'h15;
   localparam int OP_INTERVAL      = 'h16;
   localparam int OP_TEST_MODE     = 'h17;
+  localparam int OP_WAIT_VALID    = 'h18;
+  localparam int OP_ACCEPT        = 'h19;
+  localparam int OP_EDGE_SWEEP    = 'h1A;
+  localparam int OP_CORE_PULSE    = 'h1B;
+  localparam int OP_RING_PULSE    = 'h1C;
 
   localparam int RF_GREEDY        = 0;
   localparam int RF_JUST_IN_TIME  = 1;
@@ -62,6 +69,13 @@
   localparam int RES_ALWAYS       = 0;
   localparam int RES_RANDOM       = 1;
   localparam int RES_HOLD         = 2;
+  localparam int RES_EDGE         = 3;
+
+  // ring frames that the bit 6 predictor follows
+  localparam int FRAME_OTHER      = 0;
+  localparam int FRAME_OWN        = 1;
+  localparam int FRAME_READ       = 2;
+  localparam int FRAME_CLEAR      = 3;
 
   // ==========================================================================
   // Ports and design
@@ -189,6 +203,9 @@
   bit     stall_pending  = 1'b0;
   logic [63:0] stall_data = '0;
   int     latency_estimate = 60;
+  longint accept_cycle   = 0;
+  longint accept_edge    = 0;
+  real    core_rise      = 0.0;
 
   // ring
   int          ring_idle_cycles = 100;
@@ -212,6 +229,23 @@
   bit          test_phase       = 1'b0;
   bit          trace            = 1'b0;
 
+  // STATUS bit 6 as the result port predicts it: bit 0 set if it may read 0, bit 1 if it may read 1
+  logic [1:0]  low_states       = 2'b01;
+  bit          clear_open       = 1'b0;
+  bit          clear_hit        = 1'b0;
+  bit          clear_sure       = 1'b1;
+  longint      clear_until      = 0;
+  bit          read_open        = 1'b0;
+  bit          read_pending     = 1'b0;
+  longint      read_until       = 0;
+  logic [1:0]  read_states      = 2'b00;
+  bit          answer_valid     = 1'b0;
+  logic [1:0]  answer_states    = 2'b00;
+  int          low_checked      = 0;
+  int          low_either       = 0;
+  real         edge_phase       = 0.0;
+  int          same_edge_clears = 0;
+
   // ==========================================================================
   // Reporting
   // ==========================================================================
@@ -335,11 +369,90 @@
         end
         res_ready <= !(hold_started && !hold_finished);
       end
+      RES_EDGE:   res_ready <= cycle + 1 == accept_cycle;
       default: res_ready <= 1'b1;
     endcase
   end
 
   // ==========================================================================
+  // STATUS bit 6 predictor
+  // ==========================================================================
+
+  // An access is performed before its handshake is idle again, 16 ring cycles after its last bit;
+  // the window opens half a ring cycle early and closes before the bench's next 16-cycle gap ends
+  function automatic longint window_cycles();
+    return longint'($ceil(16.5 * RING_PERIOD / core_period)) + 1;
+  endfunction
+
+  // One core_clk edge; a read performed at this edge returns the state before it
+  function automatic void predict_low();
+    bit accepted;
+    if (read_open) begin
+      read_states |= low_states;
+      if (cycle >= read_until)
+        read_open = 1'b0;
+    end
+    if (test_phase || !core_rst_n) begin
+      low_states = 2'b01;
+      clear_open = 1'b0;
+      return;
+    end
+    accepted = res_valid && res_ready && res_data[63];
+    if (clear_open) begin
+      low_states |= 2'b01;
+      if (accepted) begin
+        low_states = 2'b11;
+        clear_hit  = 1'b1;
+      end
+      if (cycle >= clear_until) begin
+        clear_open = 1'b0;
+        if (!clear_hit && clear_sure)
+          low_states = 2'b01;
+      end
+    end else if (accepted) begin
+      low_states = 2'b10;
+    end
+  endfunction
+
+  function automatic void open_window(input int kind);
+    if (kind == FRAME_READ) begin
+      read_open    = 1'b1;
+      read_pending = 1'b1;
+      read_states  = low_states;
+      read_until   = cycle + window_cycles();
+    end else if (kind == FRAME_CLEAR) begin
+      clear_open  = 1'b1;
+      clear_hit   = 1'b0;
+      clear_sure  = 1'b1;
+      clear_until = cycle + window_cycles();
+    end
+  endfunction
+
+  // The reply to a read is fixed when bit 46 of the next frame to the station passes
+  function automatic void take_answer();
+    answer_valid  = read_pending;
+    answer_states = read_states;
+    read_pending  = 1'b0;
+    read_open     = 1'b0;
+  endfunction
+
+  function automatic void forget_answer();
+    answer_valid = 1'b0;
+    read_pending = 1'b0;
+    read_open    = 1'b0;
+  endfunction
+
+  function automatic void check_low(input logic [31:0] status);
+    if (!answer_states[status[6]])
+      fail($sformatf("STATUS read %08h: bit 6 is %0d, but the results accepted say %0d", status, status[6],
+                     !status[6]));
+    else if (answer_states == 2'b11)
+      low_either++;
+    else
+      low_checked++;
+  endfunction
+
+  // ==========================================================================
   // Core-side monitor
   // ==========================================================================
 
@@ -371,12 +484,15 @@
     rise_time[results_done]  = pending_time;
     if (results_done < source_node)
       latency_estimate = int'(pending_rise - last_beat_cycle[results_done]) - LAST_PRODUCT_DELAY;
+    accept_edge = cycle;
     results_done++;
     results_total++;
   endtask
 
   always @(posedge core_clk) begin
     cycle = cycle + 1;
+    core_rise = $realtime;
+    predict_low();
     if (test_phase) begin
       stall_pending  = 1'b0;
       previous_valid = 1'b0;
@@ -470,13 +586,17 @@
 
   // Shift one frame in; returns what left on ring_dout, or a length of 0 if nothing did
   task automatic ring_send(input logic [55:0] frame, input int length, output logic [55:0] captured,
-                           output logic [7:0] head, output int captured_length);
+                           output logic [7:0] head, output int captured_length, input int kind = FRAME_OTHER);
     int count_before;
     count_before = out_count;
     for (int n = 0; n < length; n++) begin
       @(negedge ring_clk);
       ring_fin = 1'b1;
       ring_din = (n < 56) ? frame[55 - n] : 1'b0;
+      if (n == 9 && kind != FRAME_OTHER)
+        take_answer();
+      if (n == 55 && length == 56 && (kind == FRAME_READ || kind == FRAME_CLEAR))
+        open_window(kind);
       if (n == length - 1 && arm_on_last) begin
         arm_segment();
         arm_on_last = 1'b0;
@@ -500,14 +620,31 @@
   // One transfer to this station; the reply that comes back describes the previous one
   task automatic ring_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                              input logic [31:0] expect_data = '0, input logic [31:0] expect_mask = '0);
+    ring_gap();
+    ring_transfer(write, address, data, expect_data, expect_mask);
+  endtask
+
+  // A transfer sent at once, for accesses that must start at a given ring edge
+  task automatic ring_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
+                               input logic [31:0] expect_data = '0, input logic [31:0] expect_mask = '0);
     logic [55:0] frame;
     logic [55:0] captured;
     logic [7:0]  head;
     int          length;
+    int          kind;
     frame = {RING_STATION, write, 1'b0, address, write ? data : 32'h0};
-    ring_gap();
-    ring_send(frame, 56, captured, head, length);
+    kind  = FRAME_OWN;
+    if (address == ADDR_STATUS && !write)
+      kind = FRAME_READ;
+    else if (address == ADDR_STATUS && data[6])
+      kind = FRAME_CLEAR;
+    ring_send(frame, 56, captured, head, length, kind);
     ring_transfers++;
+    if (answer_valid) begin
+      answer_valid = 1'b0;
+      if (length == 56 && captured[46])
+        check_low(captured[31:0]);
+    end
     if (trace)
       $display("ring %0.1f ns: %s %04h %08h, reply %0d %08h", $realtime, write ? "write" : "read ", address,
                frame[31:0], captured[46], captured[31:0]);
@@ -546,7 +683,7 @@
   task automatic ring_fetch(input logic [13:0] address, output bit done, output logic [31:0] value);
     ring_read(address, '0, '0);
     reply_check = 1'b0;
-    ring_read(14'h0000, VERSION, 32'hFFFF_FFFF);
+    ring_read(14'h0000, DIE_VERSION, 32'hFFFF_FFFF);
     done  = last_reply_done;
     value = last_reply_data;
   endtask
@@ -575,6 +712,7 @@
     if (captured_length != length || head != RING_STATION)
       fail($sformatf("%0d-bit frame left the ring with %0d bits, station %02h", length, captured_length, head));
     reply_check = 1'b0;
+    forget_answer();
   endtask
 
   // ==========================================================================
@@ -595,10 +733,13 @@
     core_rst_n = 1'b1;
   endtask
 
+  // The ring end forgets the reply, and a clear in flight may be cut
   task automatic ring_reset_begin();
     ring_rst_n = 1'b0;
     ring_fin   = 1'b0;
     ring_din   = 1'b0;
+    clear_sure = 1'b0;
+    forget_answer();
   endtask
 
   task automatic ring_reset_end();
@@ -949,6 +1090,283 @@
   endtask
 
   // ==========================================================================
+  // Low-confidence flag
+  // ==========================================================================
+
+  task automatic wait_presented(input longint timeout);
+    longint limit;
+    limit = cycle + timeout;
+    do
+      @(negedge core_clk);
+    while (!(res_valid && !res_ready) && cycle < limit);
+    if (!(res_valid && !res_ready))
+      fail($sformatf("timeout: no result presented after %0d cycles (%0d results)", timeout, results_done));
+  endtask
+
+  // The presented result is taken at one edge only, once the last ring access has surely been performed
+  task automatic accept_one(input longint timeout);
+    int     count;
+    longint limit;
+    ring_gap(16);
+    wait_presented(timeout);
+    count        = results_done;
+    accept_cycle = cycle + 2;
+    limit        = cycle + 8;
+    while (results_done == count && cycle < limit)
+      @(negedge core_clk);
+    if (results_done == count)
+      fail("presented result not taken at the edge its res_ready was high");
+    else if (accept_edge != accept_cycle)
+      fail($sformatf("result taken at cycle %0d, res_ready was high for cycle %0d", accept_edge, accept_cycle));
+    accept_cycle = 0;
+  endtask
+
+  // Waits for a ring_clk rising edge at a set phase against core_clk; an access that starts
+  // there is performed the same number of core cycles later each time
+  task automatic ring_lock();
+    real offset;
+    int  edges;
+    ring_gap(16);
+    edges = 0;
+    do begin
+      @(posedge ring_clk);
+      offset = $realtime - core_rise - edge_phase;
+      edges++;
+    end while ((offset > 0.1 || offset < -0.1) && edges < 2000);
+    if (edges >= 2000)
+      fail($sformatf("no ring_clk edge within 0.1 ns of phase %0.3f ns", edge_phase));
+  endtask
+
+  // A one-result run of the sweep, its low-confidence result held at the port
+  task automatic edge_run(input int first, input int expect_first);
+    next_first   = first;
+    next_nodes   = 1;
+    next_expect  = expect_first;
+    res_mode     = RES_EDGE;
+    accept_cycle = 0;
+    start_run(1'b1);
+    wait_presented(4 * NODE_CYCLES);
+  endtask
+
+  // One locked access, the held result taken offset cycles after the frame starts
+  task automatic edge_access(input bit write, input logic [13:0] address, input logic [31:0] data,
+                             input int offset);
+    longint base;
+    ring_lock();
+    base         = cycle;
+    accept_cycle = base + offset;
+    ring_transfer(write, address, data);
+    wait_results(1, 4 * NODE_CYCLES);
+    if (accept_edge != base + offset)
+      fail($sformatf("edge sweep: result taken %0d cycles after the frame began, not %0d", accept_edge - base,
+                     offset));
+    accept_cycle = 0;
+  endtask
+
+  // The reply to the last access, carried back by a VERSION read
+  task automatic edge_reply(output logic [31:0] value);
+    ring_read(14'h0000, DIE_VERSION, 32'hFFFF_FFFF);
+    value = last_reply_data;
+    if (!last_reply_done)
+      fail($sformatf("edge sweep: access to %04h dropped", reply_address));
+  endtask
+
+  // START while the last result of the run is taken; returns whether it was ignored as a START
+  // while running. The source is armed as the old result leaves, in case the START begins a run.
+  task automatic start_edge(input int first, input int expect_first, input int offset, output bit ignored);
+    logic [31:0] status;
+    longint      base;
+    bit          done;
+    edge_run(first, expect_first);
+    fork
+      begin
+        while (results_done == 0)
+          @(negedge core_clk);
+        arm_segment();
+      end
+    join_none
+    ring_lock();
+    base         = cycle;
+    accept_cycle = base + offset;
+    ring_transfer(1'b1, ADDR_CONTROL, 32'h3);
+    while (cycle <= base + offset)
+      @(negedge core_clk);
+    if (accept_edge != base + offset)
+      fail($sformatf("edge sweep: result taken %0d cycles after the START began, not %0d", accept_edge - base,
+                     offset));
+    accept_cycle = 0;
+    res_mode     = RES_ALWAYS;
+    ring_fetch(ADDR_STATUS, done, status);
+    ignored = status[2];
+    if (status[0] == status[2])
+      fail($sformatf("edge sweep: START with the result taken at offset %0d, STATUS %08h", offset, status));
+    if (ignored) begin
+      segment_armed = 1'b0;
+      ring_write(ADDR_STATUS, 32'h4);
+    end else begin
+      wait_results(1, 4 * NODE_CYCLES);
+    end
+  endtask
+
+  // Ring reset t ns after a locked frame starts; returns whether the core end had performed the
+  // transfer when the reset reached it (STATUS bit 4 rather than bit 5)
+  task automatic cut_step(input bit write, input logic [13:0] address, input logic [31:0] data, input real t,
+                          output bit performed);
+    logic [31:0] status;
+    bit          done;
+    ring_write(ADDR_STATUS, 32'h30);
+    ring_lock();
+    ring_cut_allowed = 1'b1;
+    fork
+      ring_transfer(write, address, data);
+      begin
+        #(t);
+        ring_reset_begin();
+        #(RESET_NS);
+        ring_reset_end();
+      end
+    join
+    ring_cut_allowed = 1'b0;
+    repeat (4) @(negedge ring_clk);
+    ring_fetch(ADDR_STATUS, done, status);
+    performed = status[4];
+    if (status[5] == status[4])
+      fail($sformatf("edge sweep: ring reset %0.3f ns after the frame to %04h began left STATUS %08h", t, address,
+                     status));
+  endtask
+
+  // Latest reset time, to an eighth of a core cycle, at which the transfer is still cut before it is performed
+  task automatic cut_edge(input bit write, input logic [13:0] address, input logic [31:0] data, input int perform,
+                          output real found);
+    real early;
+    real late;
+    real middle;
+    bit  performed;
+    early = (perform - 7) * core_period;
+    late  = (perform + 1) * core_period;
+    while (late - early > core_period / 8.0) begin
+      middle = (early + late) / 2.0;
+      cut_step(write, address, data, middle, performed);
+      if (performed)
+        late = middle;
+      else
+        early = middle;
+    end
+    found = early;
+    ring_write(ADDR_STATUS, 32'h30);
+  endtask
+
+  // All accesses start at one phase, and RESULTS, STATUS bit 6 and START place the edge at which
+  // they are performed. Then bit 6 is cleared with the result taken around that edge.
+  task automatic edge_sweep(input int first, input int expect_first, input int phase_ps);
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] expected;
+    int          low;
+    int          high;
+    int          middle;
+    int          perform;
+    real         cut_read;
+    real         cut_clear;
+    bit          ignored;
+    bit          done;
+    edge_phase = phase_ps / 1000.0;
+
+    // RESULTS search
+    // The counter registers a result one edge after the edge that takes it, so a read performed at
+    // edge P counts a result taken at P - 2 and misses one taken at P - 1.
+    low  = int'($floor(56.0 * RING_PERIOD / core_period)) - 2;
+    high = int'($ceil(73.0 * RING_PERIOD / core_period)) + 2;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      edge_run(first, expect_first);
+      edge_access(1'b0, ADDR_RESULTS, 32'h0, middle);
+      edge_reply(value);
+      if (value == 1)
+        low = middle;
+      else
+        high = middle;
+    end
+    perform = high + 1;
+    $display("edge sweep: accesses at phase %0.3f ns performed %0d core edges after the frame began", edge_phase,
+             perform);
+
+    // STATUS reads around the edge
+    // Bit 6 is set at the edge that takes the result, running and done one edge later.
+    for (int delta = -2; delta <= 1; delta++) begin
+      ring_write(ADDR_STATUS, STATUS_LOW);
+      edge_run(first, expect_first);
+      edge_access(1'b0, ADDR_STATUS, 32'h0, perform + delta);
+      edge_reply(status);
+      expected = {25'h0, delta < 0, 4'h0, delta < -1, delta >= -1};
+      $display("edge sweep: result taken %0d edges after the read, STATUS %08h", delta, status);
+      if (status != expected)
+        fail($sformatf("edge sweep: result taken %0d edges after the read, STATUS %08h, expected %08h", delta,
+                       status, expected));
+    end
+
+    // START against the last result
+    start_edge(first, expect_first, perform - 2, ignored);
+    if (ignored)
+      fail("edge sweep: START ignored with the last result taken two edges before it");
+    start_edge(first, expect_first, perform - 1, ignored);
+    if (!ignored)
+      fail("edge sweep: START accepted with the last result taken the edge before it");
+
+    // clear and read cut alike
+    cut_edge(1'b0, ADDR_RESULTS, 32'h0, perform, cut_read);
+    cut_edge(1'b1, ADDR_STATUS, STATUS_LOW, perform, cut_clear);
+    $display("edge sweep: ring reset cuts a RESULTS read until %0.3f ns, a clear until %0.3f ns", cut_read,
+             cut_clear);
+    if (cut_clear - cut_read > core_period / 2.0 || cut_read - cut_clear > core_period / 2.0)
+      fail("edge sweep: a clear of bit 6 is performed at another edge than a RESULTS read");
+
+    // clears around the edge
+    for (int delta = -2; delta <= 2; delta++) begin
+      edge_run(first, expect_first);
+      edge_access(1'b1, ADDR_STATUS, STATUS_LOW, perform + delta);
+      ring_fetch(ADDR_STATUS, done, status);
+      expected = {25'h0, delta >= 0, 6'b00_0010};
+      if (delta == 0)
+        same_edge_clears++;
+      $display("edge sweep: result taken %0d edges after the clear, STATUS %08h", delta, status);
+      if (status != expected)
+        fail($sformatf("edge sweep: result taken %0d edges after the clear, STATUS %08h, expected %08h", delta,
+                       status, expected));
+    end
+
+    ring_write(ADDR_STATUS, STATUS_LOW);
+    ring_read(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF);
+    res_mode = RES_ALWAYS;
+  endtask
+
+  // Core reset alone; the first frame that must be performed after it reads STATUS, its first bit
+  // 4 ring cycles after the release. Mode 1 takes a presented result at the edge before the reset.
+  task automatic core_pulse(input int mode, input logic [31:0] expect_data, input logic [31:0] expect_mask);
+    ring_gap(16);
+    if (mode == 1)
+      accept_one(4 * NODE_CYCLES);
+    core_reset_pulse();
+    #(3.5 * RING_PERIOD);
+    ring_transfer(1'b0, ADDR_STATUS, 32'h0, expect_data, expect_mask);
+  endtask
+
+  // Ring reset alone; the first frame that the ring domain can take reads STATUS. Mode 1 takes a
+  // presented result while the ring domain is in reset.
+  task automatic ring_pulse(input int mode, input logic [31:0] expect_data, input logic [31:0] expect_mask);
+    ring_gap(16);
+    ring_reset_begin();
+    if (mode == 1)
+      accept_one(4 * NODE_CYCLES);
+    #(RESET_NS);
+    @(posedge ring_clk);
+    #(1.0);
+    ring_reset_end();
+    repeat (2) @(posedge ring_clk);
+    ring_transfer(1'b0, ADDR_STATUS, 32'h0, expect_data, expect_mask);
+  endtask
+
+  // ==========================================================================
   // Figures of the sustained workload
   // ==========================================================================
 
@@ -1033,6 +1451,7 @@
         end
         OP_RES_MODE: begin
           res_mode      = int'(a);
+          accept_cycle  = 0;
           res_param     = int'(b);
           hold_after    = int'(b);
           hold_cycles   = int'(c);
@@ -1061,6 +1480,11 @@
         OP_CORE_RESET_AT: core_reset_at(int'(a), int'(b));
         OP_FIGURES:       report_figures();
         OP_RACE:          race(int'(a), b, c);
+        OP_WAIT_VALID:    wait_presented(longint'(a));
+        OP_ACCEPT:        accept_one(longint'(a));
+        OP_EDGE_SWEEP:    edge_sweep(int'(a), int'(b), int'(c));
+        OP_CORE_PULSE:    core_pulse(int'(a), b, c);
+        OP_RING_PULSE:    ring_pulse(int'(a), b, c);
         default:          fail($sformatf("unknown script operation %0h at line %0d", op, pc));
       endcase
     end
@@ -1071,13 +1495,26 @@
   // Main sequence and watchdog
   // ==========================================================================
 
+  // $readmemh only warns about a missing file
+  task automatic require_file(input string path);
+    int file;
+    file = $fopen(path, "r");
+    if (file == 0)
+      fail($sformatf("no file %s for test %s", path, test_name));
+    else
+      $fclose(file);
+  endtask
+
   initial begin
     int     seed;
     longint watchdog_us;
     string  prefix;
+    string  vectors;
     watchdog_us = 4000;
     seed        = 1;
     void'($value$plusargs("test=%s", test_name));
+    vectors = test_name;
+    void'($value$plusargs("vectors=%s", vectors));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("watchdog_us=%d", watchdog_us));
     trace = $test$plusargs("trace");
@@ -1094,13 +1531,21 @@
       script_mem[n] = '0;
     for (int n = 0; n < EXPECT_WORDS; n++)
       expect_mem[n] = '0;
-    prefix = {"tests/cases/", test_name};
+
+    // A case that only rewrites release 1.4's script names that case's data, sequence and expect files
+    // through +vectors
+    prefix = {"tests/cases/", vectors};
+    require_file({prefix, "_data.hex"});
+    require_file({prefix, "_sequence.hex"});
+    require_file({prefix, "_expect.hex"});
     $readmemh({prefix, "_data.hex"}, data_mem);
     $readmemh({prefix, "_sequence.hex"}, sequence_mem);
     $readmemh({prefix, "_expect.hex"}, expect_mem);
-    $readmemh({prefix, "_script.hex"}, script_mem);
+    $readmemh({"tests/cases/", test_name, "_script.hex"}, script_mem);
     if (script_mem[0] === '0 || $isunknown(script_mem[0]))
       fail($sformatf("no script for test %s", test_name));
+    if (VERSION != DIE_VERSION)
+      fail($sformatf("package VERSION %08h, the die reads %08h", VERSION, DIE_VERSION));
 
     // power-up: both resets from whatever state the design starts in
     #(1.0);
@@ -1120,6 +1565,10 @@
     if (segment_armed && results_done != segment_nodes)
       fail($sformatf("run ended with %0d of %0d results", results_done, segment_nodes));
     $display("test %s: %0d results checked, %0d ring transfers", test_name, results_total, ring_transfers);
+    $display("test %s: STATUS bit 6 checked on %0d reads, %0d near a result allowed either value", test_name,
+             low_checked, low_either);
+    if (same_edge_clears != 0)
+      $display("test %s: %0d clears at the edge that took a low-confidence result", test_name, same_edge_clears);
     if (alternative_seen)
       $display("test %s: alternative outcomes seen", test_name);
     if (fail_count == 0)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -19,6 +19,12 @@
 
 HEADER = "// Generated by model/make_cases.py from the reference model; do not edit.\n"
 
+# Cases of the release 1.5 die are written beside release 1.4's, under names of their own
+PREFIX = "eco1_"
+
+# Files that a case takes from release 1.4's case of the same name when they match it
+VECTORS = ("data", "sequence", "expect")
+
 # =============================================================================
 # Script operations (one 128-bit word each: op, a, b, c)
 # =============================================================================
@@ -45,6 +51,13 @@
 OP_LATE_BEAT     = 0x15
 OP_INTERVAL      = 0x16
 OP_TEST_MODE     = 0x17
+OP_WAIT_VALID    = 0x18
+OP_ACCEPT        = 0x19
+OP_EDGE_SWEEP    = 0x1A
+OP_CORE_PULSE    = 0x1B
+OP_RING_PULSE    = 0x1C
+
+CORE_RESETS      = (OP_CORE_SWEEP, OP_CORE_RESET_AT, OP_TEST_MODE, OP_CORE_PULSE)
 
 RF_GREEDY        = 0
 RF_JUST_IN_TIME  = 1
@@ -54,11 +67,13 @@
 RES_ALWAYS       = 0
 RES_RANDOM       = 1
 RES_HOLD         = 2
+RES_EDGE         = 3
 
 STATUS_RUNNING   = 0x01
 STATUS_DONE      = 0x02
 STATUS_IGNORED   = 0x04
 STATUS_CONFIG    = 0x08
+STATUS_LOW       = 0x40
 
 # =============================================================================
 # Synthetic RF
@@ -135,6 +150,11 @@
         self.results_since_start = 0
         self.notes = []
 
+        # STATUS bit 6: True, False or None when unknown; flags of the results not yet taken
+        self.low_seen = False
+        self.queue = []
+        self.holding = False
+
     # ---- datasets ----------------------------------------------------------
 
     def dataset(self, kernel, search):
@@ -149,6 +169,65 @@
 
     def op(self, code, a=0, b=0, c=0):
         self.script.append((code, a & 0xFFFFFFFF, b & 0xFFFFFFFF, c & 0xFFFFFFFF))
+        if code in CORE_RESETS:
+            self.low_seen = False
+            self.queue = []
+        elif code == OP_BOTH_RESET:
+            self.low_seen = any(word >> 63 for word, _ in self.expect[c:c + 2])
+            self.queue = []
+        elif code == OP_EDGE_SWEEP:
+            self.low_seen = False
+            self.holding = False
+        elif code == OP_RES_MODE:
+            self.holding = a == RES_EDGE
+        elif code == OP_ACCEPT:
+            self.take(1)
+
+    # ---- STATUS bit 6 ------------------------------------------------------
+
+    def take(self, count):
+        """The next results of the run are taken at the port."""
+        require(len(self.queue) >= count, "more results taken than the run has")
+        if any(self.queue[:count]):
+            self.low_seen = True
+        del self.queue[:count]
+
+    def low_known(self):
+        """Bit 6 as the script can tell it, or None while a result may be taken at any time."""
+        if self.holding or self.low_seen is True or not any(self.queue):
+            return self.low_seen
+        return None
+
+    def status(self, expected, mask=0xFFFFFFFF):
+        if mask & STATUS_LOW:
+            low = self.low_known()
+            if low is None:
+                mask &= ~STATUS_LOW
+            else:
+                expected = (expected & ~STATUS_LOW) | (STATUS_LOW if low else 0)
+        return expected, mask
+
+    def accept(self):
+        self.op(OP_ACCEPT, 6 * model.NODE_CYCLES)
+
+    def wait_for(self, count):
+        """Waits until count results of the run have been taken."""
+        taken = self.results_since_start - len(self.queue)
+        self.op(OP_WAIT_RESULTS, count, (count + 4) * model.NODE_CYCLES * 3)
+        self.take(count - taken)
+
+    def core_pulse(self, mode=0):
+        """Core reset alone; the first frame after it reads STATUS at its reset value."""
+        if mode:
+            self.take(1)
+        self.op(OP_CORE_PULSE, mode, 0, 0xFFFFFFFF)
+        self.node_count, self.cycle_frames, self.threshold = 1, 1, 0
+
+    def ring_pulse(self, expected, mask=0xFFFFFFFF, mode=0):
+        """Ring reset alone; the first frame after it reads STATUS."""
+        if mode:
+            self.take(1)
+        self.op(OP_RING_PULSE, mode, *self.status(expected, mask))
 
     def write(self, address, data):
         self.op(OP_WRITE, address, data)
@@ -158,11 +237,15 @@
             self.cycle_frames = data & 0x3FF
         elif address == ADDR_THRESHOLD:
             self.threshold = model.to_signed(data, 16)
+        elif address == ADDR_STATUS and data & STATUS_LOW:
+            self.low_seen = False if self.holding or not any(self.queue) else None
         elif model.ADDR_NODE_STATE <= address < model.ADDR_NODE_STATE + 4 * 512:
             offset = address - model.ADDR_NODE_STATE
             self.tracker.write_slice(offset >> 2, offset & 3, data)
 
     def read(self, address, expected, mask=0xFFFFFFFF):
+        if address == ADDR_STATUS:
+            expected, mask = self.status(expected, mask)
         self.op(OP_READ, address, expected, mask)
 
     def write_state(self, node, state):
@@ -190,14 +273,17 @@
         self.op(OP_SEGMENT, first_entry, len(sequence), first_expect)
         self.op(OP_START, start_pass)
         self.results_since_start = len(results)
+        self.queue = [word >> 63 for word in results]
         if wait:
             self.wait(timeout)
         return results
 
     def wait(self, timeout=None):
+        require(not self.holding, "waiting for results that the port holds")
         count = self.results_since_start
         timeout = timeout or (count + 4) * model.NODE_CYCLES * 3
         self.op(OP_WAIT_RESULTS, count, timeout)
+        self.take(len(self.queue))
 
     def finish_run_checks(self):
         self.read(ADDR_STATUS, STATUS_DONE, 0x03)
@@ -212,6 +298,7 @@
     # ---- output ------------------------------------------------------------
 
     def save(self, directory):
+        """Writes the case; returns its line count and whether it reads release 1.4's vectors."""
         directory.mkdir(parents=True, exist_ok=True)
         files = {
             "data": [f"{beat:012x}" for beats in self.datasets for beat in beats],
@@ -219,10 +306,22 @@
             "expect": [f"{alternative:016x}{primary:016x}" for primary, alternative in self.expect],
             "script": [f"{code:08x}{a:08x}{b:08x}{c:08x}" for code, a, b, c in self.script],
         }
-        for kind, lines in files.items():
-            path = directory / f"{self.name}_{kind}.hex"
-            path.write_text(HEADER + "".join(line + "\n" for line in lines))
-        return sum(len(lines) for lines in files.values())
+        texts = {kind: HEADER + "".join(line + "\n" for line in lines) for kind, lines in files.items()}
+        shared = all(release_text(directory, self.name, kind) == texts[kind] for kind in VECTORS)
+
+        # a shared case keeps its script alone, and an old copy of the vectors goes
+        for kind, text in texts.items():
+            path = directory / f"{PREFIX}{self.name}_{kind}.hex"
+            if shared and kind in VECTORS:
+                path.unlink(missing_ok=True)
+            else:
+                path.write_text(text)
+        return sum(len(lines) for lines in files.values()), shared
+
+
+def release_text(directory, name, kind):
+    path = directory / f"{name}_{kind}.hex"
+    return path.read_text() if path.is_file() else None
 
 
 def replay(forward):
@@ -782,6 +881,237 @@
 
 
 # =============================================================================
+# Low-confidence flag: STATUS bit 6 and the die version
+# =============================================================================
+
+
+def confident_node(case):
+    shift = (case.rng.uniform(-3.0, 3.0), case.rng.uniform(-0.4, 0.4), case.rng.uniform(-0.4, 0.4))
+    dataset = case.dataset(*speckle(case.rng, shift, noise=20.0))
+    require(not case.outcome(dataset).low_confidence, f"node shifted by {shift} must be confident")
+    return dataset
+
+
+def edge_node(case, shift):
+    dataset = case.dataset(*speckle(case.rng, shift, noise=15.0))
+    require(case.outcome(dataset).low_confidence, f"node shifted by {shift} must be low confidence")
+    return dataset
+
+
+def expect_flags(results, flags, label):
+    require([word >> 63 for word in results] == list(flags), f"{label}: result flags {[w >> 63 for w in results]}")
+
+
+def case_confidence():
+    case = Case("confidence", 21)
+
+    # die version, and bit 6 clear after power-up
+    require(model.VERSION == 0x00010001, "the release 1.5 die reads VERSION 0x00010001")
+    case.read(ADDR_VERSION, 0x00010001)
+    case.write(ADDR_VERSION, 0xFFFFFFFF)
+    case.read(ADDR_VERSION, 0x00010001)
+    case.read(ADDR_STATUS, 0)
+    case.write(ADDR_STATUS, STATUS_LOW)
+    case.read(ADDR_STATUS, 0)
+
+    confident = [confident_node(case) for _ in range(6)]
+    depth_edge = edge_node(case, (-8.0, 0.0, 0.0))
+    beam_edge = edge_node(case, (0.0, 1.0, 0.0))
+    zero = case.dataset(*zero_kernel(case.rng))
+    require(case.outcome(zero).low_confidence, "zero kernel must be a no-match")
+
+    # results held at the port and taken one at a time
+    case.configure(2, 2)
+    forward = [confident[0], depth_edge, confident[1], zero]
+    backward = [confident[2], confident[3], beam_edge, confident[4]]
+    case.op(OP_RES_MODE, RES_EDGE)
+    results = case.run(0, forward + backward, wait=False)
+    expect_flags(results, (0, 1, 0, 1, 0, 0, 1, 0), "held run")
+    case.op(OP_WAIT_VALID, 4 * model.NODE_CYCLES)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.accept()
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+
+    # a low-confidence result presented for a long time but not taken
+    case.op(OP_WAIT_VALID, 4 * model.NODE_CYCLES)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.op(OP_IDLE, 3000)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.accept()
+    require(case.low_known() is True, "bit 6 after the first low-confidence result")
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+
+    # writes without bit 6 keep it, a write with bit 6 clears it
+    case.write(ADDR_STATUS, 0xFFFFFFBF)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.write(ADDR_STATUS, 0x0000003C)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.write(ADDR_STATUS, STATUS_LOW)
+    require(case.low_known() is False, "bit 6 after its clear")
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.write(ADDR_STATUS, STATUS_LOW)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.accept()
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+
+    # a no-match sets it beside start ignored, and each clears alone
+    case.accept()
+    case.write(ADDR_CONTROL, 0x1)
+    case.read(ADDR_STATUS, STATUS_RUNNING | STATUS_IGNORED)
+    case.write(ADDR_STATUS, STATUS_IGNORED)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.write(ADDR_CONTROL, 0x1)
+    case.write(ADDR_STATUS, STATUS_IGNORED | STATUS_LOW)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+
+    # the rest taken as they come; the last but one is on a beam edge
+    case.op(OP_RES_MODE, RES_ALWAYS)
+    case.wait()
+    require(case.low_known() is True, "bit 6 after the run")
+    case.read(ADDR_STATUS, STATUS_DONE)
+    case.read(ADDR_RESULTS, 8)
+
+    # START keeps it, and confident results leave it as it is
+    case.configure(1, 1)
+    case.op(OP_RES_MODE, RES_EDGE)
+    results = case.run(0, [confident[5], confident[0]], wait=False)
+    expect_flags(results, (0, 0), "confident run")
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.op(OP_RES_MODE, RES_ALWAYS)
+    case.wait()
+    case.read(ADDR_STATUS, STATUS_DONE)
+    case.write(ADDR_STATUS, STATUS_LOW)
+    case.read(ADDR_STATUS, STATUS_DONE)
+    case.run(0, [confident[1], confident[2]])
+    case.read(ADDR_STATUS, STATUS_DONE)
+
+    # a threshold no-match, then config error beside bit 6
+    exact = case.outcome(confident[3], 0)
+    case.configure(1, 1, exact.scores[exact.peak] + 1)
+    results = case.run(0, [confident[3], confident[4]])
+    require(results[0] >> 63, "node under the threshold must be a no-match")
+    case.read(ADDR_STATUS, STATUS_DONE)
+    case.write(ADDR_NODE_COUNT, 0)
+    case.write(ADDR_CONTROL, 0x1)
+    case.read(ADDR_STATUS, STATUS_DONE | STATUS_CONFIG)
+    case.write(ADDR_STATUS, STATUS_CONFIG)
+    case.read(ADDR_STATUS, STATUS_DONE)
+    case.write(ADDR_STATUS, STATUS_LOW | STATUS_CONFIG | STATUS_DONE | STATUS_RUNNING)
+    case.read(ADDR_STATUS, STATUS_DONE)
+    case.read(ADDR_NODE_COUNT, 0)
+    case.write(ADDR_NODE_COUNT, 1)
+    case.finish_run_checks()
+    case.flush()
+    return case
+
+
+def case_confidence_edge():
+    case = Case("confidence_edge", 22)
+
+    # one backward node a run, each run alike, so that every step takes the same result
+    case.configure(1, 1)
+    case.write_state(0, NodeState((3, -4, 5), (40, -60, 20), (0, 0, 0)))
+    low = edge_node(case, (7.0, 0.0, 0.0))
+    first = case.tracker.run(1, 1, 1, 0, case.datasets, [low])
+    again = case.tracker.run(1, 1, 1, 0, case.datasets, [low])
+    require(first == again and first[0] >> 63, "the sweep's runs must give one low-confidence result each")
+    first_entry = len(case.sequence)
+    case.sequence.append(low)
+    first_expect = len(case.expect)
+    case.expect.append((first[0], first[0]))
+
+    # accesses locked to half a core cycle after a core_clk edge
+    case.op(OP_EDGE_SWEEP, first_entry, first_expect, 3700)
+    case.read(ADDR_STATUS, STATUS_DONE)
+    case.read(ADDR_RESULTS, 1)
+    case.check_state(0)
+    case.flush()
+    return case
+
+
+def case_confidence_reset():
+    case = Case("confidence_reset", 23)
+    node_count, frames = 3, 2
+    pool = [confident_node(case) for _ in range(6)]
+    low = [edge_node(case, shift) for shift in ((-8.0, 0.0, 0.0), (0.0, -2.0, 0.0), (0.0, 0.0, 1.0))]
+    zero = case.dataset(*zero_kernel(case.rng))
+
+    # ring reset alone while results and beats flow, bit 6 set
+    case.configure(node_count, frames)
+    for node in range(node_count):
+        case.tracker.forget(node)
+    forward = [low[0], pool[0], pool[1], low[1], pool[2], zero]
+    backward = [pool[3], pool[4], low[2], pool[5], pool[0], pool[1]]
+    case.op(OP_RES_MODE, RES_EDGE)
+    results = case.run(0, forward + backward, wait=False)
+    expect_flags(results, (1, 0, 0, 1, 0, 1, 0, 0, 1, 0, 0, 0), "reset run")
+    case.accept()
+    case.op(OP_RES_MODE, RES_ALWAYS)
+    case.wait_for(2)
+    case.op(OP_IDLE, 1200)
+    case.ring_pulse(STATUS_RUNNING)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.wait_for(3)
+
+    # a result taken while the ring domain is in reset: low confidence sets bit 6, confident does not
+    case.op(OP_RES_MODE, RES_EDGE)
+    case.write(ADDR_STATUS, STATUS_LOW)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.ring_pulse(STATUS_RUNNING, mode=1)
+    require(case.low_known() is True, "bit 6 after a result taken in ring reset")
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.write(ADDR_STATUS, STATUS_LOW)
+    case.ring_pulse(STATUS_RUNNING, mode=1)
+    require(case.low_known() is False, "bit 6 after a confident result taken in ring reset")
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+
+    # core reset alone while results and beats flow, bit 6 set
+    case.accept()
+    require(case.low_known() is True, "bit 6 before the core reset")
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.op(OP_RES_MODE, RES_ALWAYS)
+    case.op(OP_IDLE, 900)
+    case.core_pulse()
+    case.read(ADDR_NODE_COUNT, 1)
+    case.read(ADDR_CYCLE, 1)
+    case.read(ADDR_THRESHOLD, 0)
+    case.read(ADDR_RESULTS, 0)
+    case.read(ADDR_LOADER, 0, 1 << 29)
+    case.read(ADDR_STATUS, 0)
+
+    # core reset at the edge after a low-confidence result is taken
+    case.configure(2, 1)
+    for node in range(2):
+        case.tracker.forget(node)
+    case.op(OP_RES_MODE, RES_EDGE)
+    results = case.run(0, [low[1], pool[2], pool[3], pool[4]], wait=False)
+    expect_flags(results, (1, 0, 0, 0), "run cut after its first result")
+    case.core_pulse(mode=1)
+    case.read(ADDR_STATUS, 0)
+
+    # core reset while a low-confidence result is presented and not taken
+    case.configure(2, 1)
+    for node in range(2):
+        case.tracker.forget(node)
+    results = case.run(0, [zero, pool[5], pool[0], pool[1]], wait=False)
+    expect_flags(results, (1, 0, 0, 0), "run cut before its first result")
+    case.op(OP_WAIT_VALID, 4 * model.NODE_CYCLES)
+    case.read(ADDR_STATUS, STATUS_RUNNING)
+    case.core_pulse()
+    case.read(ADDR_STATUS, 0)
+
+    # a last run from frame 1, taken as it comes
+    case.op(OP_RES_MODE, RES_ALWAYS)
+    case.configure(2, 1)
+    results = case.run(0, [pool[2], pool[3], low[2], pool[4]])
+    expect_flags(results, (0, 0, 1, 0), "last run")
+    case.read(ADDR_STATUS, STATUS_DONE)
+    case.finish_run_checks()
+    case.flush()
+    return case
+
+
+# =============================================================================
 # Node count 512 across a frame change (outside CI)
 # =============================================================================
 
@@ -813,22 +1143,32 @@
     "reset_ring": case_reset_ring,
     "reset_both": case_reset_both,
     "long512": case_long512,
+    "confidence": case_confidence,
+    "confidence_edge": case_confidence_edge,
+    "confidence_reset": case_confidence_reset,
 }
 
 
 def main():
-    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases/.")
-    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
-    parser.add_argument("names", nargs="*", default=list(CASES))
+    parser = argparse.ArgumentParser(
+        description=f"Write the release 1.5 die's testbench cases, named {PREFIX}CASE_KIND.hex, beside release "
+                    "1.4's. A case whose data, sequence and expect files match release 1.4's case of the same "
+                    "name gets its script alone, and the bench reads the other three with +vectors=CASE. Run it "
+                    "from the project's root as build/eco1/src/model/make_cases.py, so that the cases land in "
+                    "tests/cases/.")
+    parser.add_argument("--out", default="tests/cases", help="folder of both releases' cases (tests/cases)")
+    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (all)")
     arguments = parser.parse_args()
     directory = pathlib.Path(arguments.out)
     for name in arguments.names:
         case = CASES[name]()
-        lines = case.save(directory)
-        print(f"{name:12s} {len(case.datasets):4d} datasets {len(case.sequence):5d} nodes "
+        lines, shared = case.save(directory)
+        print(f"{PREFIX + name:22s} {len(case.datasets):4d} datasets {len(case.sequence):5d} nodes "
               f"{len(case.expect):5d} results {len(case.script):4d} commands {lines:6d} lines")
+        if shared:
+            print(f"{'':22s} script alone, run as +test={PREFIX}{name} +vectors={name}")
         for note in case.notes:
-            print(f"{'':12s} {note}")
+            print(f"{'':22s} {note}")
 
 
 if __name__ == "__main__":
--- a/model/tracker_model.py
+++ b/model/tracker_model.py
@@ -28,7 +28,7 @@
 SCORE_ONE        = 16384
 
 RING_STATION     = 0x5A
-VERSION          = 0x00010000
+VERSION          = 0x00010001
 
 ADDR_VERSION     = 0x0000
 ADDR_CONTROL     = 0x0001
