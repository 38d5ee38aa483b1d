// ============================================================================
// core_regs.sv : ring register map and node table access
// ============================================================================

module core_regs
  import tracker_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [13:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  input  logic        cut_after_access,
  input  logic        cut_before_access,

  output logic        start,
  output logic        start_pass,
  output logic [9:0]  node_count,
  output logic [9:0]  cycle_frames,
  output logic [15:0] threshold,

  input  logic        running,
  input  logic        done,
  input  logic [8:0]  ld_beat,
  input  logic [8:0]  ld_node,
  input  logic [9:0]  ld_frame,
  input  logic        ld_pass,
  input  logic        rf_ready,
  input  logic        result_accepted,
  input  logic        result_flag,

  output logic        tbl_req,
  output logic        tbl_write,
  output logic [8:0]  tbl_node,
  output logic [1:0]  tbl_slice,
  output logic [31:0] tbl_wdata,
  input  logic        tbl_ack,
  input  logic [31:0] tbl_rdata
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [13:0] ADDR_VERSION      = 14'h0000;
  localparam logic [13:0] ADDR_CONTROL      = 14'h0001;
  localparam logic [13:0] ADDR_NODE_COUNT   = 14'h0002;
  localparam logic [13:0] ADDR_CYCLE_FRAMES = 14'h0003;
  localparam logic [13:0] ADDR_THRESHOLD    = 14'h0004;
  localparam logic [13:0] ADDR_STATUS       = 14'h0005;
  localparam logic [13:0] ADDR_LOADER       = 14'h0006;
  localparam logic [13:0] ADDR_RESULTS      = 14'h0007;
  localparam logic [2:0]  NODE_STATE_PAGE   = 3'b100;
  localparam logic [9:0]  NODE_COUNT_MAX    = 10'd512;

  logic        node_access;
  logic        result_taken;
  logic        register_write;
  logic        start_command;
  logic        start_busy;
  logic        config_bad;
  logic        start_accept;
  logic        status_write;
  logic        start_ignored;
  logic        config_error;
  logic        cut_after;
  logic        cut_before;
  logic        low_confidence;
  logic [31:0] results;
  logic [31:0] read_value;

  // Node state lives at 0x2000 + 4 * node + slice
  assign node_access    = (access_address[13:11] == NODE_STATE_PAGE);
  assign register_write = access_valid && access_write && !node_access;

  // --------------------------------------------------------------------------
  // Start command
  // --------------------------------------------------------------------------
  assign start_command = register_write && (access_address == ADDR_CONTROL) && access_wdata[0];
  assign start_busy    = running || start;
  assign config_bad    = (node_count == 10'd0) || (node_count > NODE_COUNT_MAX) || (cycle_frames == 10'd0);
  assign start_accept  = start_command && !start_busy && !config_bad;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start <= 1'b0;
    end else begin
      start <= start_accept;
    end
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_pass   <= 1'b0;
      node_count   <= 10'd1;
      cycle_frames <= 10'd1;
      threshold    <= '0;
    end else if (register_write) begin
      case (access_address)
        ADDR_CONTROL:      start_pass   <= access_wdata[1];
        ADDR_NODE_COUNT:   node_count   <= access_wdata[9:0];
        ADDR_CYCLE_FRAMES: cycle_frames <= access_wdata[9:0];
        ADDR_THRESHOLD:    threshold    <= access_wdata[15:0];
        default:           ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sticky status
  // --------------------------------------------------------------------------

  // A new event wins over a clear in the same cycle, so no event is lost
  assign status_write = register_write && (access_address == ADDR_STATUS);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      start_ignored <= 1'b0;
      config_error  <= 1'b0;
      cut_after     <= 1'b0;
      cut_before    <= 1'b0;
    end else begin
      start_ignored <= (start_command && start_busy)
                    || (start_ignored && !(status_write && access_wdata[2]));
      config_error  <= (start_command && !start_busy && config_bad)
                    || (config_error && !(status_write && access_wdata[3]));
      cut_after     <= cut_after_access
                    || (cut_after && !(status_write && access_wdata[4]));
      cut_before    <= cut_before_access
                    || (cut_before && !(status_write && access_wdata[5]));
    end
  end

  // --------------------------------------------------------------------------
  // Low confidence seen
  // --------------------------------------------------------------------------
  // res_ready arrives late, so the set term is one AND of the acceptance as
  // the result buffer forms it. The flag is set at the edge that transfers
  // the result, one edge before the result counter takes it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      low_confidence <= 1'b0;
    end else begin
      low_confidence <= (result_accepted && result_flag)
                     || (low_confidence && !(status_write && access_wdata[6]));
    end
  end

  // --------------------------------------------------------------------------
  // Result counter
  // --------------------------------------------------------------------------
  // The acceptance is registered first because res_ready arrives late in
  // the cycle and the 32-bit increment does not fit behind it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      result_taken <= 1'b0;
    end else begin
      result_taken <= result_accepted;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      results <= '0;
    end else if (start) begin
      results <= '0;
    end else if (result_taken) begin
      results <= results + 32'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  always_comb begin
    case (access_address)
      ADDR_VERSION:      read_value = VERSION;
      ADDR_CONTROL:      read_value = {30'd0, start_pass, 1'b0};
      ADDR_NODE_COUNT:   read_value = {22'd0, node_count};
      ADDR_CYCLE_FRAMES: read_value = {22'd0, cycle_frames};
      ADDR_THRESHOLD:    read_value = {16'd0, threshold};
      ADDR_STATUS:       read_value = {25'd0, low_confidence, cut_before, cut_after, config_error, start_ignored, done, running};
      ADDR_LOADER:       read_value = {2'd0, rf_ready, ld_pass, ld_frame, ld_node, ld_beat};
      ADDR_RESULTS:      read_value = results;
      default:           read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Node table access and reply
  // --------------------------------------------------------------------------

  // The top two bits of slice 3 are not stored and read as zero
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tbl_req <= 1'b0;
    end else if (access_valid && node_access) begin
      tbl_req <= 1'b1;
    end else if (tbl_ack) begin
      tbl_req <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (access_valid && node_access) begin
      tbl_write <= access_write;
      tbl_node  <= access_address[10:2];
      tbl_slice <= access_address[1:0];
      tbl_wdata <= (access_address[1:0] == 2'd3) ? {2'b00, access_wdata[29:0]} : access_wdata;
    end
  end

  // The reply is combinational so that the crossing's acknowledge is set on
  // the same clock edge as the register write or the table's acknowledge.
  assign access_done = (access_valid && !node_access) || (tbl_req && tbl_ack);

  always_comb begin
    if (tbl_req) begin
      access_rdata = tbl_write ? 32'd0 : ((tbl_slice == 2'd3) ? {2'b00, tbl_rdata[29:0]} : tbl_rdata);
    end else begin
      access_rdata = access_write ? 32'd0 : read_value;
    end
  end

endmodule
