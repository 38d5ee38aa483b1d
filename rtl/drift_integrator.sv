// ============================================================================
// drift_integrator.sv : node position update and node table access
// ============================================================================

module drift_integrator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic [8:0]         node,
  input  logic               backward,
  input  logic               first_frame,
  input  logic               last_frame,
  input  logic [16:0]        ratio,

  input  logic               prefetch,
  input  logic               fit_valid,
  input  logic               fit_low_confidence,
  input  logic signed [13:0] fit_depth,
  input  logic signed [13:0] fit_beam,
  input  logic signed [13:0] fit_elevation,
  input  logic [11:0]        fit_score,

  input  logic               tbl_req,
  input  logic               tbl_write,
  input  logic [8:0]         tbl_node,
  input  logic [1:0]         tbl_slice,
  input  logic [31:0]        tbl_wdata,
  output logic               tbl_ack,
  output logic [31:0]        tbl_rdata,

  output logic               result_valid,
  output logic [63:0]        result_data
);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // A node update owns the tables from its state read to its write-back, and a
  // ring access owns them from its request to its acknowledge. Neither can
  // interleave with the other, so both are atomic.
  typedef enum logic [2:0] {
    IDLE,
    RING_ACCESS,
    RING_WAIT,
    RING_ACK,
    STATE_READ,
    STATE_WAIT,
    STATE_HOLD,
    WRITE_BACK
  } state_t;

  // Steps 1 to 5 of the hold compute the three drift corrections, and step 6
  // marks them ready. The fit result normally arrives well after that.
  localparam logic [2:0] CORRECTION_READY = 3'd6;

  state_t     state;
  state_t     state_next;
  logic       prefetch_pending;
  logic       fit_pending;
  logic [2:0] correction_step;
  logic       update;

  assign update = (state == STATE_HOLD) && (fit_valid || fit_pending) && (correction_step == CORRECTION_READY);

  always_comb begin
    state_next = state;
    case (state)
      IDLE : begin
        if (prefetch || prefetch_pending) begin
          state_next = STATE_READ;
        end else if (tbl_req) begin
          state_next = RING_ACCESS;
        end
      end
      RING_ACCESS : state_next = RING_WAIT;
      RING_WAIT   : state_next = RING_ACK;
      RING_ACK    : state_next = IDLE;
      STATE_READ  : state_next = STATE_WAIT;
      STATE_WAIT  : state_next = STATE_HOLD;
      STATE_HOLD  : begin
        if (update) begin
          state_next = WRITE_BACK;
        end
      end
      default     : state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state            <= IDLE;
      prefetch_pending <= 1'b0;
      fit_pending      <= 1'b0;
      correction_step  <= 3'd0;
      result_valid     <= 1'b0;
    end else begin
      state            <= state_next;
      prefetch_pending <= (prefetch_pending | prefetch) & (state != IDLE);
      fit_pending      <= (fit_pending | fit_valid) & ~update;
      result_valid     <= state == WRITE_BACK;

      if (state == STATE_WAIT) begin
        correction_step <= 3'd1;
      end else if (state == WRITE_BACK) begin
        correction_step <= 3'd0;
      end else if ((correction_step != 3'd0) && (correction_step != CORRECTION_READY)) begin
        correction_step <= correction_step + 3'd1;
      end
    end
  end

  // A write is acknowledged at the edge at which the macro takes it, so that
  // a core reset can never separate a performed write from its reply. A read
  // is acknowledged once its word is captured.
  assign tbl_ack = tbl_write ? (state == RING_ACCESS) : (state == RING_ACK);

  // --------------------------------------------------------------------------
  // Node table ports
  // --------------------------------------------------------------------------
  // Node n uses tables 2p and 2p+1 with p = n[8]. The even table holds
  // {closure[21:0], running}, the odd one {2'b00, start, closure[41:22]}.
  // Enables, write flag and mask selects are registered, so the macro pins see
  // only buffers and one multiplexer level after a flop.
  logic [3:0] table_enable;
  logic       table_write;
  logic       ring_port;
  logic       ring_upper;
  logic       store_closure;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= 4'b0000;
      table_write  <= 1'b0;
    end else begin
      table_enable <= 4'b0000;
      table_write  <= 1'b0;
      case (state_next)
        STATE_READ : begin
          table_enable[{node[8], 1'b0}] <= 1'b1;
          table_enable[{node[8], 1'b1}] <= 1'b1;
        end
        WRITE_BACK : begin
          table_enable[{node[8], 1'b0}] <= 1'b1;
          table_enable[{node[8], 1'b1}] <= !backward && last_frame;
          table_write                   <= 1'b1;
        end
        RING_ACCESS : begin
          table_enable[{tbl_node[8], tbl_slice[1]}] <= 1'b1;
          table_write                               <= tbl_write;
        end
        default : ;
      endcase
    end
  end

  // The port and mask selects have no reset. A core reset drops only the
  // enables, and the address, data and mask stay put until the next edge, so
  // a write cut by the reset can only hit its own word.
  always_ff @(posedge clk) begin
    ring_port <= state_next == RING_ACCESS;
    if (state_next == RING_ACCESS) begin
      ring_upper <= tbl_slice[0];
    end
    if (state_next == WRITE_BACK) begin
      store_closure <= !backward && last_frame;
    end
  end

  logic [41:0] running_sum;
  logic [7:0]  table_addr;
  logic [63:0] even_wdata;
  logic [63:0] odd_wdata;
  logic [63:0] even_wmask;
  logic [63:0] odd_wmask;
  logic [63:0] ring_wmask;

  assign ring_wmask = {{32{ring_upper}}, {32{~ring_upper}}};
  assign table_addr = ring_port ? tbl_node[7:0] : node[7:0];
  assign even_wdata = ring_port ? {tbl_wdata, tbl_wdata} : {running_sum[21:0], running_sum};
  assign odd_wdata  = ring_port ? {2'b00, tbl_wdata[29:0], tbl_wdata} : {44'd0, running_sum[41:22]};
  assign even_wmask = ring_port ? ring_wmask : {{22{store_closure}}, {42{1'b1}}};
  assign odd_wmask  = ring_port ? ring_wmask : {44'd0, 20'hFFFFF};

  logic [255:0] table_words;
  logic [3:0]   capture_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 4'b0000;
    end else begin
      capture_enable <= table_write ? 4'b0000 : table_enable;
    end
  end

  for (genvar table_number = 0; table_number < 4; table_number++) begin : gen_table
    logic        capture_clk;
    logic [63:0] wdata;
    logic [63:0] wmask;
    logic [63:0] rdata;
    logic [63:0] captured;

    if (table_number % 2 == 1) begin : gen_odd
      assign wdata = odd_wdata;
      assign wmask = odd_wmask;
    end else begin : gen_even
      assign wdata = even_wdata;
      assign wmask = even_wmask;
    end

    sram_256x64 u_table (
      .clk    (clk),
      .enable (table_enable[table_number]),
      .write  (table_write),
      .addr   (table_addr),
      .wdata  (wdata),
      .wmask  (wmask),
      .rdata  (rdata)
    );

    // Read data is registered at the macro pins with no logic in front
    clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (capture_enable[table_number]),
      .test_enable (test_enable),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= rdata;
    end

    assign table_words[64*table_number +: 64] = captured;
  end

  // --------------------------------------------------------------------------
  // Ring read data
  // --------------------------------------------------------------------------
  logic [63:0] ring_word;

  assign ring_word = table_words[{tbl_node[8], tbl_slice[1], 6'd0} +: 64];

  always_comb begin
    if (tbl_slice == 2'd3) begin
      tbl_rdata = {2'b00, ring_word[61:32]};
    end else if (tbl_slice[0]) begin
      tbl_rdata = ring_word[63:32];
    end else begin
      tbl_rdata = ring_word[31:0];
    end
  end

  // --------------------------------------------------------------------------
  // Stored state of the node
  // --------------------------------------------------------------------------
  logic [63:0]        even_word;
  logic [19:0]        odd_word;
  logic signed [13:0] running [0:2];
  logic signed [13:0] closure [0:2];
  logic signed [13:0] displacement [0:2];

  assign even_word = table_words[{node[8], 7'd0} +: 64];
  assign odd_word  = table_words[{node[8], 7'd64} +: 20];

  // Axis 0 is depth, 1 beam, 2 elevation
  assign running[0]      = even_word[41:28];
  assign running[1]      = even_word[27:14];
  assign running[2]      = even_word[13:0];
  assign closure[0]      = odd_word[19:6];
  assign closure[1]      = {odd_word[5:0], even_word[63:56]};
  assign closure[2]      = even_word[55:42];
  assign displacement[0] = fit_depth;
  assign displacement[1] = fit_beam;
  assign displacement[2] = fit_elevation;

  // --------------------------------------------------------------------------
  // Drift correction, one axis a cycle
  // --------------------------------------------------------------------------
  // correction = (closure * ratio + 32768) >>> 16, rounded half up. Steps 1 to
  // 3 select the axis, steps 2 to 4 multiply and steps 3 to 5 round.
  logic               correction_busy;
  logic               update_clk;
  logic signed [13:0] closure_operand;
  logic [16:0]        ratio_operand;
  logic signed [22:0] product_low;
  logic signed [21:0] product_high;
  logic signed [13:0] correction [0:2];

  // Only bits 29:16 of the rounded product form the correction
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] correction_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign correction_busy = (correction_step != 3'd0) && (correction_step != CORRECTION_READY);
  assign correction_sum  = 32'(product_low) + (32'(product_high) <<< 9) + 32'sd32768;

  clock_gate u_update_gate (
    .clk         (clk),
    .enable      (correction_busy | update | (state == WRITE_BACK)),
    .test_enable (test_enable),
    .gated_clk   (update_clk)
  );

  // Both multiplier operands come from local flops, away from the context mux
  always_ff @(posedge update_clk) begin
    if (correction_step == 3'd1) begin
      ratio_operand <= ratio;
    end
    case (correction_step)
      3'd1    : closure_operand <= closure[0];
      3'd2    : closure_operand <= closure[1];
      3'd3    : closure_operand <= closure[2];
      default : ;
    endcase
    product_low  <= closure_operand * $signed({1'b0, ratio_operand[8:0]});
    product_high <= closure_operand * $signed({1'b0, ratio_operand[16:9]});
    case (correction_step)
      3'd3    : correction[0] <= correction_sum[29:16];
      3'd4    : correction[1] <= correction_sum[29:16];
      3'd5    : correction[2] <= correction_sum[29:16];
      default : ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Position update and result
  // --------------------------------------------------------------------------
  function automatic logic signed [13:0] saturate (input logic signed [14:0] value);
    if (value > 15'sd8191) begin
      return 14'sd8191;
    end else if (value < -15'sd8192) begin
      return -14'sd8192;
    end
    return value[13:0];
  endfunction

  logic signed [13:0] sum             [0:2];
  logic signed [13:0] output_position [0:2];

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      output_position[a] = backward ? saturate(15'(sum[a]) - 15'(correction[a])) : sum[a];
    end
  end

  always_ff @(posedge update_clk) begin
    if (update) begin
      for (int a = 0; a < 3; a++) begin
        sum[a] <= saturate(15'(first_frame ? 14'sd0 : running[a]) + 15'(displacement[a]));
      end
    end
    if (state == WRITE_BACK) begin
      result_data <= {fit_low_confidence, node, output_position[0], output_position[1], output_position[2], fit_score};
    end
  end

  assign running_sum = {sum[0], sum[1], sum[2]};

endmodule
