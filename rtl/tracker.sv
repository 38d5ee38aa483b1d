// ============================================================================
// tracker.sv : speckle tracker top level
// ============================================================================

module tracker
  import tracker_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_rst_n,

  input  logic                  rf_valid,
  output logic                  rf_ready,
  input  logic [47:0]           rf_data,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [63:0]           res_data,

  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic                  ring_din,
  input  logic                  ring_fin,
  output logic                  ring_dout,
  output logic                  ring_fout,

  input  logic                  scan_en,
  input  logic                  test_mode,
  // Ports 24 to 31 are the top's own chains, stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  localparam int PARTITIONS     = 4;
  localparam int PARTITION_SCAN = PARTITIONS * CORR_SCAN_CHAINS;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Each synchronized reset is also sampled as data by the other domain's end
  // of the ring crossing, which synchronizes its assertion and its release.
  /* verilator lint_off SYNCASYNCNET */
  logic core_reset_n;
  logic ring_reset_n;
  /* verilator lint_on SYNCASYNCNET */

  reset_sync u_core_reset (
    .clk       (core_clk),
    .test_mode (test_mode),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .test_mode (test_mode),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // --------------------------------------------------------------------------
  // Register ring and crossing
  // --------------------------------------------------------------------------
  logic        req;
  logic [13:0] req_address;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        access_valid;
  logic        access_write;
  logic [13:0] access_address;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic        cut_after_access;
  logic        cut_before_access;

  ring_node u_ring_node (
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_reset_n),
    .core_rst_n  (core_reset_n),
    .ring_din    (ring_din),
    .ring_fin    (ring_fin),
    .ring_dout   (ring_dout),
    .ring_fout   (ring_fout),
    .req         (req),
    .req_address (req_address),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata)
  );

  ring_target u_ring_target (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .ring_rst_n        (ring_reset_n),
    .req               (req),
    .req_address       (req_address),
    .req_write         (req_write),
    .req_wdata         (req_wdata),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .cut_after_access  (cut_after_access),
    .cut_before_access (cut_before_access)
  );

  // --------------------------------------------------------------------------
  // Register block
  // --------------------------------------------------------------------------
  logic        start;
  logic        start_pass;
  logic [9:0]  node_count;
  logic [9:0]  cycle_frames;
  logic [15:0] threshold;
  logic        running;
  logic        done;
  logic [8:0]  ld_beat;
  logic [8:0]  ld_node;
  logic [9:0]  ld_frame;
  logic        ld_pass;
  logic        result_accepted;
  logic        tbl_req;
  logic        tbl_write;
  logic [8:0]  tbl_node;
  logic [1:0]  tbl_slice;
  logic [31:0] tbl_wdata;
  logic        tbl_ack;
  logic [31:0] tbl_rdata;

  core_regs u_core_regs (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .cut_after_access  (cut_after_access),
    .cut_before_access (cut_before_access),
    .start             (start),
    .start_pass        (start_pass),
    .node_count        (node_count),
    .cycle_frames      (cycle_frames),
    .threshold         (threshold),
    .running           (running),
    .done              (done),
    .ld_beat           (ld_beat),
    .ld_node           (ld_node),
    .ld_frame          (ld_frame),
    .ld_pass           (ld_pass),
    .rf_ready          (rf_ready),
    .result_accepted   (result_accepted),
    .result_flag       (res_data[63]),
    .tbl_req           (tbl_req),
    .tbl_write         (tbl_write),
    .tbl_node          (tbl_node),
    .tbl_slice         (tbl_slice),
    .tbl_wdata         (tbl_wdata),
    .tbl_ack           (tbl_ack),
    .tbl_rdata         (tbl_rdata)
  );

  // --------------------------------------------------------------------------
  // Search datapath
  // --------------------------------------------------------------------------
  logic                        ctx_valid;
  logic [8:0]                  ctx_node;
  logic                        ctx_pass;
  logic                        ctx_first;
  logic                        ctx_last;
  logic [16:0]                 ctx_ratio;
  logic [30:0]                 ctx_energy;
  logic [15:0]                 ctx_threshold;
  logic                        res_room;
  logic                        cand_valid;
  logic [7:0]                  cand_index;
  logic [33:0]                 cand_corr;
  logic [33:0]                 cand_energy;
  logic                        cand_last;

  logic                        bc_valid;
  logic [11:0]                 bc_sample;
  logic                        bc_first;
  logic                        bc_last;
  logic                        bc_shift;
  logic                        bc_load;
  logic [1:0]                  bc_align;
  logic                        bc_read;
  logic                        bc_tile;
  logic [7:0]                  bc_address;
  logic                        bc_prefetch;
  logic [1:0]                  bc_slot;
  logic [PARTITIONS-1:0]       ld_write;
  logic [PARTITIONS-1:0]       ld_tile;
  logic [PARTITIONS-1:0][7:0]  ld_address;
  logic [PARTITIONS-1:0][47:0] ld_data;
  logic [PARTITIONS-1:0]       unl_shift;
  logic [PARTITIONS-1:0][33:0] unl_corr;
  logic [PARTITIONS-1:0][33:0] unl_energy;

  search_engine u_search_engine (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .rf_valid        (rf_valid),
    .rf_ready        (rf_ready),
    .rf_data         (rf_data),
    .start           (start),
    .start_pass      (start_pass),
    .node_count      (node_count),
    .cycle_frames    (cycle_frames),
    .threshold       (threshold),
    .running         (running),
    .done            (done),
    .ld_beat         (ld_beat),
    .ld_node         (ld_node),
    .ld_frame        (ld_frame),
    .ld_pass         (ld_pass),
    .result_accepted (result_accepted),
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
    .bc_valid        (bc_valid),
    .bc_sample       (bc_sample),
    .bc_first        (bc_first),
    .bc_last         (bc_last),
    .bc_shift        (bc_shift),
    .bc_load         (bc_load),
    .bc_align        (bc_align),
    .bc_read         (bc_read),
    .bc_tile         (bc_tile),
    .bc_address      (bc_address),
    .bc_prefetch     (bc_prefetch),
    .bc_slot         (bc_slot),
    .ld_write        (ld_write),
    .ld_tile         (ld_tile),
    .ld_address      (ld_address),
    .ld_data         (ld_data),
    .unl_shift       (unl_shift),
    .unl_corr        (unl_corr),
    .unl_energy      (unl_energy)
  );

  // --------------------------------------------------------------------------
  // Correlator partitions
  // --------------------------------------------------------------------------

  // Partition b (beam offset b) owns scan ports 6b to 6b+5. It learns its beam
  // offset only from the tile writes that the loader sends it.
  correlator u_corr0 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[5:0]),
    .scan_out    (scan_out[5:0]),
    .bc_valid    (bc_valid),
    .bc_sample   (bc_sample),
    .bc_first    (bc_first),
    .bc_last     (bc_last),
    .bc_shift    (bc_shift),
    .bc_load     (bc_load),
    .bc_align    (bc_align),
    .bc_read     (bc_read),
    .bc_tile     (bc_tile),
    .bc_address  (bc_address),
    .bc_prefetch (bc_prefetch),
    .bc_slot     (bc_slot),
    .ld_write    (ld_write[0]),
    .ld_tile     (ld_tile[0]),
    .ld_address  (ld_address[0]),
    .ld_data     (ld_data[0]),
    .unl_shift   (unl_shift[0]),
    .unl_corr    (unl_corr[0]),
    .unl_energy  (unl_energy[0])
  );

  correlator u_corr1 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[11:6]),
    .scan_out    (scan_out[11:6]),
    .bc_valid    (bc_valid),
    .bc_sample   (bc_sample),
    .bc_first    (bc_first),
    .bc_last     (bc_last),
    .bc_shift    (bc_shift),
    .bc_load     (bc_load),
    .bc_align    (bc_align),
    .bc_read     (bc_read),
    .bc_tile     (bc_tile),
    .bc_address  (bc_address),
    .bc_prefetch (bc_prefetch),
    .bc_slot     (bc_slot),
    .ld_write    (ld_write[1]),
    .ld_tile     (ld_tile[1]),
    .ld_address  (ld_address[1]),
    .ld_data     (ld_data[1]),
    .unl_shift   (unl_shift[1]),
    .unl_corr    (unl_corr[1]),
    .unl_energy  (unl_energy[1])
  );

  correlator u_corr2 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[17:12]),
    .scan_out    (scan_out[17:12]),
    .bc_valid    (bc_valid),
    .bc_sample   (bc_sample),
    .bc_first    (bc_first),
    .bc_last     (bc_last),
    .bc_shift    (bc_shift),
    .bc_load     (bc_load),
    .bc_align    (bc_align),
    .bc_read     (bc_read),
    .bc_tile     (bc_tile),
    .bc_address  (bc_address),
    .bc_prefetch (bc_prefetch),
    .bc_slot     (bc_slot),
    .ld_write    (ld_write[2]),
    .ld_tile     (ld_tile[2]),
    .ld_address  (ld_address[2]),
    .ld_data     (ld_data[2]),
    .unl_shift   (unl_shift[2]),
    .unl_corr    (unl_corr[2]),
    .unl_energy  (unl_energy[2])
  );

  correlator u_corr3 (
    .core_clk    (core_clk),
    .core_rst_n  (core_reset_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in[23:18]),
    .scan_out    (scan_out[23:18]),
    .bc_valid    (bc_valid),
    .bc_sample   (bc_sample),
    .bc_first    (bc_first),
    .bc_last     (bc_last),
    .bc_shift    (bc_shift),
    .bc_load     (bc_load),
    .bc_align    (bc_align),
    .bc_read     (bc_read),
    .bc_tile     (bc_tile),
    .bc_address  (bc_address),
    .bc_prefetch (bc_prefetch),
    .bc_slot     (bc_slot),
    .ld_write    (ld_write[3]),
    .ld_tile     (ld_tile[3]),
    .ld_address  (ld_address[3]),
    .ld_data     (ld_data[3]),
    .unl_shift   (unl_shift[3]),
    .unl_corr    (unl_corr[3]),
    .unl_energy  (unl_energy[3])
  );

  // --------------------------------------------------------------------------
  // Peak fitter, drift integrator and results
  // --------------------------------------------------------------------------
  fit_engine u_fit_engine (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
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

  // --------------------------------------------------------------------------
  // Top-level scan
  // --------------------------------------------------------------------------
  assign scan_out[SCAN_PORTS-1:PARTITION_SCAN] = '0;

endmodule
