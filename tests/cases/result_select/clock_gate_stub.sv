// ============================================================================
// clock_gate_stub.sv : clock gate for the proof, unused behind load enables
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
