`timescale 1ns/1ps

module vwc_tb;
  import vwc_ref::*;

  localparam logic [2:0] FP32_ENTRY = 3'd0;
  localparam logic [2:0] FP16_ENTRY = 3'd1;
  localparam logic [2:0] UNORM8_ENTRY = 3'd2;
  localparam logic [2:0] SNORM8_ENTRY = 3'd3;

  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] STATUS_OFFSET = 12'h004;
  localparam logic [11:0] FORMAT_OFFSET = 12'h010;
  localparam logic [11:0] HASH0_OFFSET = 12'h030;
  localparam logic [11:0] HASH1_OFFSET = 12'h034;
  localparam logic [11:0] WATERMARK_OFFSET = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h5657_4301;

  // merge entries of each slice, as the specification sets MERGE_ENTRIES
  localparam int MERGE_ENTRIES = 6;

  localparam logic [31:0] VIRUS_LOW = 32'h42aa_afff;
  localparam logic [31:0] VIRUS_HIGH = 32'hbd55_5000;

  // clocks and resets
  real  clk_period_ns;
  real  clk_high_ns;
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic         exp_valid;
  logic         exp_valid_drive;
  logic         exp_valid_glitch;
  logic         exp_ready;
  logic [3:0]   exp_lane_mask;
  logic [511:0] exp_data;
  logic [151:0] exp_addr;
  logic [2:0]   exp_format;
  logic         exp_fence;
  logic [3:0]   exp_epoch;

  logic         fab_valid;
  logic         fab_ready;
  logic [34:0]  fab_addr;
  logic [255:0] fab_data;
  logic [31:0]  fab_be;
  logic         fab_last;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic       test_mode;
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  assign exp_valid = exp_valid_drive ^ exp_valid_glitch;

  vwc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .exp_valid     (exp_valid),
    .exp_ready     (exp_ready),
    .exp_lane_mask (exp_lane_mask),
    .exp_data      (exp_data),
    .exp_addr      (exp_addr),
    .exp_format    (exp_format),
    .exp_fence     (exp_fence),
    .exp_epoch     (exp_epoch),
    .fab_valid     (fab_valid),
    .fab_ready     (fab_ready),
    .fab_addr      (fab_addr),
    .fab_data      (fab_data),
    .fab_be        (fab_be),
    .fab_last      (fab_last),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // a merge slice on its own ports, idle outside its runs and reset before each
  logic         lone_rst_n;
  bit           lone_reset = 1;
  logic [3:0]   lone_spill = 4'd2;
  logic         lone_rec_valid;
  logic         lone_rec_ready;
  logic [37:0]  lone_rec_addr;
  logic [127:0] lone_rec_data;
  logic [1:0]   lone_rec_size;
  logic [3:0]   lone_rec_epoch;
  logic         lone_rec_fence;
  logic         lone_evict_valid;
  logic         lone_evict_ready;
  logic [33:0]  lone_evict_addr;
  logic [255:0] lone_evict_data;
  logic [15:0]  lone_evict_mask;
  logic [3:0]   lone_evict_epoch;
  logic         lone_evict_last;
  logic         lone_evict_fence;
  logic [7:0]   lone_scan_out;

  vwc_slice u_lone_slice (
    .clk         (clk),
    .rst_n       (lone_rst_n),
    .cfg_spill   (lone_spill),
    .rec_valid   (lone_rec_valid),
    .rec_ready   (lone_rec_ready),
    .rec_addr    (lone_rec_addr),
    .rec_data    (lone_rec_data),
    .rec_size    (lone_rec_size),
    .rec_epoch   (lone_rec_epoch),
    .rec_fence   (lone_rec_fence),
    .evict_valid (lone_evict_valid),
    .evict_ready (lone_evict_ready),
    .evict_addr  (lone_evict_addr),
    .evict_data  (lone_evict_data),
    .evict_mask  (lone_evict_mask),
    .evict_epoch (lone_evict_epoch),
    .evict_last  (lone_evict_last),
    .evict_fence (lone_evict_fence),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (lone_scan_out)
  );

  // random numbers, independent of the simulator's seed
  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state >> 12);
    random_state = random_state ^ (random_state << 25);
    random_state = random_state ^ (random_state >> 27);
    return random_state * 64'h2545_f491_4f6c_dd1d;
  endfunction

  function automatic int random_below(int limit);
    return int'((random64() >> 33) % longint'(limit));
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // failures
  line_assembly model;
  int           errors;
  string        first_error;
  longint       cycle;
  longint       cycle_limit;
  string        test_name;

  function automatic void error(string message);
    errors++;
    if (first_error == "")
      first_error = message;
    if (errors <= 40)
      $display("error at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + model.errors;
  endfunction

  // beats waiting for the ingress
  typedef struct packed {
    int           id;
    logic [3:0]   lane_mask;
    logic [151:0] address;
    logic [2:0]   format;
    logic         fence;
    logic         raw;
    logic [511:0] data;
    logic         wrong_epoch;
    logic         ambiguous;
  } beat_t;

  beat_t  beat_queue [$];
  int     beat_count;
  int     accepted_beats;
  int     accepted_records;
  longint accept_cycle [int];
  int     gap_percent;
  bit     driver_hold;
  int     presented_id;
  int     built_id;
  int     built_epoch;
  int     built_generation;
  int     built_version;
  logic [511:0] built_data;

  // the core's format table as far as the bench knows it
  kind_t      core_kind [8];
  bit         core_changing [8];
  kind_t      core_next [8];
  int         core_transition [8];
  int         transition_count;
  int         config_version;
  int         generation;
  bit         epoch_error_expected;

  // the APB registers as written
  logic [1:0]  apb_format [8];
  logic [31:0] apb_hash0;
  logic [31:0] apb_hash1;
  logic [3:0]  apb_watermark;

  // synchronizer images, one stage more than the synchronizer itself, so that
  // stage2 is 0 exactly while the logic behind it is in reset
  logic core_stage0;
  logic core_stage1;
  logic core_stage2;
  bit   core_judging;
  bit   core_was_reset;
  int   since_release;
  int   reset_cycles;
  logic apb_stage0;
  logic apb_stage1;
  logic apb_stage2;
  bit   apb_judging;

  // in scan test the pins bypass both synchronizers, so stage2 takes the pin itself
  function automatic logic core_stage_next();
    return test_mode ? rst_n : core_stage1;
  endfunction

  function automatic logic apb_stage_next();
    return test_mode ? presetn : apb_stage1;
  endfunction

  // status fields may lag the core by 40 pclk cycles
  realtime      status_settles;

  // fabric state
  int           fab_ready_mode;
  int           fab_ready_percent;
  int           fab_ready_run;
  int           fab_low_percent;
  bit           fab_hold;
  logic [325:0] fab_held;
  bit           beat0_pending;
  logic [33:0]  beat0_line;
  logic [255:0] beat0_data;
  logic [31:0]  beat0_enables;
  int           fabric_idle;
  int           lines_out;
  int           beats_out;
  realtime      last_clk_edge;
  realtime      last_pclk_edge;

  // latency probe
  bit          latency_armed;
  logic [33:0] latency_line;
  longint      latency_seen_cycle;

  // fabric copies of watched lines
  int          watch_count [logic [33:0]];
  logic [15:0] watch_mask [logic [33:0]];

  // power window
  bit           counting;
  bit           in_window;
  int           virus_start_beat;
  int           virus_end_beat;
  realtime      window_start_ns;
  realtime      window_end_ns;
  longint       window_start_cycle;
  longint       window_end_cycle;
  int           window_start_records;
  int           window_end_records;
  int           window_start_lines;
  int           window_end_lines;
  logic [511:0] exp_previous;
  logic [255:0] fab_previous;
  logic [511:0] exp_toggled;
  longint       exp_self;
  longint       exp_coupling;
  longint       exp_class [1:6];
  longint       fab_self;
  longint       fab_coupling;
  longint       fab_class [1:6];
  bit           glitch_check;
  bit           pclk_stopped;

  // line rate watch
  bit           rate_check;
  int           rate_base_id;
  int           rate_first_id;
  int           rate_last_id;
  int           rate_completes [int];
  bit           rate_lines [logic [33:0]];
  longint       rate_complete_cycle [$];
  int           rate_due;
  int           rate_started;


  // clocks: clk from +period_ns, pclk at 10 ns with its own phase
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.943;
    clk_high_ns = $floor(clk_period_ns * 500.0) / 1000.0;
    clk = 0;
    forever begin
      #(clk_period_ns - clk_high_ns);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  end

  initial begin
    pclk = 0;
    #3.217;
    forever begin
      pclk = !pclk_stopped;
      #5.0;
      pclk = 0;
      #5.0;
    end
  end

  // outputs change only at their clock edge
  always @(exp_ready)
    if (core_judging && $realtime != last_clk_edge)
      error("exp_ready changed between clock edges");

  always @(fab_valid or fab_addr or fab_data or fab_be or fab_last)
    if (core_judging && $realtime != last_clk_edge)
      error("a fabric output changed between clock edges");

  always @(apb_prdata or apb_pready or apb_pslverr)
    if (apb_judging && $realtime != last_pclk_edge)
      error("an APB output changed between pclk edges");

  // exp_ready never follows exp_valid within a cycle
  always @(negedge clk)
    if (core_judging && glitch_check && chance(25)) begin
      logic ready_then;
      ready_then = exp_ready;
      exp_valid_glitch = 1;
      #(clk_period_ns * 0.1);
      if (exp_ready !== ready_then)
        error("exp_ready changed when exp_valid changed");
      exp_valid_glitch = 0;
    end

  // transitions follow the reference paper on data encoding for NoC interconnects, section III.
  // self transitions are bits that toggle, and coupling transitions are adjacent pairs that switch in
  // opposite directions. class k counts the middle wires of three-wire windows in crosstalk class k,
  // which leaves out the two edge wires.
  function automatic void count_transitions(logic [511:0] previous, logic [511:0] after, int width,
                                            ref longint self_count, ref longint coupling_count,
                                            ref longint class_count [1:6]);
    logic [511:0] rising;
    logic [511:0] falling;
    logic [511:0] moving;
    logic [511:0] valid;
    logic [511:0] middle;
    logic [511:0] left_same;
    logic [511:0] left_opposite;
    logic [511:0] left_still;
    logic [511:0] right_same;
    logic [511:0] right_opposite;
    logic [511:0] right_still;
    valid = width == 512 ? '1 : ((512'd1 << width) - 1);
    rising = ~previous & after & valid;
    falling = previous & ~after & valid;
    moving = rising | falling;
    self_count += $countones(moving);
    coupling_count += $countones(((rising & (falling >> 1)) | (falling & (rising >> 1))) & (valid >> 1));
    middle = (valid >> 1) & ~512'd1;
    left_same = (rising & (rising << 1)) | (falling & (falling << 1));
    left_opposite = (rising & (falling << 1)) | (falling & (rising << 1));
    left_still = moving & ~(moving << 1);
    right_same = (rising & (rising >> 1)) | (falling & (falling >> 1));
    right_opposite = (rising & (falling >> 1)) | (falling & (rising >> 1));
    right_still = moving & ~(moving >> 1);
    class_count[1] += $countones(~moving & middle);
    class_count[2] += $countones(left_same & right_same & middle);
    class_count[3] += $countones(((left_same & right_still) | (left_still & right_same)) & middle);
    class_count[4] += $countones(((left_still & right_still) | (left_same & right_opposite) |
                                  (left_opposite & right_same)) & middle);
    class_count[5] += $countones(((left_still & right_opposite) | (left_opposite & right_still)) & middle);
    class_count[6] += $countones(left_opposite & right_opposite & middle);
  endfunction

  // core reset as seen inside
  function automatic void core_reset_inside();
    model.clear();
    generation++;
    beat0_pending = 0;
    fab_hold = 0;
    latency_armed = 0;
    epoch_error_expected = 0;
    for (int i = 0; i < 8; i++) begin
      core_kind[i] = kind_t'(i % 4);
      if (apb_format[i] != 2'(i % 4)) begin
        core_changing[i] = 1;
        core_next[i] = kind_t'(apb_format[i]);
        core_transition[i] = ++transition_count;
      end else
        core_changing[i] = 0;
    end
    config_version++;
  endfunction

  function automatic void apb_reset_inside();
    for (int i = 0; i < 8; i++)
      apb_format[i] = 2'(i % 4);
    apb_hash0 = 32'h1;
    apb_hash1 = 32'h2;
    apb_watermark = 4'h2;
  endfunction

  // lane data that carries the epoch tag in bits 19:16 and 3:0 of every dword
  function automatic logic [31:0] tagged_half_pair(logic [3:0] low, logic [3:0] high, int component);
    logic [15:0] half;
    logic [3:0]  nibble;
    nibble = component % 2 == 0 ? low : high;
    half = {1'(random_below(2)), 5'(1 + random_below(30)), 6'(random_below(64)), nibble};
    return {half[15], 8'(int'(half[14:10]) + 112), half[9:0], 1'b0, 12'(random_below(4096))};
  endfunction

  function automatic logic [31:0] unit_value(int code, int scale);
    return real_to_fp32(real'(code) / real'(scale));
  endfunction

  function automatic logic [31:0] free_value();
    case (random_below(10))
      0: return 32'h7fc0_0000 | 32'(random_below(1 << 20));
      1: return 32'h4040_0000;
      2: return 32'hc0a0_0000;
      3: return 32'hff80_0000;
      default: return real_to_fp32((real'(random_below(2001)) - 1000.0) / 900.0);
    endcase
  endfunction

  function automatic logic [127:0] tagged_lane(kind_t kind, logic [7:0] tag);
    logic [127:0] lane;
    for (int c = 0; c < 4; c++) begin
      logic [3:0] nibble;
      nibble = c < 2 ? tag[3:0] : tag[7:4];
      case (kind)
          KIND_FP32:
            lane[32*c +: 32] = {12'(random_below(4096)), tag[7:4], 12'(random_below(4096)), tag[3:0]};
          KIND_FP16:
            lane[32*c +: 32] = tagged_half_pair(tag[3:0], tag[7:4], c);
          KIND_UNORM8:
            lane[32*c +: 32] = c % 2 == 0 ? unit_value({random_below(16), nibble} & 8'hff, 255) : free_value();
          default:
            lane[32*c +: 32] = c % 2 == 0 ? unit_value((random_below(15) - 7) * 16 + int'(nibble), 127) : free_value();
        endcase
    end
    return lane;
  endfunction

  function automatic logic [511:0] build_beat(beat_t beat);
    logic [511:0] data;
    kind_t        kind;
    if (beat.raw)
      return beat.data;
    kind = core_kind[beat.format];
    if (core_changing[beat.format] && !beat.ambiguous)
      $fatal(1, "beat %0d uses format entry %0d while it changes", beat.id, beat.format);
    for (int lane = 0; lane < 4; lane++)
      data[128*lane +: 128] = tagged_lane(kind, model.tag());
    return data;
  endfunction

  // a beat taken by the ingress
  function automatic void take_export_beat();
    beat_t beat;
    logic [2:0] entry;
    beat = beat_queue.pop_front();
    if (beat.id != presented_id)
      $fatal(1, "the driver presented beat %0d but beat %0d is at the head", presented_id, beat.id);
    entry = exp_format;
    if (beat.wrong_epoch)
      epoch_error_expected = 1;
    if (exp_lane_mask != 0 && core_changing[entry]) begin
      if (!beat.ambiguous)
        $fatal(1, "beat %0d taken while format entry %0d changes", beat.id, entry);
      model.take_ambiguous_beat(beat.id, exp_lane_mask, exp_addr, exp_data, core_kind[entry], core_next[entry],
                                core_transition[entry], exp_fence, !beat.raw);
    end else
      model.take_beat(exp_lane_mask, exp_addr, exp_data, core_kind[entry], exp_fence, !beat.raw);
    accepted_beats++;
    accepted_records += $countones(exp_lane_mask);
    accept_cycle[beat.id] = cycle;
    if (rate_completes.exists(beat.id))
      repeat (rate_completes[beat.id])
        rate_complete_cycle.push_back(cycle);
    if (counting && beat.id == virus_start_beat) begin
      in_window = 1;
      exp_toggled = 0;
      window_start_ns = $realtime;
      window_start_cycle = cycle;
      window_start_records = accepted_records;
      window_start_lines = lines_out;
    end
    if (counting && beat.id == virus_end_beat) begin
      in_window = 0;
      window_end_ns = $realtime;
      window_end_cycle = cycle;
      window_end_records = accepted_records;
      window_end_lines = lines_out;
    end
  endfunction

  function automatic void take_fabric_beat();
    logic [33:0] line;
    line = fab_addr[34:1];
    beats_out++;
    if (fab_last != fab_addr[0])
      error($sformatf("fab_last is %0d on beat %0d of line %h", fab_last, fab_addr[0], line));
    if (!fab_addr[0]) begin
      if (beat0_pending)
        error($sformatf("beat 0 of line %h follows beat 0 of line %h", line, beat0_line));
      beat0_pending = 1;
      if (rate_lines.exists(line))
        rate_started++;
      beat0_line = line;
      beat0_data = fab_data;
      beat0_enables = fab_be;
      if (latency_armed && line == latency_line) begin
        latency_seen_cycle = cycle;
        latency_armed = 0;
      end
    end else begin
      if (!beat0_pending || beat0_line != line)
        error($sformatf("beat 1 of line %h without its beat 0", line));
      else
        model.observe_line(line, {fab_be, beat0_enables}, {fab_data, beat0_data});
      if (watch_count.exists(line)) begin
        watch_count[line]++;
        watch_mask[line] |= model.dword_mask({fab_be, beat0_enables});
      end
      beat0_pending = 0;
      lines_out++;
    end
  endfunction

  // everything on clk
  always @(posedge clk) begin
    bit in_reset;
    cycle++;
    model.now = cycle;
    last_clk_edge = $realtime;
    in_reset = !core_stage2;
    if (in_reset && !core_was_reset) begin
      core_judging = 1;
      core_reset_inside();
    end
    if (!in_reset && core_was_reset) begin
      since_release = 1;
      status_settles = $realtime + 400.0;
    end
    else if (since_release > 0)
      since_release++;
    core_was_reset = in_reset;
    reset_cycles = in_reset ? reset_cycles + 1 : 0;

    if (core_judging) begin
      if (in_reset && exp_ready)
        error($sformatf("exp_ready is 1 in cycle %0d after the reset asserted inside", reset_cycles));
      if (in_reset && fab_valid)
        error($sformatf("fab_valid is 1 in cycle %0d after the reset asserted inside", reset_cycles));
      if (since_release > 0) begin
        if (exp_ready)
          since_release = 0;
        else if (since_release >= 5) begin
          error("exp_ready did not rise within 4 cycles of the reset release");
          since_release = 0;
        end
      end

      if (fab_hold && !in_reset) begin
        if (!fab_valid)
          error("fab_valid fell before its beat was taken");
        else if ({fab_addr, fab_data, fab_be, fab_last} != fab_held)
          error("a fabric beat changed before it was taken");
      end
      fab_hold = fab_valid && !fab_ready && !in_reset;
      fab_held = {fab_addr, fab_data, fab_be, fab_last};
      // a complete line is due at the fabric 14 cycles after its last record
      if (rate_check && !in_reset) begin
        while (rate_complete_cycle.size() > 0 && rate_complete_cycle[0] + 14 <= cycle) begin
          void'(rate_complete_cycle.pop_front());
          rate_due++;
        end
        if (!fab_valid && rate_due > rate_started)
          error($sformatf("fabric idle with %0d complete lines waiting", rate_due - rate_started));
        if (exp_valid && !exp_ready && presented_id >= rate_first_id && presented_id <= rate_last_id)
          error($sformatf("beat %0d refused", presented_id - rate_base_id));
      end
      if (fab_valid && fab_ready && !in_reset)
        take_fabric_beat();
      fabric_idle = fab_valid ? 0 : fabric_idle + 1;

      if (exp_valid && exp_ready && !in_reset)
        take_export_beat();

      if (in_window) begin
        count_transitions(exp_previous, exp_data, 512, exp_self, exp_coupling, exp_class);
        count_transitions({256'b0, fab_previous}, {256'b0, fab_data}, 256, fab_self, fab_coupling, fab_class);
        exp_toggled |= exp_previous ^ exp_data;
      end
      exp_previous = exp_data;
      fab_previous = fab_data;
    end

    // next export beat
    if (beat_queue.size() > 0 && !driver_hold) begin
      beat_t head;
      head = beat_queue[0];
      if (built_id != head.id || built_epoch != model.current || built_generation != generation ||
          built_version != config_version) begin
        built_data = build_beat(head);
        built_id = head.id;
        built_epoch = model.current;
        built_generation = generation;
        built_version = config_version;
      end
      presented_id = head.id;
      exp_valid_drive <= !chance(gap_percent);
      exp_lane_mask <= head.lane_mask;
      exp_addr <= head.address;
      exp_format <= head.format;
      exp_fence <= head.fence;
      exp_data <= built_data;
      exp_epoch <= head.wrong_epoch ? model.label() + 4'd1 : model.label();
    end else begin
      exp_valid_drive <= 0;
      presented_id = -1;
    end

    // fabric ready
    case (fab_ready_mode)
      0: fab_ready <= 0;
      1: fab_ready <= 1;
      default: begin
        if (fab_ready_run == 0) begin
          if (chance(fab_ready_percent))
            fab_ready_run = 1 + random_below(24);
          else
            fab_ready_run = -(1 + (chance(fab_low_percent) ? 120 + random_below(120) : random_below(12)));
        end
        fab_ready <= fab_ready_run > 0;
        fab_ready_run += fab_ready_run > 0 ? -1 : 1;
      end
    endcase

    core_stage0 <= rst_n;
    core_stage1 <= core_stage0;
    core_stage2 <= core_stage_next();

    if (cycle >= cycle_limit) begin
      error($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
      verdict();
    end
  end

  // everything on pclk
  always @(posedge pclk) begin
    bit in_reset;
    last_pclk_edge = $realtime;
    in_reset = !apb_stage2;
    if (in_reset && !apb_judging)
      apb_judging = 1;
    if (!apb_stage_next() && apb_stage2)
      apb_reset_inside();
    if (apb_stage_next() && !apb_stage2)
      status_settles = $realtime + 400.0;
    apb_stage0 <= presetn;
    apb_stage1 <= apb_stage0;
    apb_stage2 <= apb_stage_next();
  end

  // apb_pready and apb_prdata are judged between edges, where the master's
  // inputs and the outputs have settled
  always @(negedge pclk) begin
    if (apb_judging) begin
      if (!apb_stage2 && apb_pready)
        error("apb_pready is 1 while the APB logic is in reset");
      if (!(apb_psel && apb_penable && !apb_pwrite) && apb_prdata != 0)
        error($sformatf("apb_prdata is %h outside a read access (psel %0d, penable %0d, pwrite %0d)", apb_prdata,
                        apb_psel, apb_penable, apb_pwrite));
    end
  end

  // stimulus helpers

  function automatic logic [33:0] line_at(int slice, int set, int index);
    return (34'(index) << 20) | (34'(set) << 2) | 34'(slice);
  endfunction

  function automatic logic [37:0] dword_at(logic [33:0] line, int dword);
    return {line, 4'(dword)};
  endfunction

  function automatic logic [151:0] lanes(logic [37:0] a0, logic [37:0] a1 = '0, logic [37:0] a2 = '0,
                                         logic [37:0] a3 = '0);
    return {a3, a2, a1, a0};
  endfunction

  function automatic int queue_beat(logic [3:0] lane_mask, logic [151:0] address, logic [2:0] format, bit fence,
                                    bit ambiguous = 0, bit wrong_epoch = 0);
    beat_t beat;
    beat = '0;
    beat.id = beat_count++;
    beat.lane_mask = lane_mask;
    beat.address = address;
    beat.format = format;
    beat.fence = fence;
    beat.ambiguous = ambiguous;
    beat.wrong_epoch = wrong_epoch;
    beat_queue.push_back(beat);
    return beat.id;
  endfunction

  function automatic int queue_raw(logic [3:0] lane_mask, logic [151:0] address, logic [2:0] format,
                                   logic [511:0] data, bit fence, bit ambiguous = 0);
    beat_t beat;
    beat = '0;
    beat.id = beat_count++;
    beat.lane_mask = lane_mask;
    beat.address = address;
    beat.format = format;
    beat.fence = fence;
    beat.raw = 1;
    beat.data = data;
    beat.ambiguous = ambiguous;
    beat_queue.push_back(beat);
    return beat.id;
  endfunction

  function automatic int queue_record(logic [2:0] format, logic [37:0] address, bit fence = 0);
    return queue_beat(4'b0001, lanes(address), format, fence);
  endfunction

  function automatic int queue_fence();
    return queue_beat(4'b0000, '0, FP32_ENTRY, 1);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_accepted(int id);
    while (!accept_cycle.exists(id))
      @(posedge clk);
  endtask

  // drop the waiting beats without racing the driver
  task automatic withdraw_beats();
    driver_hold = 1;
    repeat (2)
      @(posedge clk);
    beat_queue.delete();
  endtask

  task automatic wait_queue_empty();
    while (beat_queue.size() > 0)
      @(posedge clk);
  endtask

  // no fabric beat for a while, with fab_ready held at 1
  task automatic quiesce(int idle = 200);
    int mode;
    wait_queue_empty();
    mode = fab_ready_mode;
    fab_ready_mode = 1;
    @(posedge clk);
    fabric_idle = 0;
    while (fabric_idle < idle)
      @(posedge clk);
    fab_ready_mode = mode;
  endtask

  task automatic drain();
    void'(queue_fence());
    quiesce();
    model.verify_closed();
  endtask

  // APB master

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] read_value,
                              output bit slverr, output bit completed, input bit at_edge = 0);
    if (!at_edge)
      @(posedge pclk);
    apb_psel <= 1;
    apb_penable <= 0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= value;
    @(posedge pclk);
    apb_penable <= 1;
    completed = 0;
    read_value = 0;
    slverr = 0;
    for (int waits = 0; waits < 8; waits++) begin
      @(posedge pclk);
      if (!apb_stage2)
        break;
      if (apb_pready) begin
        completed = 1;
        read_value = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      if (waits == 0)
        error($sformatf("APB transfer to %h did not complete in its first access cycle", address));
    end
    if (!completed && apb_stage2)
      error($sformatf("APB transfer to %h never completed", address));
    apb_psel <= 0;
    apb_penable <= 0;
    apb_pwrite <= 0;
    if (completed && write && !slverr)
      apb_written(address, value);
  endtask

  function automatic void apb_written(logic [11:0] address, logic [31:0] value);
    if (address[1:0] != 0)
      return;
    status_settles = $realtime + 400.0;
    if (address >= 12'h010 && address <= 12'h02c)
      apb_format[(address - 12'h010) >> 2] = value[1:0];
    if (address == HASH0_OFFSET)
      apb_hash0 = value;
    if (address == HASH1_OFFSET)
      apb_hash1 = value;
    if (address == WATERMARK_OFFSET)
      apb_watermark = value[3:0];
    for (int i = 0; i < 8; i++)
      if (kind_t'(apb_format[i]) != core_kind[i]) begin
        if (core_changing[i] && core_next[i] != kind_t'(apb_format[i]))
          $fatal(1, "format entry %0d written again before the core took the last value", i);
        if (!core_changing[i]) begin
          core_changing[i] = 1;
          core_next[i] = kind_t'(apb_format[i]);
          core_transition[i] = ++transition_count;
        end
      end
    config_version++;
    // a write that completes on the edge where the reset asserts inside is cleared at once,
    // though its bundle may still reach the core
    if (!apb_stage_next() && apb_stage2)
      apb_reset_inside();
  endfunction

  task automatic apb_write(logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    logic [31:0] unused;
    bit          slverr;
    bit          completed;
    apb_transfer(1, address, value, unused, slverr, completed);
    if (completed && slverr != expect_error)
      error($sformatf("APB write to %h: pslverr %0d, expected %0d", address, slverr, expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] value, input bit expect_error = 0);
    bit slverr;
    bit completed;
    apb_transfer(0, address, 0, value, slverr, completed);
    if (completed && slverr != expect_error)
      error($sformatf("APB read of %h: pslverr %0d, expected %0d", address, slverr, expect_error));
    if (completed && slverr && value != 0)
      error($sformatf("APB read of %h with pslverr returned %h", address, value));
  endtask

  function automatic bit register_value(logic [11:0] address, output logic [31:0] value);
    value = 0;
    if (address == ID_OFFSET)
      value = ID_VALUE;
    else if (address >= 12'h010 && address <= 12'h02c)
      value = {30'b0, apb_format[(address - 12'h010) >> 2]};
    else if (address == HASH0_OFFSET)
      value = apb_hash0;
    else if (address == HASH1_OFFSET)
      value = apb_hash1;
    else if (address == WATERMARK_OFFSET)
      value = {28'b0, apb_watermark};
    else
      return 0;
    return 1;
  endfunction

  task automatic apb_check(logic [11:0] address);
    logic [31:0] value;
    logic [31:0] expected;
    apb_read(address, value);
    if (register_value(address, expected) && value != expected)
      error($sformatf("APB read of %h gave %h, expected %h", address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    apb_read(STATUS_OFFSET, value);
    if (value[31:3] != 0)
      error($sformatf("STATUS reads %h, bits 31:3 must be 0", value));
  endtask

  task automatic settle_status();
    while ($realtime < status_settles)
      @(posedge pclk);
  endtask

  // the core has taken the register set once PENDING reads 0 with LOADED 1
  task automatic wait_loaded(int limit = 120);
    logic [31:0] status;
    settle_status();
    for (int tries = 0; tries < limit; tries++) begin
      read_status(status);
      if (!status[0] && status[1] && core_stage2) begin
        confirm_config();
        return;
      end
    end
    error($sformatf("STATUS still %h: the core never took the register set", status));
    verdict();
  endtask

  function automatic void confirm_config();
    for (int i = 0; i < 8; i++) begin
      core_kind[i] = kind_t'(apb_format[i]);
      core_changing[i] = 0;
    end
    config_version++;
  endfunction

  task automatic pulse_core_reset(int cycles = 8);
    @(posedge clk);
    #(clk_period_ns * (0.15 + 0.7 * real'(random_below(100)) / 100.0));
    rst_n = 0;
    #(clk_period_ns * cycles);
    rst_n = 1;
  endtask

  task automatic pulse_apb_reset(int cycles = 4);
    @(posedge pclk);
    #(1.0 + 8.0 * real'(random_below(100)) / 100.0);
    presetn = 0;
    #(10.0 * cycles);
    presetn = 1;
  endtask

  task automatic start_up();
    rst_n = 0;
    presetn = 0;
    #(clk_period_ns * 8);
    rst_n = 1;
    #(40.0 - clk_period_ns * 8);
    presetn = 1;
    wait_cycles(12);
    lone_reset = 0;
  endtask

  task automatic verdict();
    if (beat0_pending)
      error($sformatf("line %h ended after its beat 0", beat0_line));
    $display("FIGURE cycles %0d", cycle);
    $display("records %0d, beats %0d, fabric beats %0d, fabric lines %0d, epochs verified %0d, empty lines %0d",
             model.records_taken, accepted_beats, beats_out, lines_out, model.epochs_verified, model.empty_lines);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %s: %0d errors, first: %s", test_name, total_errors(),
               first_error != "" ? first_error : "see the model's errors above");
    $finish;
  endtask

  // the core has drained; status and verdict
  task automatic finish_run();
    logic [31:0] status;
    drain();
    wait_loaded();
    read_status(status);
    if (status[2] != epoch_error_expected)
      error($sformatf("STATUS.EPOCH_ERR is %0d, expected %0d", status[2], epoch_error_expected));
    apb_check(ID_OFFSET);
    verdict();
  endtask

  // conversion corners, checked against the model first
  task automatic check_model();
    logic [31:0] fp16_cases [40][2] = '{
      '{32'h3f80_0000, 32'h3c00}, '{32'hc000_0000, 32'hc000}, '{32'h477f_e000, 32'h7bff},
      '{32'h477f_efff, 32'h7bff}, '{32'h477f_f000, 32'h7c00}, '{32'hc77f_f000, 32'hfc00},
      '{32'h5015_02f9, 32'h7c00}, '{32'h3f80_1000, 32'h3c00}, '{32'h3f80_3000, 32'h3c02},
      '{32'h3f80_1001, 32'h3c01}, '{32'h3fff_e000, 32'h3fff}, '{32'h3fff_f000, 32'h4000},
      '{32'h3880_0000, 32'h0400}, '{32'h387f_c000, 32'h03ff}, '{32'h387f_e000, 32'h0400},
      '{32'h3380_0000, 32'h0001}, '{32'h3300_0000, 32'h0000}, '{32'h3300_0001, 32'h0001},
      '{32'h33c0_0000, 32'h0002}, '{32'h3340_0000, 32'h0001}, '{32'hb380_0000, 32'h8001},
      '{32'h3280_0000, 32'h0000}, '{32'hb280_0000, 32'h8000}, '{32'h0000_0001, 32'h0000},
      '{32'h807f_ffff, 32'h8000}, '{32'h0000_0000, 32'h0000}, '{32'h8000_0000, 32'h8000},
      '{32'h7f80_0000, 32'h7c00}, '{32'hff80_0000, 32'hfc00}, '{32'h7fc0_0000, 32'h7e00},
      '{32'h7f80_0001, 32'h7e00}, '{32'hffc0_0000, 32'hfe00}, '{32'hff80_0001, 32'hfe00},
      '{32'h7fff_ffff, 32'h7e00}, '{32'h42aa_afff, 32'h5555}, '{32'hbd55_5000, 32'haaaa},
      '{32'h42aa_a000, 32'h5555}, '{32'hbd55_4000, 32'haaaa}, '{32'h5555_5555, 32'h7c00},
      '{32'haaaa_aaaa, 32'h8000}};
    logic [31:0] byte_cases [12][3] = '{
      '{32'h3f00_0000, 32'h80, 32'h40}, '{32'hbf00_0000, 32'h00, 32'hc0}, '{32'h3f80_0000, 32'hff, 32'h7f},
      '{32'hbf80_0000, 32'h00, 32'h81}, '{32'h7fc0_0000, 32'h00, 32'h00}, '{32'h3e80_0000, 32'h40, 32'h20},
      '{32'h3eff_ffff, 32'h7f, 32'h3f}, '{32'hff80_0000, 32'h00, 32'h81}, '{32'h7f80_0000, 32'hff, 32'h7f},
      '{32'h8000_0000, 32'h00, 32'h00}, '{32'h4000_0000, 32'hff, 32'h7f}, '{32'hbe80_0000, 32'h00, 32'he0}};
    foreach (fp16_cases[i])
      if (fp32_to_fp16(fp16_cases[i][0]) != fp16_cases[i][1][15:0])
        error($sformatf("model: FP16 of %h is %h, expected %h", fp16_cases[i][0], fp32_to_fp16(fp16_cases[i][0]),
                        fp16_cases[i][1][15:0]));
    foreach (byte_cases[i]) begin
      if (fp32_to_unorm8(byte_cases[i][0]) != byte_cases[i][1][7:0])
        error($sformatf("model: UNORM8 of %h is %h", byte_cases[i][0], fp32_to_unorm8(byte_cases[i][0])));
      if (fp32_to_snorm8(byte_cases[i][0]) != byte_cases[i][2][7:0])
        error($sformatf("model: SNORM8 of %h is %h", byte_cases[i][0], fp32_to_snorm8(byte_cases[i][0])));
    end
    if (real_to_fp32(0.5) != 32'h3f00_0000 || real_to_fp32(-3.0) != 32'hc040_0000)
      error("model: real_to_fp32 is wrong");
  endtask

  // formats: every conversion corner, misaligned records, later lanes winning
  task automatic test_formats();
    logic [31:0] fp32_values [] = '{32'h7fc0_1234, 32'hffbf_ffff, 32'h7f80_0000, 32'hff80_0000, 32'h0000_0001,
                                    32'h807f_ffff, 32'h8000_0000, 32'h0000_0000, 32'h3f80_0000, 32'h1234_5678,
                                    32'hdead_beef, 32'h7fff_ffff, 32'h0080_0000, 32'h4b7f_ffff, 32'hc2aa_aaab,
                                    32'h0000_ffff};
    logic [31:0] fp16_values [] = '{32'h3f80_0000, 32'hc000_0000, 32'h477f_e000, 32'h477f_efff, 32'h477f_f000,
                                    32'hc77f_f000, 32'h5015_02f9, 32'hd015_02f9, 32'h3f80_1000, 32'h3f80_3000,
                                    32'h3f80_1001, 32'h3f80_2fff, 32'h3fff_e000, 32'h3fff_f000, 32'h3880_0000,
                                    32'h387f_c000, 32'h387f_e000, 32'h3380_0000, 32'h3300_0000, 32'h3300_0001,
                                    32'h33c0_0000, 32'h3340_0000, 32'hb380_0000, 32'h3280_0000, 32'hb280_0000,
                                    32'h0000_0001, 32'h807f_ffff, 32'h0000_0000, 32'h8000_0000, 32'h7f80_0000,
                                    32'hff80_0000, 32'h7fc0_0000, 32'h7f80_0001, 32'hffc0_0000, 32'hff80_0001,
                                    32'h7fff_ffff, 32'h42aa_afff, 32'hbd55_5000, 32'h5555_5555, 32'haaaa_aaaa,
                                    32'h387f_dfff, 32'hb87f_e000, 32'h3d4c_cccd, 32'hc1c8_0000};
    logic [31:0] byte_values [] = '{32'h0000_0000, 32'h8000_0000, 32'hbf80_0000, 32'h3f80_0000, 32'h4000_0000,
                                    32'hc000_0000, 32'h7f80_0000, 32'hff80_0000, 32'h7fc0_0000, 32'hffc0_0000,
                                    32'h3f00_0000, 32'hbf00_0000, 32'h3f00_0001, 32'h3eff_ffff, 32'hbf00_0001,
                                    32'hbeff_ffff, 32'h3e80_0000, 32'hbe80_0000, 32'h3b80_8081, 32'h3c01_0204,
                                    32'h3a83_126f, 32'h3b03_126f, 32'h0000_0001, 32'h3f7f_ffff, 32'hbf7f_ffff,
                                    32'h3f7e_0000, 32'h3c80_0000, 32'h3dcc_cccd};
    logic [33:0] base;
    logic [511:0] data;
    int value_index;

    // binary32 passes unchanged, at misaligned dword addresses
    base = line_at(0, 3, 1);
    for (int b = 0; b < 4; b++) begin
      for (int lane = 0; lane < 4; lane++)
        for (int c = 0; c < 4; c++)
          data[128*lane + 32*c +: 32] = fp32_values[(4 * b + lane + c) % fp32_values.size()];
      void'(queue_raw(4'hf, lanes(dword_at(base + 34'(b), 1), dword_at(base + 34'(b), 6), dword_at(base + 34'(b), 11),
                                  dword_at(base + 34'(b), 15)), b % 2 == 0 ? 3'd0 : 3'd4, data, 0));
    end
    for (int lane = 0; lane < 4; lane++)
      for (int c = 0; c < 4; c++)
        data[128*lane + 32*c +: 32] = 32'h0101_0101 * (4 * lane + c + 1);
    void'(queue_raw(4'b1111, lanes(dword_at(base + 34'd8, 4), dword_at(base + 34'd8, 5), dword_at(base + 34'd8, 7),
                                   dword_at(base + 34'd8, 0)), 3'd0, data, 0));
    void'(queue_raw(4'b1010, lanes(dword_at(base + 34'd9, 4), dword_at(base + 34'd9, 8), dword_at(base + 34'd9, 12),
                                   dword_at(base + 34'd9, 9)), 3'd4, data, 1));
    quiesce();
    model.verify_closed();

    // binary16, rounding and special values
    base = line_at(1, 7, 2);
    value_index = 0;
    for (int b = 0; b < 6; b++) begin
      for (int lane = 0; lane < 4; lane++)
        for (int c = 0; c < 4; c++)
          data[128*lane + 32*c +: 32] = fp16_values[(value_index++) % fp16_values.size()];
      void'(queue_raw(4'hf, lanes(dword_at(base + 34'(b / 2), 8 * (b % 2) + 1), dword_at(base + 34'(b / 2), 8 * (b % 2) + 2),
                                  dword_at(base + 34'(b / 2), 8 * (b % 2) + 5), dword_at(base + 34'(b / 2), 8 * (b % 2) + 7)),
                      b % 2 == 0 ? 3'd1 : 3'd5, data, 0));
    end
    data = {4{fp16_values[4], fp16_values[8], fp16_values[9], fp16_values[20]}};
    void'(queue_raw(4'b0111, lanes(dword_at(base + 34'd5, 3), dword_at(base + 34'd5, 2), dword_at(base + 34'd5, 9)),
                    3'd1, data, 1));
    quiesce();
    model.verify_closed();

    // UNORM8 and SNORM8 clamps, NaN and exact halves
    for (int kind = 2; kind < 4; kind++) begin
      base = line_at(kind, 11, 3);
      value_index = 0;
      for (int b = 0; b < 4; b++) begin
        for (int lane = 0; lane < 4; lane++)
          for (int c = 0; c < 4; c++)
            data[128*lane + 32*c +: 32] = byte_values[(value_index++) % byte_values.size()];
        void'(queue_raw(4'hf, lanes(dword_at(base, 4 * b), dword_at(base, 4 * b + 1), dword_at(base, 4 * b + 2),
                                    dword_at(base, 4 * b + 3)), 3'(b % 2 == 0 ? kind : kind + 4), data, 0));
      end
      data = {byte_values[10], byte_values[11], byte_values[12], byte_values[13],
              byte_values[0], byte_values[1], byte_values[2], byte_values[3],
              byte_values[4], byte_values[5], byte_values[6], byte_values[7],
              byte_values[8], byte_values[9], byte_values[14], byte_values[15]};
      void'(queue_raw(4'b1101, lanes(dword_at(base + 34'd1, 5), dword_at(base + 34'd1, 5), dword_at(base + 34'd1, 5),
                                     dword_at(base + 34'd1, 6)), 3'(kind), data, 0));
      void'(queue_fence());
      quiesce();
      model.verify_closed();
    end

    // one line written in every format, in order
    base = line_at(3, 13, 4);
    for (int lane = 0; lane < 4; lane++)
      for (int c = 0; c < 4; c++)
        data[128*lane + 32*c +: 32] = fp16_values[(7 * lane + 3 * c) % fp16_values.size()];
    void'(queue_raw(4'hf, lanes(dword_at(base, 0), dword_at(base, 4), dword_at(base, 8), dword_at(base, 12)), 3'd0,
                    data, 0));
    void'(queue_raw(4'b0011, lanes(dword_at(base, 2), dword_at(base, 9)), 3'd1, data, 0));
    void'(queue_raw(4'b0101, lanes(dword_at(base, 3), dword_at(base, 0), dword_at(base, 10)), 3'd2, data, 0));
    void'(queue_raw(4'b1000, lanes(0, 0, 0, dword_at(base, 15)), 3'd7, data, 1));
    quiesce();
    model.verify_closed();

    // the same corners under fabric back-pressure
    fab_ready_mode = 2;
    base = line_at(2, 17, 5);
    for (int b = 0; b < 16; b++) begin
      for (int lane = 0; lane < 4; lane++)
        for (int c = 0; c < 4; c++)
          data[128*lane + 32*c +: 32] = fp16_values[(16 * b + 4 * lane + c) % fp16_values.size()];
      void'(queue_raw(4'hf, lanes(dword_at(base + 34'(b), 0), dword_at(base + 34'(b), 4),
                                  dword_at(base + 34'(b), 8), dword_at(base + 34'(b), 12)), 3'(b % 8), data, 0));
    end
    drain();

    // beats held in the ingress across FORMAT writes
    format_take_cases();
    finish_run();
  endtask

  // random traffic with locality
  task automatic test_random(int seed);
    logic [33:0] pool [40];
    int          beats;
    for (int i = 0; i < 40; i++)
      pool[i] = line_at(random_below(4), random_below(6), random_below(4));
    if (seed % 2 == 0) begin
      apb_write(HASH0_OFFSET, 32'(random64()) | 32'h1);
      apb_write(HASH1_OFFSET, 32'(random64()) | 32'h2);
      apb_write(WATERMARK_OFFSET, 32'(random_below(8)));
      wait_loaded();
    end
    fab_ready_mode = 2;
    fab_ready_percent = 70;
    fab_low_percent = 6;
    gap_percent = 12;
    beats = 2400;
    for (int b = 0; b < beats; b++) begin
      logic [3:0]   mask;
      logic [151:0] address;
      logic [2:0]   format;
      logic [37:0]  previous;
      bit           fence;
      int           pick;
      pick = random_below(100);
      mask = pick < 65 ? 4'hf : pick < 90 ? 4'(1 + random_below(15)) : pick < 95 ? 4'(1 << random_below(4)) : 4'h0;
      format = 3'(random_below(8));
      fence = chance(4) || (mask == 0 && chance(70));
      previous = dword_at(pool[0], 0);
      for (int lane = 0; lane < 4; lane++) begin
        logic [37:0] lane_address;
        pick = random_below(100);
        if (lane > 0 && pick < 10)
          lane_address = previous;
        else if (lane > 0 && pick < 40)
          lane_address = dword_at(previous[37:4], random_below(16));
        else if (pick < 92)
          lane_address = dword_at(pool[random_below(40)], random_below(16));
        else
          lane_address = dword_at(34'(random64()), random_below(16));
        address[38*lane +: 38] = lane_address;
        previous = lane_address;
      end
      void'(queue_beat(mask, address, format, fence));
      while (beat_queue.size() > 8)
        @(posedge clk);
    end
    finish_run();
  endtask

  // power virus: FP16 records at four a cycle, every bus flipping
  task automatic test_virus();
    localparam int GROUPS = 1100;
    localparam int DELAY = 12;
    int early_record [6] = '{0, 4, 1, 5, 2, 6};
    gap_percent = 0;
    glitch_check = 0;
    fab_ready_mode = 1;
    virus_start_beat = beat_count + (DELAY + 4) * 8;
    virus_end_beat = beat_count + GROUPS * 8 - 1;
    counting = 1;

    // each slice opens a line every eight records and completes it DELAY lines later, from the array,
    // with beat 0 of every line all 0x5555 and beat 1 all 0xaaaa
    for (int group = 0; group < GROUPS + DELAY; group++)
      for (int position = 0; position < 8; position++) begin
        logic [151:0] address;
        logic [511:0] data;
        int           record;
        int           line_index;
        if (position < 6 && group >= GROUPS)
          continue;
        record = position < 6 ? early_record[position] : position == 6 ? 3 : 7;
        line_index = position < 6 ? group + DELAY : group;
        for (int slice = 0; slice < 4; slice++)
          address[38*slice +: 38] = dword_at(34'h0_4000_0000 | (34'(line_index) << 2) | 34'(slice), 2 * record);
        data = {16{record < 4 ? VIRUS_LOW : VIRUS_HIGH}};
        void'(queue_raw(4'hf, address, FP16_ENTRY, data, 0));
        while (beat_queue.size() > 16)
          @(posedge clk);
      end
    wait_queue_empty();
    counting = 0;
    begin
      real cycles;
      cycles = real'(window_end_cycle - window_start_cycle);
      $display("FIGURE virus_start_ns %0.3f", window_start_ns);
      $display("FIGURE virus_end_ns %0.3f", window_end_ns);
      $display("FIGURE fp16_records_per_kcycle %0.1f", 1000.0 * real'(window_end_records - window_start_records) / cycles);
      $display("FIGURE lines_per_kcycle %0.1f", 1000.0 * real'(window_end_lines - window_start_lines) / cycles);
      $display("FIGURE exp_data_self_transitions %0d", exp_self);
      $display("FIGURE exp_data_coupling_transitions %0d", exp_coupling);
      $display("FIGURE fab_data_self_transitions %0d", fab_self);
      $display("FIGURE fab_data_coupling_transitions %0d", fab_coupling);
      for (int k = 1; k <= 6; k++) begin
        $display("FIGURE exp_data_class%0d_windows %0d", k, exp_class[k]);
        $display("FIGURE fab_data_class%0d_windows %0d", k, fab_class[k]);
      end
    end
    if (exp_toggled != '1)
      error($sformatf("%0d exp_data bits never toggled in the power window", 512 - $countones(exp_toggled)));
    finish_run();
  endtask

  // first fabric beat after the completing export beat, one line at a time
  int worst_latency;

  // cycles from the completing beat to the line's first fabric beat
  task automatic judge_latency(string kind, logic [33:0] line, int id);
    int latency;
    wait_accepted(id);
    for (int waits = 0; waits < 400 && latency_armed; waits++)
      @(posedge clk);
    if (latency_armed) begin
      error($sformatf("%s line %h never left after its completing beat", kind, line));
      latency_armed = 0;
      return;
    end
    latency = int'(latency_seen_cycle - accept_cycle[id]);
    $display("latency of %s line %h: %0d cycles", kind, line, latency);
    if (latency > worst_latency)
      worst_latency = latency;
    if (latency > 14)
      error($sformatf("%s line %h left %0d cycles after its completing beat, limit 14", kind, line, latency));
  endtask

  task automatic measure(string kind, logic [33:0] line, logic [2:0] format, int dword, int settle = 40);
    int id;
    wait_queue_empty();
    wait_cycles(settle);
    latency_line = line;
    latency_armed = 1;
    id = queue_record(format, dword_at(line, dword));
    judge_latency(kind, line, id);
  endtask

  // FP32 beat whose records complete one line, its first granules written before
  task automatic measure_beat(string kind, logic [33:0] line, int first, int shift, int idle = 100);
    int id;
    logic [3:0]   lane_mask;
    logic [151:0] address;
    for (int g = 0; g < first; g++)
      void'(queue_record(FP32_ENTRY, dword_at(line, 4 * g)));
    wait_queue_empty();
    wait_cycles(idle + shift);
    lane_mask = '0;
    address = '0;
    for (int g = first; g < 4; g++) begin
      lane_mask[g - first] = 1'b1;
      address[38*(g - first) +: 38] = dword_at(line, 4 * g);
    end
    latency_line = line;
    latency_armed = 1;
    id = queue_beat(lane_mask, address, FP32_ENTRY, 0);
    judge_latency(kind, line, id);
  endtask

  // FP16 beat of four records that completes a line whose first half came in an earlier beat
  task automatic measure_half(string kind, logic [33:0] line, int shift, int idle);
    int id;
    void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 2), dword_at(line, 4), dword_at(line, 6)),
                     FP16_ENTRY, 0));
    wait_queue_empty();
    wait_cycles(idle + shift);
    latency_line = line;
    latency_armed = 1;
    id = queue_beat(4'hf, lanes(dword_at(line, 8), dword_at(line, 10), dword_at(line, 12), dword_at(line, 14)),
                    FP16_ENTRY, 0);
    judge_latency(kind, line, id);
  endtask

  // the shapes above at every WATERMARK value, on each slice and at both cycle parities
  task automatic latency_watermarks(int slice);
    for (int watermark = 0; watermark < 16; watermark++) begin
      apb_write(WATERMARK_OFFSET, 32'(watermark));
      wait_loaded();
      for (int shift = 0; shift < 2; shift++) begin
        int index;
        index = 16 + 2 * watermark + shift;
        measure_beat($sformatf("WATERMARK %0d FP32 beat of four", watermark), line_at(slice, 40, index), 0, shift, 30);
        measure_beat($sformatf("WATERMARK %0d FP32 beat of three", watermark), line_at(slice, 41, index), 1, shift, 30);
        measure_beat($sformatf("WATERMARK %0d FP32 beat of two", watermark), line_at(slice, 42, index), 2, shift, 30);
        measure_half($sformatf("WATERMARK %0d FP16 second half", watermark), line_at(slice, 43, index), shift, 40);
      end
    end
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
    drain();
  endtask

  task automatic test_latency();
    fab_ready_mode = 1;
    gap_percent = 0;
    worst_latency = 0;
    lone_own_cover();
    for (int slice = 0; slice < 4; slice++) begin
      logic [33:0] line;

      // FP16 line
      line = line_at(slice, 2, 1);
      for (int d = 0; d < 14; d += 2)
        void'(queue_record(FP16_ENTRY, dword_at(line, d)));
      measure("FP16", line, FP16_ENTRY, 14);

      // FP32 line that fills in the array (O2), at a watermark that leaves no 16-byte record an entry
      apb_write(WATERMARK_OFFSET, 32'hf);
      wait_loaded();
      line = line_at(slice, 3, 1);
      for (int d = 0; d < 12; d += 4)
        void'(queue_record(FP32_ENTRY, dword_at(line, d)));
      measure("FP32", line, FP32_ENTRY, 12);
      apb_write(WATERMARK_OFFSET, 32'h2);
      wait_loaded();

      // UNORM8 line
      line = line_at(slice, 4, 1);
      for (int d = 0; d < 15; d++)
        void'(queue_record(UNORM8_ENTRY, dword_at(line, d)));
      measure("UNORM8", line, UNORM8_ENTRY, 15);

      // FP32 granule in the array, the rest merged (O1)
      line = line_at(slice, 5, 1);
      void'(queue_record(FP32_ENTRY, dword_at(line, 0)));
      for (int d = 4; d < 14; d += 2)
        void'(queue_record(FP16_ENTRY, dword_at(line, d)));
      measure("FP32 then FP16", line, FP16_ENTRY, 14);

      // line spilled by younger partial lines, then completed
      line = line_at(slice, 6, 1);
      for (int d = 0; d < 14; d += 2)
        void'(queue_record(FP16_ENTRY, dword_at(line, d)));
      for (int other = 0; other < 9; other++)
        void'(queue_record(FP16_ENTRY, dword_at(line_at(slice, 7 + other, 1), 0)));
      measure("spilled", line, FP16_ENTRY, 14, 80);
      drain();

      // first line of an epoch right after a fence with an empty array (O4), records eight cycles apart
      line = line_at(slice, 20, 1);
      void'(queue_fence());
      for (int d = 0; d < 12; d += 4) begin
        void'(queue_record(FP32_ENTRY, dword_at(line, d)));
        wait_queue_empty();
        wait_cycles(7);
      end
      measure("after fence", line, FP32_ENTRY, 12, 0);

      // FP32 beats of four, three and two records that complete a line
      drain();
      // at both parities of the cycle, against the two-cycle phases of the egress
      for (int shift = 0; shift < 2; shift++) begin
        measure_beat("FP32 beat of four", line_at(slice, 24 + 3 * shift, 1), 0, shift);
        measure_beat("FP32 beat of three", line_at(slice, 25 + 3 * shift, 1), 1, shift);
        measure_beat("FP32 beat of two", line_at(slice, 26 + 3 * shift, 1), 2, shift);
      end

      // FP32 beat of four over a line that already holds a way, its first dwords spilled by an FP16 or an
      // FP32 record at WATERMARK 15
      drain();
      for (int shift = 0; shift < 2; shift++)
        for (int wide = 0; wide < 2; wide++) begin
          line = line_at(slice, 32 + 2 * shift + wide, 1);
          apb_write(WATERMARK_OFFSET, 32'hf);
          wait_loaded();
          void'(queue_record(wide ? FP32_ENTRY : FP16_ENTRY, dword_at(line, 0)));
          wait_queue_empty();
          wait_cycles(40);
          apb_write(WATERMARK_OFFSET, 32'h2);
          wait_loaded();
          measure_beat("FP32 beat over a way", line, 0, shift);
        end
      latency_watermarks(slice);
    end
    $display("FIGURE line_latency_cycles %0d", worst_latency);
    finish_run();
  endtask

  // background traffic that keeps lines partial
  bit background;

  task automatic background_traffic(logic [2:0] format_a, logic [2:0] format_b, int fence_percent);
    logic [33:0] pool [16];
    for (int i = 0; i < 16; i++)
      pool[i] = line_at(i % 4, 30 + i, 2);
    while (background) begin
      logic [151:0] address;
      for (int lane = 0; lane < 4; lane++)
        address[38*lane +: 38] = dword_at(pool[random_below(16)], random_below(16));
      void'(queue_beat(4'(1 + random_below(15)), address, chance(50) ? format_a : format_b, chance(fence_percent)));
      while (beat_queue.size() > 4)
        @(posedge clk);
    end
  endtask

  // a partial line, left open
  function automatic void open_partial(logic [33:0] line);
    void'(queue_beat(4'b0011, lanes(dword_at(line, 2), dword_at(line, 9)), FP16_ENTRY, 0));
  endfunction

  // core reset of the minimum length in mid-traffic, then a record to the line left partial (R1)
  task automatic core_reset_in_traffic(logic [33:0] partial, bit with_apb);
    logic [31:0] value;
    int          id;
    background = 1;
    fork
      background_traffic(FP16_ENTRY, UNORM8_ENTRY, 3);
    join_none
    wait_cycles(60);
    background = 0;
    wait_queue_empty();
    open_partial(partial);
    void'(queue_beat(4'hf, lanes(dword_at(partial, 0), dword_at(line_at(1, 40, 2), 3), dword_at(line_at(2, 41, 2), 5),
                                 dword_at(line_at(3, 42, 2), 7)), UNORM8_ENTRY, 0));
    wait_queue_empty();
    background = 1;
    fork
      background_traffic(FP16_ENTRY, UNORM8_ENTRY, 3);
    join_none
    wait_cycles(20 + random_below(20));
    if (with_apb)
      fork
        begin
          apb_read(ID_OFFSET, value);
          if (value != ID_VALUE)
            error("ID read during a core reset is wrong");
        end
      join_none
    fork
      pulse_core_reset();
      begin
        // traffic runs into the reset; the record waits at the ingress from the pin's release
        wait (rst_n == 0);
        repeat (3)
          @(posedge clk);
        background = 0;
        withdraw_beats();
        id = queue_beat(4'b0001, lanes(dword_at(partial, 12)), UNORM8_ENTRY, 1);
        wait (rst_n == 1);
        driver_hold = 0;
      end
    join
    wait_accepted(id);
    quiesce();
    model.verify_closed();
  endtask

  // test_mode changes between edges while both reset pins are high
  task automatic set_test_mode(logic value);
    @(posedge clk);
    #(clk_period_ns * 0.3);
    test_mode = value;
  endtask

  // scan test: each reset pin reaches its logic directly, which is reset from the first edge after
  // the pin falls and runs from the first edge after it rises
  task automatic scan_test_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic [33:0] partial;

    // core reset with a fabric beat waiting and beats at the ingress
    fab_ready_mode = 0;
    for (int i = 0; i < 6; i++) begin
      logic [33:0] line;
      line = line_at(i % 4, 57, i);
      void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                       FP32_ENTRY, 0));
    end
    wait_queue_empty();
    wait_cycles(40);
    if (!fab_valid)
      error("no fabric beat waits ahead of the core reset in scan test");
    set_test_mode(1);
    background = 1;
    fork
      background_traffic(FP16_ENTRY, UNORM8_ENTRY, 3);
    join_none
    wait_cycles(10 + random_below(10));
    fork
      pulse_core_reset();
      begin
        wait (rst_n == 0);
        background = 0;
        withdraw_beats();
        wait (rst_n == 1);
        driver_hold = 0;
      end
    join
    fab_ready_mode = 2;
    wait_cycles(20);
    set_test_mode(0);
    wait_loaded();
    partial = line_at(1, 58, 3);
    open_partial(partial);
    void'(queue_beat(4'b0001, lanes(dword_at(partial, 12)), UNORM8_ENTRY, 1));
    quiesce();
    model.verify_closed();

    // APB reset with an access inside it and one in the first pclk cycle after it
    apb_write(FORMAT_OFFSET + 12'd24, 32'(KIND_SNORM8));
    wait_loaded();
    set_test_mode(1);
    fork
      pulse_apb_reset();
      begin
        bit slverr;
        bit completed;
        wait (presetn == 0);
        do
          @(posedge pclk);
        while (apb_stage2);
        apb_transfer(0, ID_OFFSET, 0, value, slverr, completed, 1);
        if (completed)
          error("an APB transfer completed while the APB logic was in reset in scan test");
        do
          @(posedge pclk);
        while (!(apb_stage_next() && !apb_stage2));
        apb_transfer(0, FORMAT_OFFSET + 12'd24, 0, value, slverr, completed, 1);
        if (!completed || value != 32'(KIND_UNORM8))
          error($sformatf("FORMAT6 reads %h in the first pclk cycle after an APB reset in scan test", value));
      end
    join
    set_test_mode(0);
    settle_status();
    read_status(status);
    if (status[0])
      error("STATUS.PENDING set after an APB reset in scan test");

    // the core keeps SNORM8 for entry 6 until the next write sends the reset values
    void'(queue_beat(4'b0011, lanes(dword_at(line_at(2, 58, 3), 1), dword_at(line_at(3, 58, 3), 6)), 3'd6, 1));
    quiesce();
    model.verify_closed();
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
    apb_check(FORMAT_OFFSET + 12'd24);
  endtask

  task automatic test_reset();
    logic [31:0] status;
    logic [31:0] value;
    fab_ready_mode = 2;
    fab_ready_percent = 80;
    fab_low_percent = 0;
    gap_percent = 5;
    wait_loaded();

    // core reset alone, twice, the second with an APB transfer across it
    core_reset_in_traffic(line_at(1, 50, 3), 0);
    void'(queue_beat(4'b0001, lanes(dword_at(line_at(0, 51, 3), 0)), UNORM8_ENTRY, 0, 0, 1));
    wait_queue_empty();
    repeat (41)
      @(posedge pclk);
    read_status(status);
    if (!status[2])
      error("STATUS.EPOCH_ERR not set after a beat with the wrong epoch");
    core_reset_in_traffic(line_at(2, 52, 3), 1);
    settle_status();
    read_status(status);
    if (status[2])
      error("STATUS.EPOCH_ERR still set after a core reset");

    // APB reset alone, with a programmed entry that the core keeps
    apb_write(FORMAT_OFFSET + 12'd24, 32'(KIND_SNORM8));
    wait_loaded();
    background = 1;
    fork
      background_traffic(FP16_ENTRY, 3'd6, 2);
    join_none
    wait_cycles(30);
    pulse_apb_reset();
    begin
      // the first pclk cycle after the release carries a transfer
      bit          slverr;
      bit          completed;
      do
        @(posedge pclk);
      while (!(apb_stage1 && !apb_stage2));
      apb_transfer(0, FORMAT_OFFSET + 12'd24, 0, value, slverr, completed, 1);
      if (!completed || value != 32'(KIND_UNORM8))
        error($sformatf("FORMAT6 reads %h after an APB reset", value));
    end
    for (int i = 0; i < 4; i++)
      apb_check(FORMAT_OFFSET + 12'(4 * i));
    apb_check(WATERMARK_OFFSET);
    settle_status();
    read_status(status);
    if (status[0])
      error("STATUS.PENDING set after an APB reset");
    wait_cycles(100);
    background = 0;
    wait_queue_empty();
    drain();

    // restore the register set; entry 6 goes back to UNORM8
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();

    // APB reset in each cycle of a transfer
    for (int offset = 0; offset < 6; offset++) begin
      fork
        apb_write(FORMAT_OFFSET + 12'd8, 32'(KIND_SNORM8));
        begin
          @(posedge pclk);
          repeat (offset)
            @(posedge pclk);
          #(2.0);
          presetn = 0;
          #(40.0);
          presetn = 1;
        end
      join
      wait_cycles(60);
      apb_check(FORMAT_OFFSET + 12'd8);
      settle_status();
      read_status(status);
      if (status[0])
        error($sformatf("STATUS.PENDING set after an APB reset %0d cycles into a write", offset));
      // the core holds UNORM8 or SNORM8 for entry 2, whole
      void'(queue_beat(4'b0011, lanes(dword_at(line_at(0, 60 + offset, 3), 0), dword_at(line_at(0, 60 + offset, 3), 8)),
                       UNORM8_ENTRY, 1, 1));
      quiesce();
      model.verify_closed();
      apb_write(WATERMARK_OFFSET, 32'h2);
      wait_loaded();
    end

    // core reset in each cycle of a configuration transfer
    for (int offset = 0; offset < 8; offset++) begin
      apb_write(FORMAT_OFFSET + 12'd24, 32'(KIND_SNORM8));
      repeat (offset * 3)
        @(posedge clk);
      pulse_core_reset();
      wait_loaded();
      void'(queue_beat(4'b0001, lanes(dword_at(line_at(3, 70 + offset, 3), 4)), 3'd6, 1));
      quiesce();
      model.verify_closed();
      apb_write(FORMAT_OFFSET + 12'd24, 32'(KIND_UNORM8));
      wait_loaded();
    end

    // both resets together in mid-traffic
    background = 1;
    fork
      background_traffic(FP16_ENTRY, UNORM8_ENTRY, 3);
    join_none
    wait_cycles(80);
    background = 0;
    wait_queue_empty();
    open_partial(line_at(3, 80, 3));
    wait_queue_empty();
    driver_hold = 1;
    void'(queue_beat(4'b0001, lanes(dword_at(line_at(3, 80, 3), 1)), UNORM8_ENTRY, 1));
    fork
      pulse_core_reset();
      pulse_apb_reset();
      begin
        wait (rst_n == 0);
        wait (rst_n == 1);
        driver_hold = 0;
      end
      begin
        bit slverr;
        bit completed;
        wait (presetn == 0);
        do
          @(posedge pclk);
        while (!(apb_stage1 && !apb_stage2));
        apb_transfer(0, ID_OFFSET, 0, value, slverr, completed, 1);
        if (!completed || value != ID_VALUE)
          error($sformatf("ID reads %h in the first pclk cycle after both resets", value));
      end
    join
    wait_loaded();
    quiesce();
    model.verify_closed();
    for (int i = 0; i < 8; i++)
      apb_check(FORMAT_OFFSET + 12'(4 * i));
    apb_check(HASH0_OFFSET);
    apb_check(HASH1_OFFSET);
    apb_check(WATERMARK_OFFSET);

    scan_test_resets();
    finish_run();
  endtask

  task automatic test_apb();
    logic [31:0] value;
    logic [31:0] status;
    logic [11:0] bad_addresses [] = '{12'h008, 12'h00c, 12'h038, 12'h03c, 12'h044, 12'h100, 12'hffc, 12'h001,
                                      12'h002, 12'h003, 12'h011, 12'h016, 12'h031, 12'h041, 12'h005};
    fab_ready_mode = 1;
    gap_percent = 0;

    // reset values and LOADED after both resets
    repeat (50)
      @(posedge pclk);
    read_status(status);
    if (status != 32'h2)
      error($sformatf("STATUS reads %h 50 pclk cycles after both resets, expected 2", status));
    apb_check(ID_OFFSET);
    for (int i = 0; i < 8; i++)
      apb_check(FORMAT_OFFSET + 12'(4 * i));
    apb_check(HASH0_OFFSET);
    apb_check(HASH1_OFFSET);
    apb_check(WATERMARK_OFFSET);

    // PSLVERR: unlisted, misaligned, read-only
    foreach (bad_addresses[i]) begin
      apb_read(bad_addresses[i], value, 1);
      apb_write(bad_addresses[i], 32'hffff_ffff, 1);
    end
    apb_write(ID_OFFSET, 32'h0, 1);
    apb_write(STATUS_OFFSET, 32'hffff_ffff, 1);
    apb_check(ID_OFFSET);
    read_status(status);
    if (status != 32'h2)
      error($sformatf("STATUS reads %h after writes to read-only registers", status));

    // every writable field, with the unused bits reading 0
    apb_write(WATERMARK_OFFSET, 32'hffff_fff7);
    apb_check(WATERMARK_OFFSET);
    apb_write(FORMAT_OFFSET + 12'd28, 32'hffff_fffc);
    apb_check(FORMAT_OFFSET + 12'd28);
    apb_write(HASH0_OFFSET, 32'hdead_beef);
    apb_check(HASH0_OFFSET);
    apb_write(HASH1_OFFSET, 32'h1234_5678);
    apb_check(HASH1_OFFSET);
    wait_loaded();
    apb_write(HASH0_OFFSET, 32'h1);
    apb_write(HASH1_OFFSET, 32'h2);
    apb_write(WATERMARK_OFFSET, 32'h2);
    apb_write(FORMAT_OFFSET + 12'd28, 32'(KIND_SNORM8));
    wait_loaded();
    for (int i = 0; i < 8; i++)
      apb_check(FORMAT_OFFSET + 12'(4 * i));

    // format change during traffic: each beat uses the old entry or the new one
    background = 1;
    fork
      background_traffic(FP16_ENTRY, SNORM8_ENTRY, 3);
    join_none
    for (int round = 0; round < 6; round++) begin
      apb_write(FORMAT_OFFSET + 12'd8, 32'(round % 2 == 0 ? KIND_SNORM8 : KIND_UNORM8));
      for (int b = 0; b < 6; b++) begin
        logic [33:0] line;
        line = line_at(b % 4, 90 + b, 10 + round);
        void'(queue_beat(4'b0111, lanes(dword_at(line, 0), dword_at(line, 5), dword_at(line, 13)), UNORM8_ENTRY,
                         chance(30), 1));
        wait_cycles(4 + random_below(16));
      end
      wait_loaded();
    end

    // watermark and hash changes during traffic
    for (int round = 0; round < 6; round++) begin
      apb_write(WATERMARK_OFFSET, 32'(round * 3));
      wait_cycles(100);
      apb_write(HASH1_OFFSET, round % 2 == 0 ? 32'h0000_0006 : 32'h2);
      wait_cycles(100);
      apb_write(HASH0_OFFSET, round % 2 == 0 ? 32'h0000_0041 : 32'h1);
      wait_cycles(100);
    end
    background = 0;
    wait_queue_empty();
    drain();

    // a format change between FP32 and FP16, one epoch at a time
    apb_write(FORMAT_OFFSET + 12'd12, 32'(KIND_FP16));
    void'(queue_raw(4'b0011, lanes(dword_at(line_at(1, 99, 3), 0), dword_at(line_at(1, 99, 3), 8)), SNORM8_ENTRY,
                    {4{32'h3f80_0000, 32'h4000_0000, 32'hc040_0000, 32'h3e80_0000}}, 1, 1));
    quiesce();
    model.verify_closed();
    wait_loaded();
    apb_write(FORMAT_OFFSET + 12'd12, 32'(KIND_SNORM8));
    wait_loaded();

    // APB reset in each cycle of a write and of the bundle behind it
    for (int offset = 0; offset < 8; offset++) begin
      fork
        begin
          apb_write(FORMAT_OFFSET + 12'd8, 32'(KIND_SNORM8));
          apb_write(FORMAT_OFFSET + 12'd24, 32'(KIND_SNORM8));
        end
        begin
          @(posedge pclk);
          repeat (offset)
            @(posedge pclk);
          #(3.0);
          presetn = 0;
          #(40.0);
          presetn = 1;
        end
      join
      settle_status();
      read_status(status);
      if (status[0])
        error("STATUS.PENDING set after an APB reset");
      apb_check(FORMAT_OFFSET + 12'd8);
      apb_check(FORMAT_OFFSET + 12'd24);
      begin
        int first;
        int second;
        first = queue_beat(4'b0001, lanes(dword_at(line_at(2, 100, 4 + offset), 3)), UNORM8_ENTRY, 0, 1);
        second = queue_beat(4'b0001, lanes(dword_at(line_at(3, 101, 4 + offset), 3)), 3'd6, 1, 1);
        quiesce();
        model.verify_closed();
        // bundles carry entry 2 new before entry 6, so entry 6 new with entry 2 old is a mix
        if (model.ambiguous_result.exists(first) && model.ambiguous_result.exists(second) &&
            model.ambiguous_result[first] == 0 && model.ambiguous_result[second] == 1)
          error("the core took a mix of two register sets across an APB reset");
      end
      apb_write(WATERMARK_OFFSET, 32'h2);
      wait_loaded();
    end

    // PENDING holds while the core is in reset, LOADED clears and returns
    apb_write(FORMAT_OFFSET + 12'd12, 32'(KIND_UNORM8));
    wait_loaded();
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 0;
    wait_cycles(40);
    apb_write(WATERMARK_OFFSET, 32'h5);
    settle_status();
    read_status(status);
    if (!status[0])
      error("STATUS.PENDING clear while the core is held in reset");
    read_status(status);
    if (status[1])
      error("STATUS.LOADED still set during a core reset");
    void'(queue_beat(4'b0001, lanes(dword_at(line_at(0, 102, 3), 2)), SNORM8_ENTRY, 1, 1));
    @(posedge clk);
    #(clk_period_ns * 0.4);
    rst_n = 1;
    wait_loaded();
    quiesce();
    model.verify_closed();
    void'(queue_beat(4'b0001, lanes(dword_at(line_at(0, 103, 3), 2)), SNORM8_ENTRY, 1));
    quiesce();
    model.verify_closed();

    // EPOCH_ERR sets on a wrong label and stays
    void'(queue_beat(4'b0001, lanes(dword_at(line_at(1, 104, 3), 1)), FP16_ENTRY, 0, 0, 1));
    wait_queue_empty();
    repeat (41)
      @(posedge pclk);
    read_status(status);
    if (!status[2])
      error("STATUS.EPOCH_ERR not set 40 pclk cycles after a beat with the wrong epoch");
    finish_run();
  endtask

  // more than 16 epochs on one line with the fabric stopped (R3)
  task automatic test_epoch_wrap();
    logic [33:0] line;
    int          opened_before;
    int          lines_before;
    line = line_at(1, 5, 6);
    gap_percent = 0;
    for (int round = 0; round < 2; round++) begin
      fab_ready_mode = 0;
      opened_before = accepted_beats;
      lines_before = lines_out;
      for (int e = 0; e < 20 + 10 * round; e++)
        void'(queue_beat(4'b0011, lanes(dword_at(line, 0), dword_at(line, 1 + e % 15)), UNORM8_ENTRY, 1));
      wait_cycles(400);
      $display("FIGURE epochs_open_at_stall %0d", accepted_beats - opened_before);
      if (accepted_beats - opened_before > 15)
        error($sformatf("%0d epochs open with the fabric stopped, at most 15", accepted_beats - opened_before));
      if (accepted_beats - opened_before < 15)
        error($sformatf("ingress stalled at %0d open epochs with room for 15", accepted_beats - opened_before));

      // one fabric beat at a time: every epoch holds one line, so open epochs are beats taken less lines sent
      for (int step = 0; step < 40; step++) begin
        int open;
        fab_ready_mode = 1;
        @(posedge clk);
        fab_ready_mode = 0;
        wait_cycles(30);
        open = (accepted_beats - opened_before) - (lines_out - lines_before);
        if (open > 15)
          error($sformatf("%0d epochs open, at most 15", open));
      end
      fab_ready_mode = 1;
      quiesce();
      model.verify_closed();
    end
    finish_run();
  endtask

  // a full egress from the other slices, then two full lines that hold the eviction port of one slice
  task automatic hold_eviction(int slice, int index);
    fab_ready_mode = 0;
    for (int line_index = 0; line_index < 138; line_index++) begin
      logic [33:0] line;
      line = line_at((slice + 1 + line_index % 3) % 4, line_index % 64, index + line_index / 64);
      void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                       FP32_ENTRY, 0));
    end
    wait_queue_empty();
    wait_cycles(600);
    for (int line_index = 0; line_index < 2; line_index++) begin
      logic [33:0] line;
      line = line_at(slice, 59 + line_index, index);
      void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                       FP32_ENTRY, 0));
    end
  endtask

  // With the reset hash, line address bits 1:0 select the slice, so lane i of these beats goes to slice i
  // and the four slices run one sequence side by side.
  function automatic logic [33:0] set_line(int slice, int set, logic [25:0] high);
    return {high, 6'(set), 2'(slice)};
  endfunction

  function automatic void slice_beat(logic [2:0] format, int set, logic [25:0] high, int dword);
    logic [151:0] address;
    for (int slice = 0; slice < 4; slice++)
      address[38*slice +: 38] = dword_at(set_line(slice, set, high), dword);
    void'(queue_beat(4'hf, address, format, 0));
  endfunction

  task automatic settle(int cycles = 40);
    wait_queue_empty();
    wait_cycles(cycles);
  endtask

  function automatic void watch_lines(int set, logic [25:0] high);
    for (int slice = 0; slice < 4; slice++) begin
      watch_count[set_line(slice, set, high)] = 0;
      watch_mask[set_line(slice, set, high)] = '0;
    end
  endfunction

  // every slice's line has left exactly once, with all its dwords
  function automatic void expect_whole(string kind, int set, logic [25:0] high);
    for (int slice = 0; slice < 4; slice++) begin
      logic [33:0] line;
      line = set_line(slice, set, high);
      if (watch_count[line] != 1 || watch_mask[line] != 16'hffff)
        error($sformatf("%s: line %h left %0d times with dwords %h, expected once with all 16", kind, line,
                        watch_count[line], watch_mask[line]));
    end
  endfunction

  function automatic void expect_copies(string kind, int set, logic [25:0] high, int copies);
    for (int slice = 0; slice < 4; slice++) begin
      logic [33:0] line;
      line = set_line(slice, set, high);
      if (watch_count[line] != copies)
        error($sformatf("%s: line %h left %0d times before its fence, expected %0d", kind, line,
                        watch_count[line], copies));
    end
  endfunction

  // ranks of the four ways, two bits each
  typedef logic [7:0] ranks_t;

  // the filled way gets rank 3, and the ranks above the one that it replaces drop by one
  function automatic ranks_t rank_fill(ranks_t ranks, int way);
    ranks_t result;
    for (int w = 0; w < 4; w++)
      if (w == way)
        result[2*w +: 2] = 2'd3;
      else if (ranks[2*w +: 2] > ranks[2*way +: 2])
        result[2*w +: 2] = ranks[2*w +: 2] - 2'd1;
      else
        result[2*w +: 2] = ranks[2*w +: 2];
    return result;
  endfunction

  // lowest rank, ties to the lower way
  function automatic int rank_victim(ranks_t ranks);
    int victim;
    victim = 0;
    for (int w = 1; w < 4; w++)
      if (ranks[2*w +: 2] < ranks[2*victim +: 2])
        victim = w;
    return victim;
  endfunction

  // fills, frees and victims of one set in every slice
  // The tag macro has no reset, so an unwritten set starts from unknown ranks. Every start is followed, and
  // each victim must be the one that some remaining start predicts.
  task automatic victim_order(int set, int steps [$]);
    ranks_t      starts [4][$];
    logic [25:0] resident [4][4];
    bit          used [4];
    bit          lost [4];
    for (int slice = 0; slice < 4; slice++) begin
      starts[slice].delete();
      for (int start = 0; start < 256; start++)
        starts[slice].push_back(ranks_t'(start));
      lost[slice] = 0;
    end
    used = '{0, 0, 0, 0};

    foreach (steps[step]) begin
      logic [151:0] address;
      logic [25:0]  high;
      int           way;
      way = steps[step];

      // free: the line of the way completes
      if (way >= 0) begin
        for (int slice = 0; slice < 4; slice++)
          address[38*slice +: 38] = dword_at(set_line(slice, set, resident[slice][way]), 12);
        void'(queue_beat(4'hf, address, FP32_ENTRY, 0));
        settle();
        for (int slice = 0; slice < 4; slice++) begin
          logic [33:0] line;
          line = set_line(slice, set, resident[slice][way]);
          if (watch_count[line] != 1 || watch_mask[line] != 16'hffff)
            error($sformatf("victim order: line %h, completed in way %0d, left %0d times with dwords %h", line, way,
                            watch_count[line], watch_mask[line]));
        end
        used[way] = 0;
        continue;
      end

      // new line, into the lowest free way or over a victim
      high = 26'h1_0000 + 26'(64 * set + step);
      watch_lines(set, high);
      for (int granule = 0; granule < 3; granule++)
        slice_beat(FP32_ENTRY, set, high, 4 * granule);
      settle();
      way = -1;
      for (int w = 3; w >= 0; w--)
        if (!used[w])
          way = w;
      for (int slice = 0; slice < 4; slice++) begin
        int victim;
        if (way >= 0) begin
          foreach (starts[slice][i])
            starts[slice][i] = rank_fill(starts[slice][i], way);
          resident[slice][way] = high;
          continue;
        end
        victim = -1;
        for (int w = 0; w < 4; w++)
          if (watch_count[set_line(slice, set, resident[slice][w])] != 0) begin
            if (victim >= 0)
              error($sformatf("victim order: ways %0d and %0d of set %0d in slice %0d both left for one line", victim,
                              w, set, slice));
            victim = w;
          end
        if (victim < 0) begin
          error($sformatf("victim order: no line of the full set %0d in slice %0d left for a new line", set, slice));
          lost[slice] = 1;
        end
        if (lost[slice])
          continue;
        begin
          ranks_t kept [$];
          foreach (starts[slice][i])
            if (rank_victim(starts[slice][i]) == victim)
              kept.push_back(rank_fill(starts[slice][i], victim));
          if (kept.size() == 0) begin
            error($sformatf("victim order: way %0d of set %0d in slice %0d is the victim of no start of the ranks",
                            victim, set, slice));
            lost[slice] = 1;
          end
          starts[slice] = kept;
        end
        resident[slice][victim] = high;
      end
      if (way >= 0)
        used[way] = 1;
    end
  endtask

  task automatic victim_orders();
    int steps [$];

    // every 16-byte record goes to the array
    apb_write(WATERMARK_OFFSET, 32'hf);
    wait_loaded();

    // four fills and eight victims
    steps = '{-1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    victim_order(48, steps);

    // frees between fills, so that the ranks of the ways part
    steps = '{-1, -1, 1, -1, 1, -1, -1, -1, -1, -1, 0, -1, -1, 3, -1, -1, 2, 1, -1, -1, -1};
    victim_order(49, steps);

    // random frees and fills
    for (int set = 50; set < 52; set++) begin
      bit used [4];
      int count;
      steps.delete();
      used = '{0, 0, 0, 0};
      count = 0;
      for (int step = 0; step < 24; step++) begin
        int way;
        way = random_below(4);
        if (count > 1 && chance(40) && used[way]) begin
          steps.push_back(way);
          used[way] = 0;
          count--;
        end else begin
          steps.push_back(-1);
          for (int w = 0; w < 4; w++)
            if (!used[w]) begin
              used[w] = 1;
              count++;
              break;
            end
        end
      end
      victim_order(set, steps);
    end
    drain();
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
  endtask

  // a line completed in the array by 16-byte records leaves at once, from every way and with every
  // tag bit at 1 and at 0
  task automatic way_tags();
    apb_write(WATERMARK_OFFSET, 32'hf);
    wait_loaded();
    for (int way = 0; way < 4; way++)
      for (int ones = 0; ones < 2; ones++) begin
        int          set;
        logic [25:0] high;
        set = 2 * way + ones;
        high = ones == 1 ? '1 : '0;
        for (int other = 0; other < way; other++)
          slice_beat(FP32_ENTRY, set, 26'h155_5555 ^ 26'(other), 0);
        watch_lines(set, high);
        for (int granule = 0; granule < 4; granule++)
          slice_beat(FP32_ENTRY, set, high, 4 * granule);
        settle();
        expect_whole($sformatf("way %0d, tag bits at %0d", way, ones), set, high);
      end
    drain();
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
  endtask

  // a complete merge entry hides its own way from the compare and no other
  // entry 0 holds a copy of way m and completes, and the next record completes the line in way l
  task automatic hidden_way();
    int cases [4][2] = '{'{0, 2}, '{0, 1}, '{0, 3}, '{1, 0}};

    // With one entry open and the watermark at MERGE_ENTRIES - 2, every 16-byte record goes to the
    // array, and the copy's allocation spills the open entry instead of waiting.
    apb_write(WATERMARK_OFFSET, 32'(MERGE_ENTRIES - 2));
    wait_loaded();
    foreach (cases[c]) begin
      int          set;
      logic [25:0] copied;
      logic [25:0] completed;
      set = 8 + c;
      copied = 26'h2_1000 + 26'(c);
      completed = 26'h2_2000 + 26'(c);
      slice_beat(UNORM8_ENTRY, 56, 26'h2_b000 + 26'(c), 0);
      for (int way = 0; way < 4; way++)
        slice_beat(FP32_ENTRY, set, way == cases[c][0] ? copied : way == cases[c][1] ? completed :
                                    26'h2_3000 + 26'(4 * c + way), 0);
      slice_beat(FP32_ENTRY, set, completed, 4);
      slice_beat(FP32_ENTRY, set, completed, 8);
      settle(20);
      watch_lines(set, copied);
      watch_lines(set, completed);
      for (int dword = 4; dword < 16; dword += 2)
        slice_beat(FP16_ENTRY, set, copied, dword);
      slice_beat(FP32_ENTRY, set, completed, 12);
      settle();
      expect_whole($sformatf("line in way %0d beside a complete entry", cases[c][1]), set, completed);
      expect_whole($sformatf("complete entry with a copy of way %0d", cases[c][0]), set, copied);
    end
    drain();
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
  endtask

  // the compare behind a fill of its set takes the filled way from the write-back
  // A freed way keeps its old tag word in the macro. A lookup of the gone line right behind the spill that
  // fills the way must miss, or it would complete the line over the spilled data.
  task automatic write_back_bypass();
    apb_write(WATERMARK_OFFSET, 32'hf);
    wait_loaded();
    for (int way = 0; way < 4; way++) begin
      int          set;
      logic [25:0] gone;
      logic [25:0] spilled;
      set = 12 + way;
      gone = 26'h2_4000 + 26'(way);
      spilled = 26'h2_5000 + 26'(way);
      for (int other = 0; other < way; other++)
        slice_beat(FP32_ENTRY, set, 26'h2_6000 + 26'(4 * way + other), 0);
      for (int granule = 0; granule < 4; granule++)
        slice_beat(FP32_ENTRY, set, gone, 4 * granule);
      settle();
      slice_beat(UNORM8_ENTRY, set, spilled, 0);
      slice_beat(UNORM8_ENTRY, set, spilled, 1);
      slice_beat(UNORM8_ENTRY, set, gone, 5);
      slice_beat(FP32_ENTRY, set, gone, 12);
      settle();
    end
    drain();
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
  endtask

  // a line completed in any merge entry leaves at once
  task automatic complete_entries();
    apb_write(WATERMARK_OFFSET, 32'h0);
    wait_loaded();
    for (int open = 0; open < MERGE_ENTRIES - 1; open++) begin
      logic [25:0] high;
      for (int other = 0; other < open; other++)
        slice_beat(UNORM8_ENTRY, 16 + other, 26'h2_7000 + 26'(8 * open + other), 7);
      high = 26'h2_8000 + 26'(open);
      watch_lines(21, high);
      for (int dword = 0; dword < 16; dword += 2)
        slice_beat(FP16_ENTRY, 21, high, dword);
      settle();
      expect_whole($sformatf("line completed beside %0d open entries", open), 21, high);
      drain();
    end
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
  endtask

  // the spill point of every watermark
  // A lone partial line spills when the watermark is at least MERGE_ENTRIES - 1. It is then the first of
  // four lines in an empty set and leaves as the first victim, and otherwise it waits for the fence.
  task automatic watermark_sweep();
    for (int level = 0; level < 16; level++) begin
      int          set;
      logic [25:0] lone;
      set = 24 + level;
      lone = 26'h2_9000 + 26'(level);
      apb_write(WATERMARK_OFFSET, 32'(level));
      wait_loaded();
      watch_lines(set, lone);
      slice_beat(UNORM8_ENTRY, set, lone, 3);
      settle(30);
      for (int other = 0; other < 4; other++) begin
        slice_beat(FP32_ENTRY, set, 26'h2_a000 + 26'(4 * level + other), 0);
        settle(30);
      end
      expect_copies($sformatf("watermark %0d", level), set, lone, level >= MERGE_ENTRIES - 1 ? 1 : 0);
      drain();
    end
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
  endtask

  // a merge entry's copy of a way that a victim choice takes
  // The copied line is the first of four in an empty set, so its way 0 has the lowest rank whatever the
  // ranks held before. An older entry of the set spills at the watermark and evicts it, and the entry
  // then holds only its own dword.
  task automatic copy_evicted();
    int          set;
    logic [25:0] copied;
    logic [25:0] spilled;
    set = 22;
    copied = 26'h2_d000;
    spilled = 26'h2_d010;
    apb_write(WATERMARK_OFFSET, 32'hf);
    wait_loaded();
    for (int line = 0; line < 4; line++) begin
      slice_beat(FP32_ENTRY, set, copied + 26'(line), 0);
      settle(30);
    end
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
    watch_lines(set, copied);
    slice_beat(UNORM8_ENTRY, set, spilled, 1);
    slice_beat(UNORM8_ENTRY, set, copied, 5);
    settle(20);
    slice_beat(UNORM8_ENTRY, 23, spilled, 2);
    slice_beat(UNORM8_ENTRY, 52, spilled, 2);
    settle();
    expect_copies("copied way evicted", set, copied, 1);
    drain();
  endtask

  // 16-byte records of new lines go to the array while every merge entry holds a complete line that
  // cannot leave, so slice 0 keeps taking them with the fabric stopped
  task automatic array_writes_held();
    int ids [$];
    hold_eviction(0, 'h300);
    for (int entry = 0; entry < MERGE_ENTRIES; entry++) begin
      logic [33:0] line;
      line = line_at(0, 24 + entry, 'h304);
      void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                       FP32_ENTRY, 0));
    end
    settle();
    for (int record = 0; record < 20; record++)
      ids.push_back(queue_record(FP32_ENTRY, dword_at(line_at(0, 32 + record, 'h305), 4 * (record % 4))));
    wait_cycles(300);
    foreach (ids[i])
      if (!accept_cycle.exists(ids[i])) begin
        error($sformatf("16-byte record %0d of a new line not taken while every merge entry is complete", i));
        break;
      end
    fab_ready_mode = 1;
    drain();
  endtask

  // a full egress store, then two full lines in every slice, so that each slice holds one in its line register
  task automatic hold_all(logic [25:0] high);
    fab_ready_mode = 0;
    for (int set = 0; set < 32; set++)
      for (int granule = 0; granule < 4; granule++)
        slice_beat(FP32_ENTRY, set, high, 4 * granule);
    wait_queue_empty();
    wait_cycles(600);
    for (int set = 59; set < 61; set++)
      for (int granule = 0; granule < 4; granule++)
        slice_beat(FP32_ENTRY, set, high, 4 * granule);
  endtask

  // a second copy of a line in the last merge entry of every slice waits for the first, which is complete
  // and cannot leave, as in the steps of slice 0 for the entries before it
  task automatic second_copy_last();
    logic [25:0] high;
    high = 26'h3_1000;
    apb_write(WATERMARK_OFFSET, 32'h0);
    wait_loaded();
    hold_all(high);
    for (int dword = 0; dword < 16; dword += 2)
      slice_beat(FP16_ENTRY, 62, high, dword);
    for (int other = 1; other < MERGE_ENTRIES - 1; other++)
      slice_beat(UNORM8_ENTRY, 63, high + 26'(other), 3);
    slice_beat(UNORM8_ENTRY, 62, high, 5);
    settle();
    apb_write(WATERMARK_OFFSET, 32'h7);
    wait_loaded();
    for (int other = 1; other < 6; other++) begin
      slice_beat(FP32_ENTRY, 62, high + 26'(other), 8);
      settle(20);
    end
    fab_ready_mode = 2;
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
    drain();
  endtask

  // a read-merge-write waits while a walk line holds its data on the macro outputs
  // With the line registers held, the walk line waits in the pending register while a younger spill
  // merges into the same granule. Slice s uses granule 3 - s, with the younger line in way (s + round) % 4.
  task automatic merge_behind_walk();
    apb_write(WATERMARK_OFFSET, 32'hf);
    wait_loaded();
    for (int round = 0; round < 4; round++) begin
      logic [151:0] address;
      for (int slice = 0; slice < 4; slice++)
        address[38*slice +: 38] = dword_at(line_at(slice, 40, 'h3c0 + round), 4 * (3 - slice));
      void'(queue_beat(4'hf, address, FP32_ENTRY, 0));
      hold_all(26'h3d0 + 26'(round));
      settle(20);
      void'(queue_fence());
      settle(20);
      for (int way = 0; way < 4; way++) begin
        logic [3:0] mask;
        mask = '0;
        for (int slice = 0; slice < 4; slice++)
          if (way <= (slice + round) % 4) begin
            mask[slice] = 1;
            if (way < (slice + round) % 4)
              address[38*slice +: 38] = dword_at(line_at(slice, 41, 'h3c8 + 4 * round + way), 0);
            else
              address[38*slice +: 38] = dword_at(line_at(slice, 41, 'h3c4 + round), 4 * (3 - slice));
          end
        void'(queue_beat(mask, address, FP32_ENTRY, 0));
      end
      settle(20);
      for (int slice = 0; slice < 4; slice++)
        address[38*slice +: 38] = dword_at(line_at(slice, 41, 'h3c4 + round), 4 * (3 - slice) + 1);
      void'(queue_beat(4'hf, address, UNORM8_ENTRY, 0));
      settle();
      fab_ready_mode = 1;
      drain();
    end
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
  endtask

  // younger entries stay through a fence walk, and their lines, completed after it, leave whole and once
  task automatic entries_through_walk();
    apb_write(WATERMARK_OFFSET, 32'h0);
    wait_loaded();
    for (int set = 0; set < 48; set++)
      slice_beat(FP32_ENTRY, set, 26'h2_b000, 0);
    void'(queue_fence());
    for (int young = 0; young < 4; young++) begin
      watch_lines(48 + young, 26'h2_c000);
      slice_beat(FP16_ENTRY, 48 + young, 26'h2_c000, 0);
    end
    quiesce(60);
    for (int young = 0; young < 4; young++)
      for (int dword = 2; dword < 16; dword += 2)
        slice_beat(FP16_ENTRY, 48 + young, 26'h2_c000, dword);
    quiesce(60);
    for (int young = 0; young < 4; young++)
      expect_whole("younger line through a fence walk", 48 + young, 26'h2_c000);
    drain();
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();
  endtask

  // partial lines fill sets, spill and evict
  task automatic test_capacity();
    // sets, ways, tags and watermarks, in sets that no earlier step has written
    fab_ready_mode = 1;
    gap_percent = 0;
    victim_orders();
    way_tags();
    hidden_way();
    write_back_bypass();
    complete_entries();
    watermark_sweep();
    merge_behind_walk();
    copy_evicted();
    array_writes_held();
    lone_copy_evicted();

    fab_ready_mode = 2;
    fab_ready_percent = 75;
    fab_low_percent = 5;
    gap_percent = 5;

    // twelve partial lines in one set of one slice, then FP32 records to more
    for (int i = 0; i < 12; i++)
      for (int d = 0; d < 6; d += 2)
        void'(queue_record(FP16_ENTRY, dword_at(line_at(0, 9, i), d)));
    for (int i = 12; i < 18; i++)
      void'(queue_record(FP32_ENTRY, dword_at(line_at(0, 9, i), 4)));
    for (int i = 0; i < 12; i++)
      void'(queue_record(FP16_ENTRY, dword_at(line_at(0, 9, i), 10)));
    drain();

    // more partial lines than ways in every slice, in every set
    for (int index = 0; index < 5; index++)
      for (int set = 0; set < 64; set++)
        void'(queue_beat(4'hf, lanes(dword_at(line_at(0, set, index), set % 16), dword_at(line_at(1, set, index), 3),
                                     dword_at(line_at(2, set, index), 9), dword_at(line_at(3, set, index), 14)),
                         UNORM8_ENTRY, 0));
    for (int set = 0; set < 64; set++)
      void'(queue_beat(4'hf, lanes(dword_at(line_at(0, set, 0), 0), dword_at(line_at(1, set, 1), 4),
                                   dword_at(line_at(2, set, 2), 8), dword_at(line_at(3, set, 3), 12)),
                       FP32_ENTRY, 0));
    drain();

    // an entry spilled, then the same dword written again in the epoch (second review case 2)
    begin
      logic [33:0] line;
      line = line_at(2, 12, 1);
      void'(queue_record(UNORM8_ENTRY, dword_at(line, 0)));
      for (int other = 0; other < 9; other++)
        void'(queue_record(FP16_ENTRY, dword_at(line_at(2, 13 + other, 1), 4)));
      void'(queue_record(UNORM8_ENTRY, dword_at(line, 0)));
      drain();
    end

    // a merge entry's copy of a way that capacity eviction gives away (second review case 3)
    begin
      logic [33:0] line;
      line = line_at(3, 21, 1);
      void'(queue_record(FP32_ENTRY, dword_at(line, 0)));
      void'(queue_record(FP32_ENTRY, dword_at(line, 4)));
      void'(queue_record(FP16_ENTRY, dword_at(line, 8)));
      for (int other = 2; other < 5; other++)
        void'(queue_record(FP32_ENTRY, dword_at(line_at(3, 21, other), 0)));
      void'(queue_record(FP32_ENTRY, dword_at(line_at(3, 21, 5), 0)));
      for (int d = 10; d < 16; d += 2)
        void'(queue_record(FP16_ENTRY, dword_at(line, d)));
      drain();
    end

    // two spills into one granule (R4)
    begin
      logic [33:0] line;
      line = line_at(1, 30, 1);
      void'(queue_record(FP16_ENTRY, dword_at(line, 0)));
      for (int other = 0; other < 9; other++)
        void'(queue_record(FP16_ENTRY, dword_at(line_at(1, 31 + other, 1), 6)));
      void'(queue_record(FP16_ENTRY, dword_at(line, 2)));
      for (int other = 0; other < 9; other++)
        void'(queue_record(FP16_ENTRY, dword_at(line_at(1, 31 + other, 2), 6)));
      drain();
    end

    // the oldest entry spills at the watermark and leaves as a victim
    // the spilled line is the first in an empty set, so it holds way 0 and is the victim by the fourth
    // eviction whatever the ranks. address bits 33:32 are set to check the address of a line read from the array.
    begin
      logic [33:0] first;
      logic [33:0] second;
      logic [33:0] spilled;
      fab_ready_mode = 1;
      first = line_at(0, 44, 'h3001);
      second = line_at(0, 45, 'h3002);
      spilled = line_at(0, 46, 'h3003);

      // two entries that complete and leave, the third stays
      void'(queue_record(UNORM8_ENTRY, dword_at(first, 0)));
      void'(queue_record(UNORM8_ENTRY, dword_at(second, 0)));
      void'(queue_record(UNORM8_ENTRY, dword_at(spilled, 0)));
      void'(queue_beat(4'hf, lanes(dword_at(first, 0), dword_at(first, 4), dword_at(first, 8), dword_at(first, 12)),
                       FP32_ENTRY, 0));
      void'(queue_beat(4'hf, lanes(dword_at(second, 0), dword_at(second, 4), dword_at(second, 8),
                                   dword_at(second, 12)), FP32_ENTRY, 0));
      wait_queue_empty();
      wait_cycles(40);

      // every entry spills at once, and eight more lines of the set evict it
      apb_write(WATERMARK_OFFSET, 32'h7);
      wait_loaded();
      latency_line = spilled;
      latency_armed = 1;
      for (int other = 0; other < 8; other++) begin
        void'(queue_record(UNORM8_ENTRY, dword_at(line_at(0, 46, 'h3010 + other), 1 + other)));
        wait_queue_empty();
        wait_cycles(30);
      end
      if (latency_armed)
        error($sformatf("line %h, the oldest entry at the watermark, did not leave as a victim before its fence",
                        spilled));
      latency_armed = 0;
      apb_write(WATERMARK_OFFSET, 32'h2);
      wait_loaded();
      drain();
      fab_ready_mode = 2;
    end

    // second review case 3 in slice 0, with way 0 hidden by a complete entry
    begin
      logic [33:0] copied;
      logic [33:0] hidden;
      apb_write(WATERMARK_OFFSET, 32'h0);
      wait_loaded();
      copied = line_at(0, 58, 'h2a1);
      hidden = line_at(0, 58, 'h2a0);

      // a full set
      void'(queue_record(FP32_ENTRY, dword_at(hidden, 0)));
      void'(queue_record(FP32_ENTRY, dword_at(copied, 0)));
      void'(queue_record(FP32_ENTRY, dword_at(line_at(0, 58, 'h2a2), 0)));
      void'(queue_record(FP32_ENTRY, dword_at(line_at(0, 58, 'h2a3), 0)));

      hold_eviction(0, 'h2b0);

      // entries 0 to 4 elsewhere, entry 5 copies way 1, entry 6 completes over way 0
      for (int other = 0; other < 5; other++)
        void'(queue_record(UNORM8_ENTRY, dword_at(line_at(0, 61, 'h2a0 + other), 2)));
      void'(queue_record(FP16_ENTRY, dword_at(copied, 8)));
      for (int d = 4; d < 16; d += 2)
        void'(queue_record(FP16_ENTRY, dword_at(hidden, d)));
      wait_queue_empty();
      wait_cycles(40);

      // a 16-byte record that misses takes the copied way
      void'(queue_record(FP32_ENTRY, dword_at(line_at(0, 58, 'h2a4), 4)));
      wait_queue_empty();
      wait_cycles(40);
      fab_ready_mode = 2;
      apb_write(WATERMARK_OFFSET, 32'h2);
      wait_loaded();
      drain();
    end

    // a second copy of a line waits for the first, which is complete and cannot leave
    for (int copy_entry = 2; copy_entry < 5; copy_entry++) begin
      logic [33:0] line;
      int          index;
      index = 'h2c0 + 4 * copy_entry;
      apb_write(WATERMARK_OFFSET, 32'h0);
      wait_loaded();
      hold_eviction(0, index);

      // entry 0 completes, the next entries stay partial, then the second copy
      line = line_at(0, 62, index);
      for (int d = 0; d < 16; d += 2)
        void'(queue_record(FP16_ENTRY, dword_at(line, d)));
      for (int other = 1; other < copy_entry; other++)
        void'(queue_record(UNORM8_ENTRY, dword_at(line_at(0, 63, index + other), 3)));
      void'(queue_record(UNORM8_ENTRY, dword_at(line, 5)));
      wait_queue_empty();
      wait_cycles(40);

      // only the partial entries may spill, and five 16-byte records fill the set and evict a way
      apb_write(WATERMARK_OFFSET, 32'h7);
      wait_loaded();
      for (int other = 1; other < 6; other++) begin
        void'(queue_record(FP32_ENTRY, dword_at(line_at(0, 62, index + other), 8)));
        wait_queue_empty();
        wait_cycles(20);
      end
      fab_ready_mode = 2;
      apb_write(WATERMARK_OFFSET, 32'h2);
      wait_loaded();
      drain();
    end

    second_copy_last();

    // a fence walk over full sets with the egress nearly full (R2)
    fab_ready_mode = 0;
    for (int line_index = 0; line_index < 124; line_index++)
      void'(queue_beat(4'hf, lanes(dword_at(line_at(1 + line_index % 3, 40, line_index), 0),
                                   dword_at(line_at(1 + line_index % 3, 40, line_index), 4),
                                   dword_at(line_at(1 + line_index % 3, 40, line_index), 8),
                                   dword_at(line_at(1 + line_index % 3, 40, line_index), 12)), FP32_ENTRY, 0));
    for (int line_index = 0; line_index < 40; line_index++)
      void'(queue_record(UNORM8_ENTRY, dword_at(line_at(0, line_index % 8 + 5 * (line_index / 8), line_index), 3)));
    for (int line_index = 0; line_index < 4; line_index++)
      void'(queue_record(FP32_ENTRY, dword_at(line_at(0, 5, 100 + line_index), 4)));
    void'(queue_fence());
    for (int line_index = 0; line_index < 6; line_index++)
      void'(queue_record(FP32_ENTRY, dword_at(line_at(0, 5, 200 + line_index), 8)));
    for (int line_index = 0; line_index < 30; line_index++)
      void'(queue_beat(4'hf, lanes(dword_at(line_at(1 + line_index % 3, 41, line_index), 0),
                                   dword_at(line_at(1 + line_index % 3, 41, line_index), 4),
                                   dword_at(line_at(1 + line_index % 3, 41, line_index), 8),
                                   dword_at(line_at(1 + line_index % 3, 41, line_index), 12)), FP32_ENTRY, 0));
    wait_cycles(600);
    fab_ready_mode = 2;
    drain();
    finish_run();
  endtask

  task automatic test_fence_storm();
    logic [33:0] pool [16];
    fab_ready_mode = 1;
    gap_percent = 0;
    entries_through_walk();

    fab_ready_mode = 2;
    fab_ready_percent = 70;
    fab_low_percent = 8;
    gap_percent = 5;
    for (int i = 0; i < 16; i++)
      pool[i] = line_at(i % 4, i / 4, 7);

    // a fence on every beat
    for (int b = 0; b < 200; b++) begin
      logic [151:0] address;
      for (int lane = 0; lane < 4; lane++)
        address[38*lane +: 38] = dword_at(pool[random_below(16)], random_below(16));
      void'(queue_beat(4'(random_below(16)), address, 3'(random_below(4)), 1));
      while (beat_queue.size() > 4)
        @(posedge clk);
    end

    // empty fences between record beats
    for (int b = 0; b < 200; b++) begin
      if (chance(30)) begin
        logic [151:0] address;
        for (int lane = 0; lane < 4; lane++)
          address[38*lane +: 38] = dword_at(pool[random_below(16)], random_below(16));
        void'(queue_beat(4'hf, address, FP16_ENTRY, 0));
      end else
        void'(queue_fence());
      while (beat_queue.size() > 4)
        @(posedge clk);
    end
    drain();

    // fences with a full and a nearly full egress queue
    fab_ready_mode = 0;
    for (int line_index = 0; line_index < 140; line_index++) begin
      logic [33:0] line;
      line = line_at(line_index % 4, 50 + line_index / 4 % 8, line_index);
      void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                       FP32_ENTRY, line_index % 37 == 36));
      if (line_index % 10 == 0)
        open_partial(line_at((line_index + 1) % 4, 60, line_index));
    end
    void'(queue_fence());
    wait_cycles(500);
    for (int step = 0; step < 200; step++) begin
      fab_ready_mode = step % 3 == 0 ? 1 : 0;
      @(posedge clk);
      if (step % 20 == 0)
        void'(queue_fence());
    end
    fab_ready_mode = 2;
    drain();

    // entries of a closing epoch under continued younger traffic (O3)
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++)
        void'(queue_record(UNORM8_ENTRY, dword_at(line_at(0, 70 + i, round), 2)));
      void'(queue_fence());
      for (int i = 0; i < 14; i++)
        void'(queue_record(FP16_ENTRY, dword_at(line_at(0, 80 + i, round), 6)));
    end
    drain();

    // one slice flushing many partial lines of an older epoch while the others stream (second review case 1)
    fab_ready_mode = 1;
    for (int index = 0; index < 4; index++)
      for (int set = 0; set < 64; set++)
        void'(queue_beat(4'b0001, lanes(dword_at(line_at(2, set, 20 + index), 5)), UNORM8_ENTRY, 0));
    void'(queue_fence());
    for (int line_index = 0; line_index < 300; line_index++)
      for (int d = 0; d < 16; d += 2)
        void'(queue_beat(4'b0111, lanes(dword_at(line_at(0, line_index % 64, 40 + line_index / 64), d),
                                        dword_at(line_at(1, line_index % 64, 40 + line_index / 64), d),
                                        dword_at(line_at(3, line_index % 64, 40 + line_index / 64), d)),
                         FP16_ENTRY, 0));
    drain();
    drain();

    // walk rate and younger records at a lone slice
    lone_walk();

    // fence tokens of a lone slice under sparse evict_ready
    token_permission_runs();
    finish_run();
  endtask

  // four lanes to four slices at one record a cycle each, lane i delayed by i * stagger records, from
  // cycle parity `parity`. Between the warm-up and the end of the full-rate part every beat is taken and
  // a complete line never waits on an idle fabric port. The virus tail completes a line in every slice
  // every two beats, which is more than the fabric takes, so it is not judged.
  task automatic line_rate_run(bit virus, int stagger, int parity, int run);
    localparam int LINES = 20;
    localparam int GROUPS = 24;
    localparam int DELAY = 12;
    int          early_record [6] = '{0, 4, 1, 5, 2, 6};
    logic [37:0] record_address [4][$];
    bit          record_completes [4][$];
    int          length;
    int          total;
    int          warm;
    int          regular;
    logic [33:0] base;

    // record sequence of each lane
    base = 34'h2_0000_0000 | (34'(run) << 24) | (34'(random_below(4096)) << 2);
    for (int slice = 0; slice < 4; slice++) begin
      if (!virus)
        for (int n = 0; n < LINES; n++) begin
          logic [33:0] line;
          line = line_at(slice, random_below(1 << 18), run * 64 + n);
          for (int k = 0; k < 8; k++) begin
            record_address[slice].push_back(dword_at(line, 2 * k));
            record_completes[slice].push_back(k == 7);
          end
        end
      else
        for (int group = 0; group < GROUPS + DELAY; group++)
          for (int position = 0; position < 8; position++) begin
            int record;
            int line_index;
            if (position < 6 && group >= GROUPS)
              continue;
            record = position < 6 ? early_record[position] : position == 6 ? 3 : 7;
            line_index = position < 6 ? group + DELAY : group;
            record_address[slice].push_back(dword_at(base + (34'(line_index) << 2) + 34'(slice), 2 * record));
            record_completes[slice].push_back(record == 7 && line_index >= DELAY);
          end
    end

    // beats, from the chosen cycle parity
    while (cycle % 2 != parity)
      @(posedge clk);
    warm = virus ? (DELAY + 4) * 8 : 32;
    regular = virus ? GROUPS * 8 : LINES * 8;
    rate_base_id = beat_count;
    rate_first_id = beat_count + warm;
    rate_last_id = beat_count + regular - 1;
    rate_due = 0;
    rate_started = 0;
    rate_lines.delete();
    rate_complete_cycle.delete();
    total = 0;
    length = record_address[0].size() + 3 * stagger;
    for (int j = 0; j < length; j++) begin
      logic [3:0]   mask;
      logic [151:0] address;
      logic [511:0] data;
      int           completes;
      int           id;
      mask = 0;
      address = 0;
      data = 0;
      completes = 0;
      for (int slice = 0; slice < 4; slice++) begin
        int element;
        element = j - slice * stagger;
        if (element < 0 || element >= record_address[slice].size())
          continue;
        mask[slice] = 1;
        address[38*slice +: 38] = record_address[slice][element];
        data[128*slice +: 128] = {4{record_address[slice][element][3] ? VIRUS_HIGH : VIRUS_LOW}};
        if (record_completes[slice][element] && j >= warm && j < regular) begin
          completes++;
          rate_lines[record_address[slice][element][37:4]] = 1;
        end
      end
      id = virus ? queue_raw(mask, address, FP16_ENTRY, data, 0) : queue_beat(mask, address, FP16_ENTRY, 0);
      if (completes > 0)
        rate_completes[id] = completes;
      total += completes;
    end
    rate_check = 1;

    wait_queue_empty();
    while (rate_started < total && cycle < cycle_limit)
      @(posedge clk);
    rate_check = 0;
    if (errors > 0)
      $display("line rate: %s, stagger %0d, parity %0d: %0d errors so far", virus ? "virus" : "stream", stagger,
               parity, errors);
    drain();
  endtask

  task automatic test_line_rate();
    int run;
    gap_percent = 0;
    glitch_check = 0;
    fab_ready_mode = 1;
    run = 0;
    for (int virus = 0; virus < 2; virus++)
      for (int stagger = 0; stagger < 4; stagger++)
        for (int parity = 0; parity < 2; parity++)
          line_rate_run(virus, stagger, parity, run++);
    finish_run();
  endtask

  // held beats keep the kinds of their take: fill until the ingress holds one
  // beat of each of entries 0 and 1, then change both kinds (or reload them
  // after a core reset) before the fabric runs again
  task automatic fill_format_pair(logic [33:0] base);
    int stalled;
    int count;
    fab_ready_mode = 0;
    driver_hold = 0;
    stalled = 0;
    count = 0;
    while (stalled < 200) begin
      while (beat_queue.size() < 4) begin
        logic [33:0] line;
        line = base + 34'(count);
        void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                         3'(count % 2), 0));
        count++;
      end
      @(posedge clk);
      stalled = exp_ready ? 0 : stalled + 1;
    end
    withdraw_beats();
  endtask

  task automatic release_format_pair();
    driver_hold = 0;
    fab_ready_mode = 1;
    drain();
  endtask

  task automatic format_take_cases();
    kind_t pairs [12][2];
    int    count;

    count = 0;
    for (int from = 0; from < 4; from++)
      for (int to = 0; to < 4; to++)
        if (from != to) begin
          pairs[count] = '{kind_t'(from), kind_t'(to)};
          count++;
        end

    // entry 0 takes pair k and entry 1 pair k + 5, so both see all twelve
    for (int k = 0; k < 12; k++) begin
      int other;
      other = (k + 5) % 12;
      apb_write(FORMAT_OFFSET, 32'(pairs[k][0]));
      apb_write(FORMAT_OFFSET + 12'h4, 32'(pairs[other][0]));
      wait_loaded();
      fill_format_pair(34'(k + 1) << 24);
      apb_write(FORMAT_OFFSET, 32'(pairs[k][1]));
      apb_write(FORMAT_OFFSET + 12'h4, 32'(pairs[other][1]));
      wait_loaded();
      release_format_pair();
    end

    // a core reset with pclk stopped, so that the core holds the reset kinds
    // until pclk runs again and the reload of SNORM8 and UNORM8 arrives
    apb_write(FORMAT_OFFSET, 32'(KIND_SNORM8));
    apb_write(FORMAT_OFFSET + 12'h4, 32'(KIND_UNORM8));
    wait_loaded();
    wait_cycles(20);
    pclk_stopped = 1;
    wait_cycles(20);
    pulse_core_reset();
    while (!core_stage2)
      @(posedge clk);
    for (int i = 0; i < 8; i++)
      core_changing[i] = 0;
    config_version++;
    fill_format_pair(34'd13 << 24);
    for (int i = 0; i < 8; i++)
      if (kind_t'(apb_format[i]) != core_kind[i]) begin
        core_changing[i] = 1;
        core_next[i] = kind_t'(apb_format[i]);
        core_transition[i] = ++transition_count;
      end
    pclk_stopped = 0;
    status_settles = $realtime + 400.0;
    wait_loaded();
    release_format_pair();
  endtask

  // lone slice driver and checks
  localparam int LONE_EPOCHS = 5;

  bit lone_start;
  bit lone_active;
  bit lone_done;
  int lone_period;
  int lone_phase;
  int lone_cycle;
  bit lone_granted [4];
  bit lone_rec_permit;
  int lone_sent;
  int lone_received;
  int lone_quiet;
  int lone_tail;

  // scripted records, sent at the lone slice's permissions, and every transfer out of it
  typedef struct packed {
    logic [37:0]  address;
    logic [1:0]   size;
    logic [3:0]   epoch;
    logic         fence;
    logic [127:0] data;
  } lone_record_t;

  typedef struct packed {
    int           at;
    logic [33:0]  address;
    logic [255:0] data;
    logic [15:0]  mask;
    logic [3:0]   epoch;
    logic         last;
    logic         fence;
  } lone_beat_t;

  bit           lone_scripted;
  bit           lone_evict_open;
  lone_record_t lone_script [$];
  int           lone_taken [$];
  lone_beat_t   lone_beats [$];

  function automatic logic [33:0] lone_line(int epoch);
    return line_at(0, 9 + epoch, epoch);
  endfunction

  function automatic logic [31:0] lone_dword(int epoch, int dword);
    return 32'(epoch + 1) * 32'h0101_0101 ^ 32'(dword) * 32'h1357_9bdf;
  endfunction

  function automatic string lone_transfer_name(int index);
    int epoch;
    epoch = index / 3;
    case (index % 3)
      0: return $sformatf("beat 0 of epoch %0d's line", epoch);
      1: return $sformatf("beat 1 of epoch %0d's line", epoch);
      default: return $sformatf("fence token of epoch %0d", epoch);
    endcase
  endfunction

  function automatic void lone_check_transfer();
    int epoch;
    int part;
    bit wrong;
    logic [255:0] data;
    string seen;
    epoch = lone_received / 3;
    part = lone_received % 3;
    for (int d = 0; d < 8; d++)
      data[32*d +: 32] = lone_dword(epoch, 8 * part + d);
    if (part == 2)
      wrong = !lone_evict_fence || !lone_evict_last || lone_evict_epoch != 4'(epoch);
    else
      wrong = lone_evict_fence || lone_evict_last != part[0] || lone_evict_epoch != 4'(epoch) ||
              lone_evict_addr != lone_line(epoch) || lone_evict_mask != 16'hffff || lone_evict_data != data;
    if (wrong || lone_received >= 3 * LONE_EPOCHS) begin
      seen = lone_evict_fence ? $sformatf("a fence token of epoch %0d", lone_evict_epoch) :
             $sformatf("a beat of line %h epoch %0d with last %0d", lone_evict_addr, lone_evict_epoch, lone_evict_last);
      error($sformatf("slice order: %s where %s was due (evict_ready one cycle in %0d, phase %0d)", seen,
                      lone_received < 3 * LONE_EPOCHS ? lone_transfer_name(lone_received) : "nothing",
                      lone_period, lone_phase));
      lone_done = 1;
    end
  endfunction

  // Records and tokens follow the handshake rule of the interface manual, and
  // evict_ready is 1 in every cycle whose number from the reset release is the
  // phase modulo the period.
  always @(posedge clk) begin
    if (lone_start && !lone_done && !lone_active) begin
      lone_active = 1;
      lone_cycle = -1;
      lone_rec_permit = 0;
      lone_sent = 0;
      lone_received = 0;
      lone_quiet = 0;
      lone_tail = 0;
      for (int k = 0; k < 4; k++)
        lone_granted[k] = 0;
    end

    if (lone_active && !lone_done) begin
      int item;
      int epoch;
      bit ready;
      lone_cycle++;

      // transfer of the previous cycle
      if (lone_cycle > 0 && lone_evict_valid) begin
        if (lone_cycle < 3 || !lone_granted[(lone_cycle - 3) % 4])
          error($sformatf("evict_valid without evict_ready two cycles before (one cycle in %0d, phase %0d)",
                          lone_period, lone_phase));
        lone_check_transfer();
        lone_received++;
        lone_quiet = 0;
      end else
        lone_quiet++;
      if (lone_received < 3 * LONE_EPOCHS && lone_quiet > 16 * lone_period + 64) begin
        error($sformatf("%s did not leave within %0d cycles, with evict_ready one cycle in %0d at phase %0d",
                        lone_transfer_name(lone_received), lone_quiet - 1, lone_period, lone_phase));
        lone_done = 1;
      end
      if (lone_received == 3 * LONE_EPOCHS) begin
        lone_tail++;
        if (lone_tail > 4 * lone_period + 16)
          lone_done = 1;
      end

      // permission
      ready = lone_cycle % lone_period == lone_phase;
      lone_granted[lone_cycle % 4] = ready;
      lone_evict_ready <= ready;

      // four 16-byte records of one line, then its epoch's fence token
      item = lone_sent;
      epoch = item / 5;
      if (lone_rec_permit && item < 5 * LONE_EPOCHS) begin
        lone_rec_valid <= 1;
        lone_rec_epoch <= 4'(epoch);
        lone_rec_size <= 2'd2;
        lone_rec_fence <= item % 5 == 4;
        lone_rec_addr <= item % 5 == 4 ? '0 : dword_at(lone_line(epoch), 4 * (item % 5));
        for (int d = 0; d < 4; d++)
          lone_rec_data[32*d +: 32] <= item % 5 == 4 ? '0 : lone_dword(epoch, 4 * (item % 5) + d);
        lone_sent++;
      end else
        lone_rec_valid <= 0;
      lone_rec_permit = lone_cycle > 0 && lone_rec_ready;
      lone_rst_n <= 1;
    end else if (lone_scripted) begin
      lone_cycle++;
      if (lone_cycle > 0 && lone_evict_valid) begin
        if (lone_cycle < 3 || !lone_granted[(lone_cycle - 3) % 4])
          error("lone slice: evict_valid without evict_ready two cycles before");
        lone_beats.push_back('{lone_cycle - 1, lone_evict_addr, lone_evict_data, lone_evict_mask, lone_evict_epoch,
                               lone_evict_last, lone_evict_fence});
      end
      lone_granted[lone_cycle % 4] = lone_evict_open;
      lone_evict_ready <= lone_evict_open;
      if (lone_rec_permit && lone_script.size() > 0) begin
        lone_record_t record;
        record = lone_script.pop_front();
        lone_rec_valid <= 1;
        lone_rec_addr <= record.address;
        lone_rec_size <= record.size;
        lone_rec_epoch <= record.epoch;
        lone_rec_fence <= record.fence;
        lone_rec_data <= record.data;
        lone_taken.push_back(lone_cycle);
      end else
        lone_rec_valid <= 0;
      lone_rec_permit = lone_cycle > 0 && lone_rec_ready;
      lone_rst_n <= 1;
    end else begin
      lone_active = 0;
      lone_rst_n <= !lone_reset;
      lone_rec_valid <= 0;
      lone_evict_ready <= 0;
    end
  end

  // every period of evict_ready from 2 to 8 at every phase, from a reset of the slice
  task automatic token_permission_runs();
    for (int period = 2; period <= 8; period++)
      for (int phase = 0; phase < period; phase++) begin
        lone_period = period;
        lone_phase = phase;
        lone_done = 0;
        lone_reset = 1;
        wait_cycles(10);
        lone_reset = 0;
        lone_start = 1;
        while (!lone_done || lone_active)
          @(posedge clk);
        lone_start = 0;
      end
    wait_cycles(10);
  endtask

  // the lone slice from a reset, with its eviction port open and records sent at its permissions
  task automatic lone_begin(logic [3:0] spill);
    lone_scripted = 0;
    lone_reset = 1;
    lone_spill = spill;
    lone_evict_open = 1;
    wait_cycles(10);
    lone_script.delete();
    lone_taken.delete();
    lone_beats.delete();
    lone_cycle = -1;
    lone_rec_permit = 0;
    for (int k = 0; k < 4; k++)
      lone_granted[k] = 0;
    lone_reset = 0;
    lone_scripted = 1;
    wait_cycles(4);
  endtask

  task automatic lone_end();
    wait_cycles(10);
    lone_scripted = 0;
    lone_evict_open = 0;
    lone_spill = 4'd2;
    wait_cycles(2);
  endtask

  function automatic logic [31:0] lone_value(logic [33:0] line, int dword);
    return {line[11:0], 4'(dword), 16'h5a00 ^ 16'(line[33:20])};
  endfunction

  // a record of 4, 8 or 16 bytes (size 0, 1, 2), repeated to fill 16 bytes
  function automatic void lone_record(logic [33:0] line, int dword, int size, int epoch);
    lone_record_t record;
    int           width;
    width = 1 << size;
    record.address = dword_at(line, dword);
    record.size = 2'(size);
    record.epoch = 4'(epoch);
    record.fence = 0;
    for (int j = 0; j < 4; j++)
      record.data[32*j +: 32] = lone_value(line, dword + j % width);
    lone_script.push_back(record);
  endfunction

  function automatic void lone_fence(int epoch);
    lone_record_t record;
    record = '0;
    record.epoch = 4'(epoch);
    record.fence = 1;
    lone_script.push_back(record);
  endfunction

  task automatic lone_script_sent();
    while (lone_script.size() > 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  // the first copy of a whole line that left after cycle `after`: its beat 0 cycle, or -1
  function automatic int lone_whole_line(string kind, logic [33:0] line, int after);
    foreach (lone_beats[i])
      if (lone_beats[i].at > after && !lone_beats[i].fence && lone_beats[i].address == line) begin
        logic [511:0] expected;
        for (int d = 0; d < 16; d++)
          expected[32*d +: 32] = lone_value(line, d);
        if (i + 1 >= lone_beats.size() || lone_beats[i].last || !lone_beats[i + 1].last ||
            lone_beats[i + 1].address != line)
          error($sformatf("%s: line %h did not leave as beat 0 then beat 1", kind, line));
        else if (lone_beats[i].mask != 16'hffff || lone_beats[i + 1].mask != 16'hffff ||
                 lone_beats[i].data != expected[255:0] || lone_beats[i + 1].data != expected[511:256])
          error($sformatf("%s: line %h left with mask %h and wrong data", kind, line, lone_beats[i].mask));
        return lone_beats[i].at;
      end
    error($sformatf("%s: line %h never left", kind, line));
    return -1;
  endfunction

  // each copy of a line that left after cycle `after`, as beat 0 then beat 1 with the mask expected of it,
  // and its dwords as the records wrote them
  function automatic void lone_copies(string kind, logic [33:0] line, int after, logic [15:0] masks [$]);
    int copies;
    copies = 0;
    foreach (lone_beats[i])
      if (lone_beats[i].at > after && !lone_beats[i].fence && !lone_beats[i].last && lone_beats[i].address == line)
      begin
        logic [511:0] data;
        logic [15:0]  mask;
        if (i + 1 >= lone_beats.size() || !lone_beats[i + 1].last || lone_beats[i + 1].address != line) begin
          error($sformatf("%s: line %h did not leave as beat 0 then beat 1", kind, line));
          return;
        end
        data = {lone_beats[i + 1].data, lone_beats[i].data};
        mask = lone_beats[i].mask;
        if (copies < masks.size() && mask != masks[copies])
          error($sformatf("%s: copy %0d of line %h has mask %h, expected %h", kind, copies, line, mask,
                          masks[copies]));
        for (int d = 0; d < 16; d++)
          if (mask[d] && data[32*d +: 32] != lone_value(line, d))
            error($sformatf("%s: dword %0d of copy %0d of line %h is %h, expected %h", kind, d, copies, line,
                            data[32*d +: 32], lone_value(line, d)));
        copies++;
      end
    if (copies != masks.size())
      error($sformatf("%s: line %h left %0d times, expected %0d", kind, line, copies, masks.size()));
  endfunction

  // A victim choice takes the way whose copy an entry holds, for every entry and way, and the entry then
  // leaves with its own dwords alone. With the eviction port closed, complete entries hold copies of the
  // three other ways of the full set and hide them, so the spill of the oldest entry, a miss in that set,
  // has only that way as a candidate whatever the ranks.
  task automatic lone_copy_evicted();
    int epoch;
    epoch = 0;
    lone_begin(4'hf);
    for (int entry = 0; entry < MERGE_ENTRIES; entry++)
      for (int way = 0; way < 4; way++) begin
        int          set;
        int          start;
        int          valid;
        bit          placed;
        logic [33:0] filled [4];
        logic [33:0] spilled;
        set = 4 * entry + way;
        for (int w = 0; w < 4; w++)
          filled[w] = line_at(0, set, 'h60 + w);
        spilled = line_at(0, set, 'h64);
        start = lone_cycle;

        // ways 0 to 3 of an empty set, in order
        lone_evict_open = 1;
        lone_spill = 4'hf;
        for (int w = 0; w < 4; w++) begin
          lone_record(filled[w], 0, 2, epoch);
          lone_script_sent();
          wait_cycles(20);
        end

        // a complete line in the line register, then the entries
        lone_evict_open = 0;
        lone_spill = 4'h0;
        for (int dword = 0; dword < 16; dword += 4)
          lone_record(line_at(0, 60, 'h65), dword, 2, epoch);
        lone_script_sent();
        wait_cycles(20);
        valid = 0;
        placed = 0;
        if (entry == 0) begin
          // an older line in entry 0 spills first and leaves it to the copy
          lone_record(line_at(0, 61, 'h66), 1, 0, epoch);
          lone_script_sent();
          wait_cycles(10);
          valid++;
        end
        lone_record(spilled, 1, 0, epoch);
        valid++;
        for (int w = 0; w < 4; w++)
          if (w != way) begin
            if (!placed && valid == entry) begin
              lone_record(filled[way], 6, 1, epoch);
              placed = 1;
              valid++;
            end
            for (int dword = 4; dword < 16; dword += 4)
              lone_record(filled[w], dword, 2, epoch);
            valid++;
          end
        if (!placed && valid < entry) begin
          lone_record(line_at(0, 62, 'h67), 1, 0, epoch);
          valid++;
        end
        lone_script_sent();
        wait_cycles(20);
        if (entry == 0) begin
          lone_spill = 4'(MERGE_ENTRIES - valid);
          wait_cycles(30);
          lone_spill = 4'h0;
          valid--;
        end
        if (!placed) begin
          lone_record(filled[way], 6, 1, epoch);
          lone_script_sent();
          wait_cycles(20);
          valid++;
        end

        // the spill takes the copied way, then everything leaves
        lone_spill = 4'(MERGE_ENTRIES - valid);
        wait_cycles(30);
        lone_spill = 4'h0;
        lone_evict_open = 1;
        wait_cycles(40);
        lone_fence(epoch);
        lone_script_sent();
        wait_cycles(100);
        lone_copies($sformatf("copy in entry %0d of way %0d, evicted", entry, way), filled[way], start,
                    '{16'h000f, 16'h00c0});
        for (int w = 0; w < 4; w++)
          if (w != way)
            lone_copies("complete entry beside an evicted copy", filled[w], start, '{16'hffff});
        epoch = (epoch + 1) % 16;
      end
    lone_end();
  endtask

  // lines of one epoch in the array, some sets holding two or three
  function automatic void lone_walk_lines(int epoch, logic [19:0] index);
    for (int set = 0; set < 12; set++)
      for (int line = 0; line < 1 + int'(set % 3 == 0) + int'(set % 4 == 0); line++)
        lone_record(line_at(0, set, index + 20'(line)), 4 * line, 2, epoch);
  endfunction

  // The walk of a flush finds its sets a cycle ahead, so with evict_ready at 1 its lines leave back to back,
  // a beat in every cycle. With evict_ready at 1 in 3 the walk waits for the eviction registers, and the
  // younger records behind the fence token go on meanwhile: at least 18 of 24 are taken before the token
  // leaves, where a walk that held the tag pipeline would leave room only for those that the receive
  // buffer holds.
  task automatic lone_walk();
    int start;
    int first;
    int last;
    int younger;
    int sent;
    lone_begin(4'hf);
    lone_walk_lines(0, 'h80);
    lone_script_sent();
    wait_cycles(60);
    start = lone_cycle;
    lone_fence(0);
    lone_script_sent();
    wait_cycles(100);
    first = -1;
    last = -1;
    foreach (lone_beats[i])
      if (lone_beats[i].at > start) begin
        if (lone_beats[i].fence)
          break;
        if (first >= 0 && lone_beats[i].at != last + 1)
          error($sformatf("walk: no eviction beat in cycles %0d to %0d between walk lines, with evict_ready at 1",
                          last + 1 - start, lone_beats[i].at - 1 - start));
        if (first < 0)
          first = lone_beats[i].at;
        last = lone_beats[i].at;
      end
    if (first < 0)
      error("walk: no line of the flushed epoch left");

    // the same walk behind a slow port, with younger records of new lines behind the token
    lone_spill = 4'd2;
    lone_walk_lines(1, 'h84);
    lone_script_sent();
    wait_cycles(60);
    start = lone_cycle;
    sent = lone_taken.size();
    lone_fence(1);
    for (int record = 0; record < 24; record++)
      lone_record(line_at(0, 32 + record, 'h88), 1, 0, 2);
    fork
      while (lone_cycle < start + 400) begin
        lone_evict_open = (lone_cycle - start) % 3 == 0;
        @(posedge clk);
      end
    join_none
    wait_cycles(400);
    lone_evict_open = 1;
    last = -1;
    foreach (lone_beats[i])
      if (lone_beats[i].at > start && lone_beats[i].fence) begin
        last = lone_beats[i].at;
        break;
      end
    younger = 0;
    for (int i = sent + 1; i < lone_taken.size(); i++)
      if (lone_taken[i] < last)
        younger++;
    $display("walk behind evict_ready 1 in 3: %0d of 24 younger records taken before the fence token, %0d cycles",
             younger, last - lone_taken[sent]);
    if (last < 0 || younger < 18)
      error($sformatf("walk: %0d of 24 younger records taken while the walk waited for the eviction port", younger));
    lone_fence(2);
    lone_script_sent();
    wait_cycles(100);
    lone_end();
  endtask

  // An entry whose own dwords cover its line reads no granule, so with an array way it leaves as fast as
  // the same line without one. The line takes each entry that it can take with the watermark at 0, behind
  // open lines in the entries below.
  task automatic lone_own_cover();
    lone_begin(4'hf);
    for (int entry = 0; entry < MERGE_ENTRIES - 1; entry++) begin
      logic [33:0] copied;
      int          latency [2];
      copied = line_at(0, 20 + entry, 'h40);
      lone_spill = 4'hf;
      lone_record(copied, 0, 2, entry);
      lone_script_sent();
      wait_cycles(30);
      lone_spill = 4'h0;
      for (int other = 0; other < entry; other++)
        lone_record(line_at(0, 30 + other, 'h42 + entry), 0, 1, entry);
      for (int way = 1; way >= 0; way--) begin
        logic [33:0] line;
        int          last;
        int          left;
        line = way == 1 ? copied : line_at(0, 20 + entry, 'h41);
        for (int dword = 0; dword < 14; dword += 2)
          lone_record(line, dword, 1, entry);
        lone_script_sent();
        wait_cycles(40);
        lone_record(line, 14, 1, entry);
        lone_script_sent();
        last = lone_taken[$];
        wait_cycles(40);
        left = lone_whole_line(way == 1 ? "own dwords over a way" : "own dwords", line, last);
        latency[way] = left - last;
      end
      $display("lone slice, line full by its own dwords in entry %0d: %0d cycles with an array way, %0d without",
               entry, latency[1], latency[0]);
      if (latency[1] != latency[0])
        error($sformatf("line in entry %0d, full by its own dwords, left %0d cycles after its record with a way, %0d without",
                        entry, latency[1], latency[0]));
      lone_fence(entry);
      lone_script_sent();
      wait_cycles(60);
    end
    lone_end();
  endtask

  task automatic test_review();
    logic [33:0] line;
    fab_ready_mode = 1;
    gap_percent = 0;

    // B3: the virus inputs pack exactly, 0x55555555 and 0xaaaaaaaa do not
    void'(queue_raw(4'hf, lanes(dword_at(line_at(0, 1, 9), 0), dword_at(line_at(0, 1, 9), 2),
                                dword_at(line_at(0, 1, 9), 4), dword_at(line_at(0, 1, 9), 6)), FP16_ENTRY,
                    {{4{32'h5555_5555}}, {4{32'haaaa_aaaa}}, {4{VIRUS_HIGH}}, {4{VIRUS_LOW}}}, 1));
    quiesce();
    model.verify_closed();

    // second review case 5: both virus inputs flip every bit
    if ((VIRUS_LOW ^ VIRUS_HIGH) != 32'hffff_ffff)
      error("the virus inputs do not flip every bit");

    // O2: four FP32 records fill a line in the array and it leaves before any fence
    line = line_at(1, 2, 9);
    for (int d = 0; d < 16; d += 4)
      void'(queue_record(FP32_ENTRY, dword_at(line, d)));
    latency_line = line;
    latency_armed = 1;
    wait_queue_empty();
    wait_cycles(60);
    if (latency_armed)
      error("O2: a line filled by FP32 records did not leave before its fence");
    latency_armed = 0;

    // O1: an FP32 granule in the array and six FP16 records in an entry make a full line
    line = line_at(2, 2, 9);
    void'(queue_record(FP32_ENTRY, dword_at(line, 0)));
    for (int d = 4; d < 16; d += 2)
      void'(queue_record(FP16_ENTRY, dword_at(line, d)));
    latency_line = line;
    latency_armed = 1;
    wait_queue_empty();
    wait_cycles(60);
    if (latency_armed)
      error("O1: a line split between the array and an entry did not leave before its fence");
    latency_armed = 0;
    drain();

    // R4: two spills into one granule keep both records
    line = line_at(3, 3, 9);
    void'(queue_record(FP16_ENTRY, dword_at(line, 0)));
    for (int other = 0; other < 9; other++)
      void'(queue_record(UNORM8_ENTRY, dword_at(line_at(3, 4 + other, 9), 1)));
    void'(queue_record(FP16_ENTRY, dword_at(line, 2)));
    for (int other = 0; other < 9; other++)
      void'(queue_record(UNORM8_ENTRY, dword_at(line_at(3, 4 + other, 10), 1)));
    drain();

    // second review case 2: a spilled dword written again in the same epoch
    line = line_at(0, 14, 9);
    void'(queue_record(UNORM8_ENTRY, dword_at(line, 0)));
    for (int other = 0; other < 9; other++)
      void'(queue_record(UNORM8_ENTRY, dword_at(line_at(0, 15 + other, 9), 5)));
    void'(queue_record(UNORM8_ENTRY, dword_at(line, 0)));
    void'(queue_record(FP16_ENTRY, dword_at(line, 6)));
    drain();

    // second review case 3: capacity eviction of the way that an entry copied
    line = line_at(1, 25, 9);
    void'(queue_record(FP32_ENTRY, dword_at(line, 0)));
    void'(queue_record(FP32_ENTRY, dword_at(line, 4)));
    void'(queue_record(FP16_ENTRY, dword_at(line, 8)));
    for (int other = 10; other < 14; other++)
      void'(queue_record(FP32_ENTRY, dword_at(line_at(1, 25, other), 0)));
    for (int d = 10; d < 16; d += 2)
      void'(queue_record(FP16_ENTRY, dword_at(line, d)));
    drain();

    // O3: entries of the fenced epoch leave before younger allocations spill
    for (int i = 0; i < 4; i++)
      void'(queue_record(UNORM8_ENTRY, dword_at(line_at(2, 30 + i, 9), 7)));
    void'(queue_fence());
    for (int i = 0; i < 12; i++)
      void'(queue_record(UNORM8_ENTRY, dword_at(line_at(2, 40 + i, 9), 7)));
    drain();

    // O4: a fence with nothing in the array costs no set walk
    void'(queue_fence());
    line = line_at(3, 50, 9);
    for (int d = 0; d < 12; d += 4) begin
      void'(queue_record(FP32_ENTRY, dword_at(line, d)));
      wait_queue_empty();
      wait_cycles(7);
    end
    worst_latency = 0;
    measure("after fence", line, FP32_ENTRY, 12, 0);

    // R5: a hash write while lines are open completes at once
    open_partial(line_at(0, 51, 9));
    open_partial(line_at(1, 51, 9));
    wait_queue_empty();
    apb_write(HASH1_OFFSET, 32'h0000_0202);
    open_partial(line_at(0, 52, 9));
    drain();
    apb_write(HASH1_OFFSET, 32'h2);
    wait_loaded();

    // R1 and R6: a core reset of the minimum length with a partial line, then the same line
    core_reset_in_traffic(line_at(2, 53, 9), 1);

    // second review case 4: the reset pin falls between edges; outputs still change only on edges
    fab_ready_mode = 0;
    for (int i = 0; i < 6; i++)
      void'(queue_beat(4'hf, lanes(dword_at(line_at(i % 4, 54, i), 0), dword_at(line_at(i % 4, 54, i), 4),
                                   dword_at(line_at(i % 4, 54, i), 8), dword_at(line_at(i % 4, 54, i), 12)),
                       FP32_ENTRY, 0));
    wait_cycles(40);
    fork
      pulse_core_reset();
      begin
        wait (rst_n == 0);
        withdraw_beats();
        wait (rst_n == 1);
        driver_hold = 0;
      end
    join
    fab_ready_mode = 1;
    wait_cycles(20);

    // R2 and second review case 1, small: an older epoch flushing in one slice under younger streams
    for (int set = 0; set < 64; set++)
      void'(queue_beat(4'b0001, lanes(dword_at(line_at(2, set, 30), 5)), UNORM8_ENTRY, 0));
    void'(queue_fence());
    for (int line_index = 0; line_index < 160; line_index++)
      for (int d = 0; d < 16; d += 2)
        void'(queue_beat(4'b0111, lanes(dword_at(line_at(0, line_index % 64, 31 + line_index / 64), d),
                                        dword_at(line_at(1, line_index % 64, 31 + line_index / 64), d),
                                        dword_at(line_at(3, line_index % 64, 31 + line_index / 64), d)),
                         FP16_ENTRY, 0));
    drain();

    // fence model trace, shared eviction bus: slice 2 answers epoch e late while the egress fills with e + 1
    fab_ready_mode = 0;
    for (int set = 0; set < 64; set++)
      void'(queue_beat(4'b0001, lanes(dword_at(line_at(2, set, 60), 9)), UNORM8_ENTRY, 0));
    void'(queue_fence());
    for (int line_index = 0; line_index < 124; line_index++) begin
      line = line_at(line_index % 2 == 0 ? 1 : 3, line_index % 64, 61 + line_index / 64);
      void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                       FP32_ENTRY, 0));
    end
    line = line_at(0, 7, 63);
    void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                     FP32_ENTRY, 0));
    void'(queue_beat(4'b0001, lanes(dword_at(line_at(2, 8, 63), 3)), UNORM8_ENTRY, 1));
    wait_cycles(800);
    fab_ready_mode = 2;
    drain();

    // fence model trace, younger line during a flush: the fence reaches full sets of slice 0, and epoch e + 1
    // lines that need ways there follow at once
    fab_ready_mode = 0;
    for (int way = 0; way < 4; way++)
      for (int set = 0; set < 16; set++)
        void'(queue_beat(4'b0001, lanes(dword_at(line_at(0, set, 64 + way), 2)), UNORM8_ENTRY, 0));
    void'(queue_fence());
    for (int set = 0; set < 4; set++) begin
      line = line_at(0, set, 69);
      void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                       FP32_ENTRY, 0));
    end
    for (int line_index = 0; line_index < 124; line_index++) begin
      line = line_at(line_index % 2 == 0 ? 1 : 3, line_index % 64, 66 + line_index / 64);
      void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                       FP32_ENTRY, 0));
    end
    wait_cycles(800);
    fab_ready_mode = 2;
    drain();

    // tag model trace, fence over an entry and its way: a granule in the array, then its dword 0 again
    line = line_at(1, 10, 67);
    void'(queue_record(FP32_ENTRY, dword_at(line, 0)));
    void'(queue_record(UNORM8_ENTRY, dword_at(line, 0), 1));
    line = line_at(2, 10, 67);
    void'(queue_record(FP32_ENTRY, dword_at(line, 0)));
    void'(queue_record(FP16_ENTRY, dword_at(line, 0), 1));
    quiesce();
    model.verify_closed();

    // tag model trace, stale way copy with the watermark at 0: B spills into a full set and evicts A
    apb_write(WATERMARK_OFFSET, 32'h0);
    wait_loaded();
    line = line_at(2, 11, 68);
    void'(queue_record(FP32_ENTRY, dword_at(line, 8)));
    for (int other = 69; other < 72; other++)
      void'(queue_record(FP32_ENTRY, dword_at(line_at(2, 11, other), 4)));
    void'(queue_record(UNORM8_ENTRY, dword_at(line_at(2, 11, 72), 1)));
    void'(queue_record(UNORM8_ENTRY, dword_at(line, 2)));
    for (int other = 0; other < 6; other++)
      void'(queue_record(UNORM8_ENTRY, dword_at(line_at(2, 12 + other, 73), 5)));
    drain();
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();

    // tag model trace, spill over a shared granule: dword 0 spills at once into the granule that an FP32 record wrote
    apb_write(WATERMARK_OFFSET, 32'h7);
    wait_loaded();
    line = line_at(1, 15, 75);
    void'(queue_record(FP32_ENTRY, dword_at(line, 0)));
    void'(queue_record(UNORM8_ENTRY, dword_at(line, 0)));
    wait_queue_empty();
    wait_cycles(20);
    void'(queue_beat(4'b0111, lanes(dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)), FP32_ENTRY, 1));
    quiesce();
    model.verify_closed();
    apb_write(WATERMARK_OFFSET, 32'h2);
    wait_loaded();

    // tag model trace, younger victim during a flush: epoch e + 1 records need ways of a set full of epoch e
    // while the fabric holds the output
    fab_ready_mode = 0;
    for (int way = 0; way < 4; way++)
      void'(queue_record(FP32_ENTRY, dword_at(line_at(1, 16, 76 + way), 4)));
    void'(queue_fence());
    for (int way = 0; way < 5; way++)
      void'(queue_record(FP32_ENTRY, dword_at(line_at(1, 16, 80 + way), 8)));
    wait_cycles(300);
    fab_ready_mode = 2;
    drain();

    // tag model trace, write-back bypass: 16-byte records of one line in consecutive cycles
    line = line_at(3, 13, 74);
    void'(queue_beat(4'hf, lanes(dword_at(line, 0), dword_at(line, 4), dword_at(line, 8), dword_at(line, 12)),
                     FP32_ENTRY, 0));
    latency_line = line;
    latency_armed = 1;
    wait_queue_empty();
    wait_cycles(60);
    if (latency_armed)
      error("four FP32 records in consecutive cycles did not make a full line");
    latency_armed = 0;
    line = line_at(3, 14, 74);
    void'(queue_beat(4'b0011, lanes(dword_at(line, 4), dword_at(line, 4)), FP32_ENTRY, 1));
    quiesce();
    model.verify_closed();

    // R3: label reuse after sixteen epochs of one line
    for (int e = 0; e < 18; e++)
      void'(queue_record(UNORM8_ENTRY, dword_at(line_at(1, 55, 9), e % 16), 1));
    drain();
    finish_run();
  endtask

  initial begin
    int seed;
    exp_valid_drive = 0;
    exp_valid_glitch = 0;
    exp_lane_mask = 0;
    exp_data = 0;
    exp_addr = 0;
    exp_format = 0;
    exp_fence = 0;
    exp_epoch = 0;
    fab_ready = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    core_stage0 = 1;
    core_stage1 = 1;
    core_stage2 = 1;
    apb_stage0 = 1;
    apb_stage1 = 1;
    apb_stage2 = 1;
    core_judging = 0;
    core_was_reset = 0;
    apb_judging = 0;
    since_release = 0;
    cycle = 0;
    errors = 0;
    first_error = "";
    beat_count = 0;
    accepted_beats = 0;
    accepted_records = 0;
    built_id = -1;
    presented_id = -1;
    generation = 0;
    config_version = 0;
    transition_count = 0;
    gap_percent = 0;
    driver_hold = 0;
    fab_ready_mode = 1;
    fab_ready_percent = 80;
    fab_low_percent = 0;
    fab_ready_run = 0;
    fab_hold = 0;
    beat0_pending = 0;
    lines_out = 0;
    beats_out = 0;
    fabric_idle = 0;
    latency_armed = 0;
    counting = 0;
    in_window = 0;
    glitch_check = 1;
    epoch_error_expected = 0;
    exp_self = 0;
    exp_coupling = 0;
    fab_self = 0;
    fab_coupling = 0;
    for (int k = 1; k <= 6; k++) begin
      exp_class[k] = 0;
      fab_class[k] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      core_kind[i] = kind_t'(i % 4);
      core_changing[i] = 0;
    end
    lone_rst_n = 0;
    lone_rec_valid = 0;
    lone_rec_addr = 0;
    lone_rec_data = 0;
    lone_rec_size = 0;
    lone_rec_epoch = 0;
    lone_rec_fence = 0;
    lone_evict_ready = 0;
    lone_start = 0;
    lone_active = 0;
    lone_done = 0;
    apb_reset_inside();
    status_settles = 0;
    model = new();

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'hbf58_476d_1ce4_e5b9);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "formats";

    case (test_name)
      "virus": cycle_limit = 19500;
      "apb": cycle_limit = 90000;
      "reset": cycle_limit = 90000;
      "capacity": cycle_limit = 120000;
      "formats": cycle_limit = 120000;
      "latency": cycle_limit = 120000;
      default: cycle_limit = 60000;
    endcase

    check_model();
    start_up();
    case (test_name)
      "formats": test_formats();
      "random": test_random(seed);
      "virus": test_virus();
      "latency": test_latency();
      "reset": test_reset();
      "apb": test_apb();
      "epoch_wrap": test_epoch_wrap();
      "capacity": test_capacity();
      "fence_storm": test_fence_storm();
      "review": test_review();
      "line_rate": test_line_rate();
      default: begin
        error($sformatf("no test named %s", test_name));
        verdict();
      end
    endcase
  end

endmodule
