module icr_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import icr_model_pkg::*;

  // PORTS

  logic        clk_core;
  logic        clk_link;
  logic        clk_ring;
  logic        rst_core_n;
  logic        rst_link_n;
  logic        rst_ring_n;
  logic        evt_in_valid;
  logic        evt_in_ready;
  logic [31:0] evt_in_data;
  logic        link_out_valid;
  logic        link_out_ready;
  logic [63:0] link_out_data;
  logic        ring_in_valid;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  icr dut (
    .clk_core       (clk_core),
    .clk_link       (clk_link),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_link_n     (rst_link_n),
    .rst_ring_n     (rst_ring_n),
    .evt_in_valid   (evt_in_valid),
    .evt_in_ready   (evt_in_ready),
    .evt_in_data    (evt_in_data),
    .link_out_valid (link_out_valid),
    .link_out_ready (link_out_ready),
    .link_out_data  (link_out_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN STATE

  localparam int FAIL_PRINT_LIMIT = 40;
  localparam int FAIL_STOP_LIMIT = 40;
  localparam int NO_PROGRESS_CYCLES = 20000;

  string       test_name;
  int unsigned seed = 0;
  real         core_period = 0;
  real         watchdog_ns = 3.0e6;
  icr_model    model;

  int unsigned checks_passed = 0;
  int unsigned checks_failed = 0;
  string       notes [$];
  longint unsigned core_cycle = 0;
`ifdef ICR_RTL_CHECKS
  localparam int   ORDER_DEPTH = icr_pkg::RING_DEPTH;
  longint unsigned order_cycles = 0;             // clk_core cycles with the slot order checked
  int unsigned     releases_checked = 0;         // reset releases of the three domains
`endif

  // inputs defined from time zero
  initial begin
    rst_core_n = 1;
    rst_link_n = 1;
    rst_ring_n = 1;
    evt_in_valid = 0;
    evt_in_data = 0;
    link_out_ready = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
  end

  function automatic void pass_check();
    checks_passed++;
  endfunction

  function automatic void fail_check(string reason);
    checks_failed++;
    if (checks_failed <= FAIL_PRINT_LIMIT) begin
      $display("BENCH FAIL %0.1f ns: %s", $realtime, reason);
    end
  endfunction

  function automatic void check(bit condition, string reason);
    if (condition) begin
      pass_check();
    end else begin
      fail_check(reason);
    end
  endfunction

  function automatic void note(string text);
    notes.push_back(text);
  endfunction

  task automatic finish_run();
    if (model != null) begin
      note($sformatf("model: %0d events, %0d merges (same pixel %0d, edge %0d, corner %0d, across tiles %0d), %0d re-hits, %0d overflows, %0d events retired",
                     model.total_events, model.total_merges, model.class_merges[0], model.class_merges[1],
                     model.class_merges[2], model.cross_tile_merges, model.total_rehits, model.total_overflows,
                     model.total_retired));
    end
`ifdef ICR_RTL_CHECKS
    note($sformatf("slot order checked in %0d clk_core cycles at ring depth %0d, %0d reset releases checked",
                   order_cycles, ORDER_DEPTH, releases_checked));
`endif
    foreach (notes[index]) begin
      $display("NOTE %s", notes[index]);
    end
    $display("FIGURE cycles %0d", core_cycle);
    $display("%0d passed, %0d failed", checks_passed, checks_failed);
    if (checks_failed == 0 && checks_passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic string event_text(bit [31:0] value);
    return $sformatf("(row %0d col %0d tag %0d q %0d)", value[31:24], value[23:16], value[15:10], value[9:0]);
  endfunction

  function automatic string word_text(bit [63:0] value);
    return {event_text(value[31:0]), " ", event_text(value[63:32])};
  endfunction

  // CLOCKS

  localparam real LINK_PERIOD_NS = 10.0;
  localparam real RING_PERIOD_NS = 50.0;

  // Odd phase offsets keep the three clocks from lining up
  initial begin
    clk_core = 0;
    core_period = 7.1428;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      note("no +period_ns given, clk_core runs at 7.1428 ns");
    end
    read_ratio_periods();
    #1.3;
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    clk_link = 0;
    #2.9;
    forever begin
      #(LINK_PERIOD_NS / 2.0);
      clk_link = ~clk_link;
    end
  end

  initial begin
    clk_ring = 0;
    #11.7;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      clk_ring = ~clk_ring;
    end
  end

  // CLOCK RATIO

  // Figures that mix clock domains are derived from these periods, which are the clocks' own. The bad cases of
  // those figures feed other periods in with +ratio_core_ns, +ratio_link_ns and +ratio_ring_ns.
  real ratio_core_ns = 0;
  real ratio_link_ns = LINK_PERIOD_NS;
  real ratio_ring_ns = RING_PERIOD_NS;

  localparam real FIFO_WORDS = 256.0;
  localparam real PACE_MARGIN = 1.1;            // a row pace may be measured 10% above its figure
  localparam real NEVER = 1.0e9;

  function automatic void read_ratio_periods();
    bit given;
    ratio_core_ns = core_period;
    given = $value$plusargs("ratio_core_ns=%f", ratio_core_ns);
    given |= $value$plusargs("ratio_link_ns=%f", ratio_link_ns);
    given |= $value$plusargs("ratio_ring_ns=%f", ratio_ring_ns);
    if (given) begin
      note($sformatf("clock-ratio figures derived from %0.4f, %0.4f and %0.4f ns, not from the clocks", ratio_core_ns,
                     ratio_link_ns, ratio_ring_ns));
    end
  endfunction

  // Words that the link takes per clk_core cycle with link_out_ready at 1
  function automatic real link_words_per_cycle();
    return ratio_core_ns / ratio_link_ns;
  endfunction

  function automatic real core_to_ring(real core_cycles);
    return core_cycles * ratio_core_ns / ratio_ring_ns;
  endfunction

  function automatic real ring_to_core(real ring_cycles);
    return ring_cycles * ratio_ring_ns / ratio_core_ns;
  endfunction

  // Rows that retire the given words every given cycles fill an empty FIFO after this many rows
  function automatic real fifo_fill_rows(real words, real cycles);
    real surplus;
    surplus = words - cycles * link_words_per_cycle();
    return surplus > 0.0 ? FIFO_WORDS / surplus : NEVER;
  endfunction

  // Cycles per row once the FIFO is full: the link's pace, or one word per cycle when the link is faster
  function automatic real full_fifo_pace(real words);
    real link_pace;
    link_pace = words / link_words_per_cycle();
    return link_pace > words ? link_pace : words;
  endfunction

  // WATCHDOG

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns) begin
        fail_check($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        finish_run();
      end
      if (checks_failed >= FAIL_STOP_LIMIT) begin
        note($sformatf("stopped after %0d failures", checks_failed));
        finish_run();
      end
    end
  end

  // CORE SIDE

  int              core_reset_request = 0;
  int              core_reset_hold = 0;
  int              core_reset_cycles = 0;
  int              core_age = -1;
  bit              core_judged = 0;
  int unsigned     core_resets = 0;
`ifdef ICR_RTL_CHECKS
  int unsigned     resets_in_close = 0;         // close token in S2 at the assertion
  int unsigned     resets_with_last_pending = 0; // row 255 waiting to retire at the assertion
`endif
  int unsigned     core_trigger_beat = 0;       // assert rst_core_n once this many beats are accepted, 0 for never
  int              core_trigger_delay = 0;      // clk_core cycles from that beat to the assertion
  int              core_trigger_hold = 0;

  // Start after a clk_core reset, which waits for the flush and for a fresh configuration from the ring side
  localparam int   CORE_READY_EDGE = 11;        // first clk_core edge after rst_core_n rises that may show ready
  localparam int   LINK_ACKNOWLEDGE_EDGE = 8;   // clk_link edge after rst_link_n rises that acknowledges a flush
  localparam int   RING_TRANSFER_EDGE = 6;      // clk_ring edge after rst_ring_n rises that starts the transfer
  bit              core_start_pending = 0;
  bit              link_held_in_start = 0;
  bit              ring_held_in_start = 0;
  int unsigned     core_starts_after_link = 0;
  int unsigned     core_starts_after_ring = 0;
  int unsigned     ready_high_at_assertion = 0;
  longint unsigned core_start_cycle = 0;        // clk_core cycle at which evt_in_ready was first seen after a reset
  int              core_start_edge = 0;         // clk_core edge after rst_core_n rose at which it rose

  bit [31:0]       source_data [$];
  int              source_gap [$];
  int              source_gap_left = -1;
  bit              source_busy = 0;
  bit              source_taken = 0;
  bit [31:0]       source_current = 0;
  int unsigned     beats_pushed = 0;
  int unsigned     beats_accepted = 0;
  longint unsigned accept_cycle [$];
  real             accept_time [$];
  bit [15:0]       last_accepted_row_tag = 0;
  int unsigned     accepted_in_row = 0;
  int unsigned     stall_position [9] = '{default: 0};
  int unsigned     stall_cycles = 0;
  int unsigned     stall_run = 0;
  int unsigned     stall_lengths [33] = '{default: 0};
  real             frame_end_time = 0;

  // A frame that ends just before a clk_core reset may lose its snapshot with the core's counters
  localparam real  SNAPSHOT_WINDOW_NS = 10 * RING_PERIOD_NS;  // from the beat that ends the frame
  real             frame_ended_at [$];
  real             core_reset_time [$];
  int unsigned     snapshots_lost_to_reset = 0;

  // Words that were expected when clk_core was reset: the link may still send a prefix of them
  bit [63:0]       pre_reset_words [$];
  bit              pre_reset_live = 0;
  int unsigned     pre_reset_received = 0;

  function automatic void core_reset_started();
    core_resets++;
    core_reset_time.push_back($realtime);
    if (model != null) begin
      foreach (model.words[index]) begin
        pre_reset_words.push_back(model.words[index]);
      end
      model.words.delete();
      model.reset_core();
      pre_reset_live = 1;
      pre_reset_received = 0;
    end
  endfunction

  function automatic void accept_beat(bit [31:0] data);
    if (model == null) begin
      fail_check("a beat was accepted before the bench was ready");
    end else begin
      int unsigned frames_before;
      frames_before = model.frames_done;
      model.beat(data);
      if (model.frames_done != frames_before) frame_end_time = $realtime;
      while (frame_ended_at.size() < model.frames_done) begin
        frame_ended_at.push_back($realtime);
      end
    end
    accept_cycle.push_back(core_cycle);
    accept_time.push_back($realtime);
    beats_accepted++;
    if ({data[31:24], 2'b00, data[15:10]} == last_accepted_row_tag) begin
      accepted_in_row++;
    end else begin
      accepted_in_row = 1;
      last_accepted_row_tag = {data[31:24], 2'b00, data[15:10]};
    end
  endfunction

  always @(negedge clk_core) begin
    core_cycle++;

    // outputs over the last cycle
    if (core_judged) begin
      if (evt_in_ready !== 1'b0 && evt_in_ready !== 1'b1) begin
        fail_check("evt_in_ready is unknown");
      end else if (rst_core_n === 1'b0 && evt_in_ready !== 1'b0) begin
        fail_check("evt_in_ready is high while rst_core_n is low");
      end else if (core_age >= 0 && core_age + 1 < CORE_READY_EDGE && evt_in_ready !== 1'b0) begin
        fail_check($sformatf("evt_in_ready is high at clk_core edge %0d after rst_core_n rose, before the flush can end",
                             core_age + 1));
      end else if (core_start_pending && link_held_in_start && (rst_link_n !== 1'b1 || link_age < LINK_ACKNOWLEDGE_EDGE - 1)
                   && evt_in_ready !== 1'b0) begin
        fail_check($sformatf("evt_in_ready rose before the link side could acknowledge the flush (clk_link age %0d)",
                             link_age));
      end else if (core_start_pending && ring_held_in_start && (rst_ring_n !== 1'b1 || ring_age < RING_TRANSFER_EDGE - 1)
                   && evt_in_ready !== 1'b0) begin
        fail_check($sformatf("evt_in_ready rose before the ring side could send the configuration (clk_ring age %0d)",
                             ring_age));
      end
    end

    // first rise after a clk_core reset
    if (core_start_pending && rst_core_n === 1'b1 && evt_in_ready === 1'b1) begin
      core_start_pending = 0;
      core_start_cycle = core_cycle;
      core_start_edge = core_age + 1;
      if (link_held_in_start) core_starts_after_link++;
      if (ring_held_in_start) core_starts_after_ring++;
      note($sformatf("clk_core reset %0d: evt_in_ready rose at clk_core edge %0d after rst_core_n rose%s%s", core_resets - 1,
                     core_age + 1, link_held_in_start ? $sformatf(", clk_link age %0d", link_age) : "",
                     ring_held_in_start ? $sformatf(", clk_ring age %0d", ring_age) : ""));
    end
    if (rst_core_n === 1'b0 && rst_link_n === 1'b0) link_held_in_start = 1;
    if (rst_core_n === 1'b0 && rst_ring_n === 1'b0) ring_held_in_start = 1;

    // reset control
    if (core_trigger_beat > 0 && beats_accepted >= core_trigger_beat) begin
      if (core_trigger_delay > 0) begin
        core_trigger_delay--;
      end else begin
        core_reset_request = core_trigger_hold;
        core_trigger_beat = 0;
      end
    end
    if (core_reset_request > 0) begin
      if (rst_core_n !== 1'b0) begin
        if (evt_in_ready === 1'b1) ready_high_at_assertion++;
`ifdef ICR_RTL_CHECKS
        if (dut.sequencer.close_a_valid === 1'b1) resets_in_close++;
        if (dut.sequencer.pending_last === 1'b1) resets_with_last_pending++;
`endif
        rst_core_n = 0;
        core_reset_started();
        core_start_pending = 1;
        link_held_in_start = rst_link_n === 1'b0;
        ring_held_in_start = rst_ring_n === 1'b0;
      end
      core_reset_hold = core_reset_request;
      core_reset_request = 0;
      core_reset_cycles = 0;
      core_age = -1;
    end else if (rst_core_n === 1'b0) begin
      core_reset_cycles++;
      core_judged = 1;
      if (core_reset_cycles >= core_reset_hold) begin
        rst_core_n = 1;
        core_age = 0;
      end
    end else if (core_age >= 0 && core_age < 1000000) begin
      core_age++;
    end

    // source
    if (source_taken) begin
      source_taken = 0;
      source_busy = 0;
    end
    if (!source_busy && source_data.size() > 0) begin
      if (source_gap_left < 0) begin
        source_gap_left = source_gap[0];
      end
      if (source_gap_left == 0) begin
        source_current = source_data.pop_front();
        void'(source_gap.pop_front());
        source_gap_left = -1;
        source_busy = 1;
      end else begin
        source_gap_left--;
      end
    end
    evt_in_valid = source_busy;
    evt_in_data = source_busy ? source_current : $urandom();

    if (source_busy && rst_core_n === 1'b1) begin
      if (evt_in_ready === 1'b1) begin
        source_taken = 1;
        accept_beat(source_current);
        if (stall_run > 0) begin
          stall_lengths[stall_run > 32 ? 32 : stall_run]++;
          stall_run = 0;
        end
      end else if (core_age > 2) begin
        bit [15:0] row_tag;
        row_tag = {source_current[31:24], 2'b00, source_current[15:10]};
        stall_run++;
        stall_cycles++;
        stall_position[row_tag == last_accepted_row_tag ? (accepted_in_row > 8 ? 8 : accepted_in_row) : 0]++;
        if (stall_run > NO_PROGRESS_CYCLES) begin
          fail_check($sformatf("no beat accepted for %0d clk_core cycles", NO_PROGRESS_CYCLES));
          finish_run();
        end
      end
    end
  end

  // Assertion acts at once, before the next clock edge
  always @(negedge rst_core_n) begin
    #(core_period / 4.0);
    check(evt_in_ready === 1'b0, "evt_in_ready did not fall at the assertion of rst_core_n");
  end

  always @(negedge rst_link_n) begin
    #(LINK_PERIOD_NS / 5.0);
    check(link_out_valid === 1'b0, "link_out_valid did not fall at the assertion of rst_link_n");
  end

  always @(negedge rst_ring_n) begin
    #(RING_PERIOD_NS / 5.0);
    check(ring_out_valid === 1'b0, "ring_out_valid did not fall at the assertion of rst_ring_n");
  end

  // LINK SIDE

  typedef enum int {LINK_READY, LINK_RANDOM, LINK_STALLED, LINK_PATTERN} link_mode_t;

  int              link_reset_request = 0;
  int              link_reset_hold = 0;
  int              link_reset_cycles = 0;
  int              link_age = -1;
  bit              link_judged = 0;
  int unsigned     link_resets = 0;
  longint unsigned link_cycle = 0;

  link_mode_t      link_mode = LINK_READY;
  int              link_percent = 100;
  int              link_pattern_high = 1;
  int              link_pattern_low = 1;
  int              link_pattern_count = 0;
  bit              link_phases_stop = 0;

  bit              link_waiting = 0;
  bit [63:0]       link_waiting_data = 0;
  int unsigned     words_received = 0;

  // After a clk_link reset the next word shows how many words were lost
  bit              link_skip_pending = 0;
  int unsigned     link_reset_frames = 0;
  int unsigned     words_lost = 0;

  function automatic void link_reset_started();
    link_resets++;
    if (model != null && model.words.size() > 0) begin
      link_skip_pending = 1;
      link_reset_frames = model.frames_done;
    end
  endfunction

  function automatic bit link_choose_ready();
    case (link_mode)
      LINK_READY: return 1;
      LINK_RANDOM: return $urandom_range(99, 0) < link_percent;
      LINK_STALLED: return 0;
      default: begin
        link_pattern_count++;
        if (link_pattern_count >= link_pattern_high + link_pattern_low) begin
          link_pattern_count = 0;
        end
        return link_pattern_count < link_pattern_high;
      end
    endcase
  endfunction

  function automatic void receive_word(bit [63:0] word);
    bit [63:0] expected;
    words_received++;
    if ($isunknown(word)) begin
      fail_check($sformatf("link_out_data is unknown in a transfer: %h", word));
      return;
    end
    if (model == null) begin
      fail_check($sformatf("a word left before the bench was ready: %s", word_text(word)));
      return;
    end

    if (link_skip_pending) begin
      int found;
      link_skip_pending = 0;
      found = -1;
      foreach (model.words[index]) begin
        if (found < 0 && model.words[index] == word) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail_check($sformatf("the first word after the clk_link reset is no word still expected (sent twice or out of order): %s",
                             word_text(word)));
        return;
      end
      for (int index = 0; index < found; index++) begin
        void'(model.words.pop_front());
      end
      words_lost += found;
      model.add_discards(found);
      note($sformatf("clk_link reset %0d after power-up lost %0d words", link_resets - 1, found));
      if (model.frames_done != link_reset_frames) begin
        fail_check("bench: a frame ended before the words lost to a clk_link reset were known");
      end
    end

    if (pre_reset_live) begin
      if (pre_reset_words.size() > 0 && word == pre_reset_words[0]) begin
        void'(pre_reset_words.pop_front());
        pre_reset_received++;
        pass_check();
        return;
      end
      pre_reset_live = 0;
      pre_reset_words.delete();
    end

    if (model.words.size() == 0) begin
      fail_check($sformatf("unexpected word %s", word_text(word)));
      return;
    end
    expected = model.words.pop_front();
    if (word !== expected) begin
      fail_check($sformatf("word %0d is %s, expected %s", words_received, word_text(word), word_text(expected)));
    end else begin
      pass_check();
    end
  endfunction

  always @(negedge clk_link) begin
    link_cycle++;

    // outputs over the last cycle
    if (link_judged) begin
      if (link_out_valid !== 1'b0 && link_out_valid !== 1'b1) begin
        fail_check("link_out_valid is unknown");
      end else if (rst_link_n === 1'b0 && link_out_valid !== 1'b0) begin
        fail_check("link_out_valid is high while rst_link_n is low");
      end else if (link_age == 0 && link_out_valid !== 1'b0) begin
        fail_check("link_out_valid is high in the first clk_link cycle after the reset");
      end else if (link_waiting) begin
        if (link_out_valid !== 1'b1) begin
          fail_check("link_out_valid fell before its word was taken");
        end else if (link_out_data !== link_waiting_data) begin
          fail_check($sformatf("link_out_data changed while waiting: %s became %s", word_text(link_waiting_data),
                               word_text(link_out_data)));
        end
      end
    end
    link_waiting = 0;

    // reset control
    if (link_reset_request > 0) begin
      if (rst_link_n !== 1'b0) begin
        rst_link_n = 0;
        link_reset_started();
      end
      link_reset_hold = link_reset_request;
      link_reset_request = 0;
      link_reset_cycles = 0;
      link_age = -1;
    end else if (rst_link_n === 1'b0) begin
      link_reset_cycles++;
      link_judged = 1;
      if (link_reset_cycles >= link_reset_hold) begin
        rst_link_n = 1;
        link_age = 0;
      end
    end else if (link_age >= 0 && link_age < 1000000) begin
      link_age++;
    end

    // ready, and 1 in the first cycle after a reset
    if (rst_link_n === 1'b1 && link_age == 0) begin
      link_out_ready = 1;
    end else begin
      link_out_ready = link_choose_ready();
    end

    if (rst_link_n === 1'b1 && link_age > 0 && link_out_valid === 1'b1) begin
      if (link_out_ready) begin
        receive_word(link_out_data);
      end else begin
        link_waiting = 1;
        link_waiting_data = link_out_data;
      end
    end
  end

  task automatic random_link_phases();
    while (!link_phases_stop) begin
      int choice;
      int duration;
      choice = $urandom_range(99, 0);
      duration = $urandom_range(800, 100);
      if (choice < 30) begin
        link_mode = LINK_READY;
      end else if (choice < 55) begin
        link_mode = LINK_RANDOM;
        link_percent = 85;
      end else if (choice < 75) begin
        link_mode = LINK_RANDOM;
        link_percent = 45;
      end else if (choice < 85) begin
        link_mode = LINK_RANDOM;
        link_percent = 15;
      end else begin
        link_mode = LINK_STALLED;
        duration = $urandom_range(300, 50);
      end
      for (int cycle = 0; cycle < duration && !link_phases_stop; cycle++) begin
        @(negedge clk_link);
      end
    end
  endtask

  // RING

  int              ring_reset_request = 0;
  int              ring_reset_hold = 0;
  int              ring_reset_cycles = 0;
  int              ring_reset_when_idle = 0;
  int              ring_age = -1;
  bit              ring_judged = 0;
  int unsigned     ring_resets = 0;
  longint unsigned ring_cycle = 0;

  bit [31:0]       ring_send_word [$];
  bit [31:0]       ring_release_word [$];
  bit              ring_sent_valid = 0;
  bit [31:0]       ring_sent_word = 0;
  int              ring_sent_age = 0;
  bit              ring_sent_check_data = 0;
  bit [15:0]       ring_sent_expected = 0;
  bit [31:0]       ring_answer [$];
  bit              ring_answered [$];
  bit              ring_busy = 0;
  int unsigned     ring_words_lost_in_reset = 0;
  bit              ring_idle_word_on = 0;
  bit [31:0]       ring_idle_word = 0;      // sent with ring_in_valid low
  bit              status_scripted = 0;     // a stream sets the model's status bits itself

  function automatic bit [31:0] ring_word(int hop, bit write, bit response, bit [7:0] address, bit [15:0] data);
    bit [31:0] word;
    word[31:28] = hop[3:0];
    word[27] = write;
    word[26] = response;
    word[25:24] = 2'b00;
    word[23:16] = address;
    word[15:0] = data;
    return word;
  endfunction

  function automatic bit counter_address(bit [7:0] address);
    return address >= ADDRESS_MERGES && address <= ADDRESS_FRAME;
  endfunction

  function automatic void ring_reset_started();
    ring_resets++;
    if (model != null) begin
      model.reset_ring();
    end
  endfunction

  function automatic void check_ring_forward(bit [31:0] sent, bit [31:0] received, bit check_data,
                                             bit [15:0] expected_data);
    bit [31:0] expected;
    bit [31:0] mask;
    mask = 32'hFFFF_FFFF;
    expected = sent;
    if (!sent[26] && sent[31:28] != 0) begin
      expected[31:28] = sent[31:28] - 4'd1;
    end else if (!sent[26]) begin
      expected[26] = 1;
      expected[15:0] = expected_data;
      if (!check_data) begin
        mask[15:0] = 16'h0000;
      end
    end
    if ($isunknown(received)) begin
      fail_check($sformatf("ring_out_data is unknown: %h", received));
    end else if ((received & mask) !== (expected & mask)) begin
      fail_check($sformatf("ring word %h came out as %h, expected %h", sent, received, expected));
    end else begin
      pass_check();
    end
  endfunction

  always @(negedge clk_ring) begin
    ring_cycle++;

    // outputs over the last cycle
    if (ring_judged && ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1) begin
      fail_check("ring_out_valid is unknown");
    end else if (ring_judged && rst_ring_n === 1'b0 && ring_out_valid !== 1'b0) begin
      fail_check("ring_out_valid is high while rst_ring_n is low");
    end else if (ring_sent_valid) begin
      bit answered;
      answered = ring_out_valid === 1'b1;
      if (answered && ring_sent_age >= -1 && ring_sent_age < 2) begin
        fail_check($sformatf("the ring node took word %h while in reset or at the first two edges after it",
                             ring_sent_word));
      end else if (answered) begin
        check_ring_forward(ring_sent_word, ring_out_data, ring_sent_check_data, ring_sent_expected);
      end else if (ring_sent_age < -1 || ring_sent_age >= 3) begin
        fail_check($sformatf("ring word %h was not forwarded one cycle later", ring_sent_word));
      end else begin
        ring_words_lost_in_reset++;
      end
      ring_answer.push_back(ring_out_data);
      ring_answered.push_back(answered);
    end else if (ring_judged && rst_ring_n === 1'b1 && ring_out_valid === 1'b1) begin
      fail_check($sformatf("ring_out_valid is high without a word one cycle before (%h)", ring_out_data));
    end

    // reset control
    if (ring_reset_when_idle > 0 && ring_send_word.size() == 0) begin
      ring_reset_request = ring_reset_when_idle;
      ring_reset_when_idle = 0;
    end
    if (ring_reset_request > 0) begin
      if (rst_ring_n !== 1'b0) begin
        rst_ring_n = 0;
        ring_reset_started();
      end
      ring_reset_hold = ring_reset_request;
      ring_reset_request = 0;
      ring_reset_cycles = 0;
      ring_age = -1;
    end else if (rst_ring_n === 1'b0) begin
      ring_reset_cycles++;
      ring_judged = 1;
      if (ring_reset_cycles >= ring_reset_hold) begin
        rst_ring_n = 1;
        ring_age = 0;
      end
    end else if (ring_age >= 0 && ring_age < 1000000) begin
      ring_age++;
    end

    // next word, release words at the first two edges after a reset
    if (ring_send_word.size() > 0 || (ring_age inside {[0:1]} && ring_release_word.size() > 0)) begin
      bit [31:0] word;
      if (ring_age inside {[0:1]} && ring_release_word.size() > 0) begin
        word = ring_release_word.pop_front();
      end else begin
        word = ring_send_word.pop_front();
      end
      ring_in_valid = 1;
      ring_in_data = word;
      ring_sent_valid = 1;
      ring_sent_word = word;
      ring_sent_age = rst_ring_n === 1'b1 ? ring_age : -1;
      ring_sent_check_data = 0;
      ring_sent_expected = 0;
      if (!ring_judged) begin
        ring_sent_age = -2;
      end
      if (!word[26] && word[31:28] == 0 && model != null) begin
        if (word[27]) begin
          if (ring_sent_age >= 3) begin
            ring_sent_expected = model.write_register(word[23:16], word[15:0]);
            ring_sent_check_data = !counter_address(word[23:16]);
          end else begin
            fail_check("bench: a register write was sent while the ring node may be in reset");
          end
        end else if (ring_sent_age >= 3 && !status_scripted) begin
          ring_sent_expected = model.take_read(word[23:16]);
          ring_sent_check_data = !counter_address(word[23:16]);
        end else begin
          ring_sent_expected = model.read_register(word[23:16]);
          ring_sent_check_data = !counter_address(word[23:16]);
        end
      end
    end else begin
      ring_in_valid = 0;
      ring_in_data = ring_idle_word_on ? ring_idle_word : $urandom();
      ring_sent_valid = 0;
    end
  end

  task automatic ring_lock();
    while (ring_busy) begin
      @(negedge clk_ring);
    end
    ring_busy = 1;
    ring_answer.delete();
    ring_answered.delete();
  endtask

  task automatic ring_unlock();
    ring_busy = 0;
  endtask

  task automatic ring_wait_answers(int count);
    while (ring_answer.size() < count) begin
      @(negedge clk_ring);
    end
  endtask

  task automatic ring_request(input bit [31:0] word, output bit answered, output bit [31:0] answer);
    ring_lock();
    ring_send_word.push_back(word);
    ring_wait_answers(1);
    answered = ring_answered[0];
    answer = ring_answer[0];
    ring_unlock();
  endtask

  task automatic register_read(input bit [7:0] address, output bit [15:0] data);
    bit        answered;
    bit [31:0] answer;
    ring_request(ring_word(0, 0, 0, address, 16'h0000), answered, answer);
    data = answer[15:0];
    if (!answered) begin
      fail_check($sformatf("no answer to a read of register %h", address));
    end
  endtask

  task automatic register_write(bit [7:0] address, bit [15:0] data);
    bit        answered;
    bit [31:0] answer;
    ring_request(ring_word(0, 1, 0, address, data), answered, answer);
    if (!answered) begin
      fail_check($sformatf("no answer to a write of register %h", address));
    end
  endtask

  task automatic register_expect(bit [7:0] address, bit [15:0] expected, string what);
    bit [15:0] value;
    register_read(address, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

`ifdef ICR_RTL_CHECKS
  // RTL CHECKS
  // These read names inside the design, which the sign-off bench may not and its netlists do not keep, so only RTL
  // runs that define ICR_RTL_CHECKS carry them.

  // Reset release at the second edge of the domain's own clock after its pin rises
  bit release_armed [3] = '{default: 0};

  always @(negedge rst_core_n) release_armed[0] = 1;
  always @(negedge rst_link_n) release_armed[1] = 1;
  always @(negedge rst_ring_n) release_armed[2] = 1;

  always @(posedge rst_core_n) begin
    if (release_armed[0]) begin
      @(posedge clk_core) #1;
      if (rst_core_n === 1'b1 && dut.core_reset_n !== 1'b0) fail_check("clk_core reset released at the first edge");
      @(posedge clk_core) #1;
      if (rst_core_n === 1'b1 && dut.core_reset_n !== 1'b1) begin
        fail_check("clk_core reset not released at the second edge");
      end
      releases_checked++;
    end
  end

  always @(posedge rst_link_n) begin
    if (release_armed[1]) begin
      @(posedge clk_link) #1;
      if (rst_link_n === 1'b1 && dut.link_reset_n !== 1'b0) fail_check("clk_link reset released at the first edge");
      @(posedge clk_link) #1;
      if (rst_link_n === 1'b1 && dut.link_reset_n !== 1'b1) begin
        fail_check("clk_link reset not released at the second edge");
      end
      releases_checked++;
    end
  end

  always @(posedge rst_ring_n) begin
    if (release_armed[2]) begin
      @(posedge clk_ring) #1;
      if (rst_ring_n === 1'b1 && dut.ring_reset_n !== 1'b0) fail_check("clk_ring reset released at the first edge");
      @(posedge clk_ring) #1;
      if (rst_ring_n === 1'b1 && dut.ring_reset_n !== 1'b1) begin
        fail_check("clk_ring reset not released at the second edge");
      end
      releases_checked++;
    end
  end

  // The clk_core edge after rst_core_n rises at which the configuration from the ring side is in use, noted in the
  // configuration run only
  bit fresh_notes = 0;
  int fresh_edge = -1;

  always @(posedge rst_core_n) begin
    if (release_armed[0]) fresh_edge = 0;
  end

  always @(posedge clk_core) begin
    if (fresh_edge >= 0) begin
      fresh_edge++;
      #0.1;
      if (rst_core_n === 1'b1 && dut.cfg_ready === 1'b1) begin
        if (fresh_notes) begin
          note($sformatf("clk_core reset %0d: the fresh configuration was in use at clk_core edge %0d after rst_core_n rose",
                         core_resets - 1, fresh_edge));
        end
        fresh_edge = -1;
      end
    end
  end

  // Slot order: a ring fills from slot 0 and drops slot 0 when it overflows, and a kept event or a merged sum never
  // has charge 0, so slot k holds an event only when slot k - 1 does. Each clk_core cycle this is checked on every
  // window entry that holds a stored row, every row buffer ring, every bank word that is being written, and the
  // pending slots of every tile after the first in the retire unit.
  bit order_armed = 0;

  function automatic bit ring_in_order(logic [ORDER_DEPTH*16-1:0] ring);
    for (int slot = 1; slot < ORDER_DEPTH; slot++) begin
      if (ring[16*slot +: 10] !== 10'd0 && ring[16*(slot-1) +: 10] === 10'd0) return 0;
    end
    return 1;
  endfunction

  function automatic string ring_text(logic [ORDER_DEPTH*16-1:0] ring);
    string text;
    text = "";
    for (int slot = 0; slot < ORDER_DEPTH; slot++) begin
      text = {text, $sformatf(" %h", ring[16*slot +: 16])};
    end
    return text;
  endfunction

  function automatic bit order_active();
    return order_armed && dut.core_reset_n === 1'b1;
  endfunction

  always @(negedge rst_core_n) begin
    order_armed = 1;
  end

  always @(negedge clk_core) begin
    if (order_active()) order_cycles++;
  end

  for (genvar tile = 0; tile < 8; tile++) begin : order_tiles
    for (genvar entry = 0; entry < 4; entry++) begin : entries
      always @(negedge clk_core) begin
        if (order_active() && dut.window.entry_valid[entry] === 1'b1
            && !ring_in_order(dut.window.entries[entry].tiles[tile].tile_slots)) begin
          fail_check($sformatf("slot order: window entry %0d tile %0d holds slots%s", entry, tile,
                               ring_text(dut.window.entries[entry].tiles[tile].tile_slots)));
        end
      end
    end

    always @(negedge clk_core) begin
      if (order_active() && !ring_in_order(dut.rowbuf.write_data[tile])) begin
        fail_check($sformatf("slot order: row buffer tile %0d holds slots%s", tile,
                             ring_text(dut.rowbuf.write_data[tile])));
      end
      if (order_active() && dut.banks[tile].bank.memory_enable === 1'b1 && dut.banks[tile].bank.write === 1'b1
          && !ring_in_order(dut.banks[tile].bank.data)) begin
        fail_check($sformatf("slot order: bank %0d writes address %0d with slots%s", tile,
                             dut.banks[tile].bank.address, ring_text(dut.banks[tile].bank.data)));
      end
    end
  end

  // The first tile with pending slots gives them up from slot 0, so only the tiles after it keep the order
  always @(negedge clk_core) begin
    if (order_active()) begin
      logic [8*ORDER_DEPTH-1:0] pending;
      bit                       earlier;
      pending = dut.retire.pending;
      earlier = 0;
      for (int tile = 0; tile < 8; tile++) begin
        for (int slot = 1; slot < ORDER_DEPTH && earlier; slot++) begin
          if (pending[tile*ORDER_DEPTH + slot] !== 1'b0 && pending[tile*ORDER_DEPTH + slot - 1] === 1'b0) begin
            fail_check($sformatf("slot order: retire unit tile %0d has slot %0d pending without slot %0d, pending %b",
                                 tile, slot, slot - 1, pending));
          end
        end
        if (pending[tile*ORDER_DEPTH +: ORDER_DEPTH] !== '0) earlier = 1;
      end
    end
  end

`endif

  // POWER-UP

  // The resets start released and are asserted after four clk_ring cycles. From a random start an internal reset
  // net may sit at 0, and in simulation only its falling edge clears a flop behind a closed clock gate.
  initial begin
    repeat (4) @(negedge clk_ring);
    core_reset_request = 35;
    link_reset_request = 30;
    ring_reset_request = 3;
  end

  // COUNTERS OF EACH FRAME

  localparam bit [15:0] STATUS_BITS = 16'h6000;  // LOST and NEW in FRAME

  bit          counter_watch_enable = 0;
  bit          counter_watch_busy = 0;
  int unsigned counters_checked = 0;

  function automatic real reset_after_frame_end(int unsigned index);
    foreach (core_reset_time[reset]) begin
      if (core_reset_time[reset] >= frame_ended_at[index]) return core_reset_time[reset] - frame_ended_at[index];
    end
    return -1.0;
  endfunction

  function automatic bit snapshot_may_be_lost(int unsigned index);
    real after;
    after = reset_after_frame_end(index);
    return after >= 0.0 && after <= SNAPSHOT_WINDOW_NS;
  endfunction

  task automatic check_frame_counters();
    int unsigned   index;
    frame_counts_t counts;
    bit [15:0]     frame_before;
    bit [15:0]     frame_after;
    bit [15:0]     merges;
    bit [15:0]     rehits;
    bit [15:0]     overflows;
    bit [15:0]     discards;
    bit [15:0]     expected_frame;
    bit            shown;
    bit            earlier_read;

    index = model.frames_done - 1;
    if (index > counters_checked) begin
      fail_check($sformatf("bench: frames %0d to %0d ended too close together to read their counters",
                           counters_checked, index - 1));
    end
    counts = model.frames[index];
    expected_frame = {1'b1, 9'd0, counts.tag};
    shown = 0;
    earlier_read = 0;

    // FRAME shows no change when a frame repeats the tag before it, so give the snapshot time to arrive
    if (index > 0 && model.frames[index - 1].tag == counts.tag) begin
      repeat (20) @(negedge clk_ring);
    end
    for (int poll = 0; poll < 300 && !shown && model.frames_done == index + 1; poll++) begin
      register_read(ADDRESS_FRAME, frame_before);
      shown = (frame_before & ~STATUS_BITS) === expected_frame;
      earlier_read |= !shown;
    end
    if (!shown && snapshot_may_be_lost(index)) begin
      snapshots_lost_to_reset++;
      note($sformatf("frame %0d (tag %0d) ended %0.1f ns before a clk_core reset, its snapshot is not in FRAME", index,
                     counts.tag, reset_after_frame_end(index)));
      counters_checked = index + 1;
      return;
    end
    if (!shown && model.frames_done != index + 1) begin
      fail_check($sformatf("bench: frame %0d ended before the counters of frame %0d were read", index + 1, index));
      counters_checked = model.frames_done;
      return;
    end
    if (!shown) begin
      fail_check($sformatf("FRAME never showed %h after frame %0d (tag %0d) ended, last read %h", expected_frame,
                           index, counts.tag, frame_before));
      counters_checked = model.frames_done;
      return;
    end

    // The first read that shows the snapshot follows its edge, so NEW is set. LOST is as the model predicts, unless
    // an earlier read of this poll, taken at that edge or before it, cleared the older snapshot's bits first.
    check(frame_before[13] === 1'b1 && frame_before[14] === (counts.status_lost && !earlier_read),
          $sformatf("frame tag %0d: FRAME first reads %h, expected NEW 1 and LOST %0d", counts.tag, frame_before,
                    counts.status_lost && !earlier_read));

    register_read(ADDRESS_MERGES, merges);
    register_read(ADDRESS_REHITS, rehits);
    register_read(ADDRESS_OVERFLOWS, overflows);
    register_read(ADDRESS_DISCARDS, discards);
    register_read(ADDRESS_FRAME, frame_after);

    // NEW at 0 after the group shows that no snapshot fell inside it
    if (frame_after[13] !== 1'b0) begin
      fail_check($sformatf("bench: frame %0d's counters were overwritten before they were read", index));
    end else begin
      check(frame_after === expected_frame, $sformatf("frame tag %0d: FRAME reads %h after the counters, expected %h",
                                                       counts.tag, frame_after, expected_frame));
      check(merges === counts.merges[15:0], $sformatf("frame tag %0d: MERGES %0d, expected %0d", counts.tag, merges,
                                                      counts.merges));
      check(rehits === counts.rehits[15:0], $sformatf("frame tag %0d: REHITS %0d, expected %0d", counts.tag, rehits,
                                                      counts.rehits));
      check(overflows === counts.overflows[15:0], $sformatf("frame tag %0d: OVERFLOWS %0d, expected %0d", counts.tag,
                                                            overflows, counts.overflows));
      check(discards === counts.discards[15:0], $sformatf("frame tag %0d: DISCARDS %0d, expected %0d", counts.tag,
                                                          discards, counts.discards));
    end
    counters_checked = index + 1;
  endtask

  initial begin
    forever begin
      @(negedge clk_ring);
      if (counter_watch_enable && model != null && counters_checked < model.frames_done) begin
        counter_watch_busy = 1;
        check_frame_counters();
        counter_watch_busy = 0;
      end
    end
  end

  task automatic pause_counter_watch();
    counter_watch_enable = 0;
    while (counter_watch_busy) begin
      @(negedge clk_ring);
    end
  endtask

  // TRAFFIC CONTROL

  task automatic wait_beats(int unsigned count);
    while (beats_accepted < count) begin
      @(negedge clk_core);
    end
  endtask

  task automatic wait_source_empty();
    while (source_data.size() > 0 || source_busy) begin
      @(negedge clk_core);
    end
  endtask

  task automatic core_reset(int cycles);
    core_reset_request = cycles;
    @(negedge clk_core);
    while (core_reset_request != 0 || rst_core_n !== 1'b1) begin
      @(negedge clk_core);
    end
  endtask

  task automatic link_reset(int cycles);
    link_reset_request = cycles;
    @(negedge clk_link);
    while (link_reset_request != 0 || rst_link_n !== 1'b1) begin
      @(negedge clk_link);
    end
  endtask

  task automatic ring_reset(int cycles);
    ring_reset_request = cycles;
    @(negedge clk_ring);
    while (ring_reset_request != 0 || rst_ring_n !== 1'b1) begin
      @(negedge clk_ring);
    end
  endtask

  // A write must reach clk_core well before the next frame starts
  task automatic guarded_register_write(bit [7:0] address, bit [15:0] data);
    int unsigned starts;
    starts = model.frames_started;
    register_write(address, data);
    repeat (12) @(negedge clk_ring);
    if (model.frames_started != starts) begin
      fail_check($sformatf("bench: the write of register %h met a frame start", address));
    end
  endtask

  task automatic write_at_beat(int unsigned beat, bit [7:0] address, bit [15:0] data);
    fork
      automatic int unsigned at_beat = beat;
      automatic bit [7:0] at_address = address;
      automatic bit [15:0] at_data = data;
      begin
        wait_beats(at_beat);
        guarded_register_write(at_address, at_data);
      end
    join_none
  endtask

  localparam bit [3:0] EXPECTED_METAL_REVISION = icr_expected_pkg::METAL_REVISION;  // ID bits 3:0, set in metal

  task automatic power_up();
    bit [15:0] identifier;
    int        depth;
    int        waited;

    while (!(rst_ring_n === 1'b1 && ring_age >= 3 && rst_link_n === 1'b1 && rst_core_n === 1'b1 && core_age > 2)) begin
      @(negedge clk_ring);
    end
    waited = 0;
    while (evt_in_ready !== 1'b1) begin
      @(negedge clk_core);
      waited++;
      if (waited > 5000) begin
        fail_check("evt_in_ready never rose after power-up");
        finish_run();
      end
    end
    note($sformatf("evt_in_ready rose %0d clk_core cycles after rst_core_n", core_age));

    register_read(ADDRESS_ID, identifier);
    depth = identifier[7:4];
    if (identifier[15:8] !== 8'h1C || (depth != 3 && depth != 4) || identifier[3:0] !== EXPECTED_METAL_REVISION) begin
      fail_check($sformatf("ID reads %h", identifier));
      depth = 4;
    end else begin
      pass_check();
    end
    model = new(depth);
    note($sformatf("ring depth %0d from ID %h", depth, identifier));
    check_all_registers("after power-up");
    counter_watch_enable = 1;
  endtask

  task automatic check_all_registers(string what);
    for (int address = 0; address < 8; address++) begin
      register_expect(address[7:0], model.read_register(address[7:0]), what);
    end
    register_expect(8'h08, 16'h0000, what);
    register_expect(8'h5A, 16'h0000, what);
    register_expect(8'hFF, 16'h0000, what);
  endtask

  task automatic finish_traffic();
    int waited;
    wait_source_empty();
    link_phases_stop = 1;
    link_mode = LINK_READY;
    waited = 0;
    while (model.words.size() > 0 && waited < 40000) begin
      @(negedge clk_link);
      waited++;
    end
    if (model.words.size() > 0) begin
      fail_check($sformatf("%0d expected words never came, the next is %s", model.words.size(),
                           word_text(model.words[0])));
    end else begin
      pass_check();
    end
    repeat (300) @(negedge clk_link);
    waited = 0;
    while ((counters_checked < model.frames_done || counter_watch_busy) && waited < 3000) begin
      @(negedge clk_ring);
      waited++;
    end
    if (counters_checked < model.frames_done) begin
      fail_check("the counters of the last frames were not read");
    end
    note($sformatf("%0d beats accepted, %0d words received, %0d stall cycles", beats_accepted, words_received,
                   stall_cycles));
  endtask

  // FRAME BUILDING

  int previous_count [256] = '{default: 0};
  int previous_column [256][8] = '{default: '{default: 0}};
  int previous_charge [256][8] = '{default: '{default: 0}};
  int building_count [256] = '{default: 0};
  int building_column [256][8] = '{default: '{default: 0}};
  int building_charge [256][8] = '{default: '{default: 0}};
  int saved_count [256] = '{default: 0};
  int saved_column [256][8] = '{default: '{default: 0}};
  int saved_charge [256][8] = '{default: '{default: 0}};

  // Base events sit where no stored event is near, so the next frame can probe them alone
  int previous_base_count [256] = '{default: 0};
  int previous_base_column [256][8] = '{default: '{default: 0}};
  int previous_base_charge [256][8] = '{default: '{default: 0}};
  int base_count [256] = '{default: 0};
  int base_column [256][8] = '{default: '{default: 0}};
  int base_charge [256][8] = '{default: '{default: 0}};

  int row_first_beat [256] = '{default: 0};
  int frame_first_beat = 0;
  int frame_start_beats [$];
  int frame_last_beat = 0;

  int plan_count [256] = '{default: 0};
  int plan_column [256][8] = '{default: '{default: 0}};
  int plan_charge [256][8] = '{default: '{default: 0}};
  int plan_gap [256][8] = '{default: '{default: 0}};

  function automatic int random_range(int low, int high);
    return int'($urandom_range(high, low));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  function automatic int clamp_column(int column);
    if (column < 0) return 0;
    if (column > 255) return 255;
    return column;
  endfunction

  function automatic void push_beat(bit [31:0] data, int gap);
    source_data.push_back(data);
    source_gap.push_back(gap);
    beats_pushed++;
  endfunction

  function automatic void begin_frame();
    for (int row = 0; row < 256; row++) begin
      building_count[row] = 0;
      base_count[row] = 0;
      row_first_beat[row] = -1;
    end
    frame_first_beat = beats_pushed;
    frame_start_beats.push_back(beats_pushed);
  endfunction

  function automatic void send_event(int row, int column, int tag, int charge, int gap);
    if (row_first_beat[row] < 0) begin
      row_first_beat[row] = beats_pushed;
    end
    push_beat(make_event(row, column, tag, charge), gap);
    if (charge != 0 && building_count[row] < 8) begin
      building_column[row][building_count[row]] = column;
      building_charge[row][building_count[row]] = charge;
      building_count[row]++;
    end
  endfunction

  function automatic void send_base(int row, int column, int tag, int charge, int gap);
    send_event(row, column, tag, charge, gap);
    if (base_count[row] < 8) begin
      base_column[row][base_count[row]] = column;
      base_charge[row][base_count[row]] = charge;
      base_count[row]++;
    end
  endfunction

  function automatic void send_marker(int row, int tag, int gap);
    send_event(row, random_range(0, 255), tag, 0, gap);
  endfunction

  function automatic void end_frame();
    frame_last_beat = beats_pushed - 1;
    for (int row = 0; row < 256; row++) begin
      previous_count[row] = building_count[row];
      previous_base_count[row] = base_count[row];
      for (int index = 0; index < 8; index++) begin
        previous_column[row][index] = building_column[row][index];
        previous_charge[row][index] = building_charge[row][index];
        previous_base_column[row][index] = base_column[row][index];
        previous_base_charge[row][index] = base_charge[row][index];
      end
    end
  endfunction

  function automatic void save_previous();
    for (int row = 0; row < 256; row++) begin
      saved_count[row] = previous_count[row];
      for (int index = 0; index < 8; index++) begin
        saved_column[row][index] = previous_column[row][index];
        saved_charge[row][index] = previous_charge[row][index];
      end
    end
  endfunction

  function automatic int random_gap(int percent);
    if (chance(percent)) return random_range(1, 6);
    return 0;
  endfunction

  function automatic int random_charge(int reference);
    int choice;
    int boundary;
    choice = random_range(0, 9);
    if (reference > 0 && choice == 9 && model != null) begin
      boundary = int'(model.ceiling_register) - reference - random_range(0, 1);
      if (boundary >= 1 && boundary <= 1023) return boundary;
    end
    if (choice <= 5) return random_range(20, 350);
    if (choice <= 7) return random_range(350, 700);
    return random_range(1, 1023);
  endfunction

  // An event of the previous frame in rows row - 1 to row + 1
  function automatic bit pick_reference(int row, output int column, output int charge);
    int total;
    int pick;
    total = 0;
    column = 0;
    charge = 0;
    for (int near_row = row - 1; near_row <= row + 1; near_row++) begin
      if (near_row >= 0 && near_row <= 255) total += previous_count[near_row];
    end
    if (total == 0) return 0;
    pick = random_range(0, total - 1);
    for (int near_row = row - 1; near_row <= row + 1; near_row++) begin
      if (near_row >= 0 && near_row <= 255) begin
        if (pick < previous_count[near_row]) begin
          column = previous_column[near_row][pick];
          charge = previous_charge[near_row][pick];
          return 1;
        end
        pick -= previous_count[near_row];
      end
    end
    return 0;
  endfunction

  function automatic bit column_is_free(int row, int column);
    for (int near_row = row - 1; near_row <= row + 1; near_row++) begin
      if (near_row < 0 || near_row > 255) continue;
      for (int index = 0; index < previous_count[near_row]; index++) begin
        if (previous_column[near_row][index] >= column - 1 && previous_column[near_row][index] <= column + 1) return 0;
      end
      for (int index = 0; index < building_count[near_row]; index++) begin
        if (building_column[near_row][index] >= column - 2 && building_column[near_row][index] <= column + 2) return 0;
      end
    end
    return 1;
  endfunction

  // A column in columns low to high with no previous event within one pixel
  function automatic int free_column(int row, int low, int high);
    int column;
    for (int attempt = 0; attempt < 200; attempt++) begin
      column = random_range(low, high);
      if (column_is_free(row, column)) return column;
    end
    return -1;
  endfunction

  function automatic void random_frame(int tag, int minimum, int maximum, int near_percent, int cluster_percent,
                                       int gap_percent);
    int count;
    int column;
    int charge;
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      if (pick_reference(row, column, charge) && chance(cluster_percent)) begin
        // a dense cluster on one stored event merges, then re-hits
        count = random_range(2, 5);
        for (int index = 0; index < count; index++) begin
          send_event(row, clamp_column(column + random_range(-1, 1)), tag, random_range(20, 300),
                     random_gap(gap_percent));
        end
        continue;
      end
      count = random_range(minimum, maximum);
      if (count == 0) begin
        send_marker(row, tag, random_gap(gap_percent));
        continue;
      end
      for (int index = 0; index < count; index++) begin
        if (chance(near_percent) && pick_reference(row, column, charge)) begin
          send_event(row, clamp_column(column + random_range(-1, 1)), tag, random_charge(charge),
                     random_gap(gap_percent));
        end else if (chance(5)) begin
          // crowd one tile to overflow its ring
          send_event(row, 32 * (row % 8) + random_range(0, 31), tag, random_charge(0), random_gap(gap_percent));
        end else begin
          send_event(row, random_range(0, 255), tag, random_charge(0), random_gap(gap_percent));
        end
      end
    end
    end_frame();
  endfunction

  // Eight events in every row, offered back to back
  function automatic void full_frame(int tag, int near_percent);
    int column;
    int charge;
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      for (int index = 0; index < 8; index++) begin
        if (chance(near_percent) && pick_reference(row, column, charge)) begin
          send_event(row, clamp_column(column + random_range(-1, 1)), tag, random_charge(charge), 0);
        end else begin
          send_event(row, random_range(0, 255), tag, random_charge(0), 0);
        end
      end
    end
    end_frame();
  endfunction

  function automatic void blank_frame(int tag, int gap);
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      send_marker(row, tag, gap);
    end
    end_frame();
  endfunction

  // Events with no stored event near them, so none merges
  function automatic void sparse_frame(int tag, int count, int gap_percent);
    int column;
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      for (int index = 0; index < count; index++) begin
        column = free_column(row, 0, 255);
        if (column < 0) column = random_range(0, 255);
        send_base(row, column, tag, random_range(50, 250), random_gap(gap_percent));
      end
    end
    end_frame();
  endfunction

  // One event in each tile of every row, none near a stored event
  function automatic void spread_frame(int tag);
    int column;
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      for (int tile = 0; tile < 8; tile++) begin
        column = free_column(row, 32 * tile, 32 * tile + 31);
        if (column < 0) column = 32 * tile + random_range(0, 31);
        send_base(row, column, tag, random_range(50, 250), 0);
      end
    end
    end_frame();
  endfunction

  // Probes on the base events of the previous frame with the given sums, plus new base events
  function automatic void probe_frame(int tag, int sums [$], int extra_base, int gap_percent);
    int probe;
    int column;
    int charge;
    probe = 0;
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      int sent;
      sent = 0;
      for (int index = 0; index < previous_base_count[row] && sent < 6; index++) begin
        charge = sums[probe % sums.size()] - previous_base_charge[row][index];
        probe++;
        if (charge < 1) charge = 1;
        if (charge > 1023) charge = 1023;
        send_event(row, previous_base_column[row][index], tag, charge, random_gap(gap_percent));
        sent++;
      end
      for (int index = 0; index < extra_base && sent < 8; index++) begin
        column = free_column(row, 0, 255);
        if (column >= 0) begin
          send_base(row, column, tag, random_range(60, 240), random_gap(gap_percent));
          sent++;
        end
      end
      if (sent == 0) begin
        send_marker(row, tag, random_gap(gap_percent));
      end
    end
    end_frame();
  endfunction

  function automatic void plan_clear();
    for (int row = 0; row < 256; row++) begin
      plan_count[row] = 0;
    end
  endfunction

  function automatic void plan_add(int row, int column, int charge, int gap = 0);
    plan_column[row][plan_count[row]] = column;
    plan_charge[row][plan_count[row]] = charge;
    plan_gap[row][plan_count[row]] = gap;
    plan_count[row]++;
  endfunction

  // Rows skip_first to skip_last send nothing
  function automatic void plan_send(int tag, int skip_first, int skip_last);
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      if (row >= skip_first && row <= skip_last) continue;
      if (plan_count[row] == 0) begin
        send_marker(row, tag, 0);
      end
      for (int index = 0; index < plan_count[row]; index++) begin
        send_event(row, plan_column[row][index], tag, plan_charge[row][index], plan_gap[row][index]);
      end
    end
    end_frame();
  endfunction

  // Extra cycles that beats first to last waited beyond one a cycle
  function automatic longint stalls_between(int first, int last);
    return longint'(accept_cycle[last] - accept_cycle[first]) - longint'(last - first);
  endfunction

  function automatic real cycles_per_row(int first, int last, int rows);
    return real'(accept_cycle[last] - accept_cycle[first]) / real'(rows);
  endfunction

  // STATUS BITS OF FRAME

  // A snapshot reaches the registers within 10 clk_ring cycles of its frame's end, so a read of FRAME is judged
  // against the model only when no frame has ended for 16 cycles and none ends in the beats of the next 11 cycles,
  // counted at one beat per clk_core cycle with 3 to spare (81 beats at 140 MHz, 91 at 160 MHz).
  function automatic real snapshot_settle_ns();
    return 16 * ratio_ring_ns;
  endfunction

  function automatic int snapshot_settle_beats();
    return int'($ceil(ring_to_core(11))) + 3;
  endfunction

  int unsigned status_tag = 24;
  int unsigned status_frame_index = 0;
  int          status_capture_index = -1;
  int unsigned status_edge_reads = 0;       // reads of FRAME taken at a capture edge
  int unsigned status_edge_lost_reads = 0;  // the same with an older snapshot unread
  int unsigned groups_clean = 0;
  int unsigned groups_torn = 0;
  int unsigned groups_last_edge = 0;
  int unsigned slow_polls_new = 0;
  int unsigned slow_polls_lost = 0;
  bit          slow_poll_stop = 0;

  function automatic bit snapshot_settled();
    if ($realtime - frame_end_time < snapshot_settle_ns()) return 0;
    foreach (frame_start_beats[index]) begin
      if (frame_start_beats[index] >= beats_accepted
          && frame_start_beats[index] < beats_accepted + snapshot_settle_beats()) return 0;
    end
    return 1;
  endfunction

  function automatic bit frame_read_word(bit [31:0] word);
    return word[31:28] == 0 && !word[27] && !word[26] && word[23:16] == ADDRESS_FRAME;
  endfunction

  // Software polling slower than the frame rate reads FRAME, the counters and FRAME again. The model predicts the
  // first read, NEW and LOST included, and the counters belong to one frame when the last read shows NEW at 0.
  task automatic slow_poll(int period);
    bit [31:0] words [$];
    bit [15:0] expected [6];
    words = {ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000), ring_word(0, 0, 0, ADDRESS_MERGES, 16'h0000),
             ring_word(0, 0, 0, ADDRESS_REHITS, 16'h0000), ring_word(0, 0, 0, ADDRESS_OVERFLOWS, 16'h0000),
             ring_word(0, 0, 0, ADDRESS_DISCARDS, 16'h0000), ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000)};
    while (!slow_poll_stop) begin
      repeat (period) @(negedge clk_ring);
      while (!snapshot_settled()) @(negedge clk_ring);
      ring_lock();
      for (int index = 0; index < 5; index++) begin
        expected[index] = model.read_register(words[index][23:16]);
      end
      expected[5] = expected[0] & ~STATUS_BITS;
      foreach (words[index]) ring_send_word.push_back(words[index]);
      ring_wait_answers(words.size());
      for (int index = 0; index < 6; index++) begin
        check(ring_answered[index] && ring_answer[index][15:0] === expected[index],
              $sformatf("slow poll after %0d frames: register %h reads %h, the model expects %h", model.frames_done,
                        words[index][23:16], ring_answer[index][15:0], expected[index]));
      end
      ring_unlock();
      if (expected[0][14]) begin
        slow_polls_lost++;
      end else if (expected[0][13]) begin
        slow_polls_new++;
      end
      counters_checked = model.frames_done;
    end
  endtask

  // Frame k of the status cases: four events kept in row 10, 40 or 70, probes on those of frame k - 1 that merge
  // and then re-hit, and one tile of row 200, 220 or 240 crowded past the ring depth. Consecutive frames differ in
  // MERGES, REHITS and OVERFLOWS, so every counter read shows which of the two it came from.
  function automatic void status_frame(int tag, int index);
    int base_row;
    int probe_row;
    int crowded_row;
    int merges;
    int rehits;
    int crowded;
    base_row = 10 + 30 * (index % 3);
    probe_row = 10 + 30 * ((index + 2) % 3);
    crowded_row = 200 + 20 * (index % 3);
    merges = index == 0 ? 0 : (index % 2 == 1 ? 4 : 2);
    rehits = index == 0 ? 0 : (index % 2 == 1 ? 2 : 1);
    crowded = model.ring_depth + (index % 2 == 1 ? 2 : 1);
    plan_clear();
    for (int column = 0; column < 4; column++) plan_add(base_row, 20 + 40 * column, 50);
    for (int probe = 0; probe < merges; probe++) plan_add(probe_row, 20 + 40 * probe, 50);
    for (int probe = 0; probe < rehits; probe++) plan_add(probe_row, 20 + 40 * probe, 50);
    for (int slot = 0; slot < crowded; slot++) plan_add(crowded_row, 224 + 4 * slot, 50);
    plan_send(tag, -1, -1);
  endfunction

  function automatic void status_send_frame();
    status_frame(int'(status_tag), int'(status_frame_index));
    status_tag = (status_tag + 1) % 64;
    status_frame_index++;
  endfunction

  // The next status frame's first beat ends the open frame. Returns once that snapshot has landed.
  task automatic status_snapshot();
    int unsigned done;
    wait_source_empty();
    done = model.frames_done;
    status_send_frame();
    while (model.frames_done == done) @(negedge clk_core);
    while (!snapshot_settled()) @(negedge clk_ring);
  endtask

  task automatic status_read(string what, output bit [15:0] value);
    bit [15:0] expected;
    expected = model.read_register(ADDRESS_FRAME);
    register_read(ADDRESS_FRAME, value);
    check(value === expected, $sformatf("%s: FRAME reads %h, the model expects %h", what, value, expected));
  endtask

  task automatic status_expect(string what, bit expected_new, bit expected_lost);
    bit [15:0] value;
    status_read(what, value);
    check(value[13] === expected_new && value[14] === expected_lost,
          $sformatf("%s: FRAME reads %h, expected NEW %0d and LOST %0d", what, value, expected_new, expected_lost));
  endtask

  // A write of FRAME is ignored, and its answer carries FRAME's value with both bits
  task automatic status_write_expect(string what, bit expected_new, bit expected_lost);
    bit        answered;
    bit [31:0] answer;
    bit [15:0] expected;
    expected = model.read_register(ADDRESS_FRAME);
    ring_request(ring_word(0, 1, 0, ADDRESS_FRAME, 16'hFFFF), answered, answer);
    check(answered && answer[15:0] === expected && expected[13] === expected_new && expected[14] === expected_lost,
          $sformatf("%s: answered %h, the model expects %h with NEW %0d and LOST %0d", what, answer[15:0], expected,
                    expected_new, expected_lost));
  endtask

  // Words with FRAME's address that the node passes on or does not take, reads of the addresses one bit away, and
  // a read of FRAME with ring_in_valid low
  task automatic status_untaken_words();
    bit [31:0] words [$];
    words = {ring_word(1, 0, 0, ADDRESS_FRAME, 16'h0000), ring_word(2, 0, 0, ADDRESS_FRAME, 16'h0000),
             ring_word(4, 0, 0, ADDRESS_FRAME, 16'h0000), ring_word(8, 0, 0, ADDRESS_FRAME, 16'h0000),
             ring_word(15, 0, 0, ADDRESS_FRAME, 16'h0000), ring_word(3, 1, 0, ADDRESS_FRAME, 16'hFFFF),
             ring_word(0, 0, 1, ADDRESS_FRAME, 16'h2000), ring_word(0, 1, 1, ADDRESS_FRAME, 16'h0000)};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      words.push_back(ring_word(0, 0, 0, ADDRESS_FRAME ^ (8'h01 << bit_index), 16'h0000));
    end
    ring_lock();
    foreach (words[index]) ring_send_word.push_back(words[index]);
    ring_wait_answers(words.size());
    ring_unlock();
    ring_idle_word = ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000);
    ring_idle_word_on = 1;
    repeat (4) @(negedge clk_ring);
    ring_idle_word_on = 0;
  endtask

  // Sends the words at consecutive clk_ring edges and ends the open frame one edge after the first. An answer taken
  // at the capture edge or before it shows the old frame, which finds that edge. The model's next state then gives
  // the status bits of every answer, and the stream sets the model's bits at its end.
  task automatic status_stream(bit [31:0] words [$], output bit [31:0] answers [$], output int capture_index);
    bit [15:0]   old_frame;
    bit [15:0]   new_frame;
    bit [15:0]   old_counts [3];
    bit [15:0]   new_counts [3];
    bit [1:0]    status;
    int unsigned done;
    bit          ordered;

    wait_source_empty();
    ring_lock();
    status_scripted = 1;
    old_frame = model.read_register(ADDRESS_FRAME) & ~STATUS_BITS;
    old_counts = '{model.merges_register, model.rehits_register, model.overflows_register};
    status = {model.frame_lost_register, model.frame_new_register};
    done = model.frames_done;
    foreach (words[index]) ring_send_word.push_back(words[index]);
    @(negedge clk_ring);
    status_send_frame();
    ring_wait_answers(words.size());
    answers = ring_answer;
    new_frame = model.read_register(ADDRESS_FRAME) & ~STATUS_BITS;
    new_counts = '{model.merges_register, model.rehits_register, model.overflows_register};
    check(model.frames_done == done + 1, "bench: the stream's frame did not end during the stream");

    // old or new frame in each answer
    ordered = 1;
    capture_index = -1;
    foreach (words[index]) begin
      bit [7:0]  address;
      bit [15:0] value;
      int        shown;
      address = words[index][23:16];
      value = answers[index][15:0];
      shown = -1;
      if (address == ADDRESS_FRAME) begin
        if ((value & ~STATUS_BITS) === old_frame) shown = 0;
        if ((value & ~STATUS_BITS) === new_frame) shown = 1;
      end else if (old_counts[address - ADDRESS_MERGES] != new_counts[address - ADDRESS_MERGES]) begin
        if (value === old_counts[address - ADDRESS_MERGES]) shown = 0;
        if (value === new_counts[address - ADDRESS_MERGES]) shown = 1;
      end
      if (!ring_answered[index] || shown < 0) begin
        fail_check($sformatf("stream answer %0d to %h is %h, from neither frame (FRAME %h or %h)", index,
                             words[index], answers[index], old_frame, new_frame));
        ordered = 0;
      end else if (shown == 0) begin
        if (capture_index != index - 1) ordered = 0;
        capture_index = index;
      end
    end
    check(ordered && capture_index >= 0 && capture_index < words.size() - 1,
          $sformatf("stream answers do not show one snapshot between its first and last word (capture at %0d)",
                    capture_index));

    // status bits edge by edge
    foreach (words[index]) begin
      if (words[index][23:16] == ADDRESS_FRAME) begin
        check(answers[index][14:13] === status,
              $sformatf("stream answer %0d, snapshot at answer %0d: FRAME %h shows LOST and NEW %b, the model expects %b",
                        index, capture_index, answers[index][15:0], answers[index][14:13], status));
      end
      if (index == capture_index && frame_read_word(words[index])) begin
        status_edge_reads++;
        if (status[0]) status_edge_lost_reads++;
      end
      status = frame_status_next(status, index == capture_index, frame_read_word(words[index]));
    end
    model.frame_lost_register = status[1];
    model.frame_new_register = status[0];
    status_scripted = 0;
    ring_unlock();
  endtask

  // NEW and LOST of FRAME: cases in the order of the interface document, each snapshot ended by a status frame
  task automatic registers_status();
    bit [31:0] words [$];
    bit [31:0] answers [$];
    bit [15:0] value;
    int        capture_index;
    int        last_capture;
    int        read_at;
    int        start;
    bit        torn;
    bit        shown_new;

    pause_counter_watch();

    // The open frame holds row 0 alone, so its end closes 255 rows of three cycles each before the snapshot, which
    // then takes 10 clk_ring cycles. The wait adds 30 more (150 clk_ring cycles at 140 MHz, 136 at 160 MHz).
    status_snapshot();
    repeat (int'($ceil(core_to_ring(255 * 3))) + 10 + 30) @(negedge clk_ring);
    status_read("read after the frame of row 0 alone", value);

    // READ AFTER EACH SNAPSHOT, THEN A SECOND READ
    for (int round = 0; round < 2; round++) begin
      status_snapshot();
      status_expect($sformatf("first read after snapshot %0d", round), 1, 0);
      status_expect($sformatf("second read after snapshot %0d", round), 0, 0);
    end

    // TWO SNAPSHOTS UNREAD, then words that clear nothing
    status_snapshot();
    status_snapshot();
    status_write_expect("write of FRAME after two unread snapshots", 1, 1);
    status_untaken_words();
    status_expect("read after two unread snapshots", 1, 1);
    status_expect("second read after two unread snapshots", 0, 0);

    // WRITE OF FRAME WITH NEW SET (Design review, G3)
    status_snapshot();
    status_write_expect("write of FRAME after one unread snapshot", 1, 0);
    status_expect("read after the write of FRAME", 1, 0);
    status_expect("second read after the write of FRAME", 0, 0);

    // CLK_RING RESET WITH BOTH BITS SET
    status_snapshot();
    status_snapshot();
    status_write_expect("write of FRAME before the clk_ring reset", 1, 1);
    ring_reset(3);
    repeat (3) @(negedge clk_ring);
    status_expect("read after the clk_ring reset", 0, 0);
    check_all_registers("after the clk_ring reset with both status bits set");

    // READ AT THE SNAPSHOT'S EDGE: FRAME read at every edge across a snapshot. The read at the capture edge returns
    // the old frame and leaves NEW set, so the first answer with the new frame shows NEW.
    repeat (24) words.push_back(ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000));
    status_stream(words, answers, capture_index);
    status_capture_index = capture_index;

    // LOST AT THE SNAPSHOT'S EDGE: with one snapshot unread, FRAME is written at every edge across the next one,
    // which shows the bits without clearing them, and read once near the capture edge of the stream before. A read
    // at that edge leaves NEW at 1 and LOST at 0. When the snapshot's clk_core cycles end close to a clk_ring edge,
    // as at 160 MHz, the capture moves by one answer from stream to stream, so the three reads are repeated up to
    // twice until one is taken at the capture edge.
    last_capture = status_capture_index;
    for (int round = 0; round < 3 && status_edge_lost_reads == 0; round++) begin
      for (int shift = -1; shift <= 1; shift++) begin
        status_read("read before an unread snapshot", value);
        status_snapshot();
        read_at = last_capture + shift;
        if (read_at < 0) read_at = 0;
        words.delete();
        repeat (20) words.push_back(ring_word(0, 1, 0, ADDRESS_FRAME, 16'h0000));
        words[read_at] = ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000);
        status_stream(words, answers, capture_index);
        last_capture = capture_index;
      end
    end

    // A SNAPSHOT INSIDE A GROUP OF READS (Design review, G4): groups of FRAME, MERGES, REHITS and OVERFLOWS back to
    // back, each closed by the next FRAME read, across snapshots at four phases. NEW after a group must never be 0
    // when the group spans a snapshot. NEW is also 1 when the last counter read was taken at the capture edge, though
    // that read returned the old frame like the rest.
    for (int phase = 0; phase < 4; phase++) begin
      words.delete();
      repeat (phase) words.push_back(ring_word(0, 1, 0, ADDRESS_FRAME, 16'h0000));
      for (int group = 0; group < 6; group++) begin
        words.push_back(ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000));
        words.push_back(ring_word(0, 0, 0, ADDRESS_MERGES, 16'h0000));
        words.push_back(ring_word(0, 0, 0, ADDRESS_REHITS, 16'h0000));
        words.push_back(ring_word(0, 0, 0, ADDRESS_OVERFLOWS, 16'h0000));
      end
      words.push_back(ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000));
      status_stream(words, answers, capture_index);
      for (int group = 0; group < 6; group++) begin
        start = phase + 4 * group;
        torn = capture_index >= start && capture_index < start + 3;
        shown_new = answers[start + 4][13];
        if (torn) begin
          groups_torn++;
          check(shown_new, $sformatf("group at answer %0d spans the snapshot at answer %0d, and FRAME shows NEW at 0",
                                     start, capture_index));
        end else if (!shown_new) begin
          groups_clean++;
        end else begin
          groups_last_edge++;
          check(capture_index == start + 3,
                $sformatf("group at answer %0d belongs to one frame, and FRAME shows NEW with the snapshot at answer %0d",
                          start, capture_index));
        end
      end
    end

    note($sformatf("status: capture at answer %0d of a read stream, %0d reads of FRAME at a capture edge (%0d with a snapshot unread)",
                   status_capture_index, status_edge_reads, status_edge_lost_reads));
    note($sformatf("status: groups of reads %0d clean, %0d across a snapshot, %0d with the last read at the capture edge",
                   groups_clean, groups_torn, groups_last_edge));
    check(status_edge_reads > 0, "no read of FRAME was taken at a snapshot's edge");
    check(status_edge_lost_reads > 0, "no read of FRAME was taken at a snapshot's edge with an older snapshot unread");
    check(groups_torn > 0 && groups_clean > 0, "bench: no group of reads across a snapshot, or none clean");
    counters_checked = model.frames_done;
    finish_traffic();
  endtask

  // TESTS

  task automatic test_workload();
    int     preload_last;
    int     full_first;
    int     full_last;
    int     idle_first;
    int     idle_last;
    longint events;
    longint cycles;
    longint rate;
    int     shown;

    power_up();
    link_mode = LINK_READY;

    // The counters are read by a poll every 2800 clk_core cycles instead, slower than a frame's 2048: 400 clk_ring
    // cycles at 140 MHz and 350 at 160 MHz, so that the polls fall at the same points of the frames.
    pause_counter_watch();
    fork
      slow_poll($rtoi(core_to_ring(2800) + 0.5));
    join_none

    // rows 240 to 255 stored first, so that the stretch crosses a frame boundary with retirement
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      if (row >= 240) begin
        for (int index = 0; index < 8; index++) send_event(row, random_range(0, 255), 62, random_charge(0), 0);
      end else begin
        send_marker(row, 62, 0);
      end
    end
    end_frame();
    preload_last = frame_last_beat;

    // tags 63 then 0 also cover the wrap of the tag
    full_frame(63, 30);
    full_frame(0, 30);
    full_first = frame_first_beat;
    full_last = frame_last_beat;

    // beam-blanked frames: one marker per eight-cycle sensor row
    blank_frame(1, 7);
    blank_frame(2, 7);
    idle_first = row_first_beat[8];
    idle_last = frame_last_beat;

    wait_beats(full_last + 1);
    events = full_last - preload_last;
    cycles = accept_cycle[full_last] - accept_cycle[preload_last];
    rate = events * 1000 / cycles;
    $display("FIGURE events_per_kcycle %0d", rate);
    check(rate == 1000, $sformatf("full load accepted %0d events in %0d cycles", events, cycles));
    check(fifo_fill_rows(4, 8) > 512, $sformatf("bench: full-load rows fill the FIFO after %0.0f rows",
                                                fifo_fill_rows(4, 8)));
    shown = 0;
    for (int beat = preload_last + 1; beat <= full_last && shown < 5; beat++) begin
      if (accept_cycle[beat] - accept_cycle[beat - 1] != 1) begin
        note($sformatf("full load: beat %0d waited %0d cycles", beat - preload_last,
                       accept_cycle[beat] - accept_cycle[beat - 1] - 1));
        shown++;
      end
    end

    finish_traffic();
    slow_poll_stop = 1;
    note($sformatf("slow poll: %0d reads of FRAME with NEW alone, %0d with LOST", slow_polls_new, slow_polls_lost));
    check(slow_polls_new > 0 && slow_polls_lost > 0, "bench: the slow poll did not see both NEW alone and LOST");
    check(stalls_between(idle_first - 8, idle_last) == 7 * (idle_last - idle_first + 8),
          $sformatf("blanked rows of eight cycles stalled: %0d cycles for %0d markers",
                    accept_cycle[idle_last] - accept_cycle[idle_first - 8], idle_last - idle_first + 8));
    $display("FIGURE full_start_ns %0d", $rtoi(accept_time[full_first]));
    $display("FIGURE full_end_ns %0d", $rtoi(accept_time[full_last]));
    $display("FIGURE idle_start_ns %0d", $rtoi(accept_time[idle_first]));
    $display("FIGURE idle_end_ns %0d", $rtoi(accept_time[idle_last]));
  endtask

  task automatic test_random();
    int tag;
    bit merging_off;
    power_up();
    fork
      random_link_phases();
    join_none
    tag = random_range(0, 63);
    merging_off = 0;
    for (int frame = 0; frame < 5; frame++) begin
      random_frame(tag, 0, 8, 40, 6, 10);

      // merging goes off for one frame at most, CEILING changes now and then
      if (merging_off) begin
        write_at_beat(row_first_beat[64], ADDRESS_CONTROL, 16'h0001);
        merging_off = 0;
      end else if (chance(15)) begin
        write_at_beat(row_first_beat[64], ADDRESS_CONTROL, 16'h0000);
        merging_off = 1;
      end
      if (chance(40)) begin
        write_at_beat(row_first_beat[128], ADDRESS_CEILING, 16'(random_range(300, 1023)));
      end
      tag = (tag + (chance(10) ? 2 : 1)) % 64;
    end
    blank_frame(tag, 0);
    send_marker(0, (tag + 1) % 64, 0);
    finish_traffic();
  endtask

  // Frame E stores and frame F probes, each probe with one candidate or a tie that it must break. In rows 0 to 127
  // every column is probed in both directions, with its candidate in the same row at column c + 1 or c - 1. Rows
  // 128 to 159 hold corner candidates across every tile edge in both directions, and then ties across each edge.
  function automatic int column_frames(int tag);
    int merges;
    int store_plan_count [256];
    int store_plan_column [256][8];
    plan_clear();
    merges = 0;

    // frame E
    for (int row = 0; row < 256; row++) store_plan_count[row] = 0;
    for (int pair = 0; pair < 64; pair++) begin
      int position;
      int side;
      position = pair % 32;
      side = pair < 32 ? 1 : -1;
      for (int tile = 0; tile < 8; tile++) begin
        int column;
        column = 32 * tile + position;
        if (column + side < 0 || column + side > 255) continue;
        store_plan_column[2 * pair][store_plan_count[2 * pair]++] = column + side;
      end
    end
    for (int edge_index = 1; edge_index < 8; edge_index++) begin
      int edge_column;
      edge_column = 32 * edge_index;
      store_plan_column[129][store_plan_count[129]++] = edge_column;
      store_plan_column[135][store_plan_count[135]++] = edge_column;
      store_plan_column[137][store_plan_count[137]++] = edge_column - 1;
      store_plan_column[143][store_plan_count[143]++] = edge_column - 1;
    end
    for (int edge_index = 1; edge_index < 8; edge_index++) begin
      int edge_column;
      int row;
      edge_column = 32 * edge_index;
      row = edge_index <= 4 ? 146 : 150;
      store_plan_column[row][store_plan_count[row]++] = edge_column - 1;
      store_plan_column[row][store_plan_count[row]++] = edge_column + 1;
      row = edge_index <= 4 ? 154 : 158;
      store_plan_column[row][store_plan_count[row]++] = edge_column - 2;
      store_plan_column[row][store_plan_count[row]++] = edge_column;
    end
    for (int row = 0; row < 256; row++) begin
      for (int index = 0; index < store_plan_count[row]; index++) begin
        plan_add(row, store_plan_column[row][index], random_range(100, 250));
      end
    end
    plan_send(tag, -1, -1);

    // frame F
    plan_clear();
    for (int pair = 0; pair < 64; pair++) begin
      int position;
      int side;
      position = pair % 32;
      side = pair < 32 ? 1 : -1;
      for (int tile = 0; tile < 8; tile++) begin
        int column;
        column = 32 * tile + position;
        if (column + side < 0 || column + side > 255) continue;
        plan_add(2 * pair, column, random_range(20, 300));
        merges++;
      end
    end
    for (int edge_index = 1; edge_index < 8; edge_index++) begin
      int edge_column;
      edge_column = 32 * edge_index;
      plan_add(130, edge_column - 1, random_range(20, 300));
      plan_add(134, edge_column - 1, random_range(20, 300));
      plan_add(138, edge_column, random_range(20, 300));
      plan_add(142, edge_column, random_range(20, 300));
      plan_add(edge_index <= 4 ? 146 : 150, edge_column, random_range(20, 300));
      plan_add(edge_index <= 4 ? 154 : 158, edge_column - 1, random_range(20, 300));
      merges += 6;
    end
    plan_send(tag + 1, -1, -1);
    return merges;
  endfunction

  task automatic test_corners();
    int depth_loss;
    int edge_merges;
    power_up();
    link_mode = LINK_RANDOM;
    link_percent = 70;

    // FRAME A: stored events for the probes of frame B
    plan_clear();
    plan_add(0, 10, 100);
    plan_add(0, 60, 100);
    plan_add(1, 11, 100);
    plan_add(6, 31, 100);
    plan_add(6, 33, 100);
    plan_add(19, 64, 100);
    plan_add(20, 63, 100);
    plan_add(21, 64, 100);
    plan_add(30, 95, 100);
    plan_add(30, 96, 100);
    plan_add(40, 127, 100);
    plan_add(42, 128, 100);
    plan_add(50, 150, 100);
    plan_add(50, 150, 101);
    plan_add(60, 0, 100);
    plan_add(60, 255, 100);
    plan_add(70, 223, 100);
    plan_add(80, 10, 300);
    plan_add(80, 20, 300);
    plan_add(85, 10, 600);
    for (int index = 0; index < 6; index++) plan_add(95, 3 + 2 * index, 11 + index);
    plan_add(100, 50, 100);
    plan_add(110, 50, 100);
    plan_add(110, 51, 100);
    plan_add(201, 5, 100);
    plan_add(254, 100, 100);
    plan_add(255, 40, 100);
    plan_add(255, 101, 100);
    plan_send(9, -1, -1);

    // FRAME B: probes
    plan_clear();
    plan_add(0, 40, 100);       // row 0 finds nothing in stored row 255
    plan_add(0, 11, 50);        // row 0 before row 1
    plan_add(0, 11, 51);
    plan_add(0, 60, 600);       // over the ceiling, kept as a re-hit
    plan_add(6, 32, 50);        // column 31 before 33 across a tile edge (Design review, R8)
    plan_add(6, 32, 52);
    for (int index = 0; index < 4; index++) plan_add(20, 64, 50 + index);
    plan_add(30, 96, 50);       // same pixel first
    plan_add(30, 96, 54);
    plan_add(41, 128, 50);      // edge neighbour before corner
    plan_add(41, 128, 55);
    plan_add(50, 150, 50);      // older slot first
    plan_add(50, 150, 56);
    plan_add(60, 1, 50);
    plan_add(60, 254, 57);
    plan_add(70, 224, 58);
    plan_add(80, 10, 300);      // a sum at the ceiling is kept
    plan_add(80, 20, 299);      // one below merges
    plan_add(85, 10, 500);      // 1100 would pass if cut to ten bits
    for (int index = 0; index < 6; index++) plan_add(90, 100 + index, 21 + index);
    plan_add(100, 50, 50);      // re-hits one and six cycles behind a merge (Design review, R4)
    plan_add(100, 50, 60);
    plan_add(100, 51, 70, 5);
    plan_add(110, 50, 50);      // the next event takes the other slot
    plan_add(110, 50, 60);
    plan_add(255, 60, 50);      // row 255 finds nothing in stored row 0 or in row 0 of this frame
    plan_add(255, 100, 59);
    plan_send(10, 200, 202);

    // FRAME C: tag 12 after tag 10, probes on kept events of frame B
    plan_clear();
    plan_add(0, 40, 50);
    plan_add(20, 64, 10);
    plan_add(85, 10, 10);
    plan_add(90, 103, 50);
    plan_add(100, 50, 10);
    plan_add(255, 60, 10);
    plan_send(12, -1, -1);

    // FRAME D blanked, frames E and F on every column and tile edge, then a blanked frame
    blank_frame(13, 0);
    edge_merges = column_frames(14);
    blank_frame(16, 0);

    // FRAMES I AND J: frame I keeps (255, 10), and a blanked frame repeats its tag. The window still holds row 255 of
    // I above row 0 of frame J, with the tag before J's, and (0, 10) of J must find no candidate in it.
    plan_clear();
    plan_add(255, 10, 100);
    plan_send(17, -1, -1);
    blank_frame(17, 0);
    plan_clear();
    plan_add(0, 10, 100);
    plan_send(18, -1, -1);
    blank_frame(19, 0);
    send_marker(0, 20, 0);
    finish_traffic();

    // the directed cases must do what they claim
    depth_loss = 6 - model.ring_depth;
    check(model.frames.size() == 11, "bench: corner frames");
    if (model.frames.size() == 11) begin
      check(model.frames[9].merges == 0 && model.frames[9].rehits == 0,
            "bench: row 0 of frame J found a candidate in row 255 of the repeated tag");
      check(model.frames[4].merges == 0 && model.frames[4].overflows == 0, "bench: frame E counts");
      check(model.frames[5].merges == edge_merges && model.frames[5].rehits == 0 && model.frames[5].overflows == 0,
            $sformatf("bench: frame F counts %0d %0d %0d, expected %0d merges", model.frames[5].merges,
                      model.frames[5].rehits, model.frames[5].overflows, edge_merges));
      check(model.frames[0].overflows == depth_loss && model.frames[0].merges == 0, "bench: frame A counts");
      check(model.frames[1].merges == 21 && model.frames[1].rehits == 6 && model.frames[1].overflows == depth_loss,
            $sformatf("bench: frame B counts %0d %0d %0d", model.frames[1].merges, model.frames[1].rehits,
                      model.frames[1].overflows));
      check(model.frames[2].merges == 0 && model.frames[2].rehits == 0, "bench: frame C counts");
    end
  endtask

  task automatic test_short_rows();
    int first [7];
    int last [7];
    int rows_boundary;
    int beats [7];
    power_up();
    link_mode = LINK_READY;

    sparse_frame(20, 3, 0);
    first[0] = frame_first_beat;
    last[0] = frame_last_beat;
    sparse_frame(21, 3, 0);
    first[1] = frame_first_beat;
    last[1] = frame_last_beat;
    sparse_frame(22, 3, 0);
    first[2] = frame_first_beat;
    last[2] = frame_last_beat;
    sparse_frame(23, 2, 0);
    first[3] = frame_first_beat;
    last[3] = frame_last_beat;
    sparse_frame(24, 1, 0);
    first[4] = frame_first_beat;
    last[4] = frame_last_beat;
    random_frame(25, 1, 3, 0, 0, 0);
    first[5] = frame_first_beat;
    last[5] = frame_last_beat;
    blank_frame(26, 0);
    send_marker(0, 27, 0);
    finish_traffic();

    // Three-beat rows: no stall inside a frame, at most two cycles where rows 254 and 255 retire together. Frames 1
    // and 2 retire two words a row, which the link outpaces at 140 MHz and trails by 0.125 word a row at 160 MHz, so
    // the FIFO must not fill within their 512 rows.
    check(fifo_fill_rows(2, 3) > 512,
          $sformatf("bench: three-beat rows fill the FIFO after %0.0f rows, inside the rows checked", fifo_fill_rows(2, 3)));
    for (int frame = 0; frame < 3; frame++) begin
      longint row_stalls;
      longint boundary;
      row_stalls = stalls_between(first[frame] + 6, last[frame]);
      boundary = frame == 0 ? 0 : stalls_between(last[frame - 1], first[frame] + 6);
      check(row_stalls == 0, $sformatf("three-beat rows, frame %0d: evt_in_ready fell for %0d cycles in rows 2 to 255",
                                       frame, row_stalls));
      check(boundary <= 2, $sformatf("three-beat rows, frame %0d: %0d stall cycles at the frame start", frame,
                                     boundary));
      note($sformatf("three-beat rows, frame %0d: %0d stall cycles in rows 2 to 255, %0d at the frame start", frame,
                     row_stalls, boundary));
    end
    for (int frame = 3; frame < 6; frame++) begin
      note($sformatf("frame %0d of %0d beats: %0d stall cycles, %0.2f cycles per row", frame,
                     last[frame] - first[frame] + 1, stalls_between(first[frame], last[frame]),
                     cycles_per_row(first[frame], last[frame], 255)));
    end
  endtask

  task automatic test_blanked();
    power_up();
    link_mode = LINK_RANDOM;
    link_percent = 80;

    plan_clear();
    plan_add(0, 5, 100);
    plan_add(50, 128, 300);
    plan_add(100, 70, 200);
    plan_add(101, 71, 50);
    plan_add(101, 72, 50);
    plan_add(180, 31, 90);
    plan_add(180, 32, 90);
    plan_add(255, 250, 100);
    plan_send(30, -1, -1);
    blank_frame(31, 0);
    blank_frame(32, 1);
    plan_clear();
    plan_add(0, 6, 100);
    plan_add(50, 129, 100);
    plan_add(100, 71, 100);
    plan_add(100, 70, 10);
    plan_add(101, 70, 50);
    plan_add(180, 31, 20);
    plan_add(255, 249, 100);
    plan_send(33, -1, -1);
    blank_frame(34, 0);
    send_marker(0, 35, 0);
    finish_traffic();

    check(model.frames.size() == 5 && model.frames[3].merges == 0 && model.frames[3].rehits == 0,
          "bench: frame after the blanked frames has candidates");
    check(model.total_retired == 15, $sformatf("bench: %0d events retired", model.total_retired));
    shift_then_function();
  endtask

  // Shift mode with the block idle, then the three resets as at power-up, and traffic against the model. In the RTL
  // scan_en opens every clock gate, while sign-off holds it at 0 on netlists, so the case must pass either way.
  task automatic shift_then_function();
    int sums [$];
    int frames_before;
    int unsigned words_before;
    sums = {200, 450, 700};

    // SHIFT MODE inside resets of every domain, with the link not taking words. The routed netlist's chains
    // really shift, so every domain is held in reset around the shift, as on a tester.
    pause_counter_watch();
    words_before = words_received;
    link_mode = LINK_STALLED;
    repeat (4) @(negedge clk_ring);
    // The core's and the link's resets last about as long as the ring's 60 cycles (400 and 300 cycles of their own
    // clocks at 140 MHz), past the shift's 2 + 40 clk_ring cycles.
    fork
      core_reset(int'($ceil(ring_to_core(57))));
      link_reset(int'($ceil(60 * ratio_ring_ns / ratio_link_ns)));
      ring_reset(60);
      begin
        repeat (2) @(negedge clk_ring);
        @(negedge clk_core);
        scan_en = 1;
        test_mode = 1;
        repeat (40) @(negedge clk_ring);
        @(negedge clk_core);
        check(rst_core_n === 1'b0 && rst_link_n === 1'b0 && rst_ring_n === 1'b0,
              "bench: a reset was released before the end of shift mode");
        scan_en = 0;
        test_mode = 0;
        check(words_received == words_before && link_out_valid === 1'b0,
              $sformatf("shift mode in reset: %0d words taken, link_out_valid %b", words_received - words_before,
                        link_out_valid));
      end
    join
    link_mode = LINK_READY;
    wait_core_start("the resets after shift mode");
    check_all_registers("after shift mode and the resets");
    counters_checked = model.frames_done;
    counter_watch_enable = 1;

    // TRAFFIC: kept events, then probes that merge and re-hit
    frames_before = model.frames.size();
    sparse_frame(36, 3, 10);
    probe_frame(37, sums, 1, 10);
    blank_frame(38, 3);
    send_marker(0, 39, 0);
    finish_traffic();
    check(model.frames.size() == frames_before + 3 && model.frames[frames_before + 1].merges > 0
          && model.frames[frames_before + 1].rehits > 0, "bench: the probes after shift mode neither merge nor re-hit");
  endtask

  task automatic test_reset_core();
    int  reset_row_beat;
    int  second_reset_beat;
    int  third_reset_beat;
    int  discard_beat;
    int unsigned lost_before;
    int  sums_low [$];
    int  sums_split [$];
    bit  word_waiting;
    power_up();
    link_mode = LINK_READY;
    sums_low = {200, 300};
    sums_split = {300, 450};

    // FIRST RESET: a word waits on the link port, the FIFO holds more
    random_frame(40, 2, 6, 0, 0, 0);
    save_previous();
    random_frame(41, 2, 6, 40, 5, 0);
    reset_row_beat = row_first_beat[90];

    // the next frame sits on the pixels of both frames before the reset, where nothing may be stored
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      int sent;
      sent = 0;
      for (int index = 0; index < saved_count[row] && sent < 4; index++) begin
        send_event(row, saved_column[row][index], 42, random_range(10, 60), 0);
        sent++;
      end
      for (int index = 0; index < previous_count[row] && sent < 8; index++) begin
        send_event(row, previous_column[row][index], 42, random_range(10, 60), 0);
        sent++;
      end
      if (sent == 0) send_marker(row, 42, 0);
    end
    end_frame();
    random_frame(43, 1, 3, 30, 5, 0);
    write_at_beat(row_first_beat[64], ADDRESS_CEILING, 16'd350);
    discard_beat = row_first_beat[150];

    // SECOND RESET: CEILING 350 in use, link under backpressure
    sparse_frame(44, 3, 0);
    second_reset_beat = row_first_beat[120];
    probe_frame(45, sums_split, 2, 0);

    // THIRD RESET: CONTROL written while clk_core is in reset
    probe_frame(46, sums_low, 2, 0);
    third_reset_beat = row_first_beat[120];
    probe_frame(47, sums_low, 0, 0);
    blank_frame(48, 0);
    send_marker(0, 49, 0);

    wait_beats(reset_row_beat);
    link_mode = LINK_STALLED;
    repeat (40) @(negedge clk_link);
    word_waiting = link_out_valid === 1'b1;
    check(word_waiting, "no word waited on the link port before the clk_core reset");
    core_reset(12);
    repeat (80) @(negedge clk_link);
    check(pre_reset_received == 0, "a word moved while link_out_ready was low");
    link_mode = LINK_READY;
    repeat (300) @(negedge clk_link);
    check(pre_reset_received == (word_waiting ? 1 : 0),
          $sformatf("%0d words from before the clk_core reset were sent, expected the one on the port",
                    pre_reset_received));
    note($sformatf("first clk_core reset at beat %0d", reset_row_beat));

    // A clk_link reset before the next flush. The word left on the port was taken outside the FIFO's count, so
    // DISCARDS must count exactly the words lost here.
    wait_beats(discard_beat);
    link_mode = LINK_STALLED;
    lost_before = words_lost;
    repeat (40) @(negedge clk_link);
    link_reset(4);
    link_mode = LINK_READY;
    repeat (100) @(negedge clk_link);
    check(words_lost > lost_before, "bench: the clk_link reset after the first clk_core reset lost no words");

    wait_beats(second_reset_beat);
    link_mode = LINK_RANDOM;
    link_percent = 60;
    core_reset(8);
    repeat (200) @(negedge clk_link);
    link_mode = LINK_READY;

    wait_beats(third_reset_beat);
    fork
      core_reset(60);
      begin
        repeat (2) @(negedge clk_ring);
        while (rst_core_n !== 1'b0) @(negedge clk_ring);
        register_write(ADDRESS_CONTROL, 16'h0000);
        check(rst_core_n === 1'b0, "bench: the CONTROL write did not fall inside the clk_core reset");
      end
    join
    finish_traffic();

    // the probes of the frames after the second and third resets
    check(model.frames.size() >= 8, "bench: frames of the reset test");
    if (model.frames.size() >= 8) begin
      check(model.frames[5].merges > 0 && model.frames[5].rehits > 0,
            $sformatf("bench: frame 45 has %0d merges and %0d re-hits", model.frames[5].merges,
                      model.frames[5].rehits));
      check(model.frames[7].merges == 0 && model.frames[7].rehits > 0,
            $sformatf("bench: frame 47 has %0d merges and %0d re-hits", model.frames[7].merges,
                      model.frames[7].rehits));
    end
    reset_core_held_starts();
    reset_core_frame_ends();
  endtask

  // A clk_core reset at each row phase of a frame end, at the first beat of rows 252 to 255 of one frame and of rows
  // 0 to 3 of the next, in the cycle after that beat and two cycles later. Seven more fall one to eight cycles after
  // the first beat of row 0, where the close of row 255 issues, ends the frame and waits for the retire unit.
  task automatic reset_core_frame_ends();
    int rows [8] = '{252, 253, 254, 255, 0, 1, 2, 3};
    int late_delays [7] = '{1, 3, 4, 5, 6, 7, 8};
    int tag;
    int row;
    int target;
    int unsigned resets_before;
    tag = 56;
    resets_before = core_resets;
    link_mode = LINK_RANDOM;
    link_percent = 70;

    for (int phase = 0; phase < 23; phase++) begin
      row = phase < 16 ? rows[phase % 8] : 0;
      // full rows keep the retire unit busy after the late frame ends, so row 255 waits
      if (phase < 16) random_frame(tag % 64, 1, 4, 40, 10, 0);
      else full_frame(tag % 64, 40);
      target = row_first_beat[row];
      if (phase < 16) random_frame((tag + 1) % 64, 1, 4, 40, 10, 0);
      else full_frame((tag + 1) % 64, 40);
      if (row < 4) target = row_first_beat[row];
      tag += 2;

      core_trigger_delay = phase < 16 ? 2 * (phase / 8) : late_delays[phase - 16];
      core_trigger_hold = 3 + phase % 4;
      core_trigger_beat = target + 1;
      while (core_trigger_beat != 0) begin
        @(negedge clk_core);
      end
      wait_core_start($sformatf("the clk_core reset at row %0d of a frame end", row));
      wait_source_empty();
    end

    link_mode = LINK_READY;
    blank_frame(tag % 64, 0);
    send_marker(0, (tag + 1) % 64, 0);
    finish_traffic();
    check(core_resets == resets_before + 23, $sformatf("bench: %0d clk_core resets around frame ends, expected 23",
                                                       core_resets - resets_before));
`ifdef ICR_RTL_CHECKS
    note($sformatf("clk_core resets: %0d with a close in S2, %0d with row 255 waiting to retire", resets_in_close,
                   resets_with_last_pending));
`endif
  endtask

  // A clk_core reset inside a long reset of clk_link, then inside one of clk_ring. The flush waits for the link side
  // and the fresh configuration for the ring side, so evt_in_ready stays low until each is released.
  task automatic reset_core_held_starts();
    int          sums [$];
    int unsigned after_link;
    int unsigned after_ring;
    int unsigned frames_before;
    sums = {450, 550};
    after_link = core_starts_after_link;
    after_ring = core_starts_after_ring;

    // CONTROL 0 and CEILING 350 in the register file until the clk_ring reset
    guarded_register_write(ADDRESS_CEILING, 16'd350);
    fork
      link_reset(150);
      begin
        repeat (20) @(negedge clk_link);
        core_reset(10);
      end
    join
    wait_core_start("the clk_core reset inside a clk_link reset");

    pause_counter_watch();
    fork
      ring_reset(30);
      begin
        repeat (3) @(negedge clk_ring);
        core_reset(10);
      end
    join
    wait_core_start("the clk_core reset inside a clk_ring reset");
    check_all_registers("after the clk_ring reset around a clk_core reset");
    counter_watch_enable = 1;
    check(core_starts_after_link == after_link + 1 && core_starts_after_ring == after_ring + 1,
          "bench: the held starts were not seen");

    // reset values in use, so sums under 600 merge
    frames_before = model.frames.size();
    sparse_frame(52, 3, 0);
    probe_frame(53, sums, 0, 0);
    blank_frame(54, 0);
    send_marker(0, 55, 0);
    finish_traffic();
    check(model.frames.size() == frames_before + 3 && model.frames[frames_before + 1].merges > 0,
          "bench: frame 53 has no merges");
    check(ready_high_at_assertion >= 2, $sformatf("bench: evt_in_ready was high at only %0d clk_core resets",
                                                  ready_high_at_assertion));
  endtask

  task automatic wait_core_start(string what);
    int waited;
    waited = 0;
    while ((core_start_pending || rst_core_n !== 1'b1) && waited < 5000) begin
      @(negedge clk_core);
      waited++;
    end
    check(!core_start_pending, $sformatf("evt_in_ready never rose after %s", what));
  endtask

  task automatic test_reset_link();
    int loaded_beat;
    int backpressure_beat;
    power_up();
    link_mode = LINK_READY;

    random_frame(50, 3, 8, 0, 0, 0);
    random_frame(51, 3, 8, 30, 5, 0);
    loaded_beat = row_first_beat[80];
    random_frame(52, 2, 6, 30, 5, 10);
    backpressure_beat = row_first_beat[90];
    blank_frame(53, 0);
    send_marker(0, 54, 0);

    // FIRST RESET: the link stalled before, so the FIFO holds words
    wait_beats(loaded_beat);
    link_mode = LINK_STALLED;
    repeat (40) @(negedge clk_link);
    check(link_out_valid === 1'b1, "no word waited on the link port before the clk_link reset");
    link_reset(6);
    link_mode = LINK_READY;

    // SECOND RESET: under random backpressure
    wait_beats(backpressure_beat);
    link_mode = LINK_RANDOM;
    link_percent = 60;
    repeat (60) @(negedge clk_link);
    link_reset(4);
    repeat (100) @(negedge clk_link);
    link_mode = LINK_READY;
    finish_traffic();
    check(link_resets == 3, $sformatf("bench: %0d clk_link resets", link_resets));
    check(!link_skip_pending, "no word came after the last clk_link reset");
    note($sformatf("%0d words lost to clk_link resets", words_lost));
    reset_link_idle_core();
  endtask

  // Two clk_link resets while the core side's gates are shut. The first falls in a long pause of the source with the
  // FIFO empty, so the write side sees it only through its synchronizers, and the stored rows retire after it. The
  // second falls in a blanked frame whose retirement has filled the stalled link, so only the discard report can
  // bring DISCARDS up.
  task automatic reset_link_idle_core();
    int          frames_before;
    int          pause_beat;
    int          stall_beat;
    int          reset_beat;
    int unsigned lost_before;

    // PAUSE WITH THE FIFO EMPTY: frame 55 keeps one event in each of rows 96 to 135, frame 56 stops after row 99
    frames_before = model.frames.size();
    plan_clear();
    for (int row = 96; row <= 135; row++) plan_add(row, 20 + 29 * (row % 8), 100);
    plan_send(55, -1, -1);
    begin_frame();
    for (int row = 0; row < 100; row++) send_marker(row, 56, 0);
    pause_beat = beats_pushed;
    wait_beats(pause_beat);
    while (model.words.size() > 0) @(negedge clk_link);
    repeat (100) @(negedge clk_link);
    lost_before = words_lost;
    check(link_out_valid === 1'b0, "bench: a word is still on the link before the clk_link reset in the pause");
    link_reset(6);
    repeat (200) @(negedge clk_link);

    // RESUME: the first beat merges into row 100 of frame 55, and rows 98 to 135 retire after the reset
    send_event(100, 20 + 29 * (100 % 8), 56, 60, 0);
    for (int row = 101; row < 256; row++) send_marker(row, 56, 0);
    end_frame();
    blank_frame(57, 0);
    wait_source_empty();
    while (model.words.size() > 0 && !link_skip_pending) @(negedge clk_link);
    check(words_lost == lost_before && !link_skip_pending,
          $sformatf("a clk_link reset with the FIFO empty and the source paused lost %0d words",
                    words_lost - lost_before));

    // BLANKED FRAME INTO A STALLED LINK: frame 58 keeps one event a row, frame 59 is blanked and retires them
    sparse_frame(58, 1, 0);
    blank_frame(59, 0);
    stall_beat = frame_first_beat;
    reset_beat = row_first_beat[150];
    blank_frame(60, 0);
    send_marker(0, 61, 0);
    wait_beats(stall_beat);
    link_mode = LINK_STALLED;
    wait_beats(reset_beat);
    check(link_out_valid === 1'b1, "bench: no word waited on the stalled link in the blanked frame");
    link_reset(4);
    link_mode = LINK_READY;
    finish_traffic();

    // The open frame of tag 54 ends first, so frame 56 is the third to end and frame 59 the sixth
    check(model.frames.size() == frames_before + 7 && model.frames[frames_before + 2].merges == 1
          && model.frames[frames_before + 5].discards > 0,
          "bench: the pause did not end on a merge, or the blanked frame counted no discards");
    if (model.frames.size() == frames_before + 7) begin
      note($sformatf("clk_link reset in a blanked frame: %0d words discarded",
                     model.frames[frames_before + 5].discards));
    end
  endtask

  task automatic test_reset_ring();
    int        sums_q [$];
    int        sums_r [$];
    int        middle_beat;
    frame_counts_t counts;
    power_up();
    link_mode = LINK_RANDOM;
    link_percent = 80;
    sums_q = {250, 450};
    sums_r = {250, 320, 450, 590, 650};

    register_write(ADDRESS_CEILING, 16'd300);
    sparse_frame(60, 3, 5);
    probe_frame(61, sums_q, 3, 5);
    middle_beat = row_first_beat[100];
    probe_frame(62, sums_r, 0, 5);
    blank_frame(63, 7);
    send_marker(0, 0, 0);

    // RESET WITH A WRITE IN FLIGHT
    wait_beats(middle_beat);
    pause_counter_watch();
    ring_lock();
    ring_send_word.push_back(ring_word(0, 1, 0, ADDRESS_CEILING, 16'd341));
    ring_send_word.push_back(ring_word(0, 1, 0, ADDRESS_CONTROL, 16'h0000));
    ring_reset_when_idle = 4;
    ring_wait_answers(2);
    while (rst_ring_n === 1'b1) @(negedge clk_ring);

    // words sent in reset and at the first two edges after it are lost
    ring_send_word.push_back(ring_word(0, 0, 0, ADDRESS_ID, 16'h0000));
    ring_send_word.push_back(ring_word(2, 0, 0, ADDRESS_ID, 16'h0000));
    ring_release_word.push_back(ring_word(0, 0, 0, ADDRESS_ID, 16'h0000));
    ring_release_word.push_back(ring_word(1, 0, 0, ADDRESS_ID, 16'h0000));
    ring_wait_answers(6);
    check(!ring_answered[2] && !ring_answered[3] && !ring_answered[4] && !ring_answered[5],
          "the ring node answered a word sent in reset or at the first two edges after it");
    ring_unlock();
    note($sformatf("%0d ring words lost in and right after clk_ring resets", ring_words_lost_in_reset));
    repeat (3) @(negedge clk_ring);
    check_all_registers("after the clk_ring reset");
    counter_watch_enable = 1;

    // RESET WITH A SNAPSHOT IN FLIGHT
    while (model.frames_done < 3) @(negedge clk_core);
    pause_counter_watch();
    counters_checked = model.frames_done;
    counts = model.frames[2];
    @(negedge clk_ring);
    ring_reset(3);
    repeat (3) @(negedge clk_ring);
    for (int round = 0; round < 2; round++) begin
      bit [15:0] values [6];
      bit        reset_set;
      bit        frame_set;
      for (int attempt = 0; attempt < 3 && (attempt == 0 || values[5][13]); attempt++) begin
        register_read(ADDRESS_FRAME, values[0]);
        register_read(ADDRESS_MERGES, values[1]);
        register_read(ADDRESS_REHITS, values[2]);
        register_read(ADDRESS_OVERFLOWS, values[3]);
        register_read(ADDRESS_DISCARDS, values[4]);
        register_read(ADDRESS_FRAME, values[5]);

        // a snapshot written after the reset is the only one, so it shows NEW and never LOST
        if (round == 0 && attempt == 0) begin
          check(values[0] == 16'h0000 || values[0] == (16'hA000 | 16'(counts.tag)),
                $sformatf("FRAME first reads %h after a clk_ring reset during a snapshot", values[0]));
        end
      end
      reset_set = values[0] == 0 && values[1] == 0 && values[2] == 0 && values[3] == 0 && values[4] == 0;
      frame_set = (values[0] & ~STATUS_BITS) == {1'b1, 9'd0, counts.tag} && values[1] == counts.merges[15:0] &&
                  values[2] == counts.rehits[15:0] && values[3] == counts.overflows[15:0] &&
                  values[4] == counts.discards[15:0];
      check(values[5][14:13] == 2'b00 && (values[0] & ~STATUS_BITS) == values[5] && (reset_set || frame_set),
            $sformatf("counters after a clk_ring reset during a snapshot: %h %h %h %h %h %h", values[0], values[1],
                      values[2], values[3], values[4], values[5]));
      note($sformatf("snapshot across the clk_ring reset, read %0d: %s", round,
                     frame_set ? "completed" : "abandoned"));
      if (frame_set) begin
        model.merges_register = counts.merges[15:0];
        model.rehits_register = counts.rehits[15:0];
        model.overflows_register = counts.overflows[15:0];
        model.discards_register = counts.discards[15:0];
        model.frame_done_register = 1;
        model.frame_tag_register = counts.tag;
      end
      repeat (30) @(negedge clk_ring);
    end
    counter_watch_enable = 1;
    finish_traffic();

    check(model.frames.size() >= 4 && model.frames[1].merges > 0 && model.frames[1].rehits > 0,
          "bench: frame 61 probes");
    if (model.frames.size() >= 4) begin
      check(model.frames[2].merges > model.frames[2].rehits,
            $sformatf("bench: frame 62 has %0d merges and %0d re-hits", model.frames[2].merges,
                      model.frames[2].rehits));
    end
  endtask

  task automatic test_registers();
    int        sums_450 [$];
    int        sums_400 [$];
    int        sums_low [$];
    int        sums_high [$];
    int        sums_split [$];
    int        middle_beat [5];
    bit        answered;
    bit [31:0] answer;
    power_up();
    link_mode = LINK_READY;

    // FORWARDING: every kind of word, back to back
    ring_lock();
    for (int hop = 1; hop <= 3; hop++) begin
      ring_send_word.push_back(ring_word(hop, 0, 0, ADDRESS_CONTROL, 16'h0000));
      ring_send_word.push_back(ring_word(hop, 1, 0, ADDRESS_CEILING, 16'h0123));
      ring_send_word.push_back(ring_word(hop, 1, 0, ADDRESS_CONTROL, 16'h0000));
      ring_send_word.push_back(ring_word(hop, 0, 0, ADDRESS_FRAME, 16'hBEEF));
    end
    for (int index = 0; index < 8; index++) begin
      bit [31:0] word;
      word = ring_word(random_range(0, 15), 1, 1, 8'(random_range(0, 7)), 16'($urandom()));
      word[25:24] = 2'(index);
      ring_send_word.push_back(word);
    end
    ring_send_word.push_back(ring_word(2, 0, 0, ADDRESS_ID, 16'h0000) | 32'h0300_0000);
    ring_send_word.push_back(ring_word(15, 1, 0, ADDRESS_CEILING, 16'h0055));
    ring_send_word.push_back(ring_word(0, 1, 1, ADDRESS_CEILING, 16'h0077));
    ring_wait_answers(23);
    ring_unlock();
    register_expect(ADDRESS_CEILING, 16'd600, "after words for other blocks");
    register_expect(ADDRESS_CONTROL, 16'h0001, "after words for other blocks");

    // WRITES: field masks, read-only and unknown addresses
    register_write(ADDRESS_CONTROL, 16'hFFFE);
    register_expect(ADDRESS_CONTROL, 16'h0000, "CONTROL written FFFE");
    register_write(ADDRESS_CONTROL, 16'hFFFF);
    register_expect(ADDRESS_CONTROL, 16'h0001, "CONTROL written FFFF");
    register_write(ADDRESS_CEILING, 16'hFFFF);
    register_expect(ADDRESS_CEILING, 16'h03FF, "CEILING written FFFF");
    register_write(ADDRESS_CEILING, 16'h0000);
    register_expect(ADDRESS_CEILING, 16'h0000, "CEILING written 0");
    for (int address = ADDRESS_MERGES; address <= ADDRESS_ID; address++) begin
      ring_request(ring_word(0, 1, 0, address[7:0], 16'h5A5A), answered, answer);
      check(answered && answer[15:0] === model.read_register(address[7:0]),
            $sformatf("write of read-only register %h answered %h", address, answer));
    end
    ring_request(ring_word(0, 1, 0, 8'h33, 16'hFFFF), answered, answer);
    check(answered && answer[15:0] === 16'h0000, $sformatf("write of an unknown address answered %h", answer));
    check_all_registers("after writes of read-only registers");

    // write then read in the next cycle
    ring_lock();
    ring_send_word.push_back(ring_word(0, 1, 0, ADDRESS_CEILING, 16'd600));
    ring_send_word.push_back(ring_word(0, 0, 0, ADDRESS_CEILING, 16'h0000));
    ring_send_word.push_back(ring_word(1, 0, 0, ADDRESS_CEILING, 16'h0000));
    ring_send_word.push_back(ring_word(0, 0, 0, ADDRESS_ID, 16'h0000));
    ring_wait_answers(4);
    check(ring_answer[1][15:0] == 16'd600, "CEILING read in the cycle after its write");
    ring_unlock();

    // CONFIGURATION AT FRAME STARTS
    sums_450 = {450};
    sums_400 = {450, 350};
    sums_low = {150, 250};
    sums_high = {1000, 1022, 1023};
    sums_split = {250, 450};
    sparse_frame(3, 3, 0);
    probe_frame(4, sums_450, 3, 0);
    middle_beat[0] = row_first_beat[100];
    probe_frame(5, sums_400, 3, 0);
    middle_beat[1] = row_first_beat[100];
    probe_frame(6, sums_low, 3, 0);
    middle_beat[2] = row_first_beat[100];
    probe_frame(7, sums_high, 0, 0);
    blank_frame(8, 0);

    // A FRAME THAT REPEATS ITS TAG: row 0 again with tag 20 is a frame boundary, no event of the second frame has a
    // candidate, and CEILING written in the first is in use from the boundary on
    crowded_frame(20, 77);
    middle_beat[3] = row_first_beat[100];
    probe_frame(20, sums_450, 1, 0);
    probe_frame(21, sums_split, 0, 0);
    blank_frame(22, 0);
    send_marker(0, 23, 0);
    write_at_beat(middle_beat[0], ADDRESS_CEILING, 16'd400);
    write_at_beat(middle_beat[1], ADDRESS_CONTROL, 16'h0000);
    wait_beats(middle_beat[2]);
    guarded_register_write(ADDRESS_CONTROL, 16'h0001);
    guarded_register_write(ADDRESS_CEILING, 16'd1023);
    wait_beats(middle_beat[3]);
    guarded_register_write(ADDRESS_CEILING, 16'd300);
    finish_traffic();

    check(model.frames.size() == 10, "bench: register test frames");
    if (model.frames.size() == 10) begin
      check(model.frames[1].rehits == 0 && model.frames[1].merges > 0, "bench: frame 4 merges at 600");
      check(model.frames[2].rehits > 0 && model.frames[2].merges > 0, "bench: frame 5 splits at 400");
      check(model.frames[3].merges == 0 && model.frames[3].rehits > 0, "bench: frame 6 with merging off");
      check(model.frames[4].merges > 0 && model.frames[4].rehits > 0, "bench: frame 7 at 1023");
      check(model.frames[6].tag == 20 && model.frames[7].tag == 20 && model.frames[6].overflows > 0,
            "bench: frames of tag 20");
      check(model.frames[7].merges == 0 && model.frames[7].rehits == 0, "bench: the repeated tag 20 found candidates");
      check(model.frames[8].merges > 0 && model.frames[8].rehits > 0, "bench: frame 21 splits at 300");
    end
    registers_staging();
    registers_status();
  endtask

  // With no transfer running, a write taken at clk_ring edge w is staged at the third clk_core edge after edge w + 1,
  // so a frame whose first beat is loaded five clk_core cycles later already uses it. CEILING goes to 500 and 300 in
  // turn before six such frames, whose probes sum to 400 and merge only at 500. The writes fall at six clk_ring
  // phases relative to the frame before, so that a transfer started for no reason would delay one of them.
  task automatic registers_staging();
    int frames_before;
    frames_before = model.frames.size();

    // rows 1 to 255 of the open frame of tag 23, with events in row 10
    plan_clear();
    for (int index = 0; index < 4; index++) plan_add(10, 30 + 60 * index, 100);
    plan_send(23, 0, 0);

    for (int round = 0; round < 6; round++) begin
      int probe_row;
      probe_row = 10 + 10 * round;
      wait_source_empty();
      repeat (20 + round) @(negedge clk_ring);
      register_write(ADDRESS_CEILING, round % 2 == 0 ? 16'd500 : 16'd300);
      @(posedge clk_ring);
      repeat (5) @(negedge clk_core);
      plan_clear();
      for (int index = 0; index < 4; index++) plan_add(probe_row, 30 + 60 * index, 300);
      for (int index = 0; index < 4; index++) plan_add(probe_row + 10, 30 + 60 * index, 100);
      plan_send(24 + round, -1, -1);
    end
    blank_frame(30, 0);
    send_marker(0, 31, 0);
    finish_traffic();

    check(model.frames.size() == frames_before + 8, "bench: frames of the staged writes");
    if (model.frames.size() == frames_before + 8) begin
      for (int round = 0; round < 6; round++) begin
        check(model.frames[frames_before + 1 + round].merges == (round % 2 == 0 ? 4 : 0)
              && model.frames[frames_before + 1 + round].rehits == (round % 2 == 0 ? 0 : 4),
              $sformatf("bench: staged frame %0d has %0d merges", round,
                        model.frames[frames_before + 1 + round].merges));
      end
    end
  endtask

  // Three events a row with no stored event near, and one row that overflows a tile
  function automatic void crowded_frame(int tag, int crowded_row);
    int column;
    begin_frame();
    for (int row = 0; row < 256; row++) begin
      if (row == crowded_row) begin
        for (int index = 0; index < 5; index++) send_event(row, 64 + 3 * index, tag, random_range(50, 250), 0);
        continue;
      end
      for (int index = 0; index < 3; index++) begin
        column = free_column(row, 0, 255);
        if (column < 0) column = random_range(0, 255);
        send_base(row, column, tag, random_range(50, 250), 0);
      end
    end
    end_frame();
  endfunction

  task automatic test_close_stall();
    int    stalled_beat;
    int    waited;
    int    low_run;
    int    lengths_seen;
    string histogram;
    power_up();
    link_mode = LINK_READY;

    spread_frame(1);
    spread_frame(2);
    stalled_beat = row_first_beat[8];
    blank_frame(3, 0);
    send_marker(0, 4, 0);

    // fill the FIFO until the input stops
    wait_beats(stalled_beat);
    link_mode = LINK_STALLED;
    waited = 0;
    low_run = 0;
    while (low_run < 30 && waited < 3000) begin
      @(negedge clk_core);
      waited++;
      low_run = evt_in_ready === 1'b0 ? low_run + 1 : 0;
    end
    check(low_run >= 30, "the stalled link did not stop the input");
    for (int position = 0; position < 9; position++) stall_position[position] = 0;
    for (int length = 0; length < 33; length++) stall_lengths[length] = 0;

    // short releases of the link at changing phases keep the FIFO full at row closes
    for (int high = 1; high <= 3; high++) begin
      for (int low = 2; low <= 11; low++) begin
        link_mode = LINK_PATTERN;
        link_pattern_high = high;
        link_pattern_low = low;
        repeat (60 + 7 * low) @(negedge clk_link);
      end
    end
    link_mode = LINK_READY;
    note($sformatf("stalls by beat position in the row: %0d %0d %0d %0d %0d %0d %0d %0d %0d", stall_position[0],
                   stall_position[1], stall_position[2], stall_position[3], stall_position[4], stall_position[5],
                   stall_position[6], stall_position[7], stall_position[8]));

    // a stall of d cycles means the FIFO had room d cycles after the close was due
    lengths_seen = 0;
    for (int length = 1; length <= 16; length++) begin
      if (stall_lengths[length] > 0) lengths_seen++;
      histogram = {histogram, $sformatf(" %0d", stall_lengths[length])};
    end
    note($sformatf("stalls of 1 to 16 cycles:%s, longer %0d", histogram, stall_lengths[17]));
    check(lengths_seen >= 10, $sformatf("bench: the link pattern gave only %0d stall lengths of 1 to 16 cycles",
                                        lengths_seen));
    finish_traffic();
  endtask

  task automatic test_dense_sparse();
    int  first;
    int  last;
    real    early;
    real    late;
    longint stalled;
    string  dropped;
    power_up();
    link_mode = LINK_READY;

    spread_frame(5);
    sparse_frame(6, 3, 0);
    first = frame_first_beat;
    last = frame_last_beat;
    blank_frame(7, 0);
    send_marker(0, 8, 0);
    finish_traffic();

    // The interface document expects 4 cycles per row at once, and the link's pace once the FIFO is full (5.6 at
    // 140 MHz, 6.4 at 160 MHz). The dense rows fill it from row 2 on, before row 235.
    early = cycles_per_row(first + 3 * 2, first + 3 * 40, 38);
    late = cycles_per_row(first + 3 * 235, first + 3 * 255, 20);
    check(2 + fifo_fill_rows(4, 4) < 235,
          $sformatf("bench: four words a row fill the FIFO only at row %0.0f, after row 235", 2 + fifo_fill_rows(4, 4)));
    stalled = stalls_between(first, last);
    dropped = stalled > 0 ? "dropped" : "never dropped";
    note($sformatf("three-beat rows behind a dense frame: evt_in_ready %s, %0d stall cycles, %0.2f cycles per row at rows 2 to 40, %0.2f at rows 235 to 255",
                   dropped, stalled, early, late));
    check(early <= 4.4, $sformatf("rows 2 to 40 took %0.2f cycles per row, the bound gives 4", early));
    check(late <= PACE_MARGIN * full_fifo_pace(4),
          $sformatf("rows 235 to 255 took %0.2f cycles per row, the link gives %0.1f", late, full_fifo_pace(4)));
  endtask

  // CONFIGURATION ACROSS A CORE RESET

  // Frame T holds eight events in row 255 alone, so it opens the first frame after a clk_core reset there, and frame
  // T+1 follows at once with a probe on each of them from row 254. The sums run from 150 to 500 in steps of 50, so
  // the merges of T+1 give MERGE_EN and the ceiling in use to the nearest step.
  localparam int   PROBE_STORED_CHARGE = 100;
  localparam int   CONFIG_HOLD = 1000000;             // a clk_core reset that the case releases itself
  localparam int   CONFIG_NO_RING_RESET = 1000;
  localparam int   CONFIG_START_CYCLES = 12;          // frame T+1 after evt_in_ready: eight beats and a frame start
  localparam real  CONFIG_WRITE_RULE_RING_CYCLES = 10.0;  // a write this long before a frame start is in use anyway

  int              config_tag = 0;
  int unsigned     config_cases = 0;
  int unsigned     config_inside_window = 0;          // cases whose frame T+1 began that soon after the last write
  bit              config_last_inside = 0;
  int              config_latest_start = 0;
  int              config_ready_first = 1000000;
  int              config_ready_last = 0;

  function automatic int probe_charge(int tile);
    return 50 * (tile + 1);
  endfunction

  function automatic int probe_merges(bit [10:0] values);
    int count;
    count = 0;
    for (int tile = 0; tile < 8; tile++) begin
      if (values[10] && PROBE_STORED_CHARGE + probe_charge(tile) < int'(values[9:0])) count++;
    end
    return count;
  endfunction

  // Ceilings of 0, 6, 3 and 5 merges, none with the 8 of the reset value
  function automatic int ceiling_step(int index);
    case (index % 4)
      0: return 100;
      1: return 425;
      2: return 275;
      default: return 375;
    endcase
  endfunction

  // The next step after the ceiling in use whose count differs from those of the values in use and of the registers
  function automatic bit [15:0] fresh_ceiling(bit allow_none);
    int start;
    int avoid_use;
    int avoid_registers;
    int step;
    int count;
    start = 0;
    for (int index = 0; index < 4; index++) begin
      if (ceiling_step(index) == int'(model.ceiling)) start = index + 1;
    end
    avoid_use = probe_merges({model.merge_enable, model.ceiling});
    avoid_registers = probe_merges({model.merge_enable_register, model.ceiling_register});
    for (int index = start; index < start + 4; index++) begin
      step = ceiling_step(index);
      count = probe_merges({1'b1, 10'(step)});
      if (count != avoid_use && count != avoid_registers && (allow_none || count != 0)) return 16'(step);
    end
    return 16'(ceiling_step(start));
  endfunction

  function automatic void push_config_frames(int tag);
    begin_frame();
    for (int tile = 0; tile < 8; tile++) send_event(255, 32 * tile + 5, tag, PROBE_STORED_CHARGE, 0);
    end_frame();
    begin_frame();
    for (int row = 0; row < 254; row++) send_marker(row, (tag + 1) % 64, 0);
    for (int tile = 0; tile < 8; tile++) send_event(254, 32 * tile + 5, (tag + 1) % 64, probe_charge(tile), 0);
    send_marker(255, (tag + 1) % 64, 0);
    end_frame();
    begin_frame();
    send_marker(0, (tag + 2) % 64, 0);
  endfunction

  // One clk_core reset that falls just after a falling clk_core edge, a few ns after rising clk_ring edge 0, and rises
  // at the first falling clk_core edge after rising clk_ring edge ring_edges, or after hold_cycles clk_core cycles if
  // that is not 0. A write planned for edge k is taken by the node at rising clk_ring edge k, before the fall for k up
  // to 0. A clk_ring reset planned for edge k is asserted at the falling clk_ring edge after it.
  task automatic config_case(string what, int ring_edges, int hold_cycles, int write_edges [$],
                             bit [7:0] write_addresses [$], bit [15:0] write_values [$], int ring_reset_edge,
                             int ring_reset_cycles);
    bit [10:0]   in_use;
    bit [10:0]   registers;
    bit [10:0]   before_last_change;
    bit [10:0]   expected;
    bit [10:0]   others [$];
    int          first_edge;
    int          last_edge;
    int          first_beat;
    int unsigned frames_before;
    int unsigned resets_before;
    int          sent;
    int          waited;
    int          expected_merges;
    int          start_cycles;
    real         last_write_time;
    real         write_to_frame;
    bit [15:0]   merges;
    bit [15:0]   rehits;

    pause_counter_watch();
    ring_lock();
    first_edge = 1;
    foreach (write_edges[index]) begin
      if (write_edges[index] < first_edge) first_edge = write_edges[index];
    end
    if (ring_reset_edge + 1 < first_edge) first_edge = ring_reset_edge + 1;
    last_edge = hold_cycles > 0 ? 1 : ring_edges;
    in_use = {model.merge_enable, model.ceiling};
    registers = {model.merge_enable_register, model.ceiling_register};
    before_last_change = registers;
    sent = 0;
    last_write_time = -1.0;
    first_beat = 0;
    frames_before = 0;
    resets_before = core_resets;

    // the step for edge k runs just after rising clk_ring edge k - 1
    @(posedge clk_ring);
    for (int ring_edge = first_edge; ring_edge <= last_edge; ring_edge++) begin
      bit wrote;
      wrote = 0;
      if (ring_edge == 1) begin
        core_reset_request = hold_cycles > 0 ? hold_cycles : CONFIG_HOLD;
        while (core_resets == resets_before) @(negedge clk_core);
        first_beat = beats_pushed;
        frames_before = model.frames_done;
        push_config_frames(config_tag);
      end
      if (ring_edge - 1 == ring_reset_edge) ring_reset_request = ring_reset_cycles;
      foreach (write_edges[index]) begin
        if (write_edges[index] == ring_edge) begin
          ring_send_word.push_back(ring_word(0, 1, 0, write_addresses[index], write_values[index]));
          sent++;
          wrote = 1;
        end
      end
      @(posedge clk_ring);
      if (wrote) last_write_time = $realtime;
      if ({model.merge_enable_register, model.ceiling_register} != registers) begin
        before_last_change = registers;
        registers = {model.merge_enable_register, model.ceiling_register};
      end
    end
    if (hold_cycles == 0) core_reset_hold = 0;
    while (rst_core_n !== 1'b1) @(negedge clk_core);
    check(core_resets == resets_before + 1, $sformatf("bench: %s made %0d clk_core resets", what,
                                                      core_resets - resets_before));
    ring_wait_answers(sent);
    ring_unlock();
    while (rst_ring_n !== 1'b1 || ring_age < 3) @(negedge clk_ring);
    counter_watch_enable = 1;

    wait_core_start(what);
    wait_source_empty();
    waited = 0;
    while ((counters_checked < model.frames_done || counter_watch_busy || model.words.size() > 0) && waited < 2000) begin
      @(negedge clk_ring);
      waited++;
    end
    check(model.frames_done == frames_before + 2 && counters_checked == model.frames_done && model.words.size() == 0,
          $sformatf("%s: frames T and T+1 did not finish", what));
    if (model.frames_done != frames_before + 2) return;

    // the values that the core must use, and those that it could use by mistake
    expected = {model.merge_enable_register, model.ceiling_register};
    expected_merges = probe_merges(expected);
    others.push_back(in_use);
    others.push_back(before_last_change);
    others.push_back({1'b1, CEILING_RESET});
    check(model.frames[frames_before + 1].merges == expected_merges
          && model.frames[frames_before + 1].rehits == 8 - expected_merges,
          $sformatf("bench: %s: the model gives %0d merges in frame T+1, the probes %0d", what,
                    model.frames[frames_before + 1].merges, expected_merges));
    foreach (others[index]) begin
      if (others[index] != expected) begin
        check(probe_merges(others[index]) != expected_merges,
              $sformatf("bench: %s: frame T+1 cannot tell CONTROL %0d and CEILING %0d from CONTROL %0d and CEILING %0d",
                        what, expected[10], expected[9:0], others[index][10], others[index][9:0]));
      end
    end

    register_read(ADDRESS_MERGES, merges);
    register_read(ADDRESS_REHITS, rehits);
    check(merges == expected_merges && rehits == 8 - expected_merges,
          $sformatf("%s: frame tag %0d counted %0d merges and %0d re-hits, expected %0d and %0d, so CONTROL %0d and CEILING %0d were not in use after the clk_core reset",
                    what, (config_tag + 1) % 64, merges, rehits, expected_merges, 8 - expected_merges, expected[10],
                    expected[9:0]));

    // frame T+1 must start before a write taken in the reset could arrive as an ordinary staged transfer
    start_cycles = int'(accept_cycle[first_beat + 8] - core_start_cycle);
    check(start_cycles <= CONFIG_START_CYCLES,
          $sformatf("bench: %s: frame T+1 began %0d clk_core cycles after evt_in_ready rose", what, start_cycles));
    write_to_frame = last_write_time < 0.0 ? -1.0 : (accept_time[first_beat + 8] - last_write_time) / ratio_ring_ns;
    config_last_inside = write_to_frame >= 0.0 && write_to_frame < CONFIG_WRITE_RULE_RING_CYCLES;
    if (config_last_inside) config_inside_window++;
    if (start_cycles > config_latest_start) config_latest_start = start_cycles;
    if (core_start_edge < config_ready_first) config_ready_first = core_start_edge;
    if (core_start_edge > config_ready_last) config_ready_last = core_start_edge;
    note($sformatf("%s: evt_in_ready at clk_core edge %0d after rst_core_n rose, frame T+1 %0d cycles later%s, CONTROL %0d and CEILING %0d in use",
                   what, core_start_edge, start_cycles,
                   write_to_frame < 0.0 ? "" : $sformatf(" and %0.1f clk_ring cycles after the last write",
                                                          write_to_frame),
                   expected[10], expected[9:0]));
    config_tag = (config_tag + 3) % 64;
    config_cases++;
  endtask

  // THE CASES
  // config_plan sets up case number index from the values in the model at that moment, so that every written value
  // can be told apart from those in use before it. Each case runs through one call of config_case.
  localparam int   CONFIG_CASES = 68;

  string           case_what;
  int              case_ring_edges;
  int              case_hold;
  int              case_ring_reset_edge;
  int              case_ring_reset_cycles;
  int              case_ring_before;            // clk_ring reset released this many cycles before, -1 for none
  bit              case_window;                 // the write at the last edge must fall inside the write rule's window
  int              case_edges [$];
  bit [7:0]        case_addresses [$];
  bit [15:0]       case_values [$];
  bit [7:0]        setup_addresses [$];         // written before the case, with no frame near
  bit [15:0]       setup_values [$];

  function automatic void case_write(int ring_edge, bit [7:0] address, bit [15:0] value);
    case_edges.push_back(ring_edge);
    case_addresses.push_back(address);
    case_values.push_back(value);
  endfunction

  function automatic string register_name(bit [7:0] address);
    return address == ADDRESS_CEILING ? "CEILING" : "CONTROL";
  endfunction

  function automatic void config_plan(int index);
    int hold_30ns;
    int offset;
    case_what = "";
    case_ring_edges = 16;
    case_hold = 0;
    case_ring_reset_edge = CONFIG_NO_RING_RESET;
    case_ring_reset_cycles = 0;
    case_ring_before = -1;
    case_window = 0;
    case_edges = {};
    case_addresses = {};
    case_values = {};
    setup_addresses = {};
    setup_values = {};

    // RESETS WITH THE RING IDLE
    if (index < 3) begin
      if (index == 0) begin
        setup_addresses = {ADDRESS_CONTROL, ADDRESS_CEILING};
        setup_values = {16'h0001, 16'd275};
      end
      hold_30ns = int'($ceil(30.0 / ratio_core_ns));
      case_hold = index == 0 ? 3 : (index == 1 ? hold_30ns : 0);
      case_what = index == 0 ? "a clk_core reset of 3 cycles with the ring idle"
                : index == 1 ? $sformatf("a clk_core reset of %0d cycles (30 ns) with the ring idle", hold_30ns)
                : "a clk_core reset across 16 clk_ring edges with the ring idle";

    // ONE WRITE AT EACH EDGE OF A RESET ACROSS 3 AND ACROSS 16 CLK_RING EDGES, CEILING AND THEN CONTROL
    end else if (index < 41) begin
      bit [7:0] address;
      offset = (index - 3) % 19;
      address = index < 22 ? ADDRESS_CEILING : ADDRESS_CONTROL;
      if (index == 22) begin
        setup_addresses = {ADDRESS_CEILING};
        setup_values = {16'd425};
      end
      case_ring_edges = offset < 3 ? 3 : 16;
      case_write(offset < 3 ? offset + 1 : offset - 2, address,
                 address == ADDRESS_CEILING ? fresh_ceiling(1) : {15'd0, !model.merge_enable});
      case_window = offset == 2 || offset == 18;
      case_what = $sformatf("%s %0d taken at clk_ring edge %0d of %0d", register_name(address), case_values[0],
                            case_edges[0], case_ring_edges);

    // A TRANSFER IN FLIGHT AT THE ASSERTION: CEILING taken up to five clk_ring edges before the fall
    end else if (index < 49) begin
      if (index == 41) begin
        setup_addresses = {ADDRESS_CONTROL};
        setup_values = {16'h0001};
      end
      case_ring_edges = index < 47 ? 16 : 3;
      case_write(index < 47 ? index - 46 : index - 48, ADDRESS_CEILING, fresh_ceiling(1));
      case_what = $sformatf("CEILING %0d taken at clk_ring edge %0d of a reset across %0d", case_values[0],
                            case_edges[0], case_ring_edges);

    // SEVERAL WRITES: CEILING at every edge, the last one counts, then CEILING and CONTROL at two edges
    end else if (index == 49) begin
      for (int ring_edge = 1; ring_edge <= 16; ring_edge++) begin
        case_write(ring_edge, ADDRESS_CEILING, ceiling_step(ring_edge));
      end
      case_what = "CEILING taken at each clk_ring edge of 16";
    end else if (index == 50) begin
      setup_addresses = {ADDRESS_CONTROL};
      setup_values = {16'h0000};
      case_write(4, ADDRESS_CEILING, fresh_ceiling(0));
      case_write(12, ADDRESS_CONTROL, 16'h0001);
      case_what = $sformatf("CEILING %0d at clk_ring edge 4 and CONTROL 1 at edge 12 of 16", case_values[0]);

    // A CLK_RING RESET BEFORE THE CORE RESET, which falls two to eight clk_ring edges after the ring's release
    end else if (index < 59) begin
      case_ring_before = 1 + 2 * ((index - 51) / 2);
      case_write((index - 51) % 2 == 1 ? 16 : 1, ADDRESS_CEILING, fresh_ceiling(0));
      case_what = $sformatf("CEILING %0d taken at clk_ring edge %0d of 16, the fall at clk_ring edge %0d after a clk_ring reset",
                            case_values[0], case_edges[0], case_ring_before + 1);

    // A CLK_RING RESET INSIDE THE CORE RESET, writes from the fourth clk_ring edge after its release
    end else if (index < 64) begin
      offset = 8 + 2 * (index - 59);
      case_ring_reset_edge = 1;
      case_ring_reset_cycles = 3;
      if (offset % 4 == 2) case_write(offset, ADDRESS_CONTROL, 16'h0000);
      else case_write(offset, ADDRESS_CEILING, fresh_ceiling(0));
      case_what = $sformatf("%s %0d taken at clk_ring edge %0d of 16 after a clk_ring reset at edges 1 to 4",
                            register_name(case_addresses[0]), case_values[0], offset);
    end else if (index == 64) begin
      setup_addresses = {ADDRESS_CEILING};
      setup_values = {16'd275};
      case_hold = 10;
      case_ring_reset_edge = -3;
      case_ring_reset_cycles = 30;
      case_what = "a clk_core reset of 10 cycles inside a clk_ring reset of 30 cycles";

    // A CLK_RING RESET FROM INSIDE THE CORE RESET TO AFTER ITS RELEASE: the write is lost and the reset values hold
    end else begin
      offset = 8 + 3 * (index - 65);
      setup_addresses = {ADDRESS_CEILING};
      setup_values = {16'd275};
      case_ring_reset_edge = offset;
      case_ring_reset_cycles = 18 - offset;
    end
  endfunction

  task automatic test_reset_core_config();
    if (model == null) power_up();
    link_phases_stop = 1;
    link_mode = LINK_READY;

    for (int index = 0; index < CONFIG_CASES; index++) begin
      config_plan(index);
      foreach (setup_addresses[setup]) guarded_register_write(setup_addresses[setup], setup_values[setup]);
      if (index >= 65) begin
        // the written value depends on the setup write
        case_write(3, ADDRESS_CEILING, fresh_ceiling(0));
        case_what = $sformatf("CEILING %0d taken at clk_ring edge 3 of 16, clk_ring reset from edge %0d to after the release",
                              case_values[0], case_ring_reset_edge);
      end
      if (case_ring_before >= 0) begin
        pause_counter_watch();
        ring_reset(3);
        while (!(rst_ring_n === 1'b1 && ring_age >= case_ring_before)) @(posedge clk_ring);
      end
      config_case(case_what, case_ring_edges, case_hold, case_edges, case_addresses, case_values, case_ring_reset_edge,
                  case_ring_reset_cycles);
      if (case_window) begin
        check(config_last_inside, $sformatf("bench: frame T+1 began 10 clk_ring cycles or more after a write at the last edge of %0d",
                                            case_ring_edges));
      end
    end

    // the stored frame T+1 of the last case leaves behind a blank frame
    for (int row = 1; row < 256; row++) send_marker(row, (config_tag + 63) % 64, 0);
    send_marker(0, config_tag, 0);
    finish_traffic();

    check(config_cases == CONFIG_CASES, $sformatf("bench: %0d configuration cases finished, expected %0d", config_cases,
                                                  CONFIG_CASES));
    note($sformatf("%0d clk_core resets with CONTROL and CEILING checked, evt_in_ready at clk_core edges %0d to %0d after rst_core_n rose, frame T+1 at most %0d cycles later, %0d frames T+1 within 10 clk_ring cycles of the last write",
                   config_cases, config_ready_first, config_ready_last, config_latest_start, config_inside_window));
  endtask

  // MAIN

  // The configuration run is a process of its own, so that its cases are not compiled into the one function that
  // holds every other test, which slows the build of the bench far more than its size would.
  event  config_start;
  event  config_done;
  string then_name;

  initial begin
    @(config_start);
    test_reset_core_config();
    -> config_done;
  end

  task automatic run_reset_core_config();
    -> config_start;
    @(config_done);
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("NOTE test %s, seed %0d", test_name, seed);
    if (!$value$plusargs("then=%s", then_name)) begin
      then_name = "";
    end
`ifdef ICR_RTL_CHECKS
    fresh_notes = test_name == "reset_core_config" || then_name == "reset_core_config";
`endif

    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "corners": test_corners();
      "short_rows": test_short_rows();
      "blanked": test_blanked();
      "reset_core": test_reset_core();
      "reset_link": test_reset_link();
      "reset_ring": test_reset_ring();
      "registers": test_registers();
      "close_stall": test_close_stall();
      "dense_sparse": test_dense_sparse();
      "reset_core_config": run_reset_core_config();
      default: fail_check($sformatf("unknown test '%s'", test_name));
    endcase

    // A run may go on with the configuration run, so that the sign-off list of twelve runs can hold it
    if (then_name == "reset_core_config") begin
      $display("NOTE then test %s", then_name);
      run_reset_core_config();
    end else if (then_name != "") begin
      fail_check($sformatf("unknown test '%s' after +then", then_name));
    end
    finish_run();
  end

endmodule
