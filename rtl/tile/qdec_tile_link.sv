// Time-like link pointers and trace tokens

module qdec_tile_link
  import qdec_pkg::*;
  import qdec_graph_pkg::*;
#(
  localparam int POINTER_W = NODE_W + OWNER_W,
  localparam int POINTER_GROUP = (NUM_VERTICES + LINK_PHASES - 1) / LINK_PHASES
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // this tile's pointers
  input  logic [NUM_VERTICES-1:0][NODE_W-1:0]    node,
  input  logic [NUM_VERTICES-1:0][OWNER_W-1:0]   owner,
  output logic [POINTER_GROUP*POINTER_W-1:0]     pointer_out,

  // neighbour pointers and their shadow copies
  input  logic [POINTER_GROUP*POINTER_W-1:0]     east_pointer_in,
  input  logic [POINTER_GROUP*POINTER_W-1:0]     west_pointer_in,
  output logic [NUM_VERTICES-1:0][NODE_W-1:0]    east_node,
  output logic [NUM_VERTICES-1:0][OWNER_W-1:0]   east_owner,
  output logic [NUM_VERTICES-1:0][NODE_W-1:0]    west_node,
  output logic [NUM_VERTICES-1:0][OWNER_W-1:0]   west_owner,

  // trace token
  input  logic                                   trace,
  input  logic [VERTEX_W-1:0]                    trace_vertex,
  input  logic [NUM_VERTICES-1:0][EDGE_W-1:0]    pedge,
  input  logic [VERTEX_W:0]                      west_token_in,
  output logic [7:0]                             west_token_out,
  input  logic [7:0]                             east_token_in,
  output logic [VERTEX_W:0]                      east_token_out,
  output logic                                   flip_toggle,
  output logic [EDGE_W-1:0]                      flip_edge,
  output logic                                   busy
);

  localparam logic [EDGE_W-1:0] PEDGE_NONE = 8'hff;
  localparam int FORWARD_W = 7;

  // look up edge ends, defined for every index
  function automatic logic [VERTEX_W-1:0] edge_u_of(input logic [EDGE_W-1:0] index);
    logic [VERTEX_W-1:0] vertex;
    vertex = '0;
    for (int e = 0; e < NUM_EDGES; e++) begin
      if (index == EDGE_W'(e)) begin
        vertex = EDGE_U[e][VERTEX_W-1:0];
      end
    end
    return vertex;
  endfunction

  function automatic logic [VERTEX_W-1:0] edge_v_of(input logic [EDGE_W-1:0] index);
    logic [VERTEX_W-1:0] vertex;
    vertex = '0;
    for (int e = 0; e < NUM_EDGES; e++) begin
      if (index == EDGE_W'(e)) begin
        vertex = EDGE_V[e][VERTEX_W-1:0];
      end
    end
    return vertex;
  endfunction

  logic [1:0]                               phase;
  logic [POINTER_GROUP*POINTER_W-1:0]       pointer_next;
  logic [LINK_PHASES-1:0]                   phase_clk;
  logic                                     token_valid;
  logic [VERTEX_W-1:0]                      token_vertex;
  logic [EDGE_W-1:0]                        token_edge;
  logic [VERTEX_W-1:0]                      token_u;
  logic [VERTEX_W-1:0]                      token_v;
  logic [VERTEX_W-1:0]                      east_arrival_u;
  logic                                     token_stops;
  logic                                     token_local;
  logic                                     token_east;
  logic                                     token_west;
  logic [VERTEX_W-1:0]                      local_next;
  logic [VERTEX_W-1:0]                      east_vertex;
  logic [FORWARD_W-1:0]                     west_forward;
  logic                                     west_arrives;
  logic                                     east_arrives;
  logic [FORWARD_W-1:0]                     east_forward;
  logic [EDGE_W-1:0]                        east_edge;
  logic [VERTEX_W-1:0]                      east_arrival_vertex;

  // count link phases
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Register the group of the coming phase, so the link ports leave from
  // flip-flops and the receiver's shadows lag one cycle more.
  always_comb begin
    pointer_next = '0;
    for (int i = 0; i < POINTER_GROUP; i++) begin
      for (int p = 0; p < LINK_PHASES; p++) begin
        if (phase == 2'(p - 1) && p * POINTER_GROUP + i < NUM_VERTICES) begin
          pointer_next[i*POINTER_W +: POINTER_W] = {node[p*POINTER_GROUP+i], owner[p*POINTER_GROUP+i]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    pointer_out <= pointer_next;
  end

  // capture shadows, each group in its own phase
  for (genvar p = 0; p < LINK_PHASES; p++) begin : g_phase
    qdec_clock_gate u_shadow_gate (
      .clk(clk),
      .enable(phase == 2'(p)),
      .scan_en(scan_en),
      .gated_clk(phase_clk[p])
    );

    for (genvar i = 0; i < POINTER_GROUP; i++) begin : g_vertex
      if (p * POINTER_GROUP + i < NUM_VERTICES) begin : g_used
        logic [POINTER_W-1:0] east_shadow;
        logic [POINTER_W-1:0] west_shadow;

        always_ff @(posedge phase_clk[p]) begin
          east_shadow <= east_pointer_in[i*POINTER_W +: POINTER_W];
          west_shadow <= west_pointer_in[i*POINTER_W +: POINTER_W];
        end

        assign {east_node[p*POINTER_GROUP+i], east_owner[p*POINTER_GROUP+i]} = east_shadow;
        assign {west_node[p*POINTER_GROUP+i], west_owner[p*POINTER_GROUP+i]} = west_shadow;
      end
    end
  end

  // step the token along its pedge
  always_comb begin
    token_edge = PEDGE_NONE;
    for (int v = 0; v < NUM_VERTICES; v++) begin
      if (token_vertex == VERTEX_W'(v)) begin
        token_edge = pedge[v];
      end
    end
  end


  assign token_stops = token_edge == PEDGE_NONE;
  assign token_local = !token_stops && token_edge < EDGE_W'(NUM_LOCAL_EDGES);
  assign token_east = !token_stops && !token_local && token_edge < EDGE_W'(NUM_EDGES);
  assign token_west = !token_stops && !token_local && !token_east;
  assign token_u = edge_u_of(token_edge);
  assign token_v = edge_v_of(token_edge);
  assign local_next = token_u ^ token_v ^ token_vertex;
  assign east_vertex = token_v;
  assign west_forward = FORWARD_W'(token_edge - EDGE_W'(NUM_EDGES));

  // take arriving tokens
  assign west_arrives = west_token_in[VERTEX_W];
  assign east_arrives = east_token_in[FORWARD_W];
  assign east_forward = east_token_in[FORWARD_W-1:0];
  assign east_edge = EDGE_W'(NUM_LOCAL_EDGES) + EDGE_W'(east_forward);
  assign east_arrival_u = edge_u_of(east_edge);
  assign east_arrival_vertex = east_arrival_u;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= trace || west_arrives || east_arrives || (token_valid && token_local);
    end
  end

  always_ff @(posedge clk) begin
    if (trace) begin
      token_vertex <= trace_vertex;
    end else if (west_arrives) begin
      token_vertex <= west_token_in[VERTEX_W-1:0];
    end else if (east_arrives) begin
      token_vertex <= east_arrival_vertex;
    end else if (token_valid && token_local) begin
      token_vertex <= local_next;
    end
  end

  // send tokens leaving the tile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_token_out <= '0;
      west_token_out <= '0;
    end else begin
      east_token_out <= (token_valid && token_east) ? {1'b1, east_vertex} : '0;
      west_token_out <= (token_valid && token_west) ? {1'b1, west_forward} : '0;
    end
  end

  // The flip bit of a forward edge lives in the tile that owns the edge, so
  // a token arriving from the east toggles it here.
  assign flip_toggle = (token_valid && (token_local || token_east)) || east_arrives;
  assign flip_edge = east_arrives ? east_edge : token_edge;

  assign busy = token_valid || east_token_out[VERTEX_W] || west_token_out[FORWARD_W];

  // check that one token exists
  a_token_alone: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    token_valid |-> !(trace || west_arrives || east_arrives));
  a_one_arrival: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(west_arrives && east_arrives));

endmodule
