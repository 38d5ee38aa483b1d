// ============================================================================
// tracker_tb.sv : self-checking top-level testbench of the tracker
// ============================================================================

`timescale 1ns/1ps

module tracker_tb;

  import tracker_pkg::*;

  // ==========================================================================
  // Sizes and constants
  // ==========================================================================

  localparam int          NODE_BEATS      = 504;
  localparam int          KERNEL_BEATS    = 72;
  localparam int          DATA_WORDS      = 64 * NODE_BEATS;
  localparam int          SEQUENCE_WORDS  = 4096;
  localparam int          EXPECT_WORDS    = 4096;
  localparam int          SCRIPT_WORDS    = 1024;
  localparam int          PAUSES          = 8;
  localparam int          LATENCY_LIMIT   = 96;
  localparam real         RING_PERIOD     = 40.0;
  localparam real         RESET_NS        = 320.0;
  localparam logic [13:0] ADDR_CONTROL    = 14'h0001;
  localparam logic [13:0] ADDR_NODE_COUNT = 14'h0002;
  localparam logic [13:0] ADDR_CYCLE      = 14'h0003;
  localparam logic [13:0] ADDR_THRESHOLD  = 14'h0004;
  localparam logic [13:0] ADDR_STATUS     = 14'h0005;
  localparam logic [13:0] ADDR_LOADER     = 14'h0006;
  localparam logic [13:0] ADDR_RESULTS    = 14'h0007;
  localparam logic [13:0] ADDR_NODE_STATE = 14'h2000;
  localparam logic [31:0] DIE_VERSION     = 32'h0001_0002;
  localparam logic [31:0] STATUS_LOW      = 32'h0000_0040;

  // script operations
  localparam int OP_END           = 'h00;
  localparam int OP_WRITE         = 'h01;
  localparam int OP_READ          = 'h02;
  localparam int OP_FOREIGN       = 'h03;
  localparam int OP_SEGMENT       = 'h04;
  localparam int OP_START         = 'h05;
  localparam int OP_WAIT_RESULTS  = 'h06;
  localparam int OP_IDLE          = 'h07;
  localparam int OP_RF_MODE       = 'h08;
  localparam int OP_RES_MODE      = 'h09;
  localparam int OP_CORE_SWEEP    = 'h0A;
  localparam int OP_RING_SWEEP    = 'h0B;
  localparam int OP_BOTH_RESET    = 'h0C;
  localparam int OP_CORE_RESET_AT = 'h0D;
  localparam int OP_WAIT_PAUSE    = 'h0E;
  localparam int OP_FIGURES       = 'h0F;
  localparam int OP_RACE          = 'h10;
  localparam int OP_SHORT_FRAME   = 'h11;
  localparam int OP_RELEASE_PAUSE = 'h14;
  localparam int OP_LATE_BEAT     = 'h15;
  localparam int OP_INTERVAL      = 'h16;
  localparam int OP_TEST_MODE     = 'h17;
  localparam int OP_WAIT_VALID    = 'h18;
  localparam int OP_ACCEPT        = 'h19;
  localparam int OP_EDGE_PHASE    = 'h1A;
  localparam int OP_CORE_PULSE    = 'h1B;
  localparam int OP_RING_PULSE    = 'h1C;
  localparam int OP_EDGE_READ     = 'h1D;
  localparam int OP_EDGE_CLEAR    = 'h1E;
  localparam int OP_EDGE_START    = 'h1F;
  localparam int OP_EDGE_CUT      = 'h20;
  localparam int OP_EDGE_LOADER   = 'h21;
  localparam int OP_LOAD_TIME     = 'h22;
  localparam int OP_REPLY_SWEEP   = 'h23;

  localparam int RF_GREEDY        = 0;
  localparam int RF_JUST_IN_TIME  = 1;
  localparam int RF_RANDOM        = 2;
  localparam int RF_PAUSE         = 3;
  localparam int RF_CADENCE       = 4;

  // beats that an RF_CADENCE source holds back between its offers
  localparam int CADENCE_KERNEL   = 0;
  localparam int CADENCE_LAST     = 1;

  localparam int RES_ALWAYS       = 0;
  localparam int RES_RANDOM       = 1;
  localparam int RES_HOLD         = 2;
  localparam int RES_EDGE         = 3;

  // ring frames that the bit 6 predictor follows
  localparam int FRAME_OTHER      = 0;
  localparam int FRAME_OWN        = 1;
  localparam int FRAME_READ       = 2;
  localparam int FRAME_CLEAR      = 3;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk   = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        rf_valid   = 1'b0;
  logic        rf_ready;
  logic [47:0] rf_data    = '0;
  logic        res_valid;
  logic        res_ready  = 1'b1;
  logic [63:0] res_data;
  logic        ring_clk   = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic        ring_din   = 1'b0;
  logic        ring_fin   = 1'b0;
  logic        ring_dout;
  logic        ring_fout;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [31:0] scan_in    = '0;
  logic [31:0] scan_out;

  tracker dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rf_valid   (rf_valid),
    .rf_ready   (rf_ready),
    .rf_data    (rf_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_din   (ring_din),
    .ring_fin   (ring_fin),
    .ring_dout  (ring_dout),
    .ring_fout  (ring_fout),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 7.407;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // Ring clock starts off the core clock's phase so that the sweeps see every alignment
  initial begin
    #(3.1);
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string       test_name = "workload";
  int          fail_count = 0;
  longint      cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  logic [47:0]  data_mem     [DATA_WORDS];
  logic [15:0]  sequence_mem [SEQUENCE_WORDS];
  logic [127:0] expect_mem   [EXPECT_WORDS];
  logic [127:0] script_mem   [SCRIPT_WORDS];

  // active run
  bit     segment_armed  = 1'b0;
  int     segment_first  = 0;
  int     segment_nodes  = 0;
  int     segment_expect = 0;
  int     next_first     = 0;
  int     next_nodes     = 0;
  int     next_expect    = 0;
  bit     arm_on_last    = 1'b0;
  bit     start_pending  = 1'b1;

  // RF source
  int     source_node    = 0;
  int     source_beat    = 0;
  bit     source_stale   = 1'b0;
  int     rf_mode        = RF_GREEDY;
  int     rf_param       = 0;
  int     jit_lead       = 48;
  longint last_beat_cycle [SEQUENCE_WORDS];
  int     pause_count    = 0;
  int     pause_entry    [PAUSES];
  int     pause_beat     [PAUSES];
  int     pause_cycles   [PAUSES];
  bit     pause_reached  [PAUSES];
  bit     pause_released [PAUSES];
  bit     pause_done     [PAUSES];
  longint pause_since    [PAUSES];
  bit     source_paused  = 1'b0;
  int     late_entry     = -1;
  int     late_beat      = 0;
  int     late_offset    = 0;
  int     cadence_period = 4;
  int     cadence_phase  = 0;
  int     cadence_scope  = CADENCE_KERNEL;
  longint first_beat_cycle [SEQUENCE_WORDS];

  // rf_ready rule
  bit     run_open       = 1'b0;
  longint open_cycle     = 0;
  longint kernel_cycle   = 0;
  longint beat_taken     = 0;
  int     refused        = 0;
  int     refused_total  = 0;
  int     offers_due     = 0;

  // result sink
  int     res_mode       = RES_ALWAYS;
  int     res_param      = 0;
  int     hold_after     = 0;
  int     hold_cycles    = 0;
  bit     hold_started   = 1'b0;
  bit     hold_finished  = 1'b0;
  longint hold_since     = 0;
  int     results_done   = 0;
  int     results_total  = 0;
  bit     alternative_seen = 1'b0;
  longint rise_cycle     [EXPECT_WORDS];
  real    rise_time      [EXPECT_WORDS];
  longint pending_rise   = 0;
  real    pending_time   = 0.0;
  bit     previous_valid = 1'b0;
  bit     stall_pending  = 1'b0;
  logic [63:0] stall_data = '0;
  int     latency_estimate = 60;
  longint accept_cycle   = 0;
  longint accept_edge    = 0;
  real    core_rise      = 0.0;

  // ring
  int          ring_idle_cycles = 100;
  logic [55:0] out_shift        = '0;
  logic [7:0]  out_head         = '0;
  int          out_length       = 0;
  logic [55:0] out_last         = '0;
  logic [7:0]  out_last_head    = '0;
  int          out_last_length  = 0;
  int          out_count        = 0;
  bit          reply_check      = 1'b0;
  bit          reply_done       = 1'b0;
  logic [31:0] reply_data       = '0;
  logic [31:0] reply_mask       = '0;
  logic [13:0] reply_address    = '0;
  bit          last_reply_done  = 1'b0;
  logic [31:0] last_reply_data  = '0;
  int          ring_transfers   = 0;
  bit          ring_cut_allowed = 1'b0;
  bit          reset_checks     = 1'b0;
  bit          test_phase       = 1'b0;
  bit          trace            = 1'b0;

  // STATUS bit 6 as the result port predicts it: bit 0 set if it may read 0, bit 1 if it may read 1
  logic [1:0]  low_states       = 2'b01;
  bit          clear_open       = 1'b0;
  bit          clear_hit        = 1'b0;
  bit          clear_sure       = 1'b1;
  longint      clear_until      = 0;
  bit          read_open        = 1'b0;
  bit          read_pending     = 1'b0;
  longint      read_until       = 0;
  logic [1:0]  read_states      = 2'b00;
  bit          answer_valid     = 1'b0;
  logic [1:0]  answer_states    = 2'b00;
  int          low_checked      = 0;
  int          low_either       = 0;
  real         edge_phase       = 0.0;
  int          edge_first       = 0;
  int          edge_expect      = 0;
  int          same_edge_clears = 0;

  // one RF beat offered at a set edge
  bit          beat_hold        = 1'b0;
  longint      beat_cycle       = 0;
  longint      beat_edge        = 0;
  longint      ready_edge       = 0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    fail_count++;
    $display("BENCH FAIL %s at %0.1f ns (cycle %0d): %s", test_name, $realtime, cycle, message);
    if (fail_count >= 20) begin
      $display("BENCH FAIL %s: too many failures, stopping", test_name);
      $finish;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic string describe(input logic [63:0] word);
    return $sformatf("%016h (flag %0d node %0d depth %0d beam %0d elevation %0d score %0d)", word, word[63],
                     word[62:54], $signed(word[53:40]), $signed(word[39:26]), $signed(word[25:12]), word[11:0]);
  endfunction

  // A wrong result whose score matches another node of the run usually points at a buffer mix-up
  function automatic string score_hint(input logic [11:0] score);
    string hint;
    hint = "";
    for (int n = 0; n < segment_nodes; n++)
      if (expect_mem[segment_expect + n][11:0] == score && expect_mem[segment_expect + n][63:0] != '0)
        hint = {hint, $sformatf(" %0d", n)};
    if (hint == "")
      return hint;
    return {"; its score is that of stream node(s)", hint};
  endfunction

  // ==========================================================================
  // RF source
  // ==========================================================================

  function automatic logic [47:0] current_beat();
    int dataset;
    dataset = int'(sequence_mem[segment_first + source_node]);
    return data_mem[dataset * NODE_BEATS + source_beat];
  endfunction

  // A held beat is offered only in the cycles origin + k x period + phase. For the kernel beats the
  // origin is the run's first cycle with rf_ready high, for the run's last beat it is the cycle that
  // took the beat before it.
  function automatic bit cadence_due();
    longint origin;
    if (cadence_scope == CADENCE_KERNEL) begin
      if (source_beat >= KERNEL_BEATS)
        return 1'b1;
      if (!run_open)
        return 1'b0;
      origin = open_cycle;
    end else begin
      if (source_node != segment_nodes - 1 || source_beat != NODE_BEATS - 1)
        return 1'b1;
      origin = beat_taken;
    end
    return (cycle + 1 - origin) % cadence_period == longint'(cadence_phase);
  endfunction

  function automatic bit beat_due();
    longint first_product;
    longint due;
    if (rf_mode == RF_RANDOM)
      return random_below(100) < rf_param;
    if (rf_mode == RF_CADENCE)
      return cadence_due();
    if (rf_mode != RF_JUST_IN_TIME || source_node == 0)
      return 1'b1;
    first_product = last_beat_cycle[0] + FIRST_PRODUCT_DELAY;
    due = first_product + longint'(source_node) * NODE_CYCLES - jit_lead
          - longint'(NODE_BEATS - 1 - source_beat) * NODE_CYCLES / NODE_BEATS;
    return cycle >= due;
  endfunction

  function automatic bit pause_holds();
    bit holds;
    holds = 1'b0;
    for (int k = 0; k < pause_count; k++) begin
      if (!pause_done[k] && source_node == pause_entry[k] && source_beat == pause_beat[k]) begin
        if (!pause_reached[k]) begin
          pause_reached[k] = 1'b1;
          pause_since[k]   = cycle;
        end
        if (pause_released[k] && cycle - pause_since[k] >= pause_cycles[k])
          pause_done[k] = 1'b1;
        else
          holds = 1'b1;
      end
    end
    return holds;
  endfunction

  // A beat presented in this half cycle is accepted at the next rising edge, counted as cycle + 1
  function automatic bit late_holds();
    if (late_entry < 1 || source_node != late_entry || source_beat != late_beat)
      return 1'b0;
    return cycle + 1 < last_beat_cycle[late_entry - 1] + late_offset;
  endfunction

  // A beat offered while the run is open, beats remain and a buffer is free must be taken, except in
  // the 3 cycles after a kernel beat. A buffer is surely free once at most one loaded node has not
  // delivered its result, because a node leaves its buffer when its search ends.
  function automatic void check_offer();
    if (!run_open || source_stale || !segment_armed || source_node >= segment_nodes)
      return;
    if (source_node - results_done > 1 || cycle - kernel_cycle <= 3)
      return;
    offers_due++;
    if (rf_ready)
      return;
    refused++;
    refused_total++;
    if (refused == 1)
      fail($sformatf("rf_ready low for an offered beat: stream node %0d beat %0d, %0d cycles after the run opened, %0d after the last beat taken",
                     source_node, source_beat, cycle - open_cycle, cycle - beat_taken));
  endfunction

  function automatic void close_offers();
    if (refused > 1)
      $display("rf_ready: %0d offered beats refused in that run", refused);
    refused  = 0;
    run_open = 1'b0;
  endfunction

  // Outside a run the source keeps offering unrelated beats, so that any beat taken early shows
  always @(negedge core_clk) begin
    if (source_stale) begin
      source_paused = 1'b0;
    end else if (!segment_armed || source_node >= segment_nodes) begin
      source_paused = 1'b0;
      rf_valid <= 1'b1;
      rf_data  <= 48'({random_next(), random_next()});
    end else if (beat_hold) begin
      source_paused = 1'b1;
      rf_valid <= cycle + 1 == beat_cycle;
      rf_data  <= current_beat();
    end else begin
      source_paused = pause_holds() || late_holds();
      rf_valid <= !source_paused && beat_due();
      rf_data  <= current_beat();
    end
  end

  // ==========================================================================
  // Result sink
  // ==========================================================================

  always @(negedge core_clk) begin
    case (res_mode)
      RES_RANDOM: res_ready <= random_below(100) < res_param;
      RES_HOLD: begin
        if (!hold_started && results_done >= hold_after) begin
          hold_started = 1'b1;
          hold_since   = cycle;
        end
        if (hold_started && !hold_finished && cycle - hold_since >= hold_cycles) begin
          hold_finished = 1'b1;
          if (rf_ready && segment_armed && source_node < segment_nodes && !source_paused)
            fail($sformatf("rf_ready still high after %0d cycles of result back-pressure", hold_cycles));
        end
        res_ready <= !(hold_started && !hold_finished);
      end
      RES_EDGE:   res_ready <= cycle + 1 == accept_cycle;
      default: res_ready <= 1'b1;
    endcase
  end

  // ==========================================================================
  // STATUS bit 6 predictor
  // ==========================================================================

  // An access is performed before its handshake is idle again, 16 ring cycles after its last bit;
  // the window opens half a ring cycle early and closes before the bench's next 16-cycle gap ends
  function automatic longint window_cycles();
    return longint'($ceil(16.5 * RING_PERIOD / core_period)) + 1;
  endfunction

  // One core_clk edge; a read performed at this edge returns the state before it
  function automatic void predict_low();
    bit accepted;
    if (read_open) begin
      read_states |= low_states;
      if (cycle >= read_until)
        read_open = 1'b0;
    end
    if (test_phase || !core_rst_n) begin
      low_states = 2'b01;
      clear_open = 1'b0;
      return;
    end
    accepted = res_valid && res_ready && res_data[63];
    if (clear_open) begin
      low_states |= 2'b01;
      if (accepted) begin
        low_states = 2'b11;
        clear_hit  = 1'b1;
      end
      if (cycle >= clear_until) begin
        clear_open = 1'b0;
        if (!clear_hit && clear_sure)
          low_states = 2'b01;
      end
    end else if (accepted) begin
      low_states = 2'b10;
    end
  endfunction

  function automatic void open_window(input int kind);
    if (kind == FRAME_READ) begin
      read_open    = 1'b1;
      read_pending = 1'b1;
      read_states  = low_states;
      read_until   = cycle + window_cycles();
    end else if (kind == FRAME_CLEAR) begin
      clear_open  = 1'b1;
      clear_hit   = 1'b0;
      clear_sure  = 1'b1;
      clear_until = cycle + window_cycles();
    end
  endfunction

  // The reply to a read is fixed when bit 46 of the next frame to the station passes
  function automatic void take_answer();
    answer_valid  = read_pending;
    answer_states = read_states;
    read_pending  = 1'b0;
    read_open     = 1'b0;
  endfunction

  function automatic void forget_answer();
    answer_valid = 1'b0;
    read_pending = 1'b0;
    read_open    = 1'b0;
  endfunction

  function automatic void check_low(input logic [31:0] status);
    if (!answer_states[status[6]])
      fail($sformatf("STATUS read %08h: bit 6 is %0d, but the results accepted say %0d", status, status[6],
                     !status[6]));
    else if (answer_states == 2'b11)
      low_either++;
    else
      low_checked++;
  endfunction

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  task automatic check_result();
    logic [127:0] entry;
    logic [63:0]  primary;
    logic [63:0]  alternative;
    if (!segment_armed) begin
      fail($sformatf("result %s with no run started", describe(res_data)));
      return;
    end
    if (results_done >= segment_nodes) begin
      fail($sformatf("result %s beyond the %0d nodes of the run", describe(res_data), segment_nodes));
      return;
    end
    if (results_done >= source_node) begin
      fail($sformatf("result %0d %s delivered before its node was loaded", results_done, describe(res_data)));
    end
    entry       = expect_mem[segment_expect + results_done];
    primary     = entry[63:0];
    alternative = entry[127:64];
    if (res_data != primary && res_data != alternative) begin
      fail($sformatf("result %0d of the run: expected %s, got %s%s", results_done, describe(primary),
                     describe(res_data), score_hint(res_data[11:0])));
    end
    if (res_data != primary && res_data == alternative)
      alternative_seen = 1'b1;
    rise_cycle[results_done] = pending_rise;
    rise_time[results_done]  = pending_time;
    if (results_done < source_node)
      latency_estimate = int'(pending_rise - last_beat_cycle[results_done]) - LAST_PRODUCT_DELAY;
    accept_edge = cycle;
    results_done++;
    results_total++;
  endtask

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    core_rise = $realtime;
    predict_low();
    if (test_phase) begin
      stall_pending  = 1'b0;
      previous_valid = 1'b0;
    end else if (!core_rst_n) begin
      if (reset_checks && rf_ready)
        fail("rf_ready high during core reset");
      if (reset_checks && res_valid)
        fail("res_valid high during core reset");
      stall_pending  = 1'b0;
      previous_valid = 1'b0;
    end else begin

      // RF input
      if (start_pending && rf_ready)
        fail("rf_ready high after core reset before START");
      if (rf_ready)
        ready_edge = cycle;
      if (rf_ready && segment_armed && !source_stale && !run_open) begin
        run_open     = 1'b1;
        open_cycle   = cycle;
        kernel_cycle = cycle - 4;
        beat_taken   = cycle;
      end
      if (rf_valid)
        check_offer();
      if (rf_valid && rf_ready)
        beat_edge = cycle;
      if (rf_valid && rf_ready) begin
        if (start_pending || source_stale)
          fail("RF beat accepted before START");
        else if (!segment_armed || source_node >= segment_nodes)
          fail($sformatf("RF beat accepted beyond the %0d nodes of the run", segment_nodes));
        else begin
          beat_taken = cycle;
          if (source_beat < KERNEL_BEATS)
            kernel_cycle = cycle;
          if (source_beat == 0)
            first_beat_cycle[source_node] = cycle;
          if (source_beat == NODE_BEATS - 1) begin
            last_beat_cycle[source_node] = cycle;
            source_node++;
            source_beat = 0;
          end else begin
            source_beat++;
          end
        end
      end

      // result output
      if (res_valid && !previous_valid) begin
        pending_rise = cycle;
        pending_time = $realtime;
      end
      if (stall_pending && (!res_valid || res_data != stall_data))
        fail($sformatf("result changed while stalled: %s became %s (valid %0d)", describe(stall_data),
                       describe(res_data), res_valid));
      if (res_valid && res_ready)
        check_result();
      stall_pending  = res_valid && !res_ready;
      stall_data     = res_data;
      previous_valid = res_valid && !res_ready;
    end
  end

  // ==========================================================================
  // Ring monitor and driver
  // ==========================================================================

  always @(posedge ring_clk) begin
    if (ring_fin)
      ring_idle_cycles = 0;
    else
      ring_idle_cycles++;
    if (!ring_rst_n) begin
      if (reset_checks && (ring_dout || ring_fout))
        fail("ring_dout or ring_fout high during ring reset");
      out_length = 0;
    end else if (ring_fout) begin
      out_shift = {out_shift[54:0], ring_dout};
      if (out_length < 8)
        out_head = {out_head[6:0], ring_dout};
      out_length++;
    end else if (out_length != 0) begin
      out_last        = out_shift;
      out_last_head   = out_head;
      out_last_length = out_length;
      out_count++;
      out_length = 0;
    end
  end

  task automatic ring_gap(input int cycles = 16);
    while (ring_idle_cycles < cycles)
      @(negedge ring_clk);
  endtask

  task automatic arm_segment();
    close_offers();
    segment_first  = next_first;
    segment_nodes  = next_nodes;
    segment_expect = next_expect;
    source_node    = 0;
    source_beat    = 0;
    results_done   = 0;
    source_stale   = 1'b0;
    start_pending  = 1'b0;
    segment_armed  = 1'b1;
    hold_started   = 1'b0;
    hold_finished  = 1'b0;
  endtask

  // Shift one frame in; returns what left on ring_dout, or a length of 0 if nothing did
  task automatic ring_send(input logic [55:0] frame, input int length, output logic [55:0] captured,
                           output logic [7:0] head, output int captured_length, input int kind = FRAME_OTHER);
    int count_before;
    count_before = out_count;
    for (int n = 0; n < length; n++) begin
      @(negedge ring_clk);
      ring_fin = 1'b1;
      ring_din = (n < 56) ? frame[55 - n] : 1'b0;
      if (n == 9 && kind != FRAME_OTHER)
        take_answer();
      if (n == 55 && length == 56 && (kind == FRAME_READ || kind == FRAME_CLEAR))
        open_window(kind);
      if (n == length - 1 && arm_on_last) begin
        arm_segment();
        arm_on_last = 1'b0;
      end
    end
    @(negedge ring_clk);
    ring_fin = 1'b0;
    ring_din = 1'b0;
    repeat (2) @(negedge ring_clk);
    if (out_count == count_before) begin
      captured_length = 0;
      captured        = '0;
      head            = '0;
    end else begin
      captured_length = out_last_length;
      captured        = out_last;
      head            = out_last_head;
    end
  endtask

  // One transfer to this station; the reply that comes back describes the previous one
  task automatic ring_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                             input logic [31:0] expect_data = '0, input logic [31:0] expect_mask = '0);
    ring_gap();
    ring_transfer(write, address, data, expect_data, expect_mask);
  endtask

  // A transfer sent at once, for accesses that must start at a given ring edge
  task automatic ring_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                               input logic [31:0] expect_data = '0, input logic [31:0] expect_mask = '0);
    logic [55:0] frame;
    logic [55:0] captured;
    logic [7:0]  head;
    int          length;
    int          kind;
    frame = {RING_STATION, write, 1'b0, address, write ? data : 32'h0};
    kind  = FRAME_OWN;
    if (address == ADDR_STATUS && !write)
      kind = FRAME_READ;
    else if (address == ADDR_STATUS && data[6])
      kind = FRAME_CLEAR;
    ring_send(frame, 56, captured, head, length, kind);
    ring_transfers++;
    if (answer_valid) begin
      answer_valid = 1'b0;
      if (length == 56 && captured[46])
        check_low(captured[31:0]);
    end
    if (trace)
      $display("ring %0.1f ns: %s %04h %08h, reply %0d %08h", $realtime, write ? "write" : "read ", address,
               frame[31:0], captured[46], captured[31:0]);
    if (length != 56) begin
      if (!ring_cut_allowed)
        fail($sformatf("frame to address %04h left the ring with %0d bits", address, length));
    end else begin
      if (captured[55:47] != frame[55:47] || captured[45:32] != frame[45:32])
        fail($sformatf("frame header changed in passing: sent %014h, got %014h", frame, captured));
      if (reply_check && captured[46] != reply_done)
        fail($sformatf("reply bit %0d for the transfer to %04h, expected %0d", captured[46], reply_address,
                       reply_done));
      if (reply_check && ((captured[31:0] ^ reply_data) & reply_mask) != 0)
        fail($sformatf("reply data %08h for the transfer to %04h, expected %08h (mask %08h)", captured[31:0],
                       reply_address, reply_data, reply_mask));
    end
    last_reply_done = captured[46];
    last_reply_data = captured[31:0];
    reply_check     = 1'b1;
    reply_done      = 1'b1;
    reply_address   = address;
    reply_data      = write ? 32'h0 : expect_data;
    reply_mask      = write ? 32'hFFFF_FFFF : expect_mask;
  endtask

  task automatic ring_write(input logic [13:0] address, input logic [31:0] data);
    ring_access(1'b1, address, data);
  endtask

  task automatic ring_read(input logic [13:0] address, input logic [31:0] expect_data = '0,
                           input logic [31:0] expect_mask = '0);
    ring_access(1'b0, address, 32'h0, expect_data, expect_mask);
  endtask

  // Reads a register and returns its value, which the following frame carries back
  task automatic ring_fetch(input logic [13:0] address, output bit done, output logic [31:0] value);
    ring_read(address, '0, '0);
    reply_check = 1'b0;
    ring_read(14'h0000, DIE_VERSION, 32'hFFFF_FFFF);
    done  = last_reply_done;
    value = last_reply_data;
  endtask

  task automatic ring_foreign(input logic [7:0] station, input logic [15:0] control, input logic [31:0] data);
    logic [55:0] frame;
    logic [55:0] captured;
    logic [7:0]  head;
    int          length;
    frame = {station, control[15], 1'b0, control[13:0], data};
    ring_gap();
    ring_send(frame, 56, captured, head, length);
    if (length != 56 || captured != frame)
      fail($sformatf("frame to station %02h changed in passing: sent %014h, got %014h (%0d bits)", station, frame,
                     captured, length));
  endtask

  task automatic ring_short_frame(input int length, input logic [13:0] address, input logic [31:0] data);
    logic [55:0] frame;
    logic [55:0] captured;
    logic [7:0]  head;
    int          captured_length;
    frame = {RING_STATION, 1'b1, 1'b0, address, data};
    ring_gap();
    ring_send(frame, length, captured, head, captured_length);
    if (captured_length != length || head != RING_STATION)
      fail($sformatf("%0d-bit frame left the ring with %0d bits, station %02h", length, captured_length, head));
    reply_check = 1'b0;
    forget_answer();
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_begin();
    close_offers();
    core_rst_n    = 1'b0;
    start_pending = 1'b1;
    source_stale  = 1'b1;
    segment_armed = 1'b0;
    reply_check   = 1'b0;
  endtask

  task automatic core_reset_pulse();
    core_reset_begin();
    #(RESET_NS);
    core_rst_n = 1'b1;
  endtask

  // The ring end forgets the reply, and a clear in flight may be cut
  task automatic ring_reset_begin();
    ring_rst_n = 1'b0;
    ring_fin   = 1'b0;
    ring_din   = 1'b0;
    clear_sure = 1'b0;
    forget_answer();
  endtask

  task automatic ring_reset_end();
    ring_rst_n  = 1'b1;
    reply_check = 1'b1;
    reply_done  = 1'b0;
    reply_data  = '0;
    reply_mask  = 32'hFFFF_FFFF;
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_results(input int count, input longint timeout);
    longint limit;
    limit = cycle + timeout;
    while (results_done < count && cycle < limit)
      @(negedge core_clk);
    if (results_done < count)
      fail($sformatf("timeout: %0d of %0d results after %0d cycles (%0d of %0d nodes loaded)", results_done,
                     count, timeout, source_node, segment_nodes));
  endtask

  task automatic start_run(input bit start_pass);
    arm_on_last = 1'b1;
    ring_write(ADDR_CONTROL, {30'h0, start_pass, 1'b1});
  endtask

  // A default run (one node, one frame each way) from stream entries first and first + 1
  task automatic start_default_run(input int first, input int expect_first);
    next_first  = first;
    next_nodes  = 2;
    next_expect = expect_first;
    start_run(1'b0);
  endtask

  // Aligns to a ring clock edge so that the last bit of the next frame is sampled 2240 ns later
  task automatic ring_align();
    ring_gap(16);
    @(posedge ring_clk);
  endtask

  function automatic logic [13:0] state_address(input int node, input int slice);
    return ADDR_NODE_STATE + 14'(4 * node + slice);
  endfunction

  // Core reset swept over every phase of a ring transfer, with traffic and a restart each time
  task automatic core_sweep(input int steps, input int first, input int expect_first);
    logic [31:0] scratch_old;
    logic [31:0] scratch_new;
    logic [31:0] canary;
    logic [31:0] value;
    bit          write_done;
    real         offset;
    int          performed;
    int          dropped;
    performed   = 0;
    dropped     = 0;
    scratch_old = 32'h5C00_0000;
    canary      = 32'h0CA7_0001;
    ring_write(state_address(510, 0), scratch_old);
    ring_write(state_address(510, 1), canary);
    for (int step = 0; step < steps; step++) begin
      start_default_run(first, expect_first);
      wait_core_cycles(200 + random_below(5000));

      // the first steps release the reset before the frame ends, the rest sweep the handshake
      scratch_new = 32'h5C00_0100 + step;
      if (step < 6)
        offset = -600.0 + step * 80.0;
      else
        offset = -100.0 + (step - 6) * (400.0 / (steps - 6));
      offset += random_below(1000) * core_period / 1000.0;
      ring_align();
      fork
        ring_write(state_address(510, 0), scratch_new);
        begin
          #(2240.0 + offset);
          core_reset_pulse();
        end
      join

      // a ring frame reaching the core within four ring cycles of the release may be dropped
      wait_core_cycles(6 * 6);
      reply_check = 1'b0;
      ring_read(state_address(510, 0));
      write_done = last_reply_done;
      reply_check = 1'b0;
      ring_read(state_address(510, 1), canary, 32'hFFFF_FFFF);
      value = last_reply_data;
      if (!last_reply_done)
        fail($sformatf("core sweep step %0d: read after the reset was dropped", step));
      if (value != scratch_old && value != scratch_new)
        fail($sformatf("core sweep step %0d (offset %0.1f ns): node table word %08h, expected %08h or %08h", step,
                       offset, value, scratch_old, scratch_new));
      if (write_done && value != scratch_new)
        fail($sformatf("core sweep step %0d: write reported done but not performed", step));
      if (!write_done && value == scratch_new)
        fail($sformatf("core sweep step %0d (offset %0.1f ns): write reported dropped but performed", step, offset));
      if (offset <= -490.0 && (!write_done || value != scratch_new))
        fail($sformatf("core sweep step %0d: frame ending %0.1f ns after the release was not performed",
                       step, -offset - RESET_NS));
      if (value == scratch_new)
        performed++;
      else
        dropped++;
      scratch_old = value;
      ring_read(ADDR_NODE_COUNT, 32'h1, 32'hFFFF_FFFF);
      ring_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
    end
    $display("core reset sweep: %0d steps, write performed %0d, dropped %0d", steps, performed, dropped);
  endtask

  // Core reset of the minimum length over a NODE_STATE write, asserted in the middle of each core
  // cycle in turn from 2 ring cycles before the edge that samples the frame's last bit. The phase
  // between the clocks moves from one write to the next.
  task automatic reply_sweep(input logic [13:0] address, input int passes, input int cycles);
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] reply;
    logic [31:0] value;
    bit          write_done;
    bit          read_done;
    real         last_bit;
    real         offset;
    real         first_bad;
    real         last_bad;
    int          completed;
    int          dropped;
    int          lost_reply;
    int          lost_write;
    int          other;
    int          bad;
    completed  = 0;
    dropped    = 0;
    lost_reply = 0;
    lost_write = 0;
    other      = 0;
    first_bad  = 0.0;
    last_bad   = 0.0;
    old_word   = 32'h6C00_0000;
    ring_write(address, old_word);
    for (int pass = 0; pass < passes; pass++) begin
      for (int step = 1; step <= cycles; step++) begin
        new_word = {8'h6D, 12'(pass), 12'(step)};
        ring_align();
        last_bit = $realtime + 2240.0;
        fork
          ring_transfer(1'b1, address, new_word);
          begin
            #(2240.0 - 2.0 * RING_PERIOD);
            repeat (step) @(posedge core_clk);
            #(core_period / 2.0);
            offset = $realtime - last_bit;
            core_reset_pulse();
          end
        join

        // the write's reply comes with the next frame, the word with the one after
        repeat (5) @(negedge ring_clk);
        reply_check = 1'b0;
        ring_read(address);
        write_done  = last_reply_done;
        reply       = last_reply_data;
        reply_check = 1'b0;
        ring_read(14'h0000, DIE_VERSION, 32'hFFFF_FFFF);
        read_done = last_reply_done;
        value     = last_reply_data;

        bad = lost_reply + lost_write + other;
        if (!read_done)
          fail($sformatf("reply sweep: core reset %0.1f ns after the write's last bit: read-back dropped", offset));
        else if (write_done && value == new_word)
          completed++;
        else if (!write_done && value == old_word)
          dropped++;
        else if (!write_done && value == new_word)
          lost_reply++;
        else if (write_done && value == old_word)
          lost_write++;
        else
          other++;
        if (lost_reply + lost_write + other != bad) begin
          if (bad == 0) begin
            first_bad = offset;
            last_bad  = offset;
            fail($sformatf("reply sweep: core reset %0.1f ns after the write's last bit: reply %0d, word %08h (old %08h, written %08h)",
                           offset, write_done, value, old_word, new_word));
          end
          if (offset < first_bad)
            first_bad = offset;
          if (offset > last_bad)
            last_bad = offset;
        end
        if (reply != 32'h0)
          fail($sformatf("reply sweep: core reset %0.1f ns after the write's last bit: write replied with data %08h",
                         offset, reply));
        if (read_done && (value == new_word || value == old_word)) begin
          old_word = value;
        end else begin
          old_word = 32'h6C00_0000;
          ring_write(address, old_word);
        end
      end
    end
    bad = lost_reply + lost_write + other;
    $display("reply sweep: %0d core resets, one in each core cycle from %0.1f ns before the write's last bit, in %0d passes: %0d completed with the new word, %0d dropped with the old, %0d dropped with the new, %0d completed with the old, %0d other",
             passes * cycles, 2.0 * RING_PERIOD, passes, completed, dropped, lost_reply, lost_write, other);
    if (bad != 0)
      fail($sformatf("reply sweep: %0d of %0d replies disagree with the word, resets from %0.1f to %0.1f ns after the last bit",
                     bad, passes * cycles, first_bad, last_bad));
    if (completed == 0 || dropped == 0)
      fail("reply sweep: the write was never both performed and dropped");
  endtask

  // Ring reset swept over every phase of a ring transfer while the core runs
  task automatic ring_sweep(input int steps, input int node);
    logic [31:0] scratch_old;
    logic [31:0] scratch_new;
    logic [31:0] probe_old;
    logic [31:0] probe_new;
    logic [31:0] value;
    logic [31:0] status;
    logic [55:0] captured;
    logic [7:0]  head;
    int          length;
    real         offset;
    bit          early;
    int          performed;
    int          dropped;
    performed   = 0;
    dropped     = 0;
    scratch_old = 32'h5D00_0000;
    probe_old   = 32'h0B0B_0000;
    ring_write(state_address(node, 0), scratch_old);
    ring_write(state_address(node - 2, 0), probe_old);
    for (int step = 0; step < steps; step++) begin
      scratch_new = 32'h5D00_0100 + step;
      probe_new   = 32'h0B0B_0100 + step;
      offset = -60.0 + step * (360.0 / steps) + (random_below(1000) * core_period / 1000.0);
      early  = (step % 2) == 0;
      ring_align();
      ring_cut_allowed = 1'b1;
      fork
        ring_write(state_address(node, 0), scratch_new);
        begin
          #(2240.0 + offset);
          ring_reset_begin();
          #(RESET_NS);
          if (early) begin
            @(posedge ring_clk);
            #(1.0);
          end
          ring_reset_end();
        end
      join
      ring_cut_allowed = 1'b0;

      // first access: in the first ring cycle after the release, or once the domain is out of reset
      if (!early)
        repeat (2) @(negedge ring_clk);
      ring_send({RING_STATION, 1'b1, 1'b0, state_address(node - 2, 0), probe_new}, 56, captured, head, length);
      if (early) begin
        reply_check = 1'b1;
        reply_done  = 1'b0;
        reply_data  = '0;
        reply_mask  = 32'hFFFF_FFFF;
      end else begin
        if (length != 56 || captured[46] != 1'b0 || captured[31:0] != 32'h0)
          fail($sformatf("ring sweep step %0d: first frame after the reset left as %014h (%0d bits)", step,
                         captured, length));
        reply_check   = 1'b1;
        reply_done    = 1'b1;
        reply_data    = '0;
        reply_mask    = 32'hFFFF_FFFF;
        reply_address = state_address(node - 2, 0);
      end

      ring_read(state_address(node, 0));
      reply_check = 1'b0;
      ring_read(state_address(node - 2, 0), early ? probe_old : probe_new, 32'hFFFF_FFFF);
      value = last_reply_data;
      if (!last_reply_done || (value != scratch_old && value != scratch_new))
        fail($sformatf("ring sweep step %0d (offset %0.1f ns): node table word %08h (done %0d), expected %08h or %08h",
                       step, offset, value, last_reply_done, scratch_old, scratch_new));
      ring_read(ADDR_STATUS);
      ring_write(ADDR_STATUS, 32'h30);
      status = last_reply_data;
      ring_read(ADDR_STATUS, 32'h0, 32'h3C);
      if (status[5] && value == scratch_new)
        fail($sformatf("ring sweep step %0d: STATUS %08h says cut before perform, but the write took effect",
                       step, status));
      if (status[4] && value != scratch_new)
        fail($sformatf("ring sweep step %0d: STATUS %08h says cut after perform, but the write is missing",
                       step, status));
      if (status[3:2] != 2'b00)
        fail($sformatf("ring sweep step %0d: STATUS %08h has unexpected sticky bits", step, status));
      if (value == scratch_new)
        performed++;
      else
        dropped++;
      scratch_old = value;
      if (!early)
        probe_old = probe_new;
    end
    $display("ring reset sweep: %0d steps, write performed %0d, dropped %0d", steps, performed, dropped);
  endtask

  // Both resets together at random points of traffic and of a ring transfer
  task automatic both_resets(input int count, input int first, input int expect_first);
    logic [31:0] scratch_old;
    logic [31:0] scratch_new;
    logic [31:0] value;
    real         offset;
    scratch_old = 32'h5E00_0000;
    ring_write(state_address(509, 0), scratch_old);
    for (int step = 0; step < count; step++) begin
      start_default_run(first, expect_first);
      wait_core_cycles(random_below(5000));
      scratch_new = 32'h5E00_0100 + step;
      offset = -200.0 + random_below(600);
      ring_align();
      ring_cut_allowed = 1'b1;
      fork
        ring_write(state_address(509, 0), scratch_new);
        begin
          #(2240.0 + offset);
          core_reset_begin();
          ring_reset_begin();
          #(RESET_NS);
          if (step % 2 == 0) begin
            ring_rst_n = 1'b1;
            #(step * 9.0);
            core_rst_n = 1'b1;
          end else begin
            core_rst_n = 1'b1;
            #(step * 9.0);
            ring_rst_n = 1'b1;
          end
        end
      join
      ring_cut_allowed = 1'b0;
      ring_reset_end();
      repeat (8) @(negedge ring_clk);

      // every register back at its reset value
      ring_read(ADDR_NODE_COUNT, 32'h1, 32'hFFFF_FFFF);
      ring_read(ADDR_CYCLE, 32'h1, 32'hFFFF_FFFF);
      ring_read(ADDR_THRESHOLD, 32'h0, 32'hFFFF_FFFF);
      ring_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
      ring_read(ADDR_RESULTS, 32'h0, 32'hFFFF_FFFF);
      ring_read(ADDR_LOADER, 32'h0, 32'hFFFF_FFFF);
      ring_read(ADDR_CONTROL, 32'h0, 32'hFFFF_FFFF);
      ring_read(state_address(509, 0));
      ring_read(14'h0000, VERSION, 32'hFFFF_FFFF);
      value = last_reply_data;
      if (value != scratch_old && value != scratch_new)
        fail($sformatf("both resets step %0d: node table word %08h, expected %08h or %08h", step, value, scratch_old,
                       scratch_new));
      scratch_old = value;
    end

    // a last run that is allowed to finish
    start_default_run(first, expect_first);
    wait_results(2, 4 * NODE_CYCLES + 4000);
    $display("both resets: %0d resets, last run complete", count);
  endtask

  // Core reset after a given beat, with the source holding the next beat valid
  task automatic core_reset_at(input int entry, input int beat);
    longint limit;
    limit = cycle + (entry + 3) * 2 * NODE_CYCLES;
    while (!(source_node == entry && source_beat == beat + 1) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit)
      fail($sformatf("timeout waiting for beat %0d of stream node %0d", beat, entry));
    @(negedge core_clk);
    #(1.0);
    core_reset_pulse();
    repeat (12) @(negedge ring_clk);
  endtask

  // Ring write to the state of the node whose update is due, timed around its result
  task automatic race(input int attempt, input logic [31:0] written, input logic [31:0] updated);
    longint limit;
    real    due;
    real    target;
    real    wait_ns;
    logic [31:0] value;
    bit     done;
    limit = cycle + 4 * NODE_CYCLES;
    while (source_node < 1 && cycle < limit)
      @(negedge core_clk);
    due = $realtime + (LAST_PRODUCT_DELAY + latency_estimate) * core_period;
    target = due + (attempt - 9) * 2 * RING_PERIOD;
    ring_gap(16);
    @(posedge ring_clk);
    wait_ns = target - $realtime - 2240.0;
    if (wait_ns > 0.0)
      #(wait_ns);
    @(posedge ring_clk);
    ring_write(state_address(0, 0), written);
    wait_results(1, 4 * NODE_CYCLES);
    ring_fetch(state_address(0, 0), done, value);
    if (!done || (value != written && value != updated))
      fail($sformatf("race %0d: running slice %08h (done %0d), expected %08h (write first) or %08h (update first)",
                     attempt, value, done, updated, written));
    else
      $display("race %0d: ring write %0.0f ns from the expected result %s the update", attempt, target - due,
               value == written ? "followed" : "preceded");
  endtask

  // Test mode at the functional clock, then both resets, after which the tracker must act as after power-up
  task automatic test_mode_phase(input int cycles);
    test_phase   = 1'b1;
    reset_checks = 1'b0;
    @(negedge core_clk);
    scan_en   = 1'b1;
    test_mode = 1'b1;
    wait_core_cycles(cycles);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    core_reset_begin();
    ring_reset_begin();
    #(2.5 * RING_PERIOD);
    test_phase   = 1'b0;
    reset_checks = 1'b1;
    #(RESET_NS - 2.5 * RING_PERIOD);
    core_rst_n = 1'b1;
    ring_reset_end();
    reply_check = 1'b1;
    repeat (8) @(negedge ring_clk);
    $display("test mode for %0d cycles, then both resets", cycles);
  endtask

  // Interval between the rising edges of res_valid for two consecutive results of the run
  task automatic check_interval(input int index, input longint least, input longint most);
    longint interval;
    if (index < 1 || index >= results_done) begin
      fail($sformatf("interval check of result %0d with %0d results", index, results_done));
      return;
    end
    interval = rise_cycle[index] - rise_cycle[index - 1];
    $display("result %0d follows result %0d by %0d cycles", index, index - 1, interval);
    if (interval < least)
      fail($sformatf("result %0d follows result %0d by %0d cycles, expected at least %0d", index, index - 1,
                     interval, least));
    if (most != 0 && interval > most)
      fail($sformatf("result %0d follows result %0d by %0d cycles, expected at most %0d", index, index - 1,
                     interval, most));
  endtask

  // Load time of each node, counting the cycles that take its first and its last beat. The run's last
  // node has a limit of its own.
  function automatic void check_load_time(input int limit, input int last_limit);
    longint cycles;
    int     allowed;
    for (int n = 0; n < source_node && n < segment_nodes; n++) begin
      cycles  = last_beat_cycle[n] - first_beat_cycle[n] + 1;
      allowed = (n == segment_nodes - 1) ? last_limit : limit;
      $display("stream node %0d loaded in %0d cycles", n, cycles);
      if (cycles > allowed)
        fail($sformatf("stream node %0d loaded in %0d cycles, limit %0d", n, cycles, allowed));
    end
  endfunction

  // ==========================================================================
  // Low-confidence flag
  // ==========================================================================

  task automatic wait_presented(input longint timeout);
    longint limit;
    limit = cycle + timeout;
    do
      @(negedge core_clk);
    while (!(res_valid && !res_ready) && cycle < limit);
    if (!(res_valid && !res_ready))
      fail($sformatf("timeout: no result presented after %0d cycles (%0d results)", timeout, results_done));
  endtask

  // The presented result is taken at one edge only, once the last ring access has surely been performed
  task automatic accept_one(input longint timeout);
    int     count;
    longint limit;
    ring_gap(16);
    wait_presented(timeout);
    count        = results_done;
    accept_cycle = cycle + 2;
    limit        = cycle + 8;
    while (results_done == count && cycle < limit)
      @(negedge core_clk);
    if (results_done == count)
      fail("presented result not taken at the edge its res_ready was high");
    else if (accept_edge != accept_cycle)
      fail($sformatf("result taken at cycle %0d, res_ready was high for cycle %0d", accept_edge, accept_cycle));
    accept_cycle = 0;
  endtask

  // Waits for a ring_clk rising edge at a set phase against core_clk; an access that starts
  // there is performed the same number of core cycles later each time
  task automatic ring_lock();
    real offset;
    int  edges;
    ring_gap(16);
    edges = 0;
    do begin
      @(posedge ring_clk);
      offset = $realtime - core_rise - edge_phase;
      edges++;
    end while ((offset > 0.1 || offset < -0.1) && edges < 2000);
    if (edges >= 2000)
      fail($sformatf("no ring_clk edge within 0.1 ns of phase %0.3f ns", edge_phase));
  endtask

  // A one-result run of the sweep, its low-confidence result held at the port
  task automatic edge_run(input int first, input int expect_first);
    next_first   = first;
    next_nodes   = 1;
    next_expect  = expect_first;
    res_mode     = RES_EDGE;
    accept_cycle = 0;
    start_run(1'b1);
    wait_presented(4 * NODE_CYCLES);
  endtask

  // One locked access, the held result taken offset cycles after the frame starts
  task automatic edge_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                             input int offset);
    longint base;
    ring_lock();
    base         = cycle;
    accept_cycle = base + offset;
    ring_transfer(write, address, data);
    wait_results(1, 4 * NODE_CYCLES);
    if (accept_edge != base + offset)
      fail($sformatf("edge sweep: result taken %0d cycles after the frame began, not %0d", accept_edge - base,
                     offset));
    accept_cycle = 0;
  endtask

  // The reply to the last access, carried back by a VERSION read
  task automatic edge_reply(output logic [31:0] value);
    ring_read(14'h0000, DIE_VERSION, 32'hFFFF_FFFF);
    value = last_reply_data;
    if (!last_reply_done)
      fail($sformatf("edge sweep: access to %04h dropped", reply_address));
  endtask

  // START while the last result of the run is taken; returns whether it was ignored as a START
  // while running. The source is armed as the old result leaves, in case the START begins a run.
  task automatic start_edge(input int first, input int expect_first, input int offset, output bit ignored);
    logic [31:0] status;
    longint      base;
    bit          done;
    edge_run(first, expect_first);
    fork
      begin
        while (results_done == 0)
          @(negedge core_clk);
        arm_segment();
      end
    join_none
    ring_lock();
    base         = cycle;
    accept_cycle = base + offset;
    ring_transfer(1'b1, ADDR_CONTROL, 32'h3);
    while (cycle <= base + offset)
      @(negedge core_clk);
    if (accept_edge != base + offset)
      fail($sformatf("edge sweep: result taken %0d cycles after the START began, not %0d", accept_edge - base,
                     offset));
    accept_cycle = 0;
    res_mode     = RES_ALWAYS;
    ring_fetch(ADDR_STATUS, done, status);
    ignored = status[2];
    if (status[0] == status[2])
      fail($sformatf("edge sweep: START with the result taken at offset %0d, STATUS %08h", offset, status));
    if (ignored) begin
      segment_armed = 1'b0;
      ring_write(ADDR_STATUS, 32'h4);
    end else begin
      wait_results(1, 4 * NODE_CYCLES);
    end
  endtask

  // Ring reset t ns after a locked frame starts; returns whether the core end had performed the
  // transfer when the reset reached it (STATUS bit 4 rather than bit 5)
  task automatic cut_step(input bit write, input logic [13:0] address, input logic [31:0] data, input real t,
                          output bit performed);
    logic [31:0] status;
    bit          done;
    ring_write(ADDR_STATUS, 32'h30);
    ring_lock();
    ring_cut_allowed = 1'b1;
    fork
      ring_transfer(write, address, data);
      begin
        #(t);
        ring_reset_begin();
        #(RESET_NS);
        ring_reset_end();
      end
    join
    ring_cut_allowed = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_fetch(ADDR_STATUS, done, status);
    performed = status[4];
    if (status[5] == status[4])
      fail($sformatf("edge sweep: ring reset %0.3f ns after the frame to %04h began left STATUS %08h", t, address,
                     status));
  endtask

  // Latest reset time, to an eighth of a core cycle, at which the transfer is still cut before it is performed
  task automatic cut_edge(input bit write, input logic [13:0] address, input logic [31:0] data, input int perform,
                          output real found);
    real early;
    real late;
    real middle;
    bit  performed;
    early = (perform - 7) * core_period;
    late  = (perform + 1) * core_period;
    while (late - early > core_period / 8.0) begin
      middle = (early + late) / 2.0;
      cut_step(write, address, data, middle, performed);
      if (performed)
        late = middle;
      else
        early = middle;
    end
    found = early;
    ring_write(ADDR_STATUS, 32'h30);
  endtask

  // --------------------------------------------------------------------------
  // Edge sweep steps
  // --------------------------------------------------------------------------
  // Every access of a step starts at a ring_clk edge edge_phase after a core_clk edge. The script
  // gives, from the datasheet's crossing timing, the edge at which the access is performed and the
  // value that it must read.

  task automatic edge_set(input int first, input int expect_first, input int phase_ps);
    edge_first  = first;
    edge_expect = expect_first;
    edge_phase  = phase_ps / 1000.0;
  endtask

  task automatic edge_read(input logic [13:0] address, input int offset, input logic [31:0] expect_data);
    logic [31:0] value;
    edge_run(edge_first, edge_expect);
    edge_access(1'b0, address, 32'h0, offset);
    edge_reply(value);
    $display("edge sweep: phase %0.3f ns, read %04h, result taken at edge %0d of the frame, %08h", edge_phase,
             address, offset, value);
    if (value != expect_data)
      fail($sformatf("edge sweep: phase %0.3f ns, read %04h with the result taken at edge %0d read %08h, expected %08h",
                     edge_phase, address, offset, value, expect_data));
  endtask

  task automatic edge_clear(input int offset, input logic [31:0] expect_data, input bit same_edge);
    logic [31:0] status;
    bit          done;
    edge_run(edge_first, edge_expect);
    edge_access(1'b1, ADDR_STATUS, STATUS_LOW, offset);
    ring_fetch(ADDR_STATUS, done, status);
    if (same_edge)
      same_edge_clears++;
    $display("edge sweep: phase %0.3f ns, clear with the result taken at edge %0d of the frame, STATUS %08h",
             edge_phase, offset, status);
    if (status != expect_data)
      fail($sformatf("edge sweep: phase %0.3f ns, clear with the result taken at edge %0d, STATUS %08h, expected %08h",
                     edge_phase, offset, status, expect_data));
  endtask

  task automatic edge_start(input int offset, input bit expect_ignored);
    bit ignored;
    start_edge(edge_first, edge_expect, offset, ignored);
    $display("edge sweep: phase %0.3f ns, START with the last result taken at edge %0d of the frame, %s", edge_phase,
             offset, ignored ? "ignored" : "accepted");
    if (ignored != expect_ignored)
      fail($sformatf("edge sweep: phase %0.3f ns, START with the last result taken at edge %0d %s", edge_phase,
                     offset, ignored ? "ignored" : "accepted"));
  endtask

  task automatic edge_cut(input int perform);
    real cut_read;
    real cut_clear;
    cut_edge(1'b0, ADDR_RESULTS, 32'h0, perform, cut_read);
    cut_edge(1'b1, ADDR_STATUS, STATUS_LOW, perform, cut_clear);
    $display("edge sweep: phase %0.3f ns, ring reset cuts a RESULTS read until %0.3f ns, a clear until %0.3f ns",
             edge_phase, cut_read, cut_clear);
    if (cut_clear - cut_read > core_period / 2.0 || cut_read - cut_clear > core_period / 2.0)
      fail("edge sweep: a clear of bit 6 is performed at another edge than a RESULTS read");
  endtask

  // The first beat of a run offered for one edge only. rf_ready is high once in 4 cycles while the
  // kernel beats wait, so the frame starts at a lock edge from which that edge is a ready one.
  task automatic edge_loader(input int offset, input logic [31:0] expect_data, input logic [31:0] expect_mask);
    logic [31:0] value;
    longint      base;
    int          tries;
    next_first   = edge_first;
    next_nodes   = 1;
    next_expect  = edge_expect;
    res_mode     = RES_ALWAYS;
    accept_cycle = 0;
    beat_hold    = 1'b1;
    beat_cycle   = 0;
    ready_edge   = 0;
    start_run(1'b1);
    wait_core_cycles(16);
    if (ready_edge == 0)
      fail("edge sweep: rf_ready low after START");
    tries = 0;
    do begin
      ring_lock();
      base = cycle;
      tries++;
    end while ((base + offset - ready_edge) % 4 != 0 && tries < 16);
    beat_cycle = base + offset;
    ring_transfer(1'b0, ADDR_LOADER, 32'h0);
    while (cycle <= beat_cycle)
      @(negedge core_clk);
    if (beat_edge != beat_cycle)
      fail($sformatf("edge sweep: first beat taken %0d cycles after the frame began, not %0d", beat_edge - base,
                     offset));
    beat_hold  = 1'b0;
    beat_cycle = 0;
    edge_reply(value);
    $display("edge sweep: phase %0.3f ns, read LOADER, beat taken at edge %0d of the frame, %08h", edge_phase, offset,
             value);
    if (((value ^ expect_data) & expect_mask) != 0)
      fail($sformatf("edge sweep: phase %0.3f ns, LOADER with the beat taken at edge %0d read %08h, expected %08h (mask %08h)",
                     edge_phase, offset, value, expect_data, expect_mask));
    wait_results(1, 4 * NODE_CYCLES);
  endtask

  // Core reset alone; the first frame that must be performed after it reads STATUS, its first bit
  // 4 ring cycles after the release. Mode 1 takes a presented result at the edge before the reset.
  task automatic core_pulse(input int mode, input logic [31:0] expect_data, input logic [31:0] expect_mask);
    ring_gap(16);
    if (mode == 1)
      accept_one(4 * NODE_CYCLES);
    core_reset_pulse();
    #(3.5 * RING_PERIOD);
    ring_transfer(1'b0, ADDR_STATUS, 32'h0, expect_data, expect_mask);
  endtask

  // Ring reset alone; the first frame that the ring domain can take reads STATUS. Mode 1 takes a
  // presented result while the ring domain is in reset.
  task automatic ring_pulse(input int mode, input logic [31:0] expect_data, input logic [31:0] expect_mask);
    ring_gap(16);
    ring_reset_begin();
    if (mode == 1)
      accept_one(4 * NODE_CYCLES);
    #(RESET_NS);
    @(posedge ring_clk);
    #(1.0);
    ring_reset_end();
    repeat (2) @(posedge ring_clk);
    ring_transfer(1'b0, ADDR_STATUS, 32'h0, expect_data, expect_mask);
  endtask

  // ==========================================================================
  // Figures of the sustained workload
  // ==========================================================================

  task automatic report_figures();
    longint interval;
    longint longest;
    longint shortest;
    int     latency;
    if (results_done < 3) begin
      fail($sformatf("only %0d results, no figures", results_done));
      return;
    end
    longest  = 0;
    shortest = 1 << 30;
    for (int n = 1; n < results_done; n++) begin
      interval = rise_cycle[n] - rise_cycle[n - 1];
      if (interval > longest)
        longest = interval;
      if (interval < shortest)
        shortest = interval;
    end
    latency = int'(rise_cycle[0] - last_beat_cycle[0]) - LAST_PRODUCT_DELAY;
    $display("FIGURE node_cycles %0d", longest);
    $display("FIGURE result_latency %0d", latency);
    $display("FIGURE steady_from_ns %0d", longint'(rise_time[1]));
    $display("FIGURE steady_to_ns %0d", longint'(rise_time[results_done - 1]));
    $display("node interval %0d to %0d cycles over %0d results", shortest, longest, results_done);
    if (longest != NODE_CYCLES || shortest != NODE_CYCLES)
      fail($sformatf("node interval %0d to %0d cycles, expected %0d", shortest, longest, NODE_CYCLES));
    if (latency > LATENCY_LIMIT || latency < 0)
      fail($sformatf("result latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
  endtask

  // ==========================================================================
  // Script
  // ==========================================================================

  task automatic run_script();
    logic [127:0] word;
    int          op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    longint      limit;
    for (int pc = 0; pc < SCRIPT_WORDS; pc++) begin
      word = script_mem[pc];
      op   = int'(word[127:96]);
      a    = word[95:64];
      b    = word[63:32];
      c    = word[31:0];
      case (op)
        OP_END:           return;
        OP_WRITE:         ring_write(a[13:0], b);
        OP_READ:          ring_read(a[13:0], b, c);
        OP_FOREIGN:       ring_foreign(a[7:0], b[15:0], c);
        OP_SHORT_FRAME:   ring_short_frame(int'(a), b[13:0], c);
        OP_SEGMENT: begin
          next_first  = int'(a);
          next_nodes  = int'(b);
          next_expect = int'(c);
        end
        OP_START:         start_run(a[0]);
        OP_WAIT_RESULTS:  wait_results(int'(a), longint'(b));
        OP_IDLE:          wait_core_cycles(int'(a));
        OP_RF_MODE: begin
          if (int'(a) == RF_PAUSE) begin
            pause_entry[pause_count]    = int'(b[31:16]);
            pause_beat[pause_count]     = int'(b[15:0]);
            pause_cycles[pause_count]   = int'(c);
            pause_reached[pause_count]  = 1'b0;
            pause_released[pause_count] = 1'b0;
            pause_done[pause_count]     = 1'b0;
            pause_count++;
          end else begin
            rf_mode     = int'(a);
            rf_param    = int'(b);
            pause_count = 0;
            late_entry  = -1;
            if (rf_mode == RF_JUST_IN_TIME && b != 0)
              jit_lead = int'(b);
            if (rf_mode == RF_CADENCE) begin
              cadence_period = int'(b);
              cadence_phase  = int'(c[7:0]);
              cadence_scope  = int'(c[15:8]);
            end
          end
        end
        OP_RES_MODE: begin
          res_mode      = int'(a);
          accept_cycle  = 0;
          res_param     = int'(b);
          hold_after    = int'(b);
          hold_cycles   = int'(c);
          hold_started  = 1'b0;
          hold_finished = 1'b0;
        end
        OP_WAIT_PAUSE: begin
          limit = cycle + longint'(b);
          while (!pause_reached[a] && cycle < limit)
            @(negedge core_clk);
          if (!pause_reached[a])
            fail($sformatf("timeout: source never reached pause %0d (stream node %0d beat %0d)", a,
                           pause_entry[a], pause_beat[a]));
        end
        OP_RELEASE_PAUSE: pause_released[a] = 1'b1;
        OP_LATE_BEAT: begin
          late_entry  = int'(a);
          late_beat   = int'(b);
          late_offset = int'(c);
        end
        OP_INTERVAL:      check_interval(int'(a), longint'(b), longint'(c));
        OP_TEST_MODE:     test_mode_phase(int'(a));
        OP_CORE_SWEEP:    core_sweep(int'(a), int'(b), int'(c));
        OP_RING_SWEEP:    ring_sweep(int'(a), int'(b));
        OP_BOTH_RESET:    both_resets(int'(a), int'(b), int'(c));
        OP_CORE_RESET_AT: core_reset_at(int'(a), int'(b));
        OP_FIGURES:       report_figures();
        OP_RACE:          race(int'(a), b, c);
        OP_WAIT_VALID:    wait_presented(longint'(a));
        OP_ACCEPT:        accept_one(longint'(a));
        OP_EDGE_PHASE:    edge_set(int'(a), int'(b), int'(c));
        OP_EDGE_READ:     edge_read(a[13:0], int'(b), c);
        OP_EDGE_CLEAR:    edge_clear(int'(a), b, c[1]);
        OP_EDGE_START:    edge_start(int'(a), b[0]);
        OP_EDGE_CUT:      edge_cut(int'(a));
        OP_EDGE_LOADER:   edge_loader(int'(a), b, c);
        OP_CORE_PULSE:    core_pulse(int'(a), b, c);
        OP_RING_PULSE:    ring_pulse(int'(a), b, c);
        OP_LOAD_TIME:     check_load_time(int'(a), int'(b));
        OP_REPLY_SWEEP:   reply_sweep(a[13:0], int'(b), int'(c));
        default:          fail($sformatf("unknown script operation %0h at line %0d", op, pc));
      endcase
    end
    fail("script has no end");
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  // $readmemh only warns about a missing file
  task automatic require_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("no file %s for test %s", path, test_name));
    else
      $fclose(file);
  endtask

  initial begin
    int     seed;
    longint watchdog_us;
    string  prefix;
    watchdog_us = 4000;
    seed        = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    trace = $test$plusargs("trace");
    random_state = 32'h9E37_79B9 ^ seed;
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no end after %0d us", watchdog_us));
        $finish;
      end
    join_none

    for (int n = 0; n < SCRIPT_WORDS; n++)
      script_mem[n] = '0;
    for (int n = 0; n < EXPECT_WORDS; n++)
      expect_mem[n] = '0;
    prefix = {"tests/cases/", test_name};
    require_file({prefix, "_data.hex"});
    require_file({prefix, "_sequence.hex"});
    require_file({prefix, "_expect.hex"});
    $readmemh({prefix, "_data.hex"}, data_mem);
    $readmemh({prefix, "_sequence.hex"}, sequence_mem);
    $readmemh({prefix, "_expect.hex"}, expect_mem);
    $readmemh({prefix, "_script.hex"}, script_mem);
    if (script_mem[0] === '0 || $isunknown(script_mem[0]))
      fail($sformatf("no script for test %s", test_name));
    if (VERSION != DIE_VERSION)
      fail($sformatf("package VERSION %08h, the die reads %08h", VERSION, DIE_VERSION));

    // power-up: both resets from whatever state the design starts in
    #(1.0);
    core_reset_begin();
    ring_reset_begin();
    // outputs are judged once the reset has reached every flop through a clock edge
    #(2.5 * RING_PERIOD);
    reset_checks = 1'b1;
    #(RESET_NS - 2.5 * RING_PERIOD + 12.0);
    core_rst_n = 1'b1;
    ring_reset_end();
    reply_check = 1'b1;
    repeat (8) @(negedge ring_clk);

    run_script();
    close_offers();

    if (segment_armed && results_done != segment_nodes)
      fail($sformatf("run ended with %0d of %0d results", results_done, segment_nodes));
    $display("test %s: %0d results checked, %0d ring transfers", test_name, results_total, ring_transfers);
    $display("test %s: STATUS bit 6 checked on %0d reads, %0d near a result allowed either value", test_name,
             low_checked, low_either);
    $display("test %s: %0d offered beats due to be taken, %0d refused", test_name, offers_due, refused_total);
    if (same_edge_clears != 0)
      $display("test %s: %0d clears at the edge that took a low-confidence result", test_name, same_edge_clears);
    if (alternative_seen)
      $display("test %s: alternative outcomes seen", test_name);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    $finish;
  end

endmodule
