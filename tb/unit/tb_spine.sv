// Spine latency test

module tb_spine;
  import qdec_pkg::*;
  import qdec_graph_pkg::*;

  localparam logic [DATA_W-1:0] FREE_WORD0 = 32'h00ff_0000;
  localparam logic [DATA_W-1:0] DEFECT_WORD0 = 32'h00ff_5000;
  localparam logic [DATA_W-1:0] FREE_WORD1 = {7'd0, OWNER_NONE, 6'd0, NODE_NONE};

  logic                         core_clk = 1'b0;
  logic                         ring_clk = 1'b0;
  logic                         core_rst_n = 1'b0;
  logic                         ring_rst_n = 1'b0;
  logic                         syn_ready;
  logic                         corr_valid;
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
    .syn_valid    (1'b0),
    .syn_ready    (syn_ready),
    .syn_data     ('0),
    .corr_valid   (corr_valid),
    .corr_ready   (1'b0),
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

    $display("tb_spine: %0d reads checked", checked);
    if (due.size() != 0) begin
      $error("%0d reads never checked", due.size());
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "tb_spine: FAIL, %0d errors", errors);
    end
    $display("tb_spine: PASS");
    $finish;
  end

endmodule
