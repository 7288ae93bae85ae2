// Ingress and loader unit test

module tb_ingress_loader;
  import qdec_pkg::*;
  import qdec_graph_pkg::*;

  localparam int COUNT_W = 6;
  localparam int HISTORY_COUNT_LSB = 49;
  localparam int ROUND_W = SYN_LAST_BIT + 1 + COUNT_W;
  localparam int DEPTH = 256;
  localparam int BUFFERED = DEPTH + 2;

  logic                    clk = 1'b0;
  logic                    raw_rst_n = 1'b0;
  logic                    rst_n;
  logic                    rst_next_n;
  logic                    syn_valid = 1'b0;
  logic                    syn_ready;
  logic [SYN_W-1:0]        syn_data = '0;
  logic                    history_valid;
  logic                    history_read;
  logic                    history_taken;
  logic [SYN_W-1:0]        history_data;
  logic                    round_valid;
  logic                    round_ready = 1'b0;
  logic [MAX_VERTICES-1:0] round_defects;
  logic [TAG_W-1:0]        round_tag;
  logic                    round_last;
  logic [COUNT_W-1:0]      round_count;

  always #0.5 clk = ~clk;

  qdec_reset_sync u_reset_sync (
    .clk        (clk),
    .test_mode  (1'b0),
    .rst_in_n   (raw_rst_n),
    .rst_out_n  (rst_n),
    .rst_next_n (rst_next_n)
  );

  qdec_ingress u_ingress (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_next_n    (rst_next_n),
    .syn_valid     (syn_valid),
    .syn_ready     (syn_ready),
    .syn_data      (syn_data),
    .history_valid (history_valid),
    .history_read  (history_read),
    .history_taken (history_taken),
    .history_data  (history_data)
  );

  qdec_loader u_loader (
    .clk           (clk),
    .rst_n         (rst_n),
    .history_valid (history_valid),
    .history_read  (history_read),
    .history_taken (history_taken),
    .history_data  (history_data),
    .round_valid   (round_valid),
    .round_ready   (round_ready),
    .round_defects (round_defects),
    .round_tag     (round_tag),
    .round_last    (round_last),
    .round_count   (round_count)
  );

  // Scoreboard
  logic [ROUND_W-1:0]      expected[$];
  logic [COUNT_W-1:0]      history_counts[$];
  bit                      counts_seen[2**COUNT_W];
  logic [MAX_VERTICES-1:0] previous = '0;
  int                      errors = 0;
  int                      accepted = 0;
  int                      delivered = 0;
  int                      contended = 0;
  int                      history_checked = 0;
  int                      valid_percent = 50;
  int                      ready_percent = 50;
  int                      last_percent = 10;
  bit                      drive_random = 1'b1;
  logic [255:0]            written = '0;

  // Count the defects of the patch's vertices alone
  function automatic logic [COUNT_W-1:0] defect_count(logic [MAX_VERTICES-1:0] defects);
    int count;
    count = 0;
    for (int vertex = 0; vertex < NUM_VERTICES; vertex++) begin
      count += int'(defects[vertex]);
    end
    return COUNT_W'(count);
  endfunction

  function automatic logic [SYN_W-1:0] random_beat();
    logic [SYN_W-1:0] beat;
    beat = {$urandom, $urandom};
    beat[SYN_LAST_BIT] = ($urandom_range(99) < last_percent);
    return beat;
  endfunction

  // Check the ports and the SRAM between edges, where every input of the next edge is settled
  always @(negedge clk) begin
    logic [ROUND_W-1:0] round;
    logic [ROUND_W-1:0] want;
    logic [MAX_VERTICES-1:0] defects;
    logic [COUNT_W-1:0] count;

    if (!rst_n) begin
      if (syn_ready) begin
        $error("syn_ready high while the ingress is in reset");
        errors++;
      end
      expected.delete();
      history_counts.delete();
      previous = '0;
      written = '0;
    end else begin

      // Model the defect forming
      if (syn_valid && syn_ready) begin
        defects = syn_data[MAX_VERTICES-1:0] ^ previous;
        count = defect_count(defects);
        expected.push_back({count, syn_data[SYN_LAST_BIT], syn_data[SYN_TAG_LSB +: TAG_W], defects});
        history_counts.push_back(count);
        previous = syn_data[SYN_LAST_BIT] ? '0 : syn_data[MAX_VERTICES-1:0];
        accepted++;
      end

      // Compare delivered rounds in order
      if (round_valid && round_ready) begin
        round = {round_count, round_last, round_tag, round_defects};
        if ($isunknown(round)) begin
          $error("round %0d has unknown bits: %h", delivered, round);
          errors++;
        end else if (expected.size() == 0) begin
          $error("round %0d delivered with none expected", delivered);
          errors++;
        end else begin
          want = expected.pop_front();
          if (round !== want) begin
            $error("round %0d is %h, expected %h", delivered, round, want);
            errors++;
          end
          counts_seen[round_count] = 1'b1;
        end
        delivered++;
      end

      // Check that no entry is read before it is written or written over before it is read
      if (u_ingress.u_history.enable && u_ingress.u_history.write) begin
        if (history_counts.size() == 0) begin
          $error("history written with no beat taken");
          errors++;
        end else begin
          count = history_counts.pop_front();
          history_checked++;
          if (u_ingress.u_history.write_data[HISTORY_COUNT_LSB +: COUNT_W] !== count) begin
            $error("entry %0d holds count %0d in bits 54:49, expected %0d", u_ingress.u_history.address,
                   u_ingress.u_history.write_data[HISTORY_COUNT_LSB +: COUNT_W], count);
            errors++;
          end
        end
        if (written[u_ingress.u_history.address]) begin
          $error("entry %0d written over before it was read", u_ingress.u_history.address);
          errors++;
        end
        written[u_ingress.u_history.address] = 1'b1;
      end else if (u_ingress.u_history.enable) begin
        if (!written[u_ingress.u_history.address]) begin
          $error("entry %0d read before it was written", u_ingress.u_history.address);
          errors++;
        end
        written[u_ingress.u_history.address] = 1'b0;
      end
      if (history_read && history_valid && u_ingress.u_history.write) begin
        contended++;
      end
    end
  end

  // Drive random traffic on both sides, after the edge that takes a transfer
  bit taken = 1'b0;

  always @(negedge clk) begin
    taken = syn_valid && syn_ready;
  end

  always @(posedge clk) begin
    #0.1;
    if (drive_random) begin
      if (!syn_valid || taken) begin
        syn_valid = ($urandom_range(99) < valid_percent);
        syn_data = random_beat();
      end
      round_ready = ($urandom_range(99) < ready_percent);
    end
  end

  // Offer one beat and hold it until it is taken
  task automatic send_beat(logic [SYN_W-1:0] beat);
    syn_valid = 1'b1;
    syn_data = beat;
    do begin
      @(posedge clk);
      #0.1;
    end while (!taken);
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

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic drain();
    int idle;
    int cycles;
    idle = 0;
    cycles = 0;
    while (idle < 20 && cycles < 10000) begin
      @(posedge clk);
      idle = (expected.size() == 0) ? idle + 1 : 0;
      cycles++;
    end
    if (idle < 20) begin
      $error("%0d rounds still expected after %0d cycles", expected.size(), cycles);
      errors++;
    end
    #0.1;
  endtask

  // Stop on the first pile of errors
  always @(posedge clk) begin
    if (errors > 20) begin
      $fatal(1, "tb_ingress_loader: FAIL, stopped after %0d errors", errors);
    end
  end

  task automatic pulse_reset(int cycles);
    #0.2;
    raw_rst_n = 1'b0;
    #(cycles * 1.0);
    raw_rst_n = 1'b1;
  endtask

  initial begin
    int fill_start;
    int stall;

    // Reset
    $display("tb_ingress_loader: reset");
    wait_cycles(8);
    #0.2;
    raw_rst_n = 1'b1;
    wait_cycles(6);

    // Random streams with last-round beats
    $display("tb_ingress_loader: random traffic");
    wait_cycles(4000);
    drive_random = 1'b0;
    syn_valid = 1'b0;
    round_ready = 1'b1;
    drain();
    $display("tb_ingress_loader: %0d beats, %0d rounds, %0d contended cycles", accepted, delivered, contended);

    // Close the stream, then send one-round streams of every count
    $display("tb_ingress_loader: counts 0 to %0d", NUM_VERTICES);
    round_ready = 1'b1;
    send_beat(random_beat() | (SYN_W'(1) << SYN_LAST_BIT));
    for (int ones = 0; ones <= NUM_VERTICES; ones++) begin
      send_beat(patch_beat(ones, 1'b1));
    end

    // Send a stream of every vertex and then two, and a stream of two after it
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
    drain();

    // Fill the history while the controller takes nothing
    $display("tb_ingress_loader: fill");
    round_ready = 1'b0;
    fill_start = accepted;
    syn_valid = 1'b1;
    stall = 0;
    while (stall < 100) begin
      @(posedge clk);
      #0.1;
      if (taken) begin
        syn_data = random_beat();
        stall = 0;
      end else begin
        stall++;
      end
    end
    if (accepted - fill_start != BUFFERED) begin
      $error("fill took %0d beats, expected %0d", accepted - fill_start, BUFFERED);
      errors++;
    end

    // Read and write at full rate on both sides
    $display("tb_ingress_loader: full-rate traffic");
    valid_percent = 100;
    ready_percent = 100;
    drive_random = 1'b1;
    wait_cycles(2000);
    drive_random = 1'b0;
    syn_valid = 1'b0;
    round_ready = 1'b1;
    drain();
    $display("tb_ingress_loader: %0d contended cycles so far", contended);

    // Reset in mid-traffic, then offer a beat in the first cycle after it ends
    $display("tb_ingress_loader: resets in traffic");
    drive_random = 1'b1;
    valid_percent = 80;
    ready_percent = 50;
    for (int trial = 0; trial < 40; trial++) begin
      wait_cycles($urandom_range(300, 20));
      drive_random = 1'b0;
      syn_valid = 1'b1;
      syn_data = random_beat();
      pulse_reset(3 + $urandom_range(5));
      @(negedge clk);
      while (!rst_n) @(negedge clk);
      if (!syn_ready) begin
        $error("syn_ready low in the first cycle after reset");
        errors++;
      end
      @(posedge clk);
      #0.1;
      drive_random = 1'b1;
    end
    drive_random = 1'b0;
    syn_valid = 1'b0;
    round_ready = 1'b1;
    drain();

    // Finish
    if (expected.size() != 0) begin
      $error("%0d rounds never delivered", expected.size());
      errors++;
    end
    for (int count = 0; count <= NUM_VERTICES; count++) begin
      if (!counts_seen[count]) begin
        $error("no round delivered with a count of %0d", count);
        errors++;
      end
    end
    $display("tb_ingress_loader: %0d beats, %0d rounds, %0d contended cycles", accepted, delivered, contended);
    $display("tb_ingress_loader: %0d history counts checked", history_checked);
    if (errors != 0) begin
      $fatal(1, "tb_ingress_loader: FAIL, %0d errors", errors);
    end
    $display("tb_ingress_loader: PASS");
    $finish;
  end

endmodule
