// ============================================================================
// RM_IHPSG13_1P_256x64_c2_bm_bist.v : node table macro model, late enables
// ============================================================================

`timescale 1ns/1ps

// The enables reach the array ENABLE_LAG after the address, data and mask,
// as a core reset does when it arrives at the enable flops last. A pin change
// that is not held until the clock edge then lands in the array.
module RM_IHPSG13_1P_256x64_c2_bm_bist #(
  parameter real ENABLE_LAG = 0.5
) (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [7:0]  A_ADDR,
  input      [63:0] A_DIN,
  input             A_DLY,
  output reg [63:0] A_DOUT,
  input      [63:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [7:0]  A_BIST_ADDR,
  input      [63:0] A_BIST_DIN,
  input      [63:0] A_BIST_BM
);

  reg [63:0] memory [0:255];
  reg        memory_enable = 1'b0;
  reg        write_enable  = 1'b0;
  reg        read_enable   = 1'b0;
  reg        word_known    = 1'b0;
  reg [7:0]  word;
  integer    misdirected   = 0;
  integer    writes        = 0;

  // Late enables
  always @(A_MEN) memory_enable <= #(ENABLE_LAG) A_MEN;
  always @(A_WEN) write_enable  <= #(ENABLE_LAG) A_WEN;
  always @(A_REN) read_enable   <= #(ENABLE_LAG) A_REN;

  // The word being written is read at the falling edge, where the pins of a
  // normal cycle have settled and a late reset has not yet arrived.
  always @(negedge A_CLK) begin
    word_known = (A_MEN === 1'b1) && (A_WEN === 1'b1);
    word       = A_ADDR;
  end

  // Array
  always @(posedge A_CLK) begin
    if (memory_enable === 1'b1 && write_enable === 1'b1) begin
      writes = writes + 1;
      if (!word_known || A_ADDR !== word) begin
        misdirected = misdirected + 1;
        if (word_known) begin
          $display("%t %m: word %0d written while word %0d was being written", $realtime, A_ADDR, word);
        end else begin
          $display("%t %m: word %0d written with no write enabled at the pins", $realtime, A_ADDR);
        end
      end
      if (^A_ADDR === 1'bx) begin
        for (integer w = 0; w < 256; w = w + 1) begin
          memory[w] = {64{1'bx}};
        end
      end else begin
        memory[A_ADDR] = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
      end
    end else if (memory_enable === 1'b1 && read_enable === 1'b1) begin
      A_DOUT <= memory[A_ADDR];
    end
    word_known = 1'b0;
  end

endmodule
