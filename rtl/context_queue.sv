// ============================================================================
// context_queue.sv : node contexts from commit to result
// ============================================================================

module context_queue
  import tracker_pkg::RESULT_DEPTH;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_enable,

  input  logic               ctx_valid,
  input  logic [8:0]         ctx_node,
  input  logic               ctx_pass,
  input  logic               ctx_first,
  input  logic               ctx_last,
  input  logic [16:0]        ctx_ratio,
  input  logic [30:0]        ctx_energy,
  input  logic [15:0]        ctx_threshold,

  input  logic               candidates_done,
  output logic [30:0]        candidate_energy,

  input  logic               node_done,
  output logic [8:0]         node,
  output logic               backward,
  output logic               first_frame,
  output logic               last_frame,
  output logic [16:0]        ratio,
  output logic [30:0]        kernel_energy,
  output logic signed [15:0] threshold
);

  // Every context holds a result buffer reservation until its result is
  // accepted, so RESULT_DEPTH entries can never overflow.
  localparam int POINTER_BITS = (RESULT_DEPTH > 1) ? $clog2(RESULT_DEPTH) : 1;

  function automatic logic [POINTER_BITS-1:0] advance (input logic [POINTER_BITS-1:0] pointer);
    if (pointer == POINTER_BITS'(RESULT_DEPTH - 1)) begin
      return '0;
    end
    return pointer + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Pointers
  // --------------------------------------------------------------------------
  // The write pointer follows commits, the candidate pointer the node whose
  // candidates arrive, and the fit pointer the oldest node without a result.
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] candidate_pointer;
  logic [POINTER_BITS-1:0] fit_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer     <= '0;
      candidate_pointer <= '0;
    end else begin
      if (ctx_valid) begin
        write_pointer <= advance(write_pointer);
      end
      if (candidates_done) begin
        candidate_pointer <= advance(candidate_pointer);
      end
    end
  end

  // The fit pointer selects the node table address, so a core reset clears
  // it only at a clock edge, after the reset has dropped the table enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_pointer <= '0;
    end else if (node_done) begin
      fit_pointer <= advance(fit_pointer);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [8:0]  node;
    logic        backward;
    logic        first_frame;
    logic        last_frame;
    logic [16:0] ratio;
    logic [30:0] energy;
    logic [15:0] threshold;
  } context_t;

  context_t [RESULT_DEPTH-1:0] entry;

  for (genvar e = 0; e < RESULT_DEPTH; e++) begin : gen_entry
    logic     entry_clk;
    context_t stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (ctx_valid && (write_pointer == POINTER_BITS'(e))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {ctx_node, ctx_pass, ctx_first, ctx_last, ctx_ratio, ctx_energy, ctx_threshold};
    end

    assign entry[e] = stored;
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------
  context_t fit_entry;

  // Candidates need only the kernel energy of their node
  /* verilator lint_off UNUSEDSIGNAL */
  context_t candidate_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  assign candidate_entry  = entry[candidate_pointer];
  assign fit_entry        = entry[fit_pointer];
  assign candidate_energy = candidate_entry.energy;

  assign node          = fit_entry.node;
  assign backward      = fit_entry.backward;
  assign first_frame   = fit_entry.first_frame;
  assign last_frame    = fit_entry.last_frame;
  assign ratio         = fit_entry.ratio;
  assign kernel_energy = fit_entry.energy;
  assign threshold     = fit_entry.threshold;

endmodule
