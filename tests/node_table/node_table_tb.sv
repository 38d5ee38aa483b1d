// ============================================================================
// node_table_tb.sv : node table pins through a late core reset
// ============================================================================

`timescale 1ns/1ps

module node_table_tb;

  localparam real    CORE_PERIOD   = 7.4;
  localparam real    RESET_LEAD    = 0.3;
  localparam real    DRIVE_DELAY   = 0.5;
  localparam int     CYCLE_LIMIT   = 20000;
  localparam [8:0]   RING_NODE     = 9'd5;
  localparam [1:0]   RING_SLICE    = 2'd1;
  localparam [31:0]  RING_WDATA    = 32'hC0DE_0005;
  localparam [8:0]   FIRST_NODE    = 9'd16;
  localparam [8:0]   WRITTEN_NODE  = 9'd17;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        ctx_valid   = 1'b0;
  logic [8:0]  ctx_node    = '0;
  logic        ctx_pass    = 1'b0;
  logic        ctx_first   = 1'b0;
  logic        ctx_last    = 1'b0;
  logic [16:0] ctx_ratio   = 17'd32768;
  logic [30:0] ctx_energy  = 31'd1 << 20;
  logic [15:0] ctx_threshold = '0;
  logic        res_room;
  logic        cand_valid  = 1'b0;
  logic [7:0]  cand_index  = '0;
  logic [33:0] cand_corr   = '0;
  logic [33:0] cand_energy = 34'd1 << 20;
  logic        cand_last   = 1'b0;
  logic        tbl_req     = 1'b0;
  logic        tbl_write   = 1'b0;
  logic [8:0]  tbl_node    = '0;
  logic [1:0]  tbl_slice   = '0;
  logic [31:0] tbl_wdata   = '0;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;
  logic        res_valid;
  logic        res_ready   = 1'b1;
  logic [63:0] res_data;
  logic        result_accepted;

  fit_engine dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .ctx_valid       (ctx_valid),
    .ctx_node        (ctx_node),
    .ctx_pass        (ctx_pass),
    .ctx_first       (ctx_first),
    .ctx_last        (ctx_last),
    .ctx_ratio       (ctx_ratio),
    .ctx_energy      (ctx_energy),
    .ctx_threshold   (ctx_threshold),
    .res_room        (res_room),
    .cand_valid      (cand_valid),
    .cand_index      (cand_index),
    .cand_corr       (cand_corr),
    .cand_energy     (cand_energy),
    .cand_last       (cand_last),
    .tbl_req         (tbl_req),
    .tbl_write       (tbl_write),
    .tbl_node        (tbl_node),
    .tbl_slice       (tbl_slice),
    .tbl_wdata       (tbl_wdata),
    .tbl_ack         (tbl_ack),
    .tbl_rdata       (tbl_rdata),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .result_accepted (result_accepted)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // ==========================================================================
  // Table pins and contents
  // ==========================================================================
  // A reset that falls while a table's write is enabled arms that table. Its
  // address, data and mask must then hold until the next rising edge.
  logic        window      = 1'b0;
  int          pin_faults  = 0;
  int          word_faults = 0;
  logic [3:0]  armed;
  logic [7:0]  pin_addr [0:3];
  logic [3:0]  pin_enable;
  logic [3:0]  pin_write;
  int          misdirected [0:3];
  int          writes      [0:3];

  for (genvar t = 0; t < 4; t++) begin : gen_watch
    wire        enable = dut.u_drift_integrator.gen_table[t].u_table.u_macro.A_MEN;
    wire        write  = dut.u_drift_integrator.gen_table[t].u_table.u_macro.A_WEN;
    wire [7:0]  addr   = dut.u_drift_integrator.gen_table[t].u_table.u_macro.A_ADDR;
    wire [63:0] wdata  = dut.u_drift_integrator.gen_table[t].u_table.u_macro.A_DIN;
    wire [63:0] wmask  = dut.u_drift_integrator.gen_table[t].u_table.u_macro.A_BM;

    logic [7:0]  held_addr;
    logic [63:0] held_wdata;
    logic [63:0] held_wmask;
    logic [63:0] snapshot [0:255];

    assign pin_addr[t]    = addr;
    assign pin_enable[t]  = enable;
    assign pin_write[t]   = write;
    assign misdirected[t] = dut.u_drift_integrator.gen_table[t].u_table.u_macro.misdirected;
    assign writes[t]      = dut.u_drift_integrator.gen_table[t].u_table.u_macro.writes;

    // Arming, on settled pins just ahead of the reset
    always @(posedge window) begin
      armed[t]   = (enable === 1'b1) && (write === 1'b1);
      held_addr  = addr;
      held_wdata = wdata;
      held_wmask = wmask;
      for (int w = 0; w < 256; w++) begin
        snapshot[w] = dut.u_drift_integrator.gen_table[t].u_table.u_macro.memory[w];
      end
    end

    always @(addr) begin
      if (window && armed[t] && addr !== held_addr) begin
        pin_faults++;
        $display("%t table %0d: A_ADDR moved from %0d to %0d with its write enabled at reset", $realtime, t, held_addr, addr);
      end
    end

    always @(wdata) begin
      if (window && armed[t] && wdata !== held_wdata) begin
        pin_faults++;
        $display("%t table %0d: A_DIN moved from %h to %h with its write enabled at reset", $realtime, t, held_wdata, wdata);
      end
    end

    always @(wmask) begin
      if (window && armed[t] && wmask !== held_wmask) begin
        pin_faults++;
        $display("%t table %0d: A_BM moved from %h to %h with its write enabled at reset", $realtime, t, held_wmask, wmask);
      end
    end

    // Every word other than the one being written keeps its content
    task automatic compare (input logic [7:0] kept_word, input logic exempt);
      for (int w = 0; w < 256; w++) begin
        if (!(exempt && w == kept_word) &&
            dut.u_drift_integrator.gen_table[t].u_table.u_macro.memory[w] !== snapshot[w]) begin
          word_faults++;
          $display("%t table %0d: word %0d changed from %h to %h", $realtime, t, w, snapshot[w],
                   dut.u_drift_integrator.gen_table[t].u_table.u_macro.memory[w]);
        end
      end
    endtask

    // Distinct preload
    initial begin
      for (int w = 0; w < 256; w++) begin
        dut.u_drift_integrator.gen_table[t].u_table.u_macro.memory[w] = {8'hA0 + 8'(t), 8'(w), 16'h5A5A, 8'(t), 8'(w), 16'hC3C3};
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int cycles = 0;

  always @(posedge core_clk) begin
    cycles++;
    if (cycles > CYCLE_LIMIT) begin
      $display("NODE TABLE FAIL: time-out after %0d cycles", CYCLE_LIMIT);
      $finish;
    end
  end

  task automatic next_cycle;
    @(posedge core_clk);
    #(DRIVE_DELAY);
  endtask

  task automatic commit (input logic [8:0] node, input logic last);
    next_cycle();
    ctx_valid = 1'b1;
    ctx_node  = node;
    ctx_pass  = 1'b0;
    ctx_first = !last;
    ctx_last  = last;
    next_cycle();
    ctx_valid = 1'b0;
  endtask

  // One candidate every other cycle, peaked at depth 6, beam 2, elevation 1
  task automatic candidates;
    for (int i = 0; i < 256; i++) begin
      next_cycle();
      cand_valid = 1'b1;
      cand_index = 8'(i);
      cand_last  = i == 255;
      cand_corr  = 34'(1 << 19) - 34'(((i & 15) > 6 ? (i & 15) - 6 : 6 - (i & 15)) << 12)
                   - 34'((i >> 6) == 2 ? 0 : 1 << 14) - 34'(((i >> 4) & 3) == 1 ? 0 : 1 << 14);
      next_cycle();
      cand_valid = 1'b0;
      cand_last  = 1'b0;
    end
  endtask

  // Rising edge that starts the table's write cycle at this address
  task automatic await_write (input int table_number, input logic [7:0] address);
    do begin
      next_cycle();
    end while (pin_enable[table_number] !== 1'b1 || pin_write[table_number] !== 1'b1 ||
               pin_addr[table_number] !== address);
  endtask

  // Reset RESET_LEAD before the edge that ends the write cycle, as core_regs
  // drops tbl_req with it
  task automatic late_reset;
    #(CORE_PERIOD - DRIVE_DELAY - RESET_LEAD - 0.001);
    window = 1'b1;
    #0.001;
    core_rst_n = 1'b0;
    tbl_req    = 1'b0;
    @(posedge core_clk);
    window = 1'b0;
    repeat (3) @(posedge core_clk);
  endtask

  task automatic release_reset;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) next_cycle();
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  string verdict = "";

  function automatic void note (input string text);
    verdict = {verdict, (verdict == "") ? "" : "; ", text};
  endfunction

  function automatic int misdirected_sum;
    misdirected_sum = misdirected[0] + misdirected[1] + misdirected[2] + misdirected[3];
  endfunction

  task automatic tally (input string name, input int earlier);
    int found;
    found = pin_faults + word_faults + misdirected_sum() - earlier;
    if (found != 0) begin
      $display("%s: %0d fault(s)", name, found);
      note($sformatf("%s, %0d fault(s)", name, found));
    end else begin
      $display("%s: held", name);
    end
  endtask

  initial begin
    int earlier;
    int first_writes;

    $timeformat(-9, 3, " ns", 12);
    repeat (3) @(posedge core_clk);
    release_reset();

    // Case 1: NODE_STATE write of node 5, context of node 16 at the fit pointer
    $display("case 1: NODE_STATE write of node %0d, slice %0d", RING_NODE, RING_SLICE);
    commit(FIRST_NODE, 1'b0);
    next_cycle();
    tbl_write = 1'b1;
    tbl_node  = RING_NODE;
    tbl_slice = RING_SLICE;
    tbl_wdata = RING_WDATA;
    tbl_req   = 1'b1;
    await_write(0, RING_NODE[7:0]);
    earlier = pin_faults + word_faults + misdirected_sum();
    late_reset();
    if (armed !== 4'b0001) begin
      note($sformatf("case 1 armed %b, not table 0 alone", armed));
    end
    gen_watch[0].compare(RING_NODE[7:0], 1'b1);
    gen_watch[1].compare(RING_NODE[7:0], 1'b0);
    gen_watch[2].compare(RING_NODE[7:0], 1'b0);
    gen_watch[3].compare(RING_NODE[7:0], 1'b0);
    tally("case 1 (NODE_STATE write of node 5)", earlier);
    release_reset();

    // Case 2: write-back of node 17 with node 16 done ahead of it in the queue
    $display("case 2: write-back of node %0d, second in the context queue", WRITTEN_NODE);
    tbl_write    = 1'b0;
    first_writes = writes[0];
    commit(FIRST_NODE, 1'b0);
    commit(WRITTEN_NODE, 1'b1);
    candidates();
    while (res_valid !== 1'b1) next_cycle();
    if (res_data[62:54] !== FIRST_NODE) begin
      note($sformatf("case 2 result of node %0d, not %0d", res_data[62:54], FIRST_NODE));
    end
    if (writes[0] == first_writes) begin
      note("case 2 saw no write-back of node 16");
    end
    repeat (20) next_cycle();
    candidates();
    await_write(0, WRITTEN_NODE[7:0]);
    earlier = pin_faults + word_faults + misdirected_sum();
    late_reset();
    if (armed !== 4'b0011) begin
      note($sformatf("case 2 armed %b, not tables 0 and 1", armed));
    end
    gen_watch[0].compare(WRITTEN_NODE[7:0], 1'b1);
    gen_watch[1].compare(WRITTEN_NODE[7:0], 1'b1);
    gen_watch[2].compare(WRITTEN_NODE[7:0], 1'b0);
    gen_watch[3].compare(WRITTEN_NODE[7:0], 1'b0);
    tally("case 2 (write-back of node 17)", earlier);

    if (verdict == "") begin
      $display("NODE TABLE PASS");
    end else begin
      $display("NODE TABLE FAIL: %s", verdict);
    end
    $finish;
  end

endmodule
