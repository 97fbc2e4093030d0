module vwc_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_take,
  input  logic [3:0]   in_lane_mask,
  input  logic [511:0] in_data,
  input  logic [151:0] in_addr,
  input  logic [1:0]   in_kind,
  input  logic         in_fence,
  input  logic [3:0]   in_epoch,

  output logic         out_valid,
  input  logic         out_take,
  output logic [3:0]   out_lane_mask,
  output logic [511:0] out_data,
  output logic [151:0] out_addr,
  output logic [1:0]   out_size,
  output logic [3:0]   out_epoch,
  output logic         out_fence
);

  // the second stage ends in the registers of the steering queues, which take
  // each lane's record straight from the rounding logic
  logic stage1_load;

  assign stage1_load = in_valid && (!out_valid || out_take);
  assign in_take     = stage1_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (stage1_load) begin
      out_valid <= 1'b1;
    end else if (out_take) begin
      out_valid <= 1'b0;
    end
  end

  logic stage1_clk;

  vwc_clock_gate u_stage1_gate (
    .clk     (clk),
    .enable  (stage1_load),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  logic [1:0] mid_kind;

  always_ff @(posedge stage1_clk) begin
    out_lane_mask <= in_lane_mask;
    mid_kind      <= in_kind;
    out_fence     <= in_fence;
    out_epoch     <= in_epoch;
  end

  // record size code
  assign out_size = mid_kind == 2'd0 ? 2'd2 : (mid_kind == 2'd1 ? 2'd1 : 2'd0);

  // lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    vwc_pack_lane u_lane (
      .stage1_clk (stage1_clk),
      .kind_in    (in_kind),
      .lane_live  (in_lane_mask[lane]),
      .data_in    (in_data[128*lane +: 128]),
      .addr_in    (in_addr[38*lane +: 38]),
      .rec_data   (out_data[128*lane +: 128]),
      .rec_addr   (out_addr[38*lane +: 38])
    );
  end

endmodule
