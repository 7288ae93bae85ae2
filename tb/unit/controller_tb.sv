// Controller with eight tiles, run from the model's vectors

`timescale 1ns/1ps

module controller_tb
  import qdec_pkg::*;
  import qdec_graph_pkg::*;
#(
  parameter int LIMIT = 128,
  parameter int CYCLE_LIMIT = 4000000
);

  localparam int POINTER_W = NODE_W + OWNER_W;
  localparam int POINTER_GROUP = (NUM_VERTICES + LINK_PHASES - 1) / LINK_PHASES;
  localparam int POINTER_LINK_W = POINTER_GROUP * POINTER_W;
  localparam int RING_STAGES = NUM_TILES * (1 + NUM_EDGES);
  localparam int COUNT_W = 6;
  localparam int CORR_COUNT_LSB = 91;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  always #0.5 core_clk = !core_clk;
  always #10 ring_clk = !ring_clk;

  // Controller ports
  logic                    round_valid;
  logic                    round_ready;
  logic [MAX_VERTICES-1:0] round_defects;
  logic [TAG_W-1:0]        round_tag;
  logic                    round_last;
  logic [COUNT_W-1:0]      round_count;
  logic                    commit_valid;
  logic [CORR_W-1:0]       commit_word;
  logic                    commit_ready;
  logic                    cmd_valid;
  logic [3:0]              cmd_op;
  logic [NODE_W-1:0]       cmd_node;
  logic [NODE_W-1:0]       cmd_arg;
  logic [GROWN_W-1:0]      cmd_value;
  logic [ADDR_W-1:0]       cmd_addr;
  logic [MAX_VERTICES-1:0] cmd_load;
  logic [GROWN_W-1:0]      red_step;
  logic [1:0]              red_kind;
  logic                    red_absorb;
  logic                    red_busy;
  logic [NODE_W-1:0]       red_node_a;
  logic [NODE_W-1:0]       red_node_b;
  logic [OWNER_W-1:0]      red_vert_a;
  logic [OWNER_W-1:0]      red_vert_b;
  logic [ADDR_W-1:0]       red_edge;
  logic [DATA_W-1:0]       red_data;
  logic                    apply_req;
  logic                    apply_ack;

  qdec_controller #(
    .BLOSSOM_LIMIT(LIMIT)
  ) u_controller (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .round_valid   (round_valid),
    .round_ready   (round_ready),
    .round_defects (round_defects),
    .round_tag     (round_tag),
    .round_last    (round_last),
    .round_count   (round_count),
    .commit_valid  (commit_valid),
    .commit_word   (commit_word),
    .commit_ready  (commit_ready),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_node      (cmd_node),
    .cmd_arg       (cmd_arg),
    .cmd_value     (cmd_value),
    .cmd_addr      (cmd_addr),
    .cmd_load      (cmd_load),
    .red_step      (red_step),
    .red_kind      (red_kind),
    .red_absorb    (red_absorb),
    .red_busy      (red_busy),
    .red_node_a    (red_node_a),
    .red_node_b    (red_node_b),
    .red_vert_a    (red_vert_a),
    .red_vert_b    (red_vert_b),
    .red_edge      (red_edge),
    .red_data      (red_data),
    .apply_req     (apply_req),
    .apply_ack     (apply_ack)
  );

  // Spine: one broadcast register
  logic                    bc_valid;
  logic [3:0]              bc_op;
  logic [NODE_W-1:0]       bc_node;
  logic [NODE_W-1:0]       bc_arg;
  logic [GROWN_W-1:0]      bc_value;
  logic [ADDR_W-1:0]       bc_addr;
  logic [NUM_VERTICES-1:0] bc_load;

  always_ff @(posedge core_clk) begin
    bc_valid <= core_rst_n && cmd_valid;
    bc_op <= cmd_op;
    bc_node <= cmd_node;
    bc_arg <= cmd_arg;
    bc_value <= cmd_value;
    bc_addr <= cmd_addr;
    bc_load <= cmd_load[NUM_VERTICES-1:0];
  end

  // Tiles in a ring
  logic [NUM_TILES-1:0][GROWN_W-1:0]                 rd_step;
  logic [NUM_TILES-1:0][1:0]                         rd_kind;
  logic [NUM_TILES-1:0]                              rd_absorb;
  logic [NUM_TILES-1:0]                              rd_busy;
  logic [NUM_TILES-1:0][NODE_W-1:0]                  rd_node_a;
  logic [NUM_TILES-1:0][NODE_W-1:0]                  rd_node_b;
  logic [NUM_TILES-1:0][OWNER_W-1:0]                 rd_vert_a;
  logic [NUM_TILES-1:0][OWNER_W-1:0]                 rd_vert_b;
  logic [NUM_TILES-1:0][ADDR_W-1:0]                  rd_edge;
  logic [NUM_TILES-1:0][DATA_W-1:0]                  rd_data;
  logic [NUM_TILES-1:0][NUM_VERTICES*SAT_W-1:0]      grown_link;
  logic [NUM_TILES-1:0][NUM_VERTICES*SPEED_W-1:0]    speed_link;
  logic [NUM_TILES-1:0][NUM_CROSS_EDGES-1:0]         cross_link;
  logic [NUM_TILES-1:0]                              push_link;
  logic [NUM_TILES-1:0][POINTER_LINK_W-1:0]          west_pointer;
  logic [NUM_TILES-1:0][POINTER_LINK_W-1:0]          east_pointer;
  logic [NUM_TILES-1:0][VERTEX_W:0]                  east_token;
  logic [NUM_TILES-1:0][7:0]                         west_token;
  logic [NUM_TILES:0][RING_W-1:0]                    ring_chain;
  logic [RING_W-1:0]                                 ring_in;
  logic                                              ring_shift;
  logic                                              ring_frozen;

  assign ring_chain[0] = ring_in;

  for (genvar t = 0; t < NUM_TILES; t++) begin : g_tile
    localparam int WEST = (t + NUM_TILES - 1) % NUM_TILES;
    localparam int EAST = (t + 1) % NUM_TILES;

    qdec_tile u_tile (
      .core_clk       (core_clk),
      .ring_clk       (ring_clk),
      .core_rst_n     (core_rst_n),
      .ring_rst_n     (ring_rst_n),
      .tile_id        (TILE_ID_W'(t)),
      .bc_valid       (bc_valid),
      .bc_op          (bc_op),
      .bc_node        (bc_node),
      .bc_arg         (bc_arg),
      .bc_value       (bc_value),
      .bc_addr        (bc_addr),
      .bc_load        (bc_load),
      .rd_step        (rd_step[t]),
      .rd_kind        (rd_kind[t]),
      .rd_absorb      (rd_absorb[t]),
      .rd_busy        (rd_busy[t]),
      .rd_node_a      (rd_node_a[t]),
      .rd_node_b      (rd_node_b[t]),
      .rd_vert_a      (rd_vert_a[t]),
      .rd_vert_b      (rd_vert_b[t]),
      .rd_edge        (rd_edge[t]),
      .rd_data        (rd_data[t]),
      .west_grown_out (grown_link[t]),
      .west_speed_out (speed_link[t]),
      .west_ptr_out   (west_pointer[t]),
      .west_cross_in  (cross_link[WEST]),
      .west_push_in   (push_link[WEST]),
      .west_ptr_in    (east_pointer[WEST]),
      .west_token_in  (east_token[WEST]),
      .west_token_out (west_token[t]),
      .east_grown_in  (grown_link[EAST]),
      .east_speed_in  (speed_link[EAST]),
      .east_ptr_in    (west_pointer[EAST]),
      .east_cross_out (cross_link[t]),
      .east_push_out  (push_link[t]),
      .east_ptr_out   (east_pointer[t]),
      .east_token_out (east_token[t]),
      .east_token_in  (west_token[EAST]),
      .ring_in        (ring_chain[t]),
      .ring_out       (ring_chain[t+1]),
      .ring_shift     (ring_shift),
      .ring_capture   (1'b0),
      .ring_frozen    (ring_frozen),
      .scan_en        (1'b0),
      .test_mode      (1'b0),
      .scan_in        ('0),
      .scan_out       ()
    );
  end

  // Merge the records, a conflict of any tile first, then a zero on a defect,
  // and register twice
  logic [GROWN_W-1:0] merge_step;
  logic [1:0]         merge_kind;
  logic               merge_absorb;
  logic               merge_busy;
  logic [NODE_W-1:0]  merge_node_a;
  logic [NODE_W-1:0]  merge_node_b;
  logic [OWNER_W-1:0] merge_vert_a;
  logic [OWNER_W-1:0] merge_vert_b;
  logic [ADDR_W-1:0]  merge_edge;
  logic [DATA_W-1:0]  merge_data;
  int                 chosen;

  always_comb begin
    merge_step = STEP_INFINITE;
    merge_absorb = 1'b0;
    merge_busy = 1'b0;
    merge_data = '0;
    chosen = -1;
    for (int t = 0; t < NUM_TILES; t++) begin
      if (rd_step[t] < merge_step) begin
        merge_step = rd_step[t];
      end
      merge_absorb = merge_absorb | rd_absorb[t];
      merge_busy = merge_busy | rd_busy[t];
      merge_data = merge_data | rd_data[t];
    end
    for (int t = NUM_TILES - 1; t >= 0; t--) begin
      if (rd_kind[t] != KIND_NONE && rd_kind[t] != KIND_CONFLICT) begin
        chosen = t;
      end
    end
    for (int t = NUM_TILES - 1; t >= 0; t--) begin
      if (rd_kind[t] == KIND_ZERO && !rd_node_a[t][9]) begin
        chosen = t;
      end
    end
    for (int t = NUM_TILES - 1; t >= 0; t--) begin
      if (rd_kind[t] == KIND_CONFLICT) begin
        chosen = t;
      end
    end
    merge_kind = KIND_NONE;
    merge_node_a = '0;
    merge_node_b = '0;
    merge_vert_a = '0;
    merge_vert_b = '0;
    merge_edge = '0;
    for (int t = 0; t < NUM_TILES; t++) begin
      if (chosen == t) begin
        merge_kind = rd_kind[t];
        merge_node_a = rd_node_a[t];
        merge_node_b = rd_node_b[t];
        merge_vert_a = rd_vert_a[t];
        merge_vert_b = rd_vert_b[t];
        merge_edge = rd_edge[t];
      end
    end
  end

  logic [GROWN_W-1:0] half_step;
  logic [1:0]         half_kind;
  logic               half_absorb;
  logic               half_busy;
  logic [NODE_W-1:0]  half_node_a;
  logic [NODE_W-1:0]  half_node_b;
  logic [OWNER_W-1:0] half_vert_a;
  logic [OWNER_W-1:0] half_vert_b;
  logic [ADDR_W-1:0]  half_edge;
  logic [DATA_W-1:0]  half_data;

  always_ff @(posedge core_clk) begin
    half_step <= merge_step;
    half_kind <= merge_kind;
    half_absorb <= merge_absorb;
    half_busy <= merge_busy;
    half_node_a <= merge_node_a;
    half_node_b <= merge_node_b;
    half_vert_a <= merge_vert_a;
    half_vert_b <= merge_vert_b;
    half_edge <= merge_edge;
    half_data <= merge_data;
    red_step <= half_step;
    red_kind <= half_kind;
    red_absorb <= half_absorb;
    red_busy <= half_busy;
    red_node_a <= half_node_a;
    red_node_b <= half_node_b;
    red_vert_a <= half_vert_a;
    red_vert_b <= half_vert_b;
    red_edge <= half_edge;
    red_data <= half_data;
  end

  // Case files
  string case_name;
  string case_dir;
  logic [63:0] beats [$];
  logic [CORR_W-1:0] expected [$];
  logic [COUNT_W-1:0] counts [$];
  logic [RING_W-1:0] ring_values [$];
  int errors = 0;
  int late_errors;
  int words_seen = 0;
  int counted_words = 0;
  int counted_overflow_words = 0;
  longint cycles = 0;

  // Count the defects of the patch's vertices alone
  function automatic logic [COUNT_W-1:0] defect_count(logic [MAX_VERTICES-1:0] defects);
    int count;
    count = 0;
    for (int vertex = 0; vertex < NUM_VERTICES; vertex++) begin
      count += int'(defects[vertex]);
    end
    return COUNT_W'(count);
  endfunction

  // Form the count of every round from the beats, one word per round in order
  function automatic void form_counts();
    logic [MAX_VERTICES-1:0] previous;
    previous = '0;
    foreach (beats[index]) begin
      counts.push_back(defect_count(beats[index][MAX_VERTICES-1:0] ^ previous));
      previous = beats[index][SYN_LAST_BIT] ? '0 : beats[index][MAX_VERTICES-1:0];
    end
  endfunction

  function automatic void read_case();
    int handle;
    logic [63:0] beat;
    logic [CORR_W-1:0] word;
    logic [RING_W-1:0] value;
    handle = $fopen({case_dir, "/", case_name, ".syn"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s.syn", case_name);
    end
    while ($fscanf(handle, "%h\n", beat) == 1) begin
      beats.push_back(beat);
    end
    $fclose(handle);
    handle = $fopen({case_dir, "/", case_name, ".corr"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s.corr", case_name);
    end
    while ($fscanf(handle, "%h\n", word) == 1) begin
      expected.push_back(word);
    end
    $fclose(handle);
    handle = $fopen({case_dir, "/", case_name, ".ring"}, "r");
    if (handle != 0) begin
      while ($fscanf(handle, "%h\n", value) == 1) begin
        ring_values.push_back(value);
      end
      $fclose(handle);
    end
  endfunction

  // Count cycles
  always_ff @(posedge core_clk) begin
    cycles <= cycles + 1;
  end

  // Print the state-changing commands when asked
  bit show_commands;
  bit show_states;

  initial begin
    show_commands = $test$plusargs("commands");
    show_states = $test$plusargs("states");
  end

  // Measure each slide from its first load to its last correction word
  longint slide_start = 0;
  longint slide_worst = 0;
  bit slide_open = 1'b0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n && round_valid && round_ready && !slide_open) begin
      slide_start <= cycles;
      slide_open <= 1'b1;
    end
    if (core_rst_n && slide_open && u_controller.state.name() == "S_CM_DONE") begin
      slide_open <= 1'b0;
      if (cycles - slide_start > slide_worst) begin
        slide_worst <= cycles - slide_start;
      end
    end
  end

  // Print the record of every grow when asked
  bit show_records;
  logic [8:0] grow_issued;
  logic [8:0][GROWN_W-1:0] grow_values;

  initial begin
    show_records = $test$plusargs("records");
  end

  always_ff @(posedge core_clk) begin
    grow_issued <= {grow_issued[7:0], cmd_valid && cmd_op == OP_GROW};
    grow_values <= {grow_values[7:0], cmd_value};
    if (show_records && grow_issued[7]) begin
      $display("REC %0d step %0d kind %0d absorb %0d a %03x b %03x", grow_values[7], red_step, red_kind,
               red_absorb, red_node_a, red_node_b);
    end
  end

  // Report where a window is abandoned
  always_ff @(posedge core_clk) begin
    if (core_rst_n && u_controller.overflow && u_controller.state.name() == "S_CM_START") begin
      $display("window abandoned at cycle %0d: record kind %0d node a %03x node b %03x", cycles,
               u_controller.rec_kind, u_controller.rec_node_a, u_controller.rec_node_b);
    end
  end

  string previous_state;
  logic previous_overflow;

  always_ff @(posedge core_clk) begin
    previous_state <= u_controller.state.name();
    previous_overflow <= u_controller.overflow;
    if (core_rst_n && u_controller.overflow && !previous_overflow) begin
      $display("abandon flag set in state %s at cycle %0d", previous_state, cycles);
    end
  end

  always_ff @(posedge core_clk) begin
    if (show_states && u_controller.state.name() != "S_READ_WAIT" && u_controller.state.name() != "S_REC_WAIT") begin
      $display("STATE %0d %s head %03x fetch %03x label %0d next %03x tree %03x mate %03x pos %03x",
               cycles, u_controller.state.name(), u_controller.list_head, u_controller.fetch.ident,
               u_controller.fetch.label, u_controller.fetch.next, u_controller.fetch.tree,
               u_controller.fetch.mate, u_controller.fetch.pos);
    end
  end

  always_ff @(posedge core_clk) begin
    if (show_commands && cmd_valid && cmd_op != OP_READ_RECORD && cmd_op != OP_READ_VERTEX
        && cmd_op != OP_READ_CORRECTION && cmd_op != OP_WRITE_RECORD0 && cmd_op != OP_WRITE_RECORD1
        && cmd_op != OP_FIND_LINK) begin
      $display("CMD %0d %03x %03x %03x %03x", cmd_op, cmd_node, cmd_arg, cmd_value, cmd_addr);
    end
  end

  // Check every committed word
  assign commit_ready = 1'b1;

  always_ff @(posedge core_clk) begin
    if (core_rst_n && commit_valid && commit_ready) begin
      if (words_seen >= expected.size()) begin
        $error("word %0d is extra: %h", words_seen, commit_word);
        errors <= errors + 1;
      end else if (commit_word !== expected[words_seen]) begin
        $error("word %0d: got %h, expected %h", words_seen, commit_word, expected[words_seen]);
        errors <= errors + 1;
      end
      if (words_seen < counts.size()) begin
        if (commit_word[CORR_W-1:CORR_COUNT_LSB] !== {31'd0, counts[words_seen]}) begin
          $error("word %0d: count %0d in bits 96:91 with %h above, expected %0d", words_seen,
                 commit_word[CORR_COUNT_LSB +: COUNT_W], commit_word[CORR_W-1:CORR_COUNT_LSB+COUNT_W],
                 counts[words_seen]);
          errors <= errors + 1;
        end else if (counts[words_seen] != 0) begin
          counted_words <= counted_words + 1;
          counted_overflow_words <= counted_overflow_words + int'(commit_word[CORR_OVERFLOW_BIT]);
        end
      end
      words_seen <= words_seen + 1;
    end
  end

  // Ingress: defects are differences of outcomes
  int beat_index = 0;
  logic [MAX_VERTICES-1:0] previous_outcomes = '0;

  always_ff @(posedge core_clk) begin
    if (core_rst_n && round_valid && round_ready) begin
      beat_index <= beat_index + 1;
      previous_outcomes <= beats[beat_index][SYN_LAST_BIT] ? '0 : beats[beat_index][MAX_VERTICES-1:0];
    end
  end

  logic feeding;

  always_comb begin
    round_valid = feeding && (beat_index < beats.size());
    round_defects = '0;
    round_tag = '0;
    round_last = 1'b0;
    round_count = '0;
    if (round_valid) begin
      round_defects = beats[beat_index][MAX_VERTICES-1:0] ^ previous_outcomes;
      round_tag = beats[beat_index][SYN_TAG_LSB +: TAG_W];
      round_last = beats[beat_index][SYN_LAST_BIT];
      round_count = defect_count(round_defects);
    end
  end

  initial begin
    late_errors = 0;
    feeding = 1'b0;
    apply_req = 1'b0;
    ring_in = '0;
    ring_shift = 1'b0;
    ring_frozen = 1'b0;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "directed_pair";
    end
    if (!$value$plusargs("dir=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    read_case();
    form_counts();
    $display("case %s: %0d beats, %0d words, %0d ring stages, table limit %0d",
             case_name, beats.size(), expected.size(), ring_values.size(), LIMIT);

    // Reset both domains
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Shift the weights in and apply them
    if (ring_values.size() != 0) begin
      if (ring_values.size() != RING_STAGES) begin
        $fatal(1, "ring file has %0d stages, %0d expected", ring_values.size(), RING_STAGES);
      end
      foreach (ring_values[index]) begin
        @(negedge ring_clk);
        ring_in = ring_values[index];
        ring_shift = 1'b1;
      end
      @(negedge ring_clk);
      ring_shift = 1'b0;
      ring_frozen = 1'b1;
      repeat (4) @(negedge ring_clk);
      @(negedge core_clk);
      apply_req = 1'b1;
      wait (apply_ack);
      @(negedge core_clk);
      apply_req = 1'b0;
      wait (!apply_ack);
      repeat (4) @(negedge ring_clk);
      ring_frozen = 1'b0;
      $display("weights applied");
    end

    // Feed the beats and wait for every word
    @(negedge core_clk);
    feeding = 1'b1;
    while (words_seen < expected.size() && cycles < CYCLE_LIMIT) begin
      @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
    if (words_seen < expected.size()) begin
      $error("timeout after %0d cycles: %0d of %0d words", cycles, words_seen, expected.size());
      late_errors = 1;
    end
    $display("case %s: %0d words checked, %0d errors, %0d cycles, worst slide %0d cycles, %0d counts above 0 (%0d with overflow)",
             case_name, words_seen, errors + late_errors, cycles, slide_worst, counted_words, counted_overflow_words);
    if (errors + late_errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s", case_name);
    end
    $finish;
  end

endmodule
