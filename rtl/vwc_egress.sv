module vwc_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0]        evict_valid,
  output logic [3:0]        evict_ready,
  input  logic [3:0][33:0]  evict_addr,
  input  logic [3:0][255:0] evict_data,
  input  logic [3:0][15:0]  evict_mask,
  input  logic [3:0][3:0]   evict_epoch,
  input  logic [3:0]        evict_last,
  input  logic [3:0]        evict_fence,

  input  logic [3:0]        oldest_epoch,
  output logic [3:0]        fence_valid,
  output logic [3:0][3:0]   fence_epoch,
  output logic [3:0]        line_valid,
  output logic [3:0][3:0]   line_epoch,
  output logic              oldest_idle,

  output logic              fab_valid,
  input  logic              fab_ready,
  output logic [34:0]       fab_addr,
  output logic [255:0]      fab_data,
  output logic [31:0]       fab_be,
  output logic              fab_last
);

  // eviction word fields
  localparam int WORD_BITS = 1 + 1 + 4 + 16 + 34 + 256;
  localparam int FENCE_BIT = 311;
  localparam int LAST_BIT  = 310;
  localparam int EPOCH_LSB = 306;
  localparam int MASK_LSB  = 290;
  localparam int ADDR_LSB  = 256;

  // receive buffers
  // two entries hold one line. They carry a slice at two beats in three cycles
  // where a beat can leave in the cycle it arrives, as at the pair arbiter, and
  // at one beat in two cycles elsewhere, while a slice at full rate sends a
  // line every eight cycles.
  localparam int RX_DEPTH = 2;

  logic [3:0]                rx_valid;
  logic [3:0][WORD_BITS-1:0] rx_word;
  logic [3:0]                rx_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]                rx_next_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // the buffers of u_slice0 and u_slice2 pass an arriving word straight to
  // the pair arbiter, whose bus register then stands in for their own
  for (genvar s = 0; s < 4; s++) begin : g_rx
    vwc_egress_rx #(
      .WIDTH (WORD_BITS),
      .DEPTH (RX_DEPTH),
      .PASS  (s % 2 == 0)
    ) u_rx (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .in_valid   (evict_valid[s]),
      .in_word    ({evict_fence[s], evict_last[s], evict_epoch[s], evict_mask[s], evict_addr[s], evict_data[s]}),
      .ready      (evict_ready[s]),
      .head_valid (rx_valid[s]),
      .head_word  (rx_word[s]),
      .next_valid (rx_next_valid[s]),
      .pop        (rx_pop[s])
    );
  end

  // free slots, with the slots reserved by the pair arbiter counted as used
  logic [7:0] unreserved;
  logic       reserve;
  logic       take_unreserved;
  logic       slot_freed;
  logic [6:0] freed_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unreserved <= 8'd128;
    end else begin
      unreserved <= unreserved + {7'h00, slot_freed} - {7'h00, reserve} - {7'h00, take_unreserved};
    end
  end

  // pair arbiter for u_slice0 and u_slice2
  // a younger line is granted only with a slot reserved for it, so that no
  // line waits on the shared bus for a slot that only the oldest epoch may
  // take, and a line of the oldest epoch waits there for any free slot
  logic                 pair_valid;
  logic [WORD_BITS-1:0] pair_word;
  logic                 pair_source;
  logic                 pair_reserved;
  logic                 pair_lock;
  logic                 pair_turn;
  logic                 pair_taken;
  logic                 pair_space;
  logic [1:0]           pair_ok;
  logic [1:0]           pair_oldest;
  logic                 pair_pick;
  logic                 pair_load;
  logic [WORD_BITS-1:0] pair_in;
  logic                 pair_in_line;
  logic                 younger_room_pair;

  for (genvar k = 0; k < 2; k++) begin : g_pair_head
    logic [WORD_BITS-1:0] head;

    assign head           = rx_word[2*k];
    assign pair_oldest[k] = head[EPOCH_LSB +: 4] == oldest_epoch;
    assign pair_ok[k]     = rx_valid[2*k]
                         && (pair_lock ? pair_source == 1'(k)
                                       : (head[FENCE_BIT] || pair_oldest[k] || younger_room_pair));
  end

  assign pair_space   = !pair_valid || pair_taken;
  assign pair_pick    = pair_ok == 2'b11 ? pair_turn : pair_ok[1];
  assign pair_load    = pair_space && pair_ok != 2'b00;
  assign pair_in      = pair_pick ? rx_word[2] : rx_word[0];
  assign pair_in_line = !pair_in[FENCE_BIT] && !pair_in[LAST_BIT];
  assign reserve      = pair_load && pair_in_line && !pair_oldest[pair_pick];

  assign rx_pop[0] = pair_load && !pair_pick;
  assign rx_pop[2] = pair_load && pair_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_lock  <= 1'b0;
      pair_turn  <= 1'b0;
    end else begin
      if (pair_load) begin
        pair_valid <= 1'b1;
        if (pair_in_line) begin
          pair_lock <= 1'b1;
        end else if (!pair_in[FENCE_BIT]) begin
          pair_lock <= 1'b0;
        end
        if (!pair_lock) begin
          pair_turn <= !pair_pick;
        end
      end else if (pair_taken) begin
        pair_valid <= 1'b0;
      end
    end
  end

  logic pair_clk;

  vwc_clock_gate u_pair_gate (
    .clk     (clk),
    .enable  (pair_load),
    .scan_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_word     <= pair_in;
    pair_source   <= pair_pick;
    pair_reserved <= reserve;
  end

  // admission sources
  logic [2:0]                src_valid;
  logic [2:0][WORD_BITS-1:0] src_word;
  logic [2:0]                src_fence;
  logic [2:0][3:0]           src_epoch;
  logic [2:0]                src_oldest;
  logic [2:0][1:0]           src_slice;

  assign src_valid = {rx_valid[3], rx_valid[1], pair_valid};
  assign src_word  = {rx_word[3], rx_word[1], pair_word};
  assign src_slice = {2'd3, 2'd1, pair_source ? 2'd2 : 2'd0};

  for (genvar k = 0; k < 3; k++) begin : g_src
    assign src_fence[k]  = src_word[k][FENCE_BIT];
    assign src_epoch[k]  = src_word[k][EPOCH_LSB +: 4];
  end

  assign src_oldest[0] = src_epoch[0] == oldest_epoch;
  assign src_oldest[1] = src_epoch[1] == oldest_epoch;
  assign src_oldest[2] = src_epoch[2] == oldest_epoch;

  // the meta macro is busy every cycle at full rate, so beat 0 and the meta
  // word are written in odd phases and read in even ones, and beat 1 the
  // other way round
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // admission
  logic       admit_lock;
  logic [1:0] admit_source;
  logic [6:0] admit_slot;
  logic [1:0] admit_turn;
  logic [6:0] alloc_slot;
  logic       alloc_ok;
  logic [2:0] fence_take;
  logic [2:0] first_ok;
  logic [2:0] pass_ok;
  logic [2:0] pass_near;
  logic [2:0] first_pick;
  logic [2:0] pass_pick;
  logic       first_write;
  logic       second_write;
  logic [1:0] first_source;
  logic       younger_room;
  logic       pass_idle;
  logic       oldest_listed;
  logic       pass_lock;
  logic [1:0] pass_source;
  logic       pass_first;
  logic       pass_second;
  logic       skid_valid;
  logic       held;

  assign younger_room      = unreserved > 8'd4;
  assign younger_room_pair = unreserved > (take_unreserved ? 8'd5 : 8'd4);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      fence_take[k] = src_valid[k] && src_fence[k] && !(admit_lock && admit_source == 2'(k))
                   && !(pass_lock && pass_source == 2'(k));
      pass_near[k]  = pass_idle && src_valid[k] && !src_fence[k] && src_oldest[k];
      pass_ok[k]    = pass_near[k] && !oldest_listed;
    end
    if (pair_reserved) begin
      pass_near[0] = 1'b0;
      pass_ok[0]   = 1'b0;
    end
    // the two beats of a direct slice's line can arrive two cycles apart, so
    // the line is admitted only once both are in its buffer, and beat 1 is
    // then there for the next cycle's write whatever the phase of its arrival
    first_ok[0] = src_valid[0] && !src_fence[0] && (pair_reserved || unreserved != 8'd0);
    first_ok[1] = rx_next_valid[1] && !src_fence[1] && (src_oldest[1] ? unreserved != 8'd0 : younger_room);
    first_ok[2] = rx_next_valid[3] && !src_fence[2] && (src_oldest[2] ? unreserved != 8'd0 : younger_room);
    for (int k = 0; k < 3; k++) begin
      if (pass_near[k] || (pass_lock && pass_source == 2'(k))) begin
        first_ok[k] = 1'b0;
      end
    end
    if (!phase || admit_lock || !alloc_ok) begin
      first_ok = 3'b000;
    end
  end

  // rotating priority among the three sources
  function automatic logic [2:0] rotate_pick(input logic [2:0] ok, input logic [1:0] turn);
    logic [2:0] pick;
    pick = 3'b000;
    case (turn)
      2'd0: begin
        if (ok[0]) pick = 3'b001;
        else if (ok[1]) pick = 3'b010;
        else if (ok[2]) pick = 3'b100;
      end
      2'd1: begin
        if (ok[1]) pick = 3'b010;
        else if (ok[2]) pick = 3'b100;
        else if (ok[0]) pick = 3'b001;
      end
      default: begin
        if (ok[2]) pick = 3'b100;
        else if (ok[0]) pick = 3'b001;
        else if (ok[1]) pick = 3'b010;
      end
    endcase
    return pick;
  endfunction

  assign first_pick = rotate_pick(first_ok, admit_turn);
  assign pass_pick  = rotate_pick(pass_ok, admit_turn);

  // a passed line and a line written into the store never share a source,
  // so both can start in one cycle
  logic [1:0] pass_pick_source;

  assign pass_pick_source = pass_pick[2] ? 2'd2 : (pass_pick[1] ? 2'd1 : 2'd0);

  assign pass_first      = pass_pick != 3'b000;
  assign first_write     = first_pick != 3'b000;
  assign first_source    = first_pick[2] ? 2'd2 : (first_pick[1] ? 2'd1 : 2'd0);
  assign second_write    = !phase && admit_lock && src_valid[admit_source];
  assign pass_second     = pass_lock && src_valid[pass_source] && !skid_valid;
  assign take_unreserved = first_write && !(first_pick[0] && pair_reserved);

  assign pair_taken = fence_take[0] || first_pick[0] || pass_pick[0] || (second_write && admit_source == 2'd0)
                   || (pass_second && pass_source == 2'd0);
  assign rx_pop[1]  = fence_take[1] || first_pick[1] || pass_pick[1] || (second_write && admit_source == 2'd1)
                   || (pass_second && pass_source == 2'd1);
  assign rx_pop[3]  = fence_take[2] || first_pick[2] || pass_pick[2] || (second_write && admit_source == 2'd2)
                   || (pass_second && pass_source == 2'd2);

  // a line of the oldest epoch that finds the store, the read pipeline and
  // the fabric outputs empty goes straight to the fabric output registers,
  // beat 0 now and beat 1 as it arrives, and takes no slot. While lines
  // stream the fabric outputs stay busy, so they go through the store and
  // keep its pace.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_lock <= 1'b0;
    end else if (pass_first) begin
      pass_lock <= 1'b1;
    end else if (pass_second) begin
      pass_lock <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pass_first) begin
      pass_source <= pass_pick_source;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admit_lock <= 1'b0;
      admit_turn <= 2'd0;
    end else begin
      if (first_write) begin
        admit_turn <= first_source == 2'd2 ? 2'd0 : first_source + 2'd1;
      end else if (pass_first) begin
        admit_turn <= pass_pick_source == 2'd2 ? 2'd0 : pass_pick_source + 2'd1;
      end
      if (first_write) begin
        admit_lock <= 1'b1;
      end else if (second_write) begin
        admit_lock <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_write) begin
      admit_source <= first_source;
      admit_slot   <= alloc_slot;
    end
  end

  // answers and lines to the fence unit
  always_comb begin
    fence_valid = 4'b0000;
    line_valid  = 4'b0000;
    fence_epoch = '0;
    line_epoch  = '0;
    for (int k = 0; k < 3; k++) begin
      if (fence_take[k]) begin
        fence_valid[src_slice[k]] = 1'b1;
        fence_epoch[src_slice[k]] = src_epoch[k];
      end
      if (first_pick[k] || pass_pick[k]) begin
        line_valid[src_slice[k]] = 1'b1;
        line_epoch[src_slice[k]] = src_epoch[k];
      end
    end
  end

  // slot map, with the lowest free slot found in groups of eight
  logic [127:0]     free_map;
  logic [15:0]      group_free;
  logic [15:0][2:0] group_lowest;
  logic [3:0]       first_group;
  logic [6:0]       lowest_free;

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [7:0] bits;

    assign bits          = free_map[8*g +: 8];
    assign group_free[g] = bits != 8'h00;

    always_comb begin
      group_lowest[g] = 3'd0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[i]) begin
          group_lowest[g] = 3'(i);
        end
      end
    end
  end

  always_comb begin
    first_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_free[g]) begin
        first_group = 4'(g);
      end
    end
  end

  assign lowest_free = {first_group, group_lowest[first_group]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= {128{1'b1}};
      alloc_ok <= 1'b0;
    end else begin
      if (slot_freed) begin
        free_map[freed_slot] <= 1'b1;
      end
      if (first_write) begin
        free_map[alloc_slot] <= 1'b0;
      end
      alloc_ok <= free_map != 128'h0;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= lowest_free;
  end

  // admitted line
  logic [1:0]           write_source;
  logic [FENCE_BIT-2:0] write_word;
  logic [3:0]           write_epoch;

  assign write_source = phase ? first_source : admit_source;

  always_comb begin
    case (write_source)
      2'd0:    write_word = src_word[0][FENCE_BIT-2:0];
      2'd1:    write_word = src_word[1][FENCE_BIT-2:0];
      default: write_word = src_word[2][FENCE_BIT-2:0];
    endcase
  end

  assign write_epoch = write_word[EPOCH_LSB +: 4];

  // drain lists, one for each epoch, in order of admission
  logic [6:0]  next_slot [128];
  logic [6:0]  list_head [16];
  logic [6:0]  list_tail [16];
  logic [15:0] list_busy;

  // read pipeline
  logic       read_valid;
  logic [6:0] read_slot;
  logic       read_beat;
  logic       queued_valid;
  logic [6:0] queued_slot;
  logic       held_beat;
  logic       held_bank;

  logic       list_pop;
  logic [6:0] popped;
  logic       popped_last;
  logic       skip_list;
  logic       link;

  assign list_pop    = list_busy[oldest_epoch] && !queued_valid;
  assign popped      = list_head[oldest_epoch];
  assign popped_last = popped == list_tail[oldest_epoch];
  assign skip_list   = first_write && write_epoch == oldest_epoch && !list_busy[oldest_epoch]
                    && !read_valid && !queued_valid;
  assign link        = first_write && !skip_list;

  // a line that may pass is kept out of the store write by flops alone,
  // because the drain list comes too late for the write path, so a line of the
  // oldest epoch can wait a cycle while the list hands its head to the read
  // pipeline
  assign oldest_listed = list_busy[oldest_epoch];
  assign pass_idle     = !admit_lock && !pass_lock && !read_valid && !queued_valid && !held && !fab_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_busy <= 16'h0000;
    end else begin
      if (list_pop && popped_last) begin
        list_busy[oldest_epoch] <= 1'b0;
      end
      if (link) begin
        list_busy[write_epoch] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (list_pop) begin
      list_head[oldest_epoch] <= next_slot[popped];
    end
    if (link) begin
      if (!list_busy[write_epoch] || (list_pop && popped_last && write_epoch == oldest_epoch)) begin
        list_head[write_epoch] <= alloc_slot;
      end else begin
        next_slot[list_tail[write_epoch]] <= alloc_slot;
      end
      list_tail[write_epoch] <= alloc_slot;
    end
  end

  // the read pipeline sees only the output skid, a flop, so fab_ready reaches
  // neither the macros nor any register before the fabric outputs, and it
  // waits while a passed line still has a beat to come
  logic       go;
  logic [1:0] want_first_bank;
  logic [1:0] want_second_bank;
  logic       want_meta;
  logic       want_first;
  logic       want_second;
  logic       load;

  assign go          = (!held || !skid_valid) && !pass_lock;
  assign want_first  = want_first_bank != 2'b00;
  assign want_second = want_second_bank != 2'b00;
  assign load        = held && !skid_valid;

  // the read registers take one of two next states, and go picks between them
  logic       stay_read_valid;
  logic       stay_read_beat;
  logic [6:0] stay_read_slot;
  logic       stay_queued_valid;
  logic       step_read_valid;
  logic       step_read_beat;
  logic [6:0] step_read_slot;
  logic       step_queued_valid;
  logic       want_read;

  assign want_read = want_first || want_second;

  // no read in this cycle
  always_comb begin
    stay_read_valid = read_valid;
    stay_read_beat  = read_beat;
    stay_read_slot  = read_slot;
    if (!read_valid) begin
      stay_read_beat = 1'b0;
      if (queued_valid) begin
        stay_read_valid = 1'b1;
        stay_read_slot  = queued_slot;
      end else if (list_pop) begin
        stay_read_valid = 1'b1;
        stay_read_slot  = popped;
      end else if (skip_list) begin
        stay_read_valid = 1'b1;
        stay_read_slot  = alloc_slot;
      end
    end
    stay_queued_valid = (list_pop && read_valid) || (queued_valid && read_valid);
  end

  // the wanted read is issued
  always_comb begin
    step_read_valid   = stay_read_valid;
    step_read_beat    = stay_read_beat;
    step_read_slot    = stay_read_slot;
    step_queued_valid = stay_queued_valid;
    if (want_second) begin
      step_read_valid   = queued_valid;
      step_read_beat    = 1'b0;
      step_read_slot    = queued_slot;
      step_queued_valid = list_pop;
    end else if (want_first) begin
      step_read_beat = 1'b1;
    end
  end

  // the reads wanted in the next cycle, one per macro, for both outcomes
  logic       next_lock;
  logic [6:0] next_admit_slot;
  logic [1:0] stay_first_bank;
  logic [1:0] stay_second_bank;
  logic [1:0] step_first_bank;
  logic [1:0] step_second_bank;
  logic       stay_beat1_open;
  logic       step_beat1_open;

  assign next_lock       = first_write || (admit_lock && !second_write);
  assign next_admit_slot = first_write ? alloc_slot : admit_slot;
  assign stay_beat1_open = !(next_lock && next_admit_slot == stay_read_slot);
  assign step_beat1_open = !(next_lock && next_admit_slot == step_read_slot);

  for (genvar bank = 0; bank < 2; bank++) begin : g_want
    assign stay_first_bank[bank]  = stay_read_valid && !stay_read_beat && phase && stay_read_slot[0] == 1'(bank);
    assign stay_second_bank[bank] = stay_read_valid && stay_read_beat && !phase && stay_beat1_open
                                 && stay_read_slot[0] == 1'(bank);
    assign step_first_bank[bank]  = step_read_valid && !step_read_beat && phase && step_read_slot[0] == 1'(bank);
    assign step_second_bank[bank] = step_read_valid && step_read_beat && !phase && step_beat1_open
                                 && step_read_slot[0] == 1'(bank);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid       <= 1'b0;
      queued_valid     <= 1'b0;
      want_first_bank  <= 2'b00;
      want_second_bank <= 2'b00;
      want_meta        <= 1'b0;
      held             <= 1'b0;
      slot_freed       <= 1'b0;
    end else begin
      read_valid       <= go ? step_read_valid : stay_read_valid;
      queued_valid     <= go ? step_queued_valid : stay_queued_valid;
      want_first_bank  <= go ? step_first_bank : stay_first_bank;
      want_second_bank <= go ? step_second_bank : stay_second_bank;
      want_meta        <= go ? step_first_bank != 2'b00 : stay_first_bank != 2'b00;
      held             <= go ? want_read : held;
      slot_freed       <= go && want_second;
    end
  end

  always_ff @(posedge clk) begin
    read_beat <= go ? step_read_beat : stay_read_beat;
    read_slot <= go ? step_read_slot : stay_read_slot;
    if (list_pop) begin
      queued_slot <= popped;
    end
    if (go && want_read) begin
      held_beat <= want_second;
      held_bank <= read_slot[0];
    end
    freed_slot <= read_slot;
  end

  assign oldest_idle = !list_busy[oldest_epoch] && !read_valid && !queued_valid && !held && !pass_lock
                    && !fab_valid;

  // egress macros
  logic [1:0]        first_ce;
  logic [1:0]        second_ce;
  logic [1:0][255:0] first_rdata;
  logic [1:0][255:0] second_rdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]       meta_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic first_we;
    logic second_we;

    assign first_we        = first_write && alloc_slot[0] == 1'(bank);
    assign second_we       = second_write && admit_slot[0] == 1'(bank);
    assign first_ce[bank]  = first_we || (want_first_bank[bank] && go);
    assign second_ce[bank] = second_we || (want_second_bank[bank] && go);

    vwc_sram_64x256 u_beat0 (
      .clk   (clk),
      .ce    (first_ce[bank]),
      .we    (first_we),
      .addr  (phase ? alloc_slot[6:1] : read_slot[6:1]),
      .wdata (write_word[255:0]),
      .rdata (first_rdata[bank])
    );

    vwc_sram_64x256 u_beat1 (
      .clk   (clk),
      .ce    (second_ce[bank]),
      .we    (second_we),
      .addr  (phase ? read_slot[6:1] : admit_slot[6:1]),
      .wdata (write_word[255:0]),
      .rdata (second_rdata[bank])
    );
  end

  vwc_sram_128x64 u_meta (
    .clk   (clk),
    .ce    (first_write || (want_meta && go)),
    .we    (first_write),
    .addr  (phase ? alloc_slot : read_slot),
    .wdata ({10'h000, write_word[EPOCH_LSB +: 4], write_word[MASK_LSB +: 16], write_word[ADDR_LSB +: 34]}),
    .rdata (meta_rdata)
  );

  // beat for the fabric, from the macros or passed from a source
  localparam int BEAT_BITS = 35 + 256 + 32 + 1;

  logic                 push;
  logic [BEAT_BITS-1:0] push_beat;
  logic [BEAT_BITS-1:0] held_out;
  logic [BEAT_BITS-1:0] pass_out;
  logic [1:0]           pass_from;
  logic [EPOCH_LSB-1:0] pass_word;
  logic [7:0]           held_dwords;
  logic [7:0]           pass_dwords;
  logic [31:0]          held_be;
  logic [31:0]          pass_be;

  assign held_dwords = held_beat ? meta_rdata[49:42] : meta_rdata[41:34];
  assign pass_from   = pass_lock ? pass_source : pass_pick_source;
  assign pass_word   = src_word[pass_from][EPOCH_LSB-1:0];
  assign pass_dwords = pass_lock ? pass_word[MASK_LSB+8 +: 8] : pass_word[MASK_LSB +: 8];

  for (genvar k = 0; k < 8; k++) begin : g_be
    assign held_be[4*k +: 4] = {4{held_dwords[k]}};
    assign pass_be[4*k +: 4] = {4{pass_dwords[k]}};
  end

  assign held_out  = {meta_rdata[33:0], held_beat, held_beat ? second_rdata[held_bank] : first_rdata[held_bank],
                      held_be, held_beat};
  assign pass_out  = {pass_word[ADDR_LSB +: 34], pass_lock, pass_word[255:0], pass_be, pass_lock};
  assign push      = load || pass_first || pass_second;
  assign push_beat = load ? held_out : pass_out;

  // only the oldest open epoch drains, checked from the first reset on
  logic checking;

  initial checking = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && load && !held_beat) begin
      assert (meta_rdata[53:50] == oldest_epoch);
    end
  end

  // output skid, so that a push is decided from flops and the fabric may
  // still refuse the beat ahead of it
  logic                 skid_clk;
  logic [BEAT_BITS-1:0] skid_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      fab_valid  <= (fab_valid && !fab_ready) || skid_valid || push;
      skid_valid <= fab_valid && !fab_ready && (skid_valid || push);
    end
  end

  vwc_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (push && fab_valid),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= push_beat;
  end

  // fabric output registers
  // They load when the fabric takes the beat on show, or when a beat is
  // pushed into an empty output. fab_ready reaches the gate's enable through
  // one gate, so it has no fan-out to the 325 registers: with a multiplexer in
  // front of each register, its path through the buffer tree missed setup by
  // 11.8 ps at SS (top sign-off run 7). The gate is the SLVT one, whose enable
  // setup is about 25 ps shorter than the RVT gate's.
  logic out_clk;

  vwc_clock_gate_slvt u_out_gate (
    .clk     (clk),
    .enable  (fab_valid ? fab_ready : push),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    {fab_addr, fab_data, fab_be, fab_last} <= skid_valid ? skid_beat : push_beat;
  end

endmodule
