// Ring control and apply handshake unit test

module tb_ring_ctrl;

  localparam int TILES = 8;
  localparam int DEFAULT_SET = -1;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_raw_n = 1'b0;
  logic ring_raw_n = 1'b0;
  logic core_reset_n;
  logic ring_reset_n;
  logic ring_reset_next_n;
  logic ring_shift = 1'b0;
  logic ring_apply = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_ready;
  logic ring_done;
  logic [1:0] tile_ring_rst_n;
  logic tile_shift;
  logic tile_capture;
  logic ring_frozen;
  logic apply_req;
  logic apply_req_seen;
  logic apply_ack = 1'b0;

  // Run the ring clock a little off 20 ns, so that its phase against the core clock drifts
  always #0.5 core_clk = ~core_clk;
  always #10.0173 ring_clk = ~ring_clk;

  qdec_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .test_mode  (1'b0),
    .rst_in_n   (core_raw_n),
    .rst_out_n  (core_reset_n),
    .rst_next_n ()
  );

  qdec_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .test_mode  (1'b0),
    .rst_in_n   (ring_raw_n),
    .rst_out_n  (ring_reset_n),
    .rst_next_n (ring_reset_next_n)
  );

  qdec_ring_ctrl u_ring_ctrl (
    .clk          (ring_clk),
    .rst_n        (ring_reset_n),
    .rst_next_n   (ring_reset_next_n),
    .ring_shift   (ring_shift),
    .ring_apply   (ring_apply),
    .ring_capture (ring_capture),
    .ring_ready   (ring_ready),
    .ring_done    (ring_done),
    .tile_rst_n   (tile_ring_rst_n),
    .tile_shift   (tile_shift),
    .tile_capture (tile_capture),
    .ring_frozen  (ring_frozen),
    .apply_req    (apply_req),
    .apply_ack    (apply_ack)
  );

  qdec_sync u_apply_req_sync (
    .clk   (core_clk),
    .rst_n (core_reset_n),
    .d     (apply_req),
    .q     (apply_req_seen)
  );

  // Bookkeeping of the models and the checks
  int   errors = 0;
  int   ring_set = 0;
  int   expected_set = 0;
  int   tile_set = DEFAULT_SET;
  int   copies = 0;
  int   copies_since_accept = 0;
  int   applies = 0;
  int   dones = 0;
  bit   core_reset_since_copy = 1'b0;
  bit   host_shifting = 1'b1;

  // Model the controller: apply at a slide boundary only if the request reads 1
  // and the acknowledge is 0. The model and the checks below act on the falling
  // edge, between the edges of the logic they watch.
  logic       tile_core_reset_n;
  logic [2:0] apply_pipe = '0;
  int         boundary_countdown = 20;
  int         boundary_most = 150;

  always @(posedge core_clk) begin
    tile_core_reset_n <= core_reset_n;
  end

  always @(negedge core_clk) begin
    if (!tile_core_reset_n) begin
      apply_pipe[2] = 1'b0;
    end else begin
      apply_pipe[2] = apply_pipe[1];
    end
    if (!core_reset_n) begin
      apply_ack = 1'b0;
      apply_pipe[1:0] = '0;
      boundary_countdown = $urandom_range(boundary_most, 10);
    end else begin
      apply_pipe[1:0] = {apply_pipe[0], 1'b0};
      if (apply_ack && !apply_req_seen) begin
        apply_ack = 1'b0;
      end
      if (boundary_countdown == 0) begin
        boundary_countdown = $urandom_range(boundary_most, 10);
        if (apply_req_seen && !apply_ack) begin
          apply_pipe[0] = 1'b1;
          apply_ack = 1'b1;
        end
      end else begin
        boundary_countdown--;
      end
    end
  end

  // Model the tiles: each has its own wire delay and synchronizer of the frozen flag
  real        tile_delay[TILES];
  logic [TILES-1:0] frozen_at_tile = '0;
  logic [TILES-1:0] frozen_seen;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    always @(ring_frozen) begin
      frozen_at_tile[tile] <= #(tile_delay[tile]) ring_frozen;
    end

    qdec_sync u_frozen_sync (
      .clk   (core_clk),
      .rst_n (tile_core_reset_n),
      .d     (frozen_at_tile[tile]),
      .q     (frozen_seen[tile])
    );
  end

  // Copy the ring into the working weights, and check that every tile copies the same frozen set
  always @(negedge core_clk) begin
    if (!tile_core_reset_n) begin
      tile_set = DEFAULT_SET;
      core_reset_since_copy = 1'b1;
    end else if (apply_pipe[2]) begin
      if (frozen_seen != '1) begin
        $error("apply reached the tiles with frozen seen as %b", frozen_seen);
        errors++;
      end
      if (!ring_frozen) begin
        $error("apply reached the tiles after the ring unfroze");
        errors++;
      end
      tile_set = ring_set;
      copies++;
      copies_since_accept++;
      core_reset_since_copy = 1'b0;
    end
  end

  // Model the tiles' own register of their ring reset, behind which a tile takes shifts
  logic tile_ring_reset_n;

  always @(posedge ring_clk) begin
    tile_ring_reset_n <= &tile_ring_rst_n;
  end

  // Model the ring content and check the ring ports between ring edges
  always @(negedge ring_clk) begin
    if ((tile_shift || tile_capture) && tile_ring_reset_n !== 1'b1) begin
      $error("shift or capture passed to tiles still in reset");
      errors++;
    end
    if (tile_shift) begin
      if (ring_frozen) begin
        $error("ring shifted while frozen");
        errors++;
      end
      ring_set++;
    end
    if (ring_apply && ring_ready) begin
      expected_set = ring_set;
      copies_since_accept = 0;
      applies++;
    end
    if ((tile_shift || tile_capture) && !ring_ready) begin
      $error("shift or capture passed while not ready");
      errors++;
    end
    if (!ring_reset_n && ring_ready) begin
      $error("ring_ready high while the ring control is in reset");
      errors++;
    end
  end

  // Drive random shifts and captures from the host
  always @(posedge ring_clk) begin
    #0.1;
    ring_shift = host_shifting && ($urandom_range(3) == 0);
    ring_capture = ($urandom_range(15) == 0);
  end

  // Check each completed apply
  always @(posedge ring_done) begin
    dones++;
    if (copies_since_accept == 0) begin
      $error("ring_done rose with no copy since the apply");
      errors++;
    end else if (!core_reset_since_copy && tile_set != expected_set) begin
      $error("tiles hold set %0d, expected %0d", tile_set, expected_set);
      errors++;
    end
  end

  // Stop on the first pile of errors
  always @(posedge ring_clk) begin
    if (errors > 20) begin
      $fatal(1, "tb_ring_ctrl: FAIL, stopped after %0d errors", errors);
    end
  end

  task automatic randomize_tiles();
    for (int tile = 0; tile < TILES; tile++) begin
      tile_delay[tile] = $urandom_range(900) / 1000.0;
    end
  endtask

  // Hold an apply from the host until it is accepted, as early as the ring allows
  task automatic start_apply();
    int waited;
    waited = 0;
    @(posedge ring_clk);
    #0.1;
    ring_apply = 1'b1;
    @(negedge ring_clk);
    while (!ring_ready && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_ready) begin
      $error("ring never became ready");
      errors++;
    end
    @(posedge ring_clk);
    #0.1;
    ring_apply = 1'b0;
  endtask

  // Wait until the ring unfreezes
  task automatic wait_ready(string what);
    int waited;
    waited = 0;
    @(negedge ring_clk);
    while (!ring_ready && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_ready) begin
      $error("%s: ring stayed frozen", what);
      errors++;
    end
  endtask

  // Run one clean apply and check it when ring_done rises. The next apply is
  // then held from the host at once, so it meets the tail of this handshake.
  task automatic clean_apply(string what);
    int waited;
    waited = 0;
    start_apply();
    @(negedge ring_clk);
    while (!ring_done && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_done) begin
      $error("%s: ring_done never rose", what);
      errors++;
    end else if (tile_set != expected_set) begin
      $error("%s: tiles hold set %0d, expected %0d", what, tile_set, expected_set);
      errors++;
    end
  endtask

  task automatic pulse(ref logic raw, input real length);
    raw = 1'b0;
    #(length);
    raw = 1'b1;
  endtask

  initial begin
    real offset;
    real ring_length;
    real core_length;

    randomize_tiles();

    // Reset both domains
    $display("tb_ring_ctrl: reset");
    #200;
    core_raw_n = 1'b1;
    ring_raw_n = 1'b1;
    wait_ready("first release");

    // Clean applies
    $display("tb_ring_ctrl: clean applies");
    for (int trial = 0; trial < 20; trial++) begin
      randomize_tiles();
      clean_apply("clean");
    end

    // Ring reset at each point of the handshake, at the specified and at the shortest length
    $display("tb_ring_ctrl: ring reset sweep");
    for (int trial = 0; trial < 240; trial++) begin
      randomize_tiles();
      offset = (trial % 120) * 3.37;
      ring_length = (trial < 120) ? 100.0 : 61.0;
      start_apply();
      #(offset);
      pulse(ring_raw_n, ring_length);
      wait_ready("after ring reset");
      clean_apply("recovery from ring reset");
    end

    // Core reset at each point of the handshake
    $display("tb_ring_ctrl: core reset sweep");
    for (int trial = 0; trial < 240; trial++) begin
      randomize_tiles();
      offset = (trial % 120) * 3.37;
      core_length = (trial < 120) ? 100.0 : 3.2;
      start_apply();
      #(offset);
      pulse(core_raw_n, core_length);
      wait_ready("after core reset");
      clean_apply("recovery from core reset");
    end

    // Both resets, at independent points and lengths
    $display("tb_ring_ctrl: both resets");
    for (int trial = 0; trial < 120; trial++) begin
      randomize_tiles();
      start_apply();
      offset = $urandom_range(400);
      ring_length = 61.0 + $urandom_range(100);
      core_length = 3.2 + $urandom_range(100);
      fork
        begin
          #(offset);
          pulse(ring_raw_n, ring_length);
        end
        begin
          #($urandom_range(400));
          pulse(core_raw_n, core_length);
        end
      join
      wait_ready("after both resets");
      clean_apply("recovery from both resets");
    end

    // Finish
    $display("tb_ring_ctrl: %0d applies, %0d copies, %0d done", applies, copies, dones);
    if (errors != 0) begin
      $fatal(1, "tb_ring_ctrl: FAIL, %0d errors", errors);
    end
    $display("tb_ring_ctrl: PASS");
    $finish;
  end

endmodule
