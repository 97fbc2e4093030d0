module vwc_merge #(
  parameter int ENTRIES = 8,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [3:0]    cfg_spill,

  input  logic          head_valid,
  input  logic [37:0]   head_addr,
  input  logic [127:0]  head_data,
  input  logic [1:0]    head_size,
  input  logic [3:0]    head_epoch,
  input  logic          head_fence,
  output logic          head_pop,
  input  logic          head_held,
  input  logic [33:0]   port_line,
  input  logic [3:0]    port_epoch,
  input  logic [33:0]   held_line,
  input  logic [3:0]    held_epoch,
  input  logic          fence_pop,

  input  logic          flushing,
  input  logic [3:0]    flush_epoch,
  input  logic          flush_start,
  output logic          flush_entries,

  output logic          lookup_req,
  input  logic          lookup_grant,
  output logic [INDEX_WIDTH-1:0] alloc_index,
  output logic          gwrite_req,
  input  logic          gwrite_grant,
  input  logic          gwrite_done,
  input  logic          gwrite_retry,

  output logic          spill_req,
  input  logic          spill_grant,
  output logic [INDEX_WIDTH-1:0] spill_index,
  output logic [33:0]   spill_line,
  output logic [3:0]    spill_epoch,
  input  logic          spill_commit,

  input  logic          look_valid,
  input  logic [INDEX_WIDTH-1:0] look_index,
  input  logic          look_hit,
  input  logic [1:0]    look_way,
  input  logic [15:0]   look_mask,
  input  logic [3:0]    look_ways,
  input  logic [63:0]   look_way_masks,

  input  logic [3:0]    clear_ways,
  input  logic          free_valid,
  input  logic [5:0]    free_set,
  input  logic [1:0]    free_way,

  input  logic          issue,
  input  logic [5:0]    issue_set,
  input  logic [5:0]    compare_set,
  output logic [3:0]    reserve_ways,

  output logic          send_valid,
  input  logic          send_take,

  output logic [511:0]  sel_data,
  output logic [5:0]    sel_set,
  output logic [1:0]    sel_way,
  output logic [3:0]    sel_epoch,
  output logic          sel_has_way,
  output logic [3:0]    sel_read,
  output logic [15:0]   pick_mask,
  output logic [15:0]   pick_array_mask,
  output logic [33:0]   pick_line,
  output logic [3:0]    pick_epoch,
  output logic [15:0]   spill_mask,
  output logic          spill_complete
);

  // entry state
  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] lookup_done;
  logic [ENTRIES-1:0] has_way;
  logic [ENTRIES-1:0] full_own;
  logic [ENTRIES-1:0] full_way;
  logic [ENTRIES-1:0] member;
  logic [ENTRIES-1:0] set_match;
  logic [33:0]        line [ENTRIES];
  logic [3:0]         epoch [ENTRIES];
  logic [15:0]        mask [ENTRIES];
  logic [15:0]        mask_next [ENTRIES];
  logic [15:0]        array_mask [ENTRIES];
  logic [1:0]         way [ENTRIES];
  logic [511:0]       data [ENTRIES];
  logic [ENTRIES-1:0] blocked [ENTRIES];
  logic [ENTRIES-1:0] older [ENTRIES];
  logic [ENTRIES-1:0] spill_t1;
  logic               gwrite_pending;

  // record mask
  logic [33:0] head_line;
  logic        head_wide;
  logic [15:0] rec_mask;

  assign head_line = head_addr[37:4];
  assign head_wide = head_size[1];

  always_comb begin
    case (head_size)
      2'd0: rec_mask = 16'h0001 << head_addr[3:0];
      2'd1: rec_mask = 16'h0003 << {head_addr[3:1], 1'b0};
      default: rec_mask = 16'h000f << {head_addr[3:2], 2'b00};
    endcase
  end

  // lookup
  // Fullness is kept in flops, with and without the copied array mask, so that
  // the lookup and every send start from registered state.
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] mergeable;
  logic [ENTRIES-1:0] sibling;
  logic               hit;
  logic               spill_stall;

  for (genvar i = 0; i < ENTRIES; i++) begin : look
    assign complete[i] = lookup_done[i] && (has_way[i] ? full_way[i] : full_own[i]);
    assign match[i] = valid[i] && (head_held ? line[i] == held_line && epoch[i] == held_epoch : line[i] == port_line && epoch[i] == port_epoch);
    assign mergeable[i] = match[i] && !complete[i] && !spill_t1[i];
    assign sibling[i] = match[i] && !mergeable[i];
  end

  assign hit = |mergeable;
  assign spill_stall = |(match & spill_t1);

  // free entry
  logic [ENTRIES-1:0] free_onehot;
  logic               free_exist;
  logic [4:0]         free_count;

  always_comb begin
    free_onehot = '0;
    alloc_index = '0;
    free_count = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        free_onehot = '0;
        free_onehot[i] = 1'b1;
        alloc_index = INDEX_WIDTH'(i);
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      free_count = free_count + {4'b0, !valid[i]};
    end
  end

  assign free_exist = !(&valid);

  // head decision
  logic head_record;
  logic merge_now;
  logic alloc_now;

  assign head_record = head_valid && !head_fence && !gwrite_pending;
  assign merge_now = head_record && hit;
  // A 16-byte record that misses takes a free entry, so that the records of a
  // whole-line beat complete their line there; with no entry free it is an
  // array write. On a miss every matching entry is a sibling, so the match
  // alone holds the record, and completeness stays out of this cone.
  assign lookup_req = head_record && !hit && (!head_wide || !(|match)) && !spill_stall && free_exist;
  assign alloc_now = lookup_req && lookup_grant;
  assign gwrite_req = head_record && !hit && head_wide && !free_exist && !(|match);
  assign head_pop = merge_now || alloc_now || gwrite_done || fence_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gwrite_pending <= 1'b0;
    end else if (gwrite_grant) begin
      gwrite_pending <= 1'b1;
    end else if (gwrite_done || gwrite_retry) begin
      gwrite_pending <= 1'b0;
    end
  end

  // oldest of a set of entries
  function automatic logic [ENTRIES-1:0] oldest(input logic [ENTRIES-1:0] pick);
    logic [ENTRIES-1:0] result;
    for (int i = 0; i < ENTRIES; i++) begin
      result[i] = pick[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i && pick[j] && !older[i][j]) begin
          result[i] = 1'b0;
        end
      end
    end
    return result;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] encode(input logic [ENTRIES-1:0] onehot);
    logic [INDEX_WIDTH-1:0] index;
    index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i]) begin
        index = index | INDEX_WIDTH'(i);
      end
    end
    return index;
  endfunction

  // send candidates
  // During a flush every entry of the flushed epoch leaves whether full or not,
  // and no entry of a younger epoch leaves. Outside a flush an entry that the
  // head's record completes leaves in the cycle of that merge, because its data
  // is read from the entry one cycle after the send.
  logic [ENTRIES-1:0] merge_entry;
  logic [ENTRIES-1:0] completing;
  logic [ENTRIES-1:0] own_full;
  logic [ENTRIES-1:0] sendable;
  logic [ENTRIES-1:0] send_onehot;
  logic [ENTRIES-1:0] flush_match;

  assign merge_entry = head_record ? mergeable : '0;

  for (genvar i = 0; i < ENTRIES; i++) begin : send
    assign completing[i] = merge_entry[i] && &(mask[i] | rec_mask | (has_way[i] ? array_mask[i] : 16'h0000));
    assign own_full[i] = full_own[i] || (merge_entry[i] && &(mask[i] | rec_mask));
    assign flush_match[i] = valid[i] && member[i];
    assign sendable[i] = valid[i] && lookup_done[i] && !(|blocked[i]) && !spill_t1[i] &&
                         (flushing ? member[i] : complete[i] || completing[i]);
  end

  assign send_onehot = oldest(sendable);
  assign send_valid = |sendable;
  assign flush_entries = |flush_match;

  // spill candidates
  logic [ENTRIES-1:0] spillable;
  logic [ENTRIES-1:0] spill_onehot;

  for (genvar i = 0; i < ENTRIES; i++) begin : spill
    assign spillable[i] = valid[i] && lookup_done[i] && !complete[i] && !(|blocked[i]) && !spill_t1[i] && !(flushing && member[i]);
  end

  assign spill_onehot = oldest(spillable);
  assign spill_index = encode(spill_onehot);
  // The entry that the head's record merges in this cycle does not spill, so
  // that the records of one line that a beat delivers complete it at every
  // watermark. A spillable entry that matches is mergeable, so the head pops.
  assign spill_req = free_count <= {1'b0, cfg_spill} && |spillable && !(head_valid && head_fence)
                     && !(head_record && |(spill_onehot & match));

  always_comb begin
    spill_line = '0;
    spill_epoch = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (spill_onehot[i]) begin
        spill_line = spill_line | line[i];
        spill_epoch = spill_epoch | epoch[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_t1 <= '0;
    end else begin
      spill_t1 <= spill_grant ? spill_onehot : '0;
    end
  end

  // selected entry
  // The data of a sent entry is read in the cycle after the send, from a registered
  // select, while the entry may be taken again but is not yet written. That is the
  // same select as the spill in the compare stage, and the two never meet, because
  // a send waits while a data operation holds the compare stage or issues.
  logic [ENTRIES-1:0] send_pick;
  logic [ENTRIES-1:0] data_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_pick <= '0;
    end else begin
      send_pick <= send_take ? send_onehot : '0;
    end
  end

  assign data_sel = spill_t1 | send_pick;

  always_comb begin
    sel_data = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (data_sel[i]) begin
        sel_data = sel_data | data[i];
      end
    end
  end

  // the send decides on the fields that release the way, and the line register
  // takes the rest from the registered select
  // An entry full by its own mask reads no granule, so it frees its way and
  // leaves like an entry without one.
  always_comb begin
    sel_set = '0;
    sel_way = '0;
    sel_epoch = '0;
    sel_has_way = 1'b0;
    sel_read = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (send_onehot[i]) begin
        sel_set = sel_set | line[i][7:2];
        sel_way = sel_way | way[i];
        sel_epoch = sel_epoch | epoch[i];
      end
      if (send_onehot[i] && has_way[i]) begin
        sel_has_way = 1'b1;
      end
      if (send_onehot[i] && has_way[i] && !own_full[i]) begin
        for (int g = 0; g < 4; g++) begin
          sel_read[g] = sel_read[g] | (|array_mask[i][4*g +: 4]);
        end
      end
    end
  end

  always_comb begin
    pick_mask = '0;
    pick_array_mask = '0;
    pick_line = '0;
    pick_epoch = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (send_pick[i]) begin
        pick_mask = pick_mask | mask[i];
        pick_line = pick_line | line[i];
        pick_epoch = pick_epoch | epoch[i];
      end
      if (send_pick[i] && has_way[i]) begin
        pick_array_mask = pick_array_mask | array_mask[i];
      end
    end
  end

  // The spilled mask is registered at the grant with the merge of that cycle, so
  // the compare stage reads it from one flop. The entry takes no record meanwhile.
  logic [15:0] spill_mask_next;

  always_comb begin
    spill_mask_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (spill_onehot[i]) begin
        spill_mask_next = spill_mask_next | mask_next[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    spill_mask <= spill_mask_next;
  end

  assign spill_complete = |(spill_t1 & complete);

  // reserved ways
  // A way that a leaving entry will merge is hidden from every compare, so that
  // no later record, spill or victim choice touches it before it is read. An
  // entry with a copy is complete by its fullness with the copied mask alone.
  always_comb begin
    reserve_ways = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (valid[i] && has_way[i] && set_match[i] && ((lookup_done[i] && full_way[i]) || (flushing && member[i]))) begin
        reserve_ways[way[i]] = 1'b1;
      end
    end
  end

  // copies of released ways
  // The compare stage releases at most one way of its own set, given one-hot, and a
  // send releases its way one cycle later. Whether an entry's line lies in the set
  // of the compare stage is registered at issue.
  logic [ENTRIES-1:0] clear_hit;

  for (genvar i = 0; i < ENTRIES; i++) begin : copy
    logic [3:0] way_onehot;

    assign way_onehot = 4'b0001 << way[i];
    assign clear_hit[i] = has_way[i] && ((set_match[i] && |(way_onehot & clear_ways)) || (free_valid && line[i][7:2] == free_set && way[i] == free_way));
  end

  // entry update
  // The lowest free entry takes the head's line, epoch and mask in every cycle,
  // so that only the valid bit waits for the allocation decision. An entry waits
  // for its older copies by their valid bits, one cycle behind their release.
  logic [ENTRIES-1:0] write_entry;
  logic [ENTRIES-1:0] alloc_onehot;
  logic [ENTRIES-1:0] freed;
  logic [ENTRIES-1:0] look_entry;

  assign write_entry = head_record ? (mergeable | free_onehot) : '0;
  assign alloc_onehot = alloc_now ? free_onehot : '0;
  assign freed = (send_take ? send_onehot : '0) | (spill_commit ? spill_t1 : '0);

  // lookup fullness
  // The entry whose lookup returns is tested against every way's mask beside the
  // compare, and the hit only selects the result.
  logic [15:0] look_own;
  logic        look_merge;
  logic [3:0]  look_cover;
  logic [3:0]  look_cover_merge;
  logic        look_full;

  always_comb begin
    look_own = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (look_entry[i]) begin
        look_own = look_own | mask[i];
      end
    end
    for (int w = 0; w < 4; w++) begin
      look_cover[w] = &(look_own | look_way_masks[16*w +: 16]);
      look_cover_merge[w] = &(look_own | rec_mask | look_way_masks[16*w +: 16]);
    end
  end

  assign look_merge = |(look_entry & merge_entry);
  assign look_full = |(look_ways & (look_merge ? look_cover_merge : look_cover));

  for (genvar i = 0; i < ENTRIES; i++) begin : entry
    logic [511:0] store;
    logic [5:0]   set_index;

    assign look_entry[i] = look_valid && look_index == INDEX_WIDTH'(i);

    // each dword has its own clock gate, so the record's mask needs no multiplexer
    for (genvar d = 0; d < 16; d++) begin : dword
      logic        gclk;
      logic [31:0] value;

      vwc_clock_gate u_gate (
        .clk     (clk),
        .enable  (write_entry[i] && rec_mask[d]),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        value <= head_data[32*(d%4) +: 32];
      end

      assign store[32*d +: 32] = value;
    end

    assign data[i] = store;
    assign set_index = free_onehot[i] ? head_line[7:2] : line[i][7:2];

    always_comb begin
      if (free_onehot[i]) begin
        mask_next[i] = rec_mask;
      end else if (merge_entry[i]) begin
        mask_next[i] = mask[i] | rec_mask;
      end else begin
        mask_next[i] = mask[i];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[i] <= 1'b0;
        lookup_done[i] <= 1'b0;
        has_way[i] <= 1'b0;
        blocked[i] <= '0;
        older[i] <= '0;
      end else if (!valid[i]) begin
        valid[i] <= alloc_onehot[i];
        lookup_done[i] <= 1'b0;
        has_way[i] <= 1'b0;
        blocked[i] <= sibling & valid;
        older[i] <= '0;
      end else begin
        if (freed[i]) begin
          valid[i] <= 1'b0;
        end
        if (look_entry[i]) begin
          lookup_done[i] <= 1'b1;
          has_way[i] <= look_hit;
        end
        if (clear_hit[i]) begin
          has_way[i] <= 1'b0;
        end
        blocked[i] <= blocked[i] & valid;
        older[i] <= older[i] | ~valid;
      end
    end

    always_ff @(posedge clk) begin
      if (free_onehot[i]) begin
        line[i] <= head_line;
        epoch[i] <= head_epoch;
        member[i] <= flush_epoch == head_epoch;
      end else if (flush_start) begin
        member[i] <= epoch[i] == head_epoch;
      end
      mask[i] <= mask_next[i];
      full_own[i] <= &mask_next[i];
      full_way[i] <= look_entry[i] ? look_full : &(mask_next[i] | array_mask[i]);
      set_match[i] <= issue ? set_index == issue_set : set_index == compare_set;
      if (look_entry[i]) begin
        way[i] <= look_way;
        array_mask[i] <= look_mask;
      end
    end
  end

endmodule
