module vwc_evict (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         evict_ready,
  output logic         evict_valid,
  output logic [33:0]  evict_addr,
  output logic [255:0] evict_data,
  output logic [15:0]  evict_mask,
  output logic [3:0]   evict_epoch,
  output logic         evict_last,
  output logic         evict_fence,

  input  logic         head_valid,
  input  logic         head_fence,
  input  logic [3:0]   head_epoch,
  output logic         fence_pop,

  output logic         flushing,
  output logic [3:0]   flush_epoch,
  output logic         flush_start,
  output logic         walk_active,
  input  logic         flush_entries,
  input  logic         walk_done,
  input  logic         pipe_busy,
  input  logic         data_busy,

  input  logic         send_valid,
  output logic         send_take,
  input  logic         data_issue,
  input  logic [5:0]   sel_set,
  input  logic [1:0]   sel_way,
  input  logic [3:0]   sel_epoch,
  input  logic         sel_has_way,
  input  logic [3:0]   sel_read,
  input  logic [15:0]  pick_mask,
  input  logic [15:0]  pick_array_mask,
  input  logic [33:0]  pick_line,
  input  logic [3:0]   pick_epoch,

  output logic         free_valid,
  output logic [5:0]   free_set,
  output logic [1:0]   free_way,
  output logic [3:0]   free_epoch,
  output logic         send_cmd_valid,
  output logic [7:0]   send_cmd_addr,
  output logic [3:0]   send_cmd_read,
  input  logic         late_armed,

  input  logic         tag_line_valid,
  input  logic         tag_pend_valid,
  input  logic [511:0] put_data,
  input  logic [33:0]  tag_line_addr,
  input  logic [15:0]  tag_line_own,
  input  logic [3:0]   tag_line_epoch,
  input  logic [33:0]  tag_pend_addr,
  input  logic [15:0]  tag_pend_mask,
  input  logic [3:0]   tag_pend_epoch,
  output logic         line_free,
  output logic         pend_free,
  output logic         line_soon,

  input  logic [511:0] rdata
);

  typedef enum logic [2:0] {
    LINE_EMPTY,
    LINE_WAIT,
    LINE_MERGE,
    LINE_HELD,
    LINE_BEAT1
  } line_state_t;

  typedef enum logic [1:0] {
    FENCE_IDLE,
    FENCE_DRAIN,
    FENCE_WALK,
    FENCE_TOKEN
  } fence_state_t;

  // permission
  logic permit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      permit <= 1'b0;
    end else begin
      permit <= evict_ready;
    end
  end

  // line register
  line_state_t line_state;
  logic [511:0] line_data;
  logic [15:0]  line_own;
  logic [15:0]  line_mask;
  logic [33:0]  line_addr;
  logic [3:0]   line_epoch;
  logic [511:0] merged;

  for (genvar d = 0; d < 16; d++) begin : dword
    assign merged[32*d +: 32] = line_own[d] ? line_data[32*d +: 32] : rdata[32*d +: 32];
  end

  // pending line
  // A line that is read whole from the array waits here while the macro outputs
  // hold its data, so that the line register is busy only for its two beats.
  logic        pend_valid;
  logic        pend_ready;
  logic [15:0] pend_mask;
  logic [33:0] pend_addr;
  logic [3:0]  pend_epoch;
  logic        line_open;
  logic        pend_move;
  logic        pend_bypass;

  assign line_open = line_state == LINE_EMPTY || (line_state == LINE_BEAT1 && permit);
  assign pend_move = pend_ready && line_open;
  assign pend_bypass = pend_move && line_state == LINE_EMPTY && permit;
  assign line_free = line_open && !pend_valid;
  assign pend_free = !pend_valid || pend_move;
  assign line_soon = !pend_ready || line_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      pend_ready <= 1'b0;
    end else if (tag_pend_valid) begin
      pend_valid <= 1'b1;
      pend_ready <= 1'b0;
    end else if (pend_move) begin
      pend_valid <= 1'b0;
      pend_ready <= 1'b0;
    end else if (pend_valid) begin
      pend_ready <= 1'b1;
    end
  end

  // the fields load whenever the register is free, so only the valid bit waits for the compare
  always_ff @(posedge clk) begin
    if (data_busy && pend_free) begin
      pend_mask <= tag_pend_mask;
      pend_addr <= tag_pend_addr;
      pend_epoch <= tag_pend_epoch;
    end
  end

  // fence sequence
  fence_state_t fence_state;
  logic         token_go;

  assign flush_start = fence_state == FENCE_IDLE && head_valid && head_fence && !pipe_busy;
  assign fence_pop = fence_state == FENCE_DRAIN && !flush_entries;
  assign walk_active = fence_state == FENCE_WALK && !walk_done;
  // The token does not wait for the compare stage, where a retried put of the
  // next epoch can sit at every permission. That put can neither complete nor
  // evict a line while flushing is 1.
  assign token_go = fence_state == FENCE_TOKEN && line_state == LINE_EMPTY && !pend_valid && permit;

  // the flush flag has its own flop, because every send and compare decision reads it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= 1'b0;
    end else if (flushing) begin
      flushing <= !token_go;
    end else begin
      flushing <= flush_start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_state <= FENCE_IDLE;
    end else begin
      case (fence_state)
        FENCE_IDLE: begin
          if (flush_start) begin
            fence_state <= FENCE_DRAIN;
          end
        end
        FENCE_DRAIN: begin
          if (fence_pop) begin
            fence_state <= FENCE_WALK;
          end
        end
        FENCE_WALK: begin
          if (walk_done) begin
            fence_state <= FENCE_TOKEN;
          end
        end
        default: begin
          if (token_go) begin
            fence_state <= FENCE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_start) begin
      flush_epoch <= head_epoch;
    end
  end

  // eviction select
  // A send that reads the array needs the data macros in the next cycle, so it
  // waits while the previous operation still has a late write to do there. A
  // send that reads no granule frees its way without a command, because the
  // command register would lose the address that a late write still needs.
  logic send_read;

  assign send_read = |sel_read;
  assign send_take = send_valid && line_free && !data_busy && !data_issue && !(send_read && late_armed);
  assign free_valid = send_take && sel_has_way;
  assign free_set = sel_set;
  assign free_way = sel_way;
  assign free_epoch = sel_epoch;
  assign send_cmd_valid = send_take && send_read;
  assign send_cmd_addr = {sel_set, sel_way};

  assign send_cmd_read = sel_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_state <= LINE_EMPTY;
    end else if (send_take && send_read) begin
      line_state <= LINE_WAIT;
    end else if (send_take) begin
      line_state <= LINE_HELD;
    end else if (tag_line_valid) begin
      line_state <= LINE_WAIT;
    end else if (pend_bypass) begin
      line_state <= LINE_BEAT1;
    end else if (pend_move) begin
      line_state <= LINE_HELD;
    end else begin
      case (line_state)
        LINE_WAIT: begin
          line_state <= LINE_MERGE;
        end
        LINE_MERGE: begin
          if (permit) begin
            line_state <= LINE_BEAT1;
          end else begin
            line_state <= LINE_HELD;
          end
        end
        LINE_HELD: begin
          if (permit) begin
            line_state <= LINE_BEAT1;
          end
        end
        LINE_BEAT1: begin
          if (permit) begin
            line_state <= LINE_EMPTY;
          end
        end
        default: begin
          line_state <= LINE_EMPTY;
        end
      endcase
    end
  end

  // A free line register loads a put's line while a data operation holds the
  // compare stage, so that only the state waits for the compare. A sent entry
  // follows one cycle after the send, its data on the put data path, which then
  // carries no put, and its beat 0 leaves straight from the entry in that cycle.
  logic send_fresh;
  logic line_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_fresh <= 1'b0;
    end else begin
      send_fresh <= send_take;
    end
  end

  vwc_clock_gate u_line_gate (
    .clk     (clk),
    .enable  ((line_free && data_busy) || send_fresh || pend_move || line_state == LINE_MERGE),
    .scan_en (scan_en),
    .gclk    (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (pend_move) begin
      line_data <= rdata;
    end else if (line_state == LINE_MERGE) begin
      line_data <= merged;
    end else begin
      line_data <= put_data;
    end
  end

  always_ff @(posedge clk) begin
    if (pend_move) begin
      line_own <= 16'h0000;
      line_mask <= pend_mask;
      line_addr <= pend_addr;
      line_epoch <= pend_epoch;
    end else if (send_fresh) begin
      line_own <= pick_mask;
      line_mask <= pick_mask | pick_array_mask;
      line_addr <= pick_line;
      line_epoch <= pick_epoch;
    end else if (line_free && data_busy) begin
      line_own <= tag_line_own;
      line_mask <= 16'hffff;
      line_addr <= tag_line_addr;
      line_epoch <= tag_line_epoch;
    end
  end

  // output registers
  logic         send_beat0;
  logic         send_beat1;
  logic [255:0] beat_data;

  assign send_beat0 = permit && (line_state == LINE_HELD || line_state == LINE_MERGE || pend_bypass);
  assign send_beat1 = permit && line_state == LINE_BEAT1;

  always_comb begin
    if (pend_bypass) begin
      beat_data = rdata[255:0];
    end else if (line_state == LINE_MERGE) begin
      beat_data = merged[255:0];
    end else if (line_state == LINE_BEAT1) begin
      beat_data = line_data[511:256];
    end else if (send_fresh) begin
      beat_data = put_data[255:0];
    end else begin
      beat_data = line_data[255:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid <= 1'b0;
      evict_last <= 1'b0;
      evict_fence <= 1'b0;
    end else begin
      evict_valid <= token_go || send_beat0 || send_beat1;
      evict_last <= token_go || send_beat1;
      evict_fence <= token_go;
    end
  end

  logic out_clk;

  vwc_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (token_go || send_beat0 || send_beat1),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (token_go) begin
      evict_addr <= '0;
      evict_data <= '0;
      evict_mask <= '0;
      evict_epoch <= flush_epoch;
    end else if (pend_bypass) begin
      evict_addr <= pend_addr;
      evict_data <= beat_data;
      evict_mask <= pend_mask;
      evict_epoch <= pend_epoch;
    end else if (send_fresh) begin
      evict_addr <= pick_line;
      evict_data <= beat_data;
      evict_mask <= pick_mask | pick_array_mask;
      evict_epoch <= pick_epoch;
    end else begin
      evict_addr <= line_addr;
      evict_data <= beat_data;
      evict_mask <= line_mask;
      evict_epoch <= line_epoch;
    end
  end

endmodule
