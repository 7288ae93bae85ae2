// QDEC top-level testbench

module qdec_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qdec_pkg::*;
  import qdec_graph_pkg::*;
  import qdec_tb_pkg::*;

  // Run options
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real core_period_ns = 1.0;
  real ring_period_ns = 20.0;
  real ring_phase_ns = 0.25;
  real time_limit_us = 2000.0;
  int stall_limit = 100000;
  bit stall_given = 1'b0;
  int sweep_step = 1;
  int clean_every = 0;
  int probe_every = 1;
  bit short_run = 1'b0;
  bit options_ready = 1'b0;

  // Ports
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic syn_valid = 1'b0;
  logic syn_ready;
  logic [SYN_W-1:0] syn_data = '0;
  logic corr_valid;
  logic corr_ready = 1'b0;
  logic [CORR_W-1:0] corr_data;
  logic [RING_W-1:0] ring_in = '0;
  logic ring_shift = 1'b0;
  logic ring_apply = 1'b0;
  logic ring_capture = 1'b0;
  logic [RING_W-1:0] ring_out;
  logic ring_ready;
  logic ring_done;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in = '0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  qdec_top dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .syn_valid    (syn_valid),
    .syn_ready    (syn_ready),
    .syn_data     (syn_data),
    .corr_valid   (corr_valid),
    .corr_ready   (corr_ready),
    .corr_data    (corr_data),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_apply   (ring_apply),
    .ring_capture (ring_capture),
    .ring_out     (ring_out),
    .ring_ready   (ring_ready),
    .ring_done    (ring_done),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Failures
  int error_count = 0;
  string first_error = "";
  bit abort_run = 1'b0;

  // Print the reason before $error, because Verilator stops at the first one
  function automatic void fail(string reason);
    error_count++;
    if (error_count == 1) begin
      first_error = reason;
      $display("BENCH FAIL %s", reason);
    end
    $error("%s", reason);
    if (error_count >= 20) begin
      abort_run = 1'b1;
    end
  endfunction

  function automatic void fatal_fail(string reason);
    fail(reason);
    abort_run = 1'b1;
  endfunction

  // Clocks. The core clock stops low while core_clock_hold is set.
  bit core_clock_hold = 1'b0;

  initial begin
    realtime half;
    wait (options_ready);
    half = core_period_ns / 2.0;
    forever begin
      #(half);
      if (core_clk || !core_clock_hold) begin
        core_clk = ~core_clk;
      end else begin
        // Sleep through the hold and resume on the same grid of edges. A
        // wake-up every half period would cost a full evaluation of the design.
        wait (!core_clock_hold);
        #(half * ($floor($realtime / half) + 1.0) - $realtime);
        core_clk = 1'b1;
      end
    end
  end

  initial begin
    wait (options_ready);
    #(ring_phase_ns);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  end

  // Raw resets as each domain samples them, newest in bit 0
  logic [3:0] core_reset_seen = '1;
  logic [3:0] ring_reset_seen = '1;

  always @(posedge core_clk) begin
    core_reset_seen <= {core_reset_seen[2:0], core_rst_n};
  end

  always @(posedge ring_clk) begin
    ring_reset_seen <= {ring_reset_seen[2:0], ring_rst_n};
  end

  // Wait for the power-on reset to reach the logic
  // From an unknown start the design runs freely until its synchronized
  // resets arrive, so its ports and its own assertions mean nothing before
  // then. Transfers count once the interface closes the ports, and the
  // design's assertions start a few cycles later, when the tiles' resets
  // have arrived too.
  localparam int TILE_RESET_CYCLES = 4;
  bit core_reset_reached = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset_seen[2]) begin
      core_reset_reached <= 1'b1;
    end
  end

  initial begin
    $assertoff(0, dut);
    wait (core_reset_reached);
    wait (!ring_reset_seen[2]);
    repeat (TILE_RESET_CYCLES) @(posedge core_clk);
    $asserton(0, dut);
  end

  bit core_checks_on = 1'b0;
  bit ring_checks_on = 1'b0;

  // ------------------------------------------------------------------
  // Case files

  logic [SYN_W-1:0] file_beats [MAX_BEATS];
  logic [CORR_W-1:0] file_words [MAX_BEATS];
  logic [RING_W-1:0] file_ring [RING_STAGES];

  function automatic bit data_line(string line);
    for (int i = 0; i < line.len(); i++) begin
      byte c = line[i];
      if (c == " " || c == "\t") begin
        continue;
      end
      return (c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F");
    end
    return 1'b0;
  endfunction

  function automatic int count_lines(string path);
    int fd;
    int count;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    count = 0;
    while ($fgets(line, fd) > 0) begin
      if (data_line(line)) begin
        count++;
      end
    end
    $fclose(fd);
    return count;
  endfunction

  // Read NAME.syn and NAME.corr, failing the run when either is missing
  function automatic bit load_case(string name, ref logic [SYN_W-1:0] beats [$],
                                   ref logic [CORR_W-1:0] words [$]);
    string syn_path = {case_dir, "/", name, ".syn"};
    string corr_path = {case_dir, "/", name, ".corr"};
    int beat_count = count_lines(syn_path);
    int word_count = count_lines(corr_path);
    beats.delete();
    words.delete();
    if (beat_count < 0 || word_count < 0) begin
      fatal_fail($sformatf("case %s missing (%s, %s)", name, syn_path, corr_path));
      return 1'b0;
    end
    if (beat_count == 0 || beat_count > MAX_BEATS || word_count > MAX_BEATS) begin
      fatal_fail($sformatf("case %s has %0d beats and %0d words", name, beat_count, word_count));
      return 1'b0;
    end
    $readmemh(syn_path, file_beats, 0, beat_count - 1);
    for (int i = 0; i < beat_count; i++) begin
      beats.push_back(file_beats[i]);
    end
    if (word_count > 0) begin
      $readmemh(corr_path, file_words, 0, word_count - 1);
    end
    for (int i = 0; i < word_count; i++) begin
      words.push_back(file_words[i]);
    end
    $display("case %s: %0d beats, %0d words", name, beat_count, word_count);
    return 1'b1;
  endfunction

  // Read a word file alone
  function automatic bit load_words(string name, ref logic [CORR_W-1:0] words [$]);
    string path = {case_dir, "/", name};
    int count = count_lines(path);
    words.delete();
    if (count <= 0 || count > MAX_BEATS) begin
      fatal_fail($sformatf("word file %s missing or empty", path));
      return 1'b0;
    end
    $readmemh(path, file_words, 0, count - 1);
    for (int i = 0; i < count; i++) begin
      words.push_back(file_words[i]);
    end
    return 1'b1;
  endfunction

  // Read NAME.ring, one stage a line in shift order
  function automatic bit load_ring(string name, ref logic [RING_W-1:0] stages [$]);
    string path = {case_dir, "/", name, ".ring"};
    int count = count_lines(path);
    stages.delete();
    if (count < 0) begin
      fatal_fail($sformatf("ring file %s missing", path));
      return 1'b0;
    end
    if (count != RING_STAGES) begin
      fatal_fail($sformatf("ring file %s has %0d lines, the ring has %0d stages", path, count, RING_STAGES));
      return 1'b0;
    end
    $readmemh(path, file_ring, 0, RING_STAGES - 1);
    for (int i = 0; i < RING_STAGES; i++) begin
      stages.push_back(file_ring[i]);
    end

    // Line i ends in stage RING_STAGES-1-i, so the monitor stages must read 00 there
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      int line = RING_STAGES - 1 - tile * SEGMENT_STAGES;
      if (stages[line] !== 8'h00) begin
        fatal_fail($sformatf("ring file %s line %0d (monitor stage of tile %0d) is %h, not 00",
                             path, line + 1, tile, stages[line]));
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit ring_file_exists(string name);
    return count_lines({case_dir, "/", name, ".ring"}) >= 0;
  endfunction

  // ------------------------------------------------------------------
  // Syndrome and correction streams

  longint core_cycle = 0;
  longint last_progress = 0;

  logic [SYN_W-1:0] send_beats [$];
  logic [CORR_W-1:0] expect_words [$];
  logic [CORR_W-1:0] recorded_words [$];
  longint beat_cycle [$];
  longint word_cycle [$];
  int slide_trigger [$];
  int slide_first [$];
  int slide_last [$];
  int send_index = 0;
  int accept_count = 0;
  int word_count = 0;
  int session_words = 0;
  int slide_next = 0;
  bit session_active = 1'b0;
  bit record_only = 1'b0;
  bit print_slides = 1'b1;
  bit overflow_watch = 1'b0;
  longint slide_worst = 0;
  realtime first_word_time = 0;
  int slide_worst_index = -1;

  bit core_reset_near = 1'b0;
  int syn_stall_pct = 0;
  int corr_stall_pct = 0;
  longint corr_low_until = 0;

  // Defect counts of the session's rounds, formed from its beats
  localparam int COUNT_LSB = 91;
  localparam int COUNT_W = 6;
  localparam int OUTCOME_BITS = SYN_TAG_LSB;
  int session_counts [$];
  bit counts_known = 1'b0;
  bit session_reset = 1'b0;
  bit session_cut = 1'b0;
  bit word_held = 1'b0;
  int core_resets = 0;
  int core_resets_at_start = 0;

  // Words checked with a count above 0, by the case they show
  int counts_checked = 0;
  int counts_above_zero = 0;
  int counts_largest = 0;
  int counts_after_reset = 0;
  int counts_after_cut = 0;
  int counts_after_last = 0;
  int counts_every_vertex = 0;
  int counts_above_patch = 0;
  int counts_held = 0;
  int counts_dense = 0;
  int counts_overflow = 0;

  // Full-history watch
  bit history_watch = 1'b0;
  bit room_watch = 1'b0;
  int history_bound = 0;
  int low_run = 0;
  bit history_full_seen = 1'b0;
  int outstanding_max = 0;

  // Work out which beats complete each slide and which words it commits
  function automatic void plan_slides(int beat_total);
    int start = 0;
    slide_trigger.delete();
    slide_first.delete();
    slide_last.delete();
    while (start < beat_total) begin
      int stop = -1;
      int position = start;
      for (int i = start; i < beat_total; i++) begin
        if (beat_last(send_beats[i])) begin
          stop = i;
          break;
        end
      end
      if (stop >= 0) begin
        while (position + WINDOW_ROUNDS - 1 < stop) begin
          slide_trigger.push_back(position + WINDOW_ROUNDS - 1);
          slide_first.push_back(position);
          slide_last.push_back(position + COMMIT_ROUNDS - 1);
          position += COMMIT_ROUNDS;
        end
        slide_trigger.push_back(stop);
        slide_first.push_back(position);
        slide_last.push_back(stop);
        start = stop + 1;
      end else begin
        while (position + WINDOW_ROUNDS - 1 < beat_total) begin
          slide_trigger.push_back(position + WINDOW_ROUNDS - 1);
          slide_first.push_back(position);
          slide_last.push_back(position + COMMIT_ROUNDS - 1);
          position += COMMIT_ROUNDS;
        end
        start = beat_total;
      end
    end
  endfunction

  // Form each round's count as the ingress does. Every session starts a
  // stream, because a session follows a reset or a closed stream.
  function automatic void form_counts();
    logic [NUM_VERTICES-1:0] previous = '0;
    session_counts.delete();
    foreach (send_beats[i]) begin
      logic [NUM_VERTICES-1:0] outcomes = send_beats[i][NUM_VERTICES-1:0];
      session_counts.push_back($countones(outcomes ^ previous));
      previous = beat_last(send_beats[i]) ? '0 : outcomes;
    end
  endfunction

  // Start a new session of beats and expected words. An open stream
  // (no last-round flag at its end) may only be cut short by a core reset.
  function automatic void session_start(ref logic [SYN_W-1:0] beats [$], ref logic [CORR_W-1:0] words [$],
                                        input int beat_limit, input bit record);
    int total = (beat_limit > 0 && beat_limit < beats.size()) ? beat_limit : beats.size();
    send_beats.delete();
    for (int i = 0; i < total; i++) begin
      send_beats.push_back(beats[i]);
    end
    plan_slides(total);
    form_counts();
    counts_known = core_checks_on;
    session_reset = core_resets != core_resets_at_start;
    core_resets_at_start = core_resets;
    session_cut = 1'b0;
    session_words = (slide_last.size() > 0) ? slide_last[slide_last.size() - 1] + 1 : 0;
    expect_words.delete();
    recorded_words.delete();
    record_only = record;
    if (!record) begin
      if (words.size() < session_words) begin
        fatal_fail($sformatf("%0d beats need %0d words, the case has %0d", total, session_words, words.size()));
      end
      for (int i = 0; i < session_words && i < words.size(); i++) begin
        expect_words.push_back(words[i]);
      end
    end
    beat_cycle.delete();
    word_cycle.delete();
    send_index = 0;
    accept_count = 0;
    word_count = 0;
    slide_next = 0;
    slide_worst = 0;
    slide_worst_index = -1;
    last_progress = core_cycle;
    syn_valid = 1'b0;
    session_active = 1'b1;
  endfunction

  function automatic void session_stop();
    session_active = 1'b0;
    send_beats.delete();
    send_index = 0;
    syn_valid = 1'b0;
  endfunction

  function automatic string word_text(logic [CORR_W-1:0] word);
    return $sformatf("tag %02h last %0d overflow %0d count %0d flips %h", word[CORR_TAG_LSB +: TAG_W],
                     word[CORR_LAST_BIT], word[CORR_OVERFLOW_BIT], word[COUNT_LSB +: COUNT_W],
                     word[NUM_QUBITS-1:0]);
  endfunction

  // Name the cases that a word of the session shows
  function automatic string word_cases(int index, logic [CORR_W-1:0] word);
    string text = "";
    if (index == 0 && session_cut) begin
      text = {text, ", first round after a mid-stream core reset"};
    end else if (index == 0 && session_reset) begin
      text = {text, ", first round after a reset"};
    end else if (index == 0 || beat_last(send_beats[index - 1])) begin
      text = {text, ", first round after a last-round beat"};
    end
    if (index < session_counts.size() && session_counts[index] == NUM_VERTICES) begin
      text = {text, ", every vertex a defect"};
    end
    if (index < send_beats.size() && (send_beats[index][OUTCOME_BITS-1:0] >> NUM_VERTICES) != 0) begin
      text = {text, ", outcome bits above the patch"};
    end
    if (word_held) begin
      text = {text, ", held while corr_ready was low"};
    end
    if (overflow_watch) begin
      text = {text, ", densest window"};
    end
    if (word[CORR_OVERFLOW_BIT] === 1'b1) begin
      text = {text, ", overflow bit set"};
    end
    return text.len() > 0 ? {" (", text.substr(2, text.len() - 1), ")"} : "";
  endfunction

  // Check a word's count against its round's defects and tally the cases it shows
  function automatic void check_count(int index, logic [CORR_W-1:0] word);
    int expected;
    if (!counts_known || index >= session_counts.size()) begin
      return;
    end
    expected = session_counts[index];
    counts_checked++;
    if (word[CORR_W-1:COUNT_LSB + COUNT_W] !== '0) begin
      fail($sformatf("word %0d has bits %h above its count", index, word[CORR_W-1:COUNT_LSB + COUNT_W]));
    end else if (word[COUNT_LSB +: COUNT_W] !== COUNT_W'(expected)) begin
      fail($sformatf("word %0d counts %0d, its round has %0d defects%s", index, word[COUNT_LSB +: COUNT_W],
                     expected, word_cases(index, word)));
    end
    if (expected == 0) begin
      return;
    end
    counts_above_zero++;
    if (expected > counts_largest) begin
      counts_largest = expected;
    end
    if (index == 0 && session_reset) begin
      counts_after_reset++;
      if (session_cut) begin
        counts_after_cut++;
      end
    end else if (index == 0 || beat_last(send_beats[index - 1])) begin
      counts_after_last++;
    end
    if (expected == NUM_VERTICES) begin
      counts_every_vertex++;
    end
    if ((send_beats[index][OUTCOME_BITS-1:0] >> NUM_VERTICES) != 0) begin
      counts_above_patch++;
    end
    if (word_held) begin
      counts_held++;
    end
    if (overflow_watch) begin
      counts_dense++;
    end
    if (word[CORR_OVERFLOW_BIT] === 1'b1) begin
      counts_overflow++;
    end
  endfunction

  function automatic void take_word(logic [CORR_W-1:0] word);
    int index = word_count;
    if (index == 0) begin
      first_word_time = $realtime;
    end
    word_cycle.push_back(core_cycle);
    word_count++;
    last_progress = core_cycle;
    if (!session_active) begin
      fail($sformatf("correction word with no stream in progress: %h", word));
      return;
    end
    if (overflow_watch && word[CORR_OVERFLOW_BIT] !== 1'b0) begin
      fail($sformatf("word %0d has the overflow bit set: %s", index, word_text(word)));
    end
    if (record_only) begin
      recorded_words.push_back(word);
    end else if (index >= expect_words.size()) begin
      fail($sformatf("word %0d not expected: %s", index, word_text(word)));
    end else if (word !== expect_words[index]) begin
      fail($sformatf("word %0d differs: expected %s, got %s%s", index, word_text(expect_words[index]),
                     word_text(word), word_cases(index, word)));
    end
    check_count(index, word);

    // Close the slide whose last word this is
    if (!record_only && slide_next < slide_last.size() && slide_last[slide_next] == index) begin
      int trigger = slide_trigger[slide_next];
      int first = slide_first[slide_next];
      longint start;
      longint cycles;
      if (trigger >= beat_cycle.size()) begin
        fail($sformatf("slide %0d finished before beat %0d was taken", slide_next, trigger));
        start = core_cycle;
      end else begin
        start = beat_cycle[trigger];
      end
      if (first > 0 && word_cycle[first - 1] > start) begin
        start = word_cycle[first - 1];
      end
      cycles = core_cycle - start;
      if (cycles > slide_worst) begin
        slide_worst = cycles;
        slide_worst_index = slide_next;
      end
      if (print_slides) begin
        $display("  slide %0d rounds %0d-%0d done at cycle %0d, %0d cycles", slide_next, first, index,
                 core_cycle, cycles);
      end
      slide_next++;
    end
  endfunction

  always @(posedge core_clk) begin
    int outstanding;
    core_cycle++;
    core_reset_near = !core_rst_n || core_reset_seen != '1;
    if (core_reset_seen[3] && !core_reset_seen[2]) begin
      core_resets++;
    end

    // Take the transfers of this edge
    if (core_reset_reached && syn_valid === 1'b1 && syn_ready === 1'b1) begin
      accept_count++;
      beat_cycle.push_back(core_cycle);
      last_progress = core_cycle;
    end
    if (core_reset_reached && corr_valid === 1'b1 && corr_ready === 1'b1) begin
      take_word(corr_data);
    end
    word_held = corr_valid === 1'b1 && corr_ready !== 1'b1;

    // Watch the history fill
    outstanding = accept_count - word_count;
    if (outstanding > outstanding_max) begin
      outstanding_max = outstanding;
    end
    if (history_watch && session_active) begin
      if (outstanding > history_bound) begin
        fail($sformatf("%0d rounds taken and not yet corrected, more than %0d", outstanding, history_bound));
        history_bound = 1 << 30;
      end
      if (syn_valid === 1'b1 && syn_ready === 1'b0 && core_reset_seen == '1) begin
        low_run++;
        if (outstanding >= HISTORY_ROUNDS) begin
          history_full_seen = 1'b1;
        end
        if (room_watch && outstanding < HISTORY_ROUNDS - 16 && low_run > 16) begin
          fail($sformatf("syn_ready low for %0d cycles with %0d rounds outstanding", low_run, outstanding));
          room_watch = 1'b0;
        end
      end else begin
        low_run = 0;
      end
    end

    // Catch a stream that stops moving
    if (session_active && word_count < session_words && core_cycle - last_progress > stall_limit) begin
      fatal_fail($sformatf("no transfer for %0d cycles: %0d of %0d beats taken, %0d of %0d words", stall_limit,
                           accept_count, send_beats.size(), word_count, session_words));
      last_progress = core_cycle;
    end

    // Offer the next beat, holding one that was not taken
    if (!(syn_valid === 1'b1 && syn_ready !== 1'b1)) begin
      if (session_active && send_index < send_beats.size()
          && ($urandom_range(99) >= syn_stall_pct || core_reset_near)) begin
        syn_valid <= 1'b1;
        syn_data <= send_beats[send_index];
        send_index++;
      end else begin
        syn_valid <= 1'b0;
      end
    end

    // Decide corr_ready, high around a reset so that the first cycle after it tries a transfer
    if (core_reset_near) begin
      corr_ready <= 1'b1;
    end else if (core_cycle < corr_low_until) begin
      corr_ready <= 1'b0;
    end else begin
      corr_ready <= ($urandom_range(99) >= corr_stall_pct);
    end
  end

  // ------------------------------------------------------------------
  // Weight ring

  longint ring_cycle = 0;
  logic [RING_W-1:0] ring_feed [$];
  int ring_idle_pct = 0;
  bit ring_pause = 1'b0;
  bit capture_request = 1'b0;
  bit apply_request = 1'b0;

  logic [RING_W-1:0] ring_model [$];
  bit ring_known [$];
  int ring_source [$];
  bit monitor_seen [NUM_TILES];
  int ring_shifts = 0;
  int ring_compares = 0;

  bit apply_in_flight = 1'b0;
  realtime apply_taken_time = 0;
  realtime done_rise_time = 0;
  realtime ready_rise_time = 0;
  realtime ring_reset_act_time = 0;
  int ready_drops = 0;
  logic done_seen = 1'b0;
  logic ready_seen = 1'b0;

  function automatic void ring_model_clear();
    ring_model.delete();
    ring_known.delete();
    ring_source.delete();
    for (int i = 0; i < RING_STAGES; i++) begin
      ring_model.push_back('0);
      ring_known.push_back(1'b0);
      ring_source.push_back(-1);
    end
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      monitor_seen[tile] = 1'b0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    // Compare the output stage with the model
    if (ring_known[RING_STAGES - 1]) begin
      ring_compares++;
      if (ring_out !== ring_model[RING_STAGES - 1]) begin
        if (ring_source[RING_STAGES - 1] >= 0) begin
          fail($sformatf("ring_out %h, expected monitor code %h of tile %0d", ring_out,
                         ring_model[RING_STAGES - 1], ring_source[RING_STAGES - 1]));
        end else begin
          fail($sformatf("ring_out %h, expected %h after %0d shifts", ring_out, ring_model[RING_STAGES - 1],
                         ring_shifts));
        end
      end else if (ring_source[RING_STAGES - 1] >= 0) begin
        monitor_seen[ring_source[RING_STAGES - 1]] = 1'b1;
      end
    end

    // Follow what the ring took at this edge
    if (ring_ready === 1'b1) begin
      if (ring_shift === 1'b1) begin
        ring_model.push_front(ring_in);
        ring_known.push_front(!$isunknown(ring_in));
        ring_source.push_front(-1);
        void'(ring_model.pop_back());
        void'(ring_known.pop_back());
        void'(ring_source.pop_back());
        ring_shifts++;
        if (ring_feed.size() > 0) begin
          void'(ring_feed.pop_front());
        end
      end else if (ring_capture === 1'b1) begin
        for (int tile = 0; tile < NUM_TILES; tile++) begin
          ring_model[tile * SEGMENT_STAGES] = monitor_code[tile];
          ring_known[tile * SEGMENT_STAGES] = 1'b1;
          ring_source[tile * SEGMENT_STAGES] = tile;
        end
        capture_request = 1'b0;
      end
      if (ring_apply === 1'b1) begin
        apply_request = 1'b0;
        apply_in_flight = 1'b1;
        apply_taken_time = $realtime;
      end
    end

    // Follow ring_done and ring_ready
    if (ring_done === 1'b1 && done_seen !== 1'b1) begin
      done_rise_time = $realtime;
      apply_in_flight = 1'b0;
    end
    if (ring_ready === 1'b1 && ready_seen !== 1'b1) begin
      ready_rise_time = $realtime;
    end
    if (ring_checks_on && ring_ready !== 1'b1 && ready_seen === 1'b1) begin
      ready_drops++;
    end
    done_seen = ring_done;
    ready_seen = ring_ready;
    if (!ring_reset_seen[2] && ring_reset_seen[3]) begin
      ring_reset_act_time = $realtime;
    end
    if (!ring_reset_seen[2]) begin
      apply_in_flight = 1'b0;
    end

    // Present one request at a time
    if (apply_request) begin
      ring_apply <= 1'b1;
      ring_capture <= 1'b0;
      ring_shift <= 1'b0;
    end else if (capture_request) begin
      ring_apply <= 1'b0;
      ring_capture <= 1'b1;
      ring_shift <= 1'b0;
    end else begin
      ring_apply <= 1'b0;
      ring_capture <= 1'b0;
      if (ring_feed.size() > 0 && !ring_pause
          && ($urandom_range(99) >= ring_idle_pct || !ring_rst_n || ring_reset_seen != '1)) begin
        ring_shift <= 1'b1;
        ring_in <= ring_feed[0];
      end else begin
        ring_shift <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // Assertions

  // Unknown outputs after reset
  assert property (@(posedge core_clk) disable iff (!core_checks_on) !$isunknown({syn_ready, corr_valid}))
    else fail("syn_ready or corr_valid unknown");
  assert property (@(posedge core_clk) disable iff (!core_checks_on) corr_valid |-> !$isunknown(corr_data))
    else fail("corr_data unknown while corr_valid is high");
  assert property (@(posedge ring_clk) disable iff (!ring_checks_on) !$isunknown({ring_ready, ring_done}))
    else fail("ring_ready or ring_done unknown");

  // Valid and ready on both streams
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_checks_on)
                   corr_valid && !corr_ready |=> corr_valid && $stable(corr_data))
    else fail("corr_valid fell or corr_data changed while corr_ready was low");
  assert property (@(posedge core_clk) disable iff (!core_rst_n || !core_checks_on)
                   syn_valid && !syn_ready |=> syn_valid && $stable(syn_data))
    else fail("bench dropped or changed a syndrome beat before it was taken");

  // No transfer while a reset holds the logic behind a port
  assert property (@(posedge core_clk) !core_reset_seen[2] |-> syn_ready === 1'b0 && corr_valid === 1'b0)
    else fail("syn_ready or corr_valid high while the core is in reset");
  assert property (@(posedge ring_clk) !ring_reset_seen[2] |-> ring_ready === 1'b0)
    else fail("ring_ready high while the ring is in reset");
  assert property (@(posedge ring_clk) !ring_reset_seen[3] |-> ring_done === 1'b0)
    else fail("ring_done high while the ring is in reset");

  // Apply handshake
  assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on)
                   ring_apply && ring_ready |=> !ring_ready && !ring_done)
    else fail("ring_ready or ring_done high in the cycle after an apply was taken");
  assert property (@(posedge ring_clk) disable iff (!ring_checks_on) apply_in_flight |-> !ring_ready)
    else fail("ring_ready rose before ring_done during an apply");
  assert property (@(posedge ring_clk) disable iff (!ring_checks_on) $rose(ring_done) |-> apply_in_flight)
    else fail("ring_done rose with no apply in flight");
  assert property (@(posedge ring_clk) disable iff (!ring_checks_on)
                   $fell(ring_done) |-> $past(ring_apply && ring_ready) || ring_reset_seen != '1)
    else fail("ring_done fell with no apply and no ring reset");

  // Requests the bench never combines
  assert property (@(posedge ring_clk) !(ring_shift && ring_capture) && !(ring_apply && (ring_shift || ring_capture)))
    else fail("bench presented two ring requests at once");

  // ------------------------------------------------------------------
  // Sequencing tasks

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    @(negedge core_clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  // Release both resets of the power-on state
  task automatic power_on();
    $display("phase: power-on reset");
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(ring_phase_ns + RESET_NS);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      begin
        core_cycles(SYNC_STAGES + 1);
        core_checks_on = 1'b1;
      end
      begin
        ring_cycles(SYNC_STAGES + 1);
        ring_checks_on = 1'b1;
      end
    join
  endtask

  realtime core_reset_started = 0;
  realtime core_reset_released = 0;

  // Assert the core reset between edges and return once the ports are closed
  task automatic core_reset_begin();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_started = $realtime;
    core_cycles(SYNC_STAGES + 1);
  endtask

  // Release the core reset at its minimum length
  task automatic core_reset_end();
    realtime remaining = core_reset_started + RESET_NS - $realtime;
    if (remaining > 0) begin
      #(remaining);
    end
    core_rst_n = 1'b1;
    core_reset_released = $realtime;
  endtask

  task automatic ring_reset_pulse();
    ring_rst_n = 1'b0;
    #(RESET_NS);
    ring_rst_n = 1'b1;
  endtask

  function automatic bit stream_in_progress();
    return session_active && accept_count > 0 && word_count < session_words;
  endfunction

  // Restart the decoder with a core reset, and start a new session in it
  task automatic core_reset_restart(ref logic [SYN_W-1:0] beats [$], ref logic [CORR_W-1:0] words [$],
                                    input int beat_limit, input bit record);
    bit cut = stream_in_progress();
    core_reset_begin();
    session_start(beats, words, beat_limit, record);
    session_cut = cut;
    core_reset_end();
  endtask

  task automatic wait_session(string what);
    while (word_count < session_words && !abort_run) begin
      @(posedge core_clk);
    end
    @(negedge core_clk);
    if (!abort_run) begin
      $display("phase: %s, %0d beats and %0d words at cycle %0d", what, accept_count, word_count, core_cycle);
    end
  endtask

  task automatic run_session(string what, ref logic [SYN_W-1:0] beats [$], ref logic [CORR_W-1:0] words [$]);
    session_start(beats, words, 0, 1'b0);
    wait_session(what);
  endtask

  task automatic wait_ring_ready(int limit, string what);
    int count = 0;
    while (ring_ready !== 1'b1 && !abort_run) begin
      if (count >= limit) begin
        fatal_fail($sformatf("ring_ready still low %0d ring cycles %s", limit, what));
        return;
      end
      @(posedge ring_clk);
      count++;
    end
    @(negedge ring_clk);
  endtask

  task automatic wait_ring_done(int limit, string what);
    int count = 0;
    while (ring_done !== 1'b1 && !abort_run) begin
      if (count >= limit) begin
        fatal_fail($sformatf("ring_done still low %0d ring cycles %s", limit, what));
        return;
      end
      @(posedge ring_clk);
      count++;
    end
    @(negedge ring_clk);
  endtask

  // Wait until the ring has taken every value offered to it
  task automatic ring_drain(string what);
    int count = 0;
    int offered = ring_feed.size();
    while (ring_feed.size() > 0 && !abort_run) begin
      if (count > 4 * offered + 1000) begin
        fatal_fail($sformatf("ring took %0d of %0d values %s", offered - ring_feed.size(), offered, what));
        return;
      end
      @(posedge ring_clk);
      count++;
    end
    @(negedge ring_clk);
  endtask

  task automatic ring_fill(ref logic [RING_W-1:0] values [$], input string what);
    @(negedge ring_clk);
    foreach (values[i]) begin
      ring_feed.push_back(values[i]);
    end
    ring_drain(what);
  endtask

  // Shift a set in with the decoder idle. The core clock stops meanwhile,
  // because no core-domain logic takes part in a shift and the run is then
  // many times faster.
  task automatic ring_load_idle(ref logic [RING_W-1:0] values [$], input string what);
    @(negedge core_clk);
    core_clock_hold = 1'b1;
    ring_fill(values, what);
    core_clock_hold = 1'b0;
    core_cycles(1);
  endtask

  task automatic ring_drain_idle(string what);
    @(negedge core_clk);
    core_clock_hold = 1'b1;
    @(negedge ring_clk);
    ring_drain(what);
    core_clock_hold = 1'b0;
    core_cycles(1);
  endtask

  task automatic ring_random_feed(int count);
    for (int i = 0; i < count; i++) begin
      ring_feed.push_back(RING_W'($urandom));
    end
  endtask

  // Request an apply and wait until the ring takes it
  task automatic apply_take(string what);
    int count = 0;
    @(negedge ring_clk);
    apply_request = 1'b1;
    while (apply_request && !abort_run) begin
      if (count > 200) begin
        fatal_fail($sformatf("apply not taken after 200 ring cycles %s", what));
        return;
      end
      @(posedge ring_clk);
      count++;
    end
    @(negedge ring_clk);
  endtask

  // A clean apply while the decoder is idle
  task automatic apply_clean(string what);
    apply_take(what);
    wait_ring_done(100, {"after an apply ", what});
    wait_ring_ready(100, {"after ring_done ", what});
  endtask

  task automatic capture_take();
    int count = 0;
    @(negedge ring_clk);
    capture_request = 1'b1;
    while (capture_request && !abort_run) begin
      if (count > 200) begin
        fatal_fail("capture not taken after 200 ring cycles");
        return;
      end
      @(posedge ring_clk);
      count++;
    end
    @(negedge ring_clk);
  endtask

  function automatic bit words_equal(ref logic [CORR_W-1:0] left [$], ref logic [CORR_W-1:0] right [$]);
    if (left.size() != right.size()) begin
      return 1'b0;
    end
    foreach (left[i]) begin
      if (left[i] !== right[i]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Repeat a case that ends its last stream until it has at least the given number of beats
  function automatic bit repeat_case(ref logic [SYN_W-1:0] beats [$], ref logic [CORR_W-1:0] words [$],
                                     input int minimum);
    int length = beats.size();
    int word_length = words.size();
    if (length >= minimum) begin
      return 1'b1;
    end
    if (!beat_last(beats[length - 1])) begin
      fatal_fail($sformatf("case has %0d beats, fewer than %0d, and its last stream is open", length, minimum));
      return 1'b0;
    end
    while (beats.size() < minimum) begin
      for (int i = 0; i < length; i++) begin
        beats.push_back(beats[i]);
      end
      for (int i = 0; i < word_length; i++) begin
        words.push_back(words[i]);
      end
    end
    return 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Tests

  logic [SYN_W-1:0] case_beats [$];
  logic [CORR_W-1:0] case_words [$];
  logic [SYN_W-1:0] other_beats [$];
  logic [CORR_W-1:0] other_words [$];
  logic [RING_W-1:0] weight_set [$];
  logic [SYN_W-1:0] probe_beats [$];
  logic [CORR_W-1:0] probe_applied [$];
  logic [CORR_W-1:0] probe_default [$];

  // Count the words that the first beats of a case commit
  function automatic int words_committed(ref logic [SYN_W-1:0] beats [$], input int total);
    int start = 0;
    int count = 0;
    for (int i = 0; i < total; i++) begin
      if (beat_last(beats[i])) begin
        count += i + 1 - start;
        start = i + 1;
      end
    end
    if (total - start >= WINDOW_ROUNDS) begin
      count += ((total - start - WINDOW_ROUNDS) / COMMIT_ROUNDS + 1) * COMMIT_ROUNDS;
    end
    return count;
  endfunction

  // Find the end of the first stream that reaches the given number of beats
  function automatic int stream_prefix(ref logic [SYN_W-1:0] beats [$], input int minimum);
    for (int i = 0; i < beats.size(); i++) begin
      if (i + 1 >= minimum && beat_last(beats[i])) begin
        return i + 1;
      end
    end
    return beats.size();
  endfunction

  // Mark the power window. It opens at the edge that takes the first
  // window's last beat, so it holds the loads, the clear and the first step,
  // in which every defect grows, and it closes once the decode has settled
  // into one conflict at a time.
  task automatic peak_window();
    while (accept_count < WINDOW_ROUNDS && !abort_run) begin
      core_cycles(1);
    end
    $display("phase: peak burst window taken at cycle %0d", core_cycle);
    $display("FIGURE peak_start_ns %0d", longint'($realtime));
    core_cycles(SHORT_WORKLOAD_CYCLES);
    $display("FIGURE peak_end_ns %0d", longint'($realtime));
  endtask

  // Decode the peak burst. A short run is the power window of its first
  // window alone, whose whole decode takes tens of thousands of cycles.
  task automatic test_workload();
    power_on();
    if (!load_case("workload", case_beats, case_words)) begin
      return;
    end
    if (!short_run) begin
      fork
        peak_window();
      join_none
      run_session("workload", case_beats, case_words);
      return;
    end
    session_start(case_beats, case_words, WINDOW_ROUNDS, 1'b0);
    peak_window();
    $display("phase: peak burst decoded for %0d cycles, %0d words taken", SHORT_WORKLOAD_CYCLES, word_count);
  endtask

  // Print the blossom counts that the model wrote into a case's notes
  function automatic void print_blossoms(string name);
    string path = {case_dir, "/", name, ".txt"};
    string line;
    int formed;
    int held;
    int fd = $fopen(path, "r");
    if (fd == 0) begin
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "Model blossoms: %d formed, at most %d", formed, held) == 2) begin
        $display("case %s: the model forms %0d blossoms, at most %0d at once", name, formed, held);
      end
    end
    $fclose(fd);
  endfunction

  // Decode the densest windows. No window of this patch can fill the blossom
  // table, so every word must match the model with the overflow bit clear.
  task automatic test_overflow();
    string names [$];
    if (short_run) begin
      names.push_back(SHORT_OVERFLOW_CASE);
    end else begin
      for (int i = 0; i < OVERFLOW_CASES; i++) begin
        names.push_back(overflow_case(i));
      end
    end

    // A dense window decodes for far longer than a slide at the 1% rate
    if (!stall_given) begin
      stall_limit = DENSE_STALL_LIMIT;
    end
    power_on();
    overflow_watch = 1'b1;
    foreach (names[i]) begin
      if (abort_run) begin
        break;
      end
      if (!load_case(names[i], case_beats, case_words)) begin
        break;
      end
      print_blossoms(names[i]);
      if (i > 0) begin
        idle_core_reset();
      end
      run_session(names[i], case_beats, case_words);
    end

    // Require a count above 0 in a densest window
    if (!abort_run && counts_dense == 0) begin
      fail("no word of the densest windows was checked with a count above 0");
    end
  endtask

  // Core reset while idle, so that the tiles hold the default weights again
  task automatic idle_core_reset();
    core_reset_begin();
    session_stop();
    core_reset_end();
    core_cycles(SYNC_STAGES + 2);
  endtask

  // Decode each directed case from a core reset, with its own weights where it has them
  task automatic test_directed();
    string names [$];
    string only_case;
    power_on();
    for (int i = 0; i < DIRECTED_CASES; i++) begin
      if (!short_run || short_directed(i)) begin
        names.push_back(directed_case(i));
      end
    end

    // decode one named case instead
    if ($value$plusargs("case=%s", only_case)) begin
      names = '{only_case};
    end
    foreach (names[i]) begin
      if (abort_run) begin
        break;
      end
      if (!load_case(names[i], case_beats, case_words)) begin
        break;
      end
      if (ring_file_exists(names[i])) begin
        if (!load_ring(names[i], weight_set)) begin
          break;
        end
        ring_load_idle(weight_set, {"for ", names[i]});
        idle_core_reset();
        apply_clean({"for ", names[i]});
        $display("phase: %s weights applied", names[i]);
      end else begin
        idle_core_reset();
      end
      run_session(names[i], case_beats, case_words);
    end
  endtask

  task automatic test_sustained();
    power_on();
    if (!load_case("sustained", case_beats, case_words)) begin
      return;
    end
    run_session("sustained", case_beats, case_words);
    if (!abort_run) begin
      $display("worst slide %0d of %0d", slide_worst_index, slide_next);
      $display("FIGURE slide_cycles_worst %0d", slide_worst);
    end
  endtask

  task automatic test_stream();
    int ends [COMMIT_ROUNDS] = '{default: 0};
    int length = 0;
    bit short_seen = 1'b0;
    int total;
    power_on();
    if (!load_case("stream", case_beats, case_words)) begin
      return;
    end

    // A short run takes the first streams, which end in each round of a first slide
    total = short_run ? stream_prefix(case_beats, WINDOW_ROUNDS + 2) : case_beats.size();

    // Check that the streams end in every round of a slide
    for (int i = 0; i < total; i++) begin
      length++;
      if (beat_last(case_beats[i])) begin
        ends[(length - 1) % COMMIT_ROUNDS]++;
        if (length < WINDOW_ROUNDS) begin
          short_seen = 1'b1;
        end
        length = 0;
      end
    end
    for (int round = 0; round < COMMIT_ROUNDS; round++) begin
      $display("streams ending in round %0d of a slide: %0d", round, ends[round]);
      if (ends[round] == 0) begin
        fail($sformatf("stream case has no stream that ends in round %0d of a slide", round));
      end
    end
    if (!short_seen) begin
      fail("stream case has no stream shorter than the window");
    end

    // The streams after power-on, then the first ones again after a core reset
    session_start(case_beats, case_words, total, 1'b0);
    wait_session("streams after power-on");
    core_reset_restart(case_beats, case_words, stream_prefix(case_beats, short_run ? 1 : WINDOW_ROUNDS + 2), 1'b0);
    wait_session("first streams after a core reset");
  endtask

  task automatic test_backpressure();
    int low_cycles;
    power_on();
    if (!load_case("sustained", case_beats, case_words)) begin
      return;
    end
    other_beats = case_beats;
    other_words = case_words;
    if (!repeat_case(other_beats, other_words, HISTORY_ROUNDS + 4 * WINDOW_ROUNDS)) begin
      return;
    end

    // Fill the history with corr_ready high
    $display("phase: fill the history");
    history_bound = HISTORY_ROUNDS + 2 * WINDOW_ROUNDS;
    history_watch = 1'b1;
    room_watch = 1'b1;
    session_start(other_beats, other_words, 0, 1'b0);
    while (!history_full_seen && word_count < session_words && !abort_run) begin
      core_cycles(1);
    end
    if (!history_full_seen) begin
      fail($sformatf("syn_ready never fell with the history full, at most %0d rounds outstanding",
                     outstanding_max));
    end else begin
      $display("phase: history full with %0d rounds outstanding at cycle %0d", accept_count - word_count,
               core_cycle);
    end
    core_cycles(200);
    room_watch = 1'b0;
    history_watch = 1'b0;

    // Drop the backlog and decode once more with both streams stalled
    $display("phase: random stalls");
    syn_stall_pct = 30;
    corr_stall_pct = 40;
    core_reset_restart(case_beats, case_words, short_run ? SHORT_ROUNDS : 0, 1'b0);
    history_bound = HISTORY_ROUNDS + COMMIT_WORDS + 2 * WINDOW_ROUNDS;
    history_watch = 1'b1;
    while (word_count < 2 && !abort_run) begin
      core_cycles(1);
    end
    low_cycles = short_run ? SHORT_CORR_LOW : 1500;
    $display("phase: corr_ready low for %0d cycles", low_cycles);
    corr_low_until = core_cycle + longint'(low_cycles);
    core_cycles(low_cycles);
    $display("phase: random stalls to the end");
    syn_stall_pct = 50;
    corr_stall_pct = 20;
    wait_session("backpressure");

    // Require a count above 0 in a held word
    if (!abort_run && counts_held == 0) begin
      fail("no word held while corr_ready was low was checked with a count above 0");
    end
  endtask

  // Core resets in each phase of both handshakes
  task automatic test_reset_core();
    int short_stream;
    power_on();
    if (!load_case("sustained", case_beats, case_words)) begin
      return;
    end
    if (!load_case("stream", other_beats, other_words)) begin
      return;
    end
    if (!repeat_case(case_beats, case_words, HISTORY_ROUNDS + 4 * WINDOW_ROUNDS)) begin
      return;
    end
    short_stream = stream_prefix(other_beats, short_run ? 1 : WINDOW_ROUNDS + 2);

    // Keep the ring shifting, which a core reset must not disturb
    ring_idle_pct = 30;
    ring_random_feed(8192);
    ready_drops = 0;
    session_start(case_beats, case_words, 0, 1'b0);

    // Reset while beats are being taken
    for (int offset = 1; offset <= 3; offset += 2) begin
      core_cycles(offset);
      $display("phase: core reset %0d cycles into a stream", offset);
      core_reset_restart(case_beats, case_words, 0, 1'b0);
    end

    // Reset while the full history holds syn_ready low
    while (!(syn_valid === 1'b1 && syn_ready === 1'b0 && accept_count > HISTORY_ROUNDS) && !abort_run) begin
      core_cycles(1);
    end
    $display("phase: core reset with the history full, %0d beats taken", accept_count);
    core_reset_restart(case_beats, case_words, 0, 1'b0);

    // Reset around the first correction word, held and then taken
    for (int offset = 0; offset < 8; offset += short_run ? 6 : 2) begin
      while (corr_valid !== 1'b1 && !abort_run) begin
        core_cycles(1);
      end
      corr_low_until = core_cycle + 4;
      core_cycles(offset);
      $display("phase: core reset %0d cycles after corr_valid rose, %0d words taken", offset, word_count);
      core_reset_restart(case_beats, case_words, 0, 1'b0);
    end

    // Reset with words streaming out
    corr_stall_pct = 30;
    syn_stall_pct = 30;
    while (word_count < 5 && word_count < session_words && !abort_run) begin
      core_cycles(1);
    end
    $display("phase: core reset with words streaming, %0d words taken", word_count);
    core_reset_restart(other_beats, other_words, short_stream, 1'b0);

    // A clean stream after the last reset
    wait_session("streams after the last core reset");
    if (ring_shifts == 0) begin
      fail("the ring took no shift during the core resets");
    end
    if (ready_drops != 0) begin
      fail($sformatf("ring_ready fell %0d times during core resets alone", ready_drops));
    end

    // Require a count above 0 in the first round after a cut stream
    if (!abort_run && counts_after_cut == 0) begin
      fail("no round after a mid-stream core reset was checked with a count above 0");
    end
  endtask

  // Ring resets while the ring shifts and the decoder runs
  task automatic test_reset_ring();
    power_on();
    if (!load_case("sustained", case_beats, case_words)) begin
      return;
    end

    // Fill the ring so that every stage is known
    ring_random_feed(RING_STAGES);
    ring_drain_idle("before the ring resets");
    $display("phase: ring filled at ring cycle %0d", ring_cycle);

    // Reset in each phase of a shift burst while the decoder runs
    syn_stall_pct = 20;
    corr_stall_pct = 20;
    session_start(case_beats, case_words, short_run ? SHORT_ROUNDS : 0, 1'b0);
    ring_random_feed(4096);
    for (int offset = 0; offset < 8; offset += short_run ? 3 : 1) begin
      ring_idle_pct = 25;
      ring_cycles(3 + offset);
      #(offset * 2.5);
      @(negedge core_clk);
      $display("phase: ring reset %0d, %0d words taken", offset, word_count);

      // Offer a shift in every cycle of the reset and the one after it
      ring_idle_pct = 0;
      ring_reset_pulse();
      wait_ring_ready(SYNC_STAGES + 8, "after a ring reset");
      if (ring_done !== 1'b0) begin
        fail("ring_done high after a ring reset");
      end
    end

    // Offer a capture while the ring is in reset
    ring_pause = 1'b1;
    @(negedge ring_clk);
    fork
      ring_reset_pulse();
      begin
        #((SYNC_STAGES + 1) * ring_period_ns);
        capture_request = 1'b1;
      end
    join
    wait_ring_ready(SYNC_STAGES + 8, "after a ring reset during a capture");
    ring_cycles(2);
    ring_feed.delete();
    ring_pause = 1'b0;
    wait_session("decoding through ring resets");

    // Shift until every stage has passed ring_out
    ring_random_feed(RING_STAGES);
    ring_drain_idle("after the ring resets");
    if (ring_compares < RING_STAGES) begin
      fail($sformatf("ring_out was compared only %0d times", ring_compares));
    end
  endtask

  // Both resets together from an unknown or random start state
  task automatic test_reset_both();
    int short_stream;
    power_on_random();
    if (!load_case("stream", case_beats, case_words)) begin
      return;
    end
    if (!load_case("sustained", other_beats, other_words)) begin
      return;
    end
    short_stream = stream_prefix(case_beats, short_run ? 1 : WINDOW_ROUNDS + 2);
    session_start(case_beats, case_words, short_stream, 1'b0);
    wait_session("streams after both resets from the random state");

    // Reset both domains together in mid-traffic, then decode cleanly
    ring_idle_pct = 20;
    for (int offset = 0; offset < 2 && !abort_run; offset++) begin
      session_start(other_beats, other_words, 0, 1'b0);
      ring_random_feed(64);
      core_cycles(200 + 377 * offset);
      $display("phase: both resets at cycle %0d, %0d beats and %0d words taken", core_cycle, accept_count,
               word_count);
      both_reset_restart(case_beats, case_words, short_stream);
      wait_session("streams after both resets");
    end
  endtask

  // Run random traffic with no reset, then reset both domains together
  task automatic power_on_random();
    logic [SYN_W-1:0] beats [$];
    logic [CORR_W-1:0] words [$];
    $display("phase: random traffic before any reset");
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_reset_reached = 1'b1;
    for (int i = 0; i < 400; i++) begin
      logic [SYN_W-1:0] beat = {$urandom, $urandom};
      beat[SYN_LAST_BIT] = ($urandom_range(15) == 0);
      beats.push_back(beat);
    end
    print_slides = 1'b0;
    session_start(beats, words, 0, 1'b1);
    syn_stall_pct = 30;
    corr_stall_pct = 30;
    ring_idle_pct = 30;
    ring_random_feed(16);
    fork
      begin
        ring_cycles(3);
        apply_request = 1'b1;
      end
      begin
        ring_cycles(6);
        capture_request = 1'b1;
      end
    join
    core_cycles($urandom_range(100, 300));
    #($urandom_range(0, 19) * 1.0);
    @(negedge core_clk);

    // Drop whatever the random traffic left and reset both domains
    $display("phase: both resets from the random state");
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_started = $realtime;
    core_cycles(SYNC_STAGES + 1);
    apply_request = 1'b0;
    capture_request = 1'b0;
    ring_feed.delete();
    session_stop();
    print_slides = 1'b1;
    syn_stall_pct = 0;
    corr_stall_pct = 0;
    #(core_reset_started + RESET_NS - $realtime);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      begin
        core_cycles(SYNC_STAGES + 1);
        core_checks_on = 1'b1;
      end
      begin
        ring_cycles(SYNC_STAGES + 1);
        ring_checks_on = 1'b1;
      end
    join
    wait_ring_ready(SYNC_STAGES + 8, "after both resets");
    if (ring_done !== 1'b0) begin
      fail("ring_done high after both resets");
    end
  endtask

  task automatic both_reset_restart(ref logic [SYN_W-1:0] beats [$], ref logic [CORR_W-1:0] words [$],
                                    input int beat_limit);
    bit cut;
    @(negedge core_clk);
    cut = stream_in_progress();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_started = $realtime;
    core_cycles(SYNC_STAGES + 1);
    session_start(beats, words, beat_limit, 1'b0);
    session_cut = cut;
    #(core_reset_started + RESET_NS - $realtime);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_ring_ready(SYNC_STAGES + 8, "after both resets");
    if (ring_done !== 1'b0) begin
      fail("ring_done high after both resets");
    end
  endtask

  // Decode the probe and tell which weight set the tiles held
  task automatic decode_probe(string what, output int held);
    session_start(probe_beats, probe_applied, 0, 1'b1);
    wait_session(what);
    if (words_equal(recorded_words, probe_applied)) begin
      held = 1;
    end else if (words_equal(recorded_words, probe_default)) begin
      held = 0;
    end else begin
      held = -1;
    end
  endtask

  // Decode the probe after the first point of a sweep and every Nth after it
  function automatic bit probe_point(int index);
    return index == 0 || (probe_every > 0 && index % probe_every == 0);
  endfunction

  function automatic string set_name(int held);
    return held == 1 ? "applied" : held == 0 ? "default" : "mixed";
  endfunction

  // Apply cleanly from the default weights and decode the probe
  task automatic clean_apply_check(string what);
    int held;
    idle_core_reset();
    apply_clean(what);
    decode_probe({"probe after a clean apply ", what}, held);
    if (held != 1) begin
      fail($sformatf("after a clean apply %s the tiles hold the %s set", what, set_name(held)));
    end
  endtask

  // Wait for the apply handshake to settle after a sweep point
  task automatic settle_apply(string what, bit need_done, realtime start);
    while ((apply_request || apply_in_flight || ring_ready !== 1'b1 || (need_done && ring_done !== 1'b1))
           && !abort_run && $realtime < start + 400 * ring_period_ns) begin
      @(posedge ring_clk);
    end
    @(negedge ring_clk);
    if (apply_request || apply_in_flight || ring_ready !== 1'b1 || (need_done && ring_done !== 1'b1)) begin
      fatal_fail($sformatf("%s: the apply handshake did not settle", what));
    end
    core_cycles(SYNC_STAGES + 2);
  endtask

  task automatic test_ring_apply();
    int held;
    int ring_points;
    realtime taken;
    realtime done_offset;
    realtime ready_offset;
    realtime core_offsets [$];
    logic [RING_W-1:0] probe_set [$];
    power_on();
    if (!load_case("ring", case_beats, case_words)) begin
      return;
    end
    if (!load_ring("ring", weight_set)) begin
      return;
    end

    // The probe is one window that the model decodes differently with each
    // mixture of the two sets, so a single decode shows which set every tile holds
    if (!load_case("bench_ring_probe", probe_beats, probe_applied)) begin
      return;
    end
    if (!load_words("bench_ring_probe_default.corr", probe_default)) begin
      return;
    end
    if (!load_ring("bench_ring_probe", probe_set)) begin
      return;
    end
    foreach (probe_set[i]) begin
      if (probe_set[i] !== weight_set[i]) begin
        fatal_fail($sformatf("the probe was made for other weights than the ring case (line %0d)", i + 1));
        return;
      end
    end

    // Shift the set in, apply it and decode the ring case against the model
    ring_load_idle(weight_set, "with the weight set");
    $display("phase: weight set shifted in at ring cycle %0d", ring_cycle);
    idle_core_reset();
    apply_take("for the first apply");
    taken = apply_taken_time;
    wait_ring_done(100, "after the first apply");
    wait_ring_ready(100, "after the first ring_done");
    done_offset = done_rise_time - taken;
    ready_offset = ready_rise_time - taken;
    $display("phase: apply taken, ring_done after %0.0f ns, ring_ready after %0.0f ns", done_offset, ready_offset);

    // A short run leaves the applied and default words to the first sweep
    // points and the busy point, which decode the probe exactly
    if (!short_run) begin
      run_session("ring case with the applied weights", case_beats, case_words);
      idle_core_reset();
      decode_probe("probe with the default weights", held);
      if (held != 0) begin
        fail($sformatf("probe with the default weights: tiles hold the %s set", set_name(held)));
      end
      clean_apply_check("before the sweeps");
    end

    // Ring reset swept from the cycle before the apply is taken until after ring_ready returns
    ring_points = int'(ready_offset / ring_period_ns) + 3;
    for (int point = 0; point < ring_points && !abort_run; point += sweep_step) begin
      realtime start;
      bit probed = probe_point(point / sweep_step);
      idle_core_reset();
      wait_ring_ready(100, "before a ring reset point");
      @(negedge ring_clk);
      start = $realtime;

      // The apply is taken at start + 90 ns and the reset acts at start + 70 + 20 * point ns
      fork
        begin
          #(SYNC_STAGES * ring_period_ns);
          apply_request = 1'b1;
        end
        begin
          #(point * ring_period_ns);
          ring_reset_pulse();
        end
      join
      settle_apply($sformatf("ring reset point %0d", point), 1'b0, start);
      if (probed) begin
        decode_probe($sformatf("ring reset point %0d", point), held);
      end
      if (apply_taken_time > ring_reset_act_time) begin
        if (ring_done !== 1'b1) begin
          fail($sformatf("ring reset point %0d: apply taken after the reset, ring_done %b", point, ring_done));
        end
        if (probed && held != 1) begin
          fail($sformatf("ring reset point %0d: apply taken after the reset, tiles hold the %s set", point,
                         set_name(held)));
        end
      end else begin
        if (probed && held < 0) begin
          fail($sformatf("ring reset point %0d: tiles hold a mix of weight sets", point));
        end
        if (ring_done !== 1'b0) begin
          fail($sformatf("ring reset point %0d: ring_done high after the reset", point));
        end
      end
      if (probed) begin
        $display("phase: ring reset point %0d, tiles hold the %s set", point, set_name(held));
      end else begin
        $display("phase: ring reset point %0d, handshake checked, probe not decoded", point);
      end
      if (clean_every > 0 && point % clean_every == 0) begin
        clean_apply_check($sformatf("after ring reset point %0d", point));
      end
    end
    if (!short_run) begin
      clean_apply_check("after the ring reset sweep");
    end

    // Ring reset one and three ring cycles after a request taken during a
    // slide. The request is gone by the slide's end, so the whole stream
    // must decode with the defaults.
    for (int point = 2; point <= 4 && !abort_run; point += short_run ? 4 : 2) begin
      realtime start;
      idle_core_reset();
      wait_ring_ready(100, "before a busy point");
      session_start(probe_beats, probe_default, 0, 1'b0);
      while (accept_count < probe_beats.size() && !abort_run) begin
        core_cycles(1);
      end
      core_cycles(20);
      @(negedge ring_clk);
      start = $realtime;
      fork
        begin
          #(SYNC_STAGES * ring_period_ns);
          apply_request = 1'b1;
        end
        begin
          #(point * ring_period_ns);
          ring_reset_pulse();
        end
      join
      wait_session($sformatf("ring reset during a slide, point %0d", point));
      if (apply_taken_time < start || apply_taken_time > ring_reset_act_time) begin
        fail($sformatf("busy point %0d not exercised: the apply was not taken before the reset", point));
      end
      if (first_word_time < ring_reset_act_time) begin
        fail($sformatf("busy point %0d not exercised: the slide ended before the ring reset", point));
      end
      settle_apply($sformatf("busy point %0d", point), 1'b0, $realtime);
      if (ring_done !== 1'b0) begin
        fail($sformatf("busy point %0d: ring_done high after the reset", point));
      end
      $display("phase: busy point %0d, the stream kept the default set", point);
    end

    // Core reset swept over the core cycles of the request, every later ring
    // cycle, and the core cycles around the fall of the acknowledge
    for (int cycle = -3; cycle <= 6; cycle++) begin
      core_offsets.push_back(cycle * core_period_ns);
    end
    for (int cycle = 1; cycle <= int'(ready_offset / ring_period_ns) + 1; cycle++) begin
      core_offsets.push_back(cycle * ring_period_ns + 3.0 * core_period_ns);
    end
    for (int cycle = -2; cycle <= 3; cycle++) begin
      core_offsets.push_back(done_offset - ring_period_ns + cycle * core_period_ns);
    end
    for (int point = 0; point < core_offsets.size() && !abort_run; point += sweep_step) begin
      realtime start;
      bit probed = probe_point(point / sweep_step);
      idle_core_reset();
      wait_ring_ready(100, "before a core reset point");
      @(negedge ring_clk);
      start = $realtime;

      // The request is presented at the next ring edge and taken at the one after
      fork
        begin
          apply_request = 1'b1;
        end
        begin
          #(1.5 * ring_period_ns + core_offsets[point]);
          core_reset_begin();
          core_reset_end();
        end
      join
      settle_apply($sformatf("core reset point %0d", point), 1'b1, start);
      if (probed) begin
        decode_probe($sformatf("core reset point %0d", point), held);
        if (held < 0) begin
          fail($sformatf("core reset point %0d: tiles hold a mix of weight sets", point));
        end else if (held == 0 && done_rise_time > core_reset_released + SYNC_STAGES * ring_period_ns) begin
          fail($sformatf("core reset point %0d: ring_done rose after the reset, yet the tiles hold the defaults",
                         point));
        end
        $display("phase: core reset point %0d, %0.0f ns after the apply, tiles hold the %s set", point,
                 core_offsets[point], set_name(held));
      end else begin
        $display("phase: core reset point %0d, %0.0f ns after the apply, handshake checked, probe not decoded",
                 point, core_offsets[point]);
      end
      if (clean_every > 0 && point % clean_every == 0) begin
        clean_apply_check($sformatf("after core reset point %0d", point));
      end
    end
    if (!short_run) begin
      clean_apply_check("after the core reset sweep");
    end
  endtask

  task automatic test_monitor();
    int unseen;
    power_on();
    ring_model_clear();

    // Give each tile its own code
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      monitor_code[tile] = RING_W'((tile << 5) | $urandom_range(31));
      if (monitor_code[tile] == 8'h00) begin
        monitor_code[tile] = 8'h01;
      end
    end
    ring_cycles(SYNC_STAGES);

    // Capture and shift everything out
    wait_ring_ready(100, "before the capture");
    capture_take();
    $display("phase: codes captured at ring cycle %0d", ring_cycle);
    ring_random_feed(RING_STAGES);
    ring_drain_idle("after the capture");
    unseen = 0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (!monitor_seen[tile]) begin
        fail($sformatf("the code of tile %0d never reached ring_out", tile));
        unseen++;
      end
    end
    if (unseen == 0) begin
      $display("phase: every tile's code read back");
    end

    // Capture new codes and read back the nearest tile's
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      monitor_code[tile] = ~monitor_code[tile];
      monitor_seen[tile] = 1'b0;
    end
    ring_cycles(SYNC_STAGES);
    capture_take();
    ring_random_feed(SEGMENT_STAGES + 2);
    ring_drain_idle("after the second capture");
    if (!monitor_seen[NUM_TILES - 1]) begin
      fail("the second capture did not reach ring_out");
    end else begin
      $display("phase: second capture read back");
    end
  endtask

  // ------------------------------------------------------------------
  // Main

  task automatic finish_run();
    $display("counts: %0d words checked, %0d above 0, largest %0d", counts_checked, counts_above_zero,
             counts_largest);
    $display("counts above 0: first round after a reset %0d, after a mid-stream core reset %0d,",
             counts_after_reset, counts_after_cut);
    $display("  after a last-round beat %0d, every vertex a defect %0d, outcome bits above the patch %0d,",
             counts_after_last, counts_every_vertex, counts_above_patch);
    $display("  held while corr_ready was low %0d, densest windows %0d, overflow bit set %0d", counts_held,
             counts_dense, counts_overflow);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
    end
    $finish;
  endtask

  initial begin
    int phase;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("time_limit_us=%f", time_limit_us));
    short_run = $test$plusargs("short");
    if (short_run) begin
      sweep_step = SHORT_SWEEP_STEP;
      probe_every = 0;
    end
    void'($value$plusargs("sweep_step=%d", sweep_step));
    void'($value$plusargs("clean_every=%d", clean_every));
    void'($value$plusargs("probe_every=%d", probe_every));
    stall_given = $value$plusargs("stall_limit=%d", stall_limit);
    void'($urandom(seed));

    // Keep ring edges a quarter core cycle away from core edges
    phase = $urandom_range(19);
    ring_phase_ns = phase + 0.25 + 0.5 * $urandom_range(1);
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      monitor_code[tile] = RING_W'(8'h11 * (tile + 1));
    end
    ring_model_clear();
    if (sweep_step < 1) begin
      sweep_step = 1;
    end
    $display("test %s%s, seed %0d, core period %0.3f ns, ring period %0.1f ns, ring phase %0.2f ns", test_name,
             short_run ? " (short)" : "", seed, core_period_ns, ring_period_ns, ring_phase_ns);
    options_ready = 1'b1;

    case (test_name)
      "directed": test_directed();
      "sustained": test_sustained();
      "workload": test_workload();
      "overflow": test_overflow();
      "stream": test_stream();
      "backpressure": test_backpressure();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring_apply": test_ring_apply();
      "monitor": test_monitor();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

  // Stop on a fatal failure or at the time limit
  initial begin
    wait (abort_run);
    finish_run();
  end

  initial begin
    wait (options_ready);
    #(time_limit_us * 1000.0);
    fail($sformatf("watchdog: run exceeded %0.0f us", time_limit_us));
    finish_run();
  end

endmodule
