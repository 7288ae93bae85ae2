// Reduction tree unit test

module tb_reduce;
  import qdec_pkg::*;

  localparam int LATENCY = 2;
  localparam int CYCLES = 20000;
  localparam int RECORD_W = GROWN_W + 2 + 1 + 1 + 2 * NODE_W + 2 * OWNER_W + ADDR_W + DATA_W;

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic [NUM_TILES-1:0][GROWN_W-1:0] rd_step;
  logic [NUM_TILES-1:0][1:0]         rd_kind;
  logic [NUM_TILES-1:0]              rd_absorb;
  logic [NUM_TILES-1:0]              rd_busy;
  logic [NUM_TILES-1:0][NODE_W-1:0]  rd_node_a;
  logic [NUM_TILES-1:0][NODE_W-1:0]  rd_node_b;
  logic [NUM_TILES-1:0][OWNER_W-1:0] rd_vert_a;
  logic [NUM_TILES-1:0][OWNER_W-1:0] rd_vert_b;
  logic [NUM_TILES-1:0][ADDR_W-1:0]  rd_edge;
  logic [NUM_TILES-1:0][DATA_W-1:0]  rd_data;
  logic [GROWN_W-1:0]                red_step;
  logic [1:0]                        red_kind;
  logic                              red_absorb;
  logic                              red_busy;
  logic [NODE_W-1:0]                 red_node_a;
  logic [NODE_W-1:0]                 red_node_b;
  logic [OWNER_W-1:0]                red_vert_a;
  logic [OWNER_W-1:0]                red_vert_b;
  logic [ADDR_W-1:0]                 red_edge;
  logic [DATA_W-1:0]                 red_data;

  always #0.5 clk = ~clk;

  qdec_reduce u_reduce (
    .clk        (clk),
    .rst_n      (rst_n),
    .rd_step    (rd_step),
    .rd_kind    (rd_kind),
    .rd_absorb  (rd_absorb),
    .rd_busy    (rd_busy),
    .rd_node_a  (rd_node_a),
    .rd_node_b  (rd_node_b),
    .rd_vert_a  (rd_vert_a),
    .rd_vert_b  (rd_vert_b),
    .rd_edge    (rd_edge),
    .rd_data    (rd_data),
    .red_step   (red_step),
    .red_kind   (red_kind),
    .red_absorb (red_absorb),
    .red_busy   (red_busy),
    .red_node_a (red_node_a),
    .red_node_b (red_node_b),
    .red_vert_a (red_vert_a),
    .red_vert_b (red_vert_b),
    .red_edge   (red_edge),
    .red_data   (red_data)
  );

  localparam int EVENT_W = 2 * NODE_W + 2 * OWNER_W + ADDR_W;
  localparam logic [RECORD_W-1:0] EVENT_MASK = {{(GROWN_W + 4){1'b0}}, {EVENT_W{1'b1}}, {DATA_W{1'b0}}};

  logic [RECORD_W-1:0] expected[$];
  logic [RECORD_W-1:0] compared[$];
  int                  errors = 0;
  int                  checked = 0;
  int                  kind_percent = 30;

  // Rank a record as the primal phase takes it
  function automatic int rank_of(logic [1:0] kind, logic [NODE_W-1:0] node);
    if (kind == KIND_CONFLICT || kind == KIND_LINK) begin
      return 3;
    end
    if (kind == KIND_ZERO) begin
      return node[NODE_W-1] ? 1 : 2;
    end
    return 0;
  endfunction

  // Merge the tiles' records as the tree should
  function automatic logic [RECORD_W-1:0] merge();
    logic [GROWN_W-1:0] step;
    logic [1:0]         kind;
    logic               absorb;
    logic               busy;
    logic [NODE_W-1:0]  node_a;
    logic [NODE_W-1:0]  node_b;
    logic [OWNER_W-1:0] vert_a;
    logic [OWNER_W-1:0] vert_b;
    logic [ADDR_W-1:0]  edge_id;
    logic [DATA_W-1:0]  data;
    bit                 found;
    step = STEP_INFINITE;
    kind = KIND_NONE;
    absorb = 1'b0;
    busy = 1'b0;
    data = '0;
    found = 1'b0;
    {node_a, node_b, vert_a, vert_b, edge_id} = '0;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      if (rd_step[tile] < step) begin
        step = rd_step[tile];
      end
      absorb |= rd_absorb[tile];
      busy |= rd_busy[tile];
      data |= rd_data[tile];
    end

    // Take a conflict or link first, then a zero on a defect node, then a
    // zero on a blossom, each from the lowest tile
    for (int rank = 3; rank >= 1; rank--) begin
      for (int tile = 0; tile < NUM_TILES; tile++) begin
        if (!found && rank_of(rd_kind[tile], rd_node_a[tile]) == rank) begin
          found = 1'b1;
          kind = rd_kind[tile];
          node_a = rd_node_a[tile];
          node_b = rd_node_b[tile];
          vert_a = rd_vert_a[tile];
          vert_b = rd_vert_b[tile];
          edge_id = rd_edge[tile];
        end
      end
    end
    return {step, kind, absorb, busy, node_a, node_b, vert_a, vert_b, edge_id, data};
  endfunction

  // Drive random records after each edge, with many steps at infinity and few events
  always @(posedge clk) begin
    #0.1;
    for (int tile = 0; tile < NUM_TILES; tile++) begin
      rd_step[tile] = ($urandom_range(3) == 0) ? STEP_INFINITE : GROWN_W'($urandom);
      rd_kind[tile] = ($urandom_range(99) < kind_percent) ? 2'($urandom_range(3, 1)) : KIND_NONE;
      rd_absorb[tile] = ($urandom_range(15) == 0);
      rd_busy[tile] = ($urandom_range(15) == 0);
      rd_node_a[tile] = NODE_W'($urandom);
      rd_node_b[tile] = NODE_W'($urandom);
      rd_vert_a[tile] = OWNER_W'($urandom);
      rd_vert_b[tile] = OWNER_W'($urandom);
      rd_edge[tile] = ADDR_W'($urandom);
      rd_data[tile] = ($urandom_range(7) == 0) ? $urandom : '0;
    end
  end

  // Compare the root with the merge of two edges before
  always @(negedge clk) begin
    logic [RECORD_W-1:0] got;
    logic [RECORD_W-1:0] want;
    if (rst_n) begin
      // Leave out the event fields when no tile reports an event
      expected.push_back(merge());
      compared.push_back((rd_kind != '0) ? '1 : ~EVENT_MASK);
      if (expected.size() > LATENCY) begin
        want = expected.pop_front() & compared[0];
        got = {red_step, red_kind, red_absorb, red_busy, red_node_a, red_node_b, red_vert_a, red_vert_b, red_edge, red_data} & compared.pop_front();
        if (got !== want) begin
          if (errors < 10) begin
            $error("root record %h, expected %h", got, want);
          end
          errors++;
        end
        checked++;
      end
    end
  end

  initial begin
    $display("tb_reduce: reset");
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    $display("tb_reduce: random records");
    repeat (CYCLES / 2) @(posedge clk);
    kind_percent = 5;
    repeat (CYCLES / 2) @(posedge clk);

    $display("tb_reduce: %0d records checked", checked);
    if (errors != 0) begin
      $fatal(1, "tb_reduce: FAIL, %0d errors", errors);
    end
    $display("tb_reduce: PASS");
    $finish;
  end

endmodule
