// Tile activity probe

module qdec_activity_probe
  import qdec_pkg::*;
  import qdec_graph_pkg::*;
(
  input logic                                 clk,
  input logic                                 rst_n,
  input logic [TILE_ID_W-1:0]                 tile_index,
  input logic                                 grow,
  input logic [GROWN_W-1:0]                   command_value,
  input logic [NUM_VERTICES-1:0]              defect,
  input logic [NUM_VERTICES-1:0][GROWN_W-1:0] grown,
  input logic [NUM_VERTICES-1:0][SPEED_W-1:0] speed,
  input logic [NUM_VERTICES-1:0][NODE_W-1:0]  node,
  input logic [NUM_VERTICES-1:0][OWNER_W-1:0] owner,
  input logic [NUM_VERTICES-1:0][EDGE_W-1:0]  pedge,
  input logic [NUM_EDGES-1:0][SAT_W-1:0]      edge_limit,
  input logic [NUM_EDGES-1:0]                 edge_selected,
  input logic [NUM_EDGES-1:0]                 absorb_u,
  input logic [NUM_EDGES-1:0]                 absorb_v,
  input logic [NUM_EDGES-1:0]                 flip
);

  // state seen at the previous edge
  logic [NUM_VERTICES-1:0][GROWN_W-1:0] grown_seen;
  logic [NUM_VERTICES-1:0][SPEED_W-1:0] speed_seen;
  logic [NUM_VERTICES-1:0][NODE_W-1:0]  node_seen;
  logic [NUM_VERTICES-1:0][OWNER_W-1:0] owner_seen;
  logic [NUM_VERTICES-1:0][EDGE_W-1:0]  pedge_seen;
  logic [NUM_VERTICES-1:0]              defect_seen;
  logic [NUM_EDGES-1:0][SAT_W-1:0]      limit_seen;
  logic [NUM_EDGES-1:0]                 selected_seen;
  logic [NUM_EDGES-1:0]                 absorb_u_seen;
  logic [NUM_EDGES-1:0]                 absorb_v_seen;
  logic [NUM_EDGES-1:0]                 flip_seen;

  // elements that changed in the open iteration
  logic [NUM_VERTICES-1:0] dual_changed;
  logic [NUM_VERTICES-1:0] vertex_changed;
  logic [NUM_EDGES-1:0]    edge_changed;

  int      iteration = -1;
  longint  start_ns;
  int      cycles;
  int      step;
  int      defects;
  int      growing;
  bit      grow_seen;
  realtime last_edge;
  int      pending_step;
  int      pending_defects;
  int      pending_growing;
  bit      cycle_lines = $test$plusargs("probe_cycles");

  // Sample at each rising edge. The flops have not yet taken their new
  // values, so a difference seen here was made at the previous edge, and
  // the grow command seen at the previous edge opens the iteration.
  always @(posedge clk) begin
    logic [NUM_VERTICES-1:0] dual_now;
    logic [NUM_VERTICES-1:0] vertex_now;
    logic [NUM_EDGES-1:0]    edge_now;

    // compare with the previous edge
    for (int v = 0; v < NUM_VERTICES; v++) begin
      dual_now[v] = grown[v] != grown_seen[v];
      vertex_now[v] = dual_now[v] || speed[v] != speed_seen[v] || node[v] != node_seen[v]
                      || owner[v] != owner_seen[v] || pedge[v] != pedge_seen[v] || defect[v] != defect_seen[v];
    end
    for (int e = 0; e < NUM_EDGES; e++) begin
      edge_now[e] = edge_limit[e] != limit_seen[e] || edge_selected[e] != selected_seen[e]
                    || absorb_u[e] != absorb_u_seen[e] || absorb_v[e] != absorb_v_seen[e] || flip[e] != flip_seen[e];
    end

    // print the elements that changed at the previous edge
    if (cycle_lines && rst_n && ($countones(vertex_now) != 0 || $countones(edge_now) != 0)) begin
      $display("PROBE_CYCLE tile %0d ns %0d vertex %0d edge %0d", tile_index, longint'(last_edge),
               $countones(vertex_now), $countones(edge_now));
    end

    // close the iteration at the edge after a grow
    if (grow_seen) begin
      report();
      iteration++;
      start_ns = longint'(last_edge);
      cycles = 0;
      step = pending_step;
      defects = pending_defects;
      growing = pending_growing;
      dual_changed = '0;
      vertex_changed = '0;
      edge_changed = '0;
    end

    // accumulate the open iteration
    if (iteration >= 0) begin
      cycles++;
      dual_changed |= dual_now;
      vertex_changed |= vertex_now;
      edge_changed |= edge_now;
    end

    // note the defects that this grow moves
    if (grow) begin
      pending_step = int'(command_value);
      pending_defects = $countones(defect);
      pending_growing = 0;
      for (int v = 0; v < NUM_VERTICES; v++) begin
        pending_growing += int'(defect[v] && speed[v] == SPEED_GROW);
      end
    end

    grow_seen = grow && rst_n;
    last_edge = $realtime;
    grown_seen = grown;
    speed_seen = speed;
    node_seen = node;
    owner_seen = owner;
    pedge_seen = pedge;
    defect_seen = defect;
    limit_seen = edge_limit;
    selected_seen = edge_selected;
    absorb_u_seen = absorb_u;
    absorb_v_seen = absorb_v;
    flip_seen = flip;
  end

  // print one line per tile and iteration
  function automatic void report();
    if (iteration < 0) begin
      return;
    end
    $display("PROBE tile %0d iteration %0d start_ns %0d cycles %0d step %0d defects %0d growing %0d dual %0d vertex %0d of %0d edge %0d of %0d",
             tile_index, iteration, start_ns, cycles, step, defects, growing,
             $countones(dual_changed), $countones(vertex_changed), NUM_VERTICES,
             $countones(edge_changed), NUM_EDGES);
  endfunction

endmodule
