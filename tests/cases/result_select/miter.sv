// ============================================================================
// miter.sv : frozen and changed result buffer side by side
// ============================================================================

module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        reserve,
  input logic        result_valid,
  input logic [63:0] result_data,
  input logic        res_ready
);

  logic         room_frozen, room_changed;
  logic         valid_frozen, valid_changed;
  logic         accepted_frozen, accepted_changed;
  logic [63:0]  data_frozen, data_changed;
  logic [1:0]   entries_frozen, entries_changed;
  logic [1:0]   reserved_frozen, reserved_changed;
  logic [127:0] stored_frozen, stored_changed;
  logic         full_frozen, full_changed;

  result_buffer_frozen u_frozen (
    .clk, .rst_n, .test_enable(1'b0), .reserve, .result_valid, .result_data, .res_ready,
    .res_room(room_frozen), .res_valid(valid_frozen), .res_data(data_frozen),
    .result_accepted(accepted_frozen), .probe_valid(entries_frozen), .probe_stored(stored_frozen),
    .probe_reserved(reserved_frozen), .probe_full(full_frozen)
  );

  result_buffer_changed u_changed (
    .clk, .rst_n, .test_enable(1'b0), .reserve, .result_valid, .result_data, .res_ready,
    .res_room(room_changed), .res_valid(valid_changed), .res_data(data_changed),
    .result_accepted(accepted_changed), .probe_valid(entries_changed), .probe_stored(stored_changed),
    .probe_reserved(reserved_changed), .probe_full(full_changed)
  );

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;

  initial assume (!rst_n);

  // Outputs, then the state that the induction needs: equal state and
  // contiguous valid flags
  always_comb begin
    if (started) begin
      assert (valid_frozen == valid_changed);
      assert (accepted_frozen == accepted_changed);
      assert (room_frozen == room_changed);
      assert (!valid_frozen || data_frozen == data_changed);
      assert (entries_frozen == entries_changed);
      assert (reserved_frozen == reserved_changed && full_frozen == full_changed);
      assert (!(entries_frozen[1] && !entries_frozen[0]));
      assert (!entries_frozen[0] || stored_frozen[63:0] == stored_changed[63:0]);
      assert (!entries_frozen[1] || stored_frozen[127:64] == stored_changed[127:64]);
    end
  end

endmodule
