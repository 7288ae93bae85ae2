// Spine latency and round path test

module tb_spine;
  import qdec_pkg::*;
  import qdec_graph_pkg::*;

  localparam logic [DATA_W-1:0] FREE_WORD0 = 32'h00ff_0000;
  localparam logic [DATA_W-1:0] DEFECT_WORD0 = 32'h00ff_5000;
  localparam logic [DATA_W-1:0] FREE_WORD1 = {7'd0, OWNER_NONE, 6'd0, NODE_NONE};
  localparam int COUNT_W = 6;

  logic                         core_clk = 1'b0;
  logic                         ring_clk = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic                         ring_rst_n = 1'b0;
  logic                         syn_valid = 1'b0;
  logic                         syn_ready;
  logic [SYN_W-1:0]             syn_data = '0;
  logic                         corr_valid;
  logic                         corr_ready = 1'b1;
  logic [CORR_W-1:0]            corr_data;
  logic [RING_W-1:0]            ring_out;
  logic                         ring_ready;
  logic                         ring_done;
  logic [TOP_SCAN_CHAINS-1:0]   scan_out;

  // Command for the scripted controller to register at the next edge
  logic                         next_valid = 1'b0;
  logic [3:0]                   next_op = OP_NOP;
  logic [GROWN_W-1:0]           next_value = '0;
  logic [ADDR_W-1:0]            next_addr = '0;
  logic [MAX_VERTICES-1:0]      next_load = '0;

  always #0.5 core_clk = ~core_clk;
  always #10 ring_clk = ~ring_clk;

  qdec_top u_top (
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
    .ring_in      ('0),
    .ring_shift   (1'b0),
    .ring_apply   (1'b0),
    .ring_capture (1'b0),
    .ring_out     (ring_out),
    .ring_ready   (ring_ready),
    .ring_done    (ring_done),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // Count edges, and keep the word that each read must return and the cycle it must return in
  int                cycle = 0;
  int                due[$];
  logic [DATA_W-1:0] due_word[$];
  int                errors = 0;
  int                checked = 0;

  always @(posedge core_clk) begin
    cycle++;
  end

  // Check the root register between edges
  always @(negedge core_clk) begin
    if (due.size() != 0 && due[0] == cycle) begin
      if (u_top.red_data !== due_word[0]) begin
        $error("cycle %0d: red_data %h, expected %h", cycle, u_top.red_data, due_word[0]);
        errors++;
      end
      void'(due.pop_front());
      void'(due_word.pop_front());
      checked++;
    end else if (due.size() != 0 && due[0] == cycle + 1 && u_top.red_data === due_word[0]) begin
      $error("cycle %0d: read data one cycle early", cycle);
      errors++;
    end
  end

  // Set up one command after an edge, for the controller to register at the next edge (cycle t)
  task automatic send_command(logic [3:0] op, logic [ADDR_W-1:0] addr, logic [GROWN_W-1:0] value, logic [MAX_VERTICES-1:0] load);
    @(posedge core_clk);
    #0.1;
    next_valid = 1'b1;
    next_op = op;
    next_addr = addr;
    next_value = value;
    next_load = load;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      send_command(OP_NOP, '0, '0, '0);
    end
  endtask

  // Read one word of a vertex and expect it on red_data CONTROL_RD_LATENCY cycles after cycle t
  task automatic read_vertex(int tile, int vertex, int word, logic [DATA_W-1:0] expected);
    send_command(OP_READ_VERTEX, {3'(tile), 8'(vertex)}, GROWN_W'(word), '0);
    due.push_back(cycle + 1 + CONTROL_RD_LATENCY);
    due_word.push_back(expected);
  endtask

  function automatic logic [DATA_W-1:0] defect_word1(int tile, int vertex);
    return {7'd0, 3'(tile), 6'(vertex), 6'd0, 1'b0, 3'(tile), 6'(vertex)};
  endfunction

  // Rounds expected at the controller and words expected at corr_data, each
  // as {count, last, tag}
  logic [COUNT_W+TAG_W:0] rounds_due[$];
  logic [COUNT_W+TAG_W:0] words_due[$];
  logic [SYN_W-1:0]       previous = '0;
  bit                     counts_seen[2**COUNT_W];
  int                     beats_sent = 0;
  int                     rounds_checked = 0;
  int                     words_checked = 0;
  bit                     beat_taken = 1'b0;

  // Count the defects of the patch's vertices alone
  function automatic logic [COUNT_W-1:0] defect_count(logic [MAX_VERTICES-1:0] defects);
    int count;
    count = 0;
    for (int vertex = 0; vertex < NUM_VERTICES; vertex++) begin
      count += int'(defects[vertex]);
    end
    return COUNT_W'(count);
  endfunction

  // Form each beat's count as the ingress must, and check it at the stand-in and at the port
  always @(negedge core_clk) begin
    logic [COUNT_W+TAG_W:0] round;
    logic [COUNT_W+TAG_W:0] word;

    beat_taken = syn_valid && syn_ready;
    if (beat_taken) begin
      rounds_due.push_back({defect_count(syn_data[MAX_VERTICES-1:0] ^ previous[MAX_VERTICES-1:0]),
                            syn_data[SYN_LAST_BIT], syn_data[SYN_TAG_LSB +: TAG_W]});
      previous = syn_data[SYN_LAST_BIT] ? '0 : syn_data;
      beats_sent++;
    end

    if (u_top.round_valid && u_top.round_ready) begin
      round = {u_top.round_count, u_top.round_last, u_top.round_tag};
      if (rounds_due.size() == 0) begin
        $error("round %0d reached the controller with none expected", rounds_checked);
        errors++;
      end else if (round !== rounds_due[0]) begin
        $error("round %0d at the controller: count %0d, last %0d, tag %h, expected count %0d, last %0d, tag %h",
               rounds_checked, round[TAG_W+1 +: COUNT_W], round[TAG_W], round[TAG_W-1:0],
               rounds_due[0][TAG_W+1 +: COUNT_W], rounds_due[0][TAG_W], rounds_due[0][TAG_W-1:0]);
        errors++;
      end
      if (rounds_due.size() != 0) begin
        words_due.push_back(rounds_due.pop_front());
      end
      counts_seen[u_top.round_count] = 1'b1;
      rounds_checked++;
    end

    if (corr_valid && corr_ready) begin
      if (words_due.size() == 0) begin
        $error("word %0d on corr_data with none expected", words_checked);
        errors++;
      end else begin
        word = words_due.pop_front();
        if (corr_data !== {31'd0, word[TAG_W+1 +: COUNT_W], 1'b0, word[TAG_W:0], 81'd0}) begin
          $error("word %0d on corr_data is %h, expected count %0d in bits 96:91, last %0d, tag %h", words_checked,
                 corr_data, word[TAG_W+1 +: COUNT_W], word[TAG_W], word[TAG_W-1:0]);
          errors++;
        end
      end
      words_checked++;
    end
  end

  // Offer one beat and hold it until it is taken
  task automatic send_beat(logic [SYN_W-1:0] beat);
    syn_valid = 1'b1;
    syn_data = beat;
    do begin
      @(posedge core_clk);
      #0.1;
    end while (!beat_taken);
    syn_valid = 1'b0;
  endtask

  // Give a beat exactly the given outcomes among the patch's vertices, with
  // every outcome bit above the patch and every reserved bit set
  function automatic logic [SYN_W-1:0] patch_beat(int ones, bit last);
    logic [SYN_W-1:0] beat;
    int vertex;
    beat = '1;
    beat[NUM_VERTICES-1:0] = '0;
    beat[SYN_TAG_LSB +: TAG_W] = TAG_W'($urandom);
    beat[SYN_LAST_BIT] = last;
    while (ones > 0) begin
      vertex = $urandom_range(NUM_VERTICES - 1);
      if (!beat[vertex]) begin
        beat[vertex] = 1'b1;
        ones--;
      end
    end
    return beat;
  endfunction

  initial begin
    $display("tb_spine: reset");
    #205;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    idle(20);

    // Put one defect in each tile, at the vertex after its own index so that no word reads 0
    $display("tb_spine: load and clear");
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      send_command(OP_LOAD, {3'(tile), 8'd0}, '0, MAX_VERTICES'(1) << (tile + 1));
    end
    send_command(OP_CLEAR, '0, '0, '0);
    idle(10);

    // Read with idle cycles between, so that an early record would show
    $display("tb_spine: spaced reads");
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      read_vertex(tile, tile + 1, 0, DEFECT_WORD0);
      idle(2);
      read_vertex(tile, tile + 2, 0, FREE_WORD0);
      idle(2);
      read_vertex(tile, tile + 1, 1, defect_word1(tile, tile + 1));
      idle(2);
      read_vertex(tile, tile + 2, 1, FREE_WORD1);
      idle(2);
    end

    // Read back to back in random tile order
    $display("tb_spine: back-to-back reads");
    for (int trial = 0; trial < 64; trial++) begin
      int tile;
      tile = $urandom_range(NUM_TILES - 1);
      if ($urandom_range(1) == 0) begin
        read_vertex(tile, tile + 1, 0, DEFECT_WORD0);
      end else begin
        read_vertex(tile, tile + 1, 1, defect_word1(tile, tile + 1));
      end
    end
    idle(20);

    // Send one-round streams of every count, then a stream of every vertex
    // and two, a stream of two after it, and random streams with corr_ready
    // stalled at random
    $display("tb_spine: defect counts through the top");
    for (int ones = 0; ones <= NUM_VERTICES; ones++) begin
      send_beat(patch_beat(ones, 1'b1));
    end
    begin
      logic [SYN_W-1:0] beat;
      beat = patch_beat(NUM_VERTICES, 1'b0);
      send_beat(beat);
      beat[0] = ~beat[0];
      beat[NUM_VERTICES-1] = ~beat[NUM_VERTICES-1];
      beat[SYN_LAST_BIT] = 1'b1;
      send_beat(beat);
      send_beat(patch_beat(2, 1'b0));
      send_beat(patch_beat(0, 1'b1));
    end
    fork
      begin
        for (int beat = 0; beat < 200; beat++) begin
          send_beat({$urandom, $urandom} & ~(SYN_W'(1) << SYN_LAST_BIT) | (SYN_W'($urandom_range(9) == 0) << SYN_LAST_BIT));
        end
      end
      begin
        repeat (600) begin
          @(posedge core_clk);
          #0.2;
          corr_ready = 1'($urandom_range(1));
        end
        corr_ready = 1'b1;
      end
    join

    // Wait for every word, at most 2,000 cycles, and for any extra one
    for (int waited = 0; waited < 2000 && words_checked < beats_sent; waited++) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);

    $display("tb_spine: %0d reads checked", checked);
    $display("tb_spine: %0d beats, %0d rounds and %0d words checked", beats_sent, rounds_checked, words_checked);
    if (due.size() != 0) begin
      $error("%0d reads never checked", due.size());
      errors++;
    end
    if (rounds_due.size() + words_due.size() != 0) begin
      $error("%0d rounds and %0d words never checked", rounds_due.size(), words_due.size());
      errors++;
    end
    for (int count = 0; count <= NUM_VERTICES; count++) begin
      if (!counts_seen[count]) begin
        $error("no round reached the controller with a count of %0d", count);
        errors++;
      end
    end
    if (errors != 0) begin
      $fatal(1, "tb_spine: FAIL, %0d errors", errors);
    end
    $display("tb_spine: PASS");
    $finish;
  end

endmodule
