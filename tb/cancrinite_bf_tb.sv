`timescale 1ns/1ps

module cancrinite_bf_tb;

  // TIMING
  localparam realtime CORE_PHASE = 0.25;
  localparam realtime SAMPLE_MARGIN = 0.1;     // core outputs are read this long before each rising edge
  localparam realtime APB_PERIOD = 10.0;
  localparam realtime APB_PHASE = 3.3;         // keeps apb_clk edges off the clk edges
  localparam realtime APB_DRIVE_DELAY = 1.0;
  localparam realtime STATUS_SETTLE = 43.0;    // CORE_RESET follows the core within 3 apb_clk cycles, plus 2 clk periods
  localparam int WATCHDOG_CYCLES = 60000;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COMMAND = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ACCEPTED = 12'h010;
  localparam logic [31:0] ID_VALUE = 32'h4342_4631;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;
  localparam logic [31:0] COMMAND_CLEAR = 32'h1;
  localparam logic [31:0] COMMAND_SNAPSHOT = 32'h2;

  // COUNTERS
  localparam int ACCEPTED = 0;
  localparam int RETURNED = 1;
  localparam int DUPLICATES = 2;
  localparam int STALLS = 3;
  localparam int COUNT_NO = 0;
  localparam int COUNT_YES = 1;
  localparam int COUNT_MAYBE = 2;

  // LIMITS FROM THE INTERFACE
  localparam int TAGS = 128;
  localparam int EGRESS_SLOTS = 3;
  localparam int CLEAR_CYCLES = 256;
  localparam int RECOVERY_EDGES = 274;         // rising edge of clk after the rst_n release that raises fp_ready
  localparam int CONTROL_EDGES = 5;
  localparam int APB_RESET_EDGES = 24;         // next apb_clk edge, then CONTROL_EDGES
  localparam int LATENCY_LIMIT = 14;
  localparam int RATE_TARGET = 750;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic fp_valid = 1'b0;
  logic fp_ready;
  logic [255:0] fp_digest = '0;
  logic [63:0] fp_descriptor = '0;
  logic res_valid;
  logic res_ready = 1'b0;
  logic [255:0] res_digest;
  logic [63:0] res_descriptor;
  logic res_duplicate;
  logic apb_clk = 1'b0;
  logic apb_reset_n = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  cancrinite_bf dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .fp_valid       (fp_valid),
    .fp_ready       (fp_ready),
    .fp_digest      (fp_digest),
    .fp_descriptor  (fp_descriptor),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_digest     (res_digest),
    .res_descriptor (res_descriptor),
    .res_duplicate  (res_duplicate),
    .apb_clk        (apb_clk),
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.176;
  realtime half_period = 0.588;
  realtime clk_stretch = 0.0;                  // added once to the next high phase of clk
  realtime clk_rise_time = 0.0;
  bit configured = 1'b0;
  bit failed = 1'b0;

  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (test %s, %0.3f ns)", reason, test_name, $realtime);
    end
    $finish;
  endtask

  // RANDOM NUMBERS
  // A local xorshift generator keeps every run identical on RTL and netlists, whichever seed $urandom gets.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] random64();
    logic [63:0] value;
    value = random_state;
    value = value ^ (value << 13);
    value = value ^ (value >> 7);
    value = value ^ (value << 17);
    random_state = value;
    return value;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random64() % 64'(limit));
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  // FILTER MODEL
  logic [127:0] filter_words [16][256];

  function automatic logic [18:0] lane_index(input logic [255:0] digest, input int lane);
    return digest[19*lane +: 19];
  endfunction

  function automatic void model_clear();
    for (int bank = 0; bank < 16; bank++) begin
      for (int word = 0; word < 256; word++)
        filter_words[bank][word] = '0;
      set_count[bank] = 0;
      set_next[bank] = 0;
    end
  endfunction

  function automatic void note_set_bits(input logic [255:0] digest);
    logic [18:0] index;
    for (int lane = 0; lane < 4; lane++) begin
      index = lane_index(digest, lane);
      set_index[index[3:0]][set_next[index[3:0]]] = index;
      set_next[index[3:0]] = (set_next[index[3:0]] + 1) % 8;
      if (set_count[index[3:0]] < 8)
        set_count[index[3:0]]++;
    end
  endfunction

  // All four bits are tested before any is set, so two lanes on one bit count once.
  function automatic bit model_accept(input logic [255:0] digest);
    logic [18:0] index;
    bit flag;
    flag = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      index = lane_index(digest, lane);
      flag = flag & filter_words[index[3:0]][index[18:11]][index[10:4]];
    end
    for (int lane = 0; lane < 4; lane++) begin
      index = lane_index(digest, lane);
      filter_words[index[3:0]][index[18:11]][index[10:4]] = 1'b1;
    end
    return flag;
  endfunction

  function automatic bit distinct_banks(input logic [255:0] digest);
    logic [15:0] seen;
    logic [3:0] bank;
    seen = '0;
    for (int lane = 0; lane < 4; lane++) begin
      bank = digest[19*lane +: 4];
      if (seen[bank]) return 1'b0;
      seen[bank] = 1'b1;
    end
    return 1'b1;
  endfunction

  // SCOREBOARD
  typedef struct packed {
    logic [255:0] digest;
    logic [63:0] descriptor;
    logic flag;
    logic uncontended;
    int accept_edge;
  } result_entry;

  typedef struct packed {
    logic [255:0] digest;
    logic [63:0] descriptor;
    logic check_flag;
    logic flag;
    logic [15:0] gap;
  } offer_entry;

  result_entry expected [$];
  offer_entry offers [$];

  // CORE STIMULUS
  bit source_random = 1'b0;
  int valid_percent = 100;
  int ready_percent = 100;
  int repeat_percent = 0;
  int crowd_percent = 0;
  int probe_percent = 0;
  logic [3:0] hot_banks [2] = '{4'd3, 4'd12};
  bit rotate_hot = 1'b1;                     // move the crowded banks every 50 cycles, so every bank queue fills
  bit scramble_idle = 1'b0;
  bit offering = 1'b0;
  bit offer_from_queue = 1'b0;
  bit gap_started = 1'b0;
  int gap_left = 0;
  longint sequence_number = 0;
  logic [255:0] history [64];
  int history_count = 0;
  int history_next = 0;
  logic [18:0] set_index [16][8];              // indices set since the last clear, per bank
  int set_count [16];
  int set_next [16];

  // CORE OBSERVATION
  int edge_index = 0;
  int cycle_done = 0;
  bit core_checks = 1'b0;
  bit hold_pending = 1'b0;
  logic [255:0] held_digest = '0;
  logic [63:0] held_descriptor = '0;
  logic held_duplicate = 1'b0;
  bit head_shown = 1'b0;
  int last_ready_low_edge = 0;
  int accepted_total = 0;
  int returned_total = 0;
  int flagged_total = 0;
  int last_accept_edge = 0;
  int case_edges [$];                          // acceptance edge of each queued offer
  int low_run = 0;
  int longest_low_run = 0;
  int uncontended_count = 0;
  int uncontended_latency_max = 0;
  int uncontended_latency_min = 1000;

  // CORE RESET TRACKING
  realtime rst_change_time = 0.0;
  int release_edges = 1000000;
  int clk_edges = 0;
  int release_clk_edge = 0;
  bit recovery_active = 1'b0;
  int recovery_edges = 0;
  int recovery_min = RECOVERY_EDGES;
  int recovery_max = RECOVERY_EDGES;
  int recovery_seen = 0;

  // CONTROL TRACKING
  logic [1:0] ctrl_shadow = CTRL_RESET[1:0];
  logic [1:0] ctrl_old = CTRL_RESET[1:0];
  realtime ctrl_change_time = 0.0;
  int ctrl_edges = 1000000;
  int ctrl_window = CONTROL_EDGES;
  int first_accept_after_ctrl = -1;

  // CLEAR TRACKING
  bit clear_outstanding = 1'b0;
  bit clear_pending = 1'b0;
  realtime clear_time = 0.0;
  int clear_edges = 0;
  int clear_low_run = 0;
  int clears_seen = 0;

  // COUNTER TRACKING
  int count_lo [4] = '{0, 0, 0, 0};
  int count_hi [4] = '{0, 0, 0, 0};
  int snap_lo [4] = '{0, 0, 0, 0};
  int snap_hi [4] = '{0, 0, 0, 0};
  int snap_write_hi [4] = '{0, 0, 0, 0};
  logic [31:0] counter_regs [4] = '{0, 0, 0, 0};
  bit counter_regs_known = 1'b1;
  bit snapshot_outstanding = 1'b0;
  bit snapshot_done = 1'b0;
  bit snapshot_reset_seen = 1'b0;
  typedef logic [3:0][31:0] count_set;
  count_set trace_lo [$];                      // counts at each clk edge while a snapshot is outstanding
  count_set trace_hi [$];

  // APB TRACKING
  realtime apb_release_time = 0.0;
  realtime ack_grace_end = 0.0;
  bit clear_ack_possible = 1'b0;
  bit snapshot_ack_possible = 1'b0;
  realtime last_apb_complete = 0.0;
  int apb_transfers = 0;

  // CLOCKS
  initial begin : core_clock
    realtime stretch;
    wait (configured);
    #(CORE_PHASE);
    forever begin
      clk = 1'b1;
      clk_edges++;
      clk_rise_time = $realtime;
      stretch = clk_stretch;
      clk_stretch = 0.0;
      #(half_period + stretch);
      clk = 1'b0;
      #(half_period);
    end
  end

  initial begin : apb_clock
    wait (configured);
    #(APB_PHASE);
    forever begin
      apb_clk = 1'b1;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0);
    end
  end

  // Counted in edges, since a test may change the clk period.
  initial begin : watchdog
    wait (configured);
    wait (clk_edges >= WATCHDOG_CYCLES);
    fail($sformatf("watchdog: run still going after %0d clk cycles", WATCHDOG_CYCLES));
  end

  function automatic realtime status_settle();
    return STATUS_SETTLE + 4.0 * half_period;
  endfunction

  // The new period starts with the next low phase, which is what core_driver samples by.
  task automatic set_core_period(input real period);
    @(posedge clk);
    half_period = real'(int'(period * 500.0)) / 1000.0;
  endtask

  // Stretches one high phase of clk so that a later rising edge comes offset ns after an
  // apb_clk edge. With a clk period of 8 ns the two clocks keep that phase, and an odd
  // offset keeps their edges 1 ns apart.
  task automatic align_core_clock(input realtime offset);
    realtime stretch;
    @(posedge clk);
    stretch = APB_PHASE + offset - ($realtime + 4.0 * half_period);
    stretch = stretch - APB_PERIOD * $floor(stretch / APB_PERIOD);
    clk_stretch = real'(int'(stretch * 1000.0)) / 1000.0;
    @(posedge clk);
    @(posedge clk);
  endtask

  // At 1176 ps the clk edges lie 2 ps off a multiple of 8 ps from the apb_clk edges, so a
  // shift in whole steps of 8 ps never brings the two clocks onto one timestep.
  task automatic shift_core_phase(input realtime delta);
    @(posedge clk);
    clk_stretch = delta;
    @(posedge clk);
  endtask

  // CORE DRIVER
  function automatic logic [18:0] set_bit_in(input logic [3:0] bank);
    if (set_count[bank] == 0)
      return {8'(random_below(8)), 7'(random_below(128)), bank};
    return set_index[bank][random_below(set_count[bank])];
  endfunction

  // A probe has three lanes on bits already set, so its flag is the answer of the
  // fourth lane alone. The probe lane goes to a crowded bank, often behind a second
  // lane of the same fingerprint, and tests a new bit or a set one.
  function automatic logic [255:0] probe_digest(input logic [3:0] bank, input int share);
    logic [255:0] digest;
    int probe;
    digest = {random64(), random64(), random64(), random64()};
    probe = random_below(4);
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == probe && chance(50))
        digest[19*lane +: 19] = {8'(random_below(8)), 7'(random_below(128)), bank};
      else if (lane == probe || chance(share))
        digest[19*lane +: 19] = set_bit_in(bank);
      else
        digest[19*lane +: 19] = set_bit_in(4'(random_below(16)));
    end
    return digest;
  endfunction

  function automatic logic [255:0] random_digest();
    logic [255:0] digest;
    digest = {random64(), random64(), random64(), random64()};
    if (history_count > 0 && chance(repeat_percent)) begin
      digest = history[random_below(history_count)];
    end else if (chance(probe_percent)) begin
      digest = probe_digest(hot_banks[random_below(2)], 50);
    end else if (chance(crowd_percent)) begin
      // Crowded digests also share four words, so the filter there is dense and a misrouted test shows in its flag.
      for (int lane = 0; lane < 4; lane++) begin
        digest[19*lane +: 4] = hot_banks[random_below(2)];
        digest[19*lane + 11 +: 8] = 8'(random_below(4));
      end
    end
    return digest;
  endfunction

  function automatic logic [63:0] next_descriptor();
    logic [63:0] noise;
    noise = random64();
    sequence_number++;
    return {noise[63:48], sequence_number[47:0]};
  endfunction

  task automatic drive_core();
    if (rotate_hot && edge_index % 50 == 0) begin
      hot_banks[0] = 4'(random_below(16));
      hot_banks[1] = 4'(random_below(16));
    end

    if (ready_percent >= 100)
      res_ready = 1'b1;
    else if (ready_percent <= 0)
      res_ready = 1'b0;
    else
      res_ready = chance(ready_percent);

    if (offers.size() != 0) begin
      if (offering && !offer_from_queue)
        offering = 1'b0;
      if (!offering) begin
        if (!gap_started) begin
          gap_left = int'(offers[0].gap);
          gap_started = 1'b1;
        end
        if (gap_left > 0) begin
          gap_left--;
          fp_valid = 1'b0;
        end else begin
          offering = 1'b1;
          offer_from_queue = 1'b1;
          fp_valid = 1'b1;
          fp_digest = offers[0].digest;
          fp_descriptor = offers[0].descriptor;
        end
      end
    end else if (source_random && chance(valid_percent)) begin
      if (!offering || offer_from_queue) begin
        fp_digest = random_digest();
        fp_descriptor = next_descriptor();
      end
      offering = 1'b1;
      offer_from_queue = 1'b0;
      fp_valid = 1'b1;
    end else begin
      offering = 1'b0;
      fp_valid = 1'b0;
      if (scramble_idle) begin
        fp_digest = {random64(), random64(), random64(), random64()};
        fp_descriptor = random64();
      end
    end
  endtask

  // CORE MONITOR
  function automatic int count_mode();
    int enable_part;
    if (!rst_n)
      return COUNT_NO;
    if (ctrl_edges <= ctrl_window && ctrl_old[1] != ctrl_shadow[1])
      enable_part = COUNT_MAYBE;
    else
      enable_part = ctrl_shadow[1] ? COUNT_YES : COUNT_NO;
    if (enable_part == COUNT_NO)
      return COUNT_NO;
    if (release_edges <= 4 || enable_part == COUNT_MAYBE)
      return COUNT_MAYBE;
    return COUNT_YES;
  endfunction

  function automatic void count_event(input int counter, input int mode);
    if (mode == COUNT_YES)
      count_lo[counter]++;
    if (mode != COUNT_NO)
      count_hi[counter]++;
  endfunction

  function automatic void trace_counts();
    count_set lo;
    count_set hi;
    for (int counter = 0; counter < 4; counter++) begin
      lo[counter] = 32'(count_lo[counter]);
      hi[counter] = 32'(count_hi[counter]);
    end
    trace_lo.push_back(lo);
    trace_hi.push_back(hi);
  endfunction

  // A snapshot is one copy of all four counters, so it must fit the counts of one clk edge.
  function automatic bit traced_state(input logic [31:0] value [4]);
    bit fits;
    foreach (trace_lo[point]) begin
      fits = 1'b1;
      for (int counter = 0; counter < 4; counter++)
        if (value[counter] < trace_lo[point][counter] || value[counter] > trace_hi[point][counter])
          fits = 1'b0;
      if (fits)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  task automatic sample_core();
    realtime edge_time;
    bit accepted;
    bit transferred;
    bit flag;
    int mode;
    int latency;
    result_entry entry;

    edge_time = $realtime + SAMPLE_MARGIN;
    edge_index++;
    release_edges++;
    if (edge_time > ctrl_change_time)
      ctrl_edges++;

    // port rules
    if (core_checks) begin
      if (!rst_n && (fp_ready !== 1'b0 || res_valid !== 1'b0))
        fail($sformatf("fp_ready=%b res_valid=%b while rst_n is low", fp_ready, res_valid));
      if (rst_n && ($isunknown(fp_ready) || $isunknown(res_valid)))
        fail("fp_ready or res_valid unknown");
      if (rst_n && hold_pending) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell while res_ready was low");
        if (res_digest !== held_digest || res_descriptor !== held_descriptor || res_duplicate !== held_duplicate)
          fail("res_digest, res_descriptor or res_duplicate changed while res_valid was high and res_ready low");
      end
      if (rst_n && res_valid && expected.size() == 0)
        fail("res_valid high with no result outstanding");
    end
    accepted = core_checks && rst_n && fp_valid && fp_ready;
    transferred = core_checks && rst_n && res_valid && res_ready;

    // fp_ready hold after a clear request
    if (clear_pending && edge_time > clear_time) begin
      clear_edges++;
      if (!fp_ready) begin
        clear_low_run++;
        if (clear_low_run >= CLEAR_CYCLES) begin
          model_clear();
          clear_pending = 1'b0;
          clears_seen++;
        end
      end else begin
        clear_low_run = 0;
      end
      if (accepted && clear_pending && clear_edges > CONTROL_EDGES)
        fail($sformatf("fingerprint accepted %0d edges after COMMAND.CLEAR without %0d cycles of fp_ready low", clear_edges, CLEAR_CYCLES));
    end
    if (core_checks && rst_n) begin
      if (!fp_ready) begin
        low_run++;
        if (low_run > longest_low_run)
          longest_low_run = low_run;
      end else begin
        low_run = 0;
      end
    end

    // recovery from a core reset
    if (recovery_active) begin
      recovery_edges = clk_edges - release_clk_edge;
      if (fp_ready) begin
        recovery_active = 1'b0;
        recovery_seen = recovery_edges;
        $display("fp_ready rose on clk edge %0d after rst_n release", recovery_seen);
        if (recovery_seen < recovery_min || recovery_seen > recovery_max)
          fail($sformatf("fp_ready rose on clk edge %0d after rst_n release, expected edge %0d to %0d",
                         recovery_seen, recovery_min, recovery_max));
      end else if (recovery_edges >= recovery_max) begin
        fail($sformatf("fp_ready still low %0d clk edges after rst_n release", recovery_edges));
      end
    end

    // CTRL.INTAKE_EN
    if (accepted) begin
      if (!ctrl_shadow[0] && ctrl_edges > CONTROL_EDGES && ctrl_edges > ctrl_window)
        fail($sformatf("fingerprint accepted %0d clk edges after INTAKE_EN was cleared", ctrl_edges));
      if (first_accept_after_ctrl < 0 && edge_time > ctrl_change_time)
        first_accept_after_ctrl = ctrl_edges;
    end

    // counters
    mode = count_mode();
    if (accepted)
      count_event(ACCEPTED, mode);
    if (transferred)
      count_event(RETURNED, mode);
    if (transferred && res_duplicate)
      count_event(DUPLICATES, mode);
    if (core_checks && rst_n && fp_valid && !fp_ready)
      count_event(STALLS, mode);

    // result first shown
    if (core_checks && rst_n && res_valid && expected.size() != 0 && !head_shown) begin
      head_shown = 1'b1;
      entry = expected[0];
      latency = edge_index - 1 - entry.accept_edge;
      if (entry.uncontended && last_ready_low_edge <= entry.accept_edge) begin
        uncontended_count++;
        if (latency > uncontended_latency_max)
          uncontended_latency_max = latency;
        if (latency < uncontended_latency_min)
          uncontended_latency_min = latency;
        if (latency > LATENCY_LIMIT)
          fail($sformatf("uncontended latency %0d cycles, limit %0d", latency, LATENCY_LIMIT));
      end
    end

    // result transferred
    if (transferred) begin
      if (expected.size() == 0)
        fail("result transferred with none outstanding");
      entry = expected.pop_front();
      head_shown = 1'b0;
      if (res_digest !== entry.digest || res_descriptor !== entry.descriptor)
        fail($sformatf("result %0d out of order or corrupt: got descriptor %h digest %h, expected descriptor %h digest %h",
                       returned_total, res_descriptor, res_digest, entry.descriptor, entry.digest));
      if (res_duplicate !== entry.flag)
        fail($sformatf("res_duplicate %b, expected %b, descriptor %h digest %h", res_duplicate, entry.flag, entry.descriptor, entry.digest));
      returned_total++;
      if (entry.flag)
        flagged_total++;
    end

    // fingerprint accepted
    if (accepted) begin
      flag = model_accept(fp_digest);
      if (offer_from_queue) begin
        if (offers.size() == 0)
          fail("bench error: queued offer missing");
        if (offers[0].check_flag && offers[0].flag != flag)
          fail($sformatf("bench model and vector file disagree on descriptor %h", fp_descriptor));
        void'(offers.pop_front());
        case_edges.push_back(edge_index);
        gap_started = 1'b0;
      end
      entry.digest = fp_digest;
      entry.descriptor = fp_descriptor;
      entry.flag = flag;
      entry.uncontended = expected.size() == 0 && distinct_banks(fp_digest);
      entry.accept_edge = edge_index;
      expected.push_back(entry);
      note_set_bits(fp_digest);
      if (expected.size() > TAGS + EGRESS_SLOTS)
        fail($sformatf("%0d fingerprints outstanding, more than %0d tags and %0d egress slots", expected.size(), TAGS, EGRESS_SLOTS));
      history[history_next] = fp_digest;
      history_next = (history_next + 1) % 64;
      if (history_count < 64)
        history_count++;
      offering = 1'b0;
      accepted_total++;
      last_accept_edge = edge_index;
    end

    if (snapshot_outstanding)
      trace_counts();
    if (!res_ready)
      last_ready_low_edge = edge_index;
    hold_pending = core_checks && rst_n && res_valid && !res_ready;
    held_digest = res_digest;
    held_descriptor = res_descriptor;
    held_duplicate = res_duplicate;
    cycle_done++;
  endtask

  // fp_ready and res_valid are flops, so neither may follow the inputs driven in the low phase.
  initial begin : core_driver
    logic ready_at_drive;
    logic valid_at_drive;
    logic reset_at_drive;
    wait (configured);
    forever begin
      @(negedge clk);
      ready_at_drive = fp_ready;
      valid_at_drive = res_valid;
      reset_at_drive = rst_n;
      drive_core();
      #(half_period - SAMPLE_MARGIN);
      if (core_checks && rst_n && reset_at_drive && (fp_ready !== ready_at_drive || res_valid !== valid_at_drive))
        fail("fp_ready or res_valid changed between clock edges");
      sample_core();
    end
  end

  // CORE HELPERS
  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_drained(input int limit);
    int start;
    start = edge_index;
    while (offers.size() != 0 || expected.size() != 0 || (offering && !source_random)) begin
      @(cycle_done);
      if (edge_index - start > limit)
        fail($sformatf("not drained after %0d cycles: %0d offers, %0d results outstanding", limit, offers.size(), expected.size()));
    end
  endtask

  task automatic wait_ready_high(input int limit);
    int start;
    start = edge_index;
    while (!(rst_n && fp_ready === 1'b1)) begin
      @(cycle_done);
      if (edge_index - start > limit)
        fail($sformatf("fp_ready not high within %0d cycles", limit));
    end
  endtask

  task automatic stop_traffic();
    source_random = 1'b0;
    scramble_idle = 1'b0;
    offers.delete();
    gap_started = 1'b0;
    probe_percent = 0;
  endtask

  task automatic start_random(input int valid, input int ready, input int repeats, input int crowd, input int probes = 0);
    valid_percent = valid;
    ready_percent = ready;
    repeat_percent = repeats;
    crowd_percent = crowd;
    probe_percent = probes;
    scramble_idle = 1'b1;
    source_random = 1'b1;
  endtask

  task automatic queue_offer(input logic [255:0] digest, input logic [63:0] descriptor, input int gap);
    offer_entry entry;
    entry.digest = digest;
    entry.descriptor = descriptor;
    entry.check_flag = 1'b0;
    entry.flag = 1'b0;
    entry.gap = 16'(gap);
    offers.push_back(entry);
  endtask

  // Waits for a clock low phase where a beat and a result are both on offer, then asserts rst_n.
  task automatic assert_core_reset_in_traffic(input int limit);
    int start;
    start = edge_index;
    forever begin
      @(negedge clk);
      #(0.2);
      if (fp_valid && fp_ready && res_valid && res_ready)
        break;
      if (edge_index - start > limit)
        fail("no cycle with a beat and a result on offer before the core reset");
    end
    assert_core_reset();
    #(0.05);
    if (fp_ready !== 1'b0 || res_valid !== 1'b0)
      fail($sformatf("fp_ready=%b res_valid=%b just after rst_n fell", fp_ready, res_valid));
  endtask

  task automatic assert_core_reset();
    rst_n = 1'b0;
    rst_change_time = $realtime;
    if (snapshot_outstanding)
      snapshot_reset_seen = 1'b1;
    model_clear();
    expected.delete();
    hold_pending = 1'b0;
    head_shown = 1'b0;
    clear_pending = 1'b0;
    recovery_active = 1'b0;
    for (int counter = 0; counter < 4; counter++) begin
      count_lo[counter] = 0;
      count_hi[counter] = 0;
    end
  endtask

  task automatic release_core_reset(input int minimum, input int maximum);
    recovery_min = minimum;
    recovery_max = maximum;
    rst_n = 1'b1;
    rst_change_time = $realtime;
    release_edges = 0;
    release_clk_edge = clk_edges;
    recovery_edges = 0;
    recovery_active = 1'b1;
  endtask

  task automatic wait_recovered(input int limit);
    int start;
    start = edge_index;
    while (recovery_active) begin
      @(cycle_done);
      if (edge_index - start > limit)
        fail("core did not recover from reset");
    end
  endtask

  // APB DRIVER
  task automatic apb_step();
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY);
  endtask

  function automatic bit mapped(input logic [11:0] address);
    return address[11:5] == 0;
  endfunction

  function automatic void note_ctrl(input logic [1:0] value, input realtime when, input int window);
    ctrl_old = ctrl_shadow;
    ctrl_shadow = value;
    ctrl_change_time = when;
    ctrl_edges = 0;
    ctrl_window = window;
    first_accept_after_ctrl = -1;
  endfunction

  function automatic void note_register_write(input logic [11:0] address, input logic [31:0] data, input realtime when);
    case ({address[11:2], 2'b00})
      ADDR_CTRL: note_ctrl(data[1:0], when, CONTROL_EDGES);
      ADDR_COMMAND: begin
        if (data[0] && !clear_outstanding) begin
          clear_outstanding = 1'b1;
          clear_pending = rst_n;
          clear_time = when;
          clear_edges = 0;
          clear_low_run = 0;
        end
        if (data[1] && !snapshot_outstanding) begin
          snapshot_outstanding = 1'b1;
          snapshot_done = 1'b0;
          snapshot_reset_seen = 1'b0;
          counter_regs_known = 1'b0;
          snap_lo = count_lo;
          snap_write_hi = count_hi;
          trace_lo.delete();
          trace_hi.delete();
          trace_counts();
        end
      end
      default: ;
    endcase
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, input int allowed_waits, input bit aligned);
    int waits;
    if (!aligned)
      apb_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'(random64());
    apb_step();
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(APB_PERIOD - 2.0 * APB_DRIVE_DELAY);
      if (!apb_reset_n) begin
        if (apb_pready !== 1'b0)
          fail("apb_pready high while apb_reset_n is low");
      end else if (apb_pready === 1'b1) begin
        break;
      end else begin
        waits++;
        if (waits > allowed_waits)
          fail($sformatf("APB transfer to %h waited %0d cycles", address, waits));
      end
      apb_step();
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    last_apb_complete = $realtime + APB_DRIVE_DELAY;
    if (write && !error)
      note_register_write(address, data, last_apb_complete);
    apb_transfers++;
    apb_step();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic check_status(input logic [31:0] value, input realtime when);
    if (value[31:3] != 0)
      fail($sformatf("STATUS reads %h, reserved bits set", value));
    if (when - rst_change_time > status_settle() && when - apb_release_time > status_settle() && value[2] != !rst_n)
      fail($sformatf("STATUS.CORE_RESET reads %b with rst_n %b", value[2], rst_n));
    if (clear_outstanding) begin
      if (!value[0] && clear_pending)
        fail("STATUS.CLEAR_BUSY reads 0 before the clear was carried out");
      if (!value[0])
        clear_outstanding = 1'b0;
    end else if (value[0] && !(clear_ack_possible && when <= ack_grace_end)) begin
      fail("STATUS.CLEAR_BUSY reads 1 with no clear outstanding");
    end
    if (snapshot_outstanding) begin
      if (!value[1]) begin
        snapshot_outstanding = 1'b0;
        snapshot_done = 1'b1;
      end
    end else if (value[1] && !(snapshot_ack_possible && when <= ack_grace_end)) begin
      fail("STATUS.SNAPSHOT_BUSY reads 1 with no snapshot outstanding");
    end
    if (!value[0])
      clear_ack_possible = 1'b0;
    if (!value[1])
      snapshot_ack_possible = 1'b0;
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input bit error);
    logic [11:0] register;
    register = {address[11:2], 2'b00};
    if (error !== !mapped(address))
      fail($sformatf("apb_pslverr %b on address %h", error, address));
    if (!mapped(address)) begin
      if (value !== 32'h0)
        fail($sformatf("unmapped address %h reads %h", address, value));
      return;
    end
    if (register == ADDR_ID && value !== ID_VALUE)
      fail($sformatf("ID reads %h", value));
    if (register == ADDR_CTRL && value !== {30'h0, ctrl_shadow})
      fail($sformatf("CTRL reads %h, expected %h", value, ctrl_shadow));
    if (register == ADDR_COMMAND && value !== 32'h0)
      fail($sformatf("COMMAND reads %h", value));
    if (register == ADDR_STATUS)
      check_status(value, last_apb_complete);
    if (register >= ADDR_ACCEPTED && counter_regs_known && value !== counter_regs[register[3:2]])
      fail($sformatf("counter register %h reads %0d, expected %0d", register, value, counter_regs[register[3:2]]));
  endtask

  // A back-to-back transfer starts its setup phase as soon as the previous one completes.
  task automatic apb_read(input logic [11:0] address, output logic [31:0] value, input bit back_to_back = 1'b0);
    bit error;
    apb_transfer(1'b0, address, 32'h0, value, error, 0, back_to_back);
    check_read(address, value, error);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit back_to_back = 1'b0);
    logic [31:0] unused;
    bit error;
    apb_transfer(1'b1, address, data, unused, error, 0, back_to_back);
    if (error !== !mapped(address))
      fail($sformatf("apb_pslverr %b on write to %h", error, address));
  endtask

  task automatic read_status(output logic [31:0] value, input bit back_to_back = 1'b0);
    apb_read(ADDR_STATUS, value, back_to_back);
  endtask

  task automatic wait_clear_done(input int apb_limit);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > apb_limit)
        fail("STATUS.CLEAR_BUSY still 1");
    end while (status[0]);
    if (clear_pending)
      fail("clear not seen at the fingerprint port");
  endtask

  task automatic request_clear();
    if (clear_outstanding)
      fail("bench error: clear requested while one is outstanding");
    apb_write(ADDR_COMMAND, COMMAND_CLEAR);
  endtask

  // Checks that each counter register lies between the bench counts at the write and at the fall of SNAPSHOT_BUSY.
  task automatic take_snapshot(input bit quiet);
    apb_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
    finish_snapshot(quiet);
  endtask

  task automatic finish_snapshot(input bit quiet);
    logic [31:0] status;
    logic [31:0] value [4];
    int polls;
    polls = 0;
    while (!snapshot_done) begin
      read_status(status);
      polls++;
      if (polls > 40)
        fail("STATUS.SNAPSHOT_BUSY still 1");
    end
    snap_hi = count_hi;
    for (int counter = 0; counter < 4; counter++) begin
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), value[counter]);
      // A core reset restarts the counts, so only the traced states bound the copy then.
      if (!snapshot_reset_seen && (int'(value[counter]) < snap_lo[counter] || int'(value[counter]) > snap_hi[counter]))
        fail($sformatf("counter %0d snapshot %0d, expected %0d to %0d", counter, value[counter], snap_lo[counter], snap_hi[counter]));
      if (quiet && (snap_lo[counter] != count_lo[counter] || snap_write_hi[counter] != snap_hi[counter]))
        fail($sformatf("bench error: counter %0d not quiet during the snapshot", counter));
    end
    if (!traced_state(value))
      fail($sformatf("counter registers %0d %0d %0d %0d match the counts of no single clk edge%s", value[0], value[1], value[2], value[3],
                     snapshot_reset_seen ? " before or after the core reset" : ""));
    counter_regs = value;
    counter_regs_known = 1'b1;
    for (int counter = 0; counter < 4; counter++)
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), value[counter]);
  endtask

  task automatic write_ctrl(input logic [1:0] value);
    apb_write(ADDR_CTRL, {30'h0, value});
  endtask

  // RESET SEQUENCE
  task automatic power_on_reset();
    #(0.5);
    rst_n = 1'b0;
    apb_reset_n = 1'b0;
    assert_core_reset();
    wait_cycles(3);
    core_checks = 1'b1;
    wait_cycles(12);
    apb_step();
    #(2.0);
    apb_reset_n = 1'b1;
    apb_release_time = $realtime;
    apb_step();
    @(negedge clk);
    #(0.2);
    release_core_reset(RECOVERY_EDGES, RECOVERY_EDGES);
    wait_recovered(400);
  endtask

  // WORKLOAD
  task automatic run_workload();
    int window;
    int start_count;
    int rate;
    realtime load_start;
    realtime load_end;
    realtime idle_start;

    start_random(100, 100, 0, 0);
    wait_cycles(300);

    window = 3000;
    start_count = accepted_total;
    load_start = $realtime;
    wait_cycles(window);
    load_end = $realtime;
    rate = ((accepted_total - start_count) * 1000) / window;
    $display("FIGURE fingerprints_per_kcycle %0d", rate);
    $display("FIGURE load_start_ns %0d", int'(load_start));
    $display("FIGURE load_end_ns %0d", int'(load_end));

    stop_traffic();
    wait_drained(400);
    wait_cycles(20);
    idle_start = $realtime;
    wait_cycles(2200);
    $display("FIGURE idle_start_ns %0d", int'(idle_start));
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    if (rate < RATE_TARGET)
      fail($sformatf("sustained rate %0d fingerprints per 1000 cycles, target %0d", rate, RATE_TARGET));
    take_snapshot(1'b1);
  endtask

  // LATENCY
  task automatic run_latency();
    logic [255:0] digest;
    logic [255:0] sent [$];
    logic [15:0] used;
    int bank;

    for (int n = 0; n < 80; n++) begin
      digest = {random64(), random64(), random64(), random64()};
      if (n % 5 == 4 && sent.size() != 0) begin
        digest = sent[random_below(sent.size())];
      end else begin
        used = '0;
        for (int lane = 0; lane < 4; lane++) begin
          do
            bank = (n % 3 == 0) ? 4 * (n % 4) + random_below(4) : random_below(16);
          while (used[bank]);
          used[bank] = 1'b1;
          digest[19*lane +: 4] = 4'(bank);
        end
      end
      sent.push_back(digest);
      queue_offer(digest, next_descriptor(), 30);
    end

    // contended fingerprints after, which must not count
    digest = {random64(), random64(), random64(), random64()};
    for (int lane = 0; lane < 4; lane++)
      digest[19*lane +: 19] = {8'(lane + 1), 7'(lane + 7), 4'd5};
    queue_offer(digest, next_descriptor(), 0);
    queue_offer({random64(), random64(), random64(), 64'h0}, next_descriptor(), 0);
    wait_drained(4000);
    if (uncontended_count < 60)
      fail($sformatf("only %0d uncontended fingerprints measured", uncontended_count));
    $display("FIGURE uncontended_latency_cycles %0d", uncontended_latency_max);
    $display("uncontended latency %0d to %0d cycles over %0d fingerprints", uncontended_latency_min, uncontended_latency_max, uncontended_count);

    // lone fingerprints crowded into one bank, so that its answers arrive apart
    for (int bank = 0; bank < 16; bank++) begin
      for (int lane = 0; lane < 4; lane++)
        digest[19*lane +: 19] = {8'(4 * lane + random_below(4)), 7'(random_below(128)), 4'(bank)};
      queue_offer(digest, next_descriptor(), 30);
      queue_offer(digest, next_descriptor(), 30);
      digest = {random64(), random64(), random64(), random64()};
      for (int lane = 0; lane < 4; lane++)
        digest[19*lane +: 19] = {8'(random_below(256)), 7'(random_below(128)), 4'(lane == 2 ? bank ^ 9 : bank)};
      queue_offer(digest, next_descriptor(), 30);
    end
    wait_drained(4000);
    take_snapshot(1'b1);
  endtask

  // DIRECTED
  logic [255:0] case_words [0:2047];

  task automatic play_case(input string name);
    string path;
    int count;
    offer_entry entry;
    int flags;
    path = {"tests/cases/", name, ".hex"};
    for (int word = 0; word < 2048; word++)
      case_words[word] = '0;
    $readmemh(path, case_words);
    count = int'(case_words[0]);
    if (count == 0 || 3 * count + 1 > 2048)
      fail($sformatf("vector file %s missing or malformed", path));
    flags = 0;
    case_edges.delete();
    for (int n = 0; n < count; n++) begin
      entry.digest = case_words[3*n + 1];
      entry.descriptor = case_words[3*n + 2][63:0];
      entry.check_flag = 1'b1;
      entry.flag = case_words[3*n + 3][0];
      entry.gap = entry.descriptor[63:48];
      if (case_words[3*n + 3] > 1)
        fail($sformatf("vector file %s: bad flag in entry %0d", path, n));
      flags += int'(entry.flag);
      offers.push_back(entry);
    end
    wait_drained(20 * count + 2000);
    $display("case %s: %0d fingerprints, %0d flagged", name, count, flags);
  endtask

  task automatic clear_from_idle();
    wait_drained(1000);
    wait_cycles(60);
    request_clear();
    wait_clear_done(200);
    wait_ready_high(50);
  endtask

  task automatic run_directed();
    string names [7] = '{"same_bit", "same_word", "shared_bank", "idle_gap", "mixed", "forward_after_hit", "bank_backlog"};
    ready_percent = 100;
    for (int n = 0; n < 7; n++) begin
      if (n != 0)
        clear_from_idle();
      play_case(names[n]);

      // The two repeats of P reach the bank on consecutive edges only if accepted so, and
      // only then does the second one take its word through the forward.
      if (names[n] == "forward_after_hit")
        for (int pair = 0; pair < 2; pair++)
          if (case_edges[4 * pair + 4] != case_edges[4 * pair + 3] + 1)
            fail($sformatf("forward_after_hit: repeats of P accepted on edges %0d and %0d",
                           case_edges[4 * pair + 3], case_edges[4 * pair + 4]));
    end

    // the mixed vectors once more, under result backpressure
    clear_from_idle();
    ready_percent = 50;
    play_case("mixed");
    ready_percent = 100;
    if (clears_seen != 7)
      fail($sformatf("%0d clears seen at the port, expected 7", clears_seen));
    wait_cycles(20);
    take_snapshot(1'b1);
  endtask

  // CORE RESET
  logic [31:0] status_during_reset = '0;
  bit apb_poller_on = 1'b0;
  int core_reset_polls = 0;

  task automatic apb_poller();
    logic [31:0] value;
    while (apb_poller_on) begin
      apb_read(ADDR_ID, value);
      apb_read(ADDR_STATUS, value);
      if (!rst_n && last_apb_complete - rst_change_time > status_settle())
        core_reset_polls++;
      apb_read(ADDR_ACCEPTED, value);
    end
  endtask

  task automatic run_core_reset();
    logic [255:0] digest;
    logic [31:0] status;

    // reset in traffic, with APB reads running throughout
    start_random(100, 100, 30, 10);
    wait_cycles(500);
    take_snapshot(1'b0);
    apb_poller_on = 1'b1;
    fork
      apb_poller();
    join_none
    wait_cycles(40);
    assert_core_reset_in_traffic(200);
    digest = history[(history_next + 63) % 64];
    wait_cycles(150);
    if (core_reset_polls == 0)
      fail("no STATUS read while the core was in reset");
    queue_offer(digest, next_descriptor(), 0);
    queue_offer(digest, next_descriptor(), 0);
    release_core_reset(RECOVERY_EDGES, RECOVERY_EDGES);
    wait_recovered(400);
    if (last_accept_edge != edge_index)
      fail("first fingerprint not accepted in the first cycle of fp_ready");
    wait_cycles(400);
    apb_poller_on = 1'b0;
    wait_cycles(200);
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);

    // reset while idle, with a snapshot request waiting for the core
    wait_cycles(100);
    assert_core_reset();
    wait_cycles(10);
    apb_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
    read_status(status);
    read_status(status);
    if (!status[1])
      fail("STATUS.SNAPSHOT_BUSY low while the core is in reset");
    wait_cycles(20);
    release_core_reset(RECOVERY_EDGES, RECOVERY_EDGES);
    wait_recovered(400);
    finish_snapshot(1'b1);
    for (int counter = 0; counter < 4; counter++)
      if (counter_regs[counter] != 0)
        fail($sformatf("counter %0d reads %0d after a core reset", counter, counter_regs[counter]));
    queue_offer(digest, next_descriptor(), 0);
    queue_offer(digest, next_descriptor(), 0);
    wait_drained(200);
    if (flagged_total == 0)
      fail("no flagged result in the run");

    // a clear request still outstanding at the core reset runs after the reset's own clear
    start_random(100, 0, 30, 0);
    wait_cycles(300);
    request_clear();
    wait_cycles(100);
    read_status(status);
    if (!status[0])
      fail("STATUS.CLEAR_BUSY low while the clear waits for the result port");
    assert_core_reset();
    #(0.05);
    if (fp_ready !== 1'b0 || res_valid !== 1'b0)
      fail("fp_ready or res_valid high just after rst_n fell");
    wait_cycles(30);
    ready_percent = 100;
    release_core_reset(2 * CLEAR_CYCLES + 2, 800);
    wait_recovered(900);
    wait_clear_done(50);
    wait_cycles(300);
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);

    // a short reset while one bank of every partition holds a deep queue
    for (int n = 0; n < 300; n++) begin
      digest = {random64(), random64(), random64(), random64()};
      for (int lane = 0; lane < 4; lane++)
        digest[19*lane +: 19] = {8'(random_below(256)), 7'(random_below(128)), 4'(4 * lane + n / 100)};
      queue_offer(digest, next_descriptor(), 0);
    end
    wait_cycles(80);
    assert_core_reset_in_traffic(200);
    stop_traffic();
    wait_cycles(4);
    release_core_reset(RECOVERY_EDGES, RECOVERY_EDGES);
    wait_recovered(400);
    start_random(100, 100, 30, 20, 30);
    wait_cycles(600);
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);
  endtask

  // APB RESET
  // The core drops an acknowledge within 3 clk edges of the reset's first apb_clk edge, and
  // a busy bit reads 0 within 3 apb_clk cycles after that. A read samples STATUS one cycle
  // before it completes.
  task automatic assert_apb_reset();
    realtime first_edge;
    first_edge = APB_PHASE + APB_PERIOD * ($floor(($realtime - APB_PHASE) / APB_PERIOD) + 1.0);
    ack_grace_end = first_edge + 6.0 * half_period + 4.0 * APB_PERIOD;
    clear_ack_possible = clear_outstanding;
    snapshot_ack_possible = snapshot_outstanding;
    apb_reset_n = 1'b0;
    clear_outstanding = 1'b0;
    snapshot_outstanding = 1'b0;
    counter_regs = '{0, 0, 0, 0};
    counter_regs_known = 1'b1;
    note_ctrl(CTRL_RESET[1:0], $realtime, APB_RESET_EDGES);
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    bit error;
    int waits;
    int start;

    // reset in the access phase of a read, in traffic
    start_random(80, 80, 30, 10);
    wait_cycles(400);
    take_snapshot(1'b0);
    if (counter_regs[ACCEPTED] == 0)
      fail("snapshot in traffic read no accepted fingerprint");
    apb_step();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDR_ID;
    apb_step();
    apb_penable = 1'b1;
    #(2.0);
    assert_apb_reset();
    start = accepted_total;
    waits = returned_total;
    #(0.05);
    if (apb_pready !== 1'b0)
      fail("apb_pready high just after apb_reset_n fell");
    repeat (5) begin
      @(posedge apb_clk);
      #(4.0);
      if (apb_pready !== 1'b0)
        fail("apb_pready high while apb_reset_n is low");
    end
    if (accepted_total - start < 10 || returned_total - waits < 10)
      fail("core traffic stalled during the APB reset");
    apb_reset_n = 1'b1;
    apb_release_time = $realtime;
    waits = 0;
    forever begin
      #(5.0);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 3)
        fail($sformatf("held APB transfer still waiting %0d cycles after apb_reset_n release", waits));
      @(posedge apb_clk);
      #(4.0);
    end
    last_apb_complete = $realtime + APB_DRIVE_DELAY;
    check_read(ADDR_ID, apb_prdata, apb_pslverr);
    apb_step();
    apb_penable = 1'b0;
    apb_psel = 1'b0;
    apb_read(ADDR_CTRL, value);
    for (int counter = 0; counter < 4; counter++)
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), value);
    apb_read(ADDR_STATUS, value);
    wait_cycles(300);
    stop_traffic();
    wait_drained(800);
    wait_cycles(20);
    take_snapshot(1'b1);

    // reset while a clear is taken and COUNT_EN is 0, then a transfer in the first cycle after release
    write_ctrl(2'b01);
    wait_cycles(10);
    start_random(100, 100, 30, 0);
    wait_cycles(300);
    request_clear();
    apb_step();
    apb_step();
    #(3.0);
    assert_apb_reset();
    repeat (4) apb_step();
    @(posedge apb_clk);
    #(APB_DRIVE_DELAY / 2.0);
    apb_reset_n = 1'b1;
    apb_release_time = $realtime;
    #(APB_DRIVE_DELAY / 2.0);
    apb_transfer(1'b0, ADDR_ID, 32'h0, value, error, 3, 1'b1);
    check_read(ADDR_ID, value, error);
    apb_transfer(1'b0, ADDR_CTRL, 32'h0, value, error, 0, 1'b0);
    check_read(ADDR_CTRL, value, error);
    for (int counter = 0; counter < 4; counter++)
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), value);
    start = edge_index;
    while (clear_pending) begin
      @(cycle_done);
      if (edge_index - start > 2000)
        fail("clear taken before the APB reset did not complete");
    end
    wait_cycles(300);
    stop_traffic();
    wait_drained(800);
    wait_cycles(20);
    take_snapshot(1'b1);
    if (clears_seen != 1)
      fail($sformatf("%0d clears seen, expected 1", clears_seen));
  endtask

  // CLEAR
  task automatic run_clear();
    logic [31:0] status;
    logic [255:0] digest;
    logic [7:0] probe_word [16][128];
    int longest;

    // clear in traffic, with a second request while busy
    start_random(100, 100, 30, 10);
    wait_cycles(500);
    request_clear();
    read_status(status);
    if (!status[0])
      fail("STATUS.CLEAR_BUSY not set by the transfer after the request");
    apb_write(ADDR_COMMAND, COMMAND_CLEAR);
    wait_clear_done(400);
    longest_low_run = 0;
    wait_cycles(800);
    if (longest_low_run > 100)
      fail($sformatf("fp_ready low for %0d cycles after the clear, a second clear ran", longest_low_run));

    // clear while results are held back
    ready_percent = 0;
    wait_cycles(400);
    request_clear();
    wait_cycles(700);
    read_status(status);
    if (!status[0])
      fail("STATUS.CLEAR_BUSY low while the clear waits for the result port");
    if (expected.size() <= EGRESS_SLOTS)
      fail($sformatf("only %0d results held back", expected.size()));
    ready_percent = 100;
    wait_clear_done(400);
    wait_cycles(500);

    // clear with INTAKE_EN at 0
    write_ctrl(2'b10);
    wait_cycles(20);
    wait_drained(200);
    request_clear();
    wait_clear_done(200);
    wait_cycles(50);
    if (fp_ready !== 1'b0)
      fail("fp_ready high after a clear with INTAKE_EN at 0");
    write_ctrl(2'b11);
    wait_cycles(400);

    // clear and snapshot together from idle
    stop_traffic();
    wait_drained(600);
    wait_cycles(60);
    apb_write(ADDR_COMMAND, COMMAND_CLEAR | COMMAND_SNAPSHOT);
    wait_clear_done(200);
    if (snapshot_outstanding || !snapshot_done)
      fail("SNAPSHOT_BUSY still set after the clear");
    finish_snapshot(1'b1);
    start_random(100, 100, 50, 0);
    wait_cycles(500);
    stop_traffic();
    wait_drained(400);
    if (clears_seen != 4)
      fail($sformatf("%0d clears seen, expected 4", clears_seen));

    // one bit in every word of every bank, then the same bits after each of three clears
    for (int round = 0; round < 4; round++) begin
      if (round != 0) begin
        // A few lone fingerprints first, so that each clear starts after a different idle history.
        for (int extra = 0; extra < round; extra++) begin
          digest = {random64(), random64(), random64(), random64()};
          for (int lane = 0; lane < 4; lane++)
            digest[19*lane +: 4] = 4'(4 * lane + extra);
          queue_offer(digest, next_descriptor(), 40);
        end
        clear_from_idle();
      end
      for (int partition = 0; partition < 4; partition++) begin
        for (int word = 0; word < 256; word++) begin
          digest = {random64(), random64(), random64(), random64()};
          for (int lane = 0; lane < 4; lane++)
            digest[19*lane +: 19] = {8'(word), 7'(word + 32 * lane), 4'(4 * partition + lane)};
          queue_offer(digest, next_descriptor(), 0);
        end
      end
      wait_drained(3000);
    end

    // every bit position of every bank set at one word and cleared, then tested alone behind three set lanes
    for (int bank = 0; bank < 16; bank++)
      for (int position = 0; position < 128; position++)
        probe_word[bank][position] = 8'(random_below(256));
    for (int position = 0; position < 128; position++) begin
      for (int group = 0; group < 4; group++) begin
        digest = {random64(), random64(), random64(), random64()};
        for (int lane = 0; lane < 4; lane++)
          digest[19*lane +: 19] = {probe_word[4 * lane + group][position], 7'(position), 4'(4 * lane + group)};
        queue_offer(digest, next_descriptor(), 0);
      end
    end
    wait_drained(2000);
    clear_from_idle();
    for (int group = 0; group < 4; group++) begin
      digest = {random64(), random64(), random64(), random64()};
      for (int lane = 0; lane < 4; lane++)
        digest[19*lane +: 4] = 4'(4 * lane + group);
      queue_offer(digest, next_descriptor(), 0);
    end
    wait_drained(200);
    for (int probe = 0; probe < 16 * 128; probe++) begin
      digest = {random64(), random64(), random64(), random64()};
      for (int lane = 0; lane < 4; lane++)
        digest[19*lane +: 19] = set_bit_in(4'(4 * lane + probe % 4));
      digest[19*((probe % 16) / 4) +: 19] = {probe_word[probe % 16][probe / 16], 7'(probe / 16), 4'(probe % 16)};
      queue_offer(digest, next_descriptor(), 0);
    end
    wait_drained(4000);
    if (clears_seen != 8)
      fail($sformatf("%0d clears seen, expected 8", clears_seen));
    wait_cycles(20);
    take_snapshot(1'b1);
  endtask

  // BACKPRESSURE
  task automatic run_backpressure();
    int start;

    // hold results until intake stops
    start_random(100, 0, 30, 10);
    start = edge_index;
    while (low_run < 200) begin
      @(cycle_done);
      if (edge_index - start > 3000)
        fail("intake did not stop with res_ready low");
    end
    if (expected.size() <= EGRESS_SLOTS || expected.size() > TAGS + EGRESS_SLOTS)
      fail($sformatf("intake stopped with %0d fingerprints outstanding", expected.size()));
    if (res_valid !== 1'b1)
      fail("no result offered while intake is stopped");
    $display("intake stopped with %0d fingerprints outstanding", expected.size());
    ready_percent = 100;
    wait_cycles(500);

    // random res_ready against random fp_valid
    start_random(60, 50, 30, 20, 20);
    wait_cycles(2500);
    start_random(100, 15, 30, 20, 20);
    wait_cycles(1500);
    start_random(30, 90, 30, 20, 20);
    wait_cycles(1000);
    stop_traffic();
    ready_percent = 50;
    wait_drained(1500);
    wait_cycles(20);
    take_snapshot(1'b1);
  endtask

  // REGISTERS
  task automatic run_registers();
    logic [31:0] value;
    logic [11:0] unmapped [12] = '{12'h020, 12'h024, 12'h03C, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
                                   12'h800, 12'hFFC, 12'h7F3, 12'h021};
    logic [31:0] frozen [4];
    logic [11:0] command_like [8] = '{ADDR_ID, ADDR_STATUS, ADDR_ACCEPTED, ADDR_ACCEPTED + 12'h4,
                                     ADDR_ACCEPTED + 12'h8, ADDR_ACCEPTED + 12'hC, 12'h028, 12'h108};

    // reset values and address decode
    wait_cycles(40);
    apb_read(ADDR_ID, value);
    apb_read(12'h001, value);
    apb_read(12'h003, value);
    apb_read(ADDR_CTRL, value);
    apb_read(ADDR_COMMAND, value);
    apb_read(ADDR_STATUS, value);
    for (int counter = 0; counter < 4; counter++)
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), value);
    foreach (unmapped[n]) begin
      apb_read(unmapped[n], value);
      apb_write(unmapped[n], 32'hFFFF_FFFF);
      apb_write(unmapped[n], 32'h0);
      apb_read(ADDR_CTRL, value);
      apb_read(ADDR_STATUS, value);
    end

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0);
    apb_write(ADDR_STATUS, 32'h7);
    for (int counter = 0; counter < 4; counter++)
      apb_write(ADDR_ACCEPTED + 12'(4 * counter), 32'hFFFF_FFFF);
    apb_write(ADDR_COMMAND, 32'h0);
    apb_read(ADDR_ID, value);
    apb_read(ADDR_STATUS, value);
    for (int counter = 0; counter < 4; counter++)
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), value);

    // CTRL read-back
    for (int pattern = 0; pattern < 4; pattern++) begin
      write_ctrl(2'(pattern));
      apb_read(ADDR_CTRL, value);
    end
    apb_write(ADDR_CTRL | 12'h3, 32'h1);
    apb_read(ADDR_CTRL, value);
    write_ctrl(2'b11);
    wait_cycles(10);

    // counted traffic, then an exact snapshot
    start_random(60, 70, 30, 10);
    wait_cycles(1500);
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);
    if (counter_regs[DUPLICATES] == 0 || counter_regs[ACCEPTED] == 0)
      fail("counted traffic left ACCEPTED or DUPLICATES at 0");

    // writes with bits 0 and 1 set to addresses other than COMMAND request nothing, in counted traffic
    start_random(100, 100, 30, 10);
    wait_cycles(100);
    write_ctrl(2'b11);
    foreach (command_like[n]) begin
      apb_write(command_like[n], 32'hFFFF_FFFF);
      read_status(value);
    end
    wait_cycles(100);
    for (int counter = 0; counter < 4; counter++)
      apb_read(ADDR_ACCEPTED + 12'(4 * counter), value);
    stop_traffic();
    wait_drained(600);

    // INTAKE_EN cleared in traffic
    start_random(100, 100, 30, 10);
    wait_cycles(200);
    write_ctrl(2'b10);
    wait_cycles(300);
    if (expected.size() != 0)
      fail($sformatf("%0d results still outstanding with intake off", expected.size()));
    if (low_run < 250)
      fail("fp_ready rose with INTAKE_EN at 0");
    write_ctrl(2'b11);
    wait_cycles(20);
    if (first_accept_after_ctrl < 0 || first_accept_after_ctrl > CONTROL_EDGES + 1)
      fail($sformatf("intake resumed %0d edges after INTAKE_EN was set", first_accept_after_ctrl));
    wait_cycles(300);
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);
    if (counter_regs[STALLS] < 250)
      fail($sformatf("STALLS %0d after a long intake hold", counter_regs[STALLS]));

    // COUNT_EN cleared freezes every counter
    frozen = counter_regs;
    write_ctrl(2'b01);
    wait_cycles(10);
    start_random(100, 70, 30, 10);
    wait_cycles(300);
    write_ctrl(2'b00);
    wait_cycles(100);
    write_ctrl(2'b01);
    wait_cycles(300);
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);
    for (int counter = 0; counter < 4; counter++)
      if (counter_regs[counter] != frozen[counter])
        fail($sformatf("counter %0d moved with COUNT_EN at 0", counter));
    write_ctrl(2'b11);
    wait_cycles(10);
    start_random(80, 80, 30, 10);
    wait_cycles(500);
    take_snapshot(1'b0);
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);
  endtask

  // RANDOM
  // A burst fills the queues of one or two banks. Fillers put four new bits into one bank,
  // which serves them one every two cycles, so the probes behind them are pushed at every
  // depth of the queues, often two a cycle into one queue.
  logic [18:0] burst_index [16][$];

  task automatic queue_burst(input logic [3:0] first, input logic [3:0] second, input int fillers, input int probes);
    logic [255:0] digest;
    logic [3:0] in_first;
    logic [3:0] bank;
    int probe;
    for (int n = 0; n < fillers + probes; n++) begin
      digest = {random64(), random64(), random64(), random64()};
      in_first = n < fillers ? {4{n[0]}} : 4'(random_below(16));
      probe = random_below(4);
      for (int lane = 0; lane < 4; lane++) begin
        bank = in_first[lane] ? first : second;
        if (n < fillers)
          digest[19*lane +: 19] = {8'(random_below(256)), 7'(random_below(128)), bank};
        else if (lane == probe && chance(50))
          digest[19*lane +: 19] = {8'(random_below(8)), 7'(random_below(128)), bank};
        else
          digest[19*lane +: 19] = set_bit_in(bank);
        burst_index[bank].push_back(digest[19*lane +: 19]);
      end
      queue_offer(digest, next_descriptor(), n == 0 ? 12 : 0);
    end
  endtask

  task automatic run_random();
    logic [255:0] digest;
    start_random(70, 70, 30, 20, 25);
    wait_cycles(6000);
    repeat (4) begin
      ready_percent = 0;
      wait_cycles(250);
      ready_percent = 60;
      wait_cycles(400);
    end

    // bursts into every bank, alone and paired with a bank of another partition
    stop_traffic();
    ready_percent = 100;
    for (int burst = 0; burst < 16 * 16; burst++)
      queue_burst(4'(burst), (burst / 16) % 2 ? 4'(burst) ^ (4'd8 | 4'(burst / 16)) : 4'(burst), 1 + (burst / 32) % 8, 4);
    wait_drained(30000);

    // every bit of the bursts tested again, one bank of each partition at a time
    for (int bank = 0; bank < 16; bank++)
      while (burst_index[bank].size() != 0) begin
        digest = {random64(), random64(), random64(), random64()};
        for (int lane = 0; lane < 4; lane++) begin
          if (burst_index[(bank % 4) + 4 * lane].size() != 0)
            digest[19*lane +: 19] = burst_index[(bank % 4) + 4 * lane].pop_front();
          else
            digest[19*lane +: 19] = set_bit_in(4'((bank % 4) + 4 * lane));
        end
        queue_offer(digest, next_descriptor(), 0);
      end
    wait_drained(10000);

    // every lane of most fingerprints in one bank, bank by bank
    rotate_hot = 1'b0;
    start_random(100, 90, 30, 60, 30);
    for (int bank = 0; bank < 16; bank++) begin
      hot_banks = '{4'(bank), 4'(bank)};
      wait_cycles(120);
    end
    rotate_hot = 1'b1;
    take_snapshot(1'b0);
    request_clear();
    start_random(85, 75, 30, 30, 20);
    wait_clear_done(600);
    wait_cycles(5000);
    stop_traffic();
    ready_percent = 70;
    wait_drained(1500);
    wait_cycles(20);
    take_snapshot(1'b1);
  endtask

  // SNAPSHOT ACROSS A CORE RESET
  localparam realtime SNAPSHOT_RESET_HOLD = 50.0;
  localparam int SNAPSHOT_RESET_STEPS = 24;

  task automatic snapshot_across_reset(input realtime offset);
    apb_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
    #(last_apb_complete + offset - $realtime);
    assert_core_reset();
    #(SNAPSHOT_RESET_HOLD);
    @(negedge clk);
    #(0.2);
    release_core_reset(RECOVERY_EDGES, RECOVERY_EDGES);
    finish_snapshot(1'b0);
  endtask

  // Software polls SNAPSHOT_BUSY from the write on and asks for a second snapshot as soon
  // as it reads 0, while the core is reset just after the given clk edge. A late start
  // moves the polls to the other half of the apb_clk edges.
  task automatic snapshot_after_reset(input int edges, input realtime hold, input bit late);
    logic [31:0] status;
    int polls;
    int elapsed;
    bit released;
    apb_write(ADDR_COMMAND, COMMAND_SNAPSHOT);
    elapsed = clk_rise_time > last_apb_complete ? 1 : 0;
    released = 1'b0;
    fork
      begin
        repeat (edges - elapsed) @(posedge clk);
        #(0.05);
        assert_core_reset();
        #(hold);
        release_core_reset(RECOVERY_EDGES, RECOVERY_EDGES);
        released = 1'b1;
      end
    join_none
    polls = 0;
    do begin
      read_status(status, polls != 0 || !late);
      polls++;
      if (polls > 40)
        fail("STATUS.SNAPSHOT_BUSY still 1 after the core reset");
    end while (status[1]);
    apb_write(ADDR_COMMAND, COMMAND_SNAPSHOT, 1'b1);
    read_status(status, 1'b1);
    if (!status[1])
      fail("STATUS.SNAPSHOT_BUSY low in the transfer after COMMAND.SNAPSHOT");
    wait (released);
    finish_snapshot(1'b0);
    repeat (4)
      read_status(status, 1'b1);
  endtask

  task automatic run_snapshot_reset();
    // rst_n asserted at every point of the handshake, in traffic
    start_random(100, 100, 30, 10);
    wait_cycles(300);
    for (int step = 0; step < SNAPSHOT_RESET_STEPS; step++) begin
      snapshot_across_reset(5.0 + 1.3 * step);
      wait_recovered(400);
      wait_cycles(20 + random_below(30));
    end

    // a second snapshot after a short core reset, at the rated clk and at 8 ns
    for (int speed = 0; speed < 2; speed++) begin
      if (speed == 1) begin
        set_core_period(8.0);
        align_core_clock(1.0);
      end
      for (int late = 0; late < 2; late++)
        for (int edges = 1; edges <= 6; edges++)
          for (int hold = 5; hold <= 25; hold += 5)
            snapshot_after_reset(edges, hold, late);
      wait_recovered(400);
      wait_cycles(50);
    end
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);
  endtask

  // CLEAR ACROSS AN APB RESET
  localparam realtime CLEAR_RESET_START = 53.0;
  localparam realtime CLEAR_RESET_HOLD = 20.0;
  localparam int CLEAR_RESET_ROUNDS [2] = '{64, 16};
  localparam realtime CLEAR_PHASE_STEP [2] = '{0.368, 2.0};  // whole steps of 8 ps at 1176 ps, and of 2 ns at 8 ns

  // The caller has just written CLEAR. The APB domain alone is reset while the core clears,
  // and software then polls CLEAR_BUSY back to back and writes CLEAR again on a 0, either
  // at once or only after the first clear has ended. A late start moves the polls to the
  // other half of the apb_clk edges.
  task automatic clear_across_apb_reset(input bit at_once, input bit late);
    logic [31:0] status;
    realtime written;
    int polls;
    written = last_apb_complete;
    read_status(status, 1'b1);
    read_status(status, 1'b1);
    #(written + CLEAR_RESET_START - $realtime);
    assert_apb_reset();
    #(CLEAR_RESET_HOLD);
    apb_reset_n = 1'b1;
    apb_release_time = $realtime;
    repeat (late ? 3 : 2) @(posedge apb_clk);
    read_status(status);
    polls = 1;
    while (status[0] || (!at_once && (clear_pending || !fp_ready))) begin
      read_status(status, 1'b1);
      polls++;
      if (polls > 400)
        fail("clear taken before the APB reset did not end");
    end
    if (!at_once)
      repeat (2)
        read_status(status, 1'b1);
    apb_write(ADDR_COMMAND, COMMAND_CLEAR, 1'b1);
  endtask

  task automatic run_clear_apb_reset();
    logic [31:0] status;
    int clears;

    start_random(100, 100, 30, 10);
    wait_cycles(300);
    clears = 0;
    for (int speed = 0; speed < 2; speed++) begin
      if (speed == 1) begin
        set_core_period(8.0);
        align_core_clock(1.0);
      end

      // CLEAR written again once the cut-off clear has ended, with that end at varied clk phases
      request_clear();
      for (int round = 0; round < CLEAR_RESET_ROUNDS[speed]; round++) begin
        fork
          shift_core_phase(CLEAR_PHASE_STEP[speed]);
        join_none
        clear_across_apb_reset(1'b0, round % 2 == 1);
      end

      // CLEAR written again while the cut-off clear still runs, counted as one clear with it
      clear_across_apb_reset(1'b1, 1'b0);
      wait_clear_done(400);
      repeat (3)
        read_status(status);
      clears += CLEAR_RESET_ROUNDS[speed] + 1;
    end
    wait_cycles(100);
    stop_traffic();
    wait_drained(600);
    wait_cycles(20);
    take_snapshot(1'b1);
    if (clears_seen != clears)
      fail($sformatf("%0d clears seen, expected %0d", clears_seen, clears));
  endtask

  // MAIN
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    half_period = real'(int'(period_ns * 500.0)) / 1000.0;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    model_clear();
    for (int n = 0; n < 64; n++)
      history[n] = '0;
    configured = 1'b1;

    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "directed": run_directed();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "clear": run_clear();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "random": run_random();
      "snapshot_reset": run_snapshot_reset();
      "clear_apb_reset": run_clear_apb_reset();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    stop_traffic();
    wait_drained(2000);
    if (returned_total == 0)
      fail("no result checked");
    $display("%0d fingerprints accepted, %0d results checked, %0d flagged, %0d APB transfers, %0d clk cycles",
             accepted_total, returned_total, flagged_total, apb_transfers, edge_index);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
