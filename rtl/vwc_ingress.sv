module vwc_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  cfg_kind,

  input  logic         exp_valid,
  output logic         exp_ready,
  input  logic [3:0]   exp_lane_mask,
  input  logic [511:0] exp_data,
  input  logic [151:0] exp_addr,
  input  logic [2:0]   exp_format,
  input  logic         exp_fence,
  input  logic [3:0]   exp_epoch,

  output logic         out_valid,
  input  logic         out_take,
  output logic [3:0]   out_lane_mask,
  output logic [511:0] out_data,
  output logic [151:0] out_addr,
  output logic [1:0]   out_kind,
  output logic         out_fence,
  output logic [3:0]   out_epoch,

  input  logic         epoch_retire,
  output logic         epoch_err
);

  // beat fields as one word
  localparam int BEAT_BITS = 4 + 512 + 152 + 2 + 1 + 4;

  logic                 transfer;
  logic                 effective;
  logic [1:0]           in_kind;
  logic [BEAT_BITS-1:0] in_beat;

  assign transfer  = exp_valid && exp_ready;
  assign effective = exp_lane_mask != 4'b0000 || exp_fence;

  // current epoch and open count
  logic [3:0] current_epoch;
  logic       current_open;
  logic [3:0] open_count;
  logic       open_now;
  logic       fence_now;
  logic       current_open_next;
  logic [3:0] open_count_next;

  assign open_now  = transfer && effective && !current_open;
  assign fence_now = transfer && exp_fence;

  assign current_open_next = fence_now ? 1'b0 : (current_open || open_now);
  assign open_count_next   = open_count + {3'b000, open_now} - {3'b000, epoch_retire};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_epoch <= 4'd0;
      current_open  <= 1'b0;
      open_count    <= 4'd0;
      epoch_err     <= 1'b0;
    end else begin
      if (fence_now) begin
        current_epoch <= current_epoch + 4'd1;
      end
      current_open <= current_open_next;
      open_count   <= open_count_next;
      if (transfer && effective && exp_epoch != current_epoch) begin
        epoch_err <= 1'b1;
      end
    end
  end

  // the conversion kind is looked up as the beat is taken and travels with it,
  // so that a format table taken by the core later never reaches a held beat
  assign in_kind = cfg_kind[2*exp_format +: 2];

  // a beat with no lane and no fence is taken and dropped here, and a kept
  // beat carries the block's own epoch label in place of the producer's
  assign in_beat = {exp_lane_mask, exp_data, exp_addr, in_kind, exp_fence, current_epoch};

  // skid buffer
  logic                 head_valid;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] head_beat;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 push;
  logic                 head_load;
  logic                 skid_load;
  logic                 head_valid_next;
  logic                 skid_valid_next;

  assign push      = transfer && effective;
  assign head_load = skid_valid ? out_take : (push && (!head_valid || out_take));
  assign skid_load = push && head_valid && !out_take;

  always_comb begin
    head_valid_next = head_valid;
    skid_valid_next = skid_valid;
    if (skid_valid) begin
      if (out_take) begin
        skid_valid_next = 1'b0;
      end
    end else if (push) begin
      head_valid_next = 1'b1;
      skid_valid_next = head_valid && !out_take;
    end else if (out_take) begin
      head_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      exp_ready  <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      exp_ready  <= !skid_valid_next && (current_open_next || open_count_next != 4'd15);
    end
  end

  // beat registers
  logic head_clk;
  logic skid_clk;

  vwc_clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .scan_en (scan_en),
    .gclk    (head_clk)
  );

  vwc_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_beat <= skid_valid ? skid_beat : in_beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat <= in_beat;
  end

  assign out_valid = head_valid;
  assign {out_lane_mask, out_data, out_addr, out_kind, out_fence, out_epoch} = head_beat;

endmodule
