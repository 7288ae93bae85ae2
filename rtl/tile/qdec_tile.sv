// QDEC tile

module qdec_tile
  import qdec_pkg::*;
  import qdec_graph_pkg::*;
#(
  localparam int POINTER_W = NODE_W + OWNER_W,
  localparam int POINTER_GROUP = (NUM_VERTICES + LINK_PHASES - 1) / LINK_PHASES,
  localparam int POINTER_LINK_W = POINTER_GROUP * POINTER_W
) (
  input  logic                          core_clk,
  input  logic                          ring_clk,
  input  logic                          core_rst_n,
  input  logic                          ring_rst_n,
  input  logic [TILE_ID_W-1:0]          tile_id,

  // broadcast
  input  logic                          bc_valid,
  input  logic [3:0]                    bc_op,
  input  logic [NODE_W-1:0]             bc_node,
  input  logic [NODE_W-1:0]             bc_arg,
  input  logic [GROWN_W-1:0]            bc_value,
  input  logic [ADDR_W-1:0]             bc_addr,
  input  logic [NUM_VERTICES-1:0]       bc_load,

  // reduction record
  output logic [GROWN_W-1:0]            rd_step,
  output logic [1:0]                    rd_kind,
  output logic                          rd_absorb,
  output logic                          rd_busy,
  output logic [NODE_W-1:0]             rd_node_a,
  output logic [NODE_W-1:0]             rd_node_b,
  output logic [OWNER_W-1:0]            rd_vert_a,
  output logic [OWNER_W-1:0]            rd_vert_b,
  output logic [ADDR_W-1:0]             rd_edge,
  output logic [DATA_W-1:0]             rd_data,

  // west link
  output logic [NUM_VERTICES*SAT_W-1:0]   west_grown_out,
  output logic [NUM_VERTICES*SPEED_W-1:0] west_speed_out,
  output logic [POINTER_LINK_W-1:0]       west_ptr_out,
  input  logic [NUM_CROSS_EDGES-1:0]      west_cross_in,
  input  logic                            west_push_in,
  input  logic [POINTER_LINK_W-1:0]       west_ptr_in,
  input  logic [VERTEX_W:0]               west_token_in,
  output logic [7:0]                      west_token_out,

  // east link
  input  logic [NUM_VERTICES*SAT_W-1:0]   east_grown_in,
  input  logic [NUM_VERTICES*SPEED_W-1:0] east_speed_in,
  input  logic [POINTER_LINK_W-1:0]       east_ptr_in,
  output logic [NUM_CROSS_EDGES-1:0]      east_cross_out,
  output logic                            east_push_out,
  output logic [POINTER_LINK_W-1:0]       east_ptr_out,
  output logic [VERTEX_W:0]               east_token_out,
  input  logic [7:0]                      east_token_in,

  // weight ring
  input  logic [RING_W-1:0]             ring_in,
  output logic [RING_W-1:0]             ring_out,
  input  logic                          ring_shift,
  input  logic                          ring_capture,
  input  logic                          ring_frozen,

  // test
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0]   scan_in,
  output logic [TILE_SCAN_CHAINS-1:0]   scan_out
);

  localparam int WEIGHT_GROUP = 16;
  localparam int WEIGHT_GROUPS = (NUM_EDGES + WEIGHT_GROUP - 1) / WEIGHT_GROUP;
  localparam int FLIP_GROUPS = (NUM_EDGES + 15) / 16;
  localparam int CHECK_GROUP = 16;
  localparam int CHECK_GROUPS = (NUM_LOCAL_EDGES + CHECK_GROUP - 1) / CHECK_GROUP;

  // Absorption candidates of a vertex, in pedge order: its own edges by
  // index, then the west neighbour's forward edges as NUM_EDGES + k.
  function automatic bit is_candidate(input int vertex, input int pedge);
    if (pedge >= NUM_EDGES) begin
      return int'(EDGE_V[NUM_LOCAL_EDGES+pedge-NUM_EDGES]) == vertex;
    end
    if (pedge >= NUM_LOCAL_EDGES) begin
      return int'(EDGE_U[pedge]) == vertex;
    end
    if (EDGE_KIND[pedge] == EDGE_KIND_SPACE) begin
      return int'(EDGE_U[pedge]) == vertex || int'(EDGE_V[pedge]) == vertex;
    end
    return 1'b0;
  endfunction

  // find the candidate at a position
  function automatic int candidate(input int vertex, input int position);
    int found;
    found = 0;
    for (int pedge = 0; pedge < NUM_EDGES + NUM_CROSS_EDGES; pedge++) begin
      if (is_candidate(vertex, pedge)) begin
        if (found == position) begin
          return pedge;
        end
        found++;
      end
    end
    return -1;
  endfunction

  // count the candidates of the busiest vertex
  function automatic int most_candidates();
    int most;
    most = 0;
    for (int vertex = 0; vertex < NUM_VERTICES; vertex++) begin
      int count;
      count = 0;
      for (int pedge = 0; pedge < NUM_EDGES + NUM_CROSS_EDGES; pedge++) begin
        count += int'(is_candidate(vertex, pedge));
      end
      most = (count > most) ? count : most;
    end
    return most;
  endfunction

  localparam int MAX_CANDIDATES = most_candidates();

  // decoded command
  logic                                  clear;
  logic                                  clear_records;
  logic                                  grow;
  logic                                  load;
  logic                                  set_speed;
  logic                                  set_node;
  logic                                  set_node_owner;
  logic                                  write_record0;
  logic                                  write_record1;
  logic                                  toggle_defect;
  logic [NUM_VERTICES-1:0]               vertex_select;
  logic                                  read_vertex;
  logic                                  read_record;
  logic                                  read_correction;
  logic                                  trace;
  logic                                  flip_command;
  logic                                  apply_weights;
  logic [NODE_W-1:0]                     command_node;
  logic [NODE_W-1:0]                     command_arg;
  logic [GROWN_W-1:0]                    command_value;
  logic [EDGE_W-1:0]                     command_index;
  logic [NUM_VERTICES-1:0]               command_load;
  logic [1:0]                            fwd_mode;
  logic                                  grow_check;
  logic                                  grow_absorb;
  logic                                  push;
  logic                                  find_link;
  logic [NODE_W-1:0]                     link_node;
  logic [NODE_W-1:0]                     link_arg;

  // local resets and tile index
  logic                                  core_reset_n;
  logic                                  ring_reset_n;
  logic [TILE_ID_W-1:0]                  tile_index;

  // vertex state
  logic [NUM_VERTICES-1:0]               defect;
  logic [NUM_VERTICES-1:0][GROWN_W-1:0]  grown;
  logic [NUM_VERTICES-1:0][SAT_W-1:0]    grown_saturated;
  logic [NUM_VERTICES-1:0][SPEED_W-1:0]  speed;
  logic [NUM_VERTICES-1:0][NODE_W-1:0]   node;
  logic [NUM_VERTICES-1:0][OWNER_W-1:0]  owner;
  logic [NUM_VERTICES-1:0][EDGE_W-1:0]   pedge;
  logic [NUM_VERTICES-1:0]               free;
  logic [NUM_VERTICES-1:0][DATA_W-1:0]   record0;
  logic [NUM_VERTICES-1:0][DATA_W-1:0]   record1;
  logic [NUM_VERTICES-1:0]               absorbed;
  logic [NUM_VERTICES-1:0]               vertex_update;

  // neighbour shadows
  logic [POINTER_LINK_W-1:0]             pointer_out;
  logic [NUM_VERTICES-1:0][NODE_W-1:0]   east_node;
  logic [NUM_VERTICES-1:0][OWNER_W-1:0]  east_owner;
  logic [NUM_VERTICES-1:0][NODE_W-1:0]   west_node;
  logic [NUM_VERTICES-1:0][OWNER_W-1:0]  west_owner;
  logic [NUM_VERTICES-1:0]               east_free;

  // find-link operands
  logic [NUM_VERTICES-1:0]               in_a;
  logic [NUM_VERTICES-1:0]               in_b;
  logic [NUM_VERTICES-1:0]               east_in_a;
  logic [NUM_VERTICES-1:0]               east_in_b;
  logic                                  boundary_in_a;
  logic                                  boundary_in_b;

  // edge state
  logic [NUM_EDGES-1:0][SAT_W-1:0]       edge_limit;
  logic [NUM_EDGES-1:0]                  edge_selected;
  logic [NUM_EDGES-1:0]                  absorb_u;
  logic [NUM_EDGES-1:0]                  absorb_v;
  logic [NUM_EDGES-1:0]                  flip;
  logic                                  trace_flip;
  logic [EDGE_W-1:0]                     trace_flip_edge;
  logic                                  busy;
  logic [FLIP_GROUPS-1:0]                trace_flip_high;
  logic [15:0]                           trace_flip_low;
  logic [FLIP_GROUPS-1:0]                flip_command_high;
  logic [15:0]                           flip_command_low;
  logic [FLIP_GROUPS-1:0]                flip_enable;
  logic [FLIP_GROUPS-1:0]                flip_clk;
  logic                                  check_update;
  logic                                  check_enable;
  logic [CHECK_GROUPS-1:0]               check_clk;

  // weights and ring
  logic                                  frozen;
  logic                                  weight_enable;
  logic [WEIGHT_GROUPS-1:0]              weight_clk;
  logic [WEIGHT_GROUPS-1:0]              weight_loaded;
  logic [NUM_EDGES:0][RING_W-1:0]        ring_stage;
  logic [NUM_EDGES-1:0][RING_W-1:0]      ring_weight;
  logic                                  ring_shift_enable;
  logic                                  ring_monitor_enable;
  logic                                  ring_edge_clk;
  logic                                  ring_monitor_clk;
  logic [RING_W-1:0]                     monitor_code;

  // readout
  logic [127:0]                          correction;
  logic [DATA_W-1:0]                     read_data;

  // Register both resets at the tile edge, so their fan-out starts from a
  // flip-flop and not from the port budget.
  always_ff @(posedge core_clk) begin
    core_reset_n <= core_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_n <= ring_rst_n;
  end

  // The tile index is tied at the top but arrives with the broadcast's port
  // budget. Register it, so that address decodes start from a flip-flop.
  always_ff @(posedge core_clk) begin
    tile_index <= tile_id;
  end

  // register commands and reduce the check
  qdec_tile_node u_tile_node (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .tile_id(tile_index),
    .bc_valid(bc_valid),
    .bc_op(bc_op),
    .bc_node(bc_node),
    .bc_arg(bc_arg),
    .bc_value(bc_value),
    .bc_addr(bc_addr),
    .bc_load(bc_load),
    .clear(clear),
    .clear_records(clear_records),
    .grow(grow),
    .load(load),
    .set_speed(set_speed),
    .set_node(set_node),
    .set_node_owner(set_node_owner),
    .write_record0(write_record0),
    .write_record1(write_record1),
    .toggle_defect(toggle_defect),
    .vertex_select(vertex_select),
    .read_vertex(read_vertex),
    .read_record(read_record),
    .read_correction(read_correction),
    .trace(trace),
    .flip_command(flip_command),
    .apply_weights(apply_weights),
    .command_node(command_node),
    .command_arg(command_arg),
    .command_value(command_value),
    .command_index(command_index),
    .command_load(command_load),
    .fwd_mode(fwd_mode),
    .grow_check(grow_check),
    .grow_absorb(grow_absorb),
    .push(push),
    .find_link(find_link),
    .link_node(link_node),
    .link_arg(link_arg),
    .defect(defect),
    .grown(grown),
    .speed(speed),
    .node(node),
    .east_node(east_node),
    .edge_limit(edge_limit),
    .edge_selected(edge_selected),
    .absorbed(absorbed),
    .busy(busy),
    .read_data(read_data),
    .rd_step(rd_step),
    .rd_kind(rd_kind),
    .rd_absorb(rd_absorb),
    .rd_busy(rd_busy),
    .rd_node_a(rd_node_a),
    .rd_node_b(rd_node_b),
    .rd_vert_a(rd_vert_a),
    .rd_vert_b(rd_vert_b),
    .rd_edge(rd_edge),
    .rd_data(rd_data)
  );

  // build the vertex elements
  for (genvar x = 0; x < NUM_VERTICES; x++) begin : g_vertex
    logic               absorb_found;
    logic [NODE_W-1:0]  absorb_node;
    logic [OWNER_W-1:0] absorb_owner;
    logic [EDGE_W-1:0]  absorb_edge;
    logic               push_toggle;

    logic [MAX_CANDIDATES-1:0]              candidate_flag;
    logic [MAX_CANDIDATES-1:0]              candidate_push;
    logic [MAX_CANDIDATES-1:0][NODE_W-1:0]  candidate_node;
    logic [MAX_CANDIDATES-1:0][OWNER_W-1:0] candidate_owner;
    logic [MAX_CANDIDATES-1:0][EDGE_W-1:0]  candidate_edge;

    // connect each candidate to its flag and its grower's pointers
    for (genvar i = 0; i < MAX_CANDIDATES; i++) begin : g_candidate
      localparam int PEDGE = candidate(x, i);

      if (PEDGE < 0) begin : g_unused
        assign candidate_flag[i] = 1'b0;
        assign candidate_push[i] = 1'b0;
        assign candidate_node[i] = '0;
        assign candidate_owner[i] = '0;
      end else if (PEDGE >= NUM_EDGES) begin : g_west
        localparam int FORWARD = PEDGE - NUM_EDGES;
        localparam int GROWER = int'(EDGE_U[NUM_LOCAL_EDGES+FORWARD][VERTEX_W-1:0]);
        assign candidate_flag[i] = west_cross_in[FORWARD] && !west_push_in;
        assign candidate_push[i] = west_cross_in[FORWARD] && west_push_in;
        assign candidate_node[i] = west_node[GROWER];
        assign candidate_owner[i] = west_owner[GROWER];
      end else if (PEDGE >= NUM_LOCAL_EDGES) begin : g_east
        localparam int GROWER = int'(EDGE_V[PEDGE][VERTEX_W-1:0]);
        assign candidate_flag[i] = absorb_u[PEDGE];
        assign candidate_push[i] = 1'b0;
        assign candidate_node[i] = east_node[GROWER];
        assign candidate_owner[i] = east_owner[GROWER];
      end else if (EDGE_U[PEDGE] == 8'(x)) begin : g_local_u
        localparam int GROWER = int'(EDGE_V[PEDGE][VERTEX_W-1:0]);
        assign candidate_flag[i] = absorb_u[PEDGE];
        assign candidate_push[i] = 1'b0;
        assign candidate_node[i] = node[GROWER];
        assign candidate_owner[i] = owner[GROWER];
      end else begin : g_local_v
        localparam int GROWER = int'(EDGE_U[PEDGE][VERTEX_W-1:0]);
        assign candidate_flag[i] = absorb_v[PEDGE];
        assign candidate_push[i] = 1'b0;
        assign candidate_node[i] = node[GROWER];
        assign candidate_owner[i] = owner[GROWER];
      end

      assign candidate_edge[i] = (PEDGE < 0) ? '0 : EDGE_W'(PEDGE);
    end

    // take the first candidate, merging pointers by AND-OR
    always_comb begin
      absorb_found = 1'b0;
      absorb_node = '0;
      absorb_owner = '0;
      absorb_edge = '0;
      for (int i = 0; i < MAX_CANDIDATES; i++) begin
        if (candidate_flag[i] && !absorb_found) begin
          absorb_node = absorb_node | candidate_node[i];
          absorb_owner = absorb_owner | candidate_owner[i];
          absorb_edge = absorb_edge | candidate_edge[i];
        end
        absorb_found = absorb_found || candidate_flag[i];
      end
    end

    // toggle once for every pushed flip that ends here
    assign push_toggle = ^candidate_push;

    assign absorbed[x] = grow_absorb && absorb_found && free[x];

    qdec_vertex #(
      .VERTEX(x)
    ) u_vertex (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .tile_id(tile_index),
      .clear(clear),
      .clear_records(clear_records),
      .grow(grow),
      .load(load),
      .set_speed(set_speed),
      .set_node(set_node),
      .set_node_owner(set_node_owner),
      .write_record0(write_record0),
      .write_record1(write_record1),
      .toggle_defect(toggle_defect),
      .addressed(vertex_select[x]),
      .load_defect(command_load[x]),
      .command_node(command_node),
      .command_arg(command_arg),
      .command_value(command_value),
      .record_data({command_node, command_arg, command_value}),
      .absorb(grow_absorb && absorb_found),
      .absorb_node(absorb_node),
      .absorb_owner(absorb_owner),
      .absorb_edge(absorb_edge),
      .push_toggle(push_toggle),
      .defect(defect[x]),
      .grown(grown[x]),
      .grown_saturated(grown_saturated[x]),
      .speed(speed[x]),
      .node(node[x]),
      .owner(owner[x]),
      .pedge(pedge[x]),
      .free(free[x]),
      .record0(record0[x]),
      .record1(record1[x]),
      .update(vertex_update[x])
    );

    // match the find-link nodes
    assign in_a[x] = node[x] == link_node;
    assign in_b[x] = node[x] == link_arg;
    assign east_in_a[x] = east_node[x] == link_node;
    assign east_in_b[x] = east_node[x] == link_arg;
    assign east_free[x] = east_node[x] == NODE_NONE;
  end

  assign boundary_in_a = link_node == NODE_BOUNDARY;
  assign boundary_in_b = link_arg == NODE_BOUNDARY;

  // synchronize the frozen flag
  qdec_sync u_frozen_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .d(ring_frozen),
    .q(frozen)
  );

  // A copy is taken only while the ring is frozen, so the ring stages it
  // reads are static. A core reset clears the loaded flags instead of
  // writing the copies, which keeps the gate enable qualified by the
  // synchronized flag alone.
  assign weight_enable = apply_weights && frozen;

  for (genvar g = 0; g < WEIGHT_GROUPS; g++) begin : g_weight_gate
    qdec_clock_gate u_weight_gate (
      .clk(core_clk),
      .enable(weight_enable),
      .scan_en(scan_en),
      .gated_clk(weight_clk[g])
    );

    // mark the group loaded
    always_ff @(posedge core_clk) begin
      if (!core_reset_n) begin
        weight_loaded[g] <= 1'b0;
      end else if (weight_enable) begin
        weight_loaded[g] <= 1'b1;
      end
    end
  end

  // decode flip toggles in two halves
  for (genvar i = 0; i < FLIP_GROUPS; i++) begin : g_flip_high
    assign trace_flip_high[i] = trace_flip && trace_flip_edge[7:4] == 4'(i);
    assign flip_command_high[i] = flip_command && command_index[7:4] == 4'(i);
  end

  for (genvar i = 0; i < 16; i++) begin : g_flip_low
    assign trace_flip_low[i] = trace_flip_edge[3:0] == 4'(i);
    assign flip_command_low[i] = command_index[3:0] == 4'(i);
  end

  // gate the flip bits by group of 16 edges
  for (genvar g = 0; g < FLIP_GROUPS; g++) begin : g_flip_gate
    assign flip_enable[g] = clear || trace_flip_high[g] || flip_command_high[g];

    qdec_clock_gate u_flip_gate (
      .clk(core_clk),
      .enable(flip_enable[g]),
      .scan_en(scan_en),
      .gated_clk(flip_clk[g])
    );
  end

  // A local edge's check reads only this tile's vertex registers, its
  // weight and the find-link operands, so its result can change only in the
  // cycle after one of them was written, and while a find-link runs. Forward
  // edges read the east link, whose changes this tile cannot see, so their
  // checks stay on the free clock.
  always_ff @(posedge core_clk) begin
    check_update <= (|vertex_update) || weight_enable || !core_reset_n || find_link;
  end

  assign check_enable = check_update || find_link;

  for (genvar g = 0; g < CHECK_GROUPS; g++) begin : g_check_gate
    qdec_clock_gate u_check_gate (
      .clk(core_clk),
      .enable(check_enable),
      .scan_en(scan_en),
      .gated_clk(check_clk[g])
    );
  end

  // build the edge elements
  for (genvar e = 0; e < NUM_EDGES; e++) begin : g_edge
    localparam int U = int'(EDGE_U[e][VERTEX_W-1:0]);
    localparam int V = int'(EDGE_V[e][VERTEX_W-1:0]);
    localparam bit FORWARD = e >= NUM_LOCAL_EDGES;

    logic               exists;
    logic [SAT_W-1:0]   v_grown;
    logic [SPEED_W-1:0] v_speed;
    logic               v_free;
    logic [NODE_W-1:0]  v_node;
    logic               v_in_a;
    logic               v_in_b;
    logic               flip_toggle;
    logic               edge_check_clk;

    // select the far endpoint
    if (EDGE_KIND[e] == EDGE_KIND_SPACE) begin : g_space
      assign exists = 1'b1;
      assign v_grown = grown_saturated[V];
      assign v_speed = speed[V];
      assign v_free = free[V];
      assign v_node = node[V];
      assign v_in_a = in_a[V];
      assign v_in_b = in_b[V];
    end else if (EDGE_KIND[e] == EDGE_KIND_BOUNDARY) begin : g_boundary
      assign exists = 1'b1;
      assign v_grown = '0;
      assign v_speed = SPEED_STAY;
      assign v_free = 1'b0;
      assign v_node = NODE_BOUNDARY;
      assign v_in_a = boundary_in_a;
      assign v_in_b = boundary_in_b;
    end else begin : g_forward
      logic linked;
      assign linked = fwd_mode == FWD_LINKED;
      assign exists = linked || fwd_mode == FWD_OPEN;
      assign v_grown = linked ? east_grown_in[V*SAT_W +: SAT_W] : '0;
      assign v_speed = linked ? east_speed_in[V*SPEED_W +: SPEED_W] : SPEED_STAY;
      assign v_free = linked && east_free[V];
      assign v_node = linked ? east_node[V] : NODE_BOUNDARY;
      assign v_in_a = linked ? east_in_a[V] : boundary_in_a;
      assign v_in_b = linked ? east_in_b[V] : boundary_in_b;
      assign east_cross_out[e-NUM_LOCAL_EDGES] = absorb_v[e];
    end

    if (FORWARD) begin : g_free_check
      assign edge_check_clk = core_clk;
    end else begin : g_gated_check
      assign edge_check_clk = check_clk[e/CHECK_GROUP];
    end

    assign flip_toggle = (trace_flip_high[e/16] && trace_flip_low[e%16])
                         ^ (flip_command_high[e/16] && flip_command_low[e%16]);

    qdec_edge #(
      .FORWARD(FORWARD)
    ) u_edge (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .check_clk(edge_check_clk),
      .flip_clk(flip_clk[e/16]),
      .weight_clk(weight_clk[e/WEIGHT_GROUP]),
      .weight_loaded(weight_loaded[e/WEIGHT_GROUP]),
      .ring_weight(ring_weight[e][RING_W-1:1]),
      .exists(exists),
      .u_grown(grown_saturated[U]),
      .u_speed(speed[U]),
      .u_free(free[U]),
      .u_node(node[U]),
      .v_grown(v_grown),
      .v_speed(v_speed),
      .v_free(v_free),
      .v_node(v_node),
      .find_link(find_link),
      .u_in_a(in_a[U]),
      .u_in_b(in_b[U]),
      .v_in_a(v_in_a),
      .v_in_b(v_in_b),
      .grow_check(grow_check),
      .push(push),
      .flip_clear(clear),
      .flip_toggle(flip_toggle),
      .flip(flip[e]),
      .limit(edge_limit[e]),
      .selected(edge_selected[e]),
      .absorb_u(absorb_u[e]),
      .absorb_v(absorb_v[e])
    );
  end

  // mark pushed flips on the east link
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      east_push_out <= 1'b0;
    end else begin
      east_push_out <= push;
    end
  end

  // exchange pointers and trace tokens
  qdec_tile_link u_link (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .node(node),
    .owner(owner),
    .pointer_out(pointer_out),
    .east_pointer_in(east_ptr_in),
    .west_pointer_in(west_ptr_in),
    .east_node(east_node),
    .east_owner(east_owner),
    .west_node(west_node),
    .west_owner(west_owner),
    .trace(trace),
    .trace_vertex(command_index[VERTEX_W-1:0]),
    .pedge(pedge),
    .west_token_in(west_token_in),
    .west_token_out(west_token_out),
    .east_token_in(east_token_in),
    .east_token_out(east_token_out),
    .flip_toggle(trace_flip),
    .flip_edge(trace_flip_edge),
    .busy(busy)
  );

  assign west_grown_out = grown_saturated;
  assign west_speed_out = speed;
  assign west_ptr_out = pointer_out;
  assign east_ptr_out = pointer_out;

  // fold flips into the correction vector
  always_comb begin
    correction = '0;
    for (int e = 0; e < NUM_EDGES; e++) begin
      if (EDGE_QUBIT[e] != GRAPH_QUBIT_NONE) begin
        correction[EDGE_QUBIT[e]] = correction[EDGE_QUBIT[e]] ^ flip[e];
      end
    end
  end

  // select the read data
  always_comb begin
    logic [GROWN_W-1:0] read_grown;
    logic [SPEED_W-1:0] read_speed;
    logic               read_defect;
    logic [EDGE_W-1:0]  read_pedge;
    logic [NODE_W-1:0]  read_node;
    logic [OWNER_W-1:0] read_owner;
    logic [DATA_W-1:0]  read_record0;
    logic [DATA_W-1:0]  read_record1;

    read_grown = '0;
    read_speed = '0;
    read_defect = 1'b0;
    read_pedge = '0;
    read_node = '0;
    read_owner = '0;
    read_record0 = '0;
    read_record1 = '0;
    for (int v = 0; v < NUM_VERTICES; v++) begin
      if (vertex_select[v]) begin
        read_grown = read_grown | grown[v];
        read_speed = read_speed | speed[v];
        read_defect = read_defect | defect[v];
        read_pedge = read_pedge | pedge[v];
        read_node = read_node | node[v];
        read_owner = read_owner | owner[v];
        read_record0 = read_record0 | record0[v];
        read_record1 = read_record1 | record1[v];
      end
    end

    read_data = '0;
    if (read_vertex && !command_value[0]) begin
      read_data = {8'h00, read_pedge, 1'b0, read_defect, read_speed, read_grown};
    end
    if (read_vertex && command_value[0]) begin
      read_data = {7'h00, read_owner, 6'h00, read_node};
    end
    if (read_record) begin
      read_data = command_value[0] ? read_record1 : read_record0;
    end
    if (read_correction) begin
      read_data = correction[32*command_value[1:0] +: 32];
    end
  end

  // hold the ring while frozen or in reset
  assign ring_shift_enable = ring_shift && !ring_frozen && ring_reset_n;
  assign ring_monitor_enable = (ring_shift || ring_capture) && !ring_frozen && ring_reset_n;

  qdec_clock_gate u_ring_edge_gate (
    .clk(ring_clk),
    .enable(ring_shift_enable),
    .scan_en(scan_en),
    .gated_clk(ring_edge_clk)
  );

  qdec_clock_gate u_ring_monitor_gate (
    .clk(ring_clk),
    .enable(ring_monitor_enable),
    .scan_en(scan_en),
    .gated_clk(ring_monitor_clk)
  );

  tile_monitor u_monitor (
    .clk(ring_clk),
    .code(monitor_code)
  );

  qdec_ring_stage u_ring_monitor (
    .clk(ring_monitor_clk),
    .load(ring_capture),
    .load_data(monitor_code),
    .shift_in(ring_in),
    .q(ring_stage[0])
  );

  // The kit's flops have only an inverted output, so odd stages hold the
  // complement and each stage loads the previous one without an inverter.
  for (genvar e = 0; e < NUM_EDGES; e++) begin : g_ring
    qdec_ring_stage u_ring_stage (
      .clk(ring_edge_clk),
      .load(1'b0),
      .load_data('0),
      .shift_in(~ring_stage[e]),
      .q(ring_stage[e+1])
    );

    assign ring_weight[e] = (e % 2 == 0) ? ~ring_stage[e+1] : ring_stage[e+1];
  end

  assign ring_out = (NUM_EDGES % 2 == 1) ? ~ring_stage[NUM_EDGES] : ring_stage[NUM_EDGES];

  // Scan is stitched in layout, so the chain outputs are tied here.
  assign scan_out = '0;

  logic unused_test;
  assign unused_test = ^{test_mode, scan_in};

endmodule
