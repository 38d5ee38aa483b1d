// ============================================================================
// result_buffer.sv : reserved result entries and result port
// ============================================================================

module result_buffer
  import tracker_pkg::RESULT_DEPTH;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        reserve,
  input  logic        result_valid,
  input  logic [63:0] result_data,
  output logic        res_room,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic        result_accepted
);

  localparam int COUNT_BITS = $clog2(RESULT_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Reservations
  // --------------------------------------------------------------------------
  // res_room is kept as an inverted full flag so that it needs no set flop
  logic [COUNT_BITS-1:0] reserved;
  logic [COUNT_BITS-1:0] reserved_next;
  logic                  full;

  assign reserved_next = reserved + COUNT_BITS'(reserve) - COUNT_BITS'(result_accepted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
      full     <= 1'b0;
    end else begin
      reserved <= reserved_next;
      full     <= reserved_next == COUNT_BITS'(RESULT_DEPTH);
    end
  end

  assign res_room = !full;

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // Entry 0 drives the port, and an accepted result shifts the others down, so
  // res_data comes straight from flops and results leave in arrival order.
  logic [RESULT_DEPTH-1:0] entry_valid;
  logic [RESULT_DEPTH-1:0] kept_valid;
  logic [RESULT_DEPTH-1:0] load_result;
  logic [RESULT_DEPTH-1:0] load_shift;
  logic [RESULT_DEPTH-1:0][63:0] entry_data;

  assign result_accepted = entry_valid[0] & res_ready;
  assign kept_valid      = result_accepted ? entry_valid >> 1 : entry_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= kept_valid | load_result;
    end
  end

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : gen_entry
    logic entry_clk;

    // A new result goes to the lowest entry left free after the shift
    if (e == 0) begin : gen_head
      assign load_result[e] = result_valid & ~kept_valid[e];
    end else begin : gen_body
      assign load_result[e] = result_valid & ~kept_valid[e] & kept_valid[e-1];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_result[e] | load_shift[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [63:0] stored;

    // The source is chosen by the next entry's valid flag, which equals
    // ~load_result[e] whenever the gate is open, because the valid flags
    // stay contiguous. res_ready then reaches only the gates and the flags,
    // and not the 64 data selects.
    if (e < RESULT_DEPTH - 1) begin : gen_shift
      assign load_shift[e] = result_accepted & entry_valid[e+1];

      always_ff @(posedge entry_clk) begin
        stored <= entry_valid[e+1] ? entry_data[e+1] : result_data;
      end
    end else begin : gen_tail
      assign load_shift[e] = 1'b0;

      always_ff @(posedge entry_clk) begin
        stored <= result_data;
      end
    end

    assign entry_data[e] = stored;
  end

  assign res_valid = entry_valid[0];
  assign res_data  = entry_data[0];

endmodule
