// ============================================================================
// tile_loader.sv : RF stream unpacking into kernel buffers and tiles
// ============================================================================

module tile_loader (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             test_enable,

  input  logic             rf_valid,
  output logic             rf_ready,
  input  logic [47:0]      rf_data,

  input  logic             launch,
  input  logic             start_pass,
  input  logic [9:0]       node_count,
  input  logic [9:0]       cycle_frames,
  output logic [8:0]       ld_beat,
  output logic [8:0]       ld_node,
  output logic [9:0]       ld_frame,
  output logic             ld_pass,
  output logic             loading,
  output logic             frame_begin,
  output logic [9:0]       frame_total,

  input  logic             commit,
  input  logic             slot_release,
  output logic             node_ready,
  output logic             store,
  output logic             store_slot,
  output logic             store_first,
  output logic             store_last,
  output logic [30:0]      kernel_energy,

  output logic             kernel_write,
  output logic             kernel_write_slot,
  output logic [6:0]       kernel_write_address,
  output logic [47:0]      kernel_write_data,

  output logic [3:0]       ld_write,
  output logic [3:0]       ld_tile,
  output logic [3:0][7:0]  ld_address,
  output logic [3:0][47:0] ld_data
);

  // --------------------------------------------------------------------------
  // Stream layout
  // --------------------------------------------------------------------------
  localparam int KERNEL_BEATS = 72;
  localparam int NODE_BEATS   = 504;
  localparam int BEAM_BEATS   = 72;
  localparam int TILE_WORDS   = 216;

  // --------------------------------------------------------------------------
  // Port registers
  // --------------------------------------------------------------------------
  // rf_valid and rf_data go straight into flops at the port. A beat accepted
  // in cycle T is counted in T+1, and rf_ready is set up from registers alone.
  logic        input_clk;
  logic [47:0] beat_data;
  logic        valid_q;
  logic        offered_q;
  logic        beat_valid;

  clock_gate u_input_gate (
    .clk         (core_clk),
    .enable      (rf_ready),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= rf_data;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid_q   <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_q   <= rf_valid;
      offered_q <= rf_ready;
    end
  end

  assign beat_valid = valid_q && offered_q;

  // --------------------------------------------------------------------------
  // Beat bookkeeping
  // --------------------------------------------------------------------------
  logic       beat_kernel;
  logic       node_last_beat;
  logic       frame_wrap;
  logic       run_last_node;
  logic [1:0] occupied;
  logic [1:0] loaded;
  logic       write_slot;
  logic [9:0] node_total;

  assign beat_kernel    = ld_beat < 9'(KERNEL_BEATS);
  assign node_last_beat = ld_beat == 9'(NODE_BEATS - 1);
  assign frame_wrap     = 10'(ld_node) == node_total - 1'b1;
  assign run_last_node  = frame_wrap && (ld_frame == frame_total) && ld_pass;
  assign store          = beat_valid && node_last_beat;
  assign node_ready     = loaded != 2'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      occupied   <= '0;
      loaded     <= '0;
      write_slot <= 1'b0;
    end else if (launch) begin
      occupied   <= '0;
      loaded     <= '0;
      write_slot <= 1'b0;
    end else begin
      occupied <= occupied + 2'(store) - 2'(slot_release);
      loaded   <= loaded + 2'(store) - 2'(commit);
      if (store) begin
        write_slot <= !write_slot;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // A kernel beat holds the input register for four cycles while its samples
  // pass the single squarer, so rf_ready drops for three cycles after it.
  // Otherwise rf_ready stays high until a beat is accepted.
  logic [8:0] offered_beat;
  logic [1:0] occupied_next;
  logic       loading_next;
  logic       offered_kernel;
  logic       offered_last;
  logic [1:0] pace;
  logic       accepted;
  logic       ready_after_offer;
  logic       ready_without_offer;

  assign accepted = rf_valid && rf_ready;

  assign offered_beat   = beat_valid ? (node_last_beat ? '0 : ld_beat + 1'b1) : ld_beat;
  assign occupied_next  = occupied + 2'(store) - 2'(slot_release);
  assign loading_next   = loading && !(store && run_last_node);
  assign offered_kernel = offered_beat < 9'(KERNEL_BEATS);
  assign offered_last   = offered_beat == 9'(NODE_BEATS - 1);

  assign ready_after_offer   = loading_next && !offered_kernel && (!offered_last || (!run_last_node && (occupied_next == 2'd0)));
  assign ready_without_offer = loading_next && (pace <= 2'd1) && ((offered_beat != '0) || (occupied_next < 2'd2));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rf_ready <= 1'b0;
      pace     <= '0;
    end else if (launch) begin
      rf_ready <= 1'b1;
      pace     <= '0;
    end else begin
      rf_ready <= accepted ? ready_after_offer : ready_without_offer;
      if (accepted && offered_kernel) begin
        pace <= 2'd3;
      end else if (pace != 2'd0) begin
        pace <= pace - 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Beat, node, frame and pass counters
  // --------------------------------------------------------------------------
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ld_beat     <= '0;
      ld_node     <= '0;
      ld_frame    <= '0;
      ld_pass     <= 1'b0;
      loading     <= 1'b0;
      frame_begin <= 1'b0;
      node_total  <= '0;
      frame_total <= '0;
    end else begin
      frame_begin <= 1'b0;
      if (launch) begin
        ld_beat     <= '0;
        ld_node     <= '0;
        ld_frame    <= 10'd1;
        ld_pass     <= start_pass;
        loading     <= 1'b1;
        frame_begin <= 1'b1;
        node_total  <= node_count;
        frame_total <= cycle_frames;
      end else if (beat_valid) begin
        ld_beat <= offered_beat;
        if (store && run_last_node) begin
          loading <= 1'b0;
        end else if (store) begin
          ld_node <= frame_wrap ? '0 : ld_node + 1'b1;
          if (frame_wrap) begin
            frame_begin <= 1'b1;
            if (ld_frame == frame_total) begin
              ld_frame <= 10'd1;
              ld_pass  <= 1'b1;
            end else begin
              ld_frame <= ld_frame + 1'b1;
            end
          end
        end
      end
    end
  end

  assign store_slot  = write_slot;
  assign store_first = ld_frame == 10'd1;
  assign store_last  = ld_frame == frame_total;

  // --------------------------------------------------------------------------
  // Kernel buffer write
  // --------------------------------------------------------------------------
  logic kernel_write_beat;

  assign kernel_write_beat    = beat_valid && beat_kernel;
  assign kernel_write         = kernel_write_beat;
  assign kernel_write_slot    = write_slot;
  assign kernel_write_address = ld_beat[6:0];
  assign kernel_write_data    = beat_data;

  // --------------------------------------------------------------------------
  // Tile writes
  // --------------------------------------------------------------------------
  // Partition b holds beams b to b+2, so its tile word is the search beat
  // less 72 beats per beam offset.
  logic [8:0] search_beat;

  assign search_beat = ld_beat - 9'(KERNEL_BEATS);

  for (genvar partition = 0; partition < 4; partition++) begin : g_partition
    logic [9:0]  word;
    logic        hit;
    logic        write_clk;
    logic        tile;
    logic [7:0]  address;
    logic [47:0] data;

    assign word = {1'b0, search_beat} - 10'(BEAM_BEATS * partition);
    assign hit  = beat_valid && !beat_kernel && !word[9] && (word[8:0] < 9'(TILE_WORDS));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ld_write[partition] <= 1'b0;
      end else begin
        ld_write[partition] <= hit;
      end
    end

    clock_gate u_write_gate (
      .clk         (core_clk),
      .enable      (hit),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      tile    <= write_slot;
      address <= word[7:0];
      data    <= beat_data;
    end

    assign ld_tile[partition]    = tile;
    assign ld_address[partition] = address;
    assign ld_data[partition]    = data;
  end

  // --------------------------------------------------------------------------
  // Kernel energy
  // --------------------------------------------------------------------------
  // One squarer in two stages, split like the lane multipliers
  logic [1:0]         square_step;
  logic [1:0]         square_select;
  logic               square_active;
  logic signed [11:0] operand;
  logic signed [6:0]  operand_low;
  logic signed [5:0]  operand_high;
  logic signed [17:0] half_low;
  logic signed [17:0] half_high;
  logic [2:0]         step_valid;
  logic [2:0]         step_first;
  logic [22:0]        square;
  logic               energy_clk;

  // A square is at most 2^22, so bit 23 of its sum is always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [23:0]        square_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square_select = kernel_write_beat ? 2'd0 : square_step;
  assign square_active = kernel_write_beat || (square_step != 2'd0);
  assign operand_low   = {1'b0, operand[5:0]};
  assign operand_high  = operand[11:6];
  assign square_sum    = {half_high, 6'd0} + {{6{half_low[17]}}, half_low};

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      square_step <= '0;
      step_valid  <= '0;
    end else begin
      square_step <= square_active ? square_select + 1'b1 : 2'd0;
      step_valid  <= {step_valid[1:0], square_active};
    end
  end

  always_ff @(posedge core_clk) begin
    operand    <= beat_data[12 * square_select +: 12];
    step_first <= {step_first[1:0], kernel_write_beat && (ld_beat == '0)};
    half_low   <= operand * operand_low;
    half_high  <= operand * operand_high;
    square     <= square_sum[22:0];
  end

  clock_gate u_energy_gate (
    .clk         (core_clk),
    .enable      (step_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (energy_clk)
  );

  always_ff @(posedge energy_clk) begin
    kernel_energy <= step_first[2] ? 31'(square) : kernel_energy + 31'(square);
  end

endmodule
