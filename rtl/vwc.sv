module vwc (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic [3:0]   exp_lane_mask,
  input  logic [511:0] exp_data,
  input  logic [151:0] exp_addr,
  input  logic [2:0]   exp_format,
  input  logic         exp_fence,
  input  logic [3:0]   exp_epoch,

  output logic         fab_valid,
  input  logic         fab_ready,
  output logic [34:0]  fab_addr,
  output logic [255:0] fab_data,
  output logic [31:0]  fab_be,
  output logic         fab_last,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // resets
  logic core_rst_n;
  logic apb_rst_n;
  logic apb_rst_clk_n;
  logic slice_rst_q;
  logic slice_rst_n;

  vwc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  vwc_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_n)
  );

  // presetn on clk, which keeps the core from taking a bundle while the apb side
  // may not have been reset yet
  vwc_reset_sync u_apb_reset_clk (
    .clk       (clk),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst_n     (apb_rst_clk_n)
  );

  // the slice reset is retimed once more so that it reaches the four
  // partitions across the spine from a flop, and in scan test it follows the
  // pin like the core reset
  always_ff @(posedge clk) begin
    slice_rst_q <= core_rst_n;
  end

  assign slice_rst_n = test_mode ? core_rst_n : slice_rst_q;

  // configuration
  localparam logic [83:0] CFG_RESET = {4'd2, 32'h0000_0002, 32'h0000_0001, 16'hE4E4};

  logic [15:0] apb_kind;
  logic [31:0] apb_hash0;
  logic [31:0] apb_hash1;
  logic [3:0]  apb_spill;
  logic        apb_cfg_write;
  logic        apb_pending;
  logic        apb_loaded;
  logic        apb_epoch_err;
  logic [83:0] core_cfg;
  logic [15:0] cfg_kind;
  logic [31:0] cfg_hash0;
  logic [31:0] cfg_hash1;
  logic [3:0]  cfg_spill;
  logic        epoch_err;

  vwc_apb u_apb (
    .pclk             (pclk),
    .rst_n            (apb_rst_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_kind         (apb_kind),
    .cfg_hash0        (apb_hash0),
    .cfg_hash1        (apb_hash1),
    .cfg_spill        (apb_spill),
    .cfg_write        (apb_cfg_write),
    .status_pending   (apb_pending),
    .status_loaded    (apb_loaded),
    .status_epoch_err (apb_epoch_err)
  );

  vwc_cfg_sync #(
    .WIDTH       (84),
    .RESET_VALUE (CFG_RESET)
  ) u_cfg_sync (
    .pclk           (pclk),
    .prst_n         (apb_rst_n),
    .apb_bundle     ({apb_spill, apb_hash1, apb_hash0, apb_kind}),
    .apb_write      (apb_cfg_write),
    .apb_pending    (apb_pending),
    .apb_loaded     (apb_loaded),
    .apb_epoch_err  (apb_epoch_err),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .prst_clk_n     (apb_rst_clk_n),
    .core_bundle    (core_cfg),
    .core_epoch_err (epoch_err)
  );

  assign {cfg_spill, cfg_hash1, cfg_hash0, cfg_kind} = core_cfg;

  // ingress
  logic         beat_valid;
  logic         beat_take;
  logic [3:0]   beat_lane_mask;
  logic [511:0] beat_data;
  logic [151:0] beat_addr;
  logic [1:0]   beat_kind;
  logic         beat_fence;
  logic [3:0]   beat_epoch;
  logic         epoch_retire;

  vwc_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cfg_kind      (cfg_kind),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_lane_mask (exp_lane_mask),
    .exp_data      (exp_data),
    .exp_addr      (exp_addr),
    .exp_format    (exp_format),
    .exp_fence     (exp_fence),
    .exp_epoch     (exp_epoch),
    .out_valid     (beat_valid),
    .out_take      (beat_take),
    .out_lane_mask (beat_lane_mask),
    .out_data      (beat_data),
    .out_addr      (beat_addr),
    .out_kind      (beat_kind),
    .out_fence     (beat_fence),
    .out_epoch     (beat_epoch),
    .epoch_retire  (epoch_retire),
    .epoch_err     (epoch_err)
  );

  // pack
  logic         pack_valid;
  logic         pack_take;
  logic [3:0]   pack_lane_mask;
  logic [511:0] pack_data;
  logic [151:0] pack_addr;
  logic [1:0]   pack_size;
  logic [3:0]   pack_epoch;
  logic         pack_fence;

  vwc_pack u_pack (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .in_valid      (beat_valid),
    .in_take       (beat_take),
    .in_lane_mask  (beat_lane_mask),
    .in_data       (beat_data),
    .in_addr       (beat_addr),
    .in_kind       (beat_kind),
    .in_fence      (beat_fence),
    .in_epoch      (beat_epoch),
    .out_valid     (pack_valid),
    .out_take      (pack_take),
    .out_lane_mask (pack_lane_mask),
    .out_data      (pack_data),
    .out_addr      (pack_addr),
    .out_size      (pack_size),
    .out_epoch     (pack_epoch),
    .out_fence     (pack_fence)
  );

  // steering crossbar
  logic [127:0] beat_line;

  for (genvar lane = 0; lane < 4; lane++) begin : g_beat_line
    assign beat_line[32*lane +: 32] = beat_addr[38*lane+4 +: 32];
  end

  logic [3:0]        rec_valid;
  logic [3:0]        rec_ready;
  logic [3:0][37:0]  rec_addr;
  logic [3:0][127:0] rec_data;
  logic [3:0][1:0]   rec_size;
  logic [3:0][3:0]   rec_epoch;
  logic [3:0]        rec_fence;

  vwc_steer u_steer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_hash0    (cfg_hash0),
    .cfg_hash1    (cfg_hash1),
    .hash_load    (beat_take),
    .hash_line    (beat_line),
    .hash_fence   (beat_fence),
    .in_valid     (pack_valid),
    .in_take      (pack_take),
    .in_lane_mask (pack_lane_mask),
    .in_data      (pack_data),
    .in_addr      (pack_addr),
    .in_size      (pack_size),
    .in_epoch     (pack_epoch),
    .in_fence     (pack_fence),
    .rec_ready    (rec_ready),
    .rec_valid    (rec_valid),
    .rec_addr     (rec_addr),
    .rec_data     (rec_data),
    .rec_size     (rec_size),
    .rec_epoch    (rec_epoch),
    .rec_fence    (rec_fence)
  );

  // merge slices
  logic [3:0]        evict_valid;
  logic [3:0]        evict_ready;
  logic [3:0][33:0]  evict_addr;
  logic [3:0][255:0] evict_data;
  logic [3:0][15:0]  evict_mask;
  logic [3:0][3:0]   evict_epoch;
  logic [3:0]        evict_last;
  logic [3:0]        evict_fence;

  vwc_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .cfg_spill   (cfg_spill),
    .rec_valid   (rec_valid[0]),
    .rec_ready   (rec_ready[0]),
    .rec_addr    (rec_addr[0]),
    .rec_data    (rec_data[0]),
    .rec_size    (rec_size[0]),
    .rec_epoch   (rec_epoch[0]),
    .rec_fence   (rec_fence[0]),
    .evict_valid (evict_valid[0]),
    .evict_ready (evict_ready[0]),
    .evict_addr  (evict_addr[0]),
    .evict_data  (evict_data[0]),
    .evict_mask  (evict_mask[0]),
    .evict_epoch (evict_epoch[0]),
    .evict_last  (evict_last[0]),
    .evict_fence (evict_fence[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  vwc_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .cfg_spill   (cfg_spill),
    .rec_valid   (rec_valid[1]),
    .rec_ready   (rec_ready[1]),
    .rec_addr    (rec_addr[1]),
    .rec_data    (rec_data[1]),
    .rec_size    (rec_size[1]),
    .rec_epoch   (rec_epoch[1]),
    .rec_fence   (rec_fence[1]),
    .evict_valid (evict_valid[1]),
    .evict_ready (evict_ready[1]),
    .evict_addr  (evict_addr[1]),
    .evict_data  (evict_data[1]),
    .evict_mask  (evict_mask[1]),
    .evict_epoch (evict_epoch[1]),
    .evict_last  (evict_last[1]),
    .evict_fence (evict_fence[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  vwc_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .cfg_spill   (cfg_spill),
    .rec_valid   (rec_valid[2]),
    .rec_ready   (rec_ready[2]),
    .rec_addr    (rec_addr[2]),
    .rec_data    (rec_data[2]),
    .rec_size    (rec_size[2]),
    .rec_epoch   (rec_epoch[2]),
    .rec_fence   (rec_fence[2]),
    .evict_valid (evict_valid[2]),
    .evict_ready (evict_ready[2]),
    .evict_addr  (evict_addr[2]),
    .evict_data  (evict_data[2]),
    .evict_mask  (evict_mask[2]),
    .evict_epoch (evict_epoch[2]),
    .evict_last  (evict_last[2]),
    .evict_fence (evict_fence[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  vwc_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .cfg_spill   (cfg_spill),
    .rec_valid   (rec_valid[3]),
    .rec_ready   (rec_ready[3]),
    .rec_addr    (rec_addr[3]),
    .rec_data    (rec_data[3]),
    .rec_size    (rec_size[3]),
    .rec_epoch   (rec_epoch[3]),
    .rec_fence   (rec_fence[3]),
    .evict_valid (evict_valid[3]),
    .evict_ready (evict_ready[3]),
    .evict_addr  (evict_addr[3]),
    .evict_data  (evict_data[3]),
    .evict_mask  (evict_mask[3]),
    .evict_epoch (evict_epoch[3]),
    .evict_last  (evict_last[3]),
    .evict_fence (evict_fence[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (8'h00),
    /* verilator lint_off PINCONNECTEMPTY */
    .scan_out    ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // fence unit
  logic [3:0]      fence_valid;
  logic [3:0][3:0] fence_epoch;
  logic [3:0]      line_valid;
  logic [3:0][3:0] line_epoch;
  logic [3:0]      oldest_epoch;
  logic            oldest_idle;

  vwc_fence u_fence (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .fence_valid  (fence_valid),
    .fence_epoch  (fence_epoch),
    .line_valid   (line_valid),
    .line_epoch   (line_epoch),
    .oldest_idle  (oldest_idle),
    .oldest_epoch (oldest_epoch),
    .epoch_retire (epoch_retire)
  );

  // egress queue and fabric port
  vwc_egress u_egress (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .evict_valid  (evict_valid),
    .evict_ready  (evict_ready),
    .evict_addr   (evict_addr),
    .evict_data   (evict_data),
    .evict_mask   (evict_mask),
    .evict_epoch  (evict_epoch),
    .evict_last   (evict_last),
    .evict_fence  (evict_fence),
    .oldest_epoch (oldest_epoch),
    .fence_valid  (fence_valid),
    .fence_epoch  (fence_epoch),
    .line_valid   (line_valid),
    .line_epoch   (line_epoch),
    .oldest_idle  (oldest_idle),
    .fab_valid    (fab_valid),
    .fab_ready    (fab_ready),
    .fab_addr     (fab_addr),
    .fab_data     (fab_data),
    .fab_be       (fab_be),
    .fab_last     (fab_last)
  );

endmodule
