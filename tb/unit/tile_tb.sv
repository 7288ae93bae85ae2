// Tile unit testbench

module tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import qdec_pkg::*;
  import qdec_graph_pkg::*;

  localparam int TILES = 3;
  localparam int POINTER_W = NODE_W + OWNER_W;
  localparam int POINTER_GROUP = (NUM_VERTICES + LINK_PHASES - 1) / LINK_PHASES;
  localparam int POINTER_LINK_W = POINTER_GROUP * POINTER_W;
  localparam int STAGES = TILES * (NUM_EDGES + 1);
  localparam logic [EDGE_W-1:0] PEDGE_NONE = 8'hff;

  typedef struct packed {
    logic [GROWN_W-1:0] step;
    logic [1:0]         kind;
    logic               absorb;
    logic               busy;
    logic [NODE_W-1:0]  node_a;
    logic [NODE_W-1:0]  node_b;
    logic [OWNER_W-1:0] vert_a;
    logic [OWNER_W-1:0] vert_b;
    logic [ADDR_W-1:0]  edge_ref;
    logic [DATA_W-1:0]  data;
  } record_t;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n;
  logic ring_rst_n;

  always #0.5 core_clk = !core_clk;
  always #3 ring_clk = !ring_clk;

  // broadcast
  logic                    bc_valid;
  logic [3:0]              bc_op;
  logic [NODE_W-1:0]       bc_node;
  logic [NODE_W-1:0]       bc_arg;
  logic [GROWN_W-1:0]      bc_value;
  logic [ADDR_W-1:0]       bc_addr;
  logic [NUM_VERTICES-1:0] bc_load;

  // ring
  logic [RING_W-1:0]       ring_in;
  logic                    ring_shift;
  logic                    ring_frozen;
  logic [TILES:0][RING_W-1:0] ring_chain;

  // per tile
  record_t [TILES-1:0]                           record;
  logic [TILES-1:0][NUM_VERTICES*SAT_W-1:0]      grown_link;
  logic [TILES-1:0][NUM_VERTICES*SPEED_W-1:0]    speed_link;
  logic [TILES-1:0][POINTER_LINK_W-1:0]          west_pointer;
  logic [TILES-1:0][POINTER_LINK_W-1:0]          east_pointer;
  logic [TILES-1:0][NUM_CROSS_EDGES-1:0]         cross_link;
  logic [TILES-1:0]                              push_link;
  logic [TILES-1:0][VERTEX_W:0]                  east_token;
  logic [TILES-1:0][7:0]                         west_token;
  logic [TILES-1:0][TILE_SCAN_CHAINS-1:0]        scan_out;

  int failures = 0;
  int checks = 0;
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // three tiles in a ring, east port of tile t facing west port of t+1
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int EAST = (t + 1) % TILES;
    localparam int WEST = (t + TILES - 1) % TILES;

    qdec_tile u_tile (
      .core_clk(core_clk),
      .ring_clk(ring_clk),
      .core_rst_n(core_rst_n),
      .ring_rst_n(ring_rst_n),
      .tile_id(3'(t)),
      .bc_valid(bc_valid),
      .bc_op(bc_op),
      .bc_node(bc_node),
      .bc_arg(bc_arg),
      .bc_value(bc_value),
      .bc_addr(bc_addr),
      .bc_load(bc_load),
      .rd_step(record[t].step),
      .rd_kind(record[t].kind),
      .rd_absorb(record[t].absorb),
      .rd_busy(record[t].busy),
      .rd_node_a(record[t].node_a),
      .rd_node_b(record[t].node_b),
      .rd_vert_a(record[t].vert_a),
      .rd_vert_b(record[t].vert_b),
      .rd_edge(record[t].edge_ref),
      .rd_data(record[t].data),
      .west_grown_out(grown_link[t]),
      .west_speed_out(speed_link[t]),
      .west_ptr_out(west_pointer[t]),
      .west_cross_in(cross_link[WEST]),
      .west_push_in(push_link[WEST]),
      .west_ptr_in(east_pointer[WEST]),
      .west_token_in(east_token[WEST]),
      .west_token_out(west_token[t]),
      .east_grown_in(grown_link[EAST]),
      .east_speed_in(speed_link[EAST]),
      .east_ptr_in(west_pointer[EAST]),
      .east_cross_out(cross_link[t]),
      .east_push_out(push_link[t]),
      .east_ptr_out(east_pointer[t]),
      .east_token_out(east_token[t]),
      .east_token_in(west_token[EAST]),
      .ring_in(ring_chain[t]),
      .ring_out(ring_chain[t+1]),
      .ring_shift(ring_shift),
      .ring_capture(1'b0),
      .ring_frozen(ring_frozen),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in('0),
      .scan_out(scan_out[t])
    );
  end

  assign ring_chain[0] = ring_in;

  // graph lookups
  function automatic int space_edge(input int a, input int b);
    for (int e = 0; e < NUM_LOCAL_EDGES; e++) begin
      if (EDGE_KIND[e] == EDGE_KIND_SPACE) begin
        if ((EDGE_U[e] == 8'(a) && EDGE_V[e] == 8'(b)) || (EDGE_U[e] == 8'(b) && EDGE_V[e] == 8'(a))) begin
          return e;
        end
      end
    end
    return -1;
  endfunction

  function automatic int forward_edge(input logic [1:0] kind, input int u);
    for (int e = NUM_LOCAL_EDGES; e < NUM_EDGES; e++) begin
      if (EDGE_KIND[e] == kind && EDGE_U[e] == 8'(u)) begin
        return e;
      end
    end
    return -1;
  endfunction

  function automatic bit has_boundary(input int vertex);
    for (int e = 0; e < NUM_LOCAL_EDGES; e++) begin
      if (EDGE_KIND[e] == EDGE_KIND_BOUNDARY && EDGE_U[e] == 8'(vertex)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic [NUM_VERTICES-1:0] vertex_bit(input int vertex);
    logic [NUM_VERTICES-1:0] flags;
    flags = '0;
    flags[vertex] = 1'b1;
    return flags;
  endfunction

  // give every edge of a tile its own weight
  function automatic int distinct_weight(input int index);
    return 2 + 2 * ((index * 29 + 11) % 126);
  endfunction

  // smallest limit of tile 0 with only this vertex growing from 0
  function automatic int lone_defect_step(input int vertex);
    int smallest;
    smallest = int'(STEP_INFINITE);
    for (int e = 0; e < NUM_EDGES; e++) begin
      if (EDGE_U[e] == 8'(vertex) || (EDGE_KIND[e] == EDGE_KIND_SPACE && EDGE_V[e] == 8'(vertex))) begin
        smallest = (distinct_weight(e) < smallest) ? distinct_weight(e) : smallest;
      end
    end
    return smallest;
  endfunction

  // smallest limit of tile 0 with every vertex growing from 0
  function automatic int all_defects_step();
    int smallest;
    int limit;
    smallest = int'(STEP_INFINITE);
    for (int e = 0; e < NUM_EDGES; e++) begin
      limit = (EDGE_KIND[e] == EDGE_KIND_SPACE) ? distinct_weight(e) / 2 : distinct_weight(e);
      smallest = (limit < smallest) ? limit : smallest;
    end
    return smallest;
  endfunction

  function automatic logic [NODE_W-1:0] defect_node(input int tile, input int vertex);
    return {1'b0, 3'(tile), 6'(vertex)};
  endfunction

  function automatic logic [OWNER_W-1:0] vertex_ref(input int tile, input int vertex);
    return {3'(tile), 6'(vertex)};
  endfunction

  function automatic logic [ADDR_W-1:0] address(input int tile, input int index);
    return {3'(tile), 8'(index)};
  endfunction

  // checks
  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $error("cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_value(input logic [63:0] seen, input logic [63:0] expected, input string what);
    checks++;
    if (seen !== expected) begin
      failures++;
      $error("cycle %0d: %s: got %0h, expected %0h", cycle, what, seen, expected);
    end
  endtask

  // Drive one command before an edge and return with the record of that
  // command, sampled after the 4th edge that follows the registering one.
  task automatic command(input logic [3:0] op, input logic [NODE_W-1:0] node, input logic [NODE_W-1:0] arg,
                         input logic [GROWN_W-1:0] value, input logic [ADDR_W-1:0] addr,
                         output record_t result [TILES]);
    @(negedge core_clk);
    bc_valid = 1'b1;
    bc_op = op;
    bc_node = node;
    bc_arg = arg;
    bc_value = value;
    bc_addr = addr;
    @(negedge core_clk);
    bc_valid = 1'b0;
    bc_op = OP_NOP;
    repeat (TILE_RD_LATENCY) @(negedge core_clk);
    for (int t = 0; t < TILES; t++) begin
      result[t] = record[t];
    end
  endtask

  task automatic load_defects(input int tile, input logic [NUM_VERTICES-1:0] defects);
    record_t ignored [TILES];
    bc_load = defects;
    command(OP_LOAD, '0, '0, '0, address(tile, 0), ignored);
  endtask

  task automatic read_vertex(input int tile, input int vertex, input int word, output logic [DATA_W-1:0] data);
    record_t result [TILES];
    command(OP_READ_VERTEX, '0, '0, GROWN_W'(word), address(tile, vertex), result);
    data = result[tile].data;
    for (int t = 0; t < TILES; t++) begin
      if (t != tile) begin
        check_value(result[t].data, '0, "rd_data of a tile that is not addressed");
      end
    end
  endtask

  task automatic expect_vertex(input int tile, input int vertex, input logic [GROWN_W-1:0] grown,
                               input logic [SPEED_W-1:0] speed, input logic defect, input logic [EDGE_W-1:0] pedge,
                               input logic [NODE_W-1:0] node, input logic [OWNER_W-1:0] owner, input string what);
    logic [DATA_W-1:0] word0;
    logic [DATA_W-1:0] word1;
    read_vertex(tile, vertex, 0, word0);
    read_vertex(tile, vertex, 1, word1);
    check_value(word0, {8'h00, pedge, 1'b0, defect, speed, grown}, {what, " word 0"});
    check_value(word1, {7'h00, owner, 6'h00, node}, {what, " word 1"});
  endtask

  task automatic misc(input logic [3:0] operation, input logic [ADDR_W-1:0] addr);
    record_t ignored [TILES];
    command(OP_MISC, '0, '0, GROWN_W'(operation), addr, ignored);
  endtask

  task automatic read_correction(input int tile, input int chunk, output logic [DATA_W-1:0] data);
    record_t result [TILES];
    command(OP_READ_CORRECTION, '0, '0, GROWN_W'(chunk), address(tile, 0), result);
    data = result[tile].data;
  endtask

  task automatic correction_bit(input int tile, input int qubit, output logic bit_value);
    logic [DATA_W-1:0] data;
    read_correction(tile, qubit / 32, data);
    bit_value = data[qubit % 32];
  endtask

  task automatic settle();
    repeat (8) @(negedge core_clk);
  endtask

  // Shift a full set of weights into the ring, position 0 being the first
  // stage of tile 0, then freeze the ring.
  task automatic load_ring(input logic [RING_W-1:0] stage_value [STAGES]);
    ring_frozen = 1'b0;
    for (int p = STAGES - 1; p >= 0; p--) begin
      @(negedge ring_clk);
      ring_in = stage_value[p];
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    ring_frozen = 1'b1;
    @(negedge ring_clk);
  endtask

  // test sequence
  record_t r [TILES];
  logic [DATA_W-1:0] data;
  logic bit_value;
  logic [RING_W-1:0] stages [STAGES];
  logic [RING_W-1:0] ring_seen [STAGES];
  int a;
  int b;
  int c;
  int d;
  int far;
  int vertex;
  int shrunk;
  int e_ab;
  int e_ac;
  int e_dc;
  int time_a;
  int diagonal_a;
  logic [12:0] busy_trace;
  logic cross_seen;

  // absorb flags on the east link of tile 0
  always @(posedge core_clk) begin
    if (cross_link[0] != '0 && !push_link[0]) begin
      cross_seen <= 1'b1;
    end
  end

  initial begin
    bc_valid = 1'b0;
    bc_op = OP_NOP;
    bc_node = '0;
    bc_arg = '0;
    bc_value = '0;
    bc_addr = '0;
    bc_load = '0;
    ring_in = '0;
    ring_shift = 1'b0;
    ring_frozen = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    settle();

    // Pick the test vertices from the graph tables. Vertex a has no
    // boundary edge, and its first diagonal ends on c, which is also its
    // neighbour in the round. Edge a-b has a lower index than a-c, and d
    // is a neighbour of c, not of a, behind edge a-c.
    a = -1;
    for (int v = 0; v < NUM_VERTICES && a < 0; v++) begin
      diagonal_a = forward_edge(EDGE_KIND_DIAGONAL, v);
      if (diagonal_a >= 0 && !has_boundary(v)) begin
        c = int'(EDGE_V[diagonal_a]);
        e_ac = space_edge(v, c);
        b = -1;
        for (int e = 0; e < e_ac; e++) begin
          if (b < 0 && EDGE_KIND[e] == EDGE_KIND_SPACE && EDGE_U[e] == 8'(v)) begin
            b = int'(EDGE_V[e]);
          end
        end
        d = -1;
        for (int x = 0; x < NUM_VERTICES; x++) begin
          if (d < 0 && x != v && x != b && space_edge(x, c) > e_ac && space_edge(x, v) < 0) begin
            d = x;
          end
        end
        if (e_ac >= 0 && b >= 0 && d >= 0) begin
          a = v;
        end
      end
    end
    check(a >= 0, "graph has the test vertices");
    e_ab = space_edge(a, b);
    e_dc = space_edge(d, c);
    time_a = forward_edge(EDGE_KIND_TIME, a);
    far = NUM_VERTICES - 1;
    check(e_ab >= 0 && e_ac >= 0 && e_dc >= 0 && time_a >= 0 && diagonal_a >= 0, "graph has the test edges");
    check(far != a && far != b && far != c, "last vertex is clear of the test edges");
    $display("test vertices a %0d, b %0d, c %0d, d %0d, edges a-b %0d, a-c %0d, d-c %0d, time %0d, diagonal %0d",
             a, b, c, d, e_ab, e_ac, e_dc, time_a, diagonal_a);

    $display("reset state");
    for (int t = 0; t < TILES; t++) begin
      check_value(record[t].step, STEP_INFINITE, "step after reset");
      check_value(record[t].kind, KIND_NONE, "kind after reset");
      check_value(record[t].busy, 1'b0, "busy after reset");
    end
    expect_vertex(1, 7, '0, SPEED_STAY, 1'b0, PEDGE_NONE, NODE_NONE, OWNER_NONE, "vertex after reset");

    $display("read latency");
    load_defects(0, vertex_bit(a) | vertex_bit(b));
    @(negedge core_clk);
    bc_valid = 1'b1;
    bc_op = OP_READ_VERTEX;
    bc_value = '0;
    bc_addr = address(0, b);
    @(negedge core_clk);
    bc_valid = 1'b0;
    bc_op = OP_NOP;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(negedge core_clk);
      check_value(record[0].data, (edge_count == TILE_RD_LATENCY) ? 32'h00ff4000 : 32'h0,
                  $sformatf("rd_data %0d edges after the command", edge_count));
    end

    $display("conflict record");
    command(OP_CLEAR, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd1, "step of two growing defects on a weight-2 edge");
    check_value(r[0].kind, KIND_NONE, "no tight edge after clear");
    check_value(r[1].step, STEP_INFINITE, "tile without growing vertices");
    check_value(r[2].step, STEP_INFINITE, "east pointers not yet settled");
    settle();
    command(OP_NOP, '0, '0, '0, '0, r);
    check_value(r[2].step, 12'd2, "forward edge into a growing east vertex once pointers settle");
    command(OP_GROW, '0, '0, 12'd1, '0, r);
    check_value(r[0].kind, KIND_CONFLICT, "grow-grow tight edge is a conflict");
    check_value(r[0].step, 12'd0, "step of a tight grow-grow edge");
    check_value(r[0].node_a, defect_node(0, a), "conflict node A is the first endpoint");
    check_value(r[0].node_b, defect_node(0, b), "conflict node B");
    check_value(r[0].vert_a, vertex_ref(0, a), "conflict vertex A");
    check_value(r[0].vert_b, vertex_ref(0, b), "conflict vertex B");
    check_value(r[0].edge_ref, address(0, e_ab), "conflict edge");
    check_value(r[0].absorb, 1'b0, "no absorption below the weight");

    $display("zero event and absorption across a link");
    command(OP_SET_SPEED, defect_node(0, b), '0, 12'(SPEED_SHRINK), '0, r);
    check_value(r[0].step, 12'd1, "step limited by the grow-free edges and the shrinking value");
    check_value(r[0].kind, KIND_NONE, "grow-shrink tight edge is not a conflict");
    command(OP_GROW, '0, '0, 12'd1, '0, r);
    check_value(r[0].kind, KIND_ZERO, "shrinking defect at zero");
    check_value(r[0].node_a, defect_node(0, b), "zero event node");
    check_value(r[0].vert_a, vertex_ref(0, b), "zero event vertex");
    check_value(r[0].step, 12'd0, "step at a zero event");
    check_value(r[0].absorb, 1'b1, "tile 0 absorbs its own neighbour");
    check_value(r[1].absorb, 1'b1, "tile 1 absorbs over the west link");
    check_value(r[2].absorb, 1'b1, "tile 2 absorbs over its own forward edge");
    settle();
    expect_vertex(0, c, '0, SPEED_GROW, 1'b0, 8'(e_ac), defect_node(0, a), vertex_ref(0, a), "vertex absorbed locally");
    expect_vertex(1, a, '0, SPEED_GROW, 1'b0, 8'(NUM_EDGES + time_a - NUM_LOCAL_EDGES), defect_node(0, a),
                  vertex_ref(0, a), "vertex absorbed from the west");
    expect_vertex(1, c, '0, SPEED_GROW, 1'b0, 8'(NUM_EDGES + diagonal_a - NUM_LOCAL_EDGES), defect_node(0, a),
                  vertex_ref(0, a), "vertex absorbed over a diagonal from the west");
    expect_vertex(2, a, '0, SPEED_GROW, 1'b0, 8'(time_a), defect_node(0, a), vertex_ref(0, a),
                  "vertex absorbed by a grower in the east");
    expect_vertex(0, b, '0, SPEED_SHRINK, 1'b1, PEDGE_NONE, defect_node(0, b), vertex_ref(0, b), "shrinking defect kept");
    command(OP_GROW, '0, '0, 12'd0, '0, r);
    check_value(r[0].absorb | r[1].absorb | r[2].absorb, 1'b0, "one absorption evaluation per grow");

    $display("find-link");
    command(OP_FIND_LINK, defect_node(0, a), defect_node(0, b), '0, '0, r);
    check_value(r[0].kind, KIND_LINK, "link between the two defect nodes");
    check_value(r[0].edge_ref, address(0, e_ab), "link edge");
    check_value(r[0].node_a, defect_node(0, a), "link node A");
    check_value(r[0].vert_a, vertex_ref(0, a), "link vertex A");
    check_value(r[0].vert_b, vertex_ref(0, b), "link vertex B");
    command(OP_FIND_LINK, defect_node(0, b), defect_node(0, a), '0, '0, r);
    check_value(r[0].vert_a, vertex_ref(0, b), "link endpoint A follows bc_node");
    check_value(r[0].node_b, defect_node(0, a), "link node B follows bc_arg");
    command(OP_FIND_LINK, defect_node(0, b), NODE_BOUNDARY, '0, '0, r);
    check_value(r[0].kind, KIND_NONE, "no tight boundary edge");

    $display("trace across a link");
    busy_trace = '0;
    @(negedge core_clk);
    bc_valid = 1'b1;
    bc_op = OP_TRACE;
    bc_addr = address(1, a);
    @(negedge core_clk);
    bc_valid = 1'b0;
    bc_op = OP_NOP;
    for (int n = 1; n <= 12; n++) begin
      @(negedge core_clk);
      busy_trace[n] = record[0].busy || record[1].busy || record[2].busy;
    end
    $display("  busy after the trace command: %b", busy_trace);
    check_value(busy_trace, 13'b0000000011100, "busy while the token is in a tile or in flight");
    settle();
    misc(MISC_PUSH_FLIPS, address(0, 0));
    settle();
    expect_vertex(1, a, '0, SPEED_GROW, 1'b1, 8'(NUM_EDGES + time_a - NUM_LOCAL_EDGES), defect_node(0, a),
                  vertex_ref(0, a), "pushed flip of the traced time edge");

    $display("trace towards the east and correction readout");
    command(OP_TRACE, '0, '0, '0, address(0, c), r);
    settle();
    correction_bit(0, int'(EDGE_QUBIT[e_ac]), bit_value);
    check_value(bit_value, 1'b1, "correction bit of the traced space edge");
    command(OP_TRACE, '0, '0, '0, address(2, a), r);
    settle();
    misc(MISC_PUSH_FLIPS, address(2, 0));
    settle();
    expect_vertex(0, a, 12'd2, SPEED_GROW, 1'b0, PEDGE_NONE, defect_node(0, a), vertex_ref(0, a),
                  "pushed flip from tile 2 toggles the east defect");

    $display("flip command and correction vector");
    misc(MISC_FLIP_EDGE, address(0, e_ab));
    correction_bit(0, int'(EDGE_QUBIT[e_ab]), bit_value);
    check_value(bit_value, 1'b1, "flipped edge sets its qubit");
    misc(MISC_FLIP_EDGE, address(0, e_ab));
    correction_bit(0, int'(EDGE_QUBIT[e_ab]), bit_value);
    check_value(bit_value, 1'b0, "second flip clears it");
    command(OP_CLEAR, '0, '0, '0, '0, r);
    read_correction(0, 0, data);
    check_value(data, '0, "clear drops every flip");

    $display("lowest edge wins an absorption");
    load_defects(0, vertex_bit(a) | vertex_bit(d));
    load_defects(1, '0);
    load_defects(2, '0);
    command(OP_CLEAR, '0, '0, '0, '0, r);
    command(OP_GROW, '0, '0, 12'd2, '0, r);
    settle();
    expect_vertex(0, c, '0, SPEED_GROW, 1'b0, 8'(e_ac), defect_node(0, a), vertex_ref(0, a),
                  "two growers, the lower edge wins");

    $display("release, node commands and records");
    load_defects(0, vertex_bit(a));
    load_defects(1, '0);
    load_defects(2, '0);
    command(OP_CLEAR, '0, '0, '0, '0, r);
    settle();
    command(OP_GROW, '0, '0, 12'd2, '0, r);
    settle();
    command(OP_GROW, '0, '0, 12'd1, '0, r);
    command(OP_SET_SPEED, defect_node(0, a), '0, 12'(SPEED_SHRINK), '0, r);
    check_value(r[0].step, 12'd1, "shrinking vertices offer their grown value");
    check_value(r[1].step, 12'd1, "shrinking vertex absorbed from the west");
    command(OP_GROW, '0, '0, 12'd1, '0, r);
    settle();
    expect_vertex(0, c, '0, SPEED_STAY, 1'b0, PEDGE_NONE, NODE_NONE, OWNER_NONE, "released vertex");
    expect_vertex(1, a, '0, SPEED_STAY, 1'b0, PEDGE_NONE, NODE_NONE, OWNER_NONE, "released vertex in the east");
    expect_vertex(0, a, 12'd2, SPEED_SHRINK, 1'b1, PEDGE_NONE, defect_node(0, a), vertex_ref(0, a), "defect keeps shrinking");
    command(OP_SET_SPEED, defect_node(0, a), '0, 12'(SPEED_STAY), '0, r);
    command(OP_SET_NODE, defect_node(0, a), 10'h205, '0, '0, r);
    command(OP_SET_NODE, NODE_NONE, 10'h206, '0, '0, r);
    expect_vertex(0, a, 12'd2, SPEED_STAY, 1'b1, PEDGE_NONE, 10'h205, vertex_ref(0, a), "set node");
    expect_vertex(0, 9, '0, SPEED_STAY, 1'b0, PEDGE_NONE, NODE_NONE, OWNER_NONE, "free vertices ignore node commands");
    command(OP_SET_NODE_OWNER, 10'h205, 10'(vertex_ref(0, 1)), 12'h207, '0, r);
    expect_vertex(0, a, 12'd2, SPEED_STAY, 1'b1, PEDGE_NONE, 10'h205, vertex_ref(0, a), "owner must match");
    command(OP_SET_NODE_OWNER, 10'h205, 10'(vertex_ref(0, a)), 12'h207, '0, r);
    expect_vertex(0, a, 12'd2, SPEED_STAY, 1'b1, PEDGE_NONE, 10'h207, vertex_ref(0, a), "set node by owner");
    command(OP_WRITE_RECORD0, 10'h155, 10'h2aa, 12'h5a5, address(1, 3), r);
    command(OP_WRITE_RECORD1, 10'h0f0, 10'h30f, 12'h123, address(1, 3), r);
    command(OP_READ_RECORD, '0, '0, 12'd0, address(1, 3), r);
    check_value(r[1].data, {10'h155, 10'h2aa, 12'h5a5}, "record word 0");
    check_value(r[0].data | r[2].data, '0, "other tiles drive no read data");
    command(OP_READ_RECORD, '0, '0, 12'd1, address(1, 3), r);
    check_value(r[1].data, {10'h0f0, 10'h30f, 12'h123}, "record word 1");
    command(OP_READ_RECORD, '0, '0, 12'd1, address(1, 4), r);
    check_value(r[1].data, '0, "record of another vertex keeps the clear value");
    command(OP_CLEAR, 10'h3c3, 10'h01e, 12'hbeb, '0, r);
    command(OP_READ_RECORD, '0, '0, 12'd0, address(2, NUM_VERTICES - 1), r);
    check_value(r[2].data, {10'h3c3, 10'h01e, 12'hbeb}, "clear writes every record word 0");
    command(OP_READ_RECORD, '0, '0, 12'd1, address(1, 3), r);
    check_value(r[1].data, {10'h3c3, 10'h01e, 12'hbeb}, "clear writes every record word 1");
    misc(MISC_TOGGLE_DEFECT, address(2, 9));
    expect_vertex(2, 9, '0, SPEED_STAY, 1'b1, PEDGE_NONE, NODE_NONE, OWNER_NONE, "toggled defect");
    misc(MISC_TOGGLE_DEFECT, address(2, 9));
    expect_vertex(2, 9, '0, SPEED_STAY, 1'b0, PEDGE_NONE, NODE_NONE, OWNER_NONE, "toggled back");

    $display("cross-link conflict and find-link");
    load_defects(0, vertex_bit(a));
    load_defects(1, vertex_bit(a));
    command(OP_CLEAR, '0, '0, '0, '0, r);
    settle();
    command(OP_GROW, '0, '0, 12'd1, '0, r);
    check_value(r[0].kind, KIND_CONFLICT, "tight time edge between two rounds");
    check_value(r[0].edge_ref, address(0, time_a), "conflict on the time edge");
    check_value(r[0].vert_b, vertex_ref(1, a), "endpoint B in the east tile");
    check_value(r[0].node_b, defect_node(1, a), "node B from the east shadow");
    settle();
    command(OP_FIND_LINK, defect_node(1, a), defect_node(0, a), '0, '0, r);
    check_value(r[0].kind, KIND_LINK, "link across the east link");
    check_value(r[0].vert_a, vertex_ref(1, a), "link endpoint A in the east tile");
    check_value(r[0].edge_ref, address(0, time_a), "link edge is the time edge");

    $display("forward edge modes");
    command(OP_CONFIG, '0, '0, 12'(FWD_OPEN), address(0, 0), r);
    cross_seen = 1'b0;
    command(OP_GROW, '0, '0, 12'd1, '0, r);
    check_value(r[0].kind, KIND_CONFLICT, "open forward edge meets the future boundary");
    check_value(r[0].edge_ref, address(0, time_a), "conflict on the open time edge");
    check_value(r[0].vert_b, VERTEX_BOUNDARY, "open forward edge ends on the boundary");
    check_value(r[0].node_b, NODE_BOUNDARY, "open forward edge node");
    check_value(cross_seen, 1'b0, "no absorb flags leave an open tile");
    settle();
    command(OP_CONFIG, '0, '0, 12'(FWD_MASKED), address(0, 0), r);
    command(OP_NOP, '0, '0, '0, '0, r);
    check_value(r[0].kind, KIND_NONE, "masked forward edges are gone");
    check_value(r[0].step, 12'd2, "step without the masked edges");
    command(OP_CLEAR, '0, '0, '0, '0, r);
    command(OP_CONFIG, '0, '0, 12'(FWD_LINKED), address(0, 0), r);

    $display("apply weights");
    for (int p = 0; p < STAGES; p++) begin
      stages[p] = 8'(p % 251) ^ 8'h5a;
    end
    load_ring(stages);
    ring_frozen = 1'b0;
    for (int p = 0; p < STAGES; p++) begin
      @(negedge ring_clk);
      ring_seen[p] = ring_chain[TILES];
      ring_in = '0;
      ring_shift = 1'b1;
    end
    @(negedge ring_clk);
    ring_shift = 1'b0;
    for (int p = 0; p < STAGES; p++) begin
      check_value(ring_seen[p], stages[STAGES-1-p], $sformatf("ring output %0d", p));
    end
    for (int p = 0; p < STAGES; p++) begin
      stages[p] = 8'd20;
    end
    stages[1 + e_ab] = 8'd9;
    stages[1 + e_ac] = 8'd0;
    load_defects(0, vertex_bit(a));
    load_defects(1, '0);
    command(OP_CLEAR, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd2, "default weights before any apply");
    load_ring(stages);
    ring_frozen = 1'b0;
    repeat (2) @(negedge ring_clk);
    misc(MISC_APPLY_WEIGHTS, '0);
    command(OP_NOP, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd2, "no copy while the ring is not frozen");
    ring_frozen = 1'b1;
    repeat (2) @(negedge ring_clk);
    misc(MISC_APPLY_WEIGHTS, '0);
    command(OP_NOP, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd2, "stage value 0 gives weight 2");
    load_defects(0, vertex_bit(b));
    command(OP_CLEAR, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd8, "stage value 9 gives weight 8");
    load_defects(0, vertex_bit(c));
    command(OP_CLEAR, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd2, "the weight-2 edge limits its other endpoint");
    load_defects(0, vertex_bit(far));
    command(OP_CLEAR, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd20, "other edges take the ring value");

    $display("core reset restores the default weights");
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    settle();
    load_defects(0, vertex_bit(b));
    load_defects(1, '0);
    command(OP_CLEAR, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd2, "weight 2 after a core reset, ring still frozen");
    misc(MISC_APPLY_WEIGHTS, '0);
    command(OP_CLEAR, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'd8, "apply after a core reset takes the ring again");

    $display("step minimum over every edge");
    for (int p = 0; p < STAGES; p++) begin
      stages[p] = 8'd254;
    end
    for (int e = 0; e < NUM_EDGES; e++) begin
      stages[1 + e] = 8'(distinct_weight(e));
    end
    load_ring(stages);
    misc(MISC_APPLY_WEIGHTS, '0);
    load_defects(1, '0);
    load_defects(2, '0);
    settle();
    for (int v = 0; v < NUM_VERTICES; v++) begin
      load_defects(0, vertex_bit(v));
      command(OP_CLEAR, '0, '0, '0, '0, r);
      check_value(r[0].step, 12'(lone_defect_step(v)), $sformatf("step of a lone defect at vertex %0d", v));
    end
    load_defects(0, '1);
    command(OP_CLEAR, '0, '0, '0, '0, r);
    check_value(r[0].step, 12'(all_defects_step()), "step with every vertex growing");

    // Merge tile 0 into one node that no edge leaves, so its values can
    // pass 255 without a negative slack.
    $display("step from shrinking vertices above 255");
    command(OP_CONFIG, '0, '0, 12'(FWD_MASKED), address(0, 0), r);
    command(OP_CONFIG, '0, '0, 12'(FWD_MASKED), address(2, 0), r);
    for (int v = 0; v < NUM_VERTICES; v++) begin
      command(OP_SET_NODE, defect_node(0, v), NODE_BOUNDARY, '0, '0, r);
    end
    command(OP_GROW, '0, '0, 12'd300, '0, r);
    command(OP_SET_SPEED, NODE_BOUNDARY, '0, 12'(SPEED_STAY), '0, r);
    check_value(r[0].step, STEP_INFINITE, "no limit while the merged node stays");

    // Move the vertices out one at a time, each shrunk below all before it
    for (int i = 0; i < NUM_VERTICES; i++) begin
      vertex = (i * 7) % NUM_VERTICES;
      command(OP_SET_NODE_OWNER, NODE_BOUNDARY, 10'(vertex_ref(0, vertex)), 12'h201, '0, r);
      command(OP_SET_SPEED, 10'h201, '0, 12'(SPEED_SHRINK), '0, r);
      command(OP_GROW, '0, '0, 12'(i + 1), '0, r);
      command(OP_SET_NODE, 10'h201, 10'h202, '0, '0, r);
      command(OP_SET_SPEED, 10'h202, '0, 12'(SPEED_SHRINK), '0, r);
      command(OP_SET_SPEED, NODE_BOUNDARY, '0, 12'(SPEED_SHRINK), '0, r);
      check_value(r[0].step, 12'(299 - i), $sformatf("smallest shrinking value at vertex %0d", vertex));
      check_value(r[0].kind, KIND_NONE, "no event while shrinking above 0");
      command(OP_SET_SPEED, 10'h202, '0, 12'(SPEED_STAY), '0, r);
      command(OP_SET_SPEED, NODE_BOUNDARY, '0, 12'(SPEED_STAY), '0, r);
    end

    // Shrink a and b to 0 in nodes of their own, then let a grow towards b
    $display("edge limit below a shrinking value above 255");
    command(OP_SET_NODE_OWNER, 10'h202, 10'(vertex_ref(0, a)), 12'h203, '0, r);
    command(OP_SET_NODE_OWNER, 10'h202, 10'(vertex_ref(0, b)), 12'h204, '0, r);
    read_vertex(0, a, 0, data);
    shrunk = int'(data[GROWN_W-1:0]);
    command(OP_SET_SPEED, 10'h203, '0, 12'(SPEED_SHRINK), '0, r);
    command(OP_GROW, '0, '0, 12'(shrunk), '0, r);
    check_value(r[0].kind, KIND_ZERO, "defect a shrunk to 0");
    command(OP_SET_SPEED, 10'h203, '0, 12'(SPEED_STAY), '0, r);
    read_vertex(0, b, 0, data);
    shrunk = int'(data[GROWN_W-1:0]);
    command(OP_SET_SPEED, 10'h204, '0, 12'(SPEED_SHRINK), '0, r);
    command(OP_GROW, '0, '0, 12'(shrunk), '0, r);
    command(OP_SET_SPEED, 10'h204, '0, 12'(SPEED_STAY), '0, r);
    command(OP_SET_SPEED, 10'h202, '0, 12'(SPEED_SHRINK), '0, r);
    check_value(r[0].step, 12'(300 - NUM_VERTICES), "largest group shrinks the least");
    command(OP_SET_SPEED, 10'h203, '0, 12'(SPEED_GROW), '0, r);
    check_value(r[0].step, 12'(distinct_weight(e_ab)), "grow-stay edge beats the shrinking values");
    check_value(r[0].kind, KIND_NONE, "no event on a slack edge");
    command(OP_CLEAR, '0, '0, '0, '0, r);
    command(OP_CONFIG, '0, '0, 12'(FWD_LINKED), address(0, 0), r);
    command(OP_CONFIG, '0, '0, 12'(FWD_LINKED), address(2, 0), r);

    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    #200000;
    $error("time-out");
    $finish;
  end

endmodule
