// Committer unit test

module tb_committer;
  import qdec_pkg::*;

  localparam int DEPTH = 256;
  localparam int BUFFERED = DEPTH + 2;

  logic              clk = 1'b0;
  logic              raw_rst_n = 1'b0;
  logic              rst_n;
  logic              rst_next_n;
  logic              commit_valid = 1'b0;
  logic              commit_ready;
  logic [CORR_W-1:0] commit_word = '0;
  logic              corr_valid;
  logic              corr_ready = 1'b0;
  logic [CORR_W-1:0] corr_data;

  always #0.5 clk = ~clk;

  qdec_reset_sync u_reset_sync (
    .clk        (clk),
    .test_mode  (1'b0),
    .rst_in_n   (raw_rst_n),
    .rst_out_n  (rst_n),
    .rst_next_n (rst_next_n)
  );

  qdec_committer u_committer (
    .clk          (clk),
    .rst_n        (rst_n),
    .rst_next_n   (rst_next_n),
    .scan_en      (1'b0),
    .commit_valid (commit_valid),
    .commit_ready (commit_ready),
    .commit_word  (commit_word),
    .corr_valid   (corr_valid),
    .corr_ready   (corr_ready),
    .corr_data    (corr_data)
  );

  // Scoreboard
  logic [CORR_W-1:0] expected[$];
  int                errors = 0;
  int                accepted = 0;
  int                delivered = 0;
  int                contended = 0;
  int                valid_percent = 50;
  int                ready_percent = 50;
  bit                drive_random = 1'b1;
  logic [255:0]      written = '0;
  logic              held_valid = 1'b0;
  logic [CORR_W-1:0] held_data = '0;

  function automatic logic [CORR_W-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Check the ports and the SRAM between edges, where every input of the next edge is settled
  always @(negedge clk) begin
    logic [CORR_W-1:0] want;

    if (!rst_n) begin
      if (corr_valid) begin
        $error("corr_valid high while the committer is in reset");
        errors++;
      end
      expected.delete();
      written = '0;
      held_valid = 1'b0;
    end else begin

      // Hold a stalled word until it is taken
      if (held_valid && !(corr_valid && corr_data === held_data)) begin
        $error("stalled word changed or was withdrawn");
        errors++;
      end
      held_valid = corr_valid && !corr_ready;
      held_data = corr_data;

      if (commit_valid && commit_ready) begin
        expected.push_back(commit_word);
        accepted++;
      end

      // Compare delivered words in order
      if (corr_valid && corr_ready) begin
        if ($isunknown(corr_data)) begin
          $error("word %0d has unknown bits", delivered);
          errors++;
        end else if (expected.size() == 0) begin
          $error("word %0d delivered with none expected", delivered);
          errors++;
        end else begin
          want = expected.pop_front();
          if (corr_data !== want) begin
            $error("word %0d is %h, expected %h", delivered, corr_data, want);
            errors++;
          end
        end
        delivered++;
      end

      // Check that no entry is read before it is written or written over before it is read
      if (u_committer.u_flips.enable && u_committer.u_flips.write) begin
        if (written[u_committer.u_flips.address]) begin
          $error("entry %0d written over before it was read", u_committer.u_flips.address);
          errors++;
        end
        written[u_committer.u_flips.address] = 1'b1;
      end else if (u_committer.u_flips.enable) begin
        if (!written[u_committer.u_flips.address]) begin
          $error("entry %0d read before it was written", u_committer.u_flips.address);
          errors++;
        end
        written[u_committer.u_flips.address] = 1'b0;
      end
      if (u_committer.read_request && u_committer.u_flips.write) begin
        contended++;
      end
    end
  end

  // Stop on the first pile of errors
  always @(posedge clk) begin
    if (errors > 20) begin
      $fatal(1, "tb_committer: FAIL, stopped after %0d errors", errors);
    end
  end

  // Drive random traffic on both sides, after the edge that takes a transfer
  bit taken = 1'b0;

  always @(negedge clk) begin
    taken = commit_valid && commit_ready;
  end

  always @(posedge clk) begin
    #0.1;
    if (drive_random) begin
      if (!commit_valid || taken) begin
        commit_valid = ($urandom_range(99) < valid_percent);
        commit_word = random_word();
      end
      corr_ready = ($urandom_range(99) < ready_percent);
    end
  end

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
      $error("%0d words still expected after %0d cycles", expected.size(), cycles);
      errors++;
    end
    #0.1;
  endtask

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
    $display("tb_committer: reset");
    wait_cycles(8);
    #0.2;
    raw_rst_n = 1'b1;
    wait_cycles(6);

    // Random traffic with random backpressure
    $display("tb_committer: random traffic");
    wait_cycles(4000);

    // Long stalls on the port
    $display("tb_committer: long stalls");
    for (int burst = 0; burst < 20; burst++) begin
      ready_percent = ($urandom_range(1) == 0) ? 2 : 95;
      wait_cycles($urandom_range(400, 50));
    end
    drive_random = 1'b0;
    commit_valid = 1'b0;
    corr_ready = 1'b1;
    drain();
    $display("tb_committer: %0d words in, %0d out, %0d contended cycles", accepted, delivered, contended);

    // Fill while the port takes nothing
    $display("tb_committer: fill");
    corr_ready = 1'b0;
    fill_start = accepted;
    commit_valid = 1'b1;
    commit_word = random_word();
    stall = 0;
    while (stall < 100) begin
      @(posedge clk);
      #0.1;
      if (taken) begin
        commit_word = random_word();
        stall = 0;
      end else begin
        stall++;
      end
    end
    if (accepted - fill_start != BUFFERED) begin
      $error("fill took %0d words, expected %0d", accepted - fill_start, BUFFERED);
      errors++;
    end

    // Write and read at full rate
    $display("tb_committer: full-rate traffic");
    valid_percent = 100;
    ready_percent = 100;
    drive_random = 1'b1;
    wait_cycles(2000);
    drive_random = 1'b0;
    commit_valid = 1'b0;
    corr_ready = 1'b1;
    drain();

    // Reset in mid-traffic, then take a word in the first cycle after it ends
    $display("tb_committer: resets in traffic");
    valid_percent = 60;
    ready_percent = 40;
    drive_random = 1'b1;
    for (int trial = 0; trial < 40; trial++) begin
      wait_cycles($urandom_range(300, 20));
      pulse_reset(3 + $urandom_range(5));
      @(negedge clk);
      while (!rst_n) @(negedge clk);
      if (!commit_ready) begin
        $error("commit_ready low in the first cycle after reset");
        errors++;
      end
      @(posedge clk);
      #0.1;
    end
    drive_random = 1'b0;
    commit_valid = 1'b0;
    corr_ready = 1'b1;
    drain();

    // Finish
    $display("tb_committer: %0d words in, %0d out, %0d contended cycles", accepted, delivered, contended);
    if (errors != 0) begin
      $fatal(1, "tb_committer: FAIL, %0d errors", errors);
    end
    $display("tb_committer: PASS");
    $finish;
  end

endmodule
